Kiskadee-SSE integration notes
==============================

The coprocessor carries four instances of ``sse_top``, one for each 16-channel
subarray. Each instance is a hard macro of 630.396 x 386.910 um with its
snapshot input on the west edge, facing the channelizer, its results on the east
edge, toward the spectrum search, and its clocks, resets, ring and scan ports on
the south edge. The north edge has no pins. The ports and their behaviour are
specified in the `Interface <interface.rst>`__ document. A figure called
measured names the run that gave it, as the run records name it. All other
figures are targets of the specification or values of the constraints.

Pins
----

The floorplan script puts the snapshot ports on the west edge, the result ports
on the east edge and all other ports on the south edge, with ``clk`` and
``rst_n`` within 5 um of the edge's centre (x = 315.2 um). West and east pins
are on M4 and M6, south pins on M5 and M7, at least two tracks apart. Within
those rules the pin placer chooses the places in each build, so the places below
are those of the final layout of build ``fl-c0413ba``, and the hand-off LEF
gives each bit. Coordinates count from the lower left corner of the die. The
tables are written by ``scripts/pin_table.py`` from the final DEF.

.. list-table:: Snapshot input, west edge
   :header-rows: 1
   :widths: 25 8 8 29 30

   * - Port
     - Dir
     - Width
     - Layer
     - y (um)
   * - ``snap_in_valid``
     - in
     - 1
     - M4
     - 212.1
   * - ``snap_in_ready``
     - out
     - 1
     - M4
     - 2.3
   * - ``snap_in_last``
     - in
     - 1
     - M4
     - 231.8
   * - ``snap_in_data``
     - in
     - 128
     - M4 (73 bits), M6 (55 bits)
     - 220.6 to 230.9

.. list-table:: Result output, east edge
   :header-rows: 1
   :widths: 25 8 8 29 30

   * - Port
     - Dir
     - Width
     - Layer
     - y (um)
   * - ``res_out_valid``
     - out
     - 1
     - M4
     - 196.6
   * - ``res_out_ready``
     - in
     - 1
     - M6
     - 200.0
   * - ``res_out_last``
     - out
     - 1
     - M4
     - 204.1
   * - ``res_out_data``
     - out
     - 64
     - M4 (34 bits), M6 (30 bits)
     - 204.0 to 255.2

.. list-table:: Clocks, resets and ring, south edge
   :header-rows: 1
   :widths: 25 8 8 29 30

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
   * - ``clk``
     - in
     - 1
     - M5
     - 315.6
   * - ``rst_n``
     - in
     - 1
     - M7
     - 313.8
   * - ``ring_clk``
     - in
     - 1
     - M5
     - 305.3
   * - ``ring_rst_n``
     - in
     - 1
     - M5
     - 312.3
   * - ``ring_in``
     - in
     - 1
     - M7
     - 310.7
   * - ``ring_en``
     - in
     - 1
     - M5
     - 312.4
   * - ``ring_update``
     - in
     - 1
     - M7
     - 307.3
   * - ``ring_out``
     - out
     - 1
     - M7
     - 313.0

.. list-table:: Scan and test, south edge
   :header-rows: 1
   :widths: 25 8 8 29 30

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
   * - ``scan_en``
     - in
     - 1
     - M7
     - 82.4
   * - ``test_mode``
     - in
     - 1
     - M7
     - 75.3
   * - ``scan_in``
     - in
     - 80
     - M5 (48 bits), M7 (32 bits)
     - 0.7 to 629.6
   * - ``scan_out``
     - out
     - 80
     - M5 (48 bits), M7 (32 bits)
     - 311.3 to 319.4

The positions above are those of release 1.x. The faster grade (three engines a
tile, release 2.1) has a block of 687.204 x 422.550 um with the same pins on the
same edges and layers, except that the scan interface has 96 chains, and the
south edge's centre is at x = 343.6 um. The positions of its final layout (build
``fl-e3-737e04a``) are below, written by ``scripts/pin_table.py`` from the final
DEF, and its hand-off LEF gives each bit.

