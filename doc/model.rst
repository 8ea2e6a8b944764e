Reference model and error analysis
==================================

The reference model in ``model/`` gives the pose record of every frame
bit-exactly.  Each arithmetic unit has its own integer model, and the frame
model runs them in the order that the specification fixes, so the record and
``HYPS_SCORED`` do not depend on the timing of the RTL.  The test cases are
written by this model, and the analysis below is run on it.

============================ ===================================================
Module                       Contents
============================ ===================================================
``model/records.py``         bit layouts of beats, hypotheses and pose records
``model/sampler.py``         PRNG, pair draw and image-distance screen
``model/solver.py``          two-point solver
``model/lane.py``            inlier test, batch counts and inlier stream of a
                             partition
``model/tally.py``           stop threshold T(s)
``model/refit.py``           Gauss-Newton refit
``model/frame.py``           one frame from its beats to its record
``model/scene.py``           synthetic scenes
``model/make_cases.py``      test case folders (``make cases``)
``model/analysis.py``        the tables of this page
============================ ===================================================

Frame model
-----------

``run_frame(beats, registers)`` takes the beats of one frame, header first,
and returns the pose record and a dictionary of run details.  A frame that
was cut by the next header is given without ``match_last``.
``run_stream(beats, registers)`` splits a beat stream into frames as the
input does and runs each frame.

The model evaluates the search in pair order rather than in cycles.  The
solver's results form one stream of hypotheses, each with its last-of-pair
mark, that ends after the pair which completes a run of 4 x ``BATCH_LIMIT``
rejected pairs.  Batches take the two oldest hypotheses of that stream, and a
single hypothesis forms a batch only at its end.  The hardware may draw
further pairs, and start a further batch, before a decision is known, but
those results are never used, so the record is the same.  For the same
reason a frame whose sampler stops while the last decision is still "go on"
gives the record that a stop after the last batch would give.

============== =================================================================
Detail         Meaning
============== =================================================================
matches        N, the good matches kept
hyps_scored    hypotheses of the search batches whose counts were used
batches        search batches decided, k at the stop
samples        s at the stop
threshold      T(s) at the stop
reason         confidence, batch limit, rejections, too few or header parity
best_batch     batch in which the final best hypothesis was taken
pairs          pairs evaluated by the model, at least the pairs that were used
rejected       screened or rejected pairs among them
pairs_rejected ``PAIRS_REJECTED`` of the frame: the rejected pairs before the
               first pair with a hypothesis, or 4 x ``BATCH_LIMIT`` when no
               pair gives one; 0 without a search
parity_errors  ``PARITY_ERRORS`` of the frame: the header and the match beats
               that fail parity, also after a header that failed
inliers        inliers of the best hypothesis at collect
buffered       inliers written to the refit buffer, at most 512
refit          the refit ran to the end
best_count     count of the best hypothesis
rescore_count  count of the refined hypothesis, when the refit ran
scored         every scored hypothesis with its count, in order
============== =================================================================

The rejected pairs before the first hypothesis are always evaluated, since
the first batch needs that hypothesis, so ``pairs_rejected`` does not depend
on how far the model draws.  ``rejected`` does, and it is not a register
value.

The points below are not spelled out by the specification and are decided
in the model as follows.

- A header parity error takes precedence over N < 2.  The record carries the
  frame number as received, and no match of the frame is numbered, so the
  overflow flag stays clear.
- ``HYPS_SCORED`` counts the search batches only.  The rescore batch is part
  of the refit and is not counted.
- The refit is started only with at least two buffered inliers and
  ``REFIT_ITERS`` above 0.  It may end on a zero pivot, and the pose is then
  unchanged and unrefined.
- The record's count is the rescore count when the refined pose is taken, and
  the best count otherwise.

Scenes
------

``make_scene(seed, count, inlier_ratio, ...)`` builds a frame that is fully
determined by its seed.  The camera centre lies within 3 m of the local
origin (1 m vertically), the yaw is uniform, and the optical axis has a
random heading and a pitch of up to 20 degrees, with up to 20 degrees of
roll about it.  Map points lie along random rays of the view at distances
that are log-uniform from 0.5 to 100 m, and are stored to 1 mm.  An inlier's
bearing is the projection of the stored point through a pinhole of
f = 320 px with a principal point at (320, 240) in a 640 x 480 image, plus
Gaussian pixel noise.  An outlier keeps its map point and takes the bearing
of a random pixel.  Bearings are given as b' = b / (a.b) to 2^-11 and
saturated, where a is the header's axis.  The first 256 ranks can have their
own inlier ratio, as a matcher's best-ranked matches would.

===================== ========= ==========================================
Parameter             Default   Meaning
===================== ========= ==========================================
``inlier_ratio``      1.0       share of inliers from rank 256 on
``top_ratio``         as above  share of inliers in ranks 0 to 255
``noise``             0.3       pixel noise sigma of an inlier
``near``, ``far``     0.5, 100  distance range in metres
``offset``            3         camera centre range in metres
``pitch``             0.35      largest pitch of the axis in radians
``roll``              0.35      largest roll in radians
===================== ========= ==========================================

Number formats
--------------

