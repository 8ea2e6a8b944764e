Specification
=============

Sawyer-RANSAC finds the yaw and translation of a camera from up to 2,048
matches between map points and gravity-levelled bearings.  The front-end has
already turned the bearings into the gravity frame with the IMU, so only a
rotation about the vertical and a translation remain.  The engine runs RANSAC
with a closed-form two-point solver, refines the best hypothesis by
Gauss-Newton and returns one pose record for every frame.  It is built in
ASAP7 at 1.1 GHz (``clk`` at 909 ps), a grade whose layouts also serve the
mission clock of 1.0 GHz, as two levels: the top level ``sawyer_ransac`` holds the
spine logic and three SRAMs, and the scoring partition ``sawyer_score`` is
hardened once and placed four times as ``u_score0`` to ``u_score3``, west to
east.

Ports, record formats, registers and resets are given in the interface
document (Interface).  This document gives the behaviour behind them, the
arithmetic, the clocking and the floorplan.

Frame sequence
--------------

A frame passes through the phases below, and ``frame_ctl`` owns the phase.

Load
   The header opens the frame.  The settings (``THRESHOLD``,
   ``CONFIDENCE``, ``SEED``, ``BATCH_LIMIT``, ``REFIT_ITERS``,
   ``PAIR_DISTANCE``) are sampled, the PRNG is loaded from the seed and a
   FRAME beat with the axis and tau goes to all four partitions.  Good match
   i goes to partition ``i mod 4`` as a MATCH beat, and matches 0 to 255 are
   also written to word i of the sample memory.  At ``match_last`` each
   partition p receives a COUNT beat with its own count
   n_p = ceil((N - p) / 4) (0 when N <= p) and the batch length
   R = ceil(N / 4).

Search
   Runs only when N >= 2 and the header was good.  The sampler draws pairs,
   the solver turns them into hypotheses, and batches of two hypotheses are
   scored in all partitions at once.  The tally keeps the best hypothesis and
   decides after every batch whether to stop.

Collect
   Runs when a hypothesis was scored.  The best hypothesis goes to lane 0 of
   every partition.  Partition 0 is started by ``ctl_collect`` and streams
   its inliers; each later partition is started once the previous one has
   raised ``inl_done``.  The first 512 inliers are written to the refit
   buffer.

Refit
   Gauss-Newton over the buffered inliers, ``REFIT_ITERS`` iterations.  It is
   skipped when ``REFIT_ITERS`` is 0, when fewer than two inliers are
   buffered, or when a pivot of the normal equations is zero.

Rescore
   When the refit ran, one batch scores the refined hypothesis in lane 0.
   The refined pose is taken when its count is equal to or higher than the
   best count, because on a clean scene the count cannot rise and the
   refined pose is the more accurate one.

Output
   One pose record, held until accepted.  ``match_ready`` rises again in the
   cycle after the record is accepted, or the kept header opens its frame.

A frame with N < 2 goes from Load straight to Output with status "too few
matches".  A frame whose header failed parity goes straight to Output with
status "no hypothesis".

Sampler
-------

