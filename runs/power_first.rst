First power measurement
=======================

Kiskadee-SSE was measured on the final netlists and layouts of a clean-clone build of commit f57e970,
at the typical corner, with the activity of the testbench's ``idle``, ``quarter`` and ``workload`` runs
over the windows that those runs print. Both budgets of the specification (Power and IR drop) are met
by a wide margin, and no SRAM is enabled while the block is idle.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - Source
   * - Netlists
     - ``build/sse_top/final.v`` and ``build/sse_tile/final.v``, the tile netlist standing for all eight
       copies ``u_tile0`` to ``u_tile7``
   * - Layouts
     - ``6_final.odb`` of both levels; no ``final.spef`` had been written, so the parasitics were
       extracted in the power session with the platform's rules (the script now stops without the
       flow's ``final.spef``, which the flow writes at both levels since)
   * - Activity
     - the three runs on both netlists together, with the kit's cell models and the testbench's SRAM
       models, at the 0.709 ns clock of design.json
   * - Windows
     - the ``FIGURE`` start and end lines of the RTL runs; each netlist run printed the same window
   * - Views
     - typical Liberty of the RVT, LVT and SLVT cells
   * - SRAM power
     - 8 mW for an enabled 256x256 macro, 3 mW for another enabled macro, a tenth of that when disabled

Method
------

The netlist runs are zero-delay simulations of every cell of the top and of the eight tiles, so clock
gating, the stopped tile clocks and the SRAM enables are simulated, and only glitches are missing. Each
run writes two SAIF files that open 10 ns before the window, one closing at its start and one at its end.
The window is their difference, because the simulator counts one toggle for every bit that is high when a
file opens. Every pin of both levels took its activity from the simulation (405,693 pins at the top,
392,593 in each tile).

Power is reported by the layout tool in one session a level. The top session prices the top's cells, and
the tile session reads each copy's activity under its own scope. The standard-cell figures are the
sequential, combinational and clock groups. The top's macro group, which holds the Liberty power of the
SRAM and tile views, is left out, and the SRAMs are counted from the specification's figures instead,
weighted by the share of the window in which each macro's ``ce_in`` is high. All figures that include
SRAM power are estimates.

The clocks are defined again as virtual clocks of the same periods after the constraints are read. Left
as they are, the layout tool gives the pins between a clock port and the first clock gate the clock's
activity and ignores the simulated one, and a tile whose root gate in the spine is closed is then
priced as if its clock ran. Because of this redefinition, the clock group reads zero, and the clock trees
are counted under the other groups.

.. list-table:: Effect of the clock definition, standard cells in mW
   :header-rows: 1
   :widths: 20 20 30 30

   * - Window
     - Part
     - Constraint clocks
     - Virtual clocks
   * - idle
     - ``u_tile0``
     - 2.35
     - 0.25
   * - idle
     - top
     - 4.54
     - 4.54
   * - quarter
     - ``u_tile0``
     - 19.05
     - 17.79
   * - workload
     - ``u_tile0``
     - 58.92
     - 58.92
   * - workload
     - top
     - 39.24
     - 39.24

The two agree wherever the clock runs, and the clock trees cost 7.7 mW in each tile and 11.0 mW at the
top at full load.

Results
-------

.. list-table:: Power at the typical corner, in mW
   :header-rows: 1
   :widths: 16 22 10 10 12 12 10 8

   * - Run
     - Window (ns)
     - Top cells
     - Tile cells
     - All cells
     - SRAMs (est.)
     - Total (est.)
     - Share
   * - ``idle``
     - 110.2 to 1528.2
     - 4.54
     - 2.04
     - 6.58
     - 6.20
     - 12.78
     - 1.3%
   * - ``quarter``
     - 9386.1 to 15511.9
     - 15.85
     - 140.66
     - 156.50
     - 8.69
     - 165.19
     - 30.5%
   * - ``workload``
     - 3698.5 to 5229.9
     - 39.24
     - 473.29
     - 512.53
     - 16.15
     - 528.68
     - 100%

The share is the run's standard-cell power over that of full load, against the budgets of 15% (idle)
and 40% (quarter). At idle the tile clocks are stopped for the whole window, and each tile draws
0.25 mW, nearly all of it leakage. The tiles are within 1% of each other in every window.

.. list-table:: Share of the window with ``ce_in`` high
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - idle
     - quarter
     - workload
   * - park, ``g_park[0]`` to ``g_park[7]``
     - 0
     - 6.6% to 8.9%
     - 26.4% to 36.1%
   * - snapshot buffer, bank 0
     - 0
     - 1.2%
     - 3.7% to 3.8%
   * - snapshot buffer, bank 1
     - 0
     - 4.5%
     - 18.5%
   * - vector store
     - 0
     - 0
     - 0

The specification counts all twelve buffer and park macros as enabled at full load (56.6 mW). In the
measured window they are enabled for a quarter of the cycles or less, which gives 16.1 mW.

Lines from the reports:

::

  [INFO RCX-0045] Extract 110203 nets, 1884636 pieces of metal, 0 ccs
  saif        405693
  unannotated     0
  POWER window opened 3688.573 start 3698.676 end 5229.939 ns
  power_idle_ratio_pct 1.284
  power_quarter_ratio_pct 30.536
  power_idle_srams_enabled 0

