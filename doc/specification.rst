Swale-DOA specification
=======================

Swale-DOA estimates the direction cosines of up to four closely spaced targets
in one flagged range-Doppler cell. Its input is a single snapshot of 40 complex
samples taken along a uniform line of virtual elements at half-wavelength
spacing, so that a target at direction cosine u contributes
``a exp(j pi u n)`` to sample n. The block forms the Hankel matrix of the
16-element subarrays, makes it real by forward-backward averaging and the
unitary transform, orthogonalizes its columns by one-sided Jacobi rotations,
takes the model order from the singular values and solves the unitary matrix
pencil for the angles. It is built on ASAP7 with eight fakeram7_128x64 SRAMs
and runs at 850 MHz. With two lanes it synthesizes to 122,366 cells.

The port list, packet formats and report fields are given in
`the interface specification <interface.html>`_.


Throughput
----------

The radar processor carries four estimators, which together resolve up to
2,600 detections per frame at 20 frames per second. Each estimator must
therefore finish 13,000 detections per second, which is one detection every
65,385 clk_core cycles at 850 MHz. The design holds a detection at the six-sweep
cap to 64,000 cycles of lane time. A sweep must take at most 10,000 cycles and
the pencil step at most 4,000, but the total is checked on its own, because
the norm-only step and the hand-over come on top of those two limits.

The figure that verification measures is the longest interval, in clk_core
cycles, between the last reports of two consecutive detections while the next
record is always waiting and ``out_ready`` is high. It must not exceed 64,000
at the six-sweep cap.


Units and pipeline
------------------

=================  ===================  ==========  =========================================================
Unit               Module               Clock       Function
=================  ===================  ==========  =========================================================
ingress            ``ingress``          clk_fe      skid buffer, packet-open flag, FIFO write side
FIFO               ``async_fifo``       both        8 entries of 129 bits, Gray pointers
loader             ``loader``           clk_core    FIFO read side, parser, configuration register,
                                                    40-sample buffer, transform and block scaling
working store      ``store``            clk_core    eight banks behind one wrapper, bank arbiter, read select
sweep sequencer    ``sweep_seq``        clk_core    slot manager, pair issue, bank frames, convergence and
                                                    sweep count, norm-only step
rotation lanes     ``lane`` (LANES)     clk_core    norm pass, then rotation of one element pair per cycle
parameter unit     ``param_unit``       clk_core    JACOBI, GIVENS, DIV and SQRT, one request per cycle
pencil unit        ``pencil_unit``      clk_core    model order, least-squares pencil, QR iterations,
                                                    arctangent, reports
egress             ``egress``           clk_core    report FIFO of 8 entries, ``out_*`` handshake
=================  ===================  ==========  =========================================================

The top module is ``swale_doa`` with the parameter ``LANES`` (2 to 4), which is
set to 2. That is the value whose synthesized cell count plus 5,000 comes
nearest to the planned 50,000 (see `Size`_).

A record enters on clk_fe and crosses the FIFO. The loader parses it into its
sample buffer, waits for a free slot, and writes the transformed and scaled
matrix together with a 16 by 16 identity into that slot. The sequencer takes
loaded slots in load order. It runs the sweeps on the lanes, then the
norm-only step, and hands the slot to the pencil unit, which reads the
singular vectors from the store, computes the reports and passes them to the
egress FIFO. The pencil unit runs while the lanes are idle, and the next
detection's rotation starts after ``pn_done``.

Three slots hold the detections in flight, one being loaded, one waiting and
one in rotation or in the pencil step. A slot is released at ``pn_done``, which
follows the acceptance of the detection's last report by the egress FIFO. When
no slot is free, the loader holds its complete record, the FIFO fills and
``in_ready`` falls.

The reports never depend on ``LANES``. The pairs of one step are disjoint, so
the order in which the lanes take them changes no result.


Number formats and rounding
---------------------------

``rnd(x, n)`` is ``x / 2^n`` rounded to nearest with ties away from zero, and
``sat(x, b)`` clamps x to the signed b-bit range. ``isqrt(n)`` is
``floor(sqrt(n))`` exactly. Every division is the floor of the exact quotient of
non-negative integers, with the sign applied afterwards where an operation
says so. ``sgn(0)`` is +1 throughout. The reference model (``model.fixed``)
defines these functions, and the RTL matches the model bit for bit.

===============================  ==============================  ==========================================
Quantity                         Format                          Note
===============================  ==============================  ==========================================
sample I and Q                   signed 16 bits
transform output A               signed 17 bits                  before block scaling
block exponent e                 signed 5 bits, -12 to 4
data element of a column         signed 16 bits                  at most 8,192 in magnitude after loading
V element                        Q2.14, signed 16 bits           1.0 is 16,384
alpha, beta                      unsigned 40 bits                exact sums of squares
gamma                            signed 40 bits                  exact sum of products
rotation c and s                 Q1.16, signed 18 bits           1.0 is 65,536
tangent T in JACOBI              unsigned Q0.16, 0 to 65,536
direction cosine u               Q1.15, signed 16 bits           saturated to -32,768 to 32,767
singular value mantissa          unsigned 16 bits                saturated to 65,535
===============================  ==============================  ==========================================

A rotation forms the two products of each output element, adds them, rounds
once by ``rnd(., 16)`` and saturates to 16 bits. The loader's scaling leaves two
guard bits above the largest data element, which absorb the growth of column
norms under rotation.


Loader transform and scaling
----------------------------

The samples of a record are ``x[n] = I + jQ`` for n = 0 to 39. The subarray
length is 16, which gives 25 snapshots. For snapshot k (0 to 24) and m (0 to 7)
the loader forms ``s = x[k+m] + x[k+15-m]`` and ``d = x[k+m] - x[k+15-m]`` and
writes

::

   A[k][m]      = Re s        A[k][8+m]    = Im d
   A[k+25][m]   = -Im s       A[k+25][8+m] = Re d

A is the transpose of the real matrix ``Q16^H [X, Pi X* Pi] Q50`` of
forward-backward averaging and the unitary transform, 50 by 16. The factors of
sqrt(2) in the two unitary matrices cancel. Its right singular vectors span the
real signal subspace of the 16-element subarray.

Let M be the largest magnitude in A. If M is 0, e is 0. Otherwise
``e = bitlen(M) - 13``, where ``bitlen(1) = 1``. For ``e > 0`` the stored value
is ``rnd(A, e)``, and for ``e <= 0`` it is ``A << -e``. Every stored data element
is then at most 8,192 in magnitude, and e lies between -12 and 4.


Working store
-------------

The store is eight fakeram7_128x64 banks behind the ``store`` wrapper. A bank
returns read data after the clock edge that samples its address. Every column
of a slot takes 17 words of 64 bits, four 16-bit elements to a word, with
element r at bits ``[16r+15:16r]``.

