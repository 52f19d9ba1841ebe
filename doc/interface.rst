Kiskadee-SSE interface
======================

The block has two streaming interfaces on the core clock, snapshots in at the
west edge and results out at the east edge, and a configuration ring on a
separate clock at the south edge. Every data port of the two streams and every
functional port of ``sse_tile`` is driven by or captured in a flop next to the
pin. ``snap_in_ready``, ``res_out_valid`` and ``ring_out`` pass a reset gate
after their flop, and ``res_out_ready`` selects the next word of the output
register directly. Neither stream has a combinational path from an input to an
output.

Ports of sse_top
----------------

An input delay is the time the driving block takes after the clock edge, and an
output delay is the time the receiving block needs before the next edge, both
counted from the mean clock arrival at the block's registers. The rest of the
period, less 21 ps of setup uncertainty, belongs to ``sse_top``. The table gives
the functional mode. In ``shift`` the snapshot, result and scan ports have an
external delay of 3 ns (30% of the 10 ns period), and the ring ports keep 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 15 44

   * - Port
     - Dir
     - Width
     - Clock
     - External delay
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 709 ps period, 10 ns in ``shift``
     - core clock, south edge at the centre
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous
     - core reset, active low, asserts at once, release synchronized on ``clk``
   * - ``snap_in_valid``
     - in
     - 1
     - ``clk``
     - 285 ps
     - a beat is offered
   * - ``snap_in_ready``
     - out
     - 1
     - ``clk``
     - 285 ps
     - the block takes the beat offered in this cycle
   * - ``snap_in_data``
     - in
     - 128
     - ``clk``
     - 285 ps
     - four channels of one snapshot, channel 4b + n in bits 32n+31:32n as
       ``{Q[15:0], I[15:0]}`` for beat b
   * - ``snap_in_last``
     - in
     - 1
     - ``clk``
     - 285 ps
     - last beat of a range line (beat 3 of cell 29)
   * - ``res_out_valid``
     - out
     - 1
     - ``clk``
     - 355 ps
     - a result word is offered
   * - ``res_out_ready``
     - in
     - 1
     - ``clk``
     - 355 ps
     - the receiver takes the word offered in this cycle
   * - ``res_out_data``
     - out
     - 64
     - ``clk``
     - 355 ps
     - result word
   * - ``res_out_last``
     - out
     - 1
     - ``clk``
     - 355 ps
     - last word of a packet
   * - ``ring_clk``
     - in
     - 1
     - 
     - 10 ns period
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - asynchronous
     - ring reset, active low, asserts at once, release synchronized on
       ``ring_clk``
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - 5 ns
     - serial input of the ring
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - 5 ns
     - shift the ring by one bit at this edge
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - 5 ns
     - copy the ring into the shadow and load status into the ring
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 5 ns
     - serial output of the ring, bit 0 of the shift register
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 30% of the period
     - scan shift enable of every scan flop, also holds every clock gate
       open, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 30% of the period
     - holds every clock gate open and has no other use, 0 in ``func``
   * - ``scan_in``
     - in
     - 80 (96 in the faster grade)
     - ``clk``, ``ring_clk`` for the last bit
     - 30% of the clock's period
     - scan chain inputs, chain k from ``scan_in[k]`` to ``scan_out[k]``
   * - ``scan_out``
     - out
     - 80 (96 in the faster grade)
     - ``clk``, ``ring_clk`` for the last bit
     - 30% of the clock's period
     - scan chain outputs

The snapshot ports are on the west edge, the result ports on the east edge, and
the ring, clock, reset and scan ports on the south edge.

Snapshot stream
---------------

A beat is transferred at a rising edge of ``clk`` where ``snap_in_valid`` and
``snap_in_ready`` are both high. The block does not rely on the source holding a
beat, and a source may withdraw an offer. ``snap_in_ready`` can fall while a
beat is offered, and the beat is then not taken.

