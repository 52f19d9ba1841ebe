Faster grade, first full build
==============================

The faster grade has three engines a tile (``make ENGINES=3``, build folder
``build/e3``). Its first layouts of both levels were built from RTL of commit
f50f50f and the flow of commit 1d408ab, the tile at 6 threads and the top at
8, and then judged by sign-off and by the project's own checks. The records
"Tile area at four engines" and "Row moves at four engines" give the reasons
for three engines.

Synthesis and outline
---------------------

Synthesis at the release settings gives a tile of 101,767 cells (101,495 by
sign-off's size count, against 105,000) and 17,635 registers, and a top of
82,302 cells of its own. A tile with 17,635 flops needs more than the 8 scan
chains of release 1.x to stay under 2,000 flops a chain, so the grade has 10
scan ports a tile and 96 at the top (``sse_pkg``). The first tile build,
``fl-e3-t0`` with 8 chains, placed chains of 2,205 flops, which the floorplan
check failed.

The floorplan counts the scan growth at this grade (1,285.6 um2) and adds 3%
for placement, so the tile core is 165.942 x 142.560 um (die 168.102 x 144.720
um) and the top die 688.716 x 423.630 um, 1.63:1. The placed tile uses 68.5% of
its core, 71.3% in the final layout by sign-off's count.

Layout
------

Both levels route at full size. The top's first route (``fl-e3-p0``) left one
M6 short in the spine after the router's last round, and the extraction of the
ECO stage refused the layout:

::

  violation type: Short
  	srcs: net:_039836_ net:net21148
  	bbox = (196.5490, 244.8640) - (196.6510, 244.8960) on Layer M6
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The ECO stage now removes the wires of every net that the router left with a
marker and routes them again before it extracts. That cleared the short of
``fl-e3-p0``. The build ``fl-e3`` then routed without a marker at both levels.

.. list-table:: Flow figures of ``fl-e3`` (ps)
   :header-rows: 1

   * - Level, stage
     - WNS
     - TNS
     - Hold
     - Instances
   * - tile, placed
     - -39.1
     - -547.5
     - 9.2
     - 110,801
   * - tile, final
     - 7.0
     - 0
     - 5.0
     - 199,631
   * - top, placed (ideal clocks)
     - -198.4
     - -10,588.2
     - -4.3
     - 110,629
   * - top, clock tree
     - -38.1
     - -2,742.9
     - 2.5
     - 115,778
   * - top, routed
     - 4.9
     - 0
     - -19.0
     - 356,870
   * - top, final (two ECO rounds)
     - 13.6
     - 0
     - 3.7
     - 358,448

Sign-off of the tile
--------------------

``so-e3-tile1`` (``signoff run signoff/sse_tile_e3.toml -j 4``) passed 26
checks and failed only the record check, because ``runs/signoff.csv`` had no
row for ``sse_tile_e3`` yet:

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sse_tile_e3: run once with --record, and commit it

Its figures: setup +10.8 ps and hold +1.2 ps at SS (func), drop 0.256%
against 0.4%, power 77.74 mW on the workload window, coverage 99.88% of lines
and 99.74% of branches, mutants 90% of both draws, DRC clean on 51 of 255
windows, 101,495 logic cells.

Project's own checks
--------------------

On the final netlists and parasitics of ``fl-e3``:

* flat timing (``ms-e3``): setup +7.0 ps, hold +5.0 ps, no failing endpoint;
  the worst boundary paths have 69.0 ps (setup) and 19.7 ps (hold);
* clocks: insertion 642.8 ps at most from the block pin (limit 650), skew
  96.7 ps over every flop (limit 120), the top's and the tiles' mean arrivals
  5.4 ps apart;
* cells: 99.26% of the block's flops behind clock gates, SLVT 13.7% of the
  block's instances;
* scan shift: all 96 chains, longest 1,765 flops; the broken chain 80 is
  caught. Four-state reset: 1,010 clock gates, no unknown enable after reset,
  and 1,006 unknown without the core reset, as the bad input must give;
* power from testbench activity (``pw-e3``, typical corner): 683.9 mW of
  standard cells at full load, idle 16.0 mW (2.3%), quarter rate 219.4 mW
  (32.1%), no SRAM enabled while idle, 705.0 mW with the SRAMs by their
  enabled share (an estimate on the SRAMs' stated values).

Not done here
-------------

The hand-off views of the grade were not built. The whole sign-off of the
top is recorded below once it has run.
