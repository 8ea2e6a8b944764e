Sampler and stop threshold
==========================

The sampler draws pairs of records from the sample memory and offers them to
the solver, and the stop threshold unit computes T(s) for the tally.  Their
ports are listed in Spine units.  Each unit also has ``scan_en``, the test
enable of its clock gates.

Sampler
-------

Draw
~~~~

The PRNG is xorshift32, loaded at ``frame_start`` from ``seed``, with 0
replaced by 0x9E3779B9.  With M = min(N, 256), a pair takes two steps:

.. code-block:: text

   x ^= x << 13;  x ^= x >> 17;  x ^= x << 5      (32 bits)
   i  = (x * M) >> 32                             first step
   j0 = (x * (M - 1)) >> 32                       second step
   j  = j0 + (j0 >= i)

Record i goes out on ``pair_first`` and record j on ``pair_second``.  No pair
is drawn while N < 2 or in the cycle of ``frame_start``.

The state advances only for pairs that are taken.  The unit keeps the state
after the last taken pair.  In every cycle in which ``draw_enable`` is low,
all pairs in progress are dropped, the one on offer included, and the working
state returns to the kept state.  A pair taken in the cycle in which
``draw_enable`` falls counts as taken.  The solver therefore receives exactly
the draw sequence of the seed, whatever the timing of ``draw_enable`` and
``pair_ready``, and the reference model (``model/sampler.py``) gives it one
``Sampler.draw`` call a pair.

Screen
~~~~~~

A pair is screened when

.. code-block:: text

   (u_i - u_j)^2 + (v_i - v_j)^2 < PAIR_DISTANCE^2

with u and v the image fields of the match records.  ``PAIR_DISTANCE`` = 0
screens no pair.  The hardware squares only the low 8 bits of ``|du|`` and ``|dv|``
and never screens a pair whose ``|du|`` or ``|dv|`` is 256 or more, which gives the
same result because PAIR_DISTANCE^2 is at most 65,025.

Pipeline
~~~~~~~~

Each 32 x 9 multiply is split into the registered partial products
x * M[3:0] and x * M[8:4], which are added in the next cycle.  The indices
of the next pair are drawn while the current pair is read and screened, so
the draw never limits the rate.

===== ==================================================================
Cycle Draw, from the first step
===== ==================================================================
0     first PRNG step
1     second PRNG step, partial products of x * M
2     i, partial products of x * (M - 1)
3     j0
4     j, indices held for the read
===== ==================================================================

The sample memory is read in the cycle in which the previous pair is taken,
or as soon as the indices are ready when no pair is on offer.  While
``sample_write`` is high the memory port belongs to the load, so
``draw_enable`` must be low then (an assertion checks it).

===== ==================================================================
Cycle Read and screen, from the read of record i
===== ==================================================================
0     memory access at i
1     memory access at j, record i into ``pair_first``
2     record j into ``pair_second``
3     ``|du|`` and ``|dv|``
4     squares
5     compare into ``pair_screened``
6     ``pair_valid`` high
===== ==================================================================

The first pair is offered 11 cycles after ``draw_enable`` rises, and
further pairs follow every 6 cycles while ``pair_ready`` is high.  The solver
takes an unscreened pair at most every 64 cycles, so the rate matters only
for runs of screened pairs.  ``pair_first`` and ``pair_second`` are loaded
through their own clock gates.

Stop threshold
--------------

Algorithm
~~~~~~~~~

The unit computes an upper bound of N^2 (1 - e^-q) with q = K / s, and then
the exact ceiling of its square root:

.. code-block:: text

   T = ceil(sqrt(Y)),   Y >= N^2 (1 - exp(-K / s))

Every rounding makes Y larger, so T is never below the float value
N sqrt(1 - exp(-K / s)) and the confidence is never overstated.  The
product N^2 e^-q is carried with 16 fraction bits from the start, so its
error is counted in units of counts squared.  This is what the final
comparison with t^2 needs, and small q needs no separate path.

==== ============================================================ ========== ======
Step Operation                                                    Rounding   Cycles
==== ============================================================ ========== ======
1    Q = floor((K 2^20 + s - 1) / s), radix-4 restoring division, up         18
     36 bits with 32 fraction bits; N^2 by shift-add, 12 cycles,
     in parallel
2    P = N^2 2^15; for j = 4 down to 0, when Q >= 2^j LN2:        down       5
     Q -= 2^j LN2 and P >>= 2^j; P has 40 bits, 16 of them
     fraction
