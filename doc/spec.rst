Kiskadee-SSE specification
==========================

Design
------

Kiskadee-SSE is the square-root subspace engine of a radar angle coprocessor. It
takes snapshots of 16 complex channels, keeps for each of 30 range cells the
upper-triangular factor R (16 x 16, complex) of the cell's data, and at the end
of a dwell diagonalizes the factors that are asked for. The singular values and
the right singular vectors leave on a 64-bit stream. No covariance matrix is
formed at any point. The coprocessor carries four instances of the block, one
for each 16-channel subarray.

The factor is updated by a triangular systolic array of complex Givens rotations
(136 cells), folded onto pipelined CORDIC engines in eight identical rotation
tiles. A two-sided Kogbetliantz Jacobi pass, run on the same engines,
diagonalizes a factor while keeping it triangular. The right rotations are
accumulated into V in SRAM.

The block is built in two levels. The top level ``sse_top`` holds the spine
logic, the 14 SRAMs and eight instances ``u_tile0`` to ``u_tile7`` of the
hardened partition ``sse_tile``. All tiles are the same design, and each finds
its place in the fold from its ``tile_id`` input.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.41 GHz (709 ps) at SS, 0.63 V, 100 C
   * - Configuration ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Range cells a range line
     - 30
   * - Snapshots a bank
     - 240 (8 pulses of 30 cells)
   * - Engines a tile (``TILE_ENGINES``)
     - 2 in release 1.x, 3 in the faster grade
   * - Frame, QR rate
     - 9 cycles at two engines, 6 at three, one snapshot a frame
   * - Jacobi
     - 8 sweeps of 16 steps, about 16,470 cycles a solved cell
   * - SRAMs
     - 4 of 256x256, 8 of 256x64, 2 of 128x64
   * - Outline
     - 630.396 x 386.910 um (1.63:1), tiles of 153.522 x 126.360 um
   * - Standard cells, synthesized and in the final layout, without taps and
       fill
     - tile 79,873 and 91,148, top 76,861 and 108,742, block 715,845 and
       837,926
   * - Registers
     - 14,355 a tile, 18,134 in the top, 132,974 in the block

The figures of the table other than the engine count and the frame are those
of release 1.x. The faster grade is given under Grades below.

Release 1.x is built with two engines a tile. Four were intended, which give a
5-cycle frame, but the first synthesis at four engines (run ``t1-synth``) gave a
tile of 117,027 cells and 17,670 registers (15,574 um2 of cells, about 177 x
132 um at 68% utilization). That is 3.3 times the tile of about 35,000 cells
that the requirements give (about 310,000 instances as placed for the block,
eight identical rotation tiles and the top). It is also above the 105,000 cells
that sign-off's size check allows at the tile's limits of 70,000, and more than
sign-off takes in one level (about 110,000 cells). An engine that
takes one operation a cycle needs 96 micro-rotation adders of 22 bits and six
compensation adders, and the four engines were 80% of the tile. At two engines
the frame is ceil(17 / 2) = 9 cycles, and the QR sustains one snapshot every 9
cycles, 157 million snapshots a second, against the required one every 5
cycles. All units and the testbench take the engine count from
``sse_timing_pkg``, which a build can set with the macro ``SSE_TILE_ENGINES``.
At three engines every testbench run passes at 6 cycles a snapshot, but at four
the result values are wrong, because a factor row move can reach the tile after
the new cell's first boundary operation has read the entry
(``runs/bench_engines.rst``), so four engines need RTL work first. The size of each level by unit is given under Floorplan.

Grades
~~~~~~

One build setting, the make variable ``ENGINES``, sets the engine count of every
tile (the macro ``SSE_TILE_ENGINES`` of ``sse_timing_pkg``) and so selects the
grade. Two engines, the default, build release 1.x into ``build/``, to the same
netlists and layouts as release 1.0. Any other count builds into ``build/eN``
with its own sign-off configurations (``signoff/sse_tile_eN.toml`` and
``signoff/sse_top_eN.toml``). Every setting that a grade changes follows from
the engine count, with the values of release 1.x at two engines. The levels,
modules, clocks, modes, ports and budgets are the same in every grade.

.. list-table:: Grades
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 1.x
     - Faster grade
     - Four engines (not built)
   * - Engines a tile, frame
     - 2, 9 cycles
     - 3, 6 cycles
     - 4, 5 cycles
   * - Tile, synthesized cells
     - 79,873
     - 100,283
     - 107,727 at best (gate 105,000)
   * - Top's own synthesized cells
     - 76,883
     - 83,537
     -
   * - Park port reserved by row moves
     - 40 of 72 cycles
     - 40 of 48 cycles
     - 40 of 40 cycles

Four engines are not built. Three synthesis attempts left the tile above the
105,000 cells that sign-off's size check allows (``runs/tile_e4_area.rst``), and
the row moves of the present scheduler reserve the park port for every cycle
between two cell changes, so their waits grow without bound
(``runs/row_moves.rst``). The faster grade therefore has three engines, which
the requirements accept, and sustains one snapshot every 6 cycles.

The ports, the ring word and the handshake rules are specified in the `Interface
<interface.rst>`__ document. The bit-true arithmetic of the engines is specified
in the `Arithmetic <arithmetic.rst>`__ document.

Data flow and pipeline
----------------------

Snapshots enter at the west edge and are written into one bank of a ping-pong
buffer. When a bank holds a full set of 8 pulses, the scheduler reads it cell by
cell and feeds the QR update in the tiles, while the input fills the other bank.
Each tile rotates its share of the snapshot and passes the rotation of each row
it owns to the other tiles over the broadcast lanes. Factors of the cells that
are not active in a tile are parked in the tile's park macro in the spine.

When the last bank of a dwell has passed, the scheduler loads the factor of each
cell in the dwell's solve mask, one cell at a time, runs the Jacobi pass on the
tiles and the V rotation engine in the spine, and hands the singular values and
V to the result output at the east edge.

.. list-table:: Pipeline stages of one snapshot at two engines
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Cycles
     - Note
   * - West port registers and beat assembly
     - 4 beats
     - two beats make one 256-bit write
   * - Buffer bank
     - until the bank is full
     - 240 snapshots, then read cell by cell
   * - Buffer read
     - 4
     - request flop, macro, capture flop, bank select register
   * - Spine to tile pins
     - 3 or more
     - input shift, spine register loaded at the start of the next frame,
       tile pin register
   * - Row of the triangular array
     - 63
     - boundary operation, broadcast, internal operations
   * - Rows 0 to 15
     - about 970
     - a snapshot leaves row 15 long after its stream has moved on

Snapshot input and buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot is 512 bits and is sent as four 128-bit beats, channels 0 to 3 in
beat 0. A range line is 30 snapshots (120 beats) in range order, and
``snap_in_last`` marks its last beat. The input accepts one beat a cycle, so it
can take a snapshot every 4 cycles, which is faster than the QR.

A bank holds 8 range lines, 240 of its 256 snapshot slots. It is made of two
256x256 macros side by side, channels 0 to 7 in one and 8 to 15 in the other, so
one snapshot is one word in each. The macros have no write mask, so the input
collects two beats before each write. The slot of a snapshot is ``pulse * 30 +
cell``. A bank is marked full after its 240th snapshot, and the scheduler then
reads it in cell-major order, one snapshot of 512 bits a read, with the data 4
cycles after the request. The samples are read raw, and the dwell's input shift
is applied on the way to the tiles.

