Arithmetic
==========

Every rotation in the engine, in the QR update and in the Jacobi pass, is
done by the same pipelined CORDIC engine ``sse_engine``. An engine takes one
operation a cycle and runs it through two passes of 16 micro-rotations, two
micro-rotations a cycle: a phase pass on a complex value and an angle pass on
one or two real pairs. Each pass ends with a gain compensation. The Python
model in ``model/`` is bit-true to the RTL, and the rules below are the ones it
implements.

Number formats
--------------

All values are two's complement. A complex value is packed with the imaginary
part in the upper half.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Quantity
     - Bits
     - Meaning
   * - Sample
     - 16 + 16
     - I and Q from the channelizer, {Q[31:16], I[15:0]}
   * - Shifted sample v
     - 16
     - sample >>> s, with the dwell's input shift s (0 to 7)
   * - Datapath value x
     - 20 + 20
     - v << 2, so 2 fraction bits, {Im[39:20], Re[19:0]}
   * - Factor entry
     - 16 + 16
     - integer units of v, {Q[31:16], I[15:0]}, within [-32767, 32767]
   * - CORDIC register
     - 22
     - two bits above the datapath, never overflows (see below)
   * - Direction word
     - 33
     - {q[32], p[31:16], a[15:0]}, bit i of p or a drives micro-rotation i
   * - Angle
     - 20
     - binary angle, 2^19 = pi, wraps modulo 2 pi
   * - Magnitude of a Jacobi vectoring
     - 20
     - 4 fraction bits on the scale of v
   * - V entry
     - 16 + 16
     - {Q, I}, 2^14 = 1.0
   * - Singular value
     - 32
     - unsigned, 8 fraction bits on the scale of v

An entry enters the datapath as entry << 2. The Jacobi operations J_ROTATE
and J_VECTOR shift their inputs left by 2 more, so that they work with 4
fraction bits, and round back to entries on the way out.

CORDIC passes
-------------

Micro-rotation i (0 to 15) with direction d = +1 or -1 computes::

   x' = x - d * rnd(y, i)
   y' = y + d * rnd(x, i)

where rnd(v, i) is v / 2^i rounded to nearest with ties to even (v itself for
i = 0). A floor would bias every term by half a unit of the last place in the
same direction, and a QR update adds such biases to an entry once a snapshot,
so the error would grow with the dwell. Bit i of a direction word is 1 when
d = +1. The three ways of choosing d are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Direction of micro-rotation i
   * - Rotation
     - given by bit i of the direction word
   * - Vectoring
     - +1 if y < 0, else -1, which drives y to zero
   * - Angle drive
     - +1 if the angle register z >= 0, else -1 (converts an angle into bits)

A pipeline stage does micro-rotations s and s + 1 (s even) in one cycle, as
one sum of four words. The second one therefore takes its terms from the
stage's inputs (x, y), each rounded on its own, and not from the first one's
results (x1, y1)::

   x2 = x1 - d2 * (rnd(y, s + 1) + d1 * rnd(x, 2s + 1))
   y2 = y1 + d2 * (rnd(x, s + 1) - d1 * rnd(y, 2s + 1))

with rnd(v, i) = 0 for i of 22 or more. In vectoring, d2 follows the sign of
y + d1 * (x >>> s), that is y1 with its term floored, so that the
direction does not wait for the rounding.

Complex vectoring first applies the quadrant step: when x < 0, both parts are
negated and q = 1. A rotation with q = 1 negates both parts before the
micro-rotations. A direction word therefore turns a value by
q * pi + sum(d_i * atan(2^-i)).

In the vectoring engine an angle register runs beside the phase pass and, in
Jacobi operations, beside the angle pass. For every micro-rotation it computes
z' = z - d * ATAN[i], with ATAN[i] = round(atan(2^-i) / pi * 2^19), that is
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
10 and 5, modulo 2^20. While vectoring it accumulates the angle of the input;
in angle drive it produces the bits, which leave z within 5 units of zero.

