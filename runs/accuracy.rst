Accuracy of the oriented pencil
===============================

The bounds of the specification's Accuracy section were measured on the model
of commit 1163b20, which the RTL matches bit for bit (pencil unit bench, 221
cases, and the top-level testbench). Records were run through the whole model
(loader transform, Jacobi sweeps on two lanes, pencil step) and, in larger
numbers, through the float SVD stand-in of ``tests/unit/pencil/check_model.py``
(V from numpy's SVD rounded to Q2.14). Each was compared with the float64
solution of the same orientation from the same quantized V with exact K1 and
K2, with the error taken modulo 2 in u. The sweep scripts were run from a
scratch folder and are not kept in the repository. ``check_model.py`` is the
project's own check of the bounds.

Largest error in Q1.15 steps where both give VALID, by order. A bracket gives
the largest error of the pairs whose float discriminant is at least 0.005 of
the largest element of Psi squared.

================================  ======  =======  =====  =============  =====  =====
family                            source  records  d = 1  d = 2          d = 3  d = 4
================================  ======  =======  =====  =============  =====  =====
random, 1 to 4 targets, any u     full    2,000    2.8    15.4           32.2   59.6
random                            SVD     20,000   7.3    16.6           84.4   200.4
pairs 0.002 to 0.02 apart         full    800      3.7    120.1 [17.7]   175.0  63.7
pairs                             SVD     30,000   5.0    142.7 [43.0]   133.0  234.6
pairs near u = 0.43               SVD     4,000    3.3    147.0 [19.4]   57.7   138.0
pairs near endfire                SVD     16,000   7.5    47.6 [45.6]    141.2  177.1
pairs with 1 or 2 others          SVD     14,000   3.4    14.9 [12.4]    162.2  261.7
one near endfire, others          full    800      4.6    6.9            37.6   81.9
one near endfire, others          SVD     8,000    5.8    10.4           60.2   217.6
noise only, thresholds 4 to 224   SVD     12,000   7.5    27.7           32.7   82.9
single targets, orientation 0, 1  SVD     11,434   4.2
single targets, orientation 0, 1  full    2,806    4.1
single targets, orientation 2, 3  SVD     11,434   9.6
single targets, orientation 2, 3  full    2,806    9.5
================================  ======  =======  =====  =============  =====  =====

Every pair over 64 steps had a discriminant below 0.0042. The status of a pair
(VALID or MERGED) differed from the float solution in 155 of 21,667 records,
all with a discriminant magnitude below 0.0028. Three or four targets stayed
within 294.6 steps, with a largest ``|phi|`` of 63.8. A single target was
within 4.2 steps in orientations 0 and 1 and within 9.6 in orientations 2 and
3, where a relative error of Psi moves u about three times as far.

The three kinds of record that broke the earlier bounds, rebuilt through the
whole model (300 records each for the first two, and the 188 records of all
full-model families whose float residual before the change was above 0.8 of
``||K2 E_s||``):

=====================================  ===========================  ===========================
record                                 before (3670674)             1163b20
=====================================  ===========================  ===========================
pair 0.006 to 0.008 apart near 0.43,   139.5 steps at d = 2         139.5 (7.3 at a
threshold 0x18, cap 3                                               discriminant of 0.005 and
                                                                    more)
u = 0.996 and 0, 3 LSB of noise        330 steps, 210 records       8.1 steps
                                       over 64
residual above 0.8                     30,070 at d = 1, 188 at      4.6 at d = 1, 7.5 at d = 2
                                       d = 2
=====================================  ===========================  ===========================

Orientation does not help a double eigenvalue, so the first kind keeps its
error and gets the discriminant condition. The second and third were targets
near endfire, whose eigenvalue clipped Psi or whose ``K1 E_s`` held rounding
only.

Not met by any orientation: four targets with one near each null direction
(u = +-1, 0, -1/2 and 1/2). Every orientation then has a target near the
direction at which its left matrix loses rank, and the top-level testbench's
records at -0.5, 0 and 0.5 with a fourth near endfire gave errors of about
8,000 steps and MERGED reports. The testbench's endfire segment therefore spreads
its four-target records differently, and this case stays outside the
specified bounds.

Before the magnitude maximum, two other weights were run. Squares of the
projections (45e34eb) gave the same largest errors on the endfire records
(217.6) and 225.7 on pairs near endfire. Sums of magnitudes (020bff2) took
orientation 0 for some order-4 records of one endfire target and noise
columns, 13,275 steps at ``|phi|`` 499 on the SVD stand-in and 528.8 at
``|phi|`` 67.6 through the whole model.
