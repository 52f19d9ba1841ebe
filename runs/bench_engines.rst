Testbench at three and four engines
===================================

The testbench held its own ``TILE_ENGINES = 2`` and took the frame from it, so a
build of the RTL at another engine count would have been measured and paced at
9 cycles a snapshot. It now imports the count from ``sse_timing_pkg``, which a
build sets with the macro ``SSE_TILE_ENGINES``, and derives the frame
F = ceil(17 / E) from it. Besides the rate limits and the paced and quarter-rate
sources, which already used the frame, three places held the 9-cycle frame as
fixed counts:

* Dwell 1 of ``reset_core`` was offered at one snapshot every 20 cycles. It is
  now 2F + 2, the same 20 at two engines.
* The result time-out of ``quarter`` was one bank period at the quarter rate
  plus 20,000 cycles. The run grows by about 2,200 cycles for each cycle of
  the frame, so the time-out would have expired above a frame of 15 cycles. It
  is now five times 240F a bank plus 8,000.
* The other result time-outs and the watchdogs were fixed counts sized at 9
  cycles. They now take 240F a bank of the case, or 2,000F for the watchdog, on
  top of a fixed share.

The first update of ``ring`` and the ring reset of ``reset_ring`` are meant to
land while the beats of dwell 0 go in, which nothing checked. Both runs now
fail when they land after the last beat of dwell 0.

The reset runs were read for other ties to the 2-engine timing. The core reset
of ``reset_core`` is placed by events (40 result words out, a beat 10 to 110 of
its line on the port) and fails when it comes after the input or the results
have finished. The accesses in the first cycle after each reset follow the
release of that reset, and the ring reset and the second core reset during a
fetch are timed by ``ring_clk``.

Commands
--------

::

  tests/bench/run_bench.py --build build/bench_before           # at 166956d, before the change
  tests/bench/run_bench.py --build build/bench_after
  signoff run signoff/sse_top.toml --only lock,design,bench --out build/signoff/bench_top
  make bench-engines ENGINES=2
  make bench-engines ENGINES=3
  make bench-engines ENGINES=4
  tests/bench/run_bench.py --define SSE_TILE_ENGINES=3
  tests/bench/run_bench.py --define SSE_TILE_ENGINES=4
  tests/bench/run_bench.py --gates
  tests/bench/run_bench.py --gates --define SSE_TILE_ENGINES=3

At two engines the 22 FIGURE lines of the 11 runs are the same before and
after the change, compared with ``diff``. Sign-off's bench check passes all 11
runs in 18.0 s of processor time together, against its 40 s, with the figures
``bench_qr_cycles_per_snapshot=9`` and ``bench_cycles=16845``.

Results
-------

``make bench-engines`` runs the 11 runs on the RTL with the simulator, four at
a time. The Verilator build of ``run_bench.py --define`` gave the same verdicts,
figures and error lines at three and four engines. With the clock gate and SRAM
enable checks bound (``--gates``), all 11 runs pass at two and at three
engines.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 24 16 16

   * - Engines
     - Frame
     - Runs passed
     - ``qr_cycles_per_snapshot``, paced
     - Longest run
     - Wall time
   * - 2
     - 9
     - 11 of 11
     - 9.000, 9.000
     - 41,362 cycles
     - 28.6 s
   * - 3
     - 6
     - 11 of 11
     - 6.000, 6.000
     - 40,527 cycles
     - 31.1 s
   * - 4
     - 5
     - 2 of 11 (``idle``, ``shift``)
     - 5.000, 5.000
     - 21,357 cycles
     - 28.0 s

At three engines the start-up is 3,271 cycles and the drain 3,153. At four
engines the QR keeps the frame and no paced beat is held, but the values of the
result words are wrong in every run that checks them. Each such run stops at
the error limit of 10, except ``reset_ring`` with one wrong word. The first
error of each run:

::

  workload      ERROR cycle 8027: result word 1: expected fe36fb3a0000490e last 0, got f8df02f200005b78 last 0
  paced         ERROR cycle 7067: result word 1: expected 079c06d4000043e1 last 0, got fb06072700002777 last 0
  quarter       ERROR cycle 13217: result word 70: expected 0820fa6000002fb4 last 0, got 0820fa60000034b4 last 0
  jacobi        ERROR cycle 21173: result word 1: expected 00299a80014b4700 last 0, got 00296180014b3400 last 0
  backpressure  ERROR cycle 5892: result word 262: expected fff4ffe000000035 last 0, got fff4ffe100000039 last 0
  ring          ERROR cycle 9562: result word 189: expected 0025ffe700000033 last 0, got 0020ffea0000003b last 0
  reset_core    ERROR cycle 8666: result word 253: expected 000005b0fc300135 last 0, got 000006d6fc300135 last 0
  reset_ring    ERROR cycle 7762: result word 204: expected fffe000200000011 last 0, got fffe000200000013 last 0
  framing       ERROR cycle 5972: result word 124: expected 000000040000001b last 0, got fffe000100000024 last 0

