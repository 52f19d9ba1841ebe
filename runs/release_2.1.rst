Releases 2.1 and 1.1
====================

Releases 2.1 (three engines a tile) and 1.1 (two engines) are the layouts and sign-off of the RTL with
rounded CORDIC arithmetic and the 40-bit norm bound (``runs/arithmetic_bias.rst``). The builds of the
earlier machine were lost with it, so both grades were built again on one machine from commit ab4195e:
release 1.1 at 8 threads in ``build/`` (build ``rel11``) and the faster grade at 4 threads in
``build/e3`` (build ``rel21``). Every stage ran from the committed files.

Layouts
-------

Release 1.1's tile and top came out equal to the record that the earlier machine wrote from commit
c0413ba::

  pass: 4 files equal runs/layouts_1.1.sha256

The faster grade's final stages read as in the trial builds of commit 737e04a (``fl-e3-737e04a``). Its
tile had been signed off once before that commit and failed on one hold path alone (``so-e3-tile-c0413ba``,
-4.8 ps at SS from ``snap_data[61]`` to ``snap_data_q[61]``); commit 737e04a buffers only the endpoints
that the extraction finds short of hold after the tile's post-route round.

Release 1.1's top clock tree
----------------------------

The clock check of ``rel11`` failed on four counts::

  FAIL  mean arrival of the top's registers +27.7 ps from the block's, over 10 ps
  FAIL  insertion 701.1 ps over 650 ps
  FAIL  skew 148.6 ps over 120 ps
  FAIL  block pin to tile pin 376.4 ps over 350 ps

The tree builder had balanced the whole tree up to 734 ps (its own estimate) because of one branch, the
snapshot input gate's, which reaches from the west edge to the write flops of bank B. A trace of the
latest flop (``u_snap_buf.g_bank[1].u_hi.macro_write_data[157]``) showed a BUFx6f level driving 18 leaf
buffers over 54 fF at 124 ps of slew, and then a leaf at 84 ps. The same flop arrives 149 ps earlier in
the faster grade's tree. Trees built alone on the same placement (runs ``ck-a`` to ``ck-d``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency, ps
     - Tree skew, ps
   * - flow's settings (BUFx4, BUFx6f, BUFx12f)
     - 350.4 to 734.2
     - 127.0
   * - cells held to a quarter of their load limit
     - 350.4 to 734.2
     - 127.0
   * - slew aim of 60 ps
     - 313.6 to 668.5
     - 111.8
   * - BUFx16f added to the cells
     - 307.4 to 596.6
     - 66.6

BUFx16f gives the long branches a stronger cell. On the faster grade's placement it made the tree later
(396.8 to 693.8 ps against 339.7 to 635.2 ps, ``ck-e3-c``), so commit 95d2331 adds it at two engines
only.

With that tree, flat timing missed setup on one input path::

  setup path -2.2 ps from res_out_ready to u_res_out.stored[0]$_DFF_P_/D (top)

In the top's own timing the path had +1.8 ps, under the 10 ps that the flow keeps for the offset between
the top's mean arrival and the block's (9.2 ps here). Its data pass three hold buffers in RVT that serve
other endpoints of the skid buffer. Two more post-route rounds, which setup under the margin now calls
for, ended at +1.6 ps, since the repair works from the estimates of global routing and came to rest.
The post-route stage therefore swaps cells on paths still under the margin to the next faster threshold
of the same footprint, keeping each swap only where it gains the path and keeps the worst hold. It made
8 swaps (``u_res_out.stored[0]`` 1.6 to 6.3 ps, then its hold buffer 6.3 to 13.5 ps, and six more on
``stored[1]`` and the result data flops), and the top ended at +11.1 ps setup and +9.7 ps hold with no
router marker (``fl-95d2331``). The faster grade's rounds end at +15.0 ps, so neither change touches its
layout: its top's final DEF rebuilt at 95d2331 equals the one before.

.. list-table:: Release 1.1's top, own checks
   :header-rows: 1

   * - Figure
     - ``rel11`` at c0413ba
     - ``rel11`` at 95d2331
     - Limit
   * - Insertion, block pin to any flop
     - 701.1 ps
     - 567.0 ps
     - 650 ps
   * - Skew over all flops
     - 148.6 ps
     - 69.3 ps
     - 120 ps
   * - Block pin to a tile pin
     - 328.0 to 376.4 ps
     - up to 303.9 ps
     - 350 ps
   * - Mean arrival of the top's registers against the block's
     - +27.7 ps
     - -9.2 ps
     - 10 ps
   * - Flat setup / hold
     - (not read)
     - +5.7 / +5.0 ps
     - 0

The layout record ``runs/layouts_1.1.sha256`` now holds the top of 95d2331 and the unchanged tile.

Sign-off
--------

Each run was started by hand with ``-j 6 --record`` (the first tile run of release 1.1 with ``-j 2`` or
``-j 3``), one top at a time. Two tile runs of release 1.1 started beside a top's run were stopped by a
watcher when free memory fell under 4 GB, and are not counted.

::

  SIGNOFF PASS sse_tile_e3: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS sse_top_e3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL sse_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
        fail sse_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF PASS sse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL sse_top (not signed off): 3 passed; not applicable: record; not run: ...

