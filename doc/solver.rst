Solver arithmetic
=================

The solver works from the normal of the plane that holds both bearings.  With
m = b'1 x b'2 and D = X2 - X1, the rotated baseline R D must lie in that plane,
so m . (R D) = 0, which gives

.. code-block:: text

   alpha cos + beta sin + gamma = 0
   alpha = mx Dx + my Dy,   beta = my Dx - mx Dy,   gamma = mz Dz

This is the equation of the specification (section Solver) with d1 already
eliminated, and it needs no axis, because the bearings are scaled to
a.b' = 1 before they reach the engine.  The solver therefore has no ``axis``
port, although the model keeps the argument.

The depths follow from d1 m = b'2 x R D and d2 m = b'1 x R D, projected
on the horizontal part of m, whose squared length is
``(alpha^2 + beta^2) / |D_h|^2``.  One reciprocal thus serves both the rotation
and the depth.

Fixed-point sequence
--------------------

``rs(x, k)`` is (x + 2^(k-1)) >>> k, rounding half up, and a negative k is a
left shift.  ``len(x)`` is the bit length of ``|x|``.  Every intermediate fits
the register width given, which the reference model asserts.

==== ======================================================== ====== ===========
Step Operation                                                Width  Rounding
==== ======================================================== ====== ===========
1    m = b'1 x b'2, exact (LSB 2^-22)                         27     exact
2    S = 20 - len(m); m' = rs(m, -S)                          22     half up
3    D = X2 - X1; SD = 18 - len(Dx, Dy); D' = D << SD         22     exact
4    alpha, beta, gamma from m' and D'                        44     exact
5    j = len(alpha, beta) - 18; A, B, G = rs(., j)            21     half up
6    rho = A^2 + B^2; h = (A - G)(A + G) + B^2                40     exact
7    root = floor(sqrt(h)); r = floor(2^56 / rho)             20, 23 floor
8    W = rs(Dx'^2 + Dy'^2, 10); w = rs(W r, 26)               28, 25 half up
9    g = rs(m'_h x b'2, 11); k = rs(m'_h x b'1, 11)           25     half up
10   g_alpha, g_beta, g_gamma = rs(., 17) as in step 4; k     28     half up
11   cn = rs(-A G + sigma B root, 14); sn = rs(-B G - sigma
     A root, 14)                                              28     half up
12   cos = rs(cn r, 26); sin = rs(sn r, 26)                   18     half up
13   N1 = rs(cos g_alpha + sin g_beta + 2^16 g_gamma, 16)     28     half up
14   N2 = cos k_alpha + sin k_beta + 2^16 k_gamma (sign)      56     exact
15   d1 = rs(N1 w, 2j + SD - S - 25), LSB 2^-6 mm             27     half up
16   Rx = rs(cos X1 - sin Y1, 10); Ry = rs(sin X1 + cos Y1,
     10)                                                      28     half up
