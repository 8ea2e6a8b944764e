Release 1.7 sign-off
====================

Release 1.7 repairs three defects of release 1.6 and tightens the flat
timing check (Design review, Points on release 1.6).  Two lost or changed
the record of ordinary frames: at a stop the batch control's lane loading
met the collect's HYP0 on the load bus (H1), and a draw that started in the
load compared its rejection run with the previous frame's batch limit (H2).
The third was in the layout: the top's floorplan hook put the SRAM clock
gates' test enable on ``scan_en``, so three SRAMs were clocked and written
while the chains shifted (H3).  Clocks, budgets, outline, placements, pins
and layers are release 1.6's.  One clean run of the release candidate
``c34cd33`` signed it off, in a fresh clone with an empty ``build/``, eight
threads and the locked limits beside it.

Causes and fixes
----------------

H1.  ``batch_ctl`` decided ``can_load`` from ``stopped``, which is set at
the end of the decision cycle, and its ``load_step`` sequence ran on after
a stop.  ``frame_ctl`` sends the collect's HYP0 in the cycle after the
decision, and ``spine_port_regs`` ORs the three load sources, so the
partitions saw kind 7 (ignored) or the OR of two poses, and the collect
streamed the inliers of a queued hypothesis.  ``can_load`` now also waits
for no stop in the same cycle, and ``load_step`` returns to 0 on the stop.
By the RTL no other pair of sources can meet: the match input drives the
bus up to the cycle before ``frame_end``, the frame control's COUNT beats
end before the search starts, and the batch control loads only during the
search.  ``make unit-spine_frames`` has a monitor that fails on any cycle
with two sources, and it found none in the bench's frames after the fix.

H2.  ``batch_limit_minus_one`` was loaded through the count gate at
``frame_end``, while ``batch_ctl`` compares the rejection run with it from
the 256th good match on.  It is now loaded with the other settings when the
header opens the frame.  The early draw reads no other value that is
loaded at ``frame_end``: ``batch_length``, ``match_count`` and the error
flags are read only once the search has begun.

H3.  ``flow/sawyer_ransac/scan_swap.tcl`` moved the test enable of every
ICG tied low, and synthesis ties the SRAM wrapper's constant test enable
with a tie cell of its own.  The hook now leaves the gates that the RTL
instantiates and stops on a gate that it would move while it clocks a
macro; it moved 247 gates in this run against 250 before.  ``make
sram-gates`` follows each SRAM's clock to its gate in both final layouts
and requires the gate's test enable to be driven by a tie-low cell alone.

H4.  ``scripts/flat_timing.tcl`` failed only on setup at SS and hold at
FF.  It now fails on any negative setup or hold slack at the run's corner,
and ``make flat-timing-selftest`` shows it failing on a hold miss at SS and
a setup miss at FF.

Each new check was seen to fail on release 1.6's RTL or layout
(``runs/excerpts/spine_frames.txt``, ``sram_gates_1_6.txt``):

.. code-block:: text

   sequence 1, stop against lane loading: 7 frames, 14 errors, 7 load bus collisions
   sequence 2, early draw, batch limit 0 then 64: 2 frames, 4 errors, 0 load bus collisions
   sequence 3, early draw, batch limit 64 then 1: 2 frames, 4 errors, 0 load bus collisions
   FAULT u_sampler.u_memory.u_ram: the test enable of u_sampler.u_memory.u_clock_gate is net4523, driven by rebuffer4536
   sram gates: 3 faults
   func SS hold wns -35.6 tns -51272.6
   func FF setup wns -114.3 tns -22931.9
   flat-timing-selftest: both runs failed as they must

The placed top of the check on release 1.6 was built in the work tree from
``2ff68a1`` with the partition of this run copied in; its hook moved 250
gates, the three SRAM gates among them.

Runs
----

``c34cd33``, from 00:57
   ``make signoff`` (eight threads for every tool, the defaults) ended
   after 4,353 s with "every step passed".  It built both levels from the
   RTL and signed off the partition and then the top, each with
   ``--record``, and ran every own check, ``make sram-gates`` among them.
   The partition's RTL and flow are release 1.6's, and its figures are
   release 1.6's to the last digit.

   .. code-block:: text

      scan swap: 247 inferred clock gates take scan_en as test enable, 139 instantiated gates keep theirs
      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: bench_batch_cycles=517.4 synth_cells=45313 ... cell_area_um2=9882.7 ... power_mw=66.917 period_ns=0.909 setup_slack_ns=0.017992 hold_slack_ns=0.009993
      func SS setup wns 10.6 tns 0.0
      func SS hold wns 24.4 tns 0.0
      func FF setup wns 135.7 tns 0.0
      func FF hold wns 8.0 tns 0.0
      VDD         0.08%    0.32%    0.40%    3.00%  ok
      VSS         0.06%    0.58%    0.63%    3.00%  ok
      SCAN PASS 29 chains, 8624 bits checked
      detected 423682 of 476888: 361864 in capture, 61818 by the chain shift alone, 53206 undetected, of which 14802 reach no observed point
      sram gates: all 2 test enables tied low
      sram gates: all 3 test enables tied low
      rtl-compare: every run the same
      PASS slvt share: 11.4% of 66790 cells, limit 28%
      signoff target: every step passed