The levels check needs a PASS of the tile's own run in this build's ``build/signoff``. Release 1.1's tile
had been signed off on the earlier machine (``so-tile6``, on a final DEF and netlist equal to this
build's), but that report went with the machine. Without it ``so-top8`` also priced the tiles at
nothing: its power (146.0 mW) and drop (1.47% and 1.57%) are those of the top's own cells and SRAMs.
The tile was therefore signed off again in this build (``so-tile7``, every recorded figure equal to
``so-tile6``), and the top's ``levels``, ``power`` and ``ir`` checks were run alone after it
(``so-top8-levels``): each tile counts with its run's 56.57 mW, the top draws 598.6 mW, and the drop is
1.70% on VDD and 1.71% on VSS against 2.0%. A partial run is not a sign-off, so release 1.1's top stayed
open (``sse_top:levels`` in ``signoff/pending``) until the clean-checkout runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-e3-tile3``
     - ``so-e3-top3``
     - ``so-tile7``
     - ``so-top8``
   * - Setup / hold slack, ps
     - +10.6 / +1.3
     - +9.1 / +9.6
     - +16.0 / +3.4
     - +23.7 / +6.7
   * - Drop VDD / VSS
     - 0.219% / 0.216%
     - 1.82% / 1.71%
     - 0.282% / 0.224%
     - 1.70% / 1.71% (partial run)
   * - Power, TT
     - 77.51 mW
     - 776.7 mW
     - 56.57 mW
     - 598.6 mW (partial run)
   * - Port skew (SS), clock slew (TT)
     - 16.6 ps, 32.7 ps
     - 34.5 ps, 36.6 ps
     - 18.6 ps, 39.3 ps
     - 20.3 ps, 35.7 ps
   * - Coverage, lines / branches
     - 99.88% / 99.74%
     - 99.64% / 99.32%
     - 99.52% / 99.49%
     - 99.52% / 99.23%
   * - Mutants (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - DRC windows
     - 51 of 255
     - 594 of 2,967
     - 42 of 208
     - 500 of 2,496

The faster grade's top has 0.9 ps left under the port skew limit of 35.45 ps
(``u_bcast.g_lane[2].g_half[0].copy_word[13]`` at 575.6 ps against a mean of 541.0 ps at SS), and its
worst setup path is again ``res_out_ready`` (+9.1 ps, to ``u_res_out.read_index[1]``).

Own checks
----------

The project's checks ran by their make targets on the final layouts, release 1.1's on the top of
95d2331. Each passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 (``rel21``)
     - Release 1.1 (``rel11``)
   * - ``make flat-timing``, setup / hold
     - +4.1 / +2.4 ps, both inside a tile
     - +5.7 / +5.0 ps
   * - ``make clock-check``, insertion and skew
     - 603.8 ps, 84.1 ps
     - 567.0 ps, 69.3 ps
   * - ``make cell-check``, gated flops and SLVT share
     - 99.26%, 13.0%
     - 99.11%, 15.1%
   * - ``make scan-shift``
     - 96 chains, longest 1,765
     - 80 chains, longest 1,796
   * - ``make reset-x``
     - pass, ``snap_in_ready`` 64 cycles after release
     - pass
   * - ``make power``: idle and quarter rate against full load
     - 2.32% and 31.9% of 689.6 mW
     - 3.18% and 31.8% of 507.5 mW
   * - ``make equiv-tile equiv-top``
     - both equivalent
     - both equivalent; a netlist with ``res_out_valid`` broken is refused

The bad-input runs of the floorplan check, the layout hashes, the scan and reset simulations and the
three measurements each failed as they must on release 1.1's build. ``signoff run --early`` on the
faster grade's placed top passed its five checks.

Release 1.1 from a clean checkout
---------------------------------

Release 1.1 was built and judged once more from a fresh clone of commit 1559f5d, in a build of its own
(``cc11``), with nothing else running on the machine. The clone ran the two-engine half of ``make
signoff``: the layouts at 8 threads, the layout comparison, then ``make ENGINES=2 signoff-grade
SIGNOFF_ARGS="-j 6 --record"``, which signs off the tile with ``make power`` beside it, then the top, then
the own checks. Commit 1559f5d sets ``make signoff`` to lay out release 1.x at 8 threads; at 4 threads,
as before, its layouts would not have matched the record. The clone has no lock to compare, so each run
lists ``lock`` as not applicable.

::

  pass: 4 files equal runs/layouts_1.1.sha256
  SIGNOFF PASS sse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row sse_top:levels: remove the row
  SIGNOFF FAIL sse_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SCAN_SHIFT PASS 80 chains, longest 1796 flops
  RESET_X PASS cycles -96 to 799

The tile's figures (``so-tile8``) equal those of ``so-tile7``, and the top's run (``so-top9``) passed the
tile check of ``levels`` with the tile's own run in the same build, counting each tile at 56.57 mW
(598.57 mW in all, drop 1.70% on VDD and 1.71% on VSS). It failed on the pending row alone, which the
command fails when nothing fails under it. Commit 73788fb removes the row, and the top was signed off
again on the same build, after the same tile run (``so-top10``)::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal ``so-top9``'s: setup +23.7 ps, hold +6.7 ps, 598.57 mW, drop 1.70% / 1.71%, port skew
20.3 ps, mutants 27 of 30 and 17 of 20, DRC on 500 of 2,496 windows.

Own checks and power of ``cc11`` equal those of ``rel11``: flat timing +5.7 / +5.0 ps, insertion
567.0 ps, skew 69.3 ps, mean arrivals 9.2 ps apart, gated flops 99.11%, SLVT 15.1%, idle 3.18% and
quarter rate 31.8% of 507.5 mW.

Not run
-------

* ``make signoff`` as a whole, both grades in one run. Release 1.1's half of it ran on a clean checkout
  (``cc11``); release 2.1's runs were started one by one on one build of committed files.
* ``signoff run --release`` at either level; by the mutants figures a top would fail it (23 of 30 by the
  main bench alone).
* ``make handoff-bad``, and ``make ENGINES=3 handoff``. ``make handoff`` on release 1.1 passed all 18
  read-back checks.
* The CI steps of the benches, coverage and early sign-off on release 1.1 were not repeated by hand; the
  sign-off runs above include the benches and coverage.