.. list-table:: Pins of the faster grade
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``snap_in_valid``, ``snap_in_last``, ``snap_in_data``, ``snap_in_ready``
     - west
     - M4 (78 bits), M6 (53 bits)
     - y 239.2 to 248.8
   * - ``res_out_valid``, ``res_out_last``, ``res_out_data``, ``res_out_ready``
     - east
     - M4 (38 bits), M6 (29 bits)
     - y 266.7 to 273.4
   * - ``clk``, ``rst_n``
     - south
     - M5, M7
     - x 348.5, 348.5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_en``, ``ring_update``,
       ``ring_out``
     - south
     - M5 and M7
     - x 335.2 to 342.4
   * - ``scan_out[95:0]``
     - south
     - M5 (63 bits), M7 (33 bits)
     - x 338.9 to 348.6
   * - ``scan_in[95:0]``, ``scan_en``, ``test_mode``
     - south
     - M5 and M7
     - x 0.7 to 686.5

``clk``, ``rst_n``, the ring pins and ``scan_out`` sit at the centre of the
south edge, about the gap between tiles 6 and 5 (x 313.2 to 317.2 um, and 341.7
to 345.6 um in the faster grade), where their wires reach the spine.
``scan_in`` is spread along the edge. ``scan_en`` and ``test_mode`` stand near
x = 80 um in release 1.x and beside the centre in the faster grade. The supply
pins are described under Supplies.

Clock and port budgets
----------------------

Both clocks enter at the centre of the south edge. ``clk`` has one tree for the
spine, the SRAMs and the eight tiles, and ``ring_clk`` a small tree of its own
for the ring's flops. The trees and the clock gates are described in the
Clocking and clock gating section of the `Specification <spec.rst>`__. The two
clocks are asynchronous, and every crossing between them is inside the block.
The chip's tree delivers each clock to its pin and balances the block against
its neighbours there, so the block's insertion delay is a latency that the chip
tree must allow for.

.. list-table:: Clock figures
   :header-rows: 1
   :widths: 34 22 26 18

   * - Figure
     - Target
     - Measured
     - Run
   * - ``clk`` period
     - 709 ps at SS, 0.63 V, 100 C, and 10 ns in ``shift``
     - slack of the top: setup +23.7 ps, hold +6.7 ps. Tile: +16.0 ps,
       +3.4 ps
     - ``so-top10``, ``so-tile8``
   * - ``ring_clk`` period
     - 10 ns
     -
     -
   * - Insertion from the ``clk`` pin to any flop
     - at most 650 ps
     - 567.0 ps
     - ``rel11``
   * - Skew over all flops on ``clk``
     - at most 120 ps
     - 69.3 ps
     - ``rel11``
   * - ``clk`` pin to a tile's clock pin, root gate included
     - at most 350 ps
     - 288.1 to 303.9 ps
     - ``rel11``
   * - Clock slew at register clock pins, TT
     - at most 60 ps
     - top 35.7 ps, tile 39.3 ps
     - ``so-top10``, ``so-tile8``

The constraints add 21 ps of setup and 8 ps of hold uncertainty to both clocks
and derate cell and wire delays by 5% either way (10% for the SRAMs, whose
views are typical only). Flat timing of the whole block with every tile's own
netlist gives setup +5.7 ps and hold +5.0 ps (build ``rel11``).

The port budgets are set in the constraints. An input's budget is the time the
driving neighbour may take after the clock edge, and an output's budget is the
time the receiving neighbour needs before the next edge. Both count from the
mean clock arrival at the block's registers, so a neighbour whose registers the
chip tree clocks at that mean arrival sees them as given, and any difference
comes out of the neighbour's share. The block keeps the rest of the period less
the setup uncertainty. Hold is checked with no external delay. An input may
change from the clock edge on, and the block holds an output for no time after
the edge, so a neighbour that captures an output must need no hold time at its
pin. Inputs are timed with a BUFx4 driver and outputs with a 4 fF load.

