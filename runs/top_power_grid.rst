Power grid of the top at full load
==================================

The top's grid was redesigned from a trace of the drop of ``so-top2`` and judged by drop runs on the
floorplan database before any full layout. Sign-off now takes the power of the workload's steady-state
window and feeds the top at its bumps.

Where the drop built up
-----------------------

``so-top2`` read 2.69% on VDD (at ``u_tile0``) and 3.05% on VSS (at ``u_tile6``) against 2.0%, at the
power of the whole workload run (each tile 30.43 mW) and fed over the whole length of the M9 straps. The
old grid ran four 1.6 um M9 straps under each bump column, VDD columns at 25 um and VSS columns at 75 um
from the origin and repeating every 100 um, and tied the columns with two 1.6 um M8 straps a net every
50 um. The M7 straps (0.544 um every 10.8 um) feed the tiles' M6 pins.

Current reaches a tile from its nearest bump column of the same net, up to 50 um sideways. Only M8 carries
it sideways, since M9 and M7 run north and south, and M8 covered 6.4% of the area a net. For a strip fed
from both sides the drop is J R L^2 / 8, with J the current density (4.2 uA/um2 under a tile at 59 mW),
R the sheet resistance of M8 (0.4 ohm a square over 6.4%) and L = 100 um, which is 33 mV at full load and
17 mV (2.4% of 0.7 V) at the power of ``so-top2``. The M7 segments of up to 50 um between the M8 ties add
roughly 0.8% more, which together comes near the 2.7% to 3.05% measured. The worst tiles were those whose half beyond the outer column of a net is fed from one side only
(L^2 / 2 over 73 um at the west end for VSS). The vias and the tiles' M6 pins add little: each tile's M6
strap meets M7 every 10.8 um.

The new grid
------------

Commit 9f6d571 puts the bumps on a checkerboard, VDD and VSS alternating along both rows and columns of
the 50 um array (the bump map in the specification), so every tile has bumps of both nets over it. M8
and M9 each carry alternating VDD and VSS straps of 2 um, the widest that the kit allows on these layers,
at 6.25 um a net, which covers 32% of the area a net in each direction. The first VDD strap stands a
quarter pitch below the first bump, so each 16 um pad covers two straps of its own net on each layer. M7
keeps its 10.8 um pitch, since each M7 segment now runs at most 6.25 um to an M8 strap of its net.
Sign-off is fed along each own-net M9 strap under every pad, one point every 2 um (936 points a net),
which the floorplan stage writes to ``build/sse_top/bump_sources.toml`` and CI compares with
``signoff/sse_top_bumps.toml``. The M7 to M8 and M8 to M9 via arrays have a 0.2 um and 0.4 um cut pitch,
which keeps the via count near the old grid's.

Drop runs before the full layout
--------------------------------

``make drop-top`` runs the drop analysis on a stage's database, fed at the bump points, with each tile at
its full-load power and the SRAMs at the limits' figures. The trial runs below took each tile at 59 mW,
the block's own estimate of the steady-state window, and the top's cells at their ``so-top2`` powers.
On the floorplan database the top's standard cells are not yet placed, so those runs price the tiles and
SRAMs alone (546 of 550 mW).

.. list-table:: Drop estimates of the grids tried, at full load
   :header-rows: 1

   * - Run
     - Grid
     - Database
     - VDD
     - VSS
   * - ``drop1``
     - bump columns, M8 and M9 meshes of 1.6 um at 5.88 um a net
     - placed
     - 1.08%
     - 2.02%
   * - ``drop2``
     - checkerboard, meshes of 2 um at 6.25 um a net, feed at strap crossings
     - floorplan
     - 0.89%
     - 1.46%
   * - ``drop3``
     - as ``drop2``, straps shifted a quarter pitch, feed along the straps under each pad
     - floorplan
     - 0.99%
     - 1.17%

