Accuracy of the oriented pencil
===============================

The bounds of the specification's Accuracy section were measured on the model
of commit 2cecb5e, unchanged since, which the RTL of 65da47b matches bit for bit
(pencil unit bench, 233 cases, and the twelve runs of the top-level testbench). Records were run
through the whole model (loader transform, Jacobi sweeps on two lanes at a cap
of six, pencil step) and, in larger numbers, through the float SVD stand-in of
``tests/unit/pencil/check_model.py`` (V from numpy's SVD rounded to Q2.14).
Each was compared with the float64 solution of the same orientation from the
same quantized V with exact K1 and K2, with the error taken modulo 2 in u. The
sweep script was run from a scratch folder and is not kept in the repository.
``check_model.py`` is the project's own check of the bounds.

Largest error in Q1.15 steps where both give VALID, by order. A bracket gives
the largest error of the pairs whose float discriminant is at least 0.005 of
the largest element of Psi squared.

====================================  ======  =======  =====  =============  =====  =====
family                                source  records  d = 1  d = 2          d = 3  d = 4
====================================  ======  =======  =====  =============  =====  =====
random, 1 to 4 targets, any u         full    2,000    4.8    13.3           33.5   72.4
random                                SVD     20,000   7.5    14.9           51.6   82.2
pairs 0.002 to 0.02 apart             full    800      6.5    157.6 [19.7]   19.3   56.7
pairs                                 SVD     20,000   7.5    178.3 [50.1]   60.0   91.6
pairs near endfire                    SVD     8,000    3.9    48.6 [36.1]    68.3   69.4
pairs with 1 or 2 others              SVD     8,000    n/a    10.8           264.1  180.4
one near endfire, 0 to 3 others       full    800      5.2    8.0            22.9   39.1
one near endfire, 0 to 3 others       SVD     8,000    7.1    10.4           36.7   56.8
four near u = +-1, 0, -1/2, 1/2       full    1,200    n/a    n/a            n/a    24.4
four near u = +-1, 0, -1/2, 1/2       SVD     6,000    n/a    n/a            n/a    28.8
four near 4 of the 8 null directions  full    800      n/a    n/a            n/a    27.4
four near 4 of the 8 null directions  SVD     6,000    n/a    n/a            n/a    24.1
noise only, thresholds 4 to 224       SVD     6,000    6.0    9.1            33.1   131.0
single targets, orientation 0, 1      SVD     4,455    3.7    n/a            n/a    n/a
single targets, orientation 2 to 7    SVD     5,528    8.0    n/a            n/a    n/a
single targets, orientation 0, 1      full    924      3.4    n/a            n/a    n/a
single targets, orientation 2 to 7    full    1,071    6.4    n/a            n/a    n/a
====================================  ======  =======  =====  =============  =====  =====

Targets are drawn with u uniform over the field, amplitudes 0.3 to 1 with
random phases and an SNR of 10 to 40 dB (20 to 40 for pairs and endfire), at a
threshold of 0x10. The four-target families hold targets of amplitude 7,000
within 0 to 0.03 of the named directions, with noise of 2 LSB rms in I and Q,
at a threshold of 0x20. The eight null directions are u = +-1, 0, +-1/2,
+-0.295 and +-0.705.

Every bound holds. Every pair over 64 steps had a discriminant below 0.0025.
The status of a pair (VALID or MERGED) differed from the float solution in 162
of 23,683 pair records, all with a discriminant magnitude below 0.0047. Three
or four targets stayed within 264.1 steps, with a largest ``|phi|`` of 10.4.
Two of the 20,000 random records on the SVD stand-in gave an UNRESOLVED report,
where ten QR iterations did not split a 3 by 3 block, and none of the 14,000
records of the four-target families did.

Four targets near u = +-1, 0, -1/2 and 1/2
------------------------------------------

With one target near each of these directions, each of the first four
orientations has a target near the direction at which its left matrix loses
rank, so its Psi has an eigenvalue of several hundred. The back-substitution
clamps that element at 2^24 - 1 in Q8.16, or the one exponent of Psi leaves
the other eigenvalues too few bits. Commit b035ce0 added four orientations whose
left matrices ``rnd(2 L +- R, 2)`` lose rank at u = +-0.295 and +-0.705, and
2cecb5e holds their null vectors in multiples of 1/2, which chose as well as
multiples of 1/8 on 1,500 records of each of four families and needs no
multipliers. Every record of these families is now solved in one of the new
orientations. The same family on the model of 8013418:

=============================  ============================  ===========================
figure                         8013418                       2cecb5e
=============================  ============================  ===========================
SVD stand-in, over 512 steps   452 of 1,444 VALID records    0 of 6,000
SVD stand-in, largest error    24,528.5 steps                28.8 steps
SVD stand-in, not VALID        56 of 1,500                   0 of 6,000
whole model, over 512 steps    76 of 293 VALID records       0 of 1,200
whole model, largest error     16,766.0 steps                24.4 steps
exact record of tag 1234       -31,337, -4,108, 10,382,      -16,384, 2, 16,394, 32,732
(0.999, 0.5, 0, -0.5)          32,732 (6,002 steps off)      (10 steps from the true u)
=============================  ============================  ===========================

The top-level testbench's directions segment holds that exact record and
twelve with noise within 0.002 to 0.03 of the four directions, at a cap of
three sweeps. On RTL 8013418 its cases run fails at tag 1234 (u = -31,337,
1,464 steps from 0.999). On 2cecb5e all its records are VALID and within
12 steps of the true directions. At a cap of two sweeps a four-target record
was left up to 464 steps from the true directions in every orientation,
because the Jacobi sweeps had not converged, so the segment's four-target
records take a cap of three.

The weight scales 1, 1, 2, 2 of orientations 0 to 3 against 1 for
orientations 4 to 7 are needed. One target 0.03 from an orientation's null
direction gives that orientation only 3.4 to 5.9 times the weight that a target
0.2 away gives it (orientations 1, 2, 4 and 6, SVD stand-in, V in Q2.14), so the
margin between orientations is small. With the scales of orientations
0 to 3 halved (``WEIGHT_SCALE`` set to 1, 1, 2, 2, 2, 2, 2, 2 in the model of
2cecb5e), four-target records drawn as in the family of ``check_model.py`` but
for two offsets only (seed 13, SVD stand-in, 300 records at each offset) were
often solved in one of the blocked orientations 0 to 3. The scratch script of
this comparison was not kept.

======  ==============================  ==============================
offset  scales 1, 1, 2, 2, 1, 1, 1, 1   scales halved for 0 to 3
======  ==============================  ==============================
0.01    0 blocked, largest 20.1 steps   223 blocked, 30 over 512 steps,
                                        largest 17,161.3
0.03    0 blocked, largest 24.4 steps   115 blocked, 2 over 512 steps,
                                        largest 16,330.7
======  ==============================  ==============================

Earlier changes
---------------

The orientations were introduced for targets near endfire (45e34eb, 020bff2,
1163b20), whose eigenvalue clipped Psi or whose ``K1 E_s`` held rounding only.
Before the magnitude maximum, two other weights were run. Squares of the
projections (45e34eb) gave the same largest errors on the endfire records
(217.6) and 225.7 on pairs near endfire. Sums of magnitudes (020bff2) took
orientation 0 for some order-4 records of one endfire target and noise
columns, 13,275 steps at ``|phi|`` 499 on the SVD stand-in. Orientation does
not help a double eigenvalue, so a close pair keeps its error and the pair
bound holds only where the discriminant is at least 0.005.
