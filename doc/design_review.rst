Kiskadee-SSE design review
==========================

The plan was reviewed against the requirements before design work started, and
again later for the cases in the second and third tables. Each entry is a case that was
worked through the plan and failed there, the change that the plan took, and the
testbench run (``+test=NAME``) or flow run that shows the case handled. A run
marked planned is not in place yet. The last table lists where the built design
departs from the plan.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A snapshot spends more than 500 cycles in the rows. With one slot for a
       whole cell, a stream has up to six cells in flight, the four slots run
       out at the second cell switch, and the QR drops to 20 to 27 cycles a
       snapshot. Cells c and c+15 could also be live together.
     - high
     - Slots are switched row by row as each cell's wavefront passes. Parks and
       loads follow the wavefront, and a park word pairs entries that pass a
       row close together.
     - ``workload``: steady-state ``qr_cycles_per_snapshot`` at most one frame
       over a four-bank dwell, and every cell's factor, parked and reloaded,
       bit exact against the model
   * - 2
     - In the first bank of a dwell, cell c+15 started from zeros without
       reading its park words, and its later park overwrote cell c's half of
       the word that the two cells have in common. This happened in every
       tile in every dwell.
     - high
     - Every load reads its words, a zero start included. A park of a common
       word is a read, modify and write that no other access to the word can
       split.
     - ``workload``: all 30 cells read out, cells 0 to 14 included
   * - 3
     - With synchronous resets only, a beat offered in the cycle after
       ``rst_n`` falls was taken and lost, a ``ring_update`` up to 20 ns after
       ``ring_rst_n`` fell changed the configuration, and closed root clock
       gates kept the tiles from seeing the reset.
     - high
     - Reset synchronizers assert asynchronously, the handshake outputs are
       gated by their outputs, and the core reset is stretched with every
       clock-gate enable forced on.
     - ``reset_core``, ``reset_ring``. Four-state reset simulation of the RTL
       and the final netlists with no unknown control output (``make reset-x``,
       in CI)
   * - 4
     - After a core reset alone nothing started the configuration handshake, so
       the core ran on defaults. Status sampled on ``ring_clk`` from counters on
       ``clk`` could be read back torn.
     - medium
     - The core fetches the shadow when its reset ends and holds
       ``snap_in_ready`` low until the word is applied. Status crosses as one
       held word under a handshake.
     - ``reset_core`` with a non-default configuration. ``ring``: status read
       back while the counters run
   * - 5
     - The ring field counted pulses while a dwell ends on a bank of 8 pulses.
       A value of 12 split a bank between two dwells, and 0 started a Jacobi on
       factors never written.
     - medium
     - The field counts banks. A value of 0 is taken as 1 and sets the
       ``bad_field`` status bit.
     - ``ring``: banks per dwell 0 and 1
   * - 6
     - The 40-cycle stagger of the streams builds up from idle, so a rate taken
       over two banks from the first snapshot came out at 5.13 to 5.19 cycles a
       snapshot.
     - medium
     - The rate is taken in steady state, between the last beats of banks 2
       and 3 of a dwell, where the QR holds the input back. Start-up and drain
       are reported as separate figures.
     - ``workload``: ``qr_cycles_per_snapshot``, ``qr_startup_cycles``,
       ``qr_drain_cycles``
   * - 7
     - At about 240 mW (2.3 W/mm2) and 100 um between the bumps of one rail,
       the top alone drops about 3.8% with one source point a bump, against
       the 1.8% first allowed for it.
     - high
     - The full-load limit of 2.4% is split 0.4% to the tile and 2.0% to the
       top. The top's mesh puts straps under every bump's whole footprint,
       sized from an early drop run with estimated currents.
     - Early drop run of the tile (0.55% at a guessed 25% activity, before
       its M6 straps were doubled). Sign-off drop at full load: tile 0.28%
       (passes, ``so-tile3`` and ``so-tile4``); top 2.26% on VDD and 2.30%
       on VSS with the bump-fed M8 and M9 meshes (``so-top5``), then 1.54%
       and 1.68% with M7 dense over the tiles (passes, ``so-top6``); release
       1.1 1.70% and 1.71% (``so-top10``), release 2.1 1.82% and 1.71%
       (``so-e3-top3``)
       (``runs/top_power_grid.rst``)
   * - 8
     - Two vectoring micro-rotations in series in one cycle take about 650 to
       850 ps in RVT at SS, more than the period less uncertainty and derate.
       One a cycle would make the factor loop longer than the 15-cycle revisit.
     - medium
     - In vectoring the second micro-rotation is computed for both directions
       and selected by the first sign. The engines use LVT cells, with SLVT
       held under 32% by synthesis. The factor loop is 11 cycles, inside the
       three-stream revisit at every engine count.
     - Tile flow through routing: setup at SS with scan flops, clock gates,
       derate and uncertainty, and the SLVT share. Sign-off slack at both
       levels (tile +18.6 ps) and the SLVT share across both levels (14.4%)
   * - 9
     - With all four buffer macros at the west end of the spine, factor column
       0 could not stand under tile 0, and columns 0 and 1 crowded the centre.
     - medium
     - The spine runs input, factor column 0, bank A, factor column 1, centre,
       factor column 2, bank B, factor column 3, vector store and output.
     - Floorplan check of the placed tile and top: column spans, macro
       orientation and channel widths. Layout pictures of both levels in
       ``doc/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A single target of equal amplitude on all 16 channels leaves row 0 of R
       with entries near 20,000 and nothing to saturate in the QR. The Jacobi
       pass then gathers sqrt(16) x 20,000 = 80,000 into one diagonal entry,
       which a 16-bit entry cannot hold, so the largest singular value and its
       vectors come out wrong. A bit-true model that saturates the same way
       still agrees.
     - high
     - When a cell is loaded for a solve, its factor is scaled by a power of
       two so that its Frobenius norm fits an entry. The exponent goes with the
       cell and is undone in the 32-bit singular values.
     - ``jacobi``: Jacobi of a cell with a target of 30,000 on all channels
       against the model
   * - 11
     - A core reset in the middle of a line, or an early or missing
       ``snap_in_last``, left the input counters out of step with the source.
       Either every later snapshot mixed two cells, or a short line left
       unwritten slots whose old contents went into the factors.
     - high
     - A line is committed only when ``snap_in_last`` falls on its 120th beat.
       Any other line is dropped, through the next ``snap_in_last`` if its
       120th beat has none. The sticky framing bit is set, and the next line
       refills the same 30 slots from cell 0.
     - ``framing`` with short and long lines, ``reset_core`` with a source
       that is not reset
   * - 12
     - Stream 2 reads a bank until about cycle 1,265, so a source sending one
       snapshot every 5 cycles waited for the whole bank's release at every
       bank and averaged about 5.14 cycles a snapshot. A source running at one
       snapshot every 4 cycles hid this.
     - medium
     - The input refills a slot as soon as the scheduler has read it, without
       waiting for the bank to be released. Reads win the macro, and the write
       waits one cycle.
     - ``paced``: one snapshot offered every frame,
       ``qr_paced_cycles_per_snapshot`` at most one frame
   * - 13
     - Status was loaded for the ring only at the acknowledge of a
       configuration transfer, so a ``ring_update`` returned the status of the
       previous update, and a saturated dwell could read back as clean.
     - medium
     - Core status is copied to a ring-side register continuously under a
       separate handshake. ``ring_update`` captures that register, whose age is at
       most 12 ``ring_clk`` cycles.
     - ``ring`` and ``framing``: status read back after the event. The ring's
       unit testbench measures the age over 200 random updates (88 ns at most
       against 120 ns)
   * - 14
     - With the next dwell already buffered during a long Jacobi pass, it was
       unclear whether a new configuration applied to that dwell or the one
       after, and with a single active register the solve mask of the dwell
       being solved could change.
     - medium
     - A dwell starts at its first accepted beat. Its configuration is latched
       there and stays with it until its last packet, apart from the copy of
       any other dwell.
     - ``ring``: updates during a dwell take effect at the next dwell