=============  ===============================================================
Word           Contents
=============  ===============================================================
0 to 12        data rows 4w to 4w+3 (rows 50 and 51 are zero)
13 to 16       V rows 4(w-13) to 4(w-13)+3, loaded as the identity
=============  ===============================================================

Column c of slot s, word w, lies in bank ``c mod 8`` at address
``34 s + 17 (c div 8) + w``. The three slots use addresses 0 to 101 of every
bank, and addresses 102 to 127 are reserved as workspace for the pencil unit.
The full map, and each bank's use per frame cycle for every value of
``LANES``, is generated from the model into `the bank map <bank_map.html>`_.

The lanes have fixed cycles on the banks. The pencil unit's read port and the
loader's write port are served only in cycles that no lane uses, the pencil
unit first.


Sweep schedule and bank frames
------------------------------

A sweep visits the 120 column pairs in 15 steps of 8 disjoint pairs, in
round-robin order. The model (``model.schedule``) defines the pair list and,
for every pair, which column is read first. Pair p of a step (p = 0 to 7) goes
to lane ``p mod LANES``, and a lane takes its pairs in increasing p.

Bank accesses run in frames of four cycles. Frame cycle 0 of lane l falls on
global cycles equal to l modulo 4, counted from the start of the step.

===========  =======================================================
Frame cycle  Bank access of the lane
===========  =======================================================
0            read word w of the first column
1            read word w of the second column
2            write back word w-2 of the first column
3            write back word w-2 of the second column
===========  =======================================================

A word, with its bank select, is registered at the lane input in the cycle in
which the bank returns it. Each word is written back exactly 10 cycles after
its read, which meets the 12-cycle limit with two cycles to spare. The rotation
path has at most four register stages after the lane input register, the
write-data register included, and the lane holds the first column's word until
frame cycle 5, while the next word of that column arrives.

Every pair runs these phases:

============================  ===========  ============================================
Phase                         Cycles       Bank use
============================  ===========  ============================================
norm pass, words 0 to 12      52           reads in frame cycles 0 and 1
drain                         4            none
JACOBI request and wait       32           none
rotation pass, words 0 to 16  68           all four frame cycles
============================  ===========  ============================================

A converged pair skips the rotation pass, so it takes 88 cycles instead of
156. Lane l starts its first pair l cycles after the step starts and runs its
pairs back to back. Every phase is a multiple of four cycles, so a lane keeps
its frame phase throughout a step and no two lanes request the parameter unit
in the same cycle. A step ends 12 cycles after the last lane has finished,
for the last write-backs, rounded up to a frame boundary, and the next step
starts there.

=====================  ===================  ====================  =================
``LANES``              Sweep, every pair    Norm-only step        Six sweeps and the
                       rotating                                   norm-only step
=====================  ===================  ====================  =================
2                      9,600                240                   57,840
3                      7,260                184                   43,744
4                      4,920                128                   29,648
=====================  ===================  ====================  =================

With two lanes a step is ``4 (124 + P) + 16`` cycles, which is 640 at the
parameter latency P = 32. The sweep limit of 10,000 cycles would allow P up to
38, and keeping the frame phase limits it to 36. These figures are printed by
``python3 -m model.schedule``, and the testbench compares every detection's
cycle count with the model's.

Read order
~~~~~~~~~~

Within a step, bank b holds exactly two of the active columns, b and b+8. The
access parity of a column is the lane number, plus 1 if the column is read
second, modulo 2. The sequencer reads the columns of every pair in the order
that gives the two columns of every bank opposite parity, so each bank serves
one column in even cycles and the other in odd cycles. No bank is then asked
twice in one cycle, for any ``LANES`` from 2 to 4, any pattern of converged
pairs and any data. Such an order exists because the lane pairs and the bank
pairs are both matchings. With four lanes, six of the fifteen steps have no
split into rounds of distinct banks, so delaying a colliding lane by a frame
would never clear the collision there. The model checks every cycle of every schedule
that it runs, and an assertion on every bank port checks the RTL.

Lane arithmetic
~~~~~~~~~~~~~~~

The norm pass sums ``alpha = sum a_i^2``, ``beta = sum a_j^2`` and
``gamma = sum a_i a_j`` over the 52 data rows, exactly in 40 bits. The lane
then sends a JACOBI request to the parameter unit. Unless the pair has
converged, the rotation pass computes, for all 17 words, data and V rows alike,

::

   a_i' = sat(rnd(c a_i - s a_j, 16), 16)
   a_j' = sat(rnd(s a_i + c a_j, 16), 16)

Stopping rule
~~~~~~~~~~~~~

A detection stops after a sweep in which no pair rotated, or when it reaches
its sweep cap (1 to 6). The sweeps used are the sweeps run. A last norm-only
step then takes the pairs (2k, 2k+1), k = 0 to 7, runs the norm pass only,
without a parameter request, and passes alpha of all 16 columns to the pencil
unit.

A pair whose tangent T is 0 also counts as converged. Such a pair arises when
a column that holds only rounding noise is paired with a large one: the
relative test fails, but the rotation it asks for is below one step of s, so
it would give c = 65,536 and s = 0 and change nothing. Without this rule no
detection stopped before its cap. In the model a clean target at u = 0 or
u = 0.3 (amplitude 8,000) now stops after two sweeps, while a clean target at
u = -0.8 still rotates two or three pairs in every sweep and a noisy record
runs to its cap. The detection timing below assumes the cap.


Rotation parameter unit
-----------------------

The parameter unit is pipelined and accepts one request per cycle from any
requester. Its latency is the same for every operation, so responses never
collide.

=============  ====  =====================================  =================  ========  =====================
Operation      Code  Operands                               Result             Latency   Issue interval
=============  ====  =====================================  =================  ========  =====================
JACOBI         0     alpha, beta (unsigned), gamma          conv, c, s         32        1
GIVENS         1     x, y (signed 24 bits)                  c, s, r            32        1
DIV            2     n, d (unsigned 24 bits)                q                  32        1
SQRT           3     x (unsigned 52 bits)                   r                  32        1
=============  ====  =====================================  =================  ========  =====================

The response is valid exactly 32 cycles after the request was sampled. Lanes
0 to 3 use their lane number as the request id, and the pencil unit uses id 4.
The top ORs the requests, which never meet: lanes differ in frame phase, and
the pencil unit runs only while the lanes are idle.

JACOBI
~~~~~~

The operands are first normalized to 24 significant bits. With
``M = max(alpha, beta, 2 |gamma|)`` and ``sh = bitlen(M) - 24`` (0 when M is 0),
the unit takes ``a' = alpha >> sh``, ``b' = beta >> sh`` and
``g' = sgn(gamma) (|gamma| >> sh)``. A negative sh is a left shift by -sh, so
small sums reach the square root and the divide with the same precision as
large ones. The pair has converged when
``g'^2 2^20 <= a' b'``, which is the test ``gamma^2 <= eps^2 alpha beta`` with
eps = 2^-10. The test is not strict, so a zero column or a zero cross product
always converges and never reaches the divider. The pair also counts as converged when T, below, is 0,
because that rotation is exactly the identity.

