Sign-off of the top
===================

Run ``so-top2``: ``signoff run signoff/sse_top.toml -j 4 --record`` on the top built by ``make
THREADS=8 final-top gds-top`` from commit 0d7700f (build ``p17``), with the tile of ``so-tile2``. It ran
beside other runs. A first attempt (``so-top1``) was ended by the machine's out-of-memory killer
after about 12 minutes, while the tile's run went alongside it, and gave no verdict.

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

Everything else that ran passed; the lines below are the run's own.

Lines from the run
------------------

::