Running it
----------

``make power`` runs the chain on the build outputs in ``build/`` (``POWER_FROM``) and writes to
``build/power`` (``POWER_DIR``). On three threads it took 35 minutes, most of it in the netlist run of
the workload, which goes on to the end of the run so that its ``BENCH PASS`` is checked. ``make
power-bad`` feeds each check a bad input and passes only if every one fails. The check reads the
budget keys ``power-idle``, ``power-quarter`` and ``power-idle-sram`` from ``signoff/pending``. A
missing or unreadable report, or a part with activity on fewer than 95% of its pins, always fails.

Not checked
-----------

The testbench and RTL of the working tree at the time were used for the windows and the netlist runs.
Their idle, quarter and workload runs are those of the commit, and each netlist run measured the same
window as its RTL run. Glitch power is not counted. An SRAM whose ``ce_in`` is high while its clock is
gated would be counted as enabled. The harness's failure on a run that ends inside its window was not
seen on a real run. The sign-off's own full-load figure was not compared, since it takes its window
from its own settings.

Second measurement
------------------

``make power`` (3 threads, about 40 minutes beside other runs) on the build ``p17`` of commit 0d7700f,
with the flow's ``final.spef`` of both levels, gave:

.. list-table:: Power at the typical corner, in mW, run ``pw-p17``
   :header-rows: 1
   :widths: 16 12 12 12 14 14 10

   * - Run
     - Top cells
     - Tile cells
     - All cells
     - SRAMs (est.)
     - Total (est.)
     - Share
   * - ``idle``
     - 13.19
     - 2.12
     - 15.32
     - 6.20
     - 21.52
     - 3.0%
   * - ``quarter``
     - 22.22
     - 137.86
     - 160.08
     - 8.69
     - 168.76
     - 31.7%
   * - ``workload``
     - 41.45
     - 463.26
     - 504.71
     - 16.15
     - 520.86
     - 100%

No SRAM is enabled in the idle window (``power_idle_srams_enabled 0``), and every pin of both levels
took its activity from the simulation (100%). The budgets of 15% (idle) and 40% (quarter) are met. The
top's idle power rose from 4.54 to 13.19 mW against the first measurement, which was made on the layout
of f57e970 before the port bands, the per-port reset synchronizers, the root-gate copies and the 10 ps
hold margin; the rise was not traced further.

Third measurement
-----------------

``make power`` (4 threads, 36 minutes beside other runs) on build ``p23`` of commit 105dd11, the layout
of the top's sign-off run ``so-top3``, with the tile of ``so-tile3``. The full-load window is the
workload's steady state, 3,698.5 to 5,229.9 ns, the window that sign-off now prices.

.. list-table:: Power at the typical corner, in mW, run ``pw-p23``
   :header-rows: 1
   :widths: 16 12 12 12 14 14 10

   * - Run
     - Top cells
     - Tile cells
     - All cells
     - SRAMs (est.)
     - Total (est.)
     - Share
   * - ``idle``
     - 13.70
     - 2.12
     - 15.82
     - 6.20
     - 22.02
     - 3.1%
   * - ``quarter``
     - 23.08
     - 137.86
     - 160.94
     - 8.69
     - 169.62
     - 31.8%
   * - ``workload``
     - 43.15
     - 463.26
     - 506.41
     - 16.15
     - 522.56
     - 100%

The tiles are unchanged, and the top's cells draw 1.7 mW more at full load than in ``pw-p17``, for the
denser clock tree (about 4,400 more leaf buffers) and the added port and slew buffers. No SRAM is enabled
in the idle window, and every pin took its activity from the simulation. The SRAM column weighs each
macro's figure by the share of the window in which it is enabled (16.15 mW at full load). Sign-off's
power check instead takes the twelve buffer and park macros as enabled throughout and the vector store
as disabled (56.6 mW), as its limits state. Neither figure includes glitches, and the SRAM figures are
estimates that rest on the stated values, since the SRAM views are typical-only models.

Release measurement
-------------------

``make power`` as a step of ``make signoff`` on a clean checkout of commit 6f73a88 (build ``p27``, 8
threads, beside the tile's sign-off run), run ``pw-p27``. The windows are those of ``pw-p23``.

.. list-table:: Power at the typical corner, in mW, run ``pw-p27``
   :header-rows: 1
   :widths: 16 12 12 12 14 14 10

   * - Run
     - Top cells
     - Tile cells
     - All cells
     - SRAMs (est.)
     - Total (est.)
     - Share
   * - ``idle``
     - 13.39
     - 2.12
     - 15.51
     - 6.20
     - 21.71
     - 3.1%
   * - ``quarter``
     - 22.84
     - 137.86
     - 160.70
     - 8.69
     - 169.39
     - 31.8%
   * - ``workload``
     - 42.12
     - 463.26
     - 505.38
     - 16.15
     - 521.53
     - 100%

The check passed: no SRAM is enabled in the idle window, every pin of both levels took its activity from
the simulation, and both budgets are met. The top's cells draw 1.0 mW less at full load than in
``pw-p23``, after the M7 grid and the later clock and repair changes; the tiles are unchanged.
