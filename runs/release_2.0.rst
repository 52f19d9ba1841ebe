Release 2.0
===========

Release 2.0 is the faster grade, three engines a tile at 6 cycles a snapshot. It was built by one
``make THREADS=8 SIGNOFF_ARGS="-j 6 --record" signoff`` on a clean checkout of commit c96b51a with an empty
``build/`` (build ``rel2``), with nothing else running. The command laid out release 1.x at 4 threads beside
the faster grade at 8, compared release 1.x's layouts with release 1.0's, and then ran sign-off and the own
checks of the faster grade. It took 136 minutes and exited 0. The faster grade's layouts took about 11
minutes of that, and sign-off of the tile (50 minutes, beside the power measurement) and of the top (80
minutes) most of the rest.

Layouts
-------

Release 1.x rebuilt to release 1.0's layouts::

  pass: 4 files equal runs/layouts_1.0.sha256

The faster grade's final DEFs equal those of the CI dry run of bf4aca7 (``ci-bf4aca7``) and of the trial
builds, the tile's that of ``fl-e3`` (``fe44d3b7...``) and the top's that of ``fl-e3-d`` (``a7e4ad71...``),
whose grid is the one now in ``flow/sse_top``. Flow figures of the final stage:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS, ps
     - TNS
     - Hold, ps
     - Instances
     - Cell area, um2
   * - tile
     - +7.0
     - 0
     - +5.0
     - 199,631
     - 23,656.7
   * - top
     - +9.5
     - 0
     - +1.4
     - 361,902
     - 276,514.3

Sign-off
--------

Both levels gave SIGNOFF PASS, and ``signoff/pending`` lists nothing of either level. The record check had
nothing to compare at the tile (its first rows) and wrote the top's rows again, since the top had changed
grid since ``so-e3-top1``; both are now in ``runs/signoff.csv``.

::

  SIGNOFF PASS sse_tile_e3: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sse_top_e3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-e3-tile2``
     - ``so-e3-top2``
     - Bar
   * - setup slack, func, SS
     - +10.8 ps
     - +16.1 ps
     - at least 0
   * - hold slack, worst corner
     - +1.2 ps (SS)
     - +9.0 ps (FF)
     - at least 0
   * - static drop VDD / VSS
     - 0.256% / 0.243%
     - 1.81% / 1.65% at ``u_tile3``
     - 0.4%, 2.0%
   * - power, workload window, TT
     - 77.74 mW
     - 777.7 mW (SRAMs estimated)
     -
   * - port skew at SS, clock slew at TT
     - 19.4 ps, 37.7 ps
     - 21.7 ps, 43.7 ps
     - 35.45 ps, 60 ps
   * - coverage, lines / branches
     - 99.88% / 99.74%
     - 99.64% / 99.32%
     - 90%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 85%, 70%
   * - DRC windows
     - 51 of 255
     - 594 of 2,967
     - no marker beyond a stock block's classes
   * - cells by the size check
     - 101,495 logic cells (101,767 synthesized)
     - 82,077 logic cells of its own
     - 105,000, 90,000

The QR rate is 6.0 cycles a snapshot, with start-up 3,271 and drain 3,153 cycles, and every run of the
locked bench passes (15 of 15 items at the top).

Own checks
----------

All passed in the same command:

* scan shift through all 96 chains, the longest 1,765 flops (``SCAN_SHIFT PASS 96 chains``);
* the four-state reset: 1,010 clock gates bound, none with an unknown enable, no unknown control output
  (``RESET_X PASS cycles -96 to 799``);
* flat timing: setup +7.0 ps and hold +5.0 ps inside the tiles, +51.0 and +22.6 ps on the boundary
  paths, no failing endpoint;
* clocks: insertion 641.2 ps at most (block pin to any flop), skew 95.9 ps over the 160,249 flops on
  ``clk``, block pin to tile pin 310.5 to 342.6 ps, the top's and the tiles' means 6.0 ps apart;
* cells: 99.26% of the block's flops behind clock gates, SLVT 13.99% of instances;
* power from testbench activity (``pw-c96b51a``): 684.7 mW of standard cells at full load, idle 16.1 mW
  (2.35%) and quarter rate 219.8 mW (32.10%), no SRAM enabled while idle; 705.8 mW with the SRAMs by their
  enabled share, an estimate on the SRAMs' stated values.

Hand-off
--------

``make ENGINES=3 handoff`` ran on the same build after the checkout moved to 29b3cf1, whose only change to
the build is the hand-off's environment: its extraction and constraint resolution had read ``build/``
whatever the grade. It wrote both levels' views to ``build/e3/handoff`` with their manifest and checksums,
and all 18 read-back checks passed. Every port group's worst slack under the hand-off SDC lies within 0.5 ps
of sign-off's at SS (``so-e3-tile2``, ``so-e3-top2``), 12 groups at the tile and 10 at the top in each mode.
A first try of the same target on a working build whose top had been rebuilt after its sign-off run failed
that comparison, as it must (snapshot_in max 34.6 ps against 28.1 ps at sign-off).

Release bars
------------

``signoff run signoff/sse_tile_e3.toml -j 6 --release --out build/e3/signoff/rel_tile`` on the same build
(``so-e3-tile2-release``)::

  PASS  mutants      2 of 2 items passed, 2158 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS sse_tile_e3: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's release run was not made for lack of time (about 85 minutes). ``so-e3-top2`` notes the figures that
bind there: lines 99.6% and branches 99.3% by the design's own bench alone, and 76.7% of the all-modules
mutants, against 85%. The top would therefore fail the mutants check at the release bars, as release 1.0's
did (``so-top6-release``).

``make ENGINES=3 handoff-bad`` on the same build caught all seven damaged copies of the tile's views.

Not run
-------

No CI dry run was made of c96b51a or later. Those commits change the ``signoff`` target of the Makefile,
the environment of the hand-off extraction (``FLOW_BUILD`` and ``FLOW_ENGINES``, which keep their release
1.x values at two engines), ``signoff/pending``, ``doc/``, ``runs/`` and the README; the last dry run, of
bf4aca7, passed every step. Release 1.x's hand-off path with the new environment, as CI runs it (sign-off's
slack check at each level, then ``make handoff``), passed all 18 read-back checks on the same build.
The top's ``signoff run --release`` was not run, as said above.
