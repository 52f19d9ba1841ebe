Tile port flops at the spine edge
=================================

The tile's last misses after routing were on its ports. In the run of commit
f57e970 (``t11``) the worst setup path went from the input ``park_wr_data[0]``
through a hold buffer and a port buffer driving 18.5 fF of wire into its pin
flop, 36 ps and 63 ps, and missed by 3.0 ps. The pin flops stood where their
loads pulled them, up to 100 um from the edge, and the input budget of 497 ps
with a minimum of 0 ps made the flow add a hold buffer in front of nearly every
input flop::

    497.00  755.00 ^ input external delay
     36.01  794.14 ^ hold14697/Y (BUFx4_ASAP7_75t_R)
     63.19  857.33 ^ input6816/Y (BUFx4_ASAP7_75t_R)
     12.68  870.02 ^ park_wr_data_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Two changes followed (commit b416911). Every flop that takes an input port or
drives an output port, through at most one buffer or inverter, is kept in an
8 um band along the spine edge by an inclusive region, 627 flops in all. The
shortest path into a tile still starts at a spine port flop, whose clock to
output is 23 ps at FF for SDFHx1 in SLVT, so the minimum input delay is now
20 ps, in the SDC and in the sign-off configuration alike. The post-route round
also runs only when the extracted timing misses. On the clean route of the new
floorplan it had turned +14.8 ps into -11.0 ps, since its repair works on the
router's estimates rather than the extraction.

=======================  =====================  =====================
Stage (slow / fast)      f57e970, ``t11``       b416911, ``t12``
=======================  =====================  =====================
floorplan, setup / hold  -35.8 / -10.1 ps       -35.8 / +9.9 ps
placement                -46.1 / +1.5 ps        -23.1 / +8.7 ps
clock tree               +10.0 / +1.1 ps        +13.7 / +5.1 ps
routing, extracted       +5.0 / -5.2 ps         +14.8 / +6.0 ps
final                    -3.0 / -4.4 ps         +14.8 / +6.0 ps
router markers           0                      0
=======================  =====================  =====================

The figures are the flow's own, with 4 threads for ``t12`` and 8 for ``t11``.
Sign-off's slack and electrical checks (``signoff run --only
slack,clocks,electrical``) passed on ``t12``: 30 of 30 slack items and 13 of 13
electrical items. Its clock check had not finished when this was written. The
tile's clock insertion spans 134 to 285 ps, which is inside the 300 ps that the
plan gives the tile but is 151 ps of skew on its own. That is open against the
block's 120 ps.