The tangent of the rotation angle is formed with one square root and one
divide:

::

   D = b' - a'     G = 2 g'     S = isqrt(D^2 + G^2)
   T = floor(|G| 2^16 / (|D| + S)),  or 0 when |D| + S = 0

so T lies between 0 and 65,536. The cosine comes from a segmented first-order
table of ``1 / sqrt(1 + t^2)`` (Referenced Approximation Technique for a
ROM-Less Sweep Frequency Synthesizer, section 3). The table has 65 points,
``C[k] = round(65536 / sqrt(1 + (k/64)^2))`` for k = 0 to 64. With
``k = T >> 10`` and ``f = T & 1023``, ``c = C[k] - rnd((C[k] - C[k+1]) f, 10)`` for
k below 64 and ``c = C[64]`` (46,341) for T = 65,536. The sine is
``s = sgn(G) sgn(D) rnd(c T, 16)``. A zero divisor therefore gives c = 65,536 and
s = 0.

GIVENS, DIV and SQRT
~~~~~~~~~~~~~~~~~~~~

GIVENS takes signed x and y and returns ``r = isqrt(x^2 + y^2)``. For r = 0 it
returns c = 65,536 and s = 0. Otherwise ``c = sgn(x) floor(|x| 2^16 / r)`` and
``s = sgn(y) floor(|y| 2^16 / r)``, computed by two dividers side by side. The
rotation ``[c s; -s c]`` takes (x, y) to (r, 0).

DIV returns ``q = min(2^24 - 1, floor(n 2^16 / d))``, and ``2^24 - 1`` when d is 0.
SQRT returns ``isqrt(x)`` in 26 bits.


Pencil unit
-----------

The pencil unit starts on ``pn_start`` with the slot, the tag, the threshold,
the block exponent, the sweeps used, the malformed flag and the 16 column norms
alpha. Its steps are fixed by the model (``model.pencil``), which defines every
width and rounding.

Model order
~~~~~~~~~~~

With amax the largest alpha, the order d is the number of columns with
``alpha_c 2^16 > tau^2 amax``, where tau is the 8-bit threshold in Q0.8, and at
most 4. Since alpha is the square of a singular value, this counts the singular
values strictly above tau times the largest. An all-zero detection
(amax = 0) has order 0 and gives one ORDER_ZERO report. A malformed record
gives one MALFORMED report and nothing else.

Signal subspace and least squares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The d columns with the largest alpha, lower index first among equals, give the
signal subspace E_s, the 16 by d block of their V rows in Q2.14, read from the
store. The real selection matrices K1 and K2 of the unitary pencil act on
neighbouring rows. Row r of ``K1 E_s`` is ``rnd(e[r] + e[r+1], 1)`` for r = 0 to 6
and 8 to 14, and its middle row 7 is ``e[7]`` times 1/sqrt(2) (23,170 in Q1.15).
Row i+8 of ``K2 E_s`` is ``rnd(e[i] - e[i+1], 1)`` for i = 0 to 6, row i-8 is
``rnd(e[i+1] - e[i], 1)`` for i = 8 to 14, and row 7 is ``-e[15]`` times
1/sqrt(2). Both are 15 by d and stand side by side in one 15 by 2d matrix,
``B1 = K1 E_s`` on the left and ``B2 = K2 E_s`` on the right.

The left matrix of ``B1 Psi = B2`` loses rank when a target lies at u = +-1,
where Psi has an unbounded eigenvalue. The pencil is therefore solved in one of
eight orientations, whose left matrices lose rank at eight directions spread
over the field. Up to four targets can lie near four of them at most, so
at least four orientations keep every target away. Each orientation has a null
vector n over the 16 rows of E_s, the steering vector of its direction in the
real domain, which orientations 4 to 7 hold in multiples of 1/2 scaled by 2.
Its weight is the largest ``|n . e|`` over the d columns times the scale in the
table, and the orientation of least weight is taken, the lower one among equals.

===========  ===================  =====  ===================  ======  =====  ===========================================
Orientation  Left                 Right  lambda from phi      Rank    Scale  n, rows 0 to 7 and 8 to 15
                                                              lost
                                                              at u
===========  ===================  =====  ===================  ======  =====  ===========================================
0            B1                   B2     phi                  +-1     1      0 0 0 0 0 0 0 0, -1 1 -1 1 -1 1 -1 1
1            B2                   B1     1 / phi              0       1      1 1 1 1 1 1 1 1, 0 0 0 0 0 0 0 0
2            rnd(B1 + B2, 1)      B2     phi / (2 - phi)      -1/2    2      1 -1 -1 1 1 -1 -1 1, -1 -1 1 1 -1 -1 1 1
3            rnd(B1 - B2, 1)      B2     phi / (2 + phi)      1/2     2      -1 1 1 -1 -1 1 1 -1, -1 -1 1 1 -1 -1 1 1
4            rnd(2 B1 + B2, 2)    B2     2 phi / (4 - phi)    -0.705  1      -1 -1 2 -2 0 1 -2 1, -2 2 -1 -1 2 -1 0 2
5            rnd(2 B1 - B2, 2)    B2     2 phi / (4 + phi)    0.705   1      1 1 -2 2 0 -1 2 -1, -2 2 -1 -1 2 -1 0 2
6            rnd(2 B2 + B1, 2)    B1     (4 - phi) / 2 phi    -0.295  1      2 2 1 -1 -2 -1 0 2, 1 -1 -2 -2 0 1 2 1
7            rnd(2 B2 - B1, 2)    B1     (4 + phi) / 2 phi    0.295   1      -2 -2 -1 1 2 1 0 -2, 1 -1 -2 -2 0 1 2 1
===========  ===================  =====  ===================  ======  =====  ===========================================

Here phi is an eigenvalue of the oriented pencil's Psi and lambda is
``tan(pi u / 2)``. One target at an orientation's own null direction gives
that orientation a weight of about 46,000 for orientations 0 and 1, 131,000
for 2 and 3 and 95,000 for 4 to 7 (V in Q2.14). The weights are summed while
the V words are read, and a pass of 15 d cycles then writes the left matrix of
orientations 2 to 7 over the half that it replaces (sums saturated to 16 bits).
Orientations 1, 6 and 7 exchange the two halves of the matrix for the least
squares and the back-substitution.

The least-squares solution of ``Left Psi = Right`` is found by a QR
decomposition of the 15 by 2d matrix. Column k is cleared by a tree of Givens rotations
in four levels, where level l pairs rows p and p + 2^l for
p = k + 2^(l+1) i, so that row k is the pivot. Each rotation is a GIVENS
operation on the parameter unit, with its operands shifted up by 8 guard bits
and the radius rounded back to 16 bits. Back-substitution of ``R Psi = C``
takes one DIV per element and gives Psi in Q8.16 with a 24-bit magnitude.