The largest magnitude that enters a pass is 1.12 * 2^20 (the sum and
difference operations), and the gain of 16 micro-rotations is
K = 1.6467602579, so no value passes 1.85 * 2^20 and a register of 22 bits
never overflows. The model checks this bound on every micro-rotation.

Gain compensation
-----------------

Each output coordinate of a pass is multiplied by::

   C = 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16 - 2^-20
     = 0.6072530746

which is 1/K to within 2.3 * 10^-7 relative. The value is shifted left by 4
guard bits first, each of the eight terms is shifted and rounded half up, and
the terms are added to a sum S. With k the bits that the result drops and v
the pass output, the result is::

   (S + 2^(k-1) - 1 + v[0] + b) >>> k

so a tie of S goes up when v is odd and down when it is even, which keeps the
rounding unbiased. b is 2 for the boundary operation's new entry and 0
otherwise. Vectoring loses about 1/32 of an entry of that magnitude on
average, because the x increments of the last micro-rotations fall below half
a unit and round to zero, and b restores it. All of this is added in one
adder, and the result is then saturated:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Result
     - k
     - Saturation (sets the flag)
   * - 20-bit value
     - 4
     - [-(2^19 - 1), 2^19 - 1]
   * - Entry, 2 fraction bits
     - 6
     - [-32767, 32767]
   * - Entry, 4 fraction bits (J_ROTATE)
     - 8
     - [-32767, 32767]

Saturation is applied only at the end of a pass.

QR operations
-------------

The boundary operation of cell (k,k) takes x_k and the real entry r_kk:

1. Phase pass: quadrant step and vectoring on x_k, giving q and the phase
   bits p. m is the compensated real result, a 20-bit value.
2. Angle pass: vectoring on (r_kk << 2, m), giving the angle bits a. The new
   entry is the compensated first coordinate, rounded to an entry.

The direction word {q, p, a} goes out on the broadcast lanes. The internal
operation of cell (k,j) takes x_j, r_kj and the row's word:

1. Phase pass: negate x_j if q, rotate by p, compensate both parts (x~).
2. Angle pass: rotate (Re r_kj << 2, Re x~) and (Im r_kj << 2, Im x~) by a,
   compensate all four. The first coordinates, rounded to entries, are the
   new r_kj; the second coordinates, saturated to 20 bits, are x_j for row k+1.

The saturation flag of an operation is the OR of every saturation above: the
phase result, the new entry and, in the internal operation, x for the next row.

Engine operations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Op
     - Name
     - Function
   * - 0
     - QR_BOUNDARY
     - boundary operation, gives the direction word
   * - 1
     - QR_INTERNAL
     - internal operation
   * - 2
     - J_ROTATE
     - internal operation on two entries (first at the entry input, second
       at the x input), both results rounded to entries
   * - 3
     - J_VECTOR
     - magnitude and angle of an entry (angle including q * pi)
   * - 4
     - J_SUM
     - angle s of (D - A) + jB, without q * pi: s = atan(B / (D - A))
   * - 5
     - J_DIFF
     - angle t of (D + A) + jB: t = atan(B / (D + A))
   * - 6
     - J_ANGLE_LEFT
     - direction word with phase arg1 - arg2 and angle (s + t + pi) / 2
   * - 7
     - J_ANGLE_RIGHT
     - direction word with phase arg1 - arg2 and angle (s - t + pi) / 2

Ops 1 and 2 run on every engine, the others only on the tile's vectoring
engine. In ops 6 and 7 the phase difference is split into q and a remainder
within [-pi/2, pi/2) by toggling bit 19 when bits 19 and 18 differ, and the half
angle is the 20-bit sum shifted right by one, which lies within
[-pi/2, pi/2). Both are converted to bits by angle drive.

