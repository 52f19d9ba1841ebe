First measurements across both levels
=====================================

The block is the top with its eight tile instances, each an exact copy of the routed tile. Four of its
targets are not measured by sign-off across the two levels: timing of the whole block with the tile's own
netlist under every instance, clock insertion and skew over every flop, the share of flops behind clock
gates and the share of SLVT cells. ``flow/measure.mk`` measures them, and each check fails on a miss or on
an input that it cannot read.

The inputs were the final stages of a clean-clone build of commit ``f57e970``, in that clone's ``build``
folder (the tile's final stage written at 11:10, the top's at 11:25). That flow wrote no SPEF, so
``flow/lib/parasitics.tcl`` extracted each level from its ``6_final.odb`` with the platform's rules. Every
tool run used 4 threads, and the results went to a measurement folder of their own, ``build/measure`` below.

.. code-block:: sh

   make -k MEASURE=build/measure \
     MEASURE_TILE=CLONE/build/sse_tile \
     MEASURE_TOP=CLONE/build/sse_top \
     flat-timing clock-check cell-check flat-timing-bad clock-check-bad cell-check-bad

Extraction took 8 s for the tile and 13 s for the top. Each flat session (1,665,968 instances) took 40 to
50 s and 4.0 GB.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Measured
     - Check
   * - Setup at SS, flat (WNS / TNS)
     - slack >= 0
     - -149.0 ps / -6,434 ps, 369 ends
     - fails
   * - Hold at FF, flat
     - slack >= 0
     - +6.6 ps
     - passes
   * - Worst path across the tile edge, setup / hold
     - slack >= 0
     - +82.3 ps / +25.4 ps
     - passes
   * - Worst path ending in a tile, setup / hold
     - slack >= 0
     - +4.0 ps / +6.6 ps
     - passes
   * - Insertion, block pin to any flop
     - 650 ps
     - 477.1 to 522.0 ps
     - passes
   * - Skew over all flops of ``clk``
     - 120 ps
     - 44.9 ps
     - passes
   * - Block pin to tile clock pin
     - 350 ps
     - 263.5 to 270.3 ps
     - passes
   * - Tile clock pin to tile flop
     - 300 ps
     - 225.8 to 252.9 ps
     - passes
   * - Flops behind a clock gate
     - at least 95%
     - 99.12%
     - passes
   * - SLVT share (top / tile / block)
     - at most 32%
     - 8.29% / 13.47% / 12.85%
     - passes

Flat timing
-----------

The worst setup path is the known miss of the top, from ``snap_in_valid`` under its 285 ps input budget
to the enable of ``u_input_gate``. The next ones run inside the V rotation engine of the vector store
(-80.2 to -73.3 ps). No path that ends in a tile or crosses its edge misses. Inside the tiles the
engines' CORDIC stages are the closest (+4.0 ps in ``u_tile2``). Across the edge the worst path runs from
``u_sched.u_solve.ctl_command[12]`` to ``u_tile3/command_q[12]`` with 82.3 ps to spare at SS, and from
``u_sched.u_feed.snap_data[240]`` to ``u_tile3/snap_data_q[48]`` with 25.4 ps of hold at FF. The worst
hold path is inside the tiles, a scan path in ``u_jacobi``.

.. code-block:: text

   flat_setup_wns -149.0
   setup path -149.0 ps from snap_in_valid to u_input_gate.u_cell/ENA (top)
   setup boundary path 82.3 ps from u_sched.u_solve.ctl_command[12]$_DFF_P_/QN to u_tile3/command_q[12]$_DFF_P_/D (top to u_tile3)
   hold path 6.6 ps from u_tile0/u_jacobi.entry_line[138]$_DFF_P_/QN to u_tile0/u_jacobi.entry_line[114]$_DFF_P_/SI (u_tile0)
   FAIL  flat-setup: setup slack -149.0 ps, TNS -6434.2 ps at slow

The flow's own figures of the same build and the flat ones compare as follows. The tile's misses are on
its ports under their budgets, and they do not appear once real spine flops drive the pins.

=======================================  ================  ================
Figure                                   Flow, own level   Flat
=======================================  ================  ================
Top setup WNS                            -132.3 ps         -149.0 ps
Setup WNS of paths ending in a tile      -3.0 ps           +4.0 ps
Tile ports, setup / hold                 -3.0 / -4.4 ps    +82.3 / +25.4 ps
Hold, top / tile                         +6.7 / -4.4 ps    +6.6 ps
=======================================  ================  ================

The flat key is not listed in ``signoff/pending``, so ``make flat-timing`` fails until the top's setup is
mended or ``flat-setup`` is listed there.

Clocks and cells
----------------

Insertion is the mean of the early and late arrival at each flop's clock pin at SS, which with the
symmetric 5% derate is the underated delay. The derated extremes were 443.2 ps early and 560.4 ps late.
The tile clock pin is read at the first cell inside each tile (``clkbuf_0_clk``). The spine's flops
average 492.6 ps and the tiles' flops 502.9 ps, and the SRAM clock pins lie between 481.6 and 500.7 ps.
The 221 flops of ``ring_clk`` are counted but not held to the core clock's limits (163.0 ps at most).

Of the 132,960 flops, 14,355 a tile and 18,120 in the spine, every tile flop is behind the root gate of
its tile, and 98.6% of them also behind a gate inside the tile. In the spine 1,169 flops take the clock
straight from a port, 778 of them in ``u_sched``, 219 in ``u_ring`` and 142 in ``u_config``.

Instances exclude fill, decap and tap cells (71,286 a tile, 224,277 in the top) and the macros. The tile
has 95,812 and the top 104,893, so the block has 871,389, of which 111,943 are SLVT.

Bad inputs
----------

Each check was run once more on a damaged copy of its input and failed, as it must.

==================  ===============================================  ==========================================
Check               Damage                                           Failure
==================  ===============================================  ==========================================
flat timing         hold slack taken out of the FF figures           could not read ``hold_wns``
flat timing         setup 1 ns later, no open misses                 ``flat-setup`` at -1149.0 ps
clocks              ``u_tile3`` clocked 200 ps late                  insertion 716.7 ps, skew 239.6 ps
clocks              one flop's arrival dropped                       1 flop with no row in the clock dump
cells               every clock gate read as a buffer                gated share 0.0%
cells               every tile cell read as SLVT                     block SLVT share 88.96%
==================  ===============================================  ==========================================

Caveats
-------

Read back from the SPEF, the tile alone times 4.2 ps worse in setup (-7.2 ps) than with the extraction
kept inside the session (-3.0 ps). Hold is the same either way (+6.6 ps). The tile's flow figure of
-4.4 ps hold is not reproduced by a fresh session on its own ``6_final.odb``, which reads +6.6 ps.

Flat, the top's port budgets count from the flop nearest the mean arrival of all flops, tiles included
(a ``u_tile5`` flop at 539.8 ps). Timed alone, the top leaves the tiles out of that mean.

Both corners use the one set of parasitics that the platform's rules give. 1,610 drivers have no
parasitics (195 a tile and 50 in the top), and none of them has a load. In the tile they are the unused
outputs of adders.

The gate count is structural. A gate whose enable is tied on still counts, and nothing checks that the
enables ever close.