The eigenvalues of Psi still reach 3.08 at u = 0.8 and 12.7 at u = 0.95 in
orientation 0. Psi is therefore normalized with one exponent for the whole
matrix, so that its largest element has 13 bits, and every element is held as a
16-bit mantissa. The three spare bits cover the QR shift and the growth under
rotation.

Eigenvalues
~~~~~~~~~~~

Psi is brought to Hessenberg form by similarity rotations, one for d = 3
(rows 1 and 2 on column 0) and three for d = 4. A subdiagonal element h
between diagonal elements a and b is negligible when ``|h| <= 1`` or
``|h| 2^11 <= |a| + |b|``, all in mantissa units. The QR iterations work on
the lowest block that is larger than 2 by 2 and not split by a negligible
element. An iteration that finds no such block changes nothing, and every
iteration takes the same number of cycles, so the count stays fixed.

=====  ===================
d      QR iterations
=====  ===================
1, 2   0
3      8
4      10
=====  ===================

The shift of an iteration is the last diagonal element of the active block.
When an iteration has not reduced the block's last subdiagonal element,
the next one uses the exceptional shift ``h_nn + 3/4 |h_n,n-1|``. Without it a
matrix such as 0.1 [[0, 0, 1], [1, 0, 0], [0, 1, 0]] has every usual shift
equal to 0, and a QR step returns it unchanged.

After the last iteration every subdiagonal element is tested once more, and
the matrix is split into blocks:

=======================  ================================================  ===========
Block                    Result                                            Status
=======================  ================================================  ===========
1 by 1                   the diagonal element                              VALID
2 by 2, real roots       ``(a + e +- sqrt((a - e)^2 + 4 b c)) / 2``        VALID
2 by 2, complex roots    the real part ``(a + e) / 2`` for both targets    MERGED
larger than 2 by 2       u reported as 0 for every target of the block     UNRESOLVED
=======================  ================================================  ===========

The 2 by 2 block is ``[[a, b], [c, e]]``, and its square root is a SQRT operation.
A close pair of targets often gives a complex pair of eigenvalues, which real
QR iterations never split, and the closed form reports it as a merged pair
rather than as two false angles. A block larger than 2 by 2 that is still
unsplit after the last iteration is never reported as valid.

Direction cosine
~~~~~~~~~~~~~~~~

The direction cosine is ``u = (2 / pi) atan(lambda)`` with ``lambda = y / x``
from the eigenvalue phi by the orientation's table, y and x in the fixed
point of Psi (in orientation 4, for example, y = 2 phi and x = 4 - phi). Octant reduction
keeps the arctangent to arguments in [0, 1]. The larger of ``|y|`` and ``|x|``
and the smaller are scaled together so that the larger has 24 bits, and a DIV
gives ``t = min(|y|, |x|) / max(|y|, |x|)`` in Q0.16. A polynomial of degree 7 in
t, evaluated in Horner form with coefficients in Q2.22, gives
``(2 / pi) atan(t)`` (A ROM-Less Direct Digital Frequency Synthesizer Based on
Bezier Curve Approximation, section III). Its innermost coefficient is
2^-5 + 2^-10 + 2^-15, so that product is three shifted terms. For
``|y| > |x|`` the result is subtracted from 1, the sign of y / x is applied,
and u is rounded to Q1.15 and saturated. A target exactly at endfire
(x = 0) is reported at u = 1 or -1, which are the same direction. The targets of a detection are
reported in ascending order of u, stable for equal values.

Singular value
~~~~~~~~~~~~~~

Target i carries the mantissa ``min(65535, isqrt(alpha_(i)) >> 2)``, where
alpha_(i) is the i-th largest column norm. With the detection's block exponent
e, the singular value in input units is ``mantissa 2^(e+2)``, so strengths
compare across detections.

Cycle count
~~~~~~~~~~~

The pencil step takes a fixed number of cycles for each order, from
``pn_start`` to ``pn_done`` with ``out_ready`` high. ``model.pencil.pencil_cycles``
defines it.

=============  ========
Order          Cycles
=============  ========
malformed      4
0              55
1              528
2              920
3              2,480
4              3,983
=============  ========

The count for d = 4 leaves 17 cycles of the 4,000-cycle budget. The
orientation pass takes 15 d + 6 of them. The pencil
unit bench checks the count of every case run without back-pressure against
the model.

Accuracy
~~~~~~~~

The model's u is compared with a floating-point solution from the same
quantized V. That solution takes the orientation that the weights give for the
same V, applies exact K1 and K2, and finds the least squares and the
eigenvalues of Psi in float64. For two targets its discriminant is
``(a - e)^2 + 4 b c`` of the float Psi, divided by the square of the largest
element of Psi. Errors are taken modulo 2 in u, because u = 1 and u = -1 are
the same direction. When both give VALID for every target, u must agree within
the steps of Q1.15 below.

=======  =====  =============================
Targets  Steps  Condition
=======  =====  =============================
1        5      orientation 0 or 1
1        12     orientations 2 to 7
2        64     discriminant at least 0.005
3 or 4   512
=======  =====  =============================

A single target is less accurate in orientations 2 to 7, because a given
relative error of Psi moves u up to about three times as far there. The wider bounds
of several targets come from the 16-bit mantissas of Psi, whose one exponent is
set by the largest eigenvalue, and from the rounding of the QR iterations when
eigenvalues lie close together. A pair with a smaller discriminant has two
nearly equal eigenvalues, and its error is not bounded. For two targets the
status (VALID or MERGED) agrees with the float solution whenever the magnitude
of the discriminant exceeds 0.005. The RTL must match the model bit for bit.


Unit interfaces
---------------

Every unit interface runs on clk_core with the synchronous, active-high
internal reset. A pulse is high for exactly one cycle.

Loader and slot manager
~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =====  ================================================
Signal              Width   From   Meaning
==================  ======  =====  ================================================
``slot_free``       1       seq    a slot is free
``slot_free_id``    2       seq    the free slot offered
``slot_claim``      1       ld     pulse, the loader takes the offered slot
``load_done``       1       ld     pulse, the slot is written (or, for a malformed
                                   record, claimed without writes)
``load_tag``        16      ld     tag of the record
``load_thr``        8       ld     threshold in force at the record's header
``load_cap``        3       ld     sweep cap in force at the record's header
``load_exp``        5       ld     block exponent, 0 for a malformed record
``load_malformed``  1       ld     the record was short or long
==================  ======  =====  ================================================

The loader claims a slot only when it holds a whole record. A malformed record
claims a slot too, without writes, so that its report keeps record order. The
sequencer passes it straight to the pencil unit with 0 sweeps.