The PRNG is xorshift32 (``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` on 32
bits), loaded from ``SEED`` at every header, with 0 replaced by 0x9E3779B9.
Let M = min(N, 256).  Each pair takes two steps of the PRNG:

.. code-block:: text

   x = step(x);  i  = (x * M) >> 32
   x = step(x);  j0 = (x * (M - 1)) >> 32
   j = j0 + (j0 >= i)

so i and j always differ.  Records i and j are read from the sample memory.
A pair is screened out when (u_i - u_j)^2 + (v_i - v_j)^2 < PAIR_DISTANCE^2.
Screened pairs and pairs that the solver rejects count alike as rejected
pairs.  ``PAIRS_REJECTED`` counts those that come before the frame's first
pair with a hypothesis, so that it follows from the draw sequence alone
(Interface, Registers).

The sampler and solver run ahead of scoring.  Drawing starts in the load
phase as soon as 256 good matches have arrived (M is then 256 whatever N
becomes), or otherwise when the search opens, so the first pair is ready when
the search begins.  The sampler keeps the PRNG state of the last pair that
the solver took and returns to it whenever drawing is held, so the solver
always receives the seed's draw sequence, whatever the timing.  Drawing
stops when the hypothesis queue holds eight entries, when the frame has
decided to stop, or when 4 x BATCH_LIMIT (0 counts as 1) pairs in a row have
been rejected.

Solver
------

The solver takes a pair (X1, b'1) and (X2, b'2) and the axis a, and returns
zero, one or two hypotheses within 64 cycles, so that the initiation interval
is at most 64 cycles a pair.  With P = R(theta) X + t, match 1 fixes
t = d1 b'1 - R X1, where d1 = a.P1 is its depth.  Match 2 must then satisfy

.. code-block:: text

   (I - b'2 a^T) (R D + d1 b'1) = 0,      D = X2 - X1

which is linear in (cos, sin, d1), with the constant term from D_z.
Eliminating d1 leaves alpha cos + beta sin + gamma = 0, which meets the unit
circle in up to two points.  Each root gives d1 and t.  A root is rejected
when d1 <= 0 or the depth of match 2 is not positive (cheirality), and the
pair is rejected when the system is degenerate (the bearings are parallel or
alpha and beta vanish) or has no real root.  A double root gives one
hypothesis.  The fixed-point sequence, widths and rounding are defined by
the reference model (``model/solver.py``) and by Solver arithmetic.

Hypothesis queue and batches
----------------------------

The queue holds eight hypotheses, each with a last-of-pair mark that is set on
the final hypothesis of its pair.  A batch takes the two oldest entries,
A into lane 0 and B into lane 1.  When the sampler has stopped and one entry
is left, it forms a batch alone in lane 0.

``batch_ctl`` sends HYP0 and HYP1 beats and then ``ctl_start`` to all four
partitions in the same cycle.  A batch reads R slots in every partition, one
a cycle.  The next batch starts G = 4 cycles after the last read of the
current one, so the batch interval is R + 4 cycles (516 at N = 2,048).  A
batch may start before the decision on the previous one is known, but never
before the decision on the one before that.

Tally
-----

The counts of a batch are the sums over the four partitions of
``cnt_lane0`` (count A) and ``cnt_lane1`` (count B).  The candidate is B when
count B > count A, else A.  The candidate becomes the best hypothesis when
it comes from the first batch of the frame (even at a count of 0) or when its
count is higher than the best count.

After batch k, s is the number of pairs whose last-of-pair hypothesis has
been scored in batches 1 to k.  The search stops after batch k when

- the best count is at least the stop threshold T(s) (status "pose found"),
- k equals the batch limit (status "confidence not met"), or
- the sampler has stopped on rejections and the queue is empty (status
  "confidence not met").

T(s) approximates N sqrt(1 - (1 - p)^(1/s)) = N sqrt(1 - exp(-K / s)), the
smallest best count that meets the confidence p after s samples.  T(0) is
above any count.  The tally computes T for the next decision while the batch
runs, so the decision itself is one comparison.  The fixed-point algorithm,
which rounds every step toward a higher threshold so that the confidence is
never overstated, is defined by the reference model (``model/tally.py``) and
by Sampler and stop threshold.

A stop aborts the batch in flight.  Its counts are discarded, and it does
not count in ``HYPS_SCORED``.  No batch starts beyond the batch limit.  When
the sampler has stopped on rejections with nothing queued or in flight, the
tally stops without another batch.  When no hypothesis was ever scored, the
frame ends with status "no hypothesis".

``SEARCH_CYCLES`` counts ``clk`` cycles from the first cycle of the search
phase to the cycle of its final decision, inclusive.  ``HYPS_SCORED`` counts
the hypotheses of every search batch whose counts were used, one for a
single hypothesis.  The rescore batch is not counted.

Keep/stop loop
~~~~~~~~~~~~~~

The round trip from the farthest lane's final count to the decision back at
every lane is at most 8 cycles, on every decision and at every N.  The
design uses 7.

===== ==================================================
Cycle Register
===== ==================================================
0     final count in the lane's count register
1     partition output register (``cnt_*``)
2     spine input register
3     per-hypothesis sum of the four counts
4     decision register
5     spine output register (``ctl_*``)
6     partition input register
7     decision held in every lane's control
===== ==================================================

Every partition receives ``ctl_*`` through the same number of registers, so
all lanes start each batch in the same cycle.

The loop holds only when T(s) is known before the counts of its batch reach
the tally.  The stop threshold unit takes 53 cycles.  The tally keeps
T(S + 1) and T(S + 2) ready for the next batch, S being s over the batches
started so far, and a batch with one mark takes the first, a batch with two
marks the second.  Below N = 256 the draw starts with the search and every
mark costs the solver at least 59 cycles, so the unit keeps ahead of the
marks.  From N = 256 on the queue can be full when the search begins.  A
batch whose threshold is not ready then has it computed from its own start,
which ends long before its counts arrive more than R + 15 cycles later,
because R is at least 64 and batches start at least R + 4 cycles apart.

``make roundtrip`` (Own checks, Keep/stop loop) measures every decision of
ten frames with N = 2, 3, 8, 64, 128, 200, 255, 256, 257 and 2,048, and
fails on any loop longer than 8 cycles.  All 113 decisions take 7 cycles.

Scoring partition
-----------------

``load_port`` registers the load bus and holds the frame settings, the own
count, R and the pending hypotheses.  ``match_mem`` holds the partition's
matches in two 256 x 128 SRAMs, slot k in SRAM ``k mod 2`` at word
``k div 2``, so that each SRAM is read at most every other cycle during a
batch.  ``lane_ctl`` sequences batches and the inlier stream.

On ``ctl_start`` the pending hypotheses become active and slots 0 to R - 1
are read, one a cycle.  Slots at or beyond the own count are masked: they
are not read, scored, streamed or parity-checked.  A word whose parity fails
is not an inlier in either lane and sets ``cnt_error``, which stays set
until the next FRAME beat.  After the last slot has passed the lanes,
``cnt_valid`` is high for one cycle with both counts.  Counts of consecutive
batches never mix, although the next batch enters the lanes while the
previous one is still in them.

On ``ctl_decide`` with ``ctl_stop`` the partition abandons the batch in
flight: it issues no more reads for it and reports no counts for it.
``ctl_decide`` without ``ctl_stop`` changes nothing.

On ``ctl_collect`` the pending lane-0 hypothesis becomes active, and slots 0
to n_p - 1 are scored in lane 0.  Each inlier's record is read again from
its SRAM, while the scan reads the other one, and leaves on ``inl_data``
with ``inl_valid``, in slot order, at most one a cycle.  ``inl_done`` is
high for one cycle after the last inlier.  The spine takes every beat, so the
stream has no back-pressure.

Scoring arithmetic
~~~~~~~~~~~~~~~~~~

Every operation is exact integer arithmetic, and ``>>>`` is an arithmetic
shift right (rounding toward minus infinity).  The RTL uses widths that
cannot overflow for any value of the fields.

.. code-block:: text

   Px = ((c*X - s*Y) >>> 14) + tx          0.25 mm
   Py = ((s*X + c*Y) >>> 14) + ty
   Pz = 4*Z + tz
   d  = (ax*Px + ay*Py + az*Pz) >>> 14     0.25 mm
   ei = Pi - ((d*bi) >>> 11)               i = x, y, z
   mi = min(|ei|, 32767)
   q  = min((tau*d) >>> 16, 32767)
   inlier = (d > 0) and (mx^2 + my^2 + mz^2 <= q^2)

The test is the pinhole reprojection error on the normalized image plane,
``|P - (a.P) b'| <= tau (a.P)``, with a point behind the camera rejected.  The
saturation at 32,767 (8.2 m) lies above the largest threshold that matters,
since tau is at most 0.0625.

Refit
-----

Gauss-Newton on (theta, tx, ty, tz) over the buffered inliers.  The residual
of an inlier is the image-plane error r = (P - d b') / d with d = a.P, the
quantity that the inlier test judges, so near and far points weigh alike.
Its Jacobian is

.. code-block:: text

   dr/dP = (I - q a^T) / d,      q = P / d
   dP/dtheta = (-Py, Px, 0),     dP/dt = I

One reciprocal 1/d is taken per inlier and iteration.  The 4 x 4 normal
equations J^T J delta = -J^T r are accumulated over all buffered inliers and
solved by Gaussian elimination without pivoting; a zero pivot ends the refit
and keeps the unrefined pose.  The yaw is linearized about the camera, so a
step (dtheta, dt) moves the points in view to R(dtheta) P + dt.  The yaw step
is applied to cos and sin and renormalized, so that cos^2 + sin^2 stays 1,
and t is turned by the same yaw change before dt is added.  The fixed-point sequence is
defined by the reference model (``model/refit.py``) and by Refit
arithmetic.

A lever arm about the map origin would grow with the camera's distance from
it and saturate the 24-bit operands of the Jacobian terms beyond about 10 m.
About the camera it is bounded by the field of view, and the refit holds its
accuracy over the whole map range of the interface (about 131 m from the
origin).  At every distance, the refit's angle must lie within 3.1e-5 rad
and its camera centre within 0.5 mm of a double-precision Gauss-Newton's
from the same start at p95.  The translation has no bound of its own,
because t is the map origin seen from the camera and its difference grows
with the camera's distance from the origin (Refit arithmetic, Accuracy).

Clocks and resets
-----------------

=========== ====== ======== ============================================================
Clock       Port   Period   Use
=========== ====== ======== ============================================================
``clk``     clk    0.909 ns everything but the register file; setup at SS 0.63 V 100 C,
                            hold at FF; uncertainty 30 ps setup and 8 ps hold
``aclk``    aclk   1.818 ns AXI4-Lite and the register file; rises with every second
                            ``clk`` edge at the ports
=========== ====== ======== ============================================================

Paths between ``clk`` and ``aclk`` are timed as single-cycle paths of 909 ps.
Settings cross as levels sampled at the header, counters as levels read in
the ``clk`` domain, and the clear command as a toggle.

Each domain's reset is synchronized by ``sawyer_sync`` in the spine and used
synchronously everywhere else.  The spine sends the synchronized core reset
to each partition through a register, and the partition registers it again
at its pin.  Every clock gate (``sawyer_clock_gate``) is held open while its
domain's synchronized reset is asserted, so registers behind a gate reset
too.  The clock gates that synthesis adds at the top open on their
registers' own write condition, which holds the synchronous reset, so those
registers reset too.  Valid and handshake registers at the ports run on
ungated clocks.

Modes
~~~~~

========= ======================== ==============================
Mode      Clocks                   Held
========= ======================== ==============================
func      clk 1.0 ns, aclk 2.0 ns  scan_en = 0, scan_mode = 0
shift     clk and aclk at 10 ns    scan_en = 1, scan_mode = 1
========= ======================== ==============================

Scan
~~~~

Scan is full at both levels.  The scan flop has only QN and no asynchronous
reset, so resets are synchronous and a chain of odd length inverts.  Chains do not mix
clocks.  In ``scan_mode`` the synchronized resets are forced inactive, and
clock gates take their test enable from ``scan_en``, those that synthesis
adds at the top included.  The SRAM wrappers' gates are the exception: their
test enable is tied low and ``scan_en`` closes their enable, so shifting
never clocks an SRAM.

The flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement.  The chains of one clock take
stripes of equal flop count, so their lengths differ by one flop at most,
and a synchronizer's first stage never ends a chain.

=========== ============ ========== ============
Chains      Owner        Clock      Flops
=========== ============ ========== ============
0 to 15     partitions   ``clk``    944 to 945
16 to 27    spine        ``clk``    910 to 911
28          spine        ``aclk``   174
=========== ============ ========== ============

The longest chain sets the shift time.  The partition chains reach the top
ports unchanged, so the top can shift no faster than the partition, whose
longest chain has 945 flops.  The spine needs at least as many ``clk``
chains as its ``clk`` scan flops divided by 945, rounded up.  Its 10,930
``clk`` scan flops (release 1.3) need 12, which hold up to 11,340 flops, so
410 more fit before a thirteenth chain is needed.  The stitch stops with an error when
a chain would be longer than 945 flops (``SAWYER_SCAN_MAX_LENGTH``), and
the top's scan check fails when any chain is longer than the longest chain
of the partition netlist.  The ``aclk`` chain stays separate, because
chains do not mix clocks.

One load or unload of every chain takes as many shift cycles as the
longest chain has flops.  The shift clock runs at 100 MHz (the shift mode
above).

============== ============== ============ ================
Level          Longest chain  Shift cycles Time at 100 MHz
============== ============== ============ ================
sawyer_score   945            945          9.45 us
sawyer_ransac  945            945          9.45 us
============== ============== ============ ================

In the shift mode ``aclk`` runs with ``clk``, so the 174 cycles of the
``aclk`` chain end well inside those of the longest ``clk`` chain.

Memories
--------

All eleven memories are 256 x 128 single-port SRAMs (``fakeram_256x128``,
16.72 x 84 um, pins on M4 along one edge) behind ``sawyer_sram``.  Read data
appear in the cycle after the access.  An SRAM is enabled (``ce`` high) only
in a cycle with a write, or with a read whose data its owner takes in the
next cycle, so no SRAM is enabled between frames, while a record waits, or
for a slot at or beyond the own count.  Each SRAM's only timing view is
typical, so its timing figures are estimates.

=========================== ======== =================================
Memory                      Count    Contents
=========================== ======== =================================
partition match memory      2 x 4    512 matches per partition
sample memory               1        the first 256 matches of the frame
refit buffer                2        the first 512 inliers
=========================== ======== =================================

Floorplan
---------

The RTL is frozen at commit ``0f58882``, and from there on an RTL change
needs a reason from a report, a review or a failing test.  One change
followed: commit ``9f43579`` moved three assertions of the refit's units to
the unit bench, because sign-off's gate-level runs from random states fired
them before the reset had acted.  The synthesized logic did not change.  The outline was fixed with it from the measured area at 52% partition utilization and the
1.6:1 aspect (runs record Top level, 1.6:1 outline):

============== ==================== ========================================
Outline        Size                 Derivation
============== ==================== ========================================
partition      60.966 x 223.830 um  core of 821 rows by 1,089 sites at 52%
spine          93.888 um wide       spine cells and SRAMs at 55%,
                                    58.5% with the current RTL
die            371.904 x 231.936 um 1.60:1, four partitions, spine,
                                    channels of 7.0 um and edge margins
============== ==================== ========================================

Three changes followed from findings on the frozen design.  The refit, which
had been generated by the model's scheduler, was written by hand (Refit
arithmetic).  The stop threshold unit was shortened to 53 cycles and the
tally computes the next thresholds ahead, so that the keep/stop loop holds
on small frames (Keep/stop loop).  The spine's scan chains became twelve,
which widened the scan ports to 29 bits (Scan).  The outline stayed as it
was, and the spine's utilization rose from 55% to 58.5%.  As with commit
``9f43579``, commit ``345a2a9`` moved two sequencing assertions of the new
SOLVE unit to the unit bench, for the same reason.

The outline is about 1.6:1 with the long side east-west.  Five regions stand
in one row: ``u_score0``, ``u_score1``, the spine, ``u_score2`` and
``u_score3``.  The two eastern copies are mirrored about the vertical axis
(MY), so that every partition's pin edge faces the spine.  Channels between
neighbours are 6 to 8 um and never over 12 um.  The first estimate is about
355 x 218 um, with each partition about 60 x 208 um and the spine about
70 um wide.  The spine came out at about 44,000 cells instead of 17,000, so
the partitions were made taller at the same utilization to keep the die at
1.6:1.

Inside a partition the two SRAMs are stacked on the edge away from the pins,
with their pins facing the logic.  The lanes lie between the SRAMs and the
pin edge, so data flow from the SRAMs toward the spine.  In the spine the
sample memory sits next to the solver and the two refit SRAMs next to the
refit unit.  AXI, clocks, resets and scan pins are on the north edge of the
spine, match pins on the west edge at mid-height and pose pins on the east
edge at mid-height.

Partitions route on M1 to M6 and the top on M1 to M7.  M8 and M9 carry power
only.  Over each partition one third of the M6 tracks are reserved for the
top, as horizontal bands on the M6 track grid, one band in every three.  The
partition places routing blockages on the bands, and its abstract obstructs
M1 to M5 entirely and M6 everywhere but the bands.  Top nets cross the
partitions only on those bands or on M7.

Power
~~~~~

The partition grid has M1 and M2 rails and M5 and M6 straps, with the M6
straps outside the reserved bands; its supply pins are those M6 straps.  The
top grid adds M7, M8 and M9 straps over the whole die and drops to the
partition pins with M7.  Power enters from the bump array as sources on M9.
The static IR limit of 3% per rail is shared as 0.8% in the partition and
2.2% at the top.  Each SRAM counts 3.5 mW at 1.0 GHz, scaled with the clock:
3.85 mW at 1.1 GHz.

Timing budgets
--------------

Top-level ports are held to the budgets below, with a BUFx4 RVT driver and a
10 fF load.

========================= ============ =============
Ports                     func         shift
========================= ============ =============
``match_*`` inputs        450 ps       2 ns
``match_ready``           550 ps       2 ns
``pose_*`` outputs        550 ps       2 ns
``pose_ready``            450 ps       2 ns
``axi_*`` (on ``aclk``)   900 ps       2 ns
other ports               500 ps       2 ns
========================= ============ =============

Partition port budgets are derived from flat paths and written before
partition placement.  Setup budgets come from ``u_score0`` and ``u_score3``,
the farthest copies, and hold budgets from ``u_score1`` and ``u_score2``,
the nearest, so that one set holds at every copy.  OCV derates are 5%, and
10% on the SRAMs.

Sizes
-----

The estimate below is the one the architecture was planned with.  The planned
cells of each level add up its units: the refit's figure is derived in Refit
arithmetic (Planned size), and every other unit's comes from synthesizing that
unit alone at the frozen RTL, with the flow's settings.  The locked limit on
cells is twice the estimate, because synthesis settings alone move the count
by about half.

========================== ======== ======= =========================================
Unit                       Planned  Alone   Contents
========================== ======== ======= =========================================
``score_lane`` (x 2)       22,774   11,387  15 multipliers, bounds and counts
``load_port``              886      886     match load and stale-word masks
``match_mem``              813      813     two SRAMs and their ports
``lane_ctl``               437      437     batch control of both lanes
partition                  24,910           estimate 24,000, synthesized 24,561
``refit``                  22,760   22,503  three multiply-adds, divider, SOLVE
``solver``                 10,653   10,653  two-point solver
``tally`` with threshold   4,436    4,436   counts, best, stop threshold
``sampler``                2,314    2,314   pair draw and sample memory
``batch_ctl``              2,282    2,282   hypothesis queue and batches
``spine_port_regs``        1,701    1,701   registers at the partition ports
``frame_ctl``              1,143    1,143   frame sequence and records
``match_in``               937      937     input stream and parity
``event_counters``         796      796     counters
``axi_regs``               701      701     register file
``pose_out``               264      264     output records
top                        47,987           estimate 17,000, synthesized 43,004
========================== ======== ======= =========================================

The refit's figures are those of release 1.1, whose pose update grew the
planned refit by 910 cells.  Its unit was synthesized alone with a
clock-only constraint (21,478 cells for release 1.0's refit the same way,
21,854 with the flow's settings).  The top's count of 43,004 is that of
release 1.3's synthesis (48,962 in release 1.2, 46,996 in release 1.1 and
46,076 in release 1.0).

Top by unit
~~~~~~~~~~~

``make top-breakdown`` synthesizes the top with its hierarchy kept for
grouping only, so that the netlist is the flat one, and counts the cells of
each unit and arithmetic part.  It fails when its total differs from the
flat synthesis or its rows do not add up.  Release 1.2's RTL and release
1.3's, each with its own synthesis settings:

====================== ======= ========= ========= ======= ========= =========
Release                1.2                         1.3
---------------------- --------------------------- ---------------------------
Unit                   Cells   Registers Inverters Cells   Registers Inverters
====================== ======= ========= ========= ======= ========= =========
``refit``              23,738  5,700     4,289     22,958  5,711     3,594
``solver``             11,315  1,555     2,095     5,868   1,287     1,108
``tally``              4,632   879       911       4,117   879       774
``sampler``            2,213   489       380       2,061   489       338
``spine_port_regs``    1,242   763       80        1,131   763       19
``batch_ctl``          1,227   841       59        1,211   841       57
``frame_ctl``          758     324       132       662     324       56
``event_counters``     661     192       121       668     192       110
``axi_regs``           628     172       84        662     172       78
``match_in``           394     313       13        626     313       25
``pose_out``           263     129       17        279     129       35
``sawyer_sync`` (x 2)  6       4         2         6       4         2
top's own logic        1,885   0         878       2,755   0         1,401
top                    48,962  11,361    9,061     43,004  11,104    7,597
====================== ======= ========= ========= ======= ========= =========

========================================= ============== ==============
Arithmetic part                           1.2            1.3
========================================= ============== ==============
refit wide multiply-add, A 48 bits        7,212 (556)    7,263 (561)
refit point and terms multiply-adds       5,406 (668)    5,824 (674)
refit divider, radix 4                    1,567 (186)    1,321 (186)
solver product unit                       5,629 (426)    842 (158)
solver divider                            732 (104)      606 (104)
solver square root                        494 (86)       451 (86)
stop threshold (divide, log, root)        2,878 (200)    2,532 (200)
========================================= ============== ==============

Registers are given in parentheses.  In release 1.2 the multipliers,
dividers and square root held 23,900 cells, about half of the top, and the
registers with their inverters held 20,400.  ASAP7's scan flop has only a
QN output, and every register must hold its RTL value for the equivalence
and RTL checks, so most register bits need an inverter.  The rest is
operand selection and control.  Synthesis draws the cells anew on any
change of the text, which moved the count by up to 4% with the same
arithmetic (47,166 cells after the small change to the match input, before
the steps below).

Area plan
~~~~~~~~~

The solver and the refit never work at the same time, so their arithmetic
can be shared.  The steps were judged against the release 1.2 breakdown,
and the savings of those not taken are estimates net of the operand
selection that each adds.

===================================== ========== ==================================
Step                                  Saving     Status
===================================== ========== ==================================
clock gates for register enables at   1,161      done: 46,005 cells on the RTL of
the top (synthesis), none in the                 1.2 with the new match input
port units
solver products on the refit's terms  3,001      done: 43,004 cells
and wide multiply-adds
refit point operations on the terms   1,400      not implemented
multiply-add                          (estimate)
solver division on the refit's        none       rejected: 15 cycles against the
divider                                          12 that the schedule leaves
stop threshold's divider shared       none       rejected: the unit runs while the
                                                 solver does, on 17 bits
synthesis for area instead of the     none       rejected: 47,749 cells without
balanced goal                                    clock gates and 45,611 with them
===================================== ========== ==================================

The top's ceiling of 34,000 cells is missed by 9,000.  With the point step
it would still be about 41,600.  Below the ceiling the register count would
have to fall by about a third, and most of the refit's 5,700 register bits
are its pipeline's stage copies, its fifteen accumulators and the 4 x 4
system, which the function needs.  The count stays within the sign-off's
size bar of 51,000.

The solver owns the refit's terms and wide multiply-adds while a pair is in
progress (``busy``), so that it can also draw during the load phase, and
the refit owns them otherwise.  The solver sends each operation's two
operand pairs, b negated and forwarded results as before, into the two
units' operand stages, and takes their partial products (slices of 12 bits
of a, each 39 bits wide) back into its own sum stage with 2^16 c and the
rounding bit.  The units' sum, shift and saturation stages are not on the
solver's path, so the solver's result still leaves three steps after its
issue, neither its B of 26 bits nor its sums pass a refit saturation, and
the pair takes 59 cycles (at most 64).  B of both units grew from 25 to 26
bits, since the solver's negated b needs 26.  The units' clock gates open
for the refit's own work or for the solver's datapath enable (a pair in
progress and not waiting), so a pair that waits at step 33 for its
predecessor's results freezes the products in flight with the rest of the
solver.  The divider and the square root stay in the solver.

The batch interval is therefore that of release 1.2 at every N: R + 4
cycles where the lanes bound it (516 at N = 2,048) and the solver's 59
cycles a pair below that.  The keep/stop loop and the stop threshold's 53
cycles do not use the shared units.  The refit's cycles are unchanged:
118,370 cycles for 512 inliers and 7 iterations.  With the point step the
inlier period would grow from 32 cycles to at least 34 plus the terms
unit's latency, and the terms unit would need the point stage's shift by
12 bits.

The refit starts only after the search has ended, and the solver is flushed
whenever the batch control stops accepting hypotheses, so by then it has
dropped its pair.  The spine testbench (``make unit-spine_smoke``) fails
when the solver owns the units while the refit runs, from the first core
reset on, and frames never overlap, because
``match_ready`` stays low until the record is taken.  With
``REFIT_ITERS`` 0 the refit never takes the units.  A reset clears both
owners' state.  The shared units keep their own ``sawyer_clock_gate``,
which is held open in reset and takes ``scan_en`` as its test enable, and
their registers stay on the scan chains.  The clock gates that synthesis
adds take their enable from the register's own write condition, the
synchronous reset included, and the floorplan hook moves their test enable
from its tie to ``scan_en``.

LANES is 2 by default and 1 at least.  One lane halves throughput, because a
batch then holds one hypothesis.
