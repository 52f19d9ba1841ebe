First layout of the tile
========================

The 117,027-cell netlist of the first synthesis was taken through the layout scripts in a scratch folder,
before the design description listed the RTL, to find the flow's faults at full size. Every stage ran
with 4 threads.

=========  ====  ========  ========  =========  =========  =========
Stage      Time  WNS (ps)  TNS (ps)  Hold (ps)  Router     Instances
=========  ====  ========  ========  =========  =========  =========
floorplan  6 s   -130.6    -18,243   -10.1                 119,729
place      42 s  -61.6     -58,207   2.1                   128,852
clock      1:49  -34.5     -1,270    0.9                   134,188
route      2:07  0.5       0         1.2        0 markers  218,218
eco        43 s  2.9       0         6.7        0 markers  218,883
=========  ====  ========  ========  =========  =========  =========

Slack after routing is the flow's own, on global-route and then extracted parasitics at the slow
corner, hold at the fast one. It is not sign-off's.

Faults found and mended on the way:

* The Liberty glob also took a 2025 copy of the SIMPLE library, which shadowed cells of the same name.
  The file names are now listed.
* Repair used INVxp33 and other fractional drives that the platform bars, and put inverter pairs into
  the scan chains. The layout now bars the same cells as synthesis, and the chain check follows buffers
  and inverters.
* Filler placement stopped, since no SLVT or LVT fillers were named.

Two results go back to the design:

* The eight chains hold 2,209 flops each, over the 2,000 limit. Nine tile chains are the least that fit.
* The clock tree inside the tile has 117 to 261 ps of latency and 144 ps of skew. The latency keeps to the
  300 ps share, the skew does not, because the gated branches are not balanced against the free ones.

Later runs through make
-----------------------

Once the design descriptions listed the RTL, ``make final-tile views-tile`` took the tile from its RTL to
its views in one call. The RTL moved between the runs (the Jacobi unit came in, then the engines shrank).

===========================  =======  =========  ==========  =========  ==========
RTL                          Cells    Placement  Clock tree  Final WNS  Final hold
===========================  =======  =========  ==========  =========  ==========
06:48, with sse_tile_jacobi  126,325  -70.3 ps   -3.0 ps     -11.8 ps   4.8 ps
07:50                        86,317   -45.0 ps   11.2 ps     1.5 ps     3.1 ps
09:40, M6 every 2.7 um       83,633   -46.1 ps   10.0 ps     1.5 ps     -0.3 ps
===========================  =======  =========  ==========  =========  ==========

In the first of these the worst paths ran from ``u_jacobi.count`` to ``u_column.issue_x`` and through the
output pin flops. ``park_rd_data[48]`` took its clock at 245.3 ps behind ``u_park_out_gate``, 46 ps after
the register that the port budget counts from (199.1 ps), and missed by 7.1 ps.

In the later runs the worst paths are the input pins into their pin flops, within a few ps of the 70%
port budget. A run takes 5 to 6 minutes, with no router markers and 1,795 flops a chain. SLVT came to
24.7% of the cells at 07:50 and 13.5% at 09:40. The last run misses hold by 0.3 ps at the fast corner
after the post-route round, which now repairs hold first and setup second (a combined round had left
-14.3 ps of setup on the RTL of 08:40).

Sign-off's timing was run once, on the final tile of 09:40 (``--only slack,clocks``). It agreed with the
flow to within a few ps: setup -10.3 ps at SS in func mode on 3 of 28,692 endpoints (ports
``park_wr_data`` into their pin flops, 19.5 ps in all), hold -2.9 ps at FF in both modes on 5 endpoints
(``bcast_in_word`` into ``lane_word_q``). The flow had reported +1.5 ps and -0.3 ps on the router's
estimates; handed the extraction (``-for_timing``), it reports -3.0 ps and -4.4 ps for the same tile.
The same run's clock check passed all ten items (a built tree, clock-pin slew, and the port registers
close to the mean arrival).