17   tx = rs(d1 b'1x - 2^11 Rx, 15), ty alike;
     tz = rs(d1 b'1z - 2^17 Z1, 15), LSB 0.25 mm              20     half up
==== ======================================================== ====== ===========

Steps 11 to 17 run once for each root, sigma = +1 first.  The '+' root is
emitted ahead of the '-' root when both are taken.

Rejection
---------

The pair gives a single result without a hypothesis when:

- ``pair_screened`` is set,
- len(m) < 8 (the bearings are parallel to within 2^-15),
- the horizontal baseline is zero, or ``|Dz'| >= 2^21`` (the baseline is more than
  eight times steeper than it is long),
- len(alpha, beta) <= 20 (the bearing plane is nearly horizontal, or the
  baseline nearly vertical, relative to their lengths),
- len(gamma) >= len(alpha, beta) + 2, or h < 0 (no real root), or
- both roots are rejected.

A root is rejected when N1 <= 0 or N2 <= 0 (a point behind the camera), when
d1 is 0 or at least 2^27 (2 km), or when a translation component does not fit
20 bits.  When root = 0 the two roots coincide, and only the '+' root is
emitted.

Sequencing
----------

Each operation forms a0 b0 + a1 b1 + 2^16 c on 28 x 25-bit operands, either
b negated, with a rounding right shift, in three registered stages (operand,
partial products, sum).  The first two stages are those of the refit's
terms and wide multiply-adds, which are idle during the search (Shared
product path below), and the sum stage is the solver's own.  The shift acts on the sum
extended by 9 zero bits, so that an amount from 9 down to 0 is a left shift,
which the depth of step 15 needs.  One operation issues a step from a fixed
schedule of 49 operations, and its result leaves the unit three steps later.
An operand can be taken from the result as it leaves (forwarded), so that
most short-lived values need no register.  The scaled baseline D' is formed
in the unit as D 2^SD.  The lengths for steps 2 and 5 are taken from the
sums as they leave, the normal is rounded in one step, and alpha, beta and
gamma are rounded in place one a step by one shared shifter.  The divider
and the square root take their operands from the sum and produce two bits a
cycle in 13 and 11 cycles.

A root's N1 <= 0 is found from the sum, and d1 >= 2^27 from the bit length
of the sum, so that neither passes the output shifter.  When the depth shift
of step 15 is below -9 the root is rejected without a product, because
N1 >= 1 and w >= 2^17 then give d1 >= 2^27.

======================== ==================================================
Step                     Operations issued
======================== ==================================================
1 to 6                   m (three), D' (three)
7                        normal rounded in place
8 to 10                  alpha, beta, gamma
11 to 29                 g, k, rho, h, g_alpha to k_gamma, W
13 to 15                 alpha, beta, gamma rounded in place
18, 19                   divider and square root start
30 to 39                 cn, sn, w, cos and sin of both roots
38 to 54                 N1, N2, d1, R X1, t of both roots
58                       last step, results offered
======================== ==================================================

A pair is accepted in cycle 0 and its results are offered in cycle 58, and
the next pair is accepted in cycle 59.  The initiation interval is therefore
59 cycles when the results are taken within 33 cycles.  The pose registers
hold the results while they are offered and are written again from step 36,
so a pair waits in step 33 while results of the previous pair are still
untaken.  A screened pair passes in one cycle.  The pair fields are taken
into their registers on every cycle while the solver is idle.  The sequence
and the units run behind one clock gate that is open while a pair is in
progress and not waiting, and each working register behind its own clock
gate, opened in the steps that write it.

Cells and timing
----------------

Synthesis of the solver alone, ASAP7 SS (0.63 V), 1,000 ps clock, for the
earlier sequence with one register for each value and for the sequence
above.  The ideal-clock slack counts wires by fan-out alone, and the layout
estimate adds wires, clock tree and port buffers.

=================================== ============ ============
Measure                             Before       After
=================================== ============ ============
RVT and LVT, effort high: cells     16,103       10,197
registers                           2,613        1,551
worst slack, ideal clock            -62 ps       -34 ps
worst slack, layout estimate        +1 ps        +3 ps
flow settings (R, L, SL; 5%         17,447       10,197
derate): cells
worst slack, ideal clock            +5 ps        -6 ps
worst slack, layout estimate        -3 ps        +2 ps
initiation interval                 61 cycles    59 cycles
=================================== ============ ============

The product unit held about 4,400 of the cells.  In release 1.3 the solver
has 5,868 cells in the top's synthesis (11,315 in release 1.2, Specification,
Sizes), of which its sum stage holds 842.  The longest paths are the
partial products of the product unit and the divider's two subtractions a
cycle.

Shared product path
-------------------

From release 1.3 the solver has no multipliers of its own.  While a pair is
in progress it owns the refit's terms multiply-add (A of 32 bits) for the
first product and the wide multiply-add (A of 48 bits) for the second.  It
sends a, sign-extended, and b, negated where the step asks and forwarded
from the leaving result where the step takes one, into the units' operand
stages, with B of 26 bits.  The units' partial products (three slices of
12 bits of a from the terms unit and four from the wide one, 39 bits each)
come back into the solver's sum stage with 2^16 c and the rounding bit, so
the units' own sum, shift and saturation stages are not on the solver's
path.  The units' clock gates open with the solver's datapath gate, so a
pair that waits at step 33 freezes its products in flight.  The divider
and the square root stay in the solver, because the refit's divider takes
15 cycles where the schedule leaves 12.

The step list, the forwarding and the timing are those above, and
``make unit-solver`` runs the solver with the two units: 601 pairs twice,
782 results a pass, no mismatch, an initiation interval of 59 cycles and
2,756 cycles held at step 33.

Accuracy
--------

Scenes are drawn by ``random_scene`` in the reference model: camera within
1 m of the local origin, yaw free, pitch within 0.3 rad and roll within
0.2 rad, points at 0.5 to 100 m (log-uniform) over a 640 x 480 image at
f = 320 px, all fields quantized as in the match record.  The inlier test is
that of the scoring lanes at tau = 205 (one pixel).

========================================= ============
Measure (20,000 pairs, seed 5)            Result
========================================= ============
pairs rejected by the solver              111 (0.56%)
solved pairs with a root that keeps both  99.89%
matches as inliers
solved pairs whose every root keeps both  99.34%
hypotheses off the float reference by     3 of 4,388
more than 1e-3 in cos or sin, or 1% of
d1 + 2 mm in t (seed 7)
========================================= ============

The figures are printed by ``python3 -m model.solver``, which fails when the
rate falls below 99% or more than 0.5% of hypotheses are off.  The misses are
pairs with nearly parallel bearings, where the 2^-11 quantization of b'
dominates.
