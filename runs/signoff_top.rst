Sign-off of the top
===================

Run ``so-top6``: the top's step of ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean checkout of
commit 6f73a88, with an empty ``build/``. The same command built both levels to GDS and ran the tile's
sign-off (``so-tile4``), the power measurement and, after the top's run, the project's own checks; all
of it took 98 minutes with ``make handoff``. The top's layout is the trial build ``p27``, whose DEF it
equals byte for byte.

Release 1.0.1 repeated this run as ``so-top7`` (``make signoff`` on a clean checkout of 43961f3): the same
layout by its SHA-256, SIGNOFF PASS with 30 checks (record 27 of 27 items) and every figure below unchanged
(``runs/release_1.0.1.rst``).

Verdict: **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, faults and record have nothing to
judge). ``signoff/pending`` is empty.

The two misses of the runs before are closed. The static drop reads 1.54% on VDD and 1.68% on VSS at
``u_tile5``, against 2.26% and 2.30% in ``so-top5``, with M7 every 2.7 um a net over the tiles
(``runs/top_power_grid.rst``). The port skew at SS is 21.7 ps on ``u_snap_in.beat_data[27]``, against
35.45 ps, once the clock stage has room for every late input flop (``runs/top_clock_tree.rst``). DRC of
the denser M7 straps and their vias passes on the deck's 512 windows.

At a release the main bench alone binds the mutants check, and there it catches 23 of 30 (76.7%) of the
all-modules draw against 85%. The four mutants that only the extra bench catches change which clock
gates open and nothing at the ports, and the run states that it did not try survivors for differences
that no output uses, since the design is too large. Run ``so-top6-release`` (``signoff run
signoff/sse_top.toml -j 6 --release`` on the same build, after ``make signoff``) fails on that check
alone; every other check passes, and the ``record`` check finds all 27 figures equal to those that
``so-top6`` wrote to ``runs/signoff.csv``::

  FAIL  mutants      1 of 2 items passed, 2346 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 3346 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF FAIL sse_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Main figures, ``so-top5`` against ``so-top6``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``so-top5`` (26b4e6d)
     - ``so-top6`` (6f73a88)
     - Bar
   * - setup slack, func, SS / TT / FF
     - +12.2 ps at SS
     - +6.6 / +107.0 / +153.9 ps
     - at least 0
   * - hold slack, func, SS / TT / FF
     - +8.6 ps
     - +17.3 / +13.9 / +9.3 ps
     - at least 0
   * - clock slew at TT
     - 43.9 ps
     - 45.7 ps
     - 60 ps
   * - port skew, SS / TT / FF
     - 15.4 ps at SS
     - 21.7 / 15.5 / 15.7 ps
     - 35.45 ps
   * - static drop, VDD / VSS
     - **2.26% / 2.30%**
     - 1.54% / 1.68%
     - 2.0%
   * - power in the drop analysis (TT, SRAMs estimated)
     - 602.1 mW
     - 601.1 mW
     -
   * - mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (23 of 30 by the main bench)
     - 85%, 70%
   * - coverage, lines / branches
     - 99.52% / 99.23%
     - 99.52% / 99.23%
     - 90%
   * - DRC windows, LVS
     - pass
     - pass
     -

The DRC deck runs on a draw of 512 of the die's 2,560 windows. Run ``drc-seed2`` (``signoff run
signoff/sse_top.toml -j 4 --only drc --seed 2`` on the trial build ``p27``, whose GDS is the same layout)
drew another 512 and passed as well, with 423,716 markers in the 17 rules that stock blocks also break.
How far the two draws overlap was not determined, and no run has covered every window.

Lines from the run
------------------

::

  signoff 1.6d: sse_top (block, asap7)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  structure    6 of 6 items passed, 66 s
  PASS  grid         7 of 7 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 386 s
  PASS  bench        15 of 15 items passed, 506 s
  PASS  crossings    7 of 7 items passed, 513 s
  PASS  electrical   13 of 13 items passed, 653 s
  PASS  parasitics   3 of 3 items passed, 653 s
  PASS  slack        42 of 42 items passed, 658 s
  PASS  corners      11 of 11 items passed, 661 s
  PASS  coverage     3 of 3 items passed, 726 s
  PASS  lvs          7 of 7 items passed, 836 s
  PASS  exceptions   3 of 3 items passed, 1109 s
  PASS  constrained  19 of 19 items passed, 1110 s
  PASS  clocks       16 of 16 items passed, 1110 s
  PASS  sdc          21 of 21 items passed, 1110 s
  PASS  macros       19 of 19 items passed, 1199 s
  PASS  rtl          7 of 7 items passed, 1401 s
  PASS  gatesim      22 of 22 items passed, 1467 s
  PASS  power        4 of 4 items passed, 1585 s
          note: each sse_tile counts with the 56.96 mW of its own run
          note: the power of fakeram_256x64, fakeram7_256x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  routing      6 of 6 items passed, 1671 s
  PASS  ir           2 of 2 items passed, 1848 s
          note: static, with ideal supplies: VDD at the 936 points of power.sources; VSS at the 936 points of power.sources
  PASS  mutants      2 of 2 items passed, 2620 s
          note: survivors were not tried for differences that no output uses: the design is too large
          note: all: 76.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed, 3514 s
          note: the deck ran on 512 of the die's 2560 windows; --seed draws others
          note: 427591 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Earlier run ``so-top5``
