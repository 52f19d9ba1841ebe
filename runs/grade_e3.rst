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

Sign-off of the top
-------------------

``so-e3-top1`` (``signoff run signoff/sse_top_e3.toml -j 6 --record``) passed
27 checks, among them slack (setup +12.1 ps and hold +8.8 ps at SS, hold +20.9
ps at SS and +8.8 ps at FF in func), clocks, electrical, DRC (594 of 2,967
windows), LVS, equivalence, gatesim, crossings, coverage (99.64% of lines,
99.32% of branches) and mutants (90% and 85%, 76.7% of the first draw by the
main bench alone). Its power on the workload window is 777.0 mW, with each tile
at the 77.74 mW of its own run and the SRAMs at the limits' figures. It wrote
the grade's first rows into ``runs/signoff.csv``. It failed two checks:

::

  FAIL  ir           1 of 2 items passed, 1754 s
          fail drop/VDD: 2.2543 % (at most 2), 15.8 mV at clkbuf_leaf_269__022508_ (517.752, 270.27)
  FAIL  levels       0 of 1 items passed, 0 s
          fail sse_tile: /var/cache/kiskadee/build/e3/signoff/sse_tile/report.json says FAIL

The levels check follows the tile's record miss above. The drop has two parts.
The tiles themselves read up to 2.14% (``u_tile3``): each draws 77.74 mW
against 56.96 mW at two engines, and the grid of release 1.x, which gave 1.54%,
scales to about 2.1%. The worst point, 2.25%, is a cluster of four clock leaf
buffers in the top rows of bank B's pin channel, a strip 3.94 um wide between
the two macros. Those rows end at the macros' halos and take VDD from one M5
strap through about 2 um of M1 and M2 rail.

Top grid of the faster grade
----------------------------

The M8 and M9 meshes already use the kit's widest strap (2 um) at the closest
spacing that it allows for that width, and M7 has no width above 0.544 um in
the layer's width table, so the straps cannot grow. The cut arrays can. Release
1.x kept the M7 to M8 and M8 to M9 arrays sparse (0.2 and 0.4 um cut pitch) to
hold the via count of its first grid. ``make drop-top`` on the placed top,
with the instance powers of ``so-e3-top1``, compared these grids:

.. list-table:: Drop estimate of the placed top, full load
   :header-rows: 1

   * - Run, grid
     - VDD
     - VSS
   * - ``gd-e3-base``, release 1.x grid
     - 2.11%
     - 1.95%
   * - ``gd-e3-b``, full M7 to M8 arrays
     - 2.04%
     - 1.86%
   * - ``gd-e3-a``, full M7 to M8 arrays and M7 0.8 um over the tiles
     - 1.95%
     - 1.81%
   * - ``gd-e3-d``, full M7 to M8 and M8 to M9 arrays
     - 1.79%
     - 1.62%

Grid ``a`` breaks the M7 width table and was dropped. The sparse M8 to M9
arrays were the largest single resistance. The faster grade now takes the full
arrays on both via layers (``flow/sse_top/setup.tcl``), and release 1.x keeps
its sparse ones, so its layouts do not move. A trial build of the whole top
with grid ``d`` (``fl-e3-d``: final setup +9.5 ps, hold +1.4 ps by the flow,
no router marker) was judged by sign-off's power and drop checks
(``so-e3-gridd``):

::

  PASS  ir           2 of 2 items passed, 1828 s
  PASS  drc          3 of 3 items passed, 7751 s

The DRC deck ran on 594 of the die's 2,967 windows, and the stock-rule markers
that it does not judge rose from 508,801 to 981,733 with the added cuts. The
drop reads 1.81% on VDD and 1.65% on VSS, both at ``u_tile3``, and the
clock buffer cluster of bank B's channel is gone, since the clock tree of that
build placed no leaf buffer there. Nothing in the flow keeps a future tree out
of those rows.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit bf4aca7 with an empty HOME
(``ci-bf4aca7``) passed all 55 steps in 99 minutes. It rebuilt the faster
grade's tile and top at 8 threads with the same flow figures and instance
counts as ``fl-e3`` (tile) and ``fl-e3-d`` (top), proved both equal to the RTL,
and found the two-engine layouts equal to release 1.0's.

Not done here
-------------

The hand-off views of the grade were not built. The tile's record row and the
top's whole sign-off on the grid of ``fl-e3-d`` are still to run.
