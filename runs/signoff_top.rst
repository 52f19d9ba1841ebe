Sign-off of the top
===================

Run ``so-top2``: ``signoff run signoff/sse_top.toml -j 4 --record`` on the top built by ``make
THREADS=8 final-top gds-top`` from commit 0d7700f (build ``p17``), with the tile of ``so-tile2``. It ran
beside other runs.

Misses
------

* ``electrical``: two input ports, ``snap_in_valid`` and ``snap_in_data[30]``, drove logic with no buffer
  between, and four pins of routed nets were over the 320 ps slew limit (worst ``rebuffer1671/A`` at
  377 ps, SS). The timing repairs had tied logic to the two ports, and the wires of a few nets came out
  longer than the estimates of the tree's repair. Commit 0154e6e makes the post-route round mend both:
  a held BUFx12f on each such port before the timing repairs, and a BUFx12f beside the driver of each
  net over a limit in the extraction. A whole ``repair_design`` in that round was tried first and
  rebuffered 19,486 nets on global-route estimates, so it was dropped. On the result (``p18``) the flow
  finds no pin over a limit and no unbuffered input, and ``signoff run --only electrical,slack``
  (``so-top-eco``) passes both: setup +18.1 ps, hold +0.5 ps.
* ``clocks``: 156 of 18,133 register clock pins at up to 76.4 ps of slew at TT against 60 ps, all in
  the write-data flops that the placement packs into bank B's band
  (``u_snap_buf.g_bank[1].u_hi.macro_write_data[177]`` the worst). A tree built with
  ``-max_sink_slew 70`` (run ``p19``) brought the worst to 50.6 ps with no pin over 60 ps, and kept
  insertion at 593.8 ps and skew at 97.1 ps, but its routed top then missed flat setup by 16.2 ps on
  ``res_out_ready`` into the result flops, while the top's own timing read +9.2 ps. That change is
  therefore not in the flow, and the miss is listed.
* ``ir``: static drop of 2.69% on VDD (at ``u_tile0``) and 3.05% on VSS (at ``u_tile6``) against the
  top's 2%, with each tile drawing the 30.43 mW of its own run, and supplies on the top's M9 pin shapes.
  The cause was not traced in this run; it is listed.

Verdict
-------

**SIGNOFF FAIL**: 24 checks passed; ``ir``, ``clocks`` and ``electrical`` failed; ``mutants`` (23 of 30)
and ``goals`` (9 cycles a snapshot against 5) are open, as listed. The run took 143 minutes beside
other runs, most of it in the DRC deck, which ran on 512 of the die's 2,560 windows and passed. The
``levels`` check passed on the tile's passing run. A first attempt (``so-top1``) was ended by the
machine's out-of-memory killer after about 12 minutes, while the tile's run went alongside it.

Lines from the run
------------------

::

  signoff 1.6d: sse_top (block, asap7); logs in /var/cache/kiskadee/build/signoff/sse_top
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 54 s
          note: cells inside sse_tile are not counted
  PASS  design       14 of 14 items passed, 78 s
  PASS  structure    6 of 6 items passed, 78 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  placement    4 of 4 items passed, 164 s
  PASS  crossings    7 of 7 items passed, 767 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 998 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 75 more
  PASS  lvs          7 of 7 items passed, 1308 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: sse_tile
  FAIL  electrical   6 of 13 items passed, 1376 s
          fail slew/func/SS: 2 pins over; worst rebuffer1671/A 0.3774 ns (at most 0.32), _085070_/B1 0.3231 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst rebuffer1671/A 0.359 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst rebuffer1671/A 0.3495 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst rebuffer1671/A 0.3774 ns (at most 0.32), _085070_/B1 0.3231 ns (at most 0.32)
          fail slew/shift/TT: 1 pins over; worst rebuffer1671/A 0.359 ns (at most 0.32)
          fail slew/shift/FF: 1 pins over; worst rebuffer1671/A 0.3495 ns (at most 0.32)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: snap_in_data[30], snap_in_valid
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1382 s
  PASS  slack        42 of 42 items passed, 1384 s
          note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: sse_tile
  PASS  corners      11 of 11 items passed, 1384 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 2100 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each sse_tile counts with the 30.43 mW of its own run
          note: the power of fakeram_256x64, fakeram7_256x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  exceptions   3 of 3 items passed, 2345 s
  PASS  constrained  19 of 19 items passed, 2346 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  FAIL  clocks       14 of 16 items passed, 2346 s
          fail slew/func/TT: 76.442 ps (at most 60), u_snap_buf.g_bank[1].u_hi.macro_write_data[177]$_DFF_P_/CLK; 156 of 18133 pins over
          fail slew/shift/TT: 76.442 ps (at most 60), u_snap_buf.g_bank[1].u_hi.macro_write_data[177]$_DFF_P_/CLK; 156 of 18133 pins over
  PASS  sdc          21 of 21 items passed, 2346 s
  PASS  bench        15 of 15 items passed, 2456 s
  PASS  macros       19 of 19 items passed, 2517 s
  PASS  coverage     3 of 3 items passed, 2533 s
          note: 49 points in constant functions, or in code that constants switch off, are not counted
  PASS  rtl          7 of 7 items passed, 2749 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 75 more
          note: not a full proof: 1078 of 60195 compare points rest on 20000 random cycles (g_park[0].u_park.norm_sum[26], g_park[1].u_park.norm_sum[22], g_park[1].u_park.norm_sum[32] and 1075 more)
  FAIL  ir           0 of 2 items passed, 3117 s
          fail drop/VDD: 2.6936 % (at most 2), 18.9 mV at u_tile0 (79.758, 324.993)
          fail drop/VSS: 3.0464 % (at most 2), 21.3 mV at u_tile6 (239.022, 65.853)
          note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 24 pin shapes on M9
  PASS  gatesim      22 of 22 items passed, 3432 s
  PASS  routing      6 of 6 items passed, 3502 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  OPEN  mutants      1 of 2 items passed, 5855 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); see /var/cache/kiskadee/build/signoff/sse_top/mutants/mutants.csv [open: 23 of 30 of the all-modules draw caught (26 needed) and 17 of 20 control passes, the same in four runs; each of the ten survivors was traced by hand and changes no port in functional operation (tests/bench/README.rst gives the reason for each), and the checker's prover does not finish on any at this size, so none is proved equivalent]
  PASS  drc          3 of 3 items passed, 8595 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x64
          note: the deck ran on 512 of the die's 2560 windows; --seed draws others
          note: 390083 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        0 of 1 items passed, 0 s
          fail bench_qr_cycles_per_snapshot: 9 (at most 5) [open: 9.0 cycles a snapshot against 5.0: TILE_ENGINES is 2 because four engines synthesized to 117,027 cells a tile (runs/tile_first_synthesis.rst); the QR sustains one snapshot a 9-cycle frame]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sse_top (not signed off): 24 passed; failed: ir, clocks, electrical; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