A range line is committed only when ``snap_in_last`` arrives on its 120th beat.
Any other line is a framing error and sets the sticky framing status bit. A line
that ends early is dropped at its ``snap_in_last``. A line whose 120th beat has
no ``snap_in_last`` is dropped there, and the input discards all further beats
up to and including the next ``snap_in_last``. In both cases the next line
refills the same 30 slots from cell 0. The bank therefore never holds a partial
line, and the QR never reads a slot that was not written in this fill. The same
rule realigns the input after a core reset that arrives in the middle of a line,
because the source is not reset with the core.

Refilling a bank does not wait for the bank to be released. Each slot of a full
bank is read once, and the input may write a slot from the cycle after the
scheduler has requested its read. A read and a write in the same macro in one
cycle give the cycle to the read, and the write follows in the next cycle. The
scheduler never requests reads in two consecutive cycles, so a write waits at
most one cycle. This keeps a source that sends one snapshot a frame from being
held up at bank boundaries, where the last stream still reads the old bank for
17 frames.

Fold of the triangular array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row k of the triangular array contains a boundary cell (k,k) and the internal
cells (k,j) for j > k. Tile t holds two whole columns, t and 15-t, so each tile
has (t+1) + (16-t) = 17 cells. The rotated vector moves down a column without
leaving its tile, and the only traffic between tiles during the QR is the
rotation of each row, which its boundary cell computes and broadcasts.

.. list-table:: Fold table
   :header-rows: 1
   :widths: 10 20 20 25 25

   * - Tile
     - Column A (rows)
     - Column B (rows)
     - Snapshot channels
     - Boundary cells
   * - 0
     - 0 (0)
     - 15 (0 to 15)
     - 0, 15
     - (0,0), (15,15)
   * - 1
     - 1 (0 to 1)
     - 14 (0 to 14)
     - 1, 14
     - (1,1), (14,14)
   * - 2
     - 2 (0 to 2)
     - 13 (0 to 13)
     - 2, 13
     - (2,2), (13,13)
   * - 3
     - 3 (0 to 3)
     - 12 (0 to 12)
     - 3, 12
     - (3,3), (12,12)
   * - 4
     - 4 (0 to 4)
     - 11 (0 to 11)
     - 4, 11
     - (4,4), (11,11)
   * - 5
     - 5 (0 to 5)
     - 10 (0 to 10)
     - 5, 10
     - (5,5), (10,10)
   * - 6
     - 6 (0 to 6)
     - 9 (0 to 9)
     - 6, 9
     - (6,6), (9,9)
   * - 7
     - 7 (0 to 7)
     - 8 (0 to 8)
     - 7, 8
     - (7,7), (8,8)

Inside a tile the entries are numbered e = k for A(k) and e = t + 1 + k for
B(k), so entry 16 is the diagonal B(15-t). The 17 cell operations of a snapshot
are started by a fixed table that ``tile_id`` selects. The table puts the
operations in positions, and position p runs on engine p / F in cycle p mod F of
each frame, where F = ceil(17 / E) is the frame for E engines (9 cycles at two
engines, 6 at three, 5 at four and 4 at five). Both boundary cells are in
positions 0 and 1, so engine 0 is the tile's vectoring engine.

.. list-table:: Position table of tile t
   :header-rows: 1
   :widths: 20 30 15 35

   * - Position p
     - Cell
     - Entry
     - Operation
   * - 0
     - (15-t, 15-t)
     - 16
     - boundary, column B
   * - 1
     - (t, t)
     - t
     - boundary, column A
   * - 2 to t+1
     - (p-2, t)
     - p-2
     - internal, column A
   * - t+2 to 16
     - (p-t-2, 15-t)
     - p-1
     - internal, column B

A snapshot enters row 0 once a frame. The boundary operation of row k starts
ROW_PERIOD x k frames after the snapshot's row-0 frame, and the internal
operations of row k follow INTERNAL_OFFSET frames after their boundary
operation, once the row's direction word has arrived. Both constants are derived
from the engine latencies and the broadcast path for the configured engine
count.

.. list-table:: Row timing
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Engines
     - 2
     - 3
     - 4
     - 5
   * - Frame (cycles)
     - 9
     - 6
     - 5
     - 4
   * - ROW_PERIOD (frames)
     - 7
     - 10
     - 11
     - 13
   * - INTERNAL_OFFSET (frames)
     - 3
     - 5
     - 6
     - 7

At two engines the boundary operation of row 15 starts 945 cycles after row 0,
and the last entry of a snapshot is written about 970 cycles after it entered.

Engines and direction broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine performs one cell operation a cycle and is pipelined with two CORDIC
micro-rotations a cycle. At least one engine in a tile can vector, and the
others only apply direction bits. A boundary operation vectors x_k to find its
phase and then vectors r_kk against the magnitude of x_k to find the row angle.
An internal operation removes the phase from x_j and then rotates the real pairs
and the imaginary pairs of (r_kj, x_j) by the row angle. The CORDIC rotation and
vectoring modes follow the paper "An Efficient FPGA Parallel Implementation for
2-D MUSIC Algorithm", section 1.

In vectoring, the second micro-rotation of a cycle is computed for both
directions and selected by the sign of the first (a double step), so a cycle
holds one carry-propagate add and a select. In rotation the directions are known
from the word, and each pair of direction bits is registered next to the stage
that uses it, so the bits do not fan out across the engine. The engines need LVT
cells to meet the period, and synthesis prices leakage so that SLVT cells stay
under 32% of the instances.

The direction word of a row (quadrant flag, 16 phase bits, 16 angle bits) is
sent with its kind and row number from a register at the tile's pin. The spine
registers it once at the block's centre line in one of four broadcast lanes, and
all tiles register all four lanes at their pins. Each tile then picks the word
for each position by its row and kind into a capture register, which the first
rotation stage uses in the next cycle. Source register to first rotation stage
is therefore 5 cycles, one more than the architecture's limit of 4. The capture
register was added for the timing of the tile's word-select path, which follows
its input register, and the row period and internal offset are the same with it
at every engine count. Tiles 2l and 2l+1 share lane l, and the odd tile of a
pair sends its words two cycles later, so the lanes need no arbitration. The
four lanes carry 36 words in a frame of 9 cycles, and a snapshot needs 16.

Streams and per-row slot switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A factor entry updated by one snapshot must be ready before the next snapshot of
the same cell reads it. The engine reads the entry 10 cycles after an operation
starts and writes it back at cycle 20, so an operation on the same entry can
start again 11 cycles after the previous operation on it, which is longer than
one frame at any engine count. The QR therefore runs three streams interleaved,
frame f carrying stream f mod 3. An entry is then revisited every 3 frames, 27
cycles at two engines and 12 at five, which holds the 11-cycle loop for each
engine count from two to five. Two streams would be enough at two engines, and
three are kept so that the schedule is the same for all engine counts.