Store ports
~~~~~~~~~~~

====================  ======  ================================================
Signal                Width   Meaning
====================  ======  ================================================
``ld_req``            1       loader write request
``ld_bank``           3       bank
``ld_addr``           7       address
``ld_wdata``          64      data
``ld_gnt``            1       granted in the same cycle, and the write is done
``pn_req``            1       pencil read request, from a register
``pn_bank``           3       bank, from a register
``pn_addr``           7       address, from the registered word and the slot
``pn_gnt``            1       granted in the same cycle
``pn_rvalid``         1       read data valid, 2 cycles after the grant
``pn_rdata``          64      read data
====================  ======  ================================================

Parameter unit
~~~~~~~~~~~~~~

====================  ======  ================================================
Signal                Width   Meaning
====================  ======  ================================================
``req_valid``         1       request
``req_op``            2       operation code
``req_id``            3       requester, lane number or 4 for the pencil unit
``req_a``             52      alpha, x, n or the SQRT operand
``req_b``             40      beta, y or d
``req_g``             40      gamma
``rsp_valid``         1       response, 32 cycles after ``req_valid``
``rsp_id``            3       requester of the response
``rsp_conv``          1       JACOBI convergence
``rsp_c``, ``rsp_s``  18      cosine and sine, Q1.16
``rsp_q``             26      r of GIVENS, q of DIV or the root of SQRT
====================  ======  ================================================

Each requester drives its own ``req_*`` set, and the top ORs them. Every
requester takes the response whose ``rsp_id`` is its own.

Pencil unit
~~~~~~~~~~~

====================  =======  ================================================
Signal                Width    Meaning
====================  =======  ================================================
``pn_start``          1        pulse, the held fields below are valid
``pn_slot``           2        slot of the detection
``pn_tag``            16       tag
``pn_thr``            8        threshold tau
``pn_exp``            5        block exponent, signed
``pn_sweeps``         3        sweeps used
``pn_malformed``      1        malformed record
``pn_alpha``          640      alpha of column c at ``[40c +: 40]``
``rp_valid``          1        report valid
``rp_ready``          1        egress FIFO accepts the report
``rp_data``           64       report
``rp_last``           1        last report of the detection
``pn_done``           1        pulse, the last report has been accepted
====================  =======  ================================================

The sequencer holds the ``pn_*`` fields from ``pn_start`` until ``pn_done``, and
the slot is released at ``pn_done``.


Detection timing
----------------

A detection's lane time is the sum of its sweeps, the norm-only step, the
pencil step and 3 cycles of hand-over in the sequencer between ``pn_done`` and
the next detection's first read, with ``out_ready`` high. At ``LANES`` = 2 and
the six-sweep cap:

=========================================  ===================
Part                                       Cycles
=========================================  ===================
six sweeps of 9,600, every pair rotating   57,600
norm-only step                             240
pencil step, d = 4                         3,983
hand-over                                  3
total                                      61,826
=========================================  ===================

The total is 2,174 cycles below the 64,000-cycle limit and 3,559 below the
65,385 cycles that the processor allows a detection. The model
(``model.swale``) gives each detection's lane time, and the testbench compares the measured interval
between the last reports of consecutive detections with it.

At the rated clocks, when a record finds the loader and a slot free and the
lanes and the pencil unit idle, ``load_done`` comes at most 1,267 clk_core
cycles after its last beat and the first read 3 cycles later, at most 1,270
cycles after the last beat. While the lanes or the pencil unit run, each of
the 272 words that the loader writes can wait up to 68 cycles for its bank,
so ``load_done`` comes at most 19,763 cycles after the last beat. The first
read then comes 3 cycles after the later of ``load_done`` and the ``pn_done``
of the detection ahead.


Clocks
------

================  =========  ==========  ================  ================  ==============
Clock             Period     Frequency   Setup margin      Hold margin       Insertion delay
================  =========  ==========  ================  ================  ==============
clk_core          1.176 ns   850 MHz     35 ps             10 ps             at most 350 ps
clk_fe            1.666 ns   600 MHz     50 ps             10 ps             at most 350 ps
================  =========  ==========  ================  ================  ==============

The two clocks are asynchronous. clk_fe clocks the ingress and the write side
of the FIFO, and everything else runs on clk_core. These signals cross:

=========================  =============  ========================================
Signal                     Direction      Receiver
=========================  =============  ========================================
FIFO write pointer (Gray)  fe to core     two-flop synchronizer
FIFO read pointer (Gray)   core to fe     two-flop synchronizer
FIFO words                 fe to core     read by the loader after the write
                                          pointer that covers them has crossed
flush request              fe to core     three-flop synchronizer
flush acknowledgement      core to fe     three-flop synchronizer
core reset level           core to fe     three-flop synchronizer
=========================  =============  ========================================

Each crossing is bounded by ``set_max_delay`` of 1,176 ps without clock
latency, one clk_core period and the shortest interval between two changes of
a pointer, with a false path for hold. The synchronizers stand behind the
``sync_bits`` wrapper. Setup is timed at the slow corner (SS, 0.63 V, 100 C)
with 5% on-chip variation, 10% on the SRAM, whose model is typical only, and
hold at the slow and fast corners.


Resets
------

``rst_fe_n`` resets the clk_fe domain and ``rst_core_n`` the clk_core domain.
Both are active low and asserted asynchronously. Each port reset passes a reset
synchronizer (``reset_sync``: two flops with asynchronous assertion and
synchronous release) and then two ordinary flops of its domain. Every
synchronous reset, the reset term of every clock-gate enable and the crossing
to the other domain take the second ordinary flop, so the whole domain enters and leaves
reset on one edge. The domain's internal reset therefore rises after the
second edge following the port's assertion and falls after the fourth edge
following its release (the fifth if the first synchronizer flop misses the
release). No other flop has an asynchronous reset, because ASAP7's scan flops
have none. In test mode the first ordinary flop samples the port directly, so
the reset is a synchronous input of its domain and the synchronizer's
asynchronous stage is bypassed. The internal reset then rises after the second
edge following the port's assertion, as in the functional mode, and falls after
the second edge following its release. No path runs from a reset port to an
output port or into the other domain in either mode, which keeps the shift
mode's 5 ns port budgets apart.

The other domain's reset crosses as a level through a three-flop synchronizer
and acts on an edge of the receiving domain. Either reset clears the FIFO from
both sides by a flush handshake between the ingress and the loader:

================================================  ==============================
Step                                              Time
================================================  ==============================
ingress sees its own reset or the core's, and     at once
closes ``in_ready`` and the FIFO writes
ingress raises the flush request                  next clk_fe edge
loader sees the request, holds the FIFO read      3 or 4 clk_core edges
side, clears the read pointer and the beat
register, and opens its clock gate
loader raises the acknowledgement                 2 more clk_core edges
ingress sees the acknowledgement and clears the   3 or 4 clk_fe edges, then 1
write pointer
ingress waits until neither reset is seen, then   1 clk_fe edge
reopens ``in_ready`` and drops the request
loader sees the request fall and ends the flush   3 or 4 clk_core edges, then 2
================================================  ==============================