3    X = LN2 - Q                                                             1
4    for i = 1 to 15, when X >= L(i): X -= L(i) and P += P >> i;   down       20
     from i = 16 on, in groups of four (16 to 19, 20 to 23,
     24 to 27, 28 to 31, 32), each step of a group adding
     P0 >> i to P, P0 being P before the group
5    Y = N^2 - (P >> 16), 24 bits                                 up         1
6    t = ceil(sqrt(Y)), two result bits a cycle                   up         6
7    T = 4095 when s = 0, 0 when K = 0, t otherwise                          1
==== ============================================================ ========== ======

LN2 = floor(ln 2 x 2^32) = 0xB172_17F7 and L(i) = ceil(ln(1 + 2^-i) x 2^32).
Step 2 splits q into k ln 2 + r, and steps 3 and 4 form
e^-q = 2^-(k+1) e^(ln 2 - r), the exponential being the product of the
factors (1 + 2^-i) whose logarithms the loop removes from X.  Because
L(i) is never more than the sum of the later terms, one pass leaves less
than L(32) = 1 unit of X.  From i = 16 on L(i) is 2^(32-i), so the steps of
a group read single bits of X and can be taken together.  Adding P0 >> i in
place of the running P leaves P slightly low, so Y and T can only come out
higher than with single steps, never lower.  Step 5 equals the ceiling of the fixed-point
value N^2 - P / 2^16.

Timing
~~~~~~

``done`` is high 53 cycles after ``start``, for every input.  Steps 1 to 6
take cycles 1 to 51 and step 7 takes cycle 52.  The operands are sampled
with ``start`` and may change afterwards.  A ``start`` during a computation
restarts it, and only the last one gives ``done``.  ``threshold`` is 4095 after reset and changes only with ``done``.
The datapath runs on a clock gate that is open from ``start`` to ``done``.

Accuracy
~~~~~~~~

The figures below come from ``python3 -m model.tally --accuracy``, over
s = 1 to 100,000 and K = ceil(-ln(1 - p) x 4096).  f is the float value
N sqrt(1 - exp(-K / s)).

======== ====== ===== =============== ================= ============= ============
p        K      N     (T - f) / f     (T - ceil f) /    Y error,      s with
                      worst           ceil f, worst     counts^2      T > ceil f
======== ====== ===== =============== ================= ============= ============
0.5      2840   2     188.9           0                 0.00013       0
0.5      2840   100   2.798           0                 0.00020       0
0.5      2840   2,048 0.1667          0.1667            0.01062       28
0.9      9432   2     103.2           0                 0.00013       0
0.9      9432   100   1.084           1.000             0.00022       2
0.9      9432   2,048 0.1000          0.1000            0.01164       34
0.99     18863  2     72.7            0                 0.00013       0
0.99     18863  100   1.000           1.000             0.00023       6
0.99     18863  2,048 0.0714          0.0714            0.01170       19
0.999    28295  2     59.2            0                 0.00014       0
0.999    28295  100   1.000           1.000             0.00023       6
0.999    28295  2,048 0.0575          0.0556            0.01136       15
0.99999  47157  2     45.6            0                 0.00014       0
0.99999  47157  100   0.8640          0.5000            0.00022       1
0.99999  47157  2,048 0.0455          0.0455            0.01166       10
======== ====== ===== =============== ================= ============= ============

T is never below f, and never more than ceil(f) + 1.  The first column is
set by the integer result itself, since T is at least 1 wherever K > 0
while f falls far below 1 at large s and small N.  T exceeds ceil(f) only
where N^2 (1 - e^-q) lies within the Y error below a perfect square, which
happens for at most 34 of the 100,000 values of s.

Verification
------------

============================== ==========================================================
Bench                          Checks
============================== ==========================================================
``make unit-sampler``          2,060 pairs in 12 cases (N = 0, 1, 2, 3, 100, 255, 256,
                               257, 2,048 and 4,095, zero seeds, ``PAIR_DISTANCE`` 0 to
                               255) against the model in order, every bit of both
                               records and the screen flag, with random ``pair_ready``
                               and ``draw_enable`` drops; offers held stable and
                               withdrawn after a low ``draw_enable``; no pair at N < 2;
                               first pair latency and interval
``make unit-stop_threshold``   4,107 thresholds (s = 0, K = 0, N up to 4,095, s up to
                               131,071) against the model, operands changed after
                               ``start``, restarts, ``done`` once a start,
                               ``threshold`` held after ``done``, latency
============================== ==========================================================
