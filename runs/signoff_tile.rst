Sign-off of the tile
====================

Run ``so-tile4``: the tile's step of ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean checkout
of commit 6f73a88, run beside the power measurement. The tile's RTL, constraints and flow are those of
``so-tile3``, and the build gave the same layout, so every figure below repeats. It took 30 minutes.
Release 1.0.1 repeated it as ``so-tile5`` on a clean checkout of 43961f3: the same layout by its SHA-256,
SIGNOFF PASS with 28 checks (record 26 of 26) and the same figures (``runs/release_1.0.1.rst``).

Verdict: **SIGNOFF PASS** (27 checks passed; frozen, macros, antenna, rebuilt, levels, faults and record
have nothing to judge). The tile has no extra bench, so its mutants and coverage figures are those that
bind at a release too.

Run ``so-tile4-release``: ``signoff run signoff/sse_tile.toml -j 6 --release`` on the same build, after
``make signoff``. Verdict: **SIGNOFF PASS** (28 checks passed). At a release the ``record`` check also
compares the run's figures with ``runs/signoff.csv`` as ``so-tile4`` wrote them, and all 26 agree::

  PASS  mutants      2 of 2 items passed, 1692 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS sse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Earlier run ``so-tile3``
------------------------

Run ``so-tile3``: ``signoff run signoff/sse_tile.toml -j 8 --record`` on the tile layout of ``so-tile2``
(built from commit 3daadb8; the tile's RTL, constraints and flow have not changed since), with the limits
of commit 5b677f9, which price power over the workload's steady-state window (3,698.5 to 5,229.9 ns of
the run). It took 35 minutes beside other runs, and its figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF PASS** (27 checks passed; frozen, macros, antenna, rebuilt, levels, faults and record
have nothing to judge at this level).

At full load the tile draws 56.96 mW (TT), against 30.43 mW averaged over the whole run in ``so-tile2``,
and its static drop rose from 0.159% to 0.279% on VDD (1.95 mV at ``_117869_``) and 0.238% on VSS,
inside the tile's 0.4% share. A check of the power and the drop alone on the same layout
(``t-pwir``, ``--only power,ir``) read the same figures before the whole run. The die area, 19,946 um2,
is the goal of the limits exactly.

The earlier run ``so-tile2`` (same layout, whole-run power) passed as well. Before it, ``so-tile1``
failed only ``structure``: 11 inputs of ``ctl_command`` had no load, the zero low byte and bits 11:9 of
the step number, since a tile reads the command's kind, slot and the step's parity. They are listed under
``[[allow]]`` with that reason, and the interface keeps the whole command word, which the spine
broadcasts to every tile.

Main figures:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Bar
   * - setup slack, func, SS / TT / FF
     - +18.6 / +78.7 / +100.3 ps
     - at least 0
   * - hold slack, func, SS / TT / FF
     - +4.3 / +5.7 / +5.7 ps
     - at least 0
   * - clock latency, skew, port skew (SS)
     - 243.1, 24.5, 13.2 ps
     - port skew at most 35.5 ps
   * - clock slew (TT)
     - 37.8 ps
     - at most 60 ps
   * - static drop, VDD / VSS
     - 0.279% / 0.238%
     - at most 0.4% (the tile's share)
   * - power, steady-state window of ``workload`` (TT)
     - 56.96 mW (clock 6.92 mW)
     -
   * - mutants
     - 27 of 30 (4 more proved equivalent), 19 of 20
     - 26 of 30, 14 of 20
   * - coverage, lines / branches
     - 99.52% / 99.49%
     - at least 90%

Lines from the run (``so-tile3``; ``so-tile4`` printed the same checks and figures):

::

  signoff 1.6d: sse_tile (block, asap7); logs in build/signoff/sse_tile
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 40 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  structure    7 of 7 items passed, 47 s
          note: unread inputs that are listed: 11
  PASS  grid         7 of 7 items passed, 59 s
  PASS  crossings    2 of 2 items passed, 146 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  equiv        5 of 5 items passed, 198 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  lvs          7 of 7 items passed, 248 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 304 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 307 s
  PASS  corners      11 of 11 items passed, 309 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        30 of 30 items passed, 309 s
  PASS  bench        14 of 14 items passed, 380 s
          note: tested through a level above, as sse_tb.dut.u_tile0, sse_tb.dut.u_tile1, sse_tb.dut.u_tile2, sse_tb.dut.u_tile3, sse_tb.dut.u_tile4 and 3 more
  PASS  routing      6 of 6 items passed, 651 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 763 s
          note: 39 points in constant functions, or in code that constants switch off, are not counted
  PASS  exceptions   3 of 3 items passed, 1315 s
  PASS  constrained  19 of 19 items passed, 1315 s
  PASS  clocks       10 of 10 items passed, 1315 s
  PASS  sdc          20 of 20 items passed, 1316 s
  PASS  rtl          6 of 6 items passed, 1317 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 2334 of 43504 compare points rest on 20000 random cycles (g_engine[0].u_engine.angle_pass[0].u_first_pair.next_up, g_engine[0].u_engine.angle_pass[0].u_first_pair.x_out[10], g_engine[0].u_engine.angle_pass[0].u_first_pair.x_out[11] and 2331 more)
  PASS  drc          3 of 3 items passed, 1493 s
          note: the deck ran on 42 of the die's 208 windows; --seed draws others
          note: 33595 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  gatesim      22 of 22 items passed, 1668 s
  PASS  mutants      2 of 2 items passed, 1819 s
          note: survivor 5 (all): rtl/sse_clock_gate.sv:8: u_column.g_source[0].g_chain.u_chain.u_gate.test_enable stuck at 0 at pin SE of u_slots.g_slot[1].g_entry[1].u_gate.u_cell
          note: survivor 18 (all): rtl/sse_engine.sv:182: g_engine[0].u_engine.difference_issue stuck at 1
          note: survivor 20 (all): rtl/sse_engine.sv:466: 'op[9] != QR_BOUNDARY && phase_im[DATA_W]' stuck at 0 in 'phase_re[DATA_W] || (op[9] != QR_BOUNDARY && phase_im[DATA_W])', in the logic of g_engine[1].u_engine.phase_sat
          note: survivor 90 (control): rtl/sse_tile_control.sv:39: 'snap_valid & frame' stuck at 1, in the logic of u_control.busy_count
  PASS  power        3 of 3 items passed, 2002 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 3698.5 to 5229.9 ns of the run's 11943.5
  PASS  ir           2 of 2 items passed, 2083 s
          note: static, with ideal supplies: VDD over its 47 pin shapes on M6; VSS over its 47 pin shapes on M6
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