============ ==== ======= =========== =====================================
Field        Bits LSB     Range       Needed
============ ==== ======= =========== =====================================
world point  18   1 mm    +-131.07 m  100 m of view and a 3 m offset
bearing b'   13   2^-11   +-2.0       1.60 at the image corner
translation  20   0.25 mm +-131.07 m  camera within 131 m of the origin
axis         16   2^-14   +-2.0       unit vector
cos, sin     18   2^-16   +-2.0       1.0 needs 17 bits and a sign
tau          12   2^-16   0 to 0.0625 20 px at f = 320 px
error, bound 15   0.25 mm 0 to 8.19 m tau d up to 6.25 m at 100 m
============ ==== ======= =========== =====================================

The world point range leaves 28 m beyond the farthest point of the view at
the largest camera offset.  b' reaches 1.60 at the image corner, so the
13-bit field saturates only for points outside the view, and its step is
0.16 px at f = 320 px.  Rounding turns the axis by at most 5e-5 rad and the
yaw by about 1e-5 rad, which moves a point at 100 m by 1 mm, far below the
24 mm half step of the bearing at that depth.
The bound q reaches the saturation value 32,767 only where tau d exceeds
8.19 m, which needs a depth beyond 131 m at the largest tau, so a saturated
error component always fails the inlier test within the range of the view.

Threshold floor
---------------

Noise-free inliers still carry the 1 mm step of the map point, the 0.25 mm
and 2^-16 steps of the pose, the 2^-11 step of the bearing and the rounding
of the scoring arithmetic.  The table gives, for points at one depth, the
smallest tau (LSB 2^-16) at which the lane counts a noise-free inlier, over
1,000 points a depth from 20 random cameras.  The points are made by
``python3 -m model.analysis floor`` with seed 1 and scored by
``model/lane.py``.

========= =========== ======== ======== ======== ============
Depth (m) tau, median tau, 99% tau, all all (px) all x d (mm)
========= =========== ======== ======== ======== ============
0.5       99          165      197      0.96     1.50
0.75      66          110      132      0.64     1.51
1         50          82       115      0.56     1.75
1.5       33          66       77       0.38     1.76
2         25          50       58       0.28     1.77
3         22          39       44       0.21     2.01
5         20          30       37       0.18     2.82
10        17          28       30       0.15     4.58
20        17          26       30       0.15     9.16
50        16          25       26       0.13     19.84
100       17          25       28       0.14     42.72
========= =========== ======== ======== ======== ============

Near points are limited by the absolute steps, and every noise-free inlier
passes once tau x d is at least 1.5 mm.  Beyond about 5 m the bearing step
dominates, and tau must be at least 30 LSB (0.15 px).  The reset value of
``THRESHOLD`` (200, 0.98 px) covers both down to 0.5 m, and a smaller
threshold loses near inliers first.

Solver yield
------------

The yield of ``model/solver.py`` per pair depends on whether the pair's
matches are inliers.  The pairs are drawn by the sampler without the
distance screen from ten scenes of 256 matches at an inlier ratio of 0.5
(``python3 -m model.analysis yield``, scene and sampler seeds 1 to 10).

============ ===== ================= ===============
Pair         Pairs Hypotheses a pair Share with none
============ ===== ================= ===============
both inliers 5087  1.47              0.017
one inlier   9987  0.71              0.484
no inlier    4926  0.48              0.611
============ ===== ================= ===============

Batch interval
--------------

Batches at N = 2,048 are R + 4 = 516 cycles apart when the queue holds two
hypotheses at every batch start.  The solver delivers a pair's results at
most every 64 cycles, so 516 cycles cover eight pairs, and the scoring stays
the bottleneck as long as the mean yield is above 2 x 64 / 516 = 0.25
hypotheses a pair.  The queue model takes the pair-by-pair yield of the
sampler and solver on one scene per inlier ratio (distance screen 4 px),
lets the solver take 64 cycles for every pair and stall while the
eight-entry queue is full, and starts a batch when two hypotheses are queued
and the previous batch started 516 cycles before.  It covers 64 batches
(``python3 -m model.analysis queue``, scene and sampler seed 1).

============ ================= ======== =========== ============= =======
Inlier ratio Hypotheses a pair Rejected First batch Mean interval Longest
============ ================= ======== =========== ============= =======
0.0          0.51              0.61     129         516.0         516
0.1          0.51              0.62     257         518.0         640
0.2          0.57              0.59     257         518.0         640
0.3          0.69              0.52     257         516.0         516
0.4          0.81              0.44     257         516.0         516
0.5          0.86              0.41     193         516.0         516
0.6          0.99              0.33     193         516.0         516
0.7          1.08              0.27     129         516.0         516
0.8          1.22              0.18     129         516.0         516
0.9          1.38              0.10     65          516.0         516
1.0          1.53              0.01     65          516.0         516
============ ================= ======== =========== ============= =======

Even a frame of outliers only yields about half a hypothesis a pair, so the
batch interval stays at 516 cycles at every inlier ratio.  A run of rejected
pairs that empties the queue delays one batch, by up to 124 cycles at ratios
0.1 and 0.2.  The first batch starts once the first two hypotheses are
queued, 65 to 257 cycles into the search.

Tests
-----

``python3 -m unittest tests.test_model`` (``make model-test``) checks the
record layout, the frames that skip the search, cut frames, the refined
pose on a count tie against the scene's true pose, the best pose kept
through the rejection limit, the count s of sampled pairs, and the counter
figures: rejections after the first hypothesis do not count, a draw without
a hypothesis counts 4 x ``BATCH_LIMIT``, frames without a search reject
nothing, a header with bad parity and the bad beats behind it all count, and
``pairs_rejected`` is the same at every ``BATCH_LIMIT`` that lets the first
hypothesis through.