A snapshot is four beats, channels 0 to 3 in the first. A range line is 30
snapshots in range order, 120 beats, and ``snap_in_last`` is set on the 120th. A
line is committed to the buffer only when ``snap_in_last`` comes exactly on its
120th beat. Any other line is a framing error, which sets the sticky
``framing_error`` status bit and counts one discarded line. A line that ends
early is dropped at its ``snap_in_last``. A line whose 120th beat has no
``snap_in_last`` is dropped there, and every further beat up to and including
the next ``snap_in_last`` is discarded. The next line is written into the same
30 slots from cell 0.

``snap_in_ready`` is low in these cases:

* the slot that the next beats fill is in a full bank and has not yet been read
  by the scheduler,
* the core is in reset, or its reset has ended and the configuration has not
  yet been fetched again,
* the current dwell has all its banks and the applied configuration has
  ``enable`` at 0.

While the input discards the beats of a bad line, it does not wait for a free
slot.

Result stream
-------------

A word is transferred at a rising edge of ``clk`` where ``res_out_valid`` and
``res_out_ready`` are both high. Once ``res_out_valid`` is high, it stays high
with ``res_out_data`` and ``res_out_last`` unchanged until the word is taken,
unless ``rst_n`` asserts. ``res_out_ready`` may change in any cycle.

One packet is sent for each cell in the dwell's solve mask, cells in increasing
order, after the dwell's last bank. Packets of successive dwells leave in dwell
order.

.. list-table:: Result packet, normal mode (137 words)
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Field
     - Contents
   * - 0
     - header
     - bits 4:0 cell index, bits 31:5 zero, bits 63:32 packet status
   * - 1 to 8
     - singular values
     - word 1 + i holds value 2i in bits 31:0 and value 2i+1 in bits 63:32
   * - 9 to 136
     - V
     - row-major, word 9 + 8r + n holds entry (r, 2n) in bits 31:0 and
       entry (r, 2n+1) in bits 63:32, each as ``{Q[15:0], I[15:0]}``

.. list-table:: Result packet, factor readout mode (69 words)
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Field
     - Contents
   * - 0
     - header
     - as in normal mode
   * - 1 to 68
     - R
     - upper triangle row by row (entries (0,0) to (0,15), then (1,1) and
       on), two entries a word, the earlier one in bits 31:0

.. list-table:: Packet status (header bits 63:32)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 0
     - a saturation was seen in the dwell up to this packet, in its QR or in
       any of its solves so far
   * - 1
     - readout packet
   * - 4:2
     - input shift of the dwell
   * - 7:5
     - 0
   * - 12:8
     - norm exponent e of a solved cell, two's complement, 0 in a readout
       packet
   * - 31:13
     - 0

A singular value is a 32-bit unsigned number with 8 fraction bits, in units of
the shifted sample. Values and V columns are in the final order of the Jacobi
pass, unsorted. A V entry is 16-bit signed I and Q with 1.0 = 16384. An R entry
is 16-bit signed I and Q in units of the shifted sample, as the QR left it,
without the norm scaling of a solve.

``res_out_last`` is set on the last word of each packet.

Configuration ring
------------------

The ring is a 64-bit shift register ``ring_shift`` on ``ring_clk``. At a rising
edge with ``ring_en`` high, ``ring_in`` enters bit 63 and all bits move down by
one. ``ring_out`` shows bit 0. So 64 shifts write a new word least significant
bit first and return the old one in the same order. At a rising edge with
``ring_update`` high, ``ring_shift`` is copied into the shadow register and the
ring-side status register is loaded into ``ring_shift``. An update wins over a
shift in the same cycle. ``ring_update`` is sampled as a level and must be high
for exactly one ``ring_clk`` cycle.

.. list-table:: Ring registers, all on ``ring_clk``
   :header-rows: 1
   :widths: 22 24 54

   * - Register
     - Reset (``ring_rst_n``)
     - Contents
   * - ``ring_shift``
     - 0
     - 64-bit shift register between ``ring_in`` and ``ring_out``
   * - shadow
     - 0x0000_1001_3FFF_FFFF
     - configuration word of the last update, which is sent to the core.
       Only its fields and a flag for the reserved bits are stored.
   * - ring-side status
     - 0
     - status word of the last transfer from the core, loaded into
       ``ring_shift`` by an update