The read pointer is cleared only while the request is seen, when the front end
has stopped writing. The acknowledgement trails the request by two cycles, so
the cleared read pointer reaches clk_fe before the write pointer is cleared,
and the core never sees a cleared write pointer outside its flush. The flush
opens the loader's clock gate, so the loader's beat count is cleared even when
both pointers are equal. Beats written after ``in_ready`` reopens wait in the FIFO from entry 0
until the read side leaves the flush.

The ingress holds its flush state machine in the cleared state while its
reset is seen, so the request stays up through the reset and the handshake
runs during it. A second ``rst_fe_n`` that comes within about seven clk_fe
edges of the end of the first finds the acknowledgement of the previous flush
still up, possibly before the loader has seen the request fall. The ingress
therefore clears the write pointer only while it sees the acknowledgement and
the request has been up at each of the last three clk_fe edges. By then the
request has reached the loader even when a synchronizer flop takes it one edge
late, so the loader holds its read side and clears its read pointer before the
cleared write pointer arrives, and it never takes a stale entry. In a single
flush the acknowledgement comes later than that and the handshake keeps the
times of the table. After a repeated reset the write pointer is cleared at
most four clk_fe edges after the request rises, well within the minimum reset
length, so ``in_ready`` reopens as after a single reset.

The front-end unit bench applies a second reset of either domain or of both at
a random point of each clk_core cycle from eight clk_fe cycles before the end
of the first to 14 after it, and each reset at each half clk_core period of
the four clk_fe cycles after a FIFO write, with records in flight. It runs
once with the design's synchronizers and once with one-bit synchronizers that
take a change one edge late at random, and checks every FIFO entry that the
loader takes against the beats written since the last clear.

Front-end reset alone
~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is low from the second clk_fe edge after ``rst_fe_n`` falls. Beats
in the skid buffer and in the FIFO are dropped, and so is a record that the
loader has only partly received, without a report. ``rst_fe_n`` keeps a record
only when the loader holds it complete, waiting for a slot or being written,
and that record is finished. The loader takes a record's beats once the record
before it is written into a slot, one payload beat every four clk_core cycles,
so at the rated clocks a free loader holds a record complete at most 32
clk_core cycles after its last beat. Detections in the slots are finished and
reported, and the configuration register keeps its value.

Core reset alone
~~~~~~~~~~~~~~~~

``out_valid`` and the egress FIFO's input are closed from the second clk_core
edge after ``rst_core_n`` falls. Every detection in flight and every report not
yet accepted is discarded, the slots are freed and the configuration returns to
tau = 0x20 and cap = 6. The loader holds the FIFO read side from its reset
until the ingress has asked for a flush and the flush has ended.

The core's internal reset reaches the ingress through the three-flop
synchronizer, so ``in_ready`` falls 3 or 4 clk_fe edges after the core's
internal reset rises, which is at most six clk_fe edges after ``rst_core_n``
falls at the functional clocks. Every packet with a beat accepted in that time
is dropped as a whole. The ingress keeps a packet-open flag that only
``rst_fe_n`` clears. If a packet is open when the core reset arrives, the
ingress drops its remaining beats up to and including the next ``in_last``
before it forwards again.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 16 clk_fe cycles (26.7 ns). This
covers the longest sequence that a reset starts, the flush round trip after
``rst_core_n``, at its worst phases:

==============================================  ==============  ==========
Step                                            Edges           Time
==============================================  ==============  ==========
core internal reset rises                       2 clk_core      2.35 ns
ingress sees it                                 4 clk_fe        6.66 ns
flush request raised                            1 clk_fe        1.67 ns
loader acknowledges                             6 clk_core      7.06 ns
ingress sees the acknowledgement                4 clk_fe        6.66 ns
write pointer cleared                           1 clk_fe        1.67 ns
total                                                           26.1 ns
==============================================  ==============  ==========

Either clock may run slower than rated, in any ratio. Each reset must then
last at least 8 clk_core plus 10 clk_fe periods, the edges of the table
(26.1 ns at the rated clocks). In Resets at the ports of the interface
specification, the counts that relate one clock to the other (at most six
clk_fe edges after ``rst_core_n`` falls and at most nine after it rises) hold
only at the rated clocks.

The round trip after ``rst_fe_n`` alone is shorter, 20.4 ns (12.2 clk_fe
cycles). Every other pipeline of either domain is cleared by one edge of its
internal reset, because the valid bits of every stage are reset and every
gate in front of a flop with a reset is open during reset. The testbench
applies both resets at this length, alone and together, from a random start
state.


Modes
-----

=======  ======================  ========  =========  ==================================
Mode     Clocks                  scan_en   test_mode  Port delays
=======  ======================  ========  =========  ==================================
func     clk_core 1.176 ns,      0         0          the interface budgets
         clk_fe 1.666 ns
shift    both 10 ns (100 MHz)    1         1          5 ns input and output delay on
                                                      each port's shift clock
=======  ======================  ========  =========  ==================================

Both inputs are static in each mode and are held by case analysis. In
``func``, the scan and test ports get half the period of their clock.


Scan and clock gating
---------------------

Scan is full. Every flop except the synchronizer stages is on a chain, the
chains never mix clock domains, and no chain ends on the first stage of a
synchronizer. There are eight chains. Chain 0 (``scan_in[0]`` to ``scan_out[0]``)
is on clk_fe and chains 1 to 7 are on clk_core. The scan ports are declared in
the RTL with the outputs tied low, and the flow stitches the chains.

Clock gates are ICGx1_ASAP7_75t_L cells behind the ``clock_gate`` wrapper,
instantiated inside the unit that they serve. At the clock tree the flow
makes each gate an ICGx8DC cell and splits a gate with more than 24 registers
into copies with the same inputs, one for each compact cluster of registers,
and each copy drives its registers without tree buffers. ASAP7 has no flip-flop with a
load enable, so every register group that loads as one is clocked through its
own gate and needs no enable multiplexers. The gates were counted from the
``clock_gate`` instances in ``rtl/`` and agree with the 67 in the synthesized
netlist of run pass10 (RTL 65da47b, ``LANES`` = 2), whose clock tree stage
split them into 1,461 copies.

======================  ==================  ===================================================
Module                  Gates               Registers behind the gates
======================  ==================  ===================================================
``ingress``             2                   main and skid beat registers
``async_fifo``          8                   one for each entry, on the write side
``loader``              3                   unit clock, beat register, record fields
``loader_transform``    3                   sample buffer, transform stages, word assembly
``lane``                14 in each lane     unit clock and 13 groups: pair descriptor, first
                                            and second column words, held last element of the
                                            first word, rotation c and s, multiplier operands,
                                            the three accumulators, three waiting write
                                            elements and the write words