Headers and packet status pass, and the first wrong word is a data word.

The three ``make bench-engines`` runs were repeated on commit c11e6a1, two
runs at a time, and printed the same verdicts, figures and first errors (11,
11 and 2 of 11 runs passed at two, three and four engines, in 50.0, 48.1 and
51.3 s of simulation).

Cause at four engines
---------------------

``make engines-trace ENGINES=N`` runs ``workload`` with probes bound into every
tile and the scheduler, checks every QR engine write against the model and
measures the factor row moves (``tests/bench/README.rst``). With the RTL of
release 1.0.1 it printed (run ``et-rtl``, 11 to 12 s each):

::

  ENGINES=2  snapshots checked 960, writes 130560, writes differing 0
             row commands 1920, delay 48 to 53 cycles, 0 too late for the new cell's first read, 0 moves never sent
  ENGINES=3  snapshots checked 960, writes 130560, writes differing 0
             row commands 1920, delay 48 to 53 cycles, 0 too late for the new cell's first read, 0 moves never sent
  ENGINES=4  snapshots checked 960, writes 130560, writes differing 95053
             first differing write: 2050.783 ns (cycle 2892), cell 16, snapshot 0, slot 0, entry (0, 0), tile 0,
             position 1, got 0x2d2b in slot 0, expected 0x1313
             row commands 1404, delay 47 to 397 cycles, 646 too late for the new cell's first read, 524 moves never sent

The tiles' arithmetic is right at four engines: the first 120 snapshots, the
first cell of each of the four slots, match the model in all 136 entries. The
first wrong write is the first boundary operation of cell 16 in slot 0, which
reads entry (0, 0) one cycle before the row move of ``sse_sched_rows`` has
loaded it with zeros, and so works on cell 12's value.

A slot takes its next cell 10 or 13 frames after the old cell's last
snapshot, a spacing fixed in frames by ``sse_sched_stream``. Row k can only be
moved after the old cell's last internal write in that row, about 56 cycles
after the row's boundary operation at every engine count, since that delay
follows the direction word's path and not the frame. The time left before the
new cell's boundary read therefore shrinks with the frame. The least spare
that the check prints over all rows is 38 cycles at two engines and 7 at
three, and the same arithmetic leaves 3 to 4 cycles at four before any wait
and -2 at five with no wait at all. The row
commands share one park port and wait 0 to 5 cycles for it, highest row first.
At four engines that wait exceeds the spare. Each later row of a move is timed
from the previous row's actual send, so a wait that crosses a frame makes every
later row of that move a frame late, and the delays grow to 397 cycles, with
524 moves never sent by the end of the run.

A fix must bring every move to the tile before the new cell's first boundary
read, whatever the port's queue does: move each row's boundary entry alone
right after its own last write (about 39 cycles spare at four engines), or
derive the move window in ``sse_timing_pkg`` and choose the stream spacing from
it, or both. Timing each row from its predecessor's due time rather than its
send stops the growth but does not on its own leave room at four engines. The
RTL was not changed here.

Sign-off after the change
-------------------------

``signoff run --only bench,gatesim,coverage,mutants,record`` ran at each level with its own ``--out``,
with the testbench of release 1.0.1 before it was committed and the final netlists of the rebuilt release
1.0 layouts (build ``b101``). Every checked item passed at both levels, and the record check found the bench
figures of ``runs/signoff.csv``. The whole sign-off of the release commit, ``so-tile5`` and ``so-top7`` in
``runs/release_1.0.1.rst``, runs the same checks again on its own build.

.. list-table::
   :header-rows: 1

   * - Run
     - bench
     - gatesim
     - coverage, lines / branches
     - mutants, all / control
     - record
   * - ``fn-b101-tile``
     - 14 of 14
     - 22 of 22
     - 99.52% / 99.49%
     - 27 of 30, 19 of 20
     - 13 of 13
   * - ``fn-b101-top``
     - 15 of 15
     - 22 of 22
     - 99.52% / 99.23%
     - 27 of 30, 17 of 20 (23 of 30 by the main bench alone)
     - 13 of 13

The top's run notes, as in release 1.0, that survivors were not tried for differences that no output uses,
since the design is too large, and that its main bench alone catches 76.7% of the first draw, which binds at
a release.

Not checked
-----------

The testbench on the final netlists was built with the packages added
(``tests/power/power.mk``) and its ``idle`` run passed on the netlists of the
release layout, at two engines only, since no netlist exists at three or four.
The gate checks were not run at four engines.