.. list-table:: Configuration word (shadow)
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 29:0
     - ``solve_mask``
     - 0x3FFFFFFF
     - bit c set: cell c is solved (or read out) at the end of the dwell
   * - 31:30
     - reserved
     - 0
     - nonzero sets ``bad_field`` and is ignored
   * - 39:32
     - ``banks_per_dwell``
     - 1
     - banks in a dwell, 0 is taken as 1 and sets ``bad_field``
   * - 42:40
     - ``input_shift``
     - 0
     - samples are shifted right arithmetically by this amount
   * - 43
     - ``readout``
     - 0
     - 1: packets carry R instead of singular values and V
   * - 44
     - ``enable``
     - 1
     - 0: no new dwell starts, and the input holds ``snap_in_ready`` low at
       the dwell boundary
   * - 45
     - ``clear_errors``
     - 0
     - 1: the sticky error bits are cleared when this word is applied
   * - 63:46
     - reserved
     - 0
     - nonzero sets ``bad_field`` and is ignored

.. list-table:: Status word (read back after ``ring_update``)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``framing_error``
     - 0
     - sticky, a line was discarded
   * - 1
     - ``saturation``
     - 0
     - sticky, a factor entry, a row value or a Jacobi entry saturated
   * - 2
     - ``bad_field``
     - 0
     - sticky, an applied word had ``banks_per_dwell`` 0 or a reserved bit set
   * - 3
     - ``config_applied``
     - 0
     - the core holds a configuration fetched since its reset ended
   * - 4
     - ``dwell_open``
     - 0
     - a dwell has started and its last bank is not yet written
   * - 5
     - ``status_valid``
     - 0
     - the ring-side register has been loaded since the ring reset
   * - 7:6
     - ``bank_full``
     - 0
     - bank b is full and not yet released. A bank is released when the
       scheduler requests the read of its last slot. While a dwell waits for
       its next bank, the bank before keeps its last cells unread and stays
       full.
   * - 15:8
     - reserved
     - 0
     - 
   * - 31:16
     - ``dwell_count``
     - 0
     - dwells started since the core reset, wraps
   * - 47:32
     - ``line_count``
     - 0
     - lines committed since the core reset, wraps
   * - 55:48
     - ``discard_count``
     - 0
     - lines discarded since the core reset, stops at 255
   * - 63:56
     - ``status_sequence``
     - 0
     - transfers into the ring-side register since the ring reset, wraps

Bits 0 to 4, 7:6 and 16 to 55 come from the core. The status transfer runs on
while the core is in reset, and then carries the reset values of the core bits.
The sticky bits clear on a core reset and when a word with ``clear_errors`` set
is applied. The reset column gives the value after a core reset for core bits
and after a ring reset for bits 5 and 63:56. After a ring reset the ring-side
register is loaded again by the next status transfer.

Core status reaches the ring-side register through a separate handshake that
repeats continuously, independent of ``ring_update``. The core copies its status
into a holding register when it acknowledges a transfer and holds it while the
request is up, so all bits of one transfer come from the same ``clk`` cycle. The
captured status is at most 12 ``ring_clk`` cycles old at the edge that samples
``ring_update``. An event in the core is therefore reported by any
``ring_update`` sampled 12 or more ``ring_clk`` cycles after it, and a host that
reads ``status_sequence`` twice can tell that a transfer came between. An event
of the snapshot stream (a dwell started or closed, a line committed or
discarded, a bank full) counts from the ``clk`` edge that takes its beat.

The core fetches the shadow through a request and acknowledge handshake. It has
applied the new word at most 8 ``ring_clk`` cycles after the edge that samples
``ring_update``. These bounds hold for any ``ring_clk`` period of 8 ns or more.
An applied word takes effect at the next dwell start.

Dwells
------