.. list-table:: Port budgets (targets)
   :header-rows: 1
   :widths: 34 10 12 16 14 14

   * - Ports
     - Edge
     - Clock
     - Outside the block, ``func``
     - ``shift``
     - Hold
   * - ``snap_in_valid``, ``snap_in_last``, ``snap_in_data`` in,
       ``snap_in_ready`` out
     - west
     - ``clk``
     - 285 ps
     - 3 ns
     - 0
   * - ``res_out_ready`` in, ``res_out_valid``, ``res_out_last``,
       ``res_out_data`` out
     - east
     - ``clk``
     - 355 ps
     - 3 ns
     - 0
   * - ``ring_in``, ``ring_en``, ``ring_update`` in, ``ring_out`` out
     - south
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[78:0]`` in,
       ``scan_out[78:0]`` out (``[94:0]`` in the faster grade)
     - south
     - ``clk``
     - 213 ps (30%)
     - 3 ns (30%)
     - 0
   * - ``scan_in[79]`` in, ``scan_out[79]`` out (``[95]`` in the faster
       grade)
     - south
     - ``ring_clk``
     - 3 ns (30%)
     - 3 ns
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - south
     -
     - 709 ps from the pin to the synchronizers
     - 709 ps
     - none

Every snapshot and result data bit is a flop next to the pin inside the block.
Three handshake paths are not: ``snap_in_ready`` and ``res_out_valid`` are a
flop masked by the port's reset synchronizer, and ``res_out_ready`` selects the
next word of the output register directly, as a valid and ready stream requires.
``ring_en`` and ``ring_update`` steer the ring's registers within the ring's
10 ns period. The ring is a daisy chain, so ``ring_out`` of one instance can
drive ``ring_in`` of the next on the same ``ring_clk``, with the 10 ns period
shared between the two budgets.

Supplies
--------

The block has one supply, with the nets ``VDD`` and ``VSS`` and no power
domains, switches or well pins. The tiles and SRAMs take their supply from the
block's grid and have no pins of their own at the block's boundary. The supply
pins are shapes on M9 under the bumps. M8 and M9 carry only the supply, and
signals use M1 to M7. The bump pattern that the chip's bump map must keep over
the block, the grid and the static drop are given in the Power and IR drop
section of the `Specification <spec.rst>`__.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at any time,
with or without its clock and in any order, and each is synchronized inside the
block by two flops on its own clock, so the chip needs no reset synchronizer for
the block. The logic behind the synchronizers resets synchronously, so the
clock of the domain must run for the reset to reach it.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset
     - At once
     - Cleared over the next clock edges
     - Kept
   * - ``rst_n``
     - ``snap_in_ready`` and ``res_out_valid`` low, no beat or result word
       transferred, a partial packet lost
     - input and bank state, factor slots, park, scheduler, Jacobi state,
       V store, result output, the core's configuration, status and counters
     - ring shift register, shadow and ring-side status, SRAM contents (not
       used again)
   * - ``ring_rst_n``
     - ``ring_out`` low, ``ring_en`` and ``ring_update`` ignored
     - ``ring_shift`` to 0, the shadow to its defaults, the ring-side status
       to 0
     - the configuration that the core applied last, the core's status and
       all data, and the core runs on

After ``rst_n`` rises, the core comes out of reset in this order (clock edges
of ``clk`` counted from the release, as the RTL gives them):

#. Edges 1 and 2 release the three core synchronizers.
#. The core reset is stretched through edge 18 and reaches the tiles through the
   spine's and the tiles' pin registers. The root clock gates stay forced open
   for 8 more cycles.
#. At edge 19 the core asks the ring side for the shadow. The request crosses to
   ``ring_clk``, and the ring side starts the transfer at its third edge after
   the request if the ring is out of reset and no transfer is in flight. While
   ``ring_rst_n`` is low, the request waits. A configuration transfer that
   reaches the core after the stretched reset is applied in place of the fetch.
#. The core applies the word at the third ``clk`` edge after the ring side's
   request, and ``snap_in_ready`` rises at the next edge. The first beat is
   accepted at the edge after that, about 24 ``clk`` cycles and 3 ``ring_clk``
   cycles after the release, if the applied word has ``enable`` set. A beat
   offered earlier is not taken.

