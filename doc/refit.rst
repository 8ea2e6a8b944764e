Refit arithmetic
================

The refit unit runs Gauss-Newton on (theta, tx, ty, tz) over the buffered
inliers.  Each iteration passes every inlier once through a residual and
Jacobian pipeline into fifteen accumulators, and then solves the 4 x 4
normal equations and updates the pose.  The arithmetic is defined as a list
of register operations in the reference model (``model/refit.py``, the
INLIER list once per inlier and the SOLVE list once per iteration), and the
RTL computes exactly the same values: every operation below, with its widths,
rounding and saturation, gives the model's result for any input, so that
every test vector matches bit for bit.  The RTL is written by hand, one
module for each function, and the order in which a unit issues its
operations is its own.

Operations
----------

Every result is rounded half up, ``rs(v, n) = (v + 2^(n-1)) >> n`` for n > 0.

========= ===================================================================
Operation Result
========= ===================================================================
mac       sat_W(rs(+-A * B, n) + C), B saturated to 24 bits,
          W = 48, 32, 20 or 18
shf       sat_48(rs(+-A * 2^22, clamp(C + m + 22, 0, 63))), a shift by a
          register amount
exp       bit length of abs(A)
div       sign(A) min(floor(abs(A) 2^24 / B), 2^23 - 1); 0 when B <= 0
exit      ends the refit when A <= 0 (SOLVE only)
========= ===================================================================

Sequence
--------

P is kept with an LSB of 2^-4 mm, and the normalized quantities (q, r, the
lever arm G = g / d) with an LSB of 2^-20.  The yaw is linearized about the
camera, so the lever arm is g = (-Py, Px, 0) and G = (-qy, qx, 0) is bounded
by the field of view at any distance from the map origin.

=================================== ===========================================
Step                                Format
=================================== ===========================================
P = R(theta) X + t                  rs(c X - s Y, 12) + 4 tx, LSB 2^-4 mm
d = a.P                             rs(., 14) per term, LSB 2^-4 mm
inlier left out                     k = 0 when d <= 0
k = 1 / d                           div of 2^11 by d, LSB 2^-35 per 2^-4 mm
q = k P, G = k (-Py, Px),           LSB 2^-20, b' scaled by 2^9
r = q - b'
gamma = a.G, beta = q.G, q.q, q.r,  LSB 2^-20
G.r, G.G, w = gamma q.q
J^T J theta-theta, J^T r theta      accumulated with LSB 2^-20
k (G - gamma q), k (beta - w),      accumulated with LSB 2^-48
k r, k q.r
k^2, k^2 q, k^2 q.q                 k^2 with LSB 2^-60, accumulated likewise
=================================== ===========================================

The fifteen accumulators hold sums from which SOLVE assembles the 4 x 4
normal matrix H and gradient g with the axis.  With M = (I - q a^T) / d:

.. code-block:: text

   H_tt = (sum k^2) I - a (sum k^2 q)^T - (sum k^2 q) a^T + (sum k^2 q.q) a a^T
   H_theta,t = sum k (G - gamma q) - a sum k (beta - w)
   g_t = sum k r - a sum k (q.r)

SOLVE then scales H symmetrically by powers of two, so that the theta
diagonal and the trace of the translation block lie in [2^30, 2^32), and the
gradient with it.  A diagonal or trace below 256 needs a negative shift
amount, which the shift operation clamps at 0, so that block is then scaled
by 2^22 only and stays below 2^30.  Gaussian elimination without pivoting uses multipliers
with an LSB of 2^-16 from the divider, and the back-substitution returns the
scaled unknowns with an LSB of 2^-33.  A pivot of 2^20 or less, that is
2^-10 to 2^-12 of the scaled diagonal, counts as zero and ends the refit
(64 in release 1.0).  The step is
shifted back to dtheta (LSB 2^-24 rad, at most 0.5 rad) and dt (LSB 2^-10
mm), and the pose is updated:

