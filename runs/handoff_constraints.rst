Hand-off constraints that stand alone
=====================================

The hand-off SDC of release 1.0 was a copy of the working constraints. Both levels' files sourced the
sign-off installation's helper and called ``at_mean_arrival`` for the reference of every port delay, so a
timer without that installation could not read them. The handed SPEF was the layout tool's extraction.

Build ``b101`` is a clean checkout of release 1.0 (commit 166956d) built by ``make`` at its default thread
count. Its final DEFs and netlists have the SHA-256 of ``runs/layouts_1.0.sha256`` (tile 158,818 and top
334,641 DEF components). Sign-off's timing facts came from ``signoff run --only slack`` on that build, one
run a level (``slack-b101``: tile 30 of 30 and top 42 of 42 items pass).

Fix
---

``flow/lib/handoff_sdc.tcl`` reads the final DEF with its macros' LEF, the slow corner's Liberty and the
handed SPEF in OpenROAD, sources the working constraints of one mode with the helper, and keeps the register
that the helper chose. A second Tcl interpreter then runs the same constraint file and writes each command
that the mode reaches, with the helper's reference as ``-reference_pin [get_pins {...}]``, the objects as
they were queried, and the comments in place. ``flow/lib/handoff_spef.tcl`` extracts the handed SPEF from the
final DEF with the kit's cut resistances. ``make handoff`` times each mode in OpenSTA in an empty folder
with the handed netlist, SPEF and SDC, refuses any file that the SDC sources, and compares the worst setup
and hold slack of each port group with sign-off's facts of the same mode at SS (``scripts/check_views.py
ports``, within 0.5 ps).

The reference registers at SS, the same in both modes:

==========  ==========  ================================================
Level       Clock       Reference pin
==========  ==========  ================================================
tile        clk         ``u_slots.g_slot[3].g_entry[8].value[6]$_DFF_P_/CLK``
top         clk         ``u_sched.u_solve.partial[19]$_DFFE_PP_/CLK``
top         ring_clk    ``u_ring.status_ring[46]$_DFFE_PP_/CLK``
==========  ==========  ================================================

Attempts
--------

Three first tries missed sign-off, each for a cause found in the paths:

1. With the flow's own SPEF, the tile's hold slack at the exchange ports read 4.99 ps against sign-off's
   6.54, and at the park ports 6.38 against 4.35. The helper had picked another register
   (``u_column.g_source[6].g_chain.u_chain.data[130]``). The layout tool's extraction leaves every via at
   zero ohms, and with the cut resistances set it wrote the same SPEF again. OpenROAD's extraction of the
   DEF with them equals sign-off's ``SS.spef`` below its header, and gave sign-off's figures to
   0.001 ps.
2. Resolved in OpenSTA from the netlist alone, the top's reference was ``u_sched.u_solve.state[2]``, since
   without the layout the SRAMs' and tiles' clock pins counted in the mean. Setup at the snapshot, result
   and scan ports then read 0.205 ps better than sign-off. Reading the DEF in OpenROAD, where the macros are
   blocks, gave sign-off's register.
3. Taken as the worst path from any port of the group, the top's ring hold read 153.0 ps against 210.1.
   Sign-off lists one worst path an endpoint with its startpoint, and a ring input reaches flops whose
   worst hold path starts at another register. The check now takes each group's figure the same way: the
   worst slack over endpoints whose worst path starts at an input of the group or ends at one of its
   outputs.

Results
-------

``make handoff`` on ``b101`` (run ``ho-b101``): all 18 read-back checks pass, and every group equals
sign-off's at SS to within 0.001 ps. Excerpt of ``build/handoff/checks/sse_top_ports_func.log``:

::

  snapshot_in max: 41.998 ps here, 41.998 ps at sign-off
  snapshot_in min: 33.680 ps here, 33.680 ps at sign-off
  result_out max: 6.636 ps here, 6.636 ps at sign-off
  result_out min: 48.196 ps here, 48.196 ps at sign-off
  ring max: 3768.170 ps here, 3768.170 ps at sign-off
  ring min: 210.065 ps here, 210.065 ps at sign-off
  scan max: 111.765 ps here, 111.765 ps at sign-off
  scan min: 49.654 ps here, 49.654 ps at sign-off
  reset max: 305.571 ps here, 305.571 ps at sign-off
  reset min: no paths in either

.. list-table:: Worst port group slack at SS, ps, setup / hold (``ho-b101``, equal to ``slack-b101``)
   :header-rows: 1

   * - Level, mode
     - Groups
   * - tile, func
     - snap 26.982 / 8.746, control 29.171 / 21.814, broadcast 35.133 / 7.538, park 40.585 / 4.349,
       exchange 32.987 / 6.538, scan 44.186 / 8.281
   * - tile, shift
     - snap 2814.982 / 8.746, control 2817.170 / 21.814, broadcast 2823.132 / 7.538, park 2828.585 /
       4.349, exchange 2820.986 / 6.538, scan 2832.184 / 8.281
   * - top, func
     - snapshot in 41.998 / 33.680, results 6.636 / 48.196, ring 3768.170 / 210.065, scan 111.765 /
       49.654, resets 305.571 / none
   * - top, shift
     - snapshot in 6617.998 / 33.680, results 6652.636 / 48.196, ring 3768.170 / 210.065, scan 6530.999 /
       49.654 (sign-off 6530.998), resets 305.571 / none

``make handoff-bad`` on the same build catches all seven damaged copies. The two new ones, in
``build/handoff/checks/bad_helper_func.log`` and ``bad_delay_func.log``:

::

  FAULT: build/handoff/bad/constraints/helper_func.sdc: 1 messages, first: Error: Error: helper_func.sdc, 1
         the constraints source /opt/signoff/sdc.tcl
  FAULT: delay_func.sdc: snap max: 31.982 ps here, 26.982 ps at sign-off; control max: 34.171 ps here,
         29.171 ps at sign-off; ...

Not checked
-----------

Only the slow corner is compared. At TT and FF sign-off picks the register nearest the mean at that corner
(in the tile ``g_engine[1].u_engine.tag[14][8]`` and ``u_bcast_rx.g_position[3].previous_word[32]``), so a
timer that reads the handed SDC at those corners can differ from sign-off there by the difference of the two
registers' clock arrivals. The files were read by OpenSTA alone, not by another vendor's timer.