A dwell starts at its first accepted beat. The configuration applied in the core
in that cycle is latched with the dwell and stays with it through its banks, its
solves and its packets. A configuration applied after that cycle is used by the
next dwell, also when the buffer already holds beats of it, because a dwell that
has started keeps its copy. After ``banks_per_dwell`` committed banks, the dwell
is closed, and the next accepted beat starts a new dwell.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently, and
each resets only its domain. Assertion takes effect at once, and release is
synchronized to the domain's clock through two flops.

.. list-table:: Port behaviour around a reset
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Behaviour
   * - ``rst_n`` falls
     - ``snap_in_ready`` and ``res_out_valid`` go low in the same cycle, without
       waiting for a ``clk`` edge. No beat and no result word is transferred from
       then on.
   * - ``rst_n`` held low
     - the core clears the state of the input, the banks, the factor slots,
       the park controllers, the scheduler, the Jacobi pass, the V store and
       the result output, and its configuration, status and counters. SRAM
       contents are kept but not used again. A partial result packet is lost.
   * - ``rst_n`` rises
     - the core is in reset for 2 more ``clk`` edges, then stretches its internal
       reset for 16 cycles, then fetches the shadow. ``snap_in_ready`` rises
       once the configuration is applied, a few ``ring_clk`` cycles later. A
       configuration transfer that reaches the core after the stretched reset
       is applied in place of the fetch.
   * - first dwell after a core reset
     - starts from zero factors, and its first solve starts V from the
       identity. The input fills bank 0 first, and the banks alternate from
       then on, across dwells too.
   * - ``ring_rst_n`` falls
     - ``ring_out`` goes low, and ``ring_en`` and ``ring_update`` are ignored.
       The shadow returns to its defaults, ``ring_shift`` to 0, and the
       ring-side status register to 0.
   * - ``ring_rst_n`` rises
     - the first two rising ``ring_clk`` edges are still in reset.
       ``ring_en`` and ``ring_update`` take effect from the third.
   * - core during a ring reset
     - keeps the configuration it applied last and its status, and runs on

A ring reset does not start a configuration fetch. The core takes the shadow's
defaults only when a later core reset fetches them, because a ``ring_update``
first loads the shadow from the shift register.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beat offered in the cycle after ``rst_n`` asserts
     - not taken, ``snap_in_ready`` is already low
   * - Beat offered in the first cycle after ``rst_n`` releases
     - not taken. Beats are taken from the first cycle in which
       ``snap_in_ready`` is high again, after the configuration fetch.
   * - Result word waiting when ``rst_n`` asserts
     - withdrawn, ``res_out_valid`` falls at once and the packet is not resent
   * - Core reset in the middle of a line
     - the partial line is lost with the bank. The first beats after the reset
       are counted from beat 0 of a new line. If the source is still in the old
       line, its ``snap_in_last`` ends a short line, which is discarded as a
       framing error, and the next line is written from cell 0.
   * - ``snap_in_last`` early or missing
     - the line is dropped as described for the snapshot stream, and its 30
       slots are refilled from cell 0 by the next line
   * - Bank being refilled while it is read
     - the input writes a slot only after the scheduler has requested the read of
       that slot. A read and a write in the same macro in one cycle give the
       cycle to the read, and the write goes one cycle later.
   * - Common park word of cells c and c+15
     - the park of either half is a read, modify and write of the whole word,
       and no other access to that word comes between its read and its write.
       A load reads the whole word and keeps only its half. The order of
       a load of one half and a park of the other is free, because neither
       changes the other's half.
   * - V solved while the previous cell is drained
     - the solve uses one half of each V macro and the drain the other. A solve
       starts on a half only after the drain of that half has finished.
       During a step each macro port alternates read and write cycles. A drain
       read takes a read cycle ahead of the rotation, or a write cycle in which
       no rotation write is due, so a drain during a solve delays the solve by
       up to 2 cycles a V word.
   * - ``ring_update`` during a dwell
     - the running dwell keeps its latched copy. The new word applies from the
       next dwell start.
   * - ``ring_update`` and ``ring_en`` in the same cycle
     - the update is done, and the shift is not
   * - ``ring_update`` while the core is still taking the previous word
     - the transfer in flight completes with the word it started with, and a
       second transfer then carries the newer shadow. The last update wins.
   * - Word with ``clear_errors`` and a bad field
     - the other sticky bits are cleared, and ``bad_field`` ends set
   * - Status read while counters run
     - every field of a read-back comes from one core cycle, at most 12
       ``ring_clk`` cycles before the update edge
   * - ``ring_update`` at the edge where a status transfer completes
     - the update captures the previous transfer, which the 12-cycle bound
       already covers
   * - ``ring_en`` or ``ring_update`` in the cycle after ``ring_rst_n`` asserts
     - ignored
   * - ``ring_en`` or ``ring_update`` in the first cycles after ``ring_rst_n``
       releases
     - ignored at the first two rising edges, taken from the third
   * - ``rst_n`` while the core fetches the shadow
     - the fetch is abandoned and started again when the core reset ends