A stream takes the 8 snapshots of one range cell from the bank and then moves to
its next cell. Stream s takes cells s, s+3, ..., s+27 of each bank, so it
changes cells every 24 frames. At the start of a dwell streams 1 and 2 wait 2
and 5 of their turns, so that the three streams change cells 7, 10 and 7 frames
apart, which spreads the park traffic. A full bank takes 240 frames, 2,160
cycles at two engines, in steady state, and stream 2 reads the old bank for 17
frames after stream 0 has opened the new one. If the next bank is not full when
stream 0 needs it, the scheduler stalls for 24 frames, a whole period of the
stream pattern, so that the pattern of factor moves stays the same after the
stall.

A snapshot stays in the rows for about 970 cycles, so one cell is still live in
the lower rows long after its stream has moved on in row 0. Slots are therefore
switched row by row. Each snapshot carries its slot down the rows, and each
operation uses the slot that came with its snapshot. The slot of cell c in bank
b of the dwell (counted from 0) is (c + 2b) mod 4, so the cell four places later
in the dwell's order, also across a bank boundary, takes over the same slot. In
row k of each tile, at a fixed cycle after the old cell's last snapshot has
passed, the old cell's entries are read out of the slot and the new cell's
entries are written into it in the same cycle, well before the new cell's first
snapshot reaches the row. This hides parking and loading, which is needed to
hold one snapshot a frame over cell and bank boundaries. Cells 0 to 3 of a dwell
have no cell before them in their slot, and their loads are posted 10 frames
ahead of the dwell's first snapshot.

The hand-over cycle of row k is C0 + ROW_PERIOD x FRAME x k after the old cell's
last snapshot, where C0 is the latest entry write of row 0 over all tiles (56
cycles at two engines). The new cell follows at least 10 frames later. The
margin that this leaves a row command for its wait at the park port is
``move_spare`` in ``sse_timing_pkg``. The row commands of one cell change
reserve 40 port cycles (a load and a park a row, and a merge read in rows 8 to
15), in all eight macros at once, and a cell changes every 8 frames on average.

.. list-table:: Row move window
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Engines
     - 2
     - 3
     - 4
     - 5
   * - Margin before any port wait (cycles)
     - 42
     - 12
     - 3
     - -4
   * - Port cycles reserved a cell change, cycles between changes
     - 40 of 72
     - 40 of 48
     - 40 of 40
     - 40 of 32

A row command waits 0 to 5 cycles for the port at two and three engines, so
this park scheme supports two and three engines. At four engines the port is
reserved for as many cycles as there are, and at five the margin is negative
as well.

Each of the 17 entries of a tile has four slots of 32 bits (three streams and a
spare), which is 2,176 flops a tile. The slot clocks are gated by slot.

Factor park
~~~~~~~~~~~

Each tile has one 256x64 macro in the spine. A park word holds two entries, each
packed as ``{Q[15:0], I[15:0]}``. Words pair entries that pass the wavefront
close together, so that one read or write serves both. In a tile t, the eight
words of cell c are placed at address 8c + w.

.. list-table:: Park word layout of tile t, cell c
   :header-rows: 1
   :widths: 30 20 25 25

   * - Word w
     - Address
     - Bits 63:32
     - Bits 31:0
   * - w = k, k = 0 to t
     - 8c + w
     - B(k)
     - A(k)
   * - w = t + 1 + m, m = 0 to 6 - t
     - 8c + w
     - B(t + 2 + 2m)
     - B(t + 1 + 2m)
   * - common, c < 15
     - 240 + c
     - diagonal of cell c + 15
     - B(15 - t)
   * - common, c >= 15
     - 240 + c - 15
     - B(15 - t)
     - diagonal of cell c - 15

The diagonal entry B(15-t) is left over and goes into a common word with the
same entry of cell c+15, so 30 cells take 255 words.

Each tile has a park controller beside its macro. The load data of a hand-over
are read from the macro 4 cycles before it. The parked entries go to the macro
through a 4-entry queue in the cycles that loads leave free, and a column-B pair
waits in a 2-deep register until the second entry of the pair comes back. Each
load reads its words, also when the cell starts from zeros, and the controller
then writes zeros into the slots. The first bank of a dwell loads zeros instead
of a parked factor. A park of a common word is a read, modify and write at the
head of the queue, and no other access to that word comes between its read and
its write. A cell switch moves 17 entries each way in each tile, spread over the
rows' hand-over cycles, against a single port that is free more than half the
time.

Factor growth is held down by the dwell's input shift and by saturation. A
saturated entry or row value sets the sticky saturation status bit.

Dwells and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

A dwell is a configured number of banks, at least one, followed by the Jacobi
pass of the cells in its solve mask. A dwell starts at its first accepted beat.
The configuration that is applied in the core at that beat (banks per dwell,
input shift, solve mask and readout mode) is latched into the tag of the bank
and stays with the dwell until its last solve has left, separately from the copy
of any other dwell. A configuration applied later belongs to the next dwell that
starts after it. This is also true while an earlier dwell is still in its Jacobi
pass and the buffer already holds beats of the next.

A banks-per-dwell field of 0 is taken as 1 and sets the bad-field status bit.
While the enable field is 0, no new dwell starts, and the input holds
``snap_in_ready`` low once the current dwell has all its banks.

Jacobi pass
~~~~~~~~~~~

At the end of a dwell the factor of each cell in the solve mask is diagonalized,
one cell at a time and in increasing cell order, on the tiles' engines. The QR
waits meanwhile. The input keeps filling the free bank and then stalls.

When a cell is loaded for a solve, its factor is scaled by 2^-e, where the
exponent e (-13 to 5) is chosen from a bound on the squared norm so that the
Frobenius norm of the loaded factor stays below 2^14.5. Rotations preserve the
Frobenius norm, and no entry can exceed it, so no entry overflows during the
pass even when one strong target gathers all its energy into one diagonal entry.
A small factor is scaled up in the same way, which keeps its precision. The
exponent stays with the cell and is undone in its singular values. Factor
readout sends the factor unscaled. The bound and the rounding are defined in the
`Arithmetic <arithmetic.rst>`__ document.

A sweep is 16 odd-even steps on adjacent index pairs (i, i+1): pairs (0,1),
(2,3), ..., (14,15) on even steps and (1,2), ..., (13,14) on odd steps. Eight
sweeps are run, with no pivot search and no convergence test. The cyclic order
without a pivot search follows the paper "An Efficient FPGA Parallel
Implementation for 2-D MUSIC Algorithm", section 4. The angles of each pair
include an exchange of its two indices, so that all pairs of indices meet once a
sweep while R stays upper triangular, and no data moves between columns for the
exchange.

A step is started by one command to all tiles and works on all pairs of the step
side by side. The cell being solved sits in one slot, and only engines 0 and 1
of each tile work on it. Tiles t and t+1, with t of the step's parity, share the
pairs (t, t+1) and (14-t, 15-t), because each of the two holds one column of
each pair. Tile t finds the direction words of the second pair and tile t+1
those of the first, and each sends its left and right words on its broadcast
lane. In odd steps tile 7 solves the pair (7,8) alone, and tile 0 has no pair
but still applies the left rotations to its columns.

The left word rotates rows i and i+1 in all columns j >= i, and each column's
pair of rows lies in one tile. The right word then rotates columns i and i+1 in
rows 0 to i+1. Those columns lie in neighbouring tiles, and their entries, like
the angle words that the two tiles share, pass through the spine's exchange
registers, one register from any tile to its neighbours. The V rotation engine
applies the same right word to columns i and i+1 in all 16 rows of V. The
operations of a step and their order are given in the `Arithmetic
<arithmetic.rst>`__ document.