.. list-table:: Latencies, in cycles after the issue cycle
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Factor entry presented
     - 10
   * - Angle word (ops 3, 4, 5)
     - 11
   * - Direction word (ops 0, 6, 7)
     - 19
   * - New entry, x, saturation flag (ops 0, 1, 2)
     - 20

The factor recurrence, from the entry input to the new entry, is 10 cycles.

.. list-table:: Pipeline of ``sse_engine``
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - 0
     - inputs registered, op decoded into pass modes
   * - 1
     - operand sum of J_SUM and J_DIFF, quadrant step or q negation, angle
       targets of ops 6 and 7
   * - 2 to 9
     - phase pass, micro-rotations 2n - 4 and 2n - 3 in cycle n
   * - 10
     - phase compensation, factor entry taken, angle word registered
   * - 11 to 18
     - angle pass, micro-rotations 2n - 22 and 2n - 21 in cycle n
   * - 19
     - compensation, rounding and saturation of the results

In vectoring the second micro-rotation of a cycle is computed for both
directions, and the sign of the first one's y, with its term floored, selects
the result. Each pair of
direction bits is carried only as far as its micro-rotations, and in the
vectoring engine the bits it makes are carried on to the direction word.

Jacobi pass
-----------

The pass runs 8 sweeps of 16 steps on the triangular factor, with no
convergence test. Step n works on the pairs (i, i+1) with i even when n is
even and i odd when n is odd. With a = R[i][i], b = R[i][i+1] and
d = R[i+1][i+1], a step does for every pair:

1. J_VECTOR on a, b and d: magnitudes A, B, D and angles arg a, arg b, arg d.
2. J_SUM and J_DIFF on (A, B, D): angles s and t.
3. J_ANGLE_LEFT with (arg1, arg2) = (arg b, arg d) and J_ANGLE_RIGHT with
   (arg1, arg2) = (arg a, arg b): the left and right direction words.
4. Left rotations: J_ROTATE with the left word on (R[i][j], R[i+1][j]) for
   every column j >= i, with 0 as the second entry of column i. The second
   result of column i is held for step 5.
5. Right rotations, after every left rotation of the entries concerned:
   J_ROTATE with the right word on (R[k][i], R[k][i+1]) for every row
   k <= i+1, with the held value as the first entry of row i+1, whose first
   result is dropped. V takes the same right rotation on (V[k][i], V[k][i+1])
   for k = 0 to 15.

The phase parts remove arg d - arg b from row i+1 and add arg a - arg b to
column i+1. The block is then e^(j arg a) times the real triangle
[[A, B], [0, D]], and the real rotations diagonalize it: the left angle is
(s + t)/2 and the right angle (s - t)/2 in the natural solution. Both get
pi/2 added, which exchanges the two diagonal values, so the pair's indices
swap and every pair of indices meets once a sweep while R stays upper
triangular. A rotation by an angle outside [-pi/2, pi/2) is replaced by the
same rotation less pi, which only changes the sign of two rows or two columns.
The common phase e^(j arg a) stays in R and in V, where it is a free phase of a
singular vector, so the diagonal ends complex. Values and vectors stay in
place: the final column order is the physical one.

V starts as the identity (16384 on the diagonal). The singular values are
computed after the last step with J_VECTOR on every diagonal entry.

Norm scaling
------------

One strong target on all 16 channels puts row 0 of R near 20,000, and the
Jacobi pass gathers it into one diagonal entry of about 80,000, past a 16-bit
entry. The factor is therefore scaled by a power of two when it is loaded for
a solve. For every part c (I and Q of the 136 entries) let L(c) be the bit
length of the magnitude of c. Then::

   P = sum over c /= 0 of 2^(2 L(c))

