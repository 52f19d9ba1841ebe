Release 1.0.1
=============

Release 1.0.1 keeps the layouts of release 1.0 and changes the hand-off constraints and parasitics, the
testbench's engine count and the checks around them. It was built by one ``make signoff`` and then
``make handoff`` on a clean checkout of commit 43961f3 with an empty ``build/``, at the Makefile's defaults
(4 threads, sign-off with 6 cores), with nothing else running. ``make signoff`` took 113 minutes and
``make handoff`` 14.

A first ``make signoff``, on a clean checkout of c11e6a1 (the same build inputs; 43961f3 adds only the
engine trace check and its CI step), ran beside a CI dry run of that commit on the 47 GB machine. The
kernel killed the tile's sign-off for memory after its slack check, while CI's top flow and sign-off slack
run were in memory. The top's run that followed passed every check except two that depend on the tile's
own run: ``levels`` (no run of the tile's own had judged its GDS) and ``record`` (power 145.44 mW against
the recorded 601.12, since the tile's power was missing). That run is listed as ``so-c11e6a1`` and was
discarded. The CI dry run itself passed every step in 65 minutes (``ci-c11e6a1``). The release run was
then repeated alone.

Layouts
-------

``runs/layouts_1.0.sha256`` holds the SHA-256 of both levels' final DEF and netlist from build ``b101``, a
clean checkout of release 1.0 (166956d). Neither file carries a date or a path, so each is hashed whole.
``make layout-hashes`` is one of the project's checks in ``make signoff``, and in the release run:

::

  sse_tile/final.def: recorded 8ad81818...c873, built 8ad81818...c873, same
  sse_tile/final.v: recorded 0342d16e...d011, built 0342d16e...d011, same
  sse_top/final.def: recorded c929570d...165a, built c929570d...165a, same
  sse_top/final.v: recorded 864a15d1...780f, built 864a15d1...780f, same
  pass: 4 files equal runs/layouts_1.0.sha256

The CI dry run of c11e6a1, whose flow runs at 8 threads, printed the same four hashes.
``make layout-hashes-bad`` moves the first placed instance of the tile's DEF by one site (54 nm) and must
end as a fault; in the release build it printed:

::

  sse_tile/final.def: recorded 8ad81818...c873, built 65e16719...d370, DIFFERS
  FAULT: 1 of 4 files differ from runs/layouts_1.0.sha256

Sign-off
--------

Both levels gave SIGNOFF PASS with every figure of release 1.0 (``so-tile4``, ``so-top6``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold, ps
     - Drop VDD / VSS
     - Power
     - Mutants, all / control
     - Coverage, lines / branches
   * - ``so-tile5``
     - SIGNOFF PASS, 28 checks
     - +18.6 / +4.3
     - 0.28% / 0.24%
     - 56.96 mW
     - 27 of 30, 19 of 20
     - 99.52% / 99.49%
   * - ``so-top7``
     - SIGNOFF PASS, 30 checks
     - +6.6 / +9.3
     - 1.54% / 1.68%
     - 601.12 mW
     - 27 of 30, 17 of 20
     - 99.52% / 99.23%

The top's port skew read 21.7 ps at SS against 35.45 and its clock slew 45.7 ps against 60. DRC on 512
windows and LVS passed at the top. The top's main bench alone catches 23 of 30 mutants (76.7%), which is
what binds at a release; ``signoff run --release`` was not run again for 1.0.1, since the layouts, the RTL
and the main bench's figures are those of release 1.0 (``so-top6-release`` failed on mutants alone).

The project's own checks in the same run passed with release 1.0's figures: scan shift through 80 chains
(longest 1,796 flops), the four-state reset (cycles -96 to 799), flat timing +1.9 / +6.0 ps, clock
insertion 593.0 ps and skew 99.7 ps, SLVT 15.0% and gated flops 99.11%, power idle 15.5 mW and quarter
rate 160.7 mW of 505.4 mW (SRAMs estimated, none enabled at idle), and the layout hashes.

Hand-off
--------

``make handoff`` wrote both levels' views with their manifest and checksums, and all 18 read-back checks
passed. The hand-off SDC of each mode names the same reference registers as in ``runs/handoff_constraints.rst``
(tile ``u_slots.g_slot[3].g_entry[8].value[6]``, top ``u_sched.u_solve.partial[19]`` and
``u_ring.status_ring[46]``), and every port group's worst setup and hold slack equals sign-off's at SS
(``so-tile5``, ``so-top7``) to within 0.001 ps, the same figures as ``ho-b101``. The top's func mode:

::

  snapshot_in max: 41.998 ps here, 41.998 ps at sign-off
  snapshot_in min: 33.680 ps here, 33.680 ps at sign-off
  result_out max: 6.636 ps here, 6.636 ps at sign-off
  result_out min: 48.196 ps here, 48.196 ps at sign-off
  ring max: 3768.170 ps here, 3768.170 ps at sign-off
  ring min: 210.065 ps here, 210.065 ps at sign-off

``make handoff-bad`` on the same build caught all seven damaged copies, the SDC that sources the helper and
the SDC with an input delay 5 ps shorter among them.

Targets and measured results
----------------------------

Each figure of release 1.0.1 below names its run and the commit of its layout. The layouts are those of release 1.0 by their SHA-256, so every figure is the same in runs
``so-tile4`` and ``so-top6`` of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Target (specification)
     - Bar
     - Measured
     - Run, commit
   * - Core clock at SS, 0.63 V, 100 C, with 21 / 8 ps uncertainty and 5% derate: setup and hold
       slack in sign-off, both modes, every corner
     - 709 ps, slack at least 0
     - tile: setup +18.6, hold +4.3 ps; top: setup +6.6, hold +9.3 ps
     - ``so-tile5``, ``so-top7`` (43961f3)
   * - Flat timing across both levels, SS / FF (own script)
     - at least 0
     - setup +1.9 ps (inside tile 2), hold +6.0 ps
     - ``make signoff`` (43961f3)
   * - Clock insertion from the block pin to any flop, and skew over all flops of both levels (own
       script)
     - 650 ps, 120 ps
     - 593.0 ps, 99.7 ps; block pin to tile pin 266.5 to 319.8 ps; mean arrival of the top's
       registers 4.5 ps after the block's (at most 10 apart)
     - ``make signoff`` (43961f3)
   * - Clock slew at register pins (sign-off, TT)
     - 60 ps
     - tile 37.8 ps; top 45.7 ps
     - ``so-tile5``, ``so-top7``
   * - Registers on port paths within 5% of the period of the mean arrival (sign-off)
     - 35.45 ps
     - tile 13.2 ps; top 21.7 ps (SS)
     - ``so-tile5``, ``so-top7``
   * - Outline and rows
     - about 1.6:1, tiles in two mirrored rows; die area goals 19,946 and 249,250 um2
     - 637.092 x 391.230 um (249,249.5 um2), 1.63:1; tile 155.196 x 128.520 um (19,945.8 um2); north
       row MX (tiles 0 to 3), south row R0 (tiles 7 to 4)
     - CI floorplan check; ``so-tile5``, ``so-top7``
   * - Tile utilization and channels
     - 68%, channels at most 12 um
     - 68% set, 68.9% placed; 4 um between tiles
     - CI floorplan check
   * - Layers
     - tile M1 to M6; top M1 to M7, M8 and M9 for power
     - as set; the floorplan check and sign-off's routing check pass
     - CI floorplan check; ``so-tile5``, ``so-top7``
   * - SLVT share of instances (own script)
     - at most 32%
     - 15.0% over both levels
     - ``make signoff`` (43961f3)
   * - Static IR drop a rail at full load (sign-off, TT, fed at the bumps at the top)
     - tile 0.4%, top 2.0% (3% at 1.25 times full load in all)
     - tile 0.28% VDD, 0.24% VSS; top 1.54% VDD, 1.68% VSS
     - ``so-tile5``, ``so-top7``
   * - Power at full load, the workload's steady-state window (sign-off, TT)
     -
     - tile 56.96 mW; top 601.1 mW (8 tiles at 56.96 mW, SRAMs at Liberty power plus the limits'
       figures; estimate)
     - ``so-tile5``, ``so-top7``
   * - Idle and quarter-rate standard-cell power against full load (own script, SRAMs estimated)
     - 15%, 40%
     - 3.1% (15.5 mW), 31.8% (160.7 mW) of 505.4 mW; 521.5 mW in all with SRAMs by their enabled
       share (estimate)
     - ``pw-43961f3``, in ``make signoff`` (43961f3)
   * - Flops behind clock gates; SRAMs enabled at idle (own scripts)
     - at least 95%; none
     - 99.11%; none
     - ``make signoff``, ``pw-43961f3`` (43961f3)
   * - Snapshot rate, ``bench_qr_cycles_per_snapshot`` (goal at two engines)
     - at most 9.0 cycles
     - 9.0
     - ``so-top7``
   * - Scan chains
     - at most 2,000 flops, through the tiles
     - 80 chains, longest 1,796; shift simulation passes
     - ``make signoff`` (43961f3)
   * - Line and branch coverage (sign-off)
     - 90%
     - tile 99.52% / 99.49%; top 99.52% / 99.23%
     - ``so-tile5``, ``so-top7``
   * - Mutants caught (sign-off)
     - 85% of 30, 70% of 20
     - tile 27 of 30, 19 of 20; top 27 of 30, 17 of 20 with the clock-gate checks of the extra bench
       (23 of 30 by the main bench alone, which binds at a release)
     - ``so-tile5``, ``so-top7``
   * - DRC and LVS (sign-off; the kit has no LVS deck, so its pins are traced)
     - no violation beyond a stock block's classes
     - both levels pass (the top's deck on 512 of 2,560 windows)
     - ``so-tile5``, ``so-top7``
   * - Equivalence of the final netlist to the RTL (sign-off's equiv and rtl checks, and the own
       proof in CI)
     - proof
     - both levels proved; the top's own proof takes the RTL's x values as don't-cares
       (``runs/top_equivalence.rst``)
     - ``so-tile5``, ``so-top7``; CI dry run of c11e6a1
   * - Hand-off views read back (own checks)
     - every view
     - 18 of 18 checks pass, among them every port group's slack under the
       hand-off SDC equal to sign-off's at SS; 7 of 7 damaged copies are caught
     - ``make handoff`` (43961f3); CI

Not run
-------

``signoff run --release`` was not repeated, as said above. The hand-off SDC was compared with sign-off at
SS only, and read by OpenSTA alone. The testbench at three and four engines ran on the RTL only
(``runs/bench_engines.rst``).
