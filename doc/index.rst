Kiskadee-SSE documents
======================

Kiskadee-SSE is the square-root subspace engine of a radar angle coprocessor,
built in ASAP7 for a 1.41 GHz core clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <spec.rst>`__
     - function, data flow, schedules, number formats, resets, clocking,
       floorplan, power, test and verification
   * - `Arithmetic <arithmetic.rst>`__
     - bit-true engine arithmetic of the model and the RTL
   * - `Interface <interface.rst>`__
     - ports of the block and the tile, ring word, handshakes and the outcome
       of concurrent requests
   * - `Integration notes <integration.rst>`__
     - clocks, resets, port budgets, pin sides, power and hand-off views for
       chip integration
   * - `Design review <design_review.rst>`__
     - cases found in the plan, their fixes, the runs that cover them and the
       departures from the plan