bounds the squared Frobenius norm from above, by at most a factor of 4. The
exponent e is 0 when P = 0, and otherwise the smallest e >= -13 with
P <= 2^(29 + 2e), so e lies within -13 to 5. Each part is loaded as
(c + 2^(e-1)) >>> e when e > 0, as c when e = 0 and as c << -e when e < 0. The
Frobenius norm of the loaded factor is then below 2^14.5, and since rotations
keep the norm, no entry can pass 32767 during the solve. Weak cells are scaled
up, which keeps their precision. Factor readout sends the factor unscaled.

Singular values
---------------

With m_k the J_VECTOR magnitude of the final R[k][k] (4 fraction bits) and
f = e + 4, the singular value is m_k << f when f >= 0, and
(m_k + 2^(-f-1)) >> -f otherwise. That is the singular value of the dwell's
data matrix of shifted samples v, with 8 fraction bits.

Accuracy
--------

``python3 -m model.accuracy`` runs the bit-true model on single cells and
compares with the singular value decomposition in double precision of the
same shifted samples. Errors are given relative to the largest singular value
of the reference. The subspace angle is the largest principal angle between
the model's and the reference's singular vectors of the targets, and V
orthogonality is the largest element of the magnitude of V^H V - I.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 14 14 14 8

   * - Data (banks, shift)
     - e
     - Largest value, relative error
     - Any value, error / largest
     - QR alone, error / largest
     - Subspace angle (degrees)
     - V orthogonality
   * - Two targets, noise 1000 (1, 2)
     - 1
     - 2.3e-4
     - 6.1e-4
     - 3.2e-5
     - 0.068
     - 5.7e-4
   * - Two targets, noise 1000 (32, 5)
     - 1
     - 2.1e-5
     - 7.2e-4
     - 4.3e-4
     - 0.16
     - 9.2e-4
   * - Strong target at 30,000 (1, 2)
     - 3
     - 2.7e-5
     - 3.4e-4
     - 3.2e-5
     - 0.048
     - 7.3e-4
   * - Three targets, noise 2000 (3, 3)
     - 2
     - 1.9e-4
     - 4.5e-4
     - 6.6e-5
     - 0.24
     - 6.7e-4
   * - Full-scale noise (3, 3)
     - 3
     - 7.6e-5
     - 2.0e-3
     - 8.4e-5
     - none
     - 9.4e-4
   * - Weak target at 300, noise 40 (2, 0)
     - -1
     - 7.2e-5
     - 4.8e-4
     - 3.4e-4
     - 0.093
     - 8.5e-4
   * - Noise of rms 100 (3, 0)
     - -2
     - 1.4e-4
     - 3.1e-3
     - 1.5e-3
     - none
     - 9.5e-4
   * - Noise of rms 100 (32, 0)
     - 0
     - 2.2e-3
     - 4.4e-3
     - 3.5e-3
     - none
     - 8.8e-4
   * - Noise of rms 100 (255, 0)
     - 1
     - 2.2e-3
     - 3.6e-3
     - 3.2e-3
     - none
     - 1.3e-3

The noise of amplitude 1000, 2000 and 173 is uniform, so the last has an rms
of 100. The largest errors are those of weak data at input shift 0, where an
entry of a long dwell grows by about one unit a snapshot, so the rounding of
each update counts most. Every rounding is to nearest without bias, so these
errors stay between 0.3 and 0.5 percent of the largest value from 3 to 255
banks. Without the norm scaling, the strong target saturates and its singular
value comes out 61 percent low, with a subspace angle of 16 degrees.

Model and vectors
-----------------

The model is the package ``model`` and runs from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 -m model.gen_cases [NAME ...]``
     - testbench vectors in ``tests/cases/NAME/`` for the scenarios in
       ``tests/cases/scenarios.json``
   * - ``python3 -m model.engine_vectors``
     - vectors of the engine's unit testbench, ``tests/unit/engine/vectors.hex``
   * - ``python3 -m model.engine_vectors --zero-snapshot --output FILE``
     - boundary operations of a zero snapshot on every diagonal entry, with
       exact expected entries
   * - ``python3 -m model.accuracy``
     - the accuracy figures above
