Tile area at four engines
=========================

The faster grade needs a tile that synthesizes to at most 105,000 cells, the
size check's bar at the tile's planned 70,000, with every register-to-register
path met in the synthesis estimate. The arithmetic stays as it is, the
vectoring double step included, so only structure, sizing and synthesis
settings were open. Three attempts were made on the RTL of commit 86e7ce7,
each on top of the one before, and the grade then took three engines.

All runs are ``make -B ENGINES=4 THREADS=6 synth-tile`` with the settings in
the table (``SYNTH_EFFORT``, ``SYNTH_GOAL``, ``SYNTH_REGISTERS``), each copied
to ``build/e4/trials/NAME``. Units come from ``scripts/cell_breakdown.py``.
Logic cells leave out buffers and ties, as the size check does. Slack is that
of the worst register-to-register path in ``estimate.txt``. Every run also
missed the clock at the tile's output ports by 46 to 62 ps, where the estimate
puts its clock tree ahead of the flop at the pin. Release 1.x's tile
synthesis shows the same miss (52 ps), and its layout closed these ports at
both levels.

Starting point
--------------

Run ``syn-e4-base`` gave 119,571 cells, 19,676 of them registers (sign-off's
size check on it, run ``sz-e4-base``: ``fail cells: 1.1915e+05 cells (at most
1.05e+05), buffers and ties aside; 70000 planned``). The engines hold 68% of
the cells. A rotating engine has 24 stages of about 615 cells each when built
alone. A fifth of all cells (25,803) are inverters. ASAP7's flops, and their
scan twins, have only an inverted output, and since registers keep the
polarity of the RTL, 13,132 inverters sit behind a flop. 6,243 flops drive
nothing but such an inverter. Full adders of the kit also give inverted
outputs, and 4,982 inverters follow one.

Attempts
--------

1. Sizing on paths with slack (``syn-e4-a1``: effort high, goal area). The
   worst internal paths of the base run lie within 3 ps of the clock, but most
   of the 72 rotation stages and all control have tens of picoseconds to
   spare. The synthesis documentation puts high effort at about 2.5% of
   period times area and the area goal at under 1%, so about 3 to 5% was
   expected. It gave 5.0% (113,645 cells), mostly in the engines, and the
   worst internal path missed by 0.9 ps.
2. Duplicated and complemented registers (``syn-e4-a2``: attempt 1 and the
   register policy ``free``). Keeping every register by name costs about 5%
   by the synthesis notes, and a register free to hold the complement can
   drop the inverter behind it. Up to 6,243 inverters and the duplicated
   fan-out registers were in reach, so 5 to 8% was expected. It gave a
   further 4.5% (108,550 cells, 676 registers fewer), mostly in the column's
   delay chains, the Jacobi control and the direction receive. Registers then
   no longer pair by name with the RTL, so this setting would also need
   sign-off's register checks to follow merged and complemented registers,
   which was not tried.
3. The longest search on sized cells (``syn-e4-a3``: attempt 2 at effort
   max), for about 1% by the documentation. It gave 0.8% (107,727 cells), and
   the internal paths met by 0.9 ps.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Run
     - Vectoring engine
     - Rotating engines (3)
     - Factor slots
     - Column and delay chains
     - Jacobi control
     - Direction receive
     - Other
     - Cells
     - Logic cells
     - Registers
     - Internal slack (ps)
     - Synthesis CPU (s)
   * - ``syn-e4-base``
     - 28,823
     - 52,991
     - 15,468
     - 10,959
     - 5,547
     - 3,712
     - 2,071
     - 119,571
     - 119,147
     - 19,676
     - +2.6
     - 46
   * - ``syn-e4-a1``
     - 27,251
     - 49,486
     - 15,364
     - 10,888
     - 4,994
     - 3,613
     - 2,049
     - 113,645
     - 113,247
     - 19,676
     - -0.9
     - 130
   * - ``syn-e4-a2``
     - 26,636
     - 49,673
     - 16,668
     - 7,527
     - 4,165
     - 2,634
     - 1,247
     - 108,550
     - 108,079
     - 19,000
     - -0.6
     - 133
   * - ``syn-e4-a3``
     - 26,340
     - 49,117
     - 16,687
     - 7,532
     - 4,170
     - 2,644
     - 1,237
     - 107,727
     - 107,202
     - 19,000
     - +0.9
     - 273

The best attempt stays about 2,200 logic cells above the gate. What limits it
is the 11,567 inverters still behind flops, the factor slots' read
multiplexers (16,700 cells, the same at every engine count) and the 72
rotation stages, whose sums the clock keeps wide, since their paths meet by
less than a picosecond in every attempt. The CPU times are of four threads.

Three engines
-------------

After these three attempts the grade takes three engines. Run
``syn-e3-base`` (``make ENGINES=3 synth-tile`` at the release settings) gives
101,308 cells, 17,635 registers and 14,259 um2, with the internal paths met
by 0.2 ps and the output ports missed by 56 ps as in release 1.x, so it passes
the gate without any of the settings above. Its sign-off size check is run
``sz-e3-base``.

Not done
--------

No RTL change was built for area. The attempts were judged by the synthesis
estimate only, without layout. Sign-off's register checks were not run on the
netlists of attempts 2 and 3.