In ``drop1`` the worst VSS points lay under tiles 0 and 7, whose west half has no VSS column, as the
trace predicted. In ``drop2`` a VSS pad covered two VSS straps and a VDD pad three, and VSS fed at four
crossings a bump against nine for VDD; the quarter-pitch shift of ``drop3`` evens the two nets.

The sign-off's drop at full load
--------------------------------

The whole run ``so-top5`` on build ``p25`` (commit 26b4e6d) read 2.26% on VDD and 2.30% on VSS, both at
the centre of ``u_tile5``, against 2.0%::

  fail drop/VDD: 2.2626 % (at most 2), 15.8 mV at u_tile5 (398.142, 66.237)
  fail drop/VSS: 2.297 % (at most 2), 16.1 mV at u_tile5 (398.142, 65.853)
  note: static, with ideal supplies: VDD at the 936 points of power.sources; VSS at the 936 points of power.sources

It priced 602 mW: each tile at its own run's 56.96 mW, the top's cells over the steady-state window, and
the SRAMs at their Liberty power plus the limits' enabled figures (11.9 mW for a buffer macro and 6.9 mW
for a park macro). The trial runs above had read 1.17% at most because the layout tool's own drop
analysis draws a hardened block's current differently: on the same layout and powers it reads 1.67% and
1.91%, with every tile but ``u_tile0`` 7 to 10 mV better than sign-off. ``make drop-top`` now runs
OpenROAD's analysis on the DEF with the bumps as the only feed, and reproduces sign-off's 2.26% and 2.29%
on ``p25`` exactly.

.. image:: drop_so-top2_vss.png
   :alt: drop map of so-top2, VSS, full colour at 3%

.. image:: drop_so-top5_vdd.png
   :alt: drop map of so-top5, VDD, full colour at 3%

The maps draw each pin's drop at 2 um a pixel (``scripts/drop_map.py``), red at 3%, with each tile as one
square at its centre, where the analysis reports a hardened block. The first is ``so-top2`` (old grid,
whole-run power, VSS), the second ``so-top5`` (new grid, full load, VDD).

Dense M7 over the tiles
-----------------------

With the bumps and meshes above the tiles, the rest of the drop lies between M8 and the tiles' M6
supply pins. M7 ran every 10.8 um a net over the tiles as over the spine, so each M6 strap of a tile met
the top's grid every 10.8 um. The tiles route only up to M6, so the top's grid now gives them a macro
grid of their own with M7 every 2.7 um a net, the pitch of the tiles' M6 supply pins, with a via array
at every M6 and every M8 crossing. The core grid's M7 stays at 10.8 um in the spine, where the top routes
signals on M7. ``make drop-top`` on the routed trial layout ``p26`` reads 1.53% on VDD and 1.67% on VSS
with sign-off's powers of ``so-top5``, inside the top's 2.0%.

Sign-off's whole run ``so-top6`` on the clean-checkout build of commit 6f73a88 (the layout of ``p27``,
whose grid equals ``p26``'s) confirms it::

  PASS  ir           2 of 2 items passed, 1848 s
  drop/VDD: 1.5359 % (at most 2), 10.8 mV at u_tile5 (398.142, 66.237)
  drop/VSS: 1.6759 % (at most 2), 11.7 mV at u_tile5 (398.142, 65.853)

With the tile's own 0.28% and 0.24% (``so-tile3``, ``so-tile4``) the block's drop is at most 1.92% at
full load, 2.4% at 1.25 times full load, against 3%.

.. list-table:: Static drop at full load, top level, sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Run, grid
     - VDD
     - VSS
   * - ``so-top2``, M8 and M9 at 10.8 um, whole-run power
     - 2.69%
     - 3.05%
   * - ``so-top5``, bump meshes, M7 at 10.8 um
     - 2.26%
     - 2.30%
   * - ``so-top6``, bump meshes, M7 at 2.7 um over the tiles
     - 1.54%
     - 1.68%

.. image:: drop_so-top6_vdd.png
   :alt: drop map of so-top6, VDD, full colour at 3%