``param_unit``          1                   unit clock
``sweep_seq``           12                  record of each of the three slots, launch record,
                                            eight pairs of ``pn_alpha`` words
``store``               1                   pencil read data register
``pencil_unit``         1                   unit clock
``egress``              8                   one for each entry
total                   ``14 LANES + 39``   67 at ``LANES`` = 2, 81 at 3, 95 at 4
======================  ==================  ===================================================

The test enable of every gate is ``scan_en``. Every gate whose flops have a
synchronous reset has the domain's reset in its enable, so the gated flops see
the reset, and an RTL assertion in each unit checks that the enable is high
while the reset is asserted. The loader's unit gate is also opened by the FIFO
flush. The storage gates of the loader, the transform and the lane take their
unit's enable into their own and are clocked from the root clock, so none of
them opens while its unit gate is closed and no gate is clocked through
another gate, which would put its registers a gate later than every other
branch of the clock tree.

The FIFO entries have no reset. Their gates are opened by a write to the entry
or by the write-side clear of the flush, and not by ``rst_fe``, because the core
may still read a valid entry for several cycles after ``rst_fe`` rises, until
its flush arrives, and an entry clocked in that time would hand the loader the
ingress register instead of the stored beat. The FIFO's assertion checks that
every entry gate is open during the write-side clear. Every other gate has the
reset in its enable, whether or not its flops have one.

The bank arbiter accepts a lane's request only while the lane is active.


Clock tree
----------

Each clock has a tree of its own, built on the clock port's net by the
OpenROAD tree builder with sink clustering, from SLVT buffers (BUFx4 to
BUFx16f, with a BUFx16f at the root). The clock wires are estimated at the
resistance of M5, because the tree is routed on M4 to M7 and the platform
would otherwise take that of M2. A BUFx16f beside each clock port drives the
tree, so that the port sees one short wire.

The tree ends at the clock gate copies and at the registers of the ungated
clock. A copy drives its registers directly, and every copy of one gate has
the gate's inputs.

The banks' clock pins are taken off the clock net before the tree is built,
because the tree builder gives macros a tree of their own, which clocked the
banks well ahead of the registers that feed them. Afterwards each bank gets a
BUFx16f beside its clock pin, fed from the leaf of the ungated clk_core tree
whose driver is nearest to the pin.

The tree builder's own latency balancing is switched off, because it
overshoots on this design. The flow balances the branches instead. Every gate
copy with its registers is one group, and the registers on each net of the
ungated tree are another. In up to eight rounds, each group whose mean arrival
lies below that of the latest group gets one more delay buffer at its entry,
never past that mean and never above 320 ps. On pass10 this added 640 buffers
to the clk_core tree and 4 to the clk_fe tree.

The insertion delays of run pass10, measured by ``flow/clock_latency.sh`` on
its final database with extracted parasitics and the 5% late derate of the
constraints, are these. Each range runs from the earliest to the latest
arrival at the sinks' clock pins.

=========  ==========  ======  ================  ================  ================
Clock      Sinks       Pins    SS (ps)           FF (ps)           TT (ps)
=========  ==========  ======  ================  ================  ================
clk_core   registers   16,007  264.2 to 316.3    173.2 to 222.8    204.2 to 253.8
clk_core   SRAMs       8       278.2 to 308.1    184.4 to 211.9    216.0 to 244.0
clk_fe     registers   1,327   142.3 to 192.6    91.1 to 126.4     108.1 to 148.4
=========  ==========  ======  ================  ================  ================

Both trees stay within the 350 ps limit at every corner, the clk_core tree
by 33.7 ps at SS, where its latest pin is the first hold flop of the core
reset synchronizer. Its registers spread over 52.2 ps at SS. Run
signoff_pass10 reads a worst clock-pin slew of 47.3 ps at TT and a port
register skew of at most 29.8 ps.

A clk_fe tree leaf can drive ten or more of the ICGx8DC copies, whose clock
pins are large. After routing, the ECO stage replaces every tree buffer whose
clock pins read over 65 ps of slew at SS with a BUFx24, because clock-pin slew
is limited to 60 ps at TT, about 72 ps at SS on this tree.


Floorplan
---------

The die is the outline, a 1.5:1 rectangle with its long side east-west, and
the core is the die less a 2.16 um ring for the pins on every side, so the core
is slightly wider than 1.5:1. The core is sized at 53% utilization with the
macros counted. Each fakeram7_128x64 is 16.72 by 21.6 um with its signal pins
on the west edge in M4, so the eight banks take 2,890 um2 and the core area is
``(cell area + 2,890 um2) / 0.53``. The flow computes this from the synthesized
netlist. The core height h solves ``(1.5 (h + 4.32) - 4.32) h = core area`` and
is rounded to a whole number of row pairs (0.54 um), and the die width is 1.5
times the die height, a whole number of sites (0.054 um). Where the die would
exceed 37,600 um2, the height comes down by row pairs and the utilization rises
above 53%. The figures below are those of the floorplan and
macro stages of run pass10 (RTL 65da47b, ``LANES`` = 2).

The eight banks stand in two columns of four, centred vertically, two rows
apart within a column, with their pin edges facing a central channel. The west
column is mirrored about the y axis (MY) so that its pins face east, and the
east column is unmirrored. The strips follow the data flow. The lanes, the
store and the sweep sequencer use the banks in every cycle and fill the
channel. The ingress, the FIFO and the loader lie in a strip west of the west
column, next to the input pins. The parameter unit, which each lane reaches
once a pair through registered buses, and the pencil unit and the egress lie
east of the east column, next to the output pins.

Each strip is sized from the area of its units with scan flops in place of the
plain ones, at the mean utilization of the logic over the free core, so that
the three strips are equally full.

=====================================  ===================  ==================================
Quantity                               Value                Derivation
=====================================  ===================  ==================================
cell area                              16,880.0 um2         synthesized netlist
die                                    237.33 by 158.22 um  1.5:1 within 37,600 um2 (37,550 um2)
core width by height                   233.01 by 153.90 um  the die less the 2.16 um ring (35,860 um2)
utilization                            55.1%                (16,880.0 + 2,889.2) / 35,860
logic area with scan flops             18,143.4 um2         each DFFHQN counted as its SDFH twin
mean utilization of the free core      55.0%                18,143.4 / (35,860 - 2,889.2)
ingress, FIFO and loader               1,695.0 um2          strip of 20.03 um plus the 2 um halo
lanes, store and sequencer             3,787.6 um2          44.71 um plus a 2 um halo each side
parameter, pencil and egress           12,660.8 um2         the 128.83 um east of the east column
=====================================  ===================  ==================================