After ``ring_rst_n`` rises, the first two ``ring_clk`` edges are still in reset,
and ``ring_en`` and ``ring_update`` act from the third. The status transfer then
starts again, and ``status_valid`` is set once the first one has completed. A
ring reset does not start a configuration transfer.

At power-up, both resets are asserted and both clocks started, ``ring_rst_n`` is
released, the configuration is written as below from the third ``ring_clk``
edge, and ``rst_n`` is released last. The core's first fetch then brings the
written word, and ``snap_in_ready`` rises with it applied. The resets may also
be released in another order, but the core then applies whatever the shadow
holds when it fetches, which is the default word after a ring reset. Note that
an update with an unwritten shift register applies its contents as they are.
After a ring reset those are zero, which gives a ``banks_per_dwell`` of 0 (taken
as 1, with ``bad_field`` set) and ``enable`` 0, so no dwell starts.

Ring programming
----------------

The ring is a 64-bit shift register on ``ring_clk``. At a rising edge with
``ring_en`` high, ``ring_in`` enters bit 63 and every bit moves down by one, and
``ring_out`` shows bit 0. A word is therefore shifted in least significant bit
first, and the bit entered at shift k (counted from 1) ends in bit k - 1. The
fields of the configuration word and of the status word are given in the
`Interface <interface.rst>`__ document, with ``solve_mask`` in bits 29:0,
``banks_per_dwell`` in 39:32, ``input_shift`` in 42:40, ``readout`` in 43,
``enable`` in 44, ``clear_errors`` in 45, and zeros in the reserved bits.

After the 64th shift, ``ring_update`` is held high for exactly one ``ring_clk``
cycle, with ``ring_en`` low. That edge copies the word into the shadow register
and loads the ring-side status word into the shift register. A second cycle of
``ring_update`` would copy that status word into the shadow. The ring side then
sends the shadow to the core through a request and acknowledge handshake across
two-flop synchronizers, and the core has applied it at most 8 ``ring_clk``
cycles after the update edge. An update during a transfer is sent by a second
transfer, and the last update wins. A separate handshake copies the core's
status to the ring side without pause, at most 12 ``ring_clk`` cycles old at an
update edge.

An applied word takes effect at the next dwell start, which is the first beat
accepted after it. A dwell that has started keeps the configuration it latched
at its first beat through its banks, solves and packets. The 64 shifts that
write the next word bring out the status word of the last update, least
significant bit first, so a read of the status is a write of the same
configuration again.

With several instances on one ring, the shifts of all words are made back to
back, 64 for each instance, starting with the word for the instance at the far
end of the chain, and one ``ring_update`` pulse on the shared pin updates them
all.

.. list-table:: Example: one write, four banks a dwell, cells 0 to 3 solved, input shift 2, sticky errors cleared
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Action
   * - Word
     - ``solve_mask`` = 0x0000000F, ``banks_per_dwell`` = 4, ``input_shift``
       = 2, ``readout`` = 0, ``enable`` = 1, ``clear_errors`` = 1, so the
       word is 0x0000_3204_0000_000F, with bits 0 to 3, 34, 41, 44 and 45 set
   * - ``ring_clk`` edges 1 to 64
     - ``ring_en`` high, ``ring_update`` low, ``ring_in`` = bit k - 1 of the
       word at edge k, so high at edges 1 to 4, 35, 42, 45 and 46 and low at
       the others. ``ring_out`` shows the previous status word, bit k - 1
       before edge k.
   * - Edge 65
     - ``ring_en`` low, ``ring_update`` high for this edge alone. The shadow
       takes the word, with no reserved bit set, and the shift register takes
       the status word.
   * - By edge 73
     - the core has applied the word and cleared its sticky error bits
   * - Next dwell
     - starts at the first beat accepted after that, runs four banks with
       samples shifted right by 2, and is followed by four packets of 137 words,
       for cells 0 to 3
   * - Read-back
     - shifting the same word in again (edges 66 to 129) brings out the status
       captured at edge 65, from before the write. The update at edge 130
       captures a status word at most 12 cycles old, which shows the write
       (``bad_field`` clear, ``config_applied`` set), and the 64 shifts after
       it bring that word out.

