First synthesis of the tile
===========================

The tile RTL of 06:40 (four engines) was synthesized at full size at the slow corner with the LVT, RVT and
SLVT libraries, at 709 ps, with every register kept by name. It came out three times the planned size.

==============  ============  ============================================
Figure          Plan          Synthesis
==============  ============  ============================================
Cells           about 35,000  117,027 (the tile's limit file plans 70,000)
Registers       about 6,700   17,670
Cell area       5,000 um2     15,574 um2, 16,860 um2 with the scan flops
Outline at 68%  99 x 74 um    177 x 132 um
SLVT share      at most 32%   35% at the default leakage price
==============  ============  ============================================

A second synthesis with every engine module kept apart showed where the cells are. The four engines hold
about 80% of them: a rotating engine has 24 CORDIC stages of about 650 cells and 44 flops each, and the
vectoring engine about 31,000 cells. The factor slots hold 8,900 cells and 2,465 flops, the column's
exchange buffers about 4,000 flops.

The synthesis estimate missed the clock by 82 ps. Its latest path ran inside ``sse_engine`` of engine 2,
from ``a_field[11][2]`` to ``angle_pass[1].u_first_pair.y_out[21]``. By ideal clocks the worst endpoint
was ``g_engine[3].u_engine.phase_pass[5].u_stage.y_out[14]`` at -293 ps, where the direction register
``p_field[6][10]`` drives 28 loads through one inverter ahead of two carry chains in series. The log lines
are in ``tools/log_excerpts.rst``.

The SLVT share was brought under the limit by a leakage price on the faster thresholds:

==============  ==========  =====================
Leakage price   SLVT share  Estimated slack
==============  ==========  =====================
0.04 (default)  35.0%       -82 ps
0.07            29.6%       -56 ps (RTL of 06:47)
0.15            11.5%       -133 ps
0.40            4.0%        -118 ps
==============  ==========  =====================

The synthesis script now sets 0.07. The size was reported to the block's owners for a decision between
smaller engines and fewer of them. Not checked here: the share after layout repair, which may swap cells
to SLVT.