A step takes 122 cycles in the tiles at two engines, and the next command
follows 128 cycles after the previous one, the rate of the V store. After the
last step a final command vectors the diagonal entries, and the spine reads
their magnitudes through the park port and forms the singular values from them.
Values and vectors leave in the final column order, unsorted.

Singular vectors
~~~~~~~~~~~~~~~~

V starts as the identity (1.0 is 16384) for each solved cell and takes all right
rotations. It is held in two 128x64 macros, entries as 16-bit I and Q, two
entries a word. Rows 0 to 7 are in one macro and rows 8 to 15 in the other, 64
words of each macro a cell. Each macro holds two cells in its two halves, one
being solved and one being sent out, and the scheduler alternates the halves by
solved cell.

.. list-table:: V layout in each macro
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Macro
     - 0 for rows 0 to 7, 1 for rows 8 to 15
   * - Address
     - 64h + 8(r mod 8) + n for half h, row r and word n (0 to 7)
   * - Bits 31:0
     - entry (r, 2n) as ``{Q, I}``
   * - Bits 63:32
     - entry (r, 2n+1) as ``{Q, I}``

The V store has a rotation engine of its own, which takes the right words from
the broadcast lanes by their kind and row. It reads both macros in lockstep at
the same address, one read every second cycle, and writes in the cycles between.
A step reads and writes all 64 words of each macro, so it takes at least 128
cycles, and a solved cell at least 16 x 8 x 128 = 16,384 cycles (about 16,470
with the first reads and the last writes). The tiles need fewer cycles a step,
so V sets the Jacobi rate. Because the packet's V words are stored in packet
order, word j of the packet's V is word 64h + (j mod 64) of macro j / 64.

Results
~~~~~~~

For each solved cell the output sends a packet of 137 words on the result
stream. The packet format is specified in the `Interface <interface.rst>`__
document. In factor readout mode the packet is the header followed by the 68
words of R instead of the singular values and V.

Number formats
--------------

The number formats, the CORDIC passes, the gain compensation, the rounding and
the saturation points are defined bit for bit in the `Arithmetic
<arithmetic.rst>`__ document, which the reference model and the RTL both follow.
In short, samples are 16-bit I and Q and are shifted right by the dwell's input
shift, factor entries are 16-bit I and Q in units of the shifted sample, and the
engines carry 20 bits with 2 fraction bits. The formats of the result words are
given with the result packet in the `Interface <interface.rst>`__ document.

Configuration and status
------------------------

Configuration reaches the core on a daisy-chained shift register, the ring,
clocked by ``ring_clk``. A host shifts a word in while ``ring_en`` is high and
then pulses ``ring_update``, which copies the word into the ring's shadow
register and captures the ring-side status register into the shift register for
the next read-back. The core takes the shadow through a request and acknowledge
handshake across two-flop synchronizers. The core also asks for a transfer
itself when its reset ends.

Status reaches the ring through a second, separate handshake, which repeats
without pause. The core loads a copy of its status at each acknowledge and holds
it stable while the request is up, and the ring side copies it into the
ring-side status register. The status read back over the ring is therefore never
torn, and its age at ``ring_update`` is bounded by one round of that handshake.
The field layout, the status bits and the bound are given in the `Interface
<interface.rst>`__ document.

A new configuration takes effect at the next dwell start.

Resets
------

Each clock domain has a reset synchronizer of two flops that are reset
asynchronously, so its output asserts at once and releases on the domain's
clock. The logic behind it resets synchronously from that output. In the core
the reset is stretched for 16 cycles after the synchronizer releases, which is
enough to reach all tiles through the spine register and the tile's pin
register. The enable of every clock gate in front of a register with a reset is
forced on while the reset is active and for 8 cycles after it, so the registers
behind a root gate also see the reset end. Five gates in front of data registers
alone are not forced (the snapshot buffer's output gate and the four quarter
gates of the beat assembly), because nothing behind them is reset. Each tile's
root gate takes the force from a copy of the force register of its own, loaded
from the same next value and placed beside the gate, since a root gate is
clocked more than 200 ps ahead of the spine's registers and leaves its enable too
little of the cycle to cross the die.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - input and bank state, factor slots, park controllers, scheduler,
       Jacobi state, V store queues, result output, core configuration, core
       status and counters
     - ring contents, shadow and ring-side status, SRAM contents
   * - ``ring_rst_n``
     - ring shift register, shadow (to defaults), ring-side status
     - core configuration in use, core status, all data

The SRAMs keep their contents through a core reset, but nothing in them is used
again. The next dwell starts from zeros, and each solve starts V from the
identity. The core fetches the shadow again when its reset ends and keeps
``snap_in_ready`` low until the configuration is applied. After a ring reset the
core keeps the configuration it applied last.

``snap_in_ready`` and ``res_out_valid`` are each gated by a synchronizer of
their own on ``rst_n``, placed beside the west and the east port, so they are low
from the moment ``rst_n`` asserts, and no beat or result word is transferred
while the core is in reset. The three core synchronizers can release one cycle
apart. That is harmless, because both handshake outputs also need state that
the core reset clears and sets again only after the configuration is fetched. ``ring_out`` is gated by the
ring's synchronizer output, and ``ring_en`` and ``ring_update`` are ignored
while it is active.

Clocking and clock gating
-------------------------

The core clock enters at the middle of the south edge, runs north to the centre
of the spine, and then east and west along it. The root clock gates stand in the
spine, one next to the clock pin of each tile and one for each spine group: the
snapshot input and buffer, the factor park, the vector store and the result
output. A group's gate opens for the events that can change its state. The input
group runs while ``snap_in_ready`` is high, so that a beat is taken on a running
clock, and for a cycle after any cycle with ``snap_in_valid`` high, so that a
beat held at a closed port still sees ``snap_in_ready`` rise. No port drives a
gate's enable directly. The tiles' root gates stay open from the start of a
dwell through its last solve, the search for the next solved cell included. Inside the tiles, engines,
pipelines and factor slots are gated by valid and by slot, so that at least 95%
of flops are behind clock gates. No SRAM is enabled while the block is idle.

.. list-table:: Clock insertion budget
   :header-rows: 1
   :widths: 50 50

   * - Segment
     - Limit
   * - Block clock pin to tile clock pin, root gate included
     - 350 ps
   * - Tile clock pin to any tile flop
     - 300 ps
   * - Block clock pin to any flop
     - 650 ps
   * - Skew over all flops of the block
     - 120 ps

The 120 ps skew and 650 ps insertion let the block meet both neighbours on the
same clock.

Clock tree
~~~~~~~~~~

The clock pin stands at the middle of the south edge. The tree's trunk runs from
it north into the spine and splits east and west, with buffers of BUFx12f,
BUFx6f and BUFx4 in LVT, and at two engines BUFx16f as well, which the long
branch of the snapshot input gate needs to stay within the insertion limit.
Each tile's root gate stands in the spine beside the tile's clock pin, so
the wire from the gate into the tile is short. The spine groups' root gates are
placed with their loads. The tree builder takes each
tile clock pin's insertion from the tile's Liberty view, the clock tree paths
from the pin to the tile's flops, and balances the spine's flops and the SRAMs'
clock pins against the tiles' flops, so that the mean arrival over the top's own
registers and over the whole block agree. The port budgets then refer to the
same point in the top's own timing and in flat timing across both levels.