.. code-block:: text

   c1 = c - rs(s dtheta, 24)          s1 = s + rs(c dtheta, 24)
   n  = rs(c1^2, 8) + rs(s1^2, 8)     f  = 1.5 - n / 2   (one Newton step of 1/sqrt)
   c' = sat_18(rs(c1 f, 22))          s' = sat_18(rs(s1 f, 22))
   nc = rs(c^2, 10) + rs(s^2, 10)     rn = 2^23 - nc
   en = 2^23 - rs(nc rn, 22)          rn' = rs(rn en, 22)   (two Newton steps of 1/nc)
   cd = rs((c' c + s' s) rn', 32)     sd = rs((s' c - c' s) rn', 30)
   ux = rs(tx cd, 14) - rs(ty sd, 16) + dtx
   uy = rs(ty cd, 14) + rs(tx sd, 16) + dty
   tx' = sat_20(rs(ux, 8))            ty' = sat_20(rs(uy, 8))
   tz' = sat_20(tz + rs(dtz, 8))

Because the yaw turns about the camera, the translation turns with it.  The
points in view are carried by c, s and t together, and c and s are not
exactly of unit length, so t is multiplied by the complex ratio
(c' + i s') / (c + i s) of the new and the old rotation, length included.
cd (LSB 2^-22) and sd (LSB 2^-24) are its real and imaginary parts, and
1 / (c^2 + s^2) is taken with an LSB of 2^-22 by two Newton steps from 1,
since c^2 + s^2 lies within 5% of 1 even after a yaw step of 0.5 rad.  With
the camera 120 m from the map origin, a change of one LSB in c or s moves t
by up to 1.8 mm, so t must follow the rounded c and s rather than dtheta.
ux and uy have an LSB of 2^-10 mm, like dt.

Every value of the update is formed from the old pose before any pose
register is written: cd, sd, ux and uy read the old c, s, tx and ty, and
c', s', tx' and ty' are written back last.

A pivot of 2^20 or less counts as zero (see above).  With multipliers of
2^-16, the elimination of a singular matrix leaves a residue of up to about
2^-14 of the scaled diagonal (2^18.4 was the largest seen with one point
repeated), while the smallest pivot of a scene of 100 inliers or more is
above 2^26.

Architecture
------------

====================== ======================================================== ==============
Module                 Function                                                 Multiply-add
====================== ======================================================== ==============
``refit``              inlier buffer, iteration sequence, sharing of the wide   -
                       multiply-add and the divider between the phases
``refit_point``        P = R(theta) X + t and d = a.P                           own, 25 x 18
``refit_terms``        q, G, r, and the products gamma to k^2                   own, 32 x 24
``refit_accumulate``   w, v, beta - w, the two theta terms and the fifteen      wide, shared
                       accumulators
``refit_solve``        H and g from the accumulators, scaling, elimination,     wide, shared
                       back substitution and the step
``refit_update``       rotation and renormalization of c and s, turn and step   wide, shared
                       of the translation
``refit_divider``      k = 2^11 / d for each inlier, and SOLVE's quotients      -
====================== ======================================================== ==============

The inlier pipeline has four stages of one period each: ``refit_point``,
the division for k (d has 27 bits), ``refit_terms`` and ``refit_accumulate``.  A new inlier
enters every period of 32 cycles, and each stage holds one inlier for the
whole period.  A stage reads its inputs from registers that were loaded at
the period boundary, and at the next boundary its results, with every value
that a later stage still reads, are copied into the next stage's input
registers.  The values passed on in this way are px, py and pz
through the divide stage, k through the terms stage, and the fields bx, by
and bz from the buffer read to the terms stage.  No stage needs hazard logic
beyond the order of its own operations.

Each stage issues its operations from a fixed step list indexed by the slot
counter (0 to 31), at most one a cycle on its multiply-add.  A dependent
operation issues no earlier than the multiply-add's latency after the
operation that it reads, the latency being counted from the issue to the
first cycle in which a dependent operation may issue.  The longest chain is
the point stage's (rx, rx, px and the three terms of d).  Because d never
comes near its 32-bit limit, its three terms may be added in any order, and
the pz and py terms go first.  Every multiply-add computes
``sat_W(rs(+-A sat_24(B), n) + C)``, so additions and shifts by constants run
on it with a constant B (``px = tx * 4 + rx`` takes B = 4).  Its operand A is
only as wide as the range of the unit's A operands, which the model derives by
interval arithmetic over the operation list from the input widths
(``python3 model/refit.py --ranges``), and it implements only the shifts and
saturation widths that its unit uses.

