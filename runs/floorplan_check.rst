Floorplan check
===============

``scripts/check_floorplan.py`` holds the placed tile and top to the plan: utilization, keep-outs, pin
sides and layers, macro orientations, factor columns inside their tiles' span, channels of at most
12 um, routing and supply layers, and the scan chains traced pin by pin. It was first run on the scratch
layouts, where it failed as it should:

::

  FAIL  placed utilization 0.759 within (0.64, 0.74)          small test tile, timing far missed
  FAIL  longest chain 2209 <= 2000                             tile of 06:40, 17,670 flops on 8 chains
  FAIL  chain scan_in[2] ends at 0 next stops, after 1349 flops

The third was a fault of the check itself: repair had put a CKINVDCx20 inverter into the chain, and the
trace followed only BUF, HB and INV cells. It now follows CKINV cells too.

The tile of 07:50 came out at 76.4% after placement, because the outline was sized for 68% of the
synthesized netlist and placement, the clock tree and repair add about 12%. The floorplan now sizes the
core with that growth, and the tile of 08:40 placed at 69.1%.

CI also runs the check once on a copy of the placed tile with one pin moved to the south edge, and
passes only if the check fails on that pin:

::

  selftest: bcast_in_valid[0] moved to the south edge
  FAIL  every signal pin on the spine (north) edge; off it: ['bcast_in_valid[0]']
  selftest: the check failed, as it must

On the layouts of 08:40 (tile) and 08:50 (top) every check passes. Not checked by the script: the
router's own layer use after routing, which sign-off's routing check judges.