Leaf clusters hold at most 20 flops within 20 um, since the buffer banks'
capture flops stand packed in the banks' pin bands and larger clusters there
exceeded the 60 ps clock slew limit after routing. After the tree is built, each
port flop more than 15 ps from the mean arrival is moved to the nearest leaf of
its own clock gate that arrives within 12 ps of it, with at most six registers
added to a leaf, because sign-off holds every register on a port path within 5%
of the period of the mean. The top's timing
repairs keep 10 ps of setup and hold margin, the bound that the project's clock
check sets between the two mean arrivals.

.. list-table:: Measured clock tree, flat timing of both levels at SS (build ``rel11``, commit 95d2331)
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Measured
     - Limit
   * - Block clock pin to any flop, latest
     - 567.0 ps (609.1 ps late arrival)
     - 650 ps
   * - Skew over all 132,753 flops on ``clk``
     - 69.3 ps
     - 120 ps
   * - Block clock pin to a tile clock pin
     - 288.1 to 303.9 ps
     - 350 ps
   * - Tile clock pin to a tile flop
     - 222.8 to 258.5 ps, mean 237.2 ps
     - 300 ps
   * - Mean arrival, top's registers and whole block
     - 522.7 and 531.9 ps
     - 10 ps apart
   * - SRAM clock pins
     - 514.6 to 553.8 ps
     -

Arrivals are the midpoint of the early and late arrival with the 5% derates,
from ``make flat-timing`` and ``make clock-check``.

``ring_clk`` has a separate small tree for the ring's 213 flops. Each crossing
between ``clk`` and ``ring_clk`` is a request and acknowledge handshake through
two-flop synchronizers, with the data held stable while the request is up. The
data paths of these crossings are bounded to one core period, so all bits of a
word arrive within one cycle of the request.

A group's enable must stay high for 2 edges after the group's last SRAM request
and 3 after its last read, because the macro takes a request one edge after the
wrapper's request flop and the data is captured one edge later. Otherwise the
macro's enable stays high with no clock and the capture is missed.

Floorplan
---------

The block is a rectangle of 630.396 x 386.910 um (1.63:1) with the spine
running east to west through its middle. Tiles 0 to 3 stand in the north row
from west to east, and tiles 4 to 7 in the south row from east to west, so each
tile t is next to tile t+1 for the Jacobi exchange. South tiles are placed R0
with their pins on the north edge. North tiles are mirrored (MX) with their pins
on the south edge. Each tile's pin edge borders the spine.

.. list-table:: Spine order, west to east
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Contents
   * - Snapshot input
     - west port registers, beat assembly, framing check
   * - Factor column 0
     - park macros of tiles 0 and 7
   * - Buffer bank A
     - two 256x256 macros back to back across a common pin channel
   * - Factor column 1
     - park macros of tiles 1 and 6
   * - Centre
     - scheduler, broadcast lane registers, ring, clock entry
   * - Factor column 2
     - park macros of tiles 2 and 5
   * - Buffer bank B
     - two 256x256 macros back to back
   * - Factor column 3
     - park macros of tiles 3 and 4
   * - East end
     - vector store macros, V rotation engine, result output

Factor column p stands within the x-span of tiles p and 7-p, which it serves.
Bank A is centred on the gap between tiles 0 and 1, with column 0 west of it and
column 1 east of it, and bank B with columns 2 and 3 is its mirror image about
the centre line. The two macros of a bank face each other across an 8 um pin
channel (MY on the west, R0 on the east), and a factor column stands 6 um from
its bank. Columns 0 and 2 have their pins on the west side and columns 1 and 3
on the east side, facing the spine logic beside them. The vector store's two
macros stand at the east end, facing west. All macros are placed R0 or MY, so
that their M4 pins face the logic they serve.

Every spine macro stands 8 um from one tile row. All macros of the west half
(bank A and factor columns 0 and 1) stand against the south row, and all macros
of the east half (bank B, factor columns 2 and 3 and the vector store) against
the north row. A factor column and the vector store stack their two macros four
cell rows apart, because abutting macros left a wire squeezed between their
pins. The rest of the spine's height is one band of logic and horizontal
routing, on the north side in the west half and on the south side in the east
half, so the spine's east-west wires keep M2 and M4 on one side in each half and
change sides only in the open centre. The macros block M1 to M4, and the wires
also run on M6 over them.

Cell counts
~~~~~~~~~~~