-----------------------

Run ``so-top5``: ``signoff run signoff/sse_top.toml -j 6 --record`` on build ``p25`` of commit 26b4e6d
(``make THREADS=8 final-top gds-top``), with the tile of ``so-tile3``, the limits of commit 5b677f9
(full load over the workload's steady-state window) and the bump feed points of commit 9f6d571. Two
earlier attempts on ``p23`` did not finish: ``so-top3`` was ended by the out-of-memory killer after the
bench check while a power measurement ran beside it, and ``so-top4`` was stopped after ``electrical``
failed on one pin at 320.5 ps against 320 ps, which the post-route rounds of 26b4e6d mend.

Verdict: **SIGNOFF FAIL**, on ``ir`` alone as a design miss. ``clocks`` and ``mutants`` failed only
because ``signoff/pending`` still listed their earlier misses: every measured item of both passed, and
the rows are gone (commit 2f6df9b). ``ir`` read 2.26% on VDD and 2.30% on VSS against 2.0%, at the centre
of ``u_tile5``; ``runs/top_power_grid.rst`` traces it, and commit 0627888 adds M7 over the tiles, whose
routed trial ``p26`` reads 1.53% and 1.67% in the same analysis. ``p26`` also passes sign-off's slack and
electrical checks (``p26-timing``), but no whole run has been made on it.

.. list-table:: Main figures of ``so-top5``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Bar
   * - setup and hold slack, both modes, every corner
     - pass (42 of 42 items)
     - at least 0
   * - clock slew at TT, port registers against the mean
     - every item passes
     - 60 ps; 5% of the period
   * - static drop, VDD / VSS, fed at the 936 bump points a net
     - **2.26% / 2.30%** at ``u_tile5``
     - at most 2.0%
   * - power priced by the drop analysis
     - 602 mW (tiles 8 x 56.96 mW)
     -
   * - mutants, all modules / control
     - 27 of 30, 17 of 20 (23 of 30 and 17 of 20 by the main bench alone, which binds at a release)
     - 26 of 30, 14 of 20
   * - coverage, lines / branches
     - 99.5% / 99.2%
     - at least 90%
   * - LVS, routing, equiv, rtl, gatesim, crossings, electrical
     - pass
     -

Lines from ``so-top5``
~~~~~~~~~~~~~~~~~~~~~~

::

  signoff 1.6d: sse_top (block, asap7); logs in build/signoff/sse_top
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
          note: cells inside sse_tile are not counted
  PASS  placement    4 of 4 items passed, 55 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  structure    6 of 6 items passed, 68 s
  PASS  grid         7 of 7 items passed, 112 s
  PASS  crossings    7 of 7 items passed, 169 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 451 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 75 more
  PASS  bench        15 of 15 items passed, 613 s
  PASS  coverage     3 of 3 items passed, 884 s
          note: 49 points in constant functions, or in code that constants switch off, are not counted
          note: lines: 99.5% by the design's own bench alone, which is what binds at a release
          note: branches: 99.2% by the design's own bench alone, which is what binds at a release
  PASS  lvs          7 of 7 items passed, 944 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: sse_tile
  PASS  electrical   13 of 13 items passed, 1119 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1121 s
  PASS  slack        42 of 42 items passed, 1123 s
          note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: sse_tile
  PASS  corners      11 of 11 items passed, 1124 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1217 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 3698.5 to 5229.9 ns of the run's 11943.5
          note: each sse_tile counts with the 56.96 mW of its own run
          note: the power of fakeram_256x64, fakeram7_256x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  rtl          7 of 7 items passed, 1295 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 75 more
          note: not a full proof: 1080 of 60195 compare points rest on 20000 random cycles (g_park[1].u_park.norm_sum[22], g_park[1].u_park.norm_sum[32], g_park[1].u_park.norm_sum[34] and 1077 more)
  PASS  macros       19 of 19 items passed, 1719 s
  PASS  exceptions   3 of 3 items passed, 1761 s
  PASS  constrained  19 of 19 items passed, 1761 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  FAIL  clocks       16 of 17 items passed, 1761 s
          fail pending/slew/*: nothing fails under the pending row sse_top:clocks:slew/*: remove the row
  PASS  sdc          21 of 21 items passed, 1762 s
  PASS  gatesim      22 of 22 items passed, 1765 s
  OPEN  ir           0 of 2 items passed, 1874 s
          fail drop/VDD: 2.2626 % (at most 2), 15.8 mV at u_tile5 (398.142, 66.237) [open: static drop 2.69% on VDD and 3.05% on VSS against 2% at the top, worst over tiles 0 and 6, with each tile drawi
          fail drop/VSS: 2.297 % (at most 2), 16.1 mV at u_tile5 (398.142, 65.853) [open: static drop 2.69% on VDD and 3.05% on VSS against 2% at the top, worst over tiles 0 and 6, with each tile drawin
          note: static, with ideal supplies: VDD at the 936 points of power.sources; VSS at the 936 points of power.sources
  PASS  routing      6 of 6 items passed, 2387 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  FAIL  mutants      2 of 3 items passed, 3583 s
          fail pending/*: nothing fails under the pending row sse_top:mutants: remove the row
          note: all: 76.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
