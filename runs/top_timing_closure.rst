Top timing closure
==================

The clean-clone build of commit f57e970 (``p7``) routed the top with no router markers but missed
709 ps by 132.3 ps after the post-route round. Its worst paths were the port ``snap_in_valid`` into
the enable of the input group's clock gate (-132.3 ps) and the last passes of the V rotation engine
(-55 to -80 ps). At placement it missed by 274 ps, mostly from SRAM read data into capture flops that
stood far from their macros. The runs below took the top from there to a closed route. Each ran with
4 threads on the tile of ``t12`` (``runs/tile_port_band.rst``).

RTL
---

Four paths were taken out in the RTL, each with the testbench passing after it:

* The input group's gate took ``snap_in_valid`` straight from the port. It now runs while the input's
  ready register is high, and for a cycle after any offered beat through a pin flop (commits 107a820
  and 17d79ab).
* ``snap_in_ready`` and ``res_out_valid`` were masked by one reset synchronizer that had to reach both
  die edges (-123 ps at placement). Each port now has a synchronizer of its own.
* The tiles' clock enable waited for the solve mask's 30-to-1 lookup (-102 ps). The tiles now run
  through the whole cell search.
* The SRAM wrappers' write data registers had an enable from the read arbitration that reached all
  256 bits of both macros of a bank (-346 ps once those flops stood beside bank B). The registers now
  load every cycle, since a macro ignores its write data without ``we_in`` (commits 107a820, c79bc3d).

Placement
---------

Inclusive regions now hold each SRAM's flops in a 10 um band on its pin edge, and a bank's in its
8 um pin channel and 20 um of open spine beside it. A first try held only the flops, which left the
enable mux in front of each capture flop outside, and the enable tree then missed by 371.5 ps (``p12``). With
the mux inside its flop's region the top placed at -151.8 ps (``p13``). A region for the V rotation engine's flops
alone did much worse (-862.1 ps, ``p11``), since the engine's logic, which keeps no RTL names, stayed outside:
that region was dropped. The snapshot and result port flops and the synchronizers that mask their
handshakes now stand in 10 um bands at the west and east edges.

Figures
-------

============  =================  ================  ==============  ================  =======
Run           Placement (ps)     Clock tree (ps)   Route (ps)      Final (ps)        Markers
============  =================  ================  ==============  ================  =======
``p7``        -274.0 / -5.0      -225.0 / +1.5     -132.3 / +1.5   -132.3 / +6.7     0
``p14``       -115.9 / -4.0      -27.5 / +3.1      -41.9 / -4.8    +23.9 / +0.7      0
``p15``       -265.8 / -3.8      -5.2 / +2.5       +20.6 / +1.9    +20.6 / +1.9      0
``ci-3daa``   -194.9 / -4.4      -78.5 / +1.1      -31.7 / -7.7    -23.9 / -1.1      0
``p16``       -170.8 / -3.8      +12.3 / +5.0      -11.7 / +2.9    +5.9 / +5.7       0
============  =================  ================  ==============  ================  =======

Each cell gives setup and hold slack at SS and FF in the flow's own timing, route after extraction.
``p14`` ran the placement of commit 285f225 on the RTL of c79bc3d, and its post-route round mended
the extracted misses. ``p15`` ran the RTL of 17d79ab with the flow of 011957e, which hands the
extraction to the timer through a SPEF, and needed no post-route round.

The placement figures have ideal clocks and no timing repair, and they move by more than 100 ps
between runs that differ little (the worst path of ``p15`` at placement is inside factor park 3's
controller, which placed well in ``p14``). The figures after the clock tree include the first timing
repair. Sign-off's own timing of ``p15`` and the flat timing across both levels are in the run table
where they were made.

Root gate enables
-----------------

The CI build of commit 3daadb8 (``ci-3daa``, the first with the scan inputs timed in layout) ended at
-23.9 ps. Its only two setup misses were the gating checks of the root clock gates of tiles 7 and 0:

::

  u_reset.core_gate_force/CLK    713.9   (spine register, at the tiles' mean arrival)
  .../QN, 5 buffers and a NAND   943.8   ENA of g_tile[7].u_tile_gate.u_cell
  gate CLK                      1004.7   (the gate stands about 420 ps ahead of the spine's registers)
  required                       919.9   slack -23.9

A root gate is clocked by the top's tree ahead of the tile's own tree, so its enable has about 200 ps
after the launching register's clock. One force register at the centre could not reach eight gates
across the die in that time. Commit 9fbd7b2 gives each tile's gate a copy of the force register, loaded
from the same next value and so equal to it in every cycle, and the gate's enable is that copy OR the
tile's own enable register. The hold miss of ``ci-3daa`` (-1.1 ps on ``scan_in[57]`` into tile 7 at
FF, after the post-route round had mended it to the estimate) did not return in ``p16``.
``p16`` ran commit 9fbd7b2 on 6 threads and needed the post-route round, which took setup from
-11.7 to +5.9 ps.