The tables give the cells of each level by unit, counted by
``scripts/cell_breakdown.py`` in the flat netlists. Registers and clock gates
keep their RTL names through synthesis and layout, so each is counted with the
unit whose instance prefix it carries. Combinational cells, which synthesis
numbers, go with the unit that most of their loads belong to, and a cell that
feeds only tile pins or ports goes with the unit that drives it. A few cells
feed more than one unit (1,374 of the tile's 65,400 combinational cells and 63
of the top's 58,685). Cells that are not in the synthesized netlist were added
by layout. Added buffers and inverters have rows of their own, those on a clock
net as the clock tree, and added logic (cells restructured by timing repair and
tie cells) is counted with the units. Areas are the cells' LEF outlines.

.. list-table:: Cells of ``sse_tile``: ``build/sse_tile/synth.v`` and ``final.v`` of build ``fl-c0413ba``
   :header-rows: 1
   :widths: 27 21 10 10 10 11 11

   * - Unit
     - Instance prefix
     - Synthesized cells
     - Registers
     - Synthesized area (um2)
     - Final cells
     - Final area (um2)
   * - Engine 0, vectoring
     - ``g_engine[0]``
     - 27,856
     - 3,048
     - 3,632.8
     - 27,565
     - 3,844.5
   * - Engine 1
     - ``g_engine[1]``
     - 17,299
     - 2,080
     - 2,339.9
     - 17,189
     - 2,490.9
   * - Factor slots
     - ``u_slots``
     - 15,317
     - 2,405
     - 2,304.4
     - 15,222
     - 2,519.1
   * - Tile control, the seven parts below
     -
     - 19,401
     - 6,822
     - 3,126.8
     - 19,483
     - 3,672.3
   * - Column issue, x delay chains and snapshot taps
     - ``u_column``
     - 8,136
     - 3,466
     - 1,387.2
     - 8,109
     - 1,651.2
   * - Jacobi step control and exchange
     - ``u_jacobi``
     - 5,399
     - 1,256
     - 789.9
     - 5,353
     - 887.8
   * - Direction word receive
     - ``u_bcast_rx``
     - 4,122
     - 990
     - 588.0
     - 4,168
     - 678.2
   * - Snapshot delay line
     - ``u_snap``
     - 538
     - 268
     - 90.5
     - 530
     - 110.4
   * - Fold table
     - ``u_fold``
     - 294
     - 253
     - 77.0
     - 415
     - 101.3
   * - Frame phase and activity
     - ``u_control``
     - 78
     - 20
     - 10.8
     - 78
     - 12.4
   * - Pin registers and their clock gates
     - ``*_q``, ``reset``, ``bcast_out_*``, ``park_rd_data``,
       ``ctl_status``, ``u_lane_gate``, ``u_xchg_gate``, ``u_emit_gate``,
       ``u_park_out_gate``
     - 834
     - 569
     - 183.3
     - 830
     - 230.9
   * - Buffers and inverters added in layout
     -
     -
     -
     -
     - 10,803
     - 892.2
   * - Clock tree
     -
     -
     -
     -
     - 886
     - 175.8
   * - Standard cells without taps and fill
     -
     - 79,873
     - 14,355
     - 11,403.8
     - 91,148
     - 13,594.8
   * - Taps
     -
     -
     -
     -
     - 2,306
     - 67.2
   * - Fill and decap
     -
     -
     -
     -
     - 51,314
     - 5,137.1
   * - All instances
     -
     - 79,873
     - 14,355
     - 11,403.8
     - 144,768
     - 18,799.2

.. list-table:: Cells of ``sse_top`` without its tiles: ``build/sse_top/synth.v`` and ``final.v`` of build ``rel11``
   :header-rows: 1
   :widths: 27 21 10 10 10 11 11

   * - Unit
     - Instance prefix
     - Synthesized cells
     - Registers
     - Synthesized area (um2)
     - Final cells
     - Final area (um2)
   * - Snapshot input
     - ``u_snap_in``, ``u_input_gate``, ``snap_offered``
     - 4,791
     - 1,459
     - 750.8
     - 4,785
     - 860.9
   * - Snapshot buffer, and 4 SRAMs
     - ``u_snap_buf``
     - 6,896
     - 2,627
     - 1,075.0
     - 6,889
     - 1,293.6
   * - Scheduler
     - ``u_sched``
     - 10,356
     - 2,563
     - 1,501.4
     - 10,294
     - 1,697.0
   * - Broadcast spine
     - ``u_bcast``
     - 1,701
     - 832
     - 296.4
     - 1,689
     - 373.9
   * - Factor park, and 8 SRAMs
     - ``u_park_control``, ``u_park_gate``, ``g_park[0]`` to ``g_park[7]``
     - 24,043
     - 5,206
     - 3,302.8
     - 24,036
     - 3,713.9
   * - Vector store, and 2 SRAMs
     - ``u_vstore``, ``u_vstore_gate``
     - 26,643
     - 4,712
     - 3,788.2
     - 26,548
     - 4,192.6
   * - Result output
     - ``u_res_out``, ``u_output_gate``
     - 1,158
     - 340
     - 190.2
     - 1,158
     - 218.3
   * - Ring and its core side
     - ``u_ring``, ``u_config``, ``saturation_event``
     - 1,180
     - 362
     - 180.2
     - 1,182
     - 206.7
   * - Clock and reset
     - ``u_reset``, ``tile_reset``, ``tile_gate_force``, ``g_tile[0]`` to
       ``g_tile[7]``
     - 93
     - 33
     - 16.4
     - 96
     - 18.9
   * - Buffers and inverters added in layout
     -
     -
     -
     -
     - 29,999
     - 2,830.6
   * - Clock tree
     -
     -
     -
     -
     - 1,914
     - 290.5
   * - Tie cells at tile pins (``tile_id``, and the exchange inputs that tiles
       0 and 7 do not use)
     -
     -
     -
     -
     - 152
     - 6.6
   * - Standard cells without taps and fill
     -
     - 76,861
     - 18,134
     - 11,101.3
     - 108,742
     - 15,703.7
   * - Taps
     -
     -
     -
     -
     - 10,025
     - 292.3
   * - Fill and decap
     -
     -
     -
     -
     - 217,335
     - 41,073.5
   * - Macros: the 14 SRAMs of the units above and the 8 tiles
     - ``u_tile0`` to ``u_tile7``
     - 22
     -
     -
     - 22
     -
   * - All instances
     -
     - 76,883
     - 18,134
     - 11,101.3
     - 336,124
     - 57,069.5

The areas leave out the macros. The SRAMs take 17,512.2 um2 by their outlines
and the tiles 155,192.3 um2. The synthesis log gives the top 28,300.6 um2,
because it counts the SRAMs at their Liberty area (17,199.3 um2).

Tile size
~~~~~~~~~

The floorplan script sizes the tile from its synthesized cell area. It allows
12% for the cells that placement, the clock tree and repair add, and a
utilization of 68%. The shape is chosen so that the block comes out 1.6:1. With
w and h the tile core's width and height, four tiles side by side and two tiles
with the 130 um spine between them give 4w = 1.6 (2h + 130), which with w h = A
is 3.2 h^2 + 208 h - 4A = 0.

.. list-table:: Tile outline of release 1.x
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Value
   * - Synthesized cell area
     - 11,403.8 um2 (79,873 cells)
   * - Core area A
     - 11,403.8 x 1.12 / 0.68 = 18,782.7 um2
   * - Shape
     - h = 124.14 um, w = A / h = 151.31 um
   * - Core, rounded up to whole sites (0.054 um) and rows (0.270 um)
     - 151.362 x 124.200 um, 2,803 sites by 460 rows, 18,799.2 um2
   * - Die, with a 1.08 um margin
     - 153.522 x 126.360 um
   * - Cells in the core
     - 60.7% synthesized, 66.2% after the scan swap, 69.2% placed
       (13,000.3 um2 with the taps) and 72.3% final (13,594.8 um2 without
       them) in build ``fl-c0413ba``

The scan swap makes each of the 14,355 flops 0.27 um wider (an SDFH against the
DFFHQN of the same drive), 1,046.5 um2 in all. At two engines the floorplan
script leaves that growth out of the cell area. The outline therefore rests on
the synthesized area alone, and the 12% allowance holds the scan flops. At four
engines the tile would have been about 177 x 132 um (run ``t1-synth``), and the
first estimate, with about 35,000 cells a tile, was 99 x 74 um.

The faster grade adds the scan growth to the cell area and allows 3% for the
cells of placement, the clock tree and repair.

.. list-table:: Tile outline of the faster grade (three engines)
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Value
   * - Synthesized cell area
     - 14,224.0 um2 (100,283 cells, 17,635 registers, 10 scan ports)
   * - Scan growth
     - 1,285.6 um2
   * - Core area A
     - (14,224.0 + 1,285.6) x 1.03 / 0.68 = 23,492.5 um2
   * - Core, rounded up to whole sites and rows
     - 165.564 x 142.020 um, 23,513.4 um2
   * - Die, with a 1.08 um margin
     - 167.724 x 144.180 um
   * - Cells in the core
     - 68.5% placed (16,112.6 um2 with the taps) and 71.5% final
       (16,806.4 um2 without them) in build ``fl-e3-737e04a``

Tile pins
~~~~~~~~~

The tile has 663 signal pins and its clock pin, all on the 153.522 um edge that
faces the spine (north in the tile's own frame, so south in the mirrored north
row). The floorplan script places them on M3 and M5 in one group for each
interface and spreads them over the whole edge, at least 0.9 x 153.522 x 2 /
664 = 0.42 um apart, because groups packed at one place overflowed the top's
routing at the tile edge. Each group then lands near the spine logic it
connects to. The positions below are those of the final tile layout of build
``fl-c0413ba``, written by ``scripts/pin_table.py`` from the final DEF:

.. list-table:: Tile pin groups, x along the pin edge
   :header-rows: 1
   :widths: 30 40 10 20

   * - Group
     - Ports
     - Layer
     - x (um)
   * - Broadcast in
     - ``bcast_in_word``, ``bcast_in_valid`` (160)
     - M3
     - 0.5 to 69.2
   * - Control
     - ``tile_id``, ``ctl_*`` (28)
     - M5
     - 11.1 to 22.8
   * - Park write
     - ``park_wr_*`` (80)
     - M3
     - 77.4 to 111.6
   * - Park read
     - ``park_rd_*`` (80)
     - M3
     - 112.0 to 146.1
   * - Clock
     - ``clk``
     - M3
     - 146.6
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - M3
     - 69.7 to 77.0
   * - Snapshot
     - ``snap_data`` (64)
     - M5
     - 40.5 to 67.7
   * - Exchange
     - ``xchg_*`` (193)
     - M5
     - 68.1 to 151.1
   * - Broadcast out
     - ``bcast_out_word``, ``bcast_out_valid`` (40)
     - M5
     - 23.2 to 40.0

The tile's supply pins and grid are given under Power and IR drop.

Block outline
~~~~~~~~~~~~~

The spine must hold the 84 um tall 256x256 macros and carry the east-west wiring
between its groups and to the tiles. A first spine of 100 um, with the macros
centred in it, failed global routing: 4,932 nets cross the spine's narrowest
cut, which offered 4,450 tracks, and the south tile row's pin edge near factor
column 2 was 354% over capacity. The spine is therefore 130 um tall, which gives
that cut about 5,800 tracks and leaves a band of about 37 um beside the macros.
The bands have cell rows and hold spine logic (8 to 38% of their area is placed
cells) as well as the east-west wiring, so they are part of the spine and not
plain channels. When the macros of a half stood on both sides of the spine, the
router stopped at about 755 markers in the 6 um gap between factor column 2 and
bank B, where the wires had to change sides. With all macros of a half on one
side the top routes without markers.

The top's floorplan script builds the outline from the tile's LEF size, the 4 um
gap between tiles, the 130 um spine and a 2.16 um margin, and rounds the core to
the nearest site and row.

.. list-table:: Block outline of release 1.x
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Derivation
   * - Core width
     - 4 tiles of 153.522 um and 3 gaps of 4 um, 626.088 um, to the nearest
       site: 626.076 um
   * - Core height
     - 2 tiles of 126.360 um and the 130 um spine, 382.720 um, to the nearest
       row: 382.590 um, which leaves 129.87 um between the tile rows
   * - Die
     - core and a 2.16 um margin on each side: 630.396 x 386.910 um, 1.63:1
   * - Area
     - 0.2439 mm2, of which the tiles take 0.1552 mm2

.. list-table:: Channels
   :header-rows: 1
   :widths: 50 50

   * - Channel
     - Width
   * - Between tiles in a row
     - 4 um (4.014 um as placed)
   * - Spine macro to its tile row
     - 8 um
   * - Pin channel in the middle of a bank
     - 8 um
   * - Bank to factor column
     - 6 um
   * - Between stacked macros
     - four rows, 1.08 um
   * - Block edge
     - 2.16 um

All plain channels are within the 12 um limit. Along the spine's 626 um, the
macros take 4 x 33.25 + 5 x 16.72 = 217 um. That leaves about 96 um west of
column 0 for the snapshot input, about 195 um between columns 1 and 2 for the
scheduler, the broadcast lanes, the ring and the clock entry, and about 79 um
between column 3 and the vector store for the V rotation engine and the result
output. The SRAMs take 17,512 um2 of the spine's 81,310 um2.

The top has 131 signal pins on the west edge (387 um), 67 on the east edge and
170 on the south edge (630 um), far below the edges' capacity. Their sides,
layers and places are given in the `Integration notes <integration.rst>`__.

Power and IR drop
-----------------

Full load is the QR at the full snapshot rate on full-scale uncorrelated noise.
The SRAMs are counted at 8 mW for an enabled 256x256 macro and 3 mW for another
enabled macro, and a tenth of that when disabled. At full load all four buffer
macros and all eight park macros are enabled and the vector store is not, which
is 4 x 8 + 8 x 3 + 2 x 0.3 = 56.6 mW. These SRAM figures rest on stated values,
so all power figures that include them are estimates.

.. list-table:: Power budgets
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Limit
   * - Idle standard-cell power, clocks running, no dwell
     - 15% of full load
   * - Standard-cell power at a quarter of the snapshot rate
     - 40% of full load
   * - SRAMs enabled while idle
     - none

The supply enters from bumps that alternate VDD and VSS at a 50 um pitch over
the whole block. The static drop is limited to 3% of the supply per rail at 1.25
times full-load power. Drop scales with current, so the limit at full load is
3% / 1.25 = 2.4%. The drops of the two levels add, and the limit is split as
0.4% in the tile and 2.0% in the top, both at full load and at the typical
corner, where sign-off judges them.

Bump map
~~~~~~~~

The bumps form a 50 um array over the die, with the first bump centre 25 um from
the die origin on both axes. The bump in column i and row j (both from 0) is VDD
when i + j is even and VSS when it is odd, so both nets alternate along every
row and every column. On the die of 630.396 x 386.910 um that is 12 columns and
8 rows, 48 bumps of each net. A bump's pad is 16 um square. Each net's bumps are
71 um apart on the diagonals, and every tile has bumps of both nets over it.

Power grid
~~~~~~~~~~

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - Level
     - Layer
     - Use
     - Width (um)
     - Pitch a net (um)
   * - both
     - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - both
     - M5
     - straps
     - 0.12
     - 2.7
   * - tile
     - M6
     - straps, the tile's supply pins
     - 0.288
     - 2.7
   * - top
     - M6
     - straps in the spine
     - 0.288
     - 5.4
   * - top
     - M7
     - straps in the spine
     - 0.544
     - 10.8
   * - top
     - M7
     - straps over the tiles, at the pitch of the tiles' M6 supply pins
     - 0.544
     - 2.7
   * - top
     - M8
     - mesh under the bumps, VDD and VSS alternating
     - 2.0
     - 6.25
   * - top
     - M9
     - mesh under the bumps, VDD and VSS alternating, the block's supply
       pins
     - 2.0
     - 6.25

The top's M8 and M9 meshes carry the current sideways from the bumps to the
tiles. Each covers 32% of the area a net, and 2 um is the widest strap that the
kit allows on these layers. The first VDD strap of each mesh stands a quarter
of the mesh pitch below the first bump, so every pad covers two straps of its
own net on each layer. A bump feeds its net along those M9 straps, and sign-off
takes one feed point every 2 um along each of them under the pad. Over the
tiles M7 runs every 2.7 um a net, the pitch of the tiles' M6 supply pins, with a
via array at every crossing with M6 and with M8. In the spine, where the top
routes signals on M7, it runs every 10.8 um a net. The SRAMs connect through
their M4 supply pins to M5 straps run over them.

The mesh was chosen from a trace of the drop of the first grid, whose M8 tied
bump columns of one net 100 um apart and reached 2.69% and 3.05% at half of
full load, and from drop runs on the floorplan database with each tile at its
full-load power (``make drop-top``). The tiles are dense because the adders of
all engines toggle each cycle, and the vias from the M5 and M6 straps down to
the rails compete with the tile's routing on those layers, so the tile's M6
straps run at the 2.7 um pitch of its M5 straps. With M7 at 10.8 um over the
tiles the top read 2.26% and 2.30%, and the current then spread from the M8
mesh into the tiles' M6 pins through too few vias, so M7 over the tiles runs at
the tiles' own pitch.

Measured power and drop
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from build ``rel11`` of release 1.1, from
sign-off at the typical corner and from ``make power`` (testbench activity on
the final netlists of both levels, at the typical corner). Every figure that
includes SRAM power is an estimate.

.. list-table:: Power and static drop (runs ``so-tile8``, ``so-top10`` and ``pw-cc11``)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Standard cells at full load, the workload's steady-state window
     - 507.5 mW (tiles 464.8, top 42.7)
     -
   * - SRAMs at full load, 12 enabled and 2 disabled (estimate)
     - 16.1 mW by each macro's enabled share of the window
     -
   * - Idle standard-cell power
     - 16.1 mW, 3.2% of full load
     - 15%
   * - Standard-cell power at a quarter of the snapshot rate
     - 161.6 mW, 31.8% of full load
     - 40%
   * - SRAMs enabled while idle
     - none
     - none
   * - Power priced by sign-off's drop analysis (estimate)
     - tile 56.57 mW; top 598.6 mW
     -
   * - Static drop at full load, VDD / VSS
     - tile 0.28% / 0.22%; top 1.70% / 1.71%
     - 0.4%; 2.0%

Sign-off prices each enabled buffer macro at 11.9 mW and each park macro at
6.9 mW, its Liberty power with the stated 8 and 3 mW added, so its top figure
and the drop include about 47 mW more SRAM power than the stated values give.

Test
----

The design has full scan. After the floorplan, each plain flop is swapped for
the SDFH flop of the same drive and threshold, and the chains are stitched by
location after a first placement. SDFH flops have only a QN output, so the
chains invert. Chains do not mix clocks, hold at most 2,000 flops, and start and
end at top-level ports. The top has 80 chains (``scan_in[79:0]`` and
``scan_out[79:0]``).

.. list-table:: Scan chains at two engines, lengths of build ``fl-c0413ba``
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Flops
     - Length
   * - 8t to 8t+7
     - tile t, through its 8 scan ports, then one spine flop beside the top's
       scan output of the same index
     - 1,795 or 1,796 (tile chains of 1,794 or 1,795)
   * - 64 to 78
     - the other spine flops on ``clk``
     - 1,189 or 1,190
   * - 79
     - the flops on ``ring_clk``
     - 213

``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis, and
``func`` holds both at 0. In ``shift`` all clock gates are held open by their
test enable, which is ``scan_en`` or ``test_mode``.

Only the flops of the reset synchronizers keep an asynchronous reset. They and
the flops of the two-flop synchronizers are left out of scan, 18 of the top's
18,134 registers: the eight flops of the four reset synchronizers in
``u_reset`` and the ten synchronizer flops of the ring crossings
(``u_config.u_request_sync``, ``u_ring.u_config_sync`` and
``u_ring.u_status_sync``). Every flop of the tile is on a chain. All other flops
have a synchronous reset or none.

Verification
------------

A Python model is bit-true for the QR and the Jacobi and writes the vectors and
expected results that the testbench reads. The top-level testbench is
self-checking and is written from this specification. A run is selected with
``+test=NAME`` and ends in ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - four-bank dwell with a beat offered every cycle, all 30 cells read out
       bit exact, steady-state cycles a snapshot
   * - ``paced``
     - three-bank dwell with one snapshot offered every frame from the first
       beat, which must not be held back
   * - ``quarter``
     - one snapshot every 4 frames (36 cycles at two engines), activity for
       quarter-rate power
   * - ``idle``
     - clocks running with no beats, ``snap_in_ready`` high, no result word
   * - ``jacobi``
     - Jacobi of two cells against the model, one with a target of 30,000 on
       all channels (the 16-bit overflow case, norm exponent 3) and one so weak
       that its factor is scaled up (norm exponent -6). Both halves of the V
       store are used, and a drain overlaps a solve. The run ends with 2,000
       idle cycles, judged as in ``idle``.
   * - ``backpressure``
     - random input gaps and withdrawn beats, random ``res_out_ready``, output
       held stable while stalled
   * - ``ring``
     - ring read-back, banks per dwell 0, status read back during a dwell,
       updates during a dwell and before its packets, two updates in quick
       succession (the last wins), a saturating dwell, ``enable`` cleared
       and set at a dwell boundary, and a solve whose packet is read with
       ``res_out_ready`` held high, so the V drain starts while the last
       step's writes are still going
   * - ``reset_core``
     - ``rst_n`` alone in mid-line while packets leave, beats offered after
       assertion and release by a source that is not reset, configuration
       fetched again, and a second core reset while a fetch is in flight
   * - ``reset_ring``
     - ``ring_rst_n`` alone during a shift and during beats, ``ring_en`` and
       ``ring_update`` during it and at the release edges, ring access from
       the third edge, a reserved bit setting ``bad_field``
   * - ``framing``
     - lines of 100, 240, 1, 248, 130, 119 and 121 beats, recovery bit exact,
       sticky bit and ``clear_errors``
   * - ``shift``
     - 2,000 idle cycles with ``scan_en`` and ``test_mode`` high and random
       ``scan_in``, ports not judged, then both resets and a clean return to
       idle with a clean status word

All runs also check that ``snap_in_ready`` and ``res_out_valid`` stay low while
``rst_n`` is low, that a result word does not change or drop while
``res_out_ready`` is low, that no handshake output is unknown after reset, and
that headers match the model in all 64 bits.

.. list-table:: Figures
   :header-rows: 1
   :widths: 30 10 42 18

   * - Figure
     - Limit
     - Measurement
     - RTL, two engines
   * - ``qr_cycles_per_snapshot``
     - frame
     - (L(3) - L(2)) / 240, where L(b) is the cycle in which the last beat of
       bank b of the dwell is accepted, with a beat offered every cycle
     - 9.000
   * - ``qr_paced_cycles_per_snapshot``
     - frame
     - (L(2) - L(1)) / 240, with one snapshot offered every frame
     - 9.000, no cycle held
   * - ``qr_startup_cycles``
     - none
     - L(2) - T(0), where T(0) is the cycle of the dwell's first beat
     - 4,006
   * - ``qr_drain_cycles``
     - none
     - L(3) to the first cycle with ``res_out_valid``
     - 4,701

The testbench takes the engine count from ``sse_timing_pkg``, which a build
sets with the macro ``SSE_TILE_ENGINES`` (2 when it is not defined). It fails
either rate above the frame of that count, 9.0 at two engines, 6.0 at three and
5.0 at four, and paces its sources from the same frame. The sign-off goal for
the figure is 9.0, the frame at two engines. From bank 2 on,
the first line of a bank waits for the QR to read the bank two back, so the
spacing of the last beats of banks measures the QR and not the input. The
start-up, 240 times the rate and the drain add up to the whole dwell from its
first beat to its first result word.

At three engines every run passes at 6.0 cycles a snapshot. At four engines the
QR keeps the 5-cycle frame, but every run that checks result words fails on
their values, so the RTL does not yet support four engines
(runs/bench_engines.rst). ``make engines-trace ENGINES=N`` checks every QR
engine write against the model and the timing of the factor row moves.

The workload, quarter and idle runs print the start and end of their power
window, and the power figures are computed from their activity. A four-state
simulation of reset checks that no control output is unknown after reset, and a
scan shift simulation passes a pattern through each chain.