Review of the faster grade
--------------------------

The grade with more engines a tile was reviewed in the same way before it was
built, and a run of the released testbench at four engines added the last
entry.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The area measures edit the engine RTL and synthesis settings that both
       grades share. Three micro-rotations a register instead of two, for
       example, shortens a rotating engine by 4 cycles, so the two-engine
       build either breaks its fold schedule or silently stops being the
       signed-off design, while its testbench still passes.
     - high
     - The make setting ``ENGINES`` selects the grade. Every RTL parameter and
       synthesis or layout setting that a grade changes follows from it, with
       the values of release 1.x as defaults, and each grade builds in its own
       folder with its own sign-off configurations.
     - ``make layout-hashes``: the two-engine DEFs and netlists of both levels
       equal to release 1.0's, at every change and in CI
   * - 19
     - At four engines the tile synthesizes to about 117,000 cells against the
       105,000 that the size check allows. Fewer pipeline registers save about
       1,000 cells, and dropping the vectoring double step puts two carry
       chains in one cycle or makes the second vectoring 16 cycles against a
       15-cycle revisit.
     - high
     - The double step stays. Adder structure, sizing and synthesis settings
       carry the saving, each estimated from the area by unit before it is
       tried. The gate for layout is 105,000 cells with the clock met in the
       synthesis estimate. Three attempts reached 107,727 cells at best, so
       the grade has three engines (100,283 cells with its 10 scan ports, 6
       cycles a snapshot).
     - Trial synthesis records by unit, ``runs/tile_e4_area.rst``; sign-off's
       size check on the three-engine tile
   * - 20
     - A tile outline scaled from the released tile by cell count alone runs
       at about 73%, since the added engines bring flops and larger cells, and
       the block comes out 11% wider than release 1.x, not 7%.
     - medium
     - The tile is sized at 68% from the gate synthesis's area report with the
       growth of the scan flops counted, and the broadcast and clock budgets
       use the wider block.
     - Floorplan check: utilization of the placed tile (68.5%). Flat timing
       across the levels, boundary paths +51.0 ps setup and +22.6 ps hold;
       clock insertion 641.2 ps and skew 95.9 ps on the release build
       (``runs/release_2.0.rst``). The trunk and root gates are those of
       release 1.x, placed by the same script on the wider block.
   * - 21
     - Four engines, ``workload``: cell 16's first boundary operation in slot 0
       reads entry (0, 0) one cycle before its row move has loaded it. Row
       moves wait up to 5 cycles for the one park port against 3 to 4 spare
       cycles, and each later row is timed from the previous row's send, so
       the delays grow to 397 cycles and 524 moves are never sent.
     - high
     - The move window is derived from the engine count in the timing
       package. At four engines the row moves reserve the park port for all
       40 cycles between two cell changes, so no move timing alone can fix
       them, and four engines are not built. At three engines the window is
       12 cycles against waits of 0 to 5. No static bound is proved, and the
       case stays open (``runs/row_moves.rst``).
     - ``make engines-trace`` at two and three engines in CI: no write that
       differs from the model, no late or unsent move, least spare 38 and 7
       cycles. The testbench at three engines, 11 of 11 runs.

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - At four engines a tile synthesized to 117,027 cells, more than sign-off
       takes in one level, so the design is built with two engines. The frame
       is then 9 cycles, and the QR sustains one snapshot every 9 cycles
       against the required 5.
     - high
     - None at this size. The sign-off goal is 9.0, the frame at two engines.
       The engine count is a package constant, which a build sets with
       ``SSE_TILE_ENGINES``, and all units and the testbench take the frame
       from it. At four engines the 1.0 RTL gives wrong result values.
     - ``workload`` and ``paced`` at the frame of the built engine count; the
       testbench at three and four engines (``runs/bench_engines.rst``)
   * - 16
     - A direction word reaches the first rotation stage 5 cycles after the
       vectoring engine's source register, one more than the architecture's
       limit of 4, because the tile keeps a capture register after its input
       register for the timing of its word-select path.
     - low
     - None. The row period and internal offset do not change at any engine
       count, so throughput and latency are unaffected. The case stays open.
     - Tile unit testbench at two to five engines, ``workload``
   * - 17
     - With a spine of about 100 um and its macros centred in it, the top
       failed global routing: 4,932 nets cross the spine's narrowest cut,
       which offered 4,450 tracks.
     - medium
     - The spine is 130 um tall, all macros of the west half stand 8 um from
       the south row and those of the east half 8 um from the north row, and
       the tile's pins are spread over its whole edge. The tile's shape
       follows, so the block stays 1.63:1.
     - Top flow through detailed routing, no router markers
