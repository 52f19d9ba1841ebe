First layout of the top
=======================

The top was laid out from the tile's views of the RTL of 07:50 (tile die 142.6 x 127.7 um), with the
spine 100 um high as planned and every spine macro centred in it. Floorplan, scan swap, placement and
the clock tree ran in under 11 minutes with 4 threads. Global routing then failed with 18% of the die
over capacity, up to 354% near (387.6, 127.7) um, and 4,932 nets to cross the edges of the spine's
middle part (x 141.9 to 410.4 um) over 4,450 tracks. The router's lines are in
``tools/log_excerpts.rst``.

Over a tile the top has only M7, which runs north to south, so every east-west wire of the spine runs
inside its 100 um. At a cut across the spine between 2,300 and 3,000 placed nets crossed, most of them
between the spine's own units. The worst spot lay at the south tile row's edge by factor column 2, where
the tile's pins stood in tight groups of one interface each.

Three changes followed. The spine was made 130 um high, and the tile's outline follows from it so that
the block stays 1.6:1. Every spine macro now stands 8 um from one tile row, so that the rest of the spine
is one band of logic and horizontal tracks beside each macro. The tile's pins are spread over its whole
spine edge, each interface still in one group.

=============================  =================  =============
Figure                         Spine 100 um       Spine 130 um
=============================  =================  =============
Tile die (um)                  142.6 x 127.7      154.6 x 127.7
Block die (um)                 586.8 x 359.6      634.7 x 389.6
Outline ratio                  1.63               1.63
WNS at placement (ps)          -378.1             -339.0
WNS after the clock tree (ps)  -189.4             -186.4
Global route                   failed, 354% peak  passed
=============================  =================  =============

Detailed routing of the second floorplan converged slowly and was stopped after ten iterations, at 754
markers. All of them lay in one column of the spine, x 425 to 450 um, from the south tile row to the
north one:

=======  ==  ==  ==  ==  ==  ==  ==  ===  ==  ==
Markers  M2  M3  V3  M4  V4  M5  V5  M6   V6  M7
=======  ==  ==  ==  ==  ==  ==  ==  ===  ==  ==
Shorts   16  7   0   16  0   25  0   460  0   13
=======  ==  ==  ==  ==  ==  ==  ==  ===  ==  ==

That column is factor column 2, whose two macros then stood one against each tile row, beside bank B
against the north row. Over that x-range M2 and M4 were blocked over all but 30 um of the spine, and the
spine's east-west wires crowded onto M6. A third floorplan stacked the factor columns against the row
opposite their bank. Its markers, 757 after eight iterations, lay in the same column (x 426.5 to
447.9 um): there the east-west wires had to change from the north side of the spine to the south side
inside the 6 um gap between factor column 2 and bank B. Now every macro of the west half stands against
the south row and every macro of the east half against the north row, so that the wires change sides
only in the open centre of the spine. Detailed routing also stops after 30 minutes now, with its markers
in the report, to keep CI in bounds.

With that arrangement the second floorplan's one remaining fault showed: 3 markers where the two vector
store macros abutted, a wire squeezed between their pins, which also stopped the extraction of the post-
route round. Stacked macros now keep four rows apart. The next run routed in 116 s with no markers and
went through the post-route round:

=====================  ========  ========  =========  ==============
Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Router markers
=====================  ========  ========  =========  ==============
placement              -290.9    -12,716   -4.8
clock tree and repair  -168.6    -18,497   3.2
routing                -98.4     -98.4     1.8        0
final                  -63.2     -70.8     6.9        0
=====================  ========  ========  =========  ==============

The figures are the flow's own. Those after routing rest on the router's estimates, since the extraction
was not yet handed to the timer (``-for_timing`` is now given). Three endpoints fail: the clock gate
``u_input_gate``, whose enable comes straight from the port ``snap_in_valid`` with its 285 ps budget
(-63.2 ps), ``u_snap_in.beat_last`` from the same port (-1.0 ps), and ``scan_out[7]``, which the end of a
tile chain drives across the south tile row (-6.6 ps). The clock tree of the top reaches the spine's
flops at 331 to 513 ps. Sign-off's timing has not been run on this layout.