Scan and test mode
------------------

The block has 80 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains do not
mix clocks. The flops are SDFH cells, which have only a QN output, so every flop
inverts. The polarity of a chain's output follows from its length and the
inverters in its path in the final netlist. Only shift is constrained and
simulated as a test mode, and capture cycles and their timing are not
characterized.

.. list-table:: Chains
   :header-rows: 1
   :widths: 16 50 14 20

   * - Chains
     - Flops
     - Clock
     - Length
   * - 8t + p, 0 to 63
     - chain p of tile t, then one spine flop beside ``scan_out[8t + p]``
     - ``clk``
     - 1,795 or 1,796
   * - 64 to 78
     - the other spine flops on ``clk``
     - ``clk``
     - 1,189 or 1,190
   * - 79
     - the ring's flops
     - ``ring_clk``
     - 213

The longest chain holds 1,796 flops against the limit of 2,000 (the lengths of
the top and the tile of build ``fl-c0413ba``, and CI's scan shift simulation at
commit 106d1a2). Left out of the chains are the SRAMs and 18 flops of the top:
the eight flops of the four reset synchronizers, which keep an asynchronous
reset, and the ten flops of the two-flop synchronizers of the ring's crossings.
Every tile flop is on a chain.

The faster grade has 96 chains. Chain 10t + p (0 to 79) is chain p of tile t,
of 1,763 or 1,764 flops, with one spine flop beside its output (1,764 or 1,765
flops). Chains 80 to 94 hold the other spine flops on ``clk`` (1,272 each), and
chain 95 the ring's 213 flops on ``ring_clk`` (build ``fl-e3-737e04a``).

.. list-table:: Test modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - normal operation, every clock gate on its own enable
   * - ``shift``
     - 1
     - 1
     - every scan flop takes its SI input, every clock gate is held open,
       ``clk`` and ``ring_clk`` run at 100 MHz, and both resets are held
       high, as in the shift simulation

``scan_en`` drives the scan enable of every scan flop. ``scan_en`` and
``test_mode`` are ORed into the test enable of every clock gate, and
``test_mode`` has no other use. Both are static in each mode and are held
constant in its constraints, so no timing check covers their paths to the scan
enables and the clock gates' test enables. The shift leaves the block in an
unknown state, so both resets must be asserted and released as above before
normal operation.

Hand-off views
--------------

``make handoff`` collects the final views of both levels under
``build/handoff``, in a folder for each level (``sse_top``, ``sse_tile``), with
each file named after its block. ``make ENGINES=3 handoff`` does the same for
the faster grade under ``build/e3/handoff``. Nothing in it is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Source
   * - Database
     - ``sse_top.odb``
     - final stage (``flow/sse_top/eco.tcl``). It is the layout tool's own
       format, which OpenROAD 26Q2 refuses (schema revision 0.139 > 0.129).
   * - DEF
     - ``sse_top.def``
     - final stage
   * - GDS
     - ``sse_top.gds``
     - the final DEF streamed with the cells' and the tile's layouts
       (``scripts/stream_gds.py``). The SRAMs are empty cells.
   * - LEF
     - ``sse_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
       (``flow/sse_top/views.tcl``). Pins, supply pins on M9, and obstructions
       over the whole die on M1 to M9.
   * - Liberty
     - ``sse_top_slow.lib``, ``sse_top_typical.lib``, ``sse_top_fast.lib``
     - ``write_timing_model`` on the final database and its SPEF, one layout
       session for each corner (``flow/sse_top/views.tcl``)
   * - Netlist
     - ``sse_top.v``
     - final stage
   * - SPEF
     - ``sse_top.spef``
     - OpenROAD's extraction of the final DEF with the kit's cut resistances
       (``flow/lib/handoff_spef.tcl``)
   * - SDC
     - ``constraints/sse_top_func.sdc``, ``constraints/sse_top_shift.sdc``
     - the working constraints of each mode with the port delays resolved on
       the final layout (``flow/lib/handoff_sdc.tcl``)
   * - Scan chains
     - ``scan_chains.txt``
     - place stage

