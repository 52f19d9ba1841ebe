Kiskadee-SSE integration notes
==============================

The coprocessor carries four instances of ``sse_top``, one for each 16-channel
subarray. Each instance is a hard macro of about 637 x 391 um with its snapshot
input on the west edge, facing the channelizer, and its results on the east
edge, toward the spectrum search. The ports and their behaviour are specified in
the `Interface <interface.rst>`__ document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 709 ps, 10 ns in scan shift
     - pin at the middle of the south edge. Insertion delay from the pin to
       every flop is at most 650 ps and skew at most 120 ps, so the chip tree
       balances the block against its neighbours at the pin.
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``clk``. All crossings are inside the block.

Both clocks run in scan shift at 100 MHz. Each scan chain is on one clock:
chains 0 to 78 on ``clk`` and chain 79, which holds the ring's flops, on
``ring_clk``.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each may be asserted without a
clock and in any order, and each is synchronized inside the block on its clock,
so the chip needs no reset synchronizer for the block. Both reset ports are
timed only as a delay of at most 709 ps from the pin. ``ring_clk`` must run for
at least three cycles after ``ring_rst_n`` is released before the ring is used.
After ``rst_n`` is released, the block fetches its configuration from the ring
and then raises ``snap_in_ready``, so the fetch waits until ``ring_clk`` runs
and the ring is out of reset.

Port budgets and pin sides
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 12 23 40

   * - Ports
     - Edge
     - External delay
     - Notes
   * - ``snap_in_*``
     - west
     - 285 ps each way (3 ns in shift)
     - the channelizer abuts the west edge
   * - ``res_out_*``
     - east
     - 355 ps each way (3 ns in shift)
     - the spectrum search sits across the die
   * - ``ring_*``
     - south
     - 5 ns each way
     - on ``ring_clk``, in both modes
   * - ``clk``, ``rst_n``
     - south
     - 
     - at the centre of the edge
   * - ``scan_*``, ``test_mode``
     - south
     - 30% of the period (213 ps, 3 ns in shift)
     - 80 chains, ``scan_en`` and ``test_mode`` held at 0 in functional mode

Every data input and output is a flop next to the pin inside the block. Two
handshake paths are not: ``snap_in_ready`` and ``res_out_valid`` are a flop
masked by the port's reset synchronizer, and ``res_out_ready`` selects the next
word of the output register directly, as a valid and ready stream requires.
Every port delay counts from the mean clock arrival at the block's registers. Inputs are
timed with a BUFx4 driver and outputs with a 4 fF load. The ring is a daisy
chain, so ``ring_out`` of one instance can drive ``ring_in`` of the next on the
same ``ring_clk``.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power. Its supply pins are
M9 straps under the bump columns, four 1.6 um straps a column. The bumps
alternate VDD and VSS at a 50 um pitch over the whole footprint of the block,
with the VDD columns 25 um and the VSS columns 75 um east of the core origin,
repeating every 100 um. The chip's bump map must keep that pitch and that
alternation over the block. The block's static IR drop is at most 2.4% per rail
at full-load power, measured from the bumps, with 0.4% of it inside the tiles.
The block's power figures rest on stated SRAM values and are estimates.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - merged layout of the top with its eight tiles and 14 SRAMs
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and power pins on M9
   * - Liberty
     - timing at the slow and fast corners, ports referred to ``clk`` and
       ``ring_clk``
   * - Netlist
     - routed Verilog netlist of the top and of ``sse_tile``
   * - SPEF
     - extracted parasitics of the top and of ``sse_tile``
   * - SDC
     - constraints for ``func`` and ``shift``

The views are built by the repository's Makefile from a clean checkout, as the
top-level README describes.