The sign-off output is in ``runs/excerpts`` (``sawyer_score.txt`` and
``sawyer_ransac.txt``; release 1.6's carry ``_1_6``), the own checks'
result lines in ``own_checks.txt``.  ``runs/signoff.csv`` holds the
figures that the run recorded.  ``make rtl-compare`` still finds every
output of every locked run equal on every cycle to release 1.5's RTL: no
locked run meets a stop during a lane load or an early draw after a change
of batch limit.

Release checks
--------------

``signoff run --release`` ran on the same databases from 02:13, each level
with its own ``--out`` so that the top's ``levels`` check read the
partition's report of ``make signoff``: the partition at four jobs
(1,434 s) and the top at eight (2,943 s), side by side.

.. code-block:: text

   SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The output is ``sawyer_score_release.txt`` and ``sawyer_ransac_release.txt``
in ``runs/excerpts``.  ``make handoff`` wrote 43 views, 26 of them marked as
estimates, with a manifest naming ``c34cd33``; the work tree differed from
the commit in ``runs/signoff.csv`` alone (``runs/excerpts/handoff_manifest.txt``).
``make flat-timing-selftest`` then failed both of its runs as it must, and
``make pictures`` drew the pictures in ``doc/images``.

Figures
-------

From the sign-off reports of the run and its own checks.  Setup is at SS
and hold at FF, in func mode unless named.  The partition's column is the
same as release 1.6's.

=============================== ==================== ====================
Figure                          Partition            Top
=============================== ==================== ====================
setup, func                     +18.8 ps             +18.0 ps
hold, func                      +8.0 ps              +10.0 ps
setup / hold, shift             +7.560 ns / +8.0 ps  +7.414 ns / +10.0 ps
cells in synthesis              25,784               45,313
cells in the layout             30,075               66,790
cell area                       4,379.6 um2          9,882.7 um2
SLVT share                      14.7%                11.4%
power, sign-off configuration   11.09 mW             66.92 mW
static IR drop, worst rail      0.079%               0.58%
wire length                     188,057 um           665,970 um
=============================== ==================== ====================

The flat timing of both levels together, in func and shift mode, gives
+10.6 ps of setup and +24.4 ps of hold at SS, and +135.7 ps of setup and
+8.0 ps of hold at FF.  The flat setup worst is inside the spine, the
solver's product sum into its normalizing shift; the flat hold worst is the
partition's own scan link in lane 1 (+8.0 ps in every copy).  Across a
copy's boundary the worst setup is a scan input into ``u_score0``
(+33.2 ps) and the worst hold a scan input into ``u_score2`` (+26.6 ps).
At the top the five worst setup paths are the solver's normalizing shift,
the refit's divider and multiply-add, the stop threshold's divider and the
new load of ``batch_limit_minus_one`` at the header (+10.6 to +13.0 ps).

The 1.0 GHz grade
-----------------

``make timing-1g0 SIGNOFF_THREADS=3`` ran from 02:14 beside the release
checks (``runs/excerpts/timing_1g0.txt``).  Both runs passed every check
they ran, with ``period_ns`` 1.0:

=========== =========== ========== ==============================
Level       Setup, SS   Hold, FF   Checks
=========== =========== ========== ==============================
partition   +109.8 ps   +8.0 ps    5 passed (SIGNOFF PARTIAL)
top         +109.0 ps   +10.0 ps   5 passed (SIGNOFF PARTIAL)
=========== =========== ========== ==============================

Power
-----

``make power-study POWER_STUDY_THREADS=4`` ran in the release clone from
03:38 to 04:02 with ``power_study_runs`` set to this layout's two periods,
each top run charging the copies with the partition's figure of the same
study.  Its summary step stopped on the missing release 1.5 runs, since
release 1.5 was not rebuilt on this machine; the figures are read from the
runs' reports against release 1.5's from release 1.6's study
(``runs/excerpts/power_study_1_7.txt``):

=============== ============ ============ ============ ============ ============
Level           1.5, 909 ps  1.6, 909 ps  1.7, 909 ps  1.5, 1.0 GHz 1.7, 1.0 GHz
=============== ============ ============ ============ ============ ============
partition       9.648 mW     4.147 mW     4.147 mW     8.809 mW     3.802 mW
top             58.632 mW    27.898 mW    28.027 mW    53.518 mW    25.664 mW
top energy      11,358.5 nJ  5,404.5 nJ   5,429.5 nJ   11,393.2 nJ  5,463.4 nJ
=============== ============ ============ ============ ============ ============

The top stays 52.2% below release 1.5 at 909 ps and 52.0% at 1.0 GHz.  Its
clock power is 3.145 mW against 3.055 mW in release 1.6.

Static drop
-----------

The sign-off's analysis gives 0.58% on ``VSS`` and 0.32% on ``VDD`` at the
top, against 0.46% and 0.39% for release 1.6.  ``scripts/ir_hotspot.py``
(with the SRAM and partition LEFs and the configuration's charges) traces
the ``VSS`` excess to the same M5 strap east of the refit SRAMs, 0.072 um
short of 329 rails, where a clock leaf buffer of 17.0 uW now stands 4.51 um
from the stack (``runs/excerpts/ir_hotspot.txt``; Integration notes,
Power).  ``make ir-pitches IR_PITCH_THREADS=4`` ran in the release clone
after its release checks, from 02:39 to 03:37: the top's ``VSS`` drop is
0.72%, 0.93%, 1.40% and 1.82% at 80, 100, 120 and 140 um, with the worst
point over ``u_score0`` (``runs/excerpts/ir_pitches.txt``).

CI
--

``.ci/run`` in a fresh clone of ``ac8f759`` (the commit of these records)
with an empty ``HOME`` passed all 23 steps in 961 s, the new
``ci-unit-spine_frames`` among them, and again on ``3124653``, after the
power study's records, in 991 s.