================== ====== ======== ========== ============================
Stage              Ops    A (bits) Shifts     Saturation
================== ====== ======== ========== ============================
point              11     25       0, 12, 14  32
divide             1      -        -          quotient, 24
terms              23     32       0, 10,     32, 48
                                   14, 15, 20
accumulate         23     37       0, 7, 19,  32, 48
                                   20
================== ====== ======== ========== ============================

The accumulate stage updates an accumulator only while it holds an inlier, so
the accumulation order is the inlier order.  An inlier with d <= 0 gets
k = 0 from the divider, and every one of its accumulator terms is then
exactly 0.  The accumulators are cleared at the start of each iteration.

The input pose is held for the whole refit, because a zero pivot in any
iteration returns it unchanged.

SOLVE and the pose update run after the pipeline has drained, on the wide
multiply-add of the accumulate stage and on the divider, which are idle by
then.  ``refit_solve`` keeps the upper triangle of the 4 x 4 matrix and the
right-hand side in a register array indexed by row and column, and steps
through elimination and back substitution with row, column and pivot
counters, so that the sequence follows the loops of the SOLVE list.  Besides
the array it holds the products of the axis components (aa), the scale
exponents and their sums, the numerator and the pivot, the multipliers l, the
solution u and the step (dtheta, dt).  The divider latches its operands, so
that the numerator register can be reused while a division runs.  A zero
pivot ends the refit.  ``refit_update`` computes the new pose from the step
and the pose registers, which hold the old pose until the update ends.  It
keeps c1, s1, n, f, the new c and s, nc, rn, en, the dot and cross products,
cd, sd, ux and uy in registers of its own.  The next iteration starts from
the new pose.

Cycles
------

An iteration over N inliers takes 32 (N + 4) cycles in the pipeline, one
period to fill each stage and the drain, followed by SOLVE and the update.
SOLVE issues 112 operations on one multiply-add, ten divisions of 15 cycles
(six in the elimination and four chained in the back substitution) and four
pivot tests, and the update issues 29 operations one after another, five
cycles each (14 in release 1.0, before the translation was turned with the
yaw).  The update adds dt to ux and uy as the addend of their first term,
which equals the SOLVE list's last addition because neither sum comes near
the 48-bit limit.  SOLVE is planned at 600 cycles with the update.  The
unit testbench measures 398 (16,910 cycles for one iteration over 512
inliers, against 32 x 516 = 16,512 for the pipeline), against 323 in
release 1.0.

============== ========== ============================ ==================== ============
Inliers        Iterations Cycles, planned              Cycles, measured     Time at 1 GHz
============== ========== ============================ ==================== ============
512            3          3 (32 x 516 + 600) = 51,336  3 x 16,910 = 50,730  51 us
512            7          7 (32 x 516 + 600) = 119,784 7 x 16,910 = 118,370 118 us
============== ========== ============================ ==================== ============

The refit follows the search of a frame, and its time adds to the frame time
but not to the batch interval of the search.  A clean frame of 2,048
matches with 16 batches and seven iterations over 512 inliers takes 131,362
cycles from its header to its record, measured by the testbench's
``frame_time`` run (Testbench, Frame time).  Release 1.1 adds 75 cycles an
iteration, 225 to 525 cycles a frame, and the cycles per inlier and
iteration stay 32.

Planned size
------------

The planned cells count the multiply-adds from their operand widths, at
about 4.8 cells per bit of the A x B product array and 600 cells for the
rounding, addend and saturation, and every register at one cell a bit with
its share of the operand selection.

================================== ====== ==================================
Part                               Cells  Basis
================================== ====== ==================================
point multiply-add                 2,800  25 x 18 product
terms multiply-add                 4,300  32 x 24 product
wide multiply-add                  6,100  48 x 24, for SOLVE
divider                            1,650  two quotient bits a cycle
pipeline registers                 1,900  four stages and the values passed on
accumulators                       700    fifteen, 37 to 48 bits
SOLVE registers                    1,300  matrix, right-hand side, l, u, step
update registers                   310    nc to uy, 306 bits (release 1.1)
operand selection                  3,200  17 to 35 sources a multiply-add,
                                          and 20 more for the update
