Clock tree of the top at full closure
=====================================

Runs ``p20`` to ``p22`` rebuilt the top from the floorplan with the bump-fed grid of commit 9f6d571 and
took the clock tree from a slew miss to a tree that sign-off's clock checks pass. The tile is the one of
``so-tile3`` throughout. Figures of the flow are at SS with the flow's extraction, those of sign-off at
the corner named.

Clock slew in the banks' pin bands
----------------------------------

In ``so-top2`` 156 register clock pins of bank B's write-data flops had up to 76.4 ps of slew at TT
against 60 ps. ``p20`` built the tree with ``-max_sink_slew 70``. The bank B band was then clean, but
sign-off (``p20-timing``, ``--only slack,electrical,clocks``) found 64 capture flops of bank A at up to
63.7 ps::

  fail slew/func/TT: 63.682 ps (at most 60), u_snap_buf.g_bank[0].u_lo.read_data[158]$_DFFE_PP_/CLK; 64 of 18133 pins over

Their leaf buffers, BUFx12f behind the input group's root gate, each drove 32 flops spread over about
30 x 30 um with 70 to 80 um of wire (run's own timing at SS: up to 71.5 ps). The tree's slew aim alone did
not split such clusters. Commit cf70bf6 holds leaf clusters to 20 flops within 20 um
(``-sink_clustering_size 20 -sink_clustering_max_diameter 20``) and aims at 60 ps at the sinks. In
``p21-timing`` the worst clock slew at TT is 46.7 ps (``u_snap_buf.g_bank[0].u_lo.read_data[169]``), with
no pin over 60 ps.

Nets over a limit after routing
-------------------------------

The new tree has about 4,400 more clock buffers, and 83 signal nets came out of routing over a slew or
load limit, among them the test-enable nets of the tiles' root gates (448 ps at
``g_tile[7].u_tile_gate.u_cell/SE`` against 320 ps). The post-route round put a BUFx12f beside each
driver, which left 12 nets over. It also looked the report's pin names up as patterns, so names with bus
indices matched nothing and were passed over. Commit 8abe030 escapes the names, puts the buffer halfway
between the driver and the loads over the limit, and repeats the round until the extraction is clean,
three rounds at most.

.. list-table:: Post-route rounds of ``p21c``
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Nets over a limit
   * - routed
     - +8.5
     - +2.6
     - 83
   * - 1
     - +16.0
     - +7.8
     - 2
   * - 2
     - +16.0
     - +7.8
     - 2
   * - 3
     - +16.0
     - +7.8
     - 0

Port registers near the mean arrival
------------------------------------

``p21-timing`` passed the slew but failed the port skew at SS::

  fail port_skew/func/SS/clk: 0.047047 ns (at most 0.03545), u_snap_in.beat_data[17]$_DFFE_PP_/CLK at 0.5886, mean 0.5415; 1 of 301 port registers over