Ports of sse_tile
-----------------

All inputs of the tile are captured in flops at the pins, and all outputs come
from flops at the pins. The spine drives and captures each tile port with a flop
next to the tile's edge, with at most one spine register between two tiles, so
each path between the levels runs flop to flop through the channel. The tile's
share of such a path is 30% of the period on each side, and the spine and the
channel get the other 70%. All ports are on the tile's spine edge and on
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 9 49

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - tile clock from the tile's root clock gate in the spine
   * - ``ctl_reset``
     - in
     - 1
     - 30%
     - synchronous reset, active high, stretched by the spine
   * - ``tile_id``
     - in
     - 3
     - static
     - tile number t, stable while ``ctl_reset`` is high
   * - ``ctl_frame``
     - in
     - 1
     - 30%
     - cycle 0 of a frame
   * - ``ctl_mode``
     - in
     - 2
     - 30%
     - 0 idle, 1 QR, 2 Jacobi, 3 reserved
   * - ``ctl_snap_valid``
     - in
     - 1
     - 30%
     - a snapshot enters row 0 in this frame
   * - ``ctl_snap_slot``
     - in
     - 2
     - 30%
     - factor slot of that snapshot, (cell + 2 x bank) mod 4 with the banks
       counted from the start of the dwell
   * - ``ctl_command``
     - in
     - 16
     - 30%
     - Jacobi command
   * - ``snap_data``
     - in
     - 64
     - 30%
     - channel t in bits 31:0 and channel 15-t in bits 63:32, each
       ``{Q, I}`` after the input shift
   * - ``ctl_status``
     - out
     - 2
     - 30%
     - bit 0 a saturation (one-cycle pulse), bit 1 busy
   * - ``bcast_out_word``
     - out
     - 39
     - 30%
     - ``{kind[1:0], row[3:0], q, p[15:0], a[15:0]}``, kind 0 QR row, 1
       Jacobi left, 2 Jacobi right
   * - ``bcast_out_valid``
     - out
     - 1
     - 30%
     - a direction word is sent
   * - ``bcast_in_word``
     - in
     - 4 x 39
     - 30%
     - the four broadcast lanes, lane l in bits 39l+38:39l
   * - ``bcast_in_valid``
     - in
     - 4
     - 30%
     - lane l carries a word
   * - ``park_wr_en``
     - in
     - 2
     - 30%
     - write lanes 0 and 1, each writes one entry into a slot
   * - ``park_wr_addr``
     - in
     - 2 x 7
     - 30%
     - ``{slot[1:0], entry[4:0]}`` for each lane
   * - ``park_wr_data``
     - in
     - 64
     - 30%
     - lane 0 in bits 31:0, lane 1 in bits 63:32
   * - ``park_rd_en``
     - in
     - 2
     - 30%
     - read lanes 0 and 1
   * - ``park_rd_addr``
     - in
     - 2 x 7
     - 30%
     - ``{slot[1:0], entry[4:0]}`` for each lane
   * - ``park_rd_data``
     - out
     - 64
     - 30%
     - lane 0 in bits 31:0, lane 1 in bits 63:32
   * - ``xchg_out_data``
     - out
     - 64
     - 30%
     - two entries for the neighbouring tiles in the Jacobi pass
   * - ``xchg_out_valid``
     - out
     - 1
     - 30%
     - ``xchg_out_data`` is valid, opens the clock gate of the spine's
       exchange register
   * - ``xchg_in_left``
     - in
     - 64
     - 30%
     - from tile t-1 through the spine
   * - ``xchg_in_right``
     - in
     - 64
     - 30%
     - from tile t+1 through the spine
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - holds every clock gate of the tile open
   * - ``scan_in``
     - in
     - ``TILE_SCAN_CHAINS``: 8, 10 in the faster grade
     - 30%
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``TILE_SCAN_CHAINS``: 8, 10 in the faster grade
     - 30%
     - scan chain outputs

