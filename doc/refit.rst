Refit arithmetic
================

The refit unit runs Gauss-Newton on (theta, tx, ty, tz) as a fixed list of
register operations, INLIER once per buffered inlier and iteration and SOLVE
once per iteration.  The reference model (``model/refit.py``) defines the
operations and runs them in list order.  The hardware is a fixed datapath for
the same operations: two multipliers, an adder and a divider, each with its
operands wired by time slot.  INLIER is modulo-scheduled with a new inlier
every 24 cycles, and SOLVE runs on multiplier 0, the adder and the divider.
The model schedules both, sizes every register and writes
``refit_datapath.sv`` (registers, operand routing, SOLVE row sequence) and
``refit_pkg.sv`` with ``python3 model/refit.py --rtl rtl``.  The units, the
sequencer and the inlier buffer are written by hand.  The hardware has no
hazard logic.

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

A mac whose factor B is a constant power of two, or whose operand A is a
constant, runs on the adder.  Every other mac, shf, exp and exit runs on a
multiplier.

=============== ======================================= ========== =======
Unit            Operations                              Operands   Latency
=============== ======================================= ========== =======
multiplier 0    mac, shf, exp, exit; INLIER and SOLVE   A 48 bits  5
multiplier 1    mac; INLIER                             A 32 bits  5
adder           mac with a constant factor; both        48 bits    4
divider         div; both                               48 bits    15
=============== ======================================= ========== =======

The latency counts from issue to the first dependent issue.  A multiplier
registers its operands with B saturated and negated, so that the sign is part
of the product, and forms partial products of 12-bit slices of A.  The addend
enters the sum above the rounding bit, since
``rs(p, n) + c = (p + 2^(n-1) + c 2^n) >> n``.  The next stages add, shift and
saturate into the result register.  The adder rounds the magnitude and takes
the sign in its final add, ``rs(-v, n) = -((v + 2^(n-1) - 1) >> n)``.  The
divider produces two quotient bits a cycle from 4r - d, 4r - 2d and 4r - 3d,
and takes a new operation every 15 cycles.

Sequence
--------

P is kept with an LSB of 2^-4 mm, and the normalized quantities (q, r, the
lever arm G = g / d) with an LSB of 2^-20.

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

INLIER holds 46 products, 11 additions and one division.  A new inlier starts
every 24 cycles, and up to four inliers are in flight (stages 0 to 3).  The
products fill 46 of the 48 multiplier slots of a period.  In each slot of the
period every unit reads its operands from fixed registers, so the operand
multiplexers are selected by the slot counter.  The inlier is read from the
buffer in the first cycle of its period and written into the field registers
at the end of the second.

An accumulator update issues only while its stage holds an inlier, so the
accumulation order follows the inlier order.  Every other operation issues in
every period of the loop, including those that fill and drain it, because the
copy chains below shift on each write.  An inlier with d <= 0 gets k = 0 from
the divider, and every one of its accumulator terms is then exactly 0.  The
accumulators are cleared in one cycle at the start of each iteration.

SOLVE is list-scheduled into 114 rows of 314 cycles.  A row issues up to one
operation on each of multiplier 0, the adder and the divider, and holds the
number of idle cycles up to the next row.  The last row waits until every
result is written.  Operations after an exit issue after it, and operations
already issued when an exit is taken complete without their results being
used.

Registers
---------

Every register is as wide as the range of its value over all inputs, found by
interval arithmetic over the operation list from the input widths, the
saturation points and 512 inliers for the accumulators.  The results therefore
equal the model's for any input, not only for the scenes measured.

=============== ===== ========= ===============================================
Register        Count Bits      Use
=============== ===== ========= ===============================================
accumulators    15    41 to 48  running sums; SOLVE temporaries once read
pose            5     18, 20    cos, sin, t, loaded from ``pose_in`` at start
fields          6     18, 13    X, Y, Z; b' with three copies
inlier values   19    23 to 37  shared within a unit by the slots they live in
scratch         5     8, 48     SOLVE temporaries
=============== ===== ========= ===============================================

