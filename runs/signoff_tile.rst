Sign-off of the tile
====================

Run ``so-tile2``: ``signoff run signoff/sse_tile.toml -j 6 --record`` on the tile built by ``make
final-tile views-tile gds-tile`` (4 threads) from commit 3daadb8; the tile's RTL, constraints and flow
are the same at 106d1a2, which adds only the ``[[allow]]`` entry below. The run took 54 minutes beside
other runs, and its figures are in ``runs/signoff.csv``.

Verdict: **SIGNOFF PASS** (26 checks passed; frozen, macros, antenna, rebuilt, levels, goals, faults and
record have nothing to judge at this level).

The first whole run (``so-tile1``, same layout) failed only ``structure``: 11 inputs of ``ctl_command``
had no load, the zero low byte and bits 11:9 of the step number, since a tile reads the command's kind,
slot and the step's parity. They are now listed under ``[[allow]]`` with that reason, and the interface
keeps the whole command word, which the spine broadcasts to every tile.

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
     - 0.159% / 0.136%
     - at most 0.4% (the tile's share)
   * - power on ``workload`` (TT)
     - 30.43 mW
     -
   * - mutants
     - passed (4 survivors noted)
     - 26 of 30, 14 of 20
   * - coverage, lines / branches
     - 99.52% / 99.49%
     - at least 90%

Lines from the run:

::

  signoff 1.6d: sse_tile (block, asap7); logs in /var/cache/kiskadee/build/signoff/sse_tile
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 51 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    7 of 7 items passed, 74 s
          note: unread inputs that are listed: 11
  PASS  grid         7 of 7 items passed, 110 s
  PASS  crossings    2 of 2 items passed, 222 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  lvs          7 of 7 items passed, 379 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        5 of 5 items passed, 449 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  electrical   13 of 13 items passed, 885 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 887 s
  PASS  slack        30 of 30 items passed, 889 s
  PASS  corners      11 of 11 items passed, 889 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  coverage     3 of 3 items passed, 1164 s
          note: 39 points in constant functions, or in code that constants switch off, are not counted
  PASS  exceptions   3 of 3 items passed, 1861 s
  PASS  constrained  19 of 19 items passed, 1862 s
  PASS  clocks       10 of 10 items passed, 1862 s
  PASS  sdc          20 of 20 items passed, 1862 s
  PASS  bench        14 of 14 items passed, 2047 s
          note: tested through a level above, as sse_tb.dut.u_tile0, sse_tb.dut.u_tile1, sse_tb.dut.u_tile2, sse_tb.dut.u_tile3, sse_tb.dut.u_tile4 and 3 more
  PASS  rtl          6 of 6 items passed, 2582 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 2334 of 43504 compare points rest on 20000 random cycles (g_engine[0].u_engine.angle_pass[0].u_first_pair.next_up, g_engine[0].u_engine.angle_pass[0].u_first_pair.x_out[10], g_engine[0].u_engine.angle_pass[0].u_first_pair.x_out[11] and 2331 more)
  PASS  routing      6 of 6 items passed, 2614 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 2671 s
          note: the deck ran on 42 of the die's 208 windows; --seed draws others
          note: 33595 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  power        3 of 3 items passed, 2815 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  gatesim      22 of 22 items passed, 2970 s
  PASS  ir           2 of 2 items passed, 2978 s
          note: static, with ideal supplies: VDD over its 47 pin shapes on M6; VSS over its 47 pin shapes on M6
  PASS  mutants      2 of 2 items passed, 3214 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
