Refit arithmetic
================

The refit unit runs Gauss-Newton on (theta, tx, ty, tz) as a fixed program of
register operations.  Three pipelined multiply-add lanes, one radix-4 divider
and a register file carry out every step.  The reference model
(``model/refit.py``) schedules the program, assigns its registers and writes
the generated sources with ``python3 model/refit.py --rtl rtl``: the program
table ``refit_program.sv``, the register file ``refit_registers.sv`` and the
constants ``refit_pkg.sv``.  The model then runs the same table cycle by cycle,
so the model and the hardware execute the same operations in the same cycles.
The hardware has no hazard logic.

Operations
----------

A program row issues up to one operation in each lane.  Operands are read in
the issue cycle from the register file, whose read sources are the registers
of the program, the constants it uses (0, 1 and the immediates), the fields
X, Y, Z, b'x, b'y, b'z of the inliers in flight and the axis.  Cos, sin, tx,
ty and tz are loaded from ``pose_in`` at ``start``.  Every result is rounded
half up, ``rs(v, n) = (v + 2^(n-1)) >> n`` for n > 0.

========= ===================================================================
Operation Result
========= ===================================================================
mac       sat_W(rs(+-A * B, n) + C), B saturated to 24 bits,
          W = 48, 32, 20 or 18
shf       sat_48(rs(+-A * 2^22, clamp(C + m + 22, 0, 63))), a shift by a
          register amount
exp       bit length of abs(A) (lane 0)
div       sign(A) min(floor(abs(A) 2^24 / B), 2^23 - 1); 0 when B <= 0
          (lane 0 issue slot)
exit      ends the refit when A <= 0 (lane 0, SOLVE only)
========= ===================================================================

A multiply-add takes six cycles from issue to a dependent issue: operand
read, four 12 x 24 partial products, their sum, sign and rounding shift, add
and saturation into a result register, and the register file write.  The
register file enables are registered one cycle ahead of the write, and every
register has its own clock gate.  The divider produces two quotient bits a
cycle from 4r - d, 4r - 2d and 4r - 3d.  Its result can be read 16 cycles
after issue, and it takes a new operation every 15 cycles.

Sequence
--------

The program has three segments.  CLEAR and SOLVE run once per iteration, and
INLIER once per buffered inlier and iteration.  P is kept
with an LSB of 2^-4 mm, and the normalized quantities (q, r, the lever arm
G = g / d) with an LSB of 2^-20.

=================================== ===========================================
Step                                Format
=================================== ===========================================
P = R(theta) X + t                  rs(c X - s Y, 12) + 4 tx, LSB 2^-4 mm
d = a.P                             rs(., 14) per term, LSB 2^-4 mm
inlier left out                     k = 0 when d <= 0
k = 1 / d                           div of 2^11 by d, LSB 2^-35 per 2^-4 mm
q = k P, G = k g, r = q - b'        LSB 2^-20, b' scaled by 2^9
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
gradient with it.  Gaussian elimination without pivoting uses multipliers
with an LSB of 2^-16 from the divider, and the back-substitution returns the
scaled unknowns with an LSB of 2^-33.  A pivot below 64, that is below about
2^-24 of the scaled diagonal, counts as zero and ends the refit.  The step is
shifted back to dtheta (LSB 2^-24 rad, at most 0.5 rad) and dt (LSB 2^-10
mm), and the pose is updated:

.. code-block:: text

   c1 = c - rs(s dtheta, 24)          s1 = s + rs(c dtheta, 24)
   n  = rs(c1^2, 8) + rs(s1^2, 8)     f  = 1.5 - n / 2   (one Newton step of 1/sqrt)
   c' = sat_18(rs(c1 f, 22))          s' = sat_18(rs(s1 f, 22))
   t' = sat_20(t + rs(dt, 8))

Schedule
--------

CLEAR and SOLVE are list-scheduled over the three lanes.  A row holds a delay
field for the idle cycles up to the next row, and the last row waits until
every result of its segment is written.  Operations after an exit issue after
it.

INLIER is modulo-scheduled: a new inlier starts every 20 cycles, so a row of
the loop holds operations of up to five inliers in flight (stages 0 to 4).
Each operation carries its stage, and it issues only while that stage holds
an inlier, which fills and drains the loop.  Values that live longer than 20
cycles have up to four copies, and the loop body is unrolled four times
(80 rows).  The inlier is read from the buffer one cycle before the first row
of its period and written into the field registers of its copy.  Each
accumulator is updated once per inlier, so the accumulation order follows the
inlier order.  An inlier with d <= 0 gets k = 0 from the divider, and every
one of its accumulator terms is then exactly 0.  The inlier temporaries
saturate at 32 bits, about 2^4 above the largest value seen in the accuracy
scenes, and k^2 at 48 bits.

=============== ===== =============================================
Register        Count Use
=============== ===== =============================================
accumulators    15    48 bits, cleared by CLEAR
pose            5     cos, sin 18 bits, t 20 bits
fields          24    four copies of X, Y, Z (18 bits), b' (13 bits)
temporaries     23    32 bits, inlier values and SOLVE divisions
temporaries     19    48 bits, SOLVE and k^2
=============== ===== =============================================

Skip rules
----------

The refit is skipped, with ``refined`` at 0 and ``pose_out`` equal to
``pose_in``, when ``iterations`` is 0 or fewer than two inliers are buffered.
It ends the same way on a zero pivot in any iteration, also after earlier
iterations have updated the pose.  Inliers with d <= 0 at the current pose are
left out of that iteration.  An iteration in which every inlier is left out
ends on a zero pivot.  Operations already issued when an exit is taken
complete, and their results are not used.

Buffer
------

``collect_start`` empties the buffer.  Inlier i is written to word i mod 256
of SRAM i div 256, up to 512 inliers, and ``truncated`` is set by any inlier
beyond that.  During the refit each inlier is read once per iteration, one
cycle before its first row, so a read costs no cycle.

Cycles
------

An iteration takes 10 cycles of CLEAR, 20 (N + 4) + 15 cycles of the loop
over N inliers and 364 cycles of SOLVE, about 20 N + 390.  Measured in the unit
testbench (``make unit-refit``):

================== ========== ======= ========== ========
Case               Iterations Inliers Cycles     Before
================== ========== ======= ========== ========
scene_120_iter3    3          120     8,611      39,353
scene_300_iter7    7          300     45,287     224,113
stream_600_iter2   2          512     21,422     108,558
================== ========== ======= ========== ========

A full buffer takes about 32,000 cycles at three iterations and 75,000 at
seven, against 163,000 and 385,000 with one operation at a time.

Synthesis
---------

Scratch synthesis of the unit with the ASAP7 RVT and LVT libraries at the SS
corner, a 1.0 ns clock and 30 ps of uncertainty:

=============== ========= ========= =====================================
Design          Cells     Registers Slack
=============== ========= ========= =====================================
one lane        19,290    3,168     -60 ps, program counter to clock gate
three lanes     34,603    5,611     +12 ps, partial product in a lane
=============== ========= ========= =====================================

The read ports are the largest part of the three-lane design.  Each of the
nine ports selects among 25 to 50 registers and constants.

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
integer - float   4.2e-6           1.2e-5        0.12             0.18
================= ================ ============= ================ =============

All 200 scenes were refined, and 196 ended closer to the truth than the start
in both angle and translation.  The four others started within 2.2e-4 rad
of the true angle and ended within 2.6e-4 rad of it, with their translation
error reduced.
With three iterations the figures are the same to the digits shown.  The
difference between the integer and the float refit is about the output LSB
of 0.25 mm in translation and 2^-16 in cos and sin.