One input flop sat alone on a leaf that arrives 47 ps after the mean over all registers (34.8 ps at TT
and 28.4 ps at FF, both inside 35.45 ps). The clock stage now looks up the port flops, the registers that
a data port reaches through buffers and at most one other cell (195 of them), and moves each one more
than 15 ps from the mean to the nearest leaf of its own clock gate that arrives within 8 ps of the mean.
In ``p22`` this moved ``u_snap_in.beat_data[17]`` (+47.6 ps at the tree's estimate) to a leaf 0.8 um
away, and no other register.

Balance of the spine against the tiles
--------------------------------------

The tree builder takes each tile clock pin's insertion from the tile's Liberty view, so the spine's
flops and the SRAM clock pins are balanced against the tiles' own flops. Flat timing of ``p20`` over both
netlists gives the mean arrival over the top's 17,912 registers as 532.7 ps and over the whole block's
132,752 as 533.1 ps, 0.4 ps apart, so the port budgets of the top's own timing and of flat timing refer
to the same point. ``scripts/check_clocks.py`` now fails when the two means are more than 10 ps apart,
the top's hold margin. The ``res_out_ready`` path that missed flat setup by 16.2 ps in ``p19`` is not
among the 200 worst flat paths of ``p20``.

Slew margin of the post-route rounds
------------------------------------

The whole run ``so-top4`` on ``p23`` failed ``electrical`` on one pin, 0.5 ps over the cells' limit at
SS, where the flow's own extraction had read it under::

  fail slew/func/SS: 1 pins over; worst _085794_/Y 0.3205 ns (at most 0.32)

The rounds now hold nets to a tighter bound. At 310 ps (``p24``) they did not converge: 128, 4, 5 and 5
nets over, and the last round left a driver at 351.6 ps, so that bound was not taken. At 316 ps
(``p25``, commit 26b4e6d) they went 117, 12, 2 and 0, and the top ends at +13.7 ps setup and +7.1 ps hold
with no router violation. Flat timing of ``p25`` reads +1.9 ps setup and +6.0 ps hold, and the clock check
631.0 ps insertion, 115.9 ps skew and 5.5 ps between the two mean arrivals.

Port flops of ``p26``
---------------------

On the trial ``p26`` of commit 0627888 (M7 over the tiles) sign-off's clock check failed the port skew
again, on another input flop::

  fail port_skew/func/SS/clk: 0.047224 ns (at most 0.03545), u_snap_in.beat_data[30]$_DFFE_PP_/CLK at 0.5944, mean 0.5472; 1 of 301 port registers over

Five input flops (``beat_data[17]``, ``[22]``, ``[23]``, ``[27]`` and ``[30]``) sat 46 to 50 ps late at
the tree's estimate. The clock stage moved the first four to ``clknet_leaf_69__021235_``, the one leaf of
their gate within 60 um that arrives within 8 ps of the mean, and then found it full, since a leaf takes
at most four more registers::

  port clocks: u_snap_in.beat_data\[30\]$_DFFE_PP_ at +49.6 ps has no leaf of its gate within 60 um

The miss is listed in ``signoff/pending``. The step needs more room where the late flops come in a
group: a larger reach or more registers a leaf, or a leaf buffer of its own for the group.

Port flops of ``p27``
---------------------

Commit 6f73a88 widens the step: a port flop may move to a leaf of its gate that arrives within 12 ps of
the mean, and a leaf may take up to six more registers. A leaf of 20 flops with six more stays well
inside the 60 ps slew limit, and a flop moved there still arrives well inside 35 ps of the mean. On
``p27`` all five late flops went to the same leaf::

  port clocks: u_snap_in.beat_data\[30\]$_DFFE_PP_ at +49.6 ps to clknet_leaf_69__021235_, 9.0 um away

Sign-off's clocks, slack and electrical checks on ``p27`` (run ``p27-timing``) then pass every measured
item; the only failure was the pending row of ``p26``, which the same commit removes::

  port_skew/func/SS/clk  0.021733 ns (at most 0.03545), u_snap_in.beat_data[27]$_DFFE_PP_/CLK at 0.5637, mean 0.542; 0 of 301 port registers over
  slew/func/TT           45.737 ps (at most 60), u_snap_buf.g_bank[0].u_hi.read_data[113]$_DFFE_PP_/CLK; 0 of 18133 pins over

.. list-table:: Port flops and the tree, ``p26`` against ``p27``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``p26`` (0627888)
     - ``p27`` (6f73a88)
   * - port skew at SS / TT / FF (sign-off)
     - **47.2** / **40.6** / **37.8** ps
     - 21.7 / 15.5 / 15.7 ps
   * - clock slew at TT (sign-off)
     - passes
     - 45.7 ps
   * - setup / hold slack (sign-off)
     - +7.4 / +3.9 ps
     - +6.6 / +9.3 ps
   * - flow's final setup / hold
     - +16.5 / +2.3 ps
     - +14.2 / +9.4 ps
   * - flat setup / hold (own script)
     - +1.9 / +6.0 ps
     - +1.9 / +6.0 ps
   * - insertion (late), skew, means apart (own script)
     - 599.3 ps, 103.1 ps, 4.3 ps
     - 593.0 (631.4) ps, 99.7 ps, 4.5 ps

The clean-checkout build of the same commit gave a top DEF identical to ``p27``.
