Row moves at four engines
=========================

The record "Testbench at three and four engines" (``runs/bench_engines.rst``)
traced the wrong results at four engines to factor row moves that reach the tile
after the new cell's first boundary read. This record measures the move window
and the park port for every engine count from two to five. The RTL of the row
moves was not changed, because the measurement shows that no change of the move
timing alone can work at four engines.

Cause
-----

A row command loads the new cell's entries of one row and parks the old cell's
in all eight tiles at once. It must come after the old cell's last internal
write of the row and before the new cell's first boundary read. The timing
package now derives that window from the engine count (``move_spare``), and
``make engines-trace`` prints it beside the measured spare.

The row scheduler reserves the park port for every command with one reservation
for all eight macros: the load 5 cycles after the command, the park 13 cycles
after it, and a merge read 10 cycles after it in rows 8 to 15. A cell change
therefore takes 40 port cycles, whatever each macro does in them. A cell changes
every 8 frames on average, which is 72 cycles at two engines, 48 at three, 40 at
four and 32 at five. At four engines the port is reserved for as many cycles as
there are, so the waits grow without bound, whatever the window. This is why the
delays of run ``et-rtl`` rise to 397 cycles and 524 moves are never sent, and
why timing later rows from their due tick cannot help on its own.

Moving the boundary entry alone, about 33 cycles before the internal entries,
gives 36 cycles of window for the boundary entry and 33 for the internal entries
at four engines. It doubles the row commands, though, and with one reservation
for all macros it makes the port wait worse at every count.

Port model
----------

``tests/engines/port_model.py`` replays the row commands of a dwell of four
banks against the port reservations, for the present scheme and for the
alternatives. With the present scheme it gives the waits that the trace
measures at two and three engines (0 to 5 cycles), which is the check on the
model. Longest waits, in cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Scheme
     - 2
     - 3
     - 4
     - 5
   * - ``pm-rows-1``
     - whole rows, one reservation (present RTL)
     - 5
     - 5
     - 4,978
     - 5,094
   * - ``pm-rows-2``
     - whole rows, a reservation a macro
     - 5
     - 5
     - 44
     - 4,017
   * - ``pm-rows-3``
     - boundary entry apart, one reservation
     - 16
     - 1,590
     - 2,493
     - 3,384
   * - ``pm-rows-4``
     - boundary entry apart, a reservation a macro
     - 6
     - 7
     - 13
     - 566

In ``pm-rows-4`` the boundary move holds A(k) of tile k in the park controller
until the internal move parks word k, which keeps the macro of tile 0 at 27
accesses a cell change. At four engines the longest wait stays at 13 cycles over
12 banks and at 16 with a bank stall before 5% of the cell changes (10 draws),
against a window of 33 cycles. At five engines the commands alone fill the
command bus (31 a cell change, one every 32 cycles), so five engines need fewer
commands as well.

The model shows what a fix needs at four engines: the row moves split into a
boundary move and an internal move, each timed from its due tick, and the port
reserved a macro at a time. The latter needs a load, merge and park operation
for each macro from the park sequencer, since its one operation a cycle is
shared by all eight macros today. A sound bound on the port wait with
reservations a macro was not found, so the model's 13 to 16 cycles are a
measurement, not a bound.

Commands
--------

::

  make engines-trace ENGINES=2            # also 3, 4 and 5: runs et-rows-2 to et-rows-5
  python3 tests/engines/port_model.py --engines 4 --booking macro --split
  python3 tests/engines/port_model.py --engines 4 --booking macro --split --stalls 0.05 --seeds 10
  make THREADS=4 synth-tile synth-top
  sha256sum build/sse_tile/synth.v build/sse_top/synth.v
  make -C tests/unit/sched
  make bench-engines ENGINES=4            # bench-rows-4, then bench-rows-2

Results
-------

``make engines-trace`` on this tree (runs ``et-rows-2`` to ``et-rows-5``, the
RTL of release 1.0.1 with the new package functions):

::

  ENGINES=2  package: spare before any port wait 42 cycles for a whole row, 76 for the boundary entry alone,
             69 for the internal entries; 40 port cycles reserved a cell change, one every 72 cycles
             row commands 1920, delay 48 to 53 cycles, 0 too late for the new cell's first read, 0 moves never sent
             least spare 38 cycles at 2 engines
  ENGINES=4  package: spare before any port wait 3 cycles for a whole row, 36 for the boundary entry alone,
             33 for the internal entries; 40 port cycles reserved a cell change, one every 40 cycles
             snapshots checked 960, writes 130560, writes differing 95053
             row commands 1404, delay 47 to 397 cycles, 646 too late for the new cell's first read, 524 moves never sent
             least spare -347 cycles at 4 engines
             FAIL
  ENGINES=5  FAIL: snapshot of cell 0 at cycle 2219 holds unknown bits

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 12 12 14

   * - Engines
     - Writes differing
     - Late moves
     - Never sent
     - Least spare
     - Package margin
     - Verdict
   * - 2
     - 0
     - 0
     - 0
     - 38
     - 42
     - pass
   * - 3
     - 0
     - 0
     - 0
     - 7
     - 12
     - pass
   * - 4
     - 95,053
     - 646
     - 524
     - -347
     - 3
     - fail
   * - 5
     - not checked
     -
     -
     -
     - -4
     - fail

The measured spare plus the longest wait (5 cycles) is 43 at two engines and 12
at three, against the package's 42 and 12. At five engines the frame of 4 cycles
is shorter than the scheduler's buffer read, so the snapshots reach the tiles
unknown and the bench fails before any row move. The check script failed there
in Python before and now names the unknown snapshot. It fails as before on the
RTL at four engines, which serves as its bad input.

The package functions change no logic. ``make THREADS=4 synth-tile synth-top``
at two engines gave the netlists of release 1.0.1:

::

  f2ba6b670b2f0d465e0846f69dfe5b69938746d48204ac86e035d3d89dc0881b  build/sse_tile/synth.v
  af8de1ff397867f4b301bf741ba699df76586b68e4c6a30aaadfb01434206794  build/sse_top/synth.v

which are the SHA-256 of ``sse_tile/synth.v`` and ``sse_top/synth.v`` of the
release 1.0.1 build. The scheduler's unit benches pass (``make -C
tests/unit/sched``, five runs). ``make bench-engines`` passed 11 of 11 runs at
two engines (``bench-rows-2``), and its 22 FIGURE lines equal those of a clean
checkout of 2698cbd, compared with ``diff``. At four engines it passed 2 of 11
(``bench-rows-4``, ``idle`` and ``shift``), as in the earlier record.

Not done
--------

The row moves were not redesigned, so four engines still fail, and no
elaboration check was added, since the only static check that holds today (the
port reserved below 100%) would stop every build at four engines, including the
synthesis trials of that grade. The bench at three engines was not repeated.
The spec's factor park section describes a 4-entry park queue that the RTL does
not have, and it was left as it stands.
