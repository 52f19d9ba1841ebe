Rounding of the CORDIC arithmetic and the exponent's top end
============================================================

Two defects of the RTL, present at every engine count, were seen at the ports and repaired together
(commits e473173 and 3da0674).

Solve hang at exponent 5
------------------------

A factor whose parts all have a bit length of 15 needs the norm exponent e = 5. The solve scheduler
held the bound 2^(29 + 2e) in 39 bits, so the step from e = 4 (2^37) to e = 5 gave 2^39, which is 0
in 39 bits. ``total > threshold`` then stayed true, the exponent search never ended, and the block
stopped answering with both banks full and no error in the status. The threshold is now 40 bits wide.
The scheduler's solve bench has a run in which every part has bit length 15 (``+loud``), so each
solved cell must come out at e = 5:

.. code-block:: text

   39-bit threshold:  ERROR: results stopped at dwell 0 cell 0 word 0 ... ERROR: 0 solves ... FAIL 2 errors
   40-bit threshold:  PASS (qr 2 runs, solve 3 runs, engines 1 run)

The other widths of the norm path were read against both ends of e (-13 and 5) and the largest norm
(272 parts of bit length 15): the park controllers' 36-bit sums, the 39-bit total, the 17-bit rounded
load, the signed 5-bit value shift of e + 4 and the magnitudes shifted left by up to 9 into 32 bits. The
loud run exercises the top end. A later run, ``+quiet`` (commit 107a80f, run ``un-quiet``), leaves two unit
parts in even cells and three in odd ones, so the search ends at -13 and -12 and the load shifts each
part left by 13. The bench passes, and a search that stops only below the threshold fails that run
alone::

  ERROR cycle 5658: tile 0 entry 0 loaded 00001000, expected 00002000
  ERROR cycle 21477: dwell 0 cell 0 word 0 is 0000140800000000 last 0, expected 0000130800000000

Bias of the QR arithmetic
-------------------------

Every micro-rotation term was floored (an arithmetic shift), and so were the eight terms of the gain
compensation. A floor is biased by half a unit of the last place, always the same way, and a QR update
adds these biases to an entry once a snapshot. The factor therefore grew with the dwell: one sample of
100 followed by 31 zero snapshots read 112. Since an entry of a long dwell grows by only about one unit
a snapshot, even a small bias per update adds up. The model with its terms rounded half up still gave
5.8 percent at 255 banks, and a trace of the error of R against a double-precision QR showed the
remainder to be the ties: rounded up, they bias the off-diagonal entries of every update.

The repair, in the model and the RTL together:

* micro-rotation terms round to nearest with ties to even;
* a stage's second micro-rotation takes its terms from the stage's inputs, each rounded on its own,
  and its vectoring direction keeps the sign of y1 with its term floored;
* each compensation term rounds half up, and the final rounding breaks ties on the pass output's last
  bit;
* the boundary's new entry rounds 2/64 of an entry higher. A single boundary operation at an entry
  of 4,500 and x of rms 100 reads 0.030 of an entry low on average without this offset, because the x
  increments of the last micro-rotations fall below half a unit and round to zero; with the offset
  it reads 0.004 low (0.025 low at an entry of 18,000). These figures come from 4,000 random operations
  on the model, by a script that is not kept.

The first RTL of the rounding rounded the second micro-rotation's terms from x1 and y1, which needs
the low bits of the first micro-rotation's sum before the carries of the second. Its trial synthesis
of the three-engine tile had 105,945 cells, above sign-off's size bar of 105,000, and a stage path of
-90 ps by the estimate, so the second micro-rotation was changed to take its terms from the inputs.

.. list-table:: Singular values against a double-precision SVD, error of any value over the largest
   (``python3 -m model.accuracy``)
   :header-rows: 1
   :widths: 40 20 20

   * - Data (banks, input shift)
     - Floored terms
     - Rounded terms
   * - Two targets, noise 1000 (1, 2)
     - 1.9e-3
     - 6.1e-4
   * - Two targets, noise 1000 (32, 5)
     - 2.1e-2
     - 7.2e-4
   * - Three targets, noise 2000 (3, 3)
     - 2.8e-3
     - 4.5e-4
   * - Full-scale noise (3, 3)
     - 5.8e-3
     - 2.0e-3
   * - Noise of rms 100 (3, 0)
     - 1.6e-2
     - 3.1e-3
   * - Noise of rms 100 (32, 0)
     - 5.7e-2
     - 4.4e-3
   * - Noise of rms 100 (255, 0)
     - 3.5e-1
     - 3.6e-3

.. list-table:: Trial synthesis of the tile (before any repair, wires by fan-out)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile
     - Cells
     - Internal paths by the estimate
     - Worst slack, ideal clocks
   * - Three engines, floored terms (syn-e3-base)
     - 101,308
     - +0.2 ps
     - -56 ps
   * - Three engines, second terms from x1 (first RTL)
     - 105,945
     - -90.6 ps
     - -178.9 ps
   * - Three engines, second terms from the inputs
     - 100,283
     - +0.9 ps
     - -109.1 ps
   * - Two engines, second terms from the inputs
     - 79,873
     - +1.8 ps
     - -101.9 ps

The worst slack with ideal clocks starts at the vectoring engine's first-direction register of the
phase pass, whose fan-out of 35 is buffered only in layout.

Tests
-----

``make engine-zero`` runs the engine bench on the boundary operation of a zero snapshot for every
entry from 1 to 32767, with exact expected entries typed into the generator (26 entries move by one,
listed there). The floored arithmetic fails 39,569 of its 65,510 checks, and the rounded one passes
every check. A comparison with the model alone passed before the repair, since the model shared the
bias. The engine bench on the model's vectors passes 3,854 of 3,854 checks, and the saturation limits
were recomputed (``ENTRY_LOW`` is now -215841).

Not covered: a zero snapshot is exact only for the factor's boundary entries of a single row, and the
26 entries listed move by one. A factor with a very small diagonal entry (of a few units) and large
entries in its row can change by more under a zero snapshot, since the angle of a vectoring of a few
units is coarse. No testbench run holds a dwell of more than 4 banks, so the figures at 32 and 255
banks come from the model alone.