sequence and buffer control        600
pipeline registers removed         -100   rx and ry through the divide stage
total                              22,760 21,850 in release 1.0
================================== ====== ==================================

The wide multiply-add serves both the accumulate stage and SOLVE, which never
run at the same time, and the divider serves both the division stage and
SOLVE.

Synthesized alone with a clock-only constraint, the refit of release 1.1 is
22,503 cells and 5,700 registers, against 21,478 cells and 5,491 registers
for release 1.0's RTL synthesized the same way (+1,025 cells).  The update
adds 306 register bits and one of its step counter, and 98 bits of rx and ry
are gone.

Shared multiply-adds
--------------------

From release 1.3 the terms and wide multiply-adds also form the solver's
products during the search (Solver arithmetic, Shared product path).
While the solver holds them (its ``shared`` input), their operand stages
take the solver's a and b, and their partial products leave to the
solver.  Their B operand is 26 bits wide for the solver's negated b, and
the refit's own B is still saturated to 24 bits before it is negated.
Their clock gates open for the refit's own work or for the solver's
datapath enable.  The refit issues only while the solver is idle, which
the spine testbench checks from the first core reset on (``make
unit-spine_smoke``, which fails with the ownership forced).  The refit's operations, cycles and results are those of release
1.2: ``make unit-refit`` passes all 155 cases and ``make unit-refit_lanes``
all 6,606 operations, with the terms unit built as in the design.

Moving the point stage's eleven operations onto the terms multiply-add
(Specification, Area plan) is not implemented.  It would need a period of
at least 34 cycles plus the terms unit's latency and a shift by 12 bits in
that unit.

Skip rules
----------

The refit is skipped, with ``refined`` at 0 and ``pose_out`` equal to
``pose_in``, when ``iterations`` is 0 or fewer than two inliers are buffered.
It ends the same way on a zero pivot in any iteration, also after earlier
iterations have updated the pose.  Inliers with d <= 0 at the current pose are
left out of that iteration.  An iteration in which every inlier is left out
ends on a zero pivot.

Buffer
------

``collect_start`` empties the buffer.  Inlier i is written to word i mod 256
of SRAM i div 256, up to 512 inliers, and ``truncated`` is set by any inlier
beyond that.  During the refit each inlier is read once per iteration.

Testbenches
-----------

``make unit-refit`` runs the unit on 155 cases from the model (scenes of 2
to 600 inliers, one to seven iterations, points behind the camera, the skip
rules, the camera 20 to 130 m from the map origin, one point repeated at 120
seeds and points, a first yaw step of 0.3 rad 100 m out, and a translation
just inside and just past its 20-bit edge 131 m out) and compares
``refined``, ``pose_out``, ``inlier_count`` and ``truncated`` with the
model's.  The generator fails unless each far-camera case refines with no B
operand saturated, each repeated point ends on the pivot floor, and only the
second edge case saturates.  ``make unit-refit_lanes`` issues 6,606 single
operations to the two multipliers and the adder, with random operands,
rounding ties, saturation at every width, shf and exp, and the shifts and
constants of the update, and compares each result with the model's
operation.  The shift clamp of ``shift_clamp`` (h00 below 256) now needs
points near the vertical through the camera, where tz cannot be observed, so
that case ends on the pivot floor and its clamp is covered by the lanes
bench's shf operations alone.  Release 1.0's RTL fails 28 of the 155 cases.  Ties in the adder's
negative rounding change the pose in few scenes, so they are checked there.

Accuracy
--------

``python3 model/refit.py --accuracy 200 7`` draws 200 scenes with points
between 0.5 and 100 m, 100 to 500 inliers with 0.5 to 1 px of image noise at
f = 320 px, a random axis within 0.3 rad of the horizon, and a start pose
with 2 px of angular error and a translation error of 2 px at the median
point range.  It runs the integer refit and a double-precision Gauss-Newton
from the same start, both with seven iterations.

================= ================ ============= ================ =============
Pose              Angle median     Angle p95     Translation      Translation
                  (rad)            (rad)         median (mm)      p95 (mm)
