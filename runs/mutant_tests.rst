Mutation survivors of the tile and top
======================================

The mutation check of sign-off left five survivors in the tile at each grade
and six or seven in the top. Each was traced in the RTL to the input at the
block's ports that makes it visible. Two tests were added: the clock gate
checks of ``tests/bench/gate_monitor.sv`` now run as an extra bench of both
tile configurations, and dwell 0 of the ``ring`` case solves cell 0 instead of
reading out cells 0 and 29. The RTL, the model and the draw are unchanged.

Tile
----

The tile's bench had no clock gate checks, so a test pin held low
(``u_slots.g_slot[1].g_entry[1].u_gate``, mutant 5 at two engines) and a
``busy_count`` reloaded in every cycle (mutant 90) changed nothing that it
judged. With the extra bench, the ``shift`` run catches the first and the
``idle`` run the second, because the tile's busy gates then open again after
the reset. Mutant 105 of the faster grade (engine 2's enable forced on) falls
to the same check.

Three survivors are left, with these reasons:

* ``sse_engine.sv:187``, ``difference_issue`` stuck at 1 (both grades). The flag
  only selects the addend, and the addend input is nonzero only for J_SUM,
  J_DIFF, J_ANGLE_LEFT and J_ANGLE_RIGHT. J_SUM selects it anyway, and the two
  angle ops take their directions from the angle register, so their x and y
  reach no output (``out_valid`` is low and ``out_sat`` is masked with it).
* ``sse_engine.sv:471``, the imaginary phase saturation of engine 1 (both
  grades). A J_ROTATE input stays below 23,170 after the norm scaling, which
  is under the limit even after the shift by 4. A QR input x reaches the limit
  only when its magnitude passes 131,072 while no entry saturates, and the
  rotations bound it by the norm of its column: at least seven rows of column
  15 near 46,000 would have to cancel in one update. Any other saturation in
  the dwell sets the same flag, so only such data could show it.
* ``sse_cordic_stage.sv:66``, ties of the far term rounded up in engine 1's
  stage 3 (two engines). It changes a term only when the stage input is an
  exact tie at 2^13. The bit-true model, with the change made for the ops of
  engine 1 in tile 0, finds one tie in the 7,680 ops of ``workload`` and none in
  ``backpressure``, and no result word changes. No short run reaches it.

Top
---

Mutant 24 of the faster grade (``sse_vstore_rotate.sv:346``, the step-written
compare inverted) counts 63 of the 64 writes of a step, which is 0 modulo 8
over a cell, so it shows only when a drain starts before the last step is
written. In ``jacobi`` the random output stalls delayed the drain past that
point at three engines. The ``ring`` run has no stalls, and its new solve
starts the drain while the last step is still being written. With the prebuilt
mutant benches and the new case, ``ring`` fails at both grades with the mutant
(V words 30 to 33 of the packet wrong at two engines) and passes without it.
The run takes 30,309 cycles at three engines against its watchdog of 34,000,
and 31,973 of 40,000 at two.

The other top survivors are those listed in ``tests/bench/README.rst``, under
this draw's numbers: 1 (a J_ROTATE saturation value, never reached after the
norm scaling), 12 (a fold table bit already set for tile 4), 25 and 27 (the
west lane valid reset to 1, cleared by the tiles' own reset), 102 (a step
register loaded every cycle but read only with its valid), 103 and 104 (bit 0
of an index that counts in twos and is read from bit 1), and 107 (a slot entry
that the next dwell reloads before reading).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Configuration
     - Before (all, control)
     - After
     - Run
   * - ``sse_tile.toml``
     - 26 / 30, 19 / 20
     - 27 / 30, 20 / 20
     - ``mu-tile-adfd1d5``
   * - ``sse_tile_e3.toml``
     - 27 / 30, 18 / 20
     - 28 / 30, 20 / 20
     - ``mu-e3-tile-adfd1d5``
   * - ``sse_top.toml``, ``sse_top_e3.toml``
     - 27 / 30, 17 / 20 each
     - not run
     -

By the design's own bench alone, the figure at a release, the draw over all
modules stays at 86.7% at two engines and 90.0% at three. The tile runs were
made in a checkout whose RTL, benches, cases and configurations equal those of
commit adfd1d5.

With the new ``ring`` case, ``signoff run --only lock,design,bench`` passes
every run of the main bench at both grades' tops (``bb-ring``, ``bb-e3-ring``).
The top's mutation check and its coverage were not run again after the ring
change, so the faster grade's mutant 24 is shown caught by the prebuilt mutant
benches only.
