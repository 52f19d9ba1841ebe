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
spine's east-west wires crowded onto M6. The factor columns of the west half now stack both macros
against the north row, across the spine from bank A, and those of the east half against the south row,
across from bank B, so that at every x one side of the spine keeps M2 and M4 free. Detailed routing also
stops after 30 minutes now, with its markers in the report, to keep CI in bounds.