================= ================ ============= ================ =============
start             4.1e-3           1.2e-2        23.9             47.8
integer refit     1.1e-4           3.5e-4        0.56             1.63
float refit       1.1e-4           3.5e-4        0.55             1.61
integer - float   4.1e-6           1.0e-5        0.12             0.17
================= ================ ============= ================ =============

All 200 scenes were refined, and 196 ended closer to the truth than the start
in both angle and translation.  The four others started within 2.2e-4 rad
of the true angle and ended within 2.6e-4 rad of it, with their translation
error reduced.
With three iterations the figures are the same to the digits shown.  The
difference between the integer and the float refit is about the output LSB
of 0.25 mm in translation and 2^-16 in cos and sin.

With ``--distance`` added (``python3 model/refit.py --accuracy 100 7
--distance 4``, the last number being the worker processes), the camera is
placed 0 to 130 m from the map origin in a random horizontal direction,
within 3 m in height, with the points inside the world-point range and the
start error turned about the camera.  The table gives the integer refit
against the float refit, 100 scenes a distance.  The camera centre is the
point that each pose maps to the camera, with the integer pose's rotation
taken from its cos and sin fields as they are.

The integer refit meets its accuracy target when, at every distance, its
angle lies within 3.1e-5 rad (two LSBs of cos and sin) and its camera centre
within 0.5 mm of the float refit's at p95.  The command ends with PASS or
FAIL against these two bounds and exits non-zero on a miss.  A distance at
which no scene is refined counts as a miss.  The translation is listed but
has no bound of its own, for the reason given below the table.

========= ======= ========== ========== ============ ============ ========== ==========
Distance  Refined Angle      Angle p95  Translation  Translation  Centre     Centre
(m)               median     (rad)      median (mm)  p95 (mm)     median     p95 (mm)
                  (rad)                                           (mm)
========= ======= ========== ========== ============ ============ ========== ==========
0         100     4.1e-6     1.1e-5     0.13         0.18         0.13       0.18
10        100     4.6e-6     9.9e-6     0.14         0.22         0.13       0.19
20        100     4.7e-6     1.0e-5     0.16         0.29         0.13       0.19
40        100     4.4e-6     1.2e-5     0.28         0.52         0.12       0.17
80        100     4.3e-6     1.1e-5     0.56         1.05         0.13       0.17
120       100     3.7e-6     1.1e-5     0.76         1.42         0.13       0.18
130       100     5.0e-6     1.2e-5     0.91         1.64         0.12       0.17
========= ======= ========== ========== ============ ============ ========== ==========

Release 1.0's arithmetic refined 30 of the 100 scenes at 10 m and 22 at
120 m, with angle errors of 2e-3 to 1e-2 rad (Refit far from the map
origin, in the run records).  With three iterations the figures above
change by at most 0.02 mm.

The translation grows with the distance although the camera centre does
not.  t is the map origin seen from the camera, so an angle difference
turns it by that angle about the camera, and the p95 angle of 1.1e-5 rad at
120 m moves t by 120,000 mm x 1.1e-5 = 1.3 mm.  The output cos and sin add
their quantization at the same scale.  Rounded to 2^-16, the length of
(c, s) differs from 1 by up to about 1e-5 and scales t by as much, up to
1.2 mm at 120 m.  The two act at right angles to each other and give the
table's 1.42 mm together.  One LSB of cos and sin (1.5e-5 rad) is 1.8 mm of
t at 120 m, and 0.5 mm there would need the angle within 4.2e-6 rad, about
a quarter of an LSB, so a fixed bound on t cannot hold at every distance.
The camera centre, which is what a user of the pose needs, is formed from
c, s and t together.  The integer refit's t follows its own rounded c and
s, and the centre stays within 0.19 mm at p95 at every distance.

A yaw as a sixth number (``--accuracy 20 3 --distance 6 0.3``) starts every
scene that far off in yaw, turned about the camera, at 0, 120 and 130 m.
With 0.05, 0.1 and 0.3 rad, three and seven iterations, every scene was
refined, the angle stayed within 1.4e-5 rad and the camera centre within
0.20 mm of the float refit's at p95.