Cycle 0 of a frame is the cycle in which ``ctl_frame`` is high at the tile's
port. The tile acts on each input one cycle after the port.

.. list-table:: Tile port timing
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Rule
   * - ``ctl_frame``
     - high every FRAME cycles from the end of ``ctl_reset`` on. Gaps are
       allowed only while nothing is in flight.
   * - ``ctl_snap_valid``, ``ctl_snap_slot``, ``snap_data``
     - sampled in cycle 0 of a frame only, with ``ctl_mode`` at 1
   * - ``park_wr_en``
     - the slot entry is written at the end of cycle c + 2 for a request in
       cycle c, and an engine or park read that samples in c + 3 or later sees
       it
   * - ``park_rd_en``
     - the slot entry is sampled in cycle c + 2, and its data is on
       ``park_rd_data`` in cycle c + 4, held until the next read
   * - ``bcast_in_word``
     - a lane word must arrive exactly 2 cycles after the source tile's
       ``bcast_out_valid``. A word in any other cycle is ignored.
   * - ``ctl_status[1]``
     - high from a valid snapshot until its last operation has finished, and
       while ``ctl_mode`` is 2
   * - ``ctl_command``
     - valid for one cycle S, the same at all tiles, while ``ctl_mode`` is 2.
       The next command may follow ``jacobi_step_cycles`` cycles later at the
       earliest (122 at two engines).
   * - ``xchg_in_left``, ``xchg_in_right``
     - must carry the neighbour's ``xchg_out_data`` through exactly one spine
       register. The tile works on fixed timing and has no valid input for
       the exchange.

.. list-table:: Jacobi command (``ctl_command``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - kind
     - 0 none, 1 step, 2 final, 3 reserved
   * - 13:12
     - slot
     - factor slot that holds the cell being solved
   * - 11:8
     - step
     - step number 0 to 15, whose parity selects the pairs
   * - 7:0
     - 
     - 0

By the next command all entries of the slot holds R after the step. A final
command vectors the two diagonal entries of the tile, and from cycle S + 16 a
park read of entry 17 returns the magnitude of (t, t) and entry 18 that of
(15-t, 15-t), in bits 19:0 with 2 fraction bits.

Let F(n) be the port cycle 0 of row-0 frame n, and R(e) and W(e) the cycles in
which entry e is read and written for a snapshot, counted from F(n)
(``entry_read_cycle`` and ``entry_write_cycle`` in ``sse_timing_pkg``). When a
slot passes from old cell a, whose last snapshot has row-0 frame n_a, to new
cell b, whose first snapshot has row-0 frame n_b, the park read of entry e of a
must be requested in a port cycle c >= F(n_a) + W(e) - 1, and the load of entry
e of b in a port cycle c <= F(n_b) + R(e) - 3. Entries and lanes may be used in
any order. With those windows kept, no park access meets an engine access to the
same slot entry. If a read and a write of the same slot entry fall in one cycle,
the read returns the old value. If an engine write and a park write of the same
slot entry fall in one cycle, the engine wins, and of the two park write lanes
lane 0 wins. Park requests are dropped while ``ctl_reset`` is in effect.