The west strip and the channel are placement regions whose members are found
by instance name. Global placement keeps each unit inside its region, and the
parameter, pencil and egress units, which belong to no region, take the core
outside both. Neither region holds a bank, because global placement counts no
fixed macro inside a region. The regions are removed once global placement
is done, so that repair, hold and clock buffers, which belong to no group,
are legalized beside the cells that they serve. Every bank has a 2 um halo.

A pocket above or below a column that is narrower than 15 um would trap logic
that then routes around the banks, so a soft blockage keeps global placement
out of it, and repair buffers may still use it. At the synthesized size the
pockets are about 33 um high, so they get no blockage and hold ordinary logic.
The pockets beside the west column belong to neither region, so parameter-unit
cells can fill them. A west region that also covered them (three boxes) let
global placement put cells over the west banks, because the placer takes a
region's bounding box and counts no fixed macro inside it.

``clk_core`` enters at the middle of the south edge. Most of its registers lie
in the parameter and pencil units east of the banks, and the middle keeps the
longest branch of the tree to half the core's width.

============  ================================================  ======
Edge          Pins                                              Count
============  ================================================  ======
west          ``in_data``, ``in_valid``, ``in_last``,           133
              ``in_ready``, ``clk_fe``, ``rst_fe_n``
east          ``out_data``, ``out_valid``, ``out_last``,        67
              ``out_ready``
south         ``clk_core`` at the middle of the edge, and       20
              ``rst_core_n``, ``test_mode``, ``scan_en``,
              ``scan_in``, ``scan_out`` within the channel
              less 5 um at each side
============  ================================================  ======

Pins are placed on M4 on the west and east edges and on M5 on the south edge,
at least two tracks apart. The 133 west pins have 1.19 um each over the
158.22 um die edge, far more than the M4 pitch. Signals are routed on M1 to
M7, and M8 and M9 carry power only.


Power grid
----------

=========  =========================  ===========  ==========
Layer      Use                        Width        Pitch
=========  =========================  ===========  ==========
M1, M2     rails on the cell rows     0.018 um     0.54 um
M5         straps over the logic      0.12 um      2.7 um
M6         straps                     0.288 um     2.7 um
M7         straps                     0.544 um     5.4 um
M8, M9     mesh                       1.6 um       8.0 um
M5         macro grid over each bank  0.12 um      1.08 um
=========  =========================  ===========  ==========

The macro grid crosses the banks' horizontal M4 supply pins and connects up
to M6. The V6 and V8 via arrays use an explicit cut pitch, because the default
arrays break the cut spacing rules. Each rail has its own 50 um bump lattice,
the two offset by 25 um and centred on the die. A bank column with no lattice
bump of a rail over it gets that rail's bumps at its centre on each lattice row
that it spans, and a lattice bump whose pad would overlap one of them moves
onto the column. A bump is given to the IR analysis as source points on every
M9 strap under its 16 um pad.

The static drop is at most 2% of 0.7 V, 14 mV, on each rail, with 3 mW for
each SRAM at one access per cycle. The eight SRAMs alone draw 24 mW, 34 mA at
0.7 V, over the 0.0355 mm2 core, about 0.68 W/mm2, and they are concentrated
in the two bank columns. The drops of the levels add along
every path from a bump to a pin, so the budget is split by level:

==============================  ==========  ==================================================
Level                           Budget      Path
==============================  ==========  ==================================================
M8 and M9 mesh                  5 mV        from the bump sources to the M8 to M7 vias
M5 to M7 grid                   9 mV        M7, M6 and M5 straps and the M2 and M1 rails to
                                            the standard-cell pins
macro grid                      9 mV        M7 and M6 over the bank, the M5 macro grid and
                                            the banks' M4 pins
==============================  ==========  ==================================================

The M5 to M7 grid and the macro grid are parallel branches below the mesh, so
each path totals 14 mV. The mesh carries the whole block current, but it has
the widest straps and a bump of each rail within 35 um of any point. The IR
run at the floorplan takes the SRAM power above and a logic power estimated at
an input activity of 0.1, with the cells spread evenly over the rows, and
checks the worst drop of each rail against 14 mV. The share of each level is
read from the node voltages by layer in its voltage file. On the floorplan of run pass10
it reports a worst drop of 10.82 mV (1.55%) on VDD and 7.89 mV (1.13%) on VSS,
for 32.0 mW in all (8.00 mW of logic). The sign-off of the routed layout, run
signoff_pass10, reads 11.5 mV (1.64%) on VDD and 8.11 mV (1.16%) on VSS at
66.9 mW.


Size
----

The table gives the cell counts of the synthesized netlist of run pass10 (RTL
65da47b, ``LANES`` = 2, ASAP7, LVT, slow corner), with the plan's estimates
beside them. Counts are leaf cells of the netlist by instance name, clock gates
included, and areas are the cells' outlines in the LEF.

===================================  ===============  ===========  ============
Unit                                 Plan (cells)     Cells        Area (um2)
===================================  ===============  ===========  ============
ingress and FIFO                     3,000            2,739        544
loader                               5,000            6,268        912
working store logic                  3,000            3,677        493
sweep sequencer                      2,000            2,446        367
lanes (2)                            16,000           21,381       2,699
parameter unit                       9,000            47,535       5,876
pencil unit                          6,000            46,153       5,732
egress                               1,000            1,104        223
top and reset synchronizers                           216          35
SRAMs                                                 8            2,889
scan, clock tree, hold and repair    5,000            see below
total                                50,000           131,527      19,769
===================================  ===============  ===========  ============

Without the SRAMs the netlist has 131,519 cells, the figure that sign-off
reports. The rebuffering of timing-driven placement leaves 126,850 cells, and
the clock tree, hold repair and the ECO stages bring the routed layout of run
signoff_pass10 to 133,232 logic cells and 62.8% utilization. The synthesis of commit
59f0f16 gave 122,366 cells at ``LANES`` = 2, 133,731 at ``LANES`` = 3 and
144,884 at ``LANES`` = 4, so a lane costs about 11,000 cells with its share of
the sequencer.

``LANES`` is 2, the value nearest to the planned 50,000 once about
5,000 cells are added for scan, the clock tree, the SRAM hold buffers
(8 x 73 x 5, about 2,920) and repair. The block is still 2.5 times the planned
size at that value. No logic is added or removed to reach a size, so the
planned size is corrected to the synthesized count, and the floorplan is
derived from the synthesized area.

Two units account for most of the excess. The parameter unit is fully
pipelined for one request per cycle, with two dividers of 24 quotient bits
side by side and a 26-bit square root, and its 20 divide stages and 13 root
stages alone took 21,607 cells in the synthesis of commit 59f0f16. The pencil
unit holds its small matrices in a 124-entry register file of flip-flops and
has a dot-product unit with two multipliers. Every adder is mapped as a Kogge-Stone prefix adder, because the
ripple-carry chains of the stock full-adder map do not meet 850 MHz.