The 1,843 register bits of the datapath include the copies.  A value read
within 24 cycles of its write shares a register of its unit with values that
live in other slots.  A value read later (rx, ry, px, py, pz, k and b') has a
chain of copies, shifted by every write, and each read takes the copy of its
period.  SOLVE places its temporaries by lifetime in the accumulators, once
they have been read, and in five scratch registers, preferring a register that
the reading ports already reach.

Every register has its own clock gate, whose enable is registered a cycle
ahead of the write from the destination that the unit carries down its
pipeline.  The units' gates are enabled by a registered flag while the refit
runs and until their last stage has drained.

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

Cycles
------

An iteration over N inliers takes one cycle of CLEAR, 24 (N + 3) + 1 cycles
of the loop, one cycle to SOLVE and 314 cycles of SOLVE, that is 24 N + 389.
Measured in the unit testbench (``make unit-refit``), against the three-lane
programmable machine at 20 cycles per inlier:

================== ========== ======= ========== ========
Case               Iterations Inliers Cycles     Before
================== ========== ======= ========== ========
scene_120_iter3    3          120     9,810      8,611
scene_300_iter7    7          300     53,126     45,287
stream_600_iter2   2          512     25,357     21,422
================== ========== ======= ========== ========

A full buffer takes about 38,000 cycles at three iterations and 88,700 at
seven.

Synthesis
---------

Scratch synthesis of the unit's sources with the ASAP7 RVT and LVT libraries
at the SS corner, a 1.0 ns clock, 30 ps of uncertainty and ports constrained
at half the period:

========================== ====== ========= =========== ========
Design                     Cells  Registers Area (um^2) Slack
========================== ====== ========= =========== ========
programmable, one lane     19,290 3,168     -           -60 ps
programmable, three lanes  34,603 5,611     7,035       +12 ps
fixed datapath             21,325 3,635     5,427       +1 ps
========================== ====== ========= =========== ========

The project's synthesis script (``SYNTH_RUN``, registers kept as written)
gives 20,787 cells, 3,696 registers, 5,811 um^2 and +2 ps for the fixed
datapath, against 32,681 cells and 7,609 um^2 for the three-lane machine.
The longest paths have 18 to 22 cells, in the slice products of multiplier 1
and the shift and round of the adder.

With the hierarchy kept (22,323 cells in all) the parts are:

=================================== ======
Part                                Cells
=================================== ======
multiplier 0                        5,938
multiplier 1                        3,689
adder                               1,668
divider                             1,654
registers and operand routing       8,356
sequencer, buffer control, outputs  906
=================================== ======

The operand multiplexers of multiplier 0 and the adder select among 22 to 29
sources each, about half of them SOLVE values, and the multipliers are sized
for SOLVE's 48-bit operands.

Testbenches
-----------

``make unit-refit`` runs the unit on twelve cases from the model (scenes of 2
to 600 inliers, one to seven iterations, points behind the camera, a repeated
point and the skip rules) and compares ``refined``, ``pose_out``,
``inlier_count`` and ``truncated`` with the model's.  ``make unit-refit_lanes``
issues 5,800 single operations to the two multipliers and the adder, with
random operands, rounding ties, saturation at every width, shf and exp, and
compares each result with the model's operation.  Ties in the adder's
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
integer - float   4.2e-6           1.2e-5        0.12             0.18
================= ================ ============= ================ =============

All 200 scenes were refined, and 196 ended closer to the truth than the start
in both angle and translation.  The four others started within 2.2e-4 rad
of the true angle and ended within 2.6e-4 rad of it, with their translation
error reduced.
With three iterations the figures are the same to the digits shown.  The
difference between the integer and the float refit is about the output LSB
of 0.25 mm in translation and 2^-16 in cos and sin.