The tile's folder holds the same views of ``sse_tile``. Its LEF and Liberty are
the ones that the top's layout reads, written by ``flow/sse_tile/views.tcl``.

Each timing view is written in a session with its corner alone loaded, because
with several corners loaded the fast view takes the slow corner's
clock-to-output. The models are written in the layout mode of the constraints,
which times both modes at the core period, and without ``set_driving_cell``.
The driving cell would otherwise be counted into every arc of the model. The
layout tool leaves out the top's clock-to-clock exceptions (``set_max_delay``
and ``set_false_path`` to a clock), so the model may be tighter than the block.

The working constraints refer every port delay to the mean clock arrival at
the block's registers through a helper of the sign-off installation, which
picks, once the tree is built, the register whose clock arrives nearest that
mean and names its clock pin as ``-reference_pin``. The handed SDC of each mode
is self-contained. It is written in an OpenSTA session that reads the final
netlist, the handed SPEF and the slow corner's Liberty (SS, 0.63 V, 100 C),
sources the working constraints with the helper, and takes the reference pin
that the helper chose. A second interpreter then runs the same constraint file
and writes out each command that the mode reaches, with its objects as they
were queried, the helper's reference as a plain ``-reference_pin``, and the
comments and written reasons of the source in place. The file ends with
``set_propagated_clock [all_clocks]``, since the tree is built. Because the
reference pin is chosen at the slow corner, the port delays match sign-off
exactly at that corner. At the typical and fast corners sign-off picks the
register nearest the mean at that corner, so its port slacks there can differ
from a timer that reads the handed SDC by the difference of the two registers'
clock arrivals.

The SPEF is extracted again for the hand-off, with the kit's resistance of each
cut, as sign-off extracts it. The layout tool's own extraction leaves every via
at zero ohms (its SPEF came out the same with the cut resistances set), and with
that SPEF the helper picked another reference register and hold slack at the
tile's ports moved by up to 2 ps.

``manifest.csv`` lists every file with its level, kind, corner or mode, the
make target and script that made it, and the commit of the checkout when the
views were collected. A commit followed by ``+modified`` means that the
checkout had local changes. ``SHA256SUMS`` holds the checksums of the files and
of the manifest.

After the collection, ``make handoff`` reads every view back and fails on any
fault. A check that cannot run, such as a missing tool or a report that stops
early, also fails.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Tool
     - Fails on
   * - LEF and Liberty, each corner
     - OpenROAD
     - a read error, a signal or supply pin in one view only, or a pin with
       another direction, with both views linked in a one-instance netlist
   * - GDS against LEF
     - KLayout
     - a top cell other than the LEF's ``MACRO``, or a bounding box off the
       ``SIZE`` by more than 1 nm
   * - SDC of each mode
     - OpenSTA
     - any message while the mode is read against the final netlist, such as
       an unmatched port, pin or cell
   * - SDC of each mode, timed
     - OpenSTA
     - any file that the SDC sources, or a worst setup or hold slack of a port
       group more than 0.5 ps from sign-off's at the slow corner. The session
       reads the handed netlist, SPEF and SDC in an empty folder, with the
       slow corner's Liberty (its clock gates' arcs freed as sign-off frees
       them, ``scripts/gate_liberty.py``). The groups are, at the top, the
       snapshot input, the results, the ring, scan and the resets, and in the
       tile, its snapshot, control, broadcast, park, exchange and scan ports.
       Sign-off's figures are read from its timing facts of the same mode and
       corner (``build/signoff/LEVEL/timing/MODE/SS/sta.tsv``).
   * - Netlist and SPEF
     - Python
     - a netlist top or a SPEF ``*DESIGN`` other than the level's name

``make handoff-bad`` runs the same checks on damaged copies of the tile's views
(a Liberty cut in half, a LEF 1 um wider, a GDS with a renamed top cell, a func
SDC naming a missing port, a SPEF naming another design, a func SDC that still
sources the helper and a func SDC whose input delay is 5 ps shorter). It passes
only if each check reports every copy as a fault.
