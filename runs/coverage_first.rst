Line and branch coverage
========================

The sign-off command's coverage check was run at each level on the sources of commit 3daadb8, with no
exclusion: ``signoff run signoff/sse_top.toml --only coverage`` (run ``cov-top``, 143 s) and the same for
``signoff/sse_tile.toml`` (run ``cov-tile``, 115 s). All runs of the testbench count together.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Points left out by the check
   * - ``sse_top``
     - 99.52% (2,483 of 2,495)
     - 99.23% (1,159 of 1,168)
     - 49, in constant functions or code that parameters switch off
   * - ``sse_tile``
     - 99.52% (824 of 828)
     - 99.49% (390 of 392)
     - 39, the same kinds

The bar is 90% of lines and of branches. The branches not reached, from the check's ``uncovered.txt``:

::

  rtl/sse_sched.sv:204          if     a solve of the last range cell (29) ends; the runs solve lower cells
  rtl/sse_sched.sv:211          case   default arm of the state register, no state code reaches it
  rtl/sse_sched_readout.sv:80   else   result header held because the FIFO is full or a vector is pending
  rtl/sse_sched_solve.sv:131    else   the same hold in the solve's value header
  rtl/sse_sched_solve.sv:141    else   the vector store not yet drained when the values end
  rtl/sse_sched_solve.sv:206    elsif  a loaded factor whose squared norm is zero
  rtl/sse_tile_column.sv:146    if     the diagonal taken from engine 1 in the column select
  rtl/sse_tile_jacobi.sv:521    case   default arm of the angle word select, no phase reaches it
  rtl/sse_vstore_steps.sv:54    elsif  a new step command in the cycle of a last read with one held

None of them was given an exclusion, since both bars are met without one. CI runs the check at both levels.
