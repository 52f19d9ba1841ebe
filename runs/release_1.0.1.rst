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

Not run
-------

``signoff run --release`` was not repeated, as said above. The hand-off SDC was compared with sign-off at
SS only, and read by OpenSTA alone. The testbench at three and four engines ran on the RTL only
(``runs/bench_engines.rst``).
