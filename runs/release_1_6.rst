Release 1.6 sign-off
====================

Release 1.6 lowers the engine's power at the 1.1 GHz grade with its
function, clock, outline and budgets unchanged: each SRAM is clocked only
on the cycles that read or write it.  The measurement, the plan and the
builds are in Physical flow, Power at 909 ps.  One clean run of the
release candidate ``10c5b56`` signed it off, in a fresh clone with an empty
``build/``, eight threads and the locked limits beside it.

Runs
----

``10c5b56``, from 14:38
   ``make signoff`` (eight threads for every tool, the defaults) ended
   after 4,610 s with "every step passed".  It built both levels from the
   RTL and signed off the partition and then the top, each with
   ``--record``, and ran every own check.  The flow's final DEFs equal
   those of the work tree's build of the same commit at eight threads
   (build ``p3``), on which the power study, the bump-array study and the
   ECO rehearsal ran.

   .. code-block:: text

      core sizing: 1101 sites at 52%, frozen at 1089
      clock tree: u_score0, 4 buffers before clk, pin 156.0 to 283.2 ps, registers 510.7 ps against the spine's 495.6 ps
      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: bench_batch_cycles=517.4 synth_cells=45673 die_area_um2=86258 ... power_mw=66.788 period_ns=0.909 setup_slack_ns=0.017424 hold_slack_ns=0.007329
      func SS setup wns 7.4 tns 0.0 (signed off)
      func FF hold wns 7.4 tns 0.0 (signed off)
      VDD         0.08%    0.39%    0.47%    3.00%  ok
      VSS         0.06%    0.46%    0.51%    3.00%  ok
      SCAN PASS 29 chains, 8608 bits checked
      detected 417032 of 469782: 357768 in capture, 59264 by the chain shift alone, 52750 undetected, of which 14362 reach no observed point
      ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
      sram-clock: every run passed
      rtl-compare: every run the same
      PASS slvt share: 10.4% of 64977 cells, limit 28%
      signoff target: every step passed

The sign-off output is in ``runs/excerpts`` (``sawyer_score_1_6.txt`` and
``sawyer_ransac_1_6.txt``; release 1.5's carry ``_1_5``), the own checks'
result lines in ``own_checks_1_6.txt`` and the spare check's reports in
``spares_*_1_6.txt``.  ``runs/signoff.csv`` holds the figures that the run
recorded.

Release checks
--------------

``signoff run --release`` ran on the same databases, each level with its
own ``--out`` so that the top's ``levels`` check read the partition's
report of ``make signoff``.  The partition's ran from 16:01 at four jobs
and took 1,601 s.  The top's first run, from 16:01 at eight jobs, was lost
at about 1,200 s, all checks until then passing: the machine's disk filled
at 16:31 (old build folders of earlier releases), and the restart that
followed ended every running job, among them a CI run and a partition
sign-off in the work tree.  The folders were removed and the top's release
check was started again at 16:34 and took 2,767 s:

.. code-block:: text

   SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The output is ``sawyer_score_release_1_6.txt`` and ``sawyer_ransac_release_1_6.txt``
in ``runs/excerpts``.  ``make handoff`` (40 s) wrote 43 views, 26 of them
marked as estimates, with a manifest naming ``10c5b56``; the work tree
differed from the commit in ``runs/signoff.csv`` alone
(``runs/excerpts/handoff_manifest_1_6.txt``).  ``make pictures`` drew the
pictures in ``doc/images``.

Figures
-------

From the sign-off reports of the run and its own checks.  Setup is at SS
and hold at FF, in func mode unless named.

=============================== ==================== ====================
Figure                          Partition            Top
=============================== ==================== ====================
setup, func                     +18.8 ps             +17.4 ps
hold, func                      +8.0 ps              +7.3 ps
setup / hold, shift             +7.560 ns / +8.0 ps  +7.413 ns / +7.3 ps
cells in synthesis              25,784               45,673
cells in the layout             30,075               64,977
cell area                       4,379.6 um2          9,735.2 um2
SLVT share                      14.7%                10.4%
power, sign-off configuration   11.09 mW             66.79 mW
static IR drop, worst rail      0.079%               0.46%
wire length                     188,057 um           660,255 um
mutants, all / control          86.7% / 75%          90% / 95%
coverage, lines / branches      99.2% / 98.3%        99.3% / 98.4%
=============================== ==================== ====================

The flat timing of both levels together gives +7.4 ps of setup at SS (the
``match_valid`` input into ``u_match_in``) and +7.4 ps of hold at FF, in
func and shift mode.  The five worst paths of each level are in
``build/handoff/worst_paths.txt`` (``make worst-paths``): at the top the
refit's shared multiply-add, operands into its partial products
(+10.6 ps); in the partition a scan input into lane 0 (+19.9 ps) and lane
0's rotation sums into its terms (+24.0 ps).  Hold is closest on scan links
(+8.0 ps partition, +7.4 ps top).

The partition's mutation run left a survivor that release 1.5's did not: a
gate held open in bank 0 (``rtl/sawyer_sram.sv``, ``ce`` stuck at 1 in the
gate's enable).  The SRAM clock bench catches it, and from ``7b09bc0`` on
the partition's configuration runs that bench as well; its mutation run
then gives 27 of 30 and 15 of 20
(``runs/excerpts/sawyer_score_mutants_extra_bench.txt``).

Power
-----

``make power-study POWER_STUDY_THREADS=2`` ran in the work tree on its
build of ``10c5b56`` (build ``p3``, DEFs equal to this run's) and on
release 1.5's layout from ``make release-1-5`` (DEFs equal to release
1.5's run), from 14:47 to 15:12 (``runs/excerpts/power_study.txt``):

=============== ============ ============ ======= ============ ============ =======
Level           1.5, 909 ps  1.6, 909 ps  change  1.5, 1.0 GHz 1.6, 1.0 GHz change
=============== ============ ============ ======= ============ ============ =======
partition       9.648 mW     4.147 mW     -57.0%  8.809 mW     3.802 mW     -56.8%
top             58.632 mW    27.898 mW    -52.4%  53.518 mW    25.545 mW    -52.3%
top energy      11,358.5 nJ  5,404.5 nJ   -52.4%  11,393.2 nJ  5,438.2 nJ   -52.3%
=============== ============ ============ ======= ============ ============ =======

``make power-breakdown`` on the 909 ps runs gives the groups of Physical
flow, Power at 909 ps (``runs/excerpts/power_breakdown.txt``).

The 1.0 GHz grade
-----------------

``make timing-1g0 SIGNOFF_THREADS=4`` ran from 16:01 beside the release
checks (``runs/excerpts/timing_1g0_1_6.txt``).  Both runs passed every check
they ran, with ``period_ns`` 1.0:

=========== =========== ========== ==============================
Level       Setup, SS   Hold, FF   Checks
=========== =========== ========== ==============================
partition   +109.8 ps   +8.0 ps    5 passed (SIGNOFF PARTIAL)
top         +108.4 ps   +7.3 ps    5 passed (SIGNOFF PARTIAL)
=========== =========== ========== ==============================

Static drop
-----------

The sign-off's analysis gives 0.46% on ``VSS`` and 0.39% on ``VDD`` at the
top, against 0.65% and 0.34% for release 1.5; ``scripts/ir_hotspot.py``
traces the ``VSS`` excess in both to one M5 strap east of the refit SRAMs
that stops short of the rails (``runs/excerpts/ir_hotspot_1_6.txt`` and
``ir_hotspot_1_5.txt``; Integration notes, Power).  ``make ir-pitches``
ran in the work tree after the partition's sign-off there, from 17:10 to
17:37: the top's ``VSS`` drop is 0.72%, 0.92%, 1.39% and 1.80% at 80, 100,
120 and 140 um (``runs/excerpts/ir_pitches_1_6.txt``).  A first run at 15:23,
with the partition's report copied from this run's clone, charged the
copies nothing and was discarded.

Release 1.5 rebuilt
-------------------

``make release-1-5`` (13:36 to 15:41, four threads) extracted ``f1052e7``
and ran its ``make signoff``: SIGNOFF PASS at both levels (``lock`` not
applicable in the extracted tree), every step passed, and its final DEFs
equal those of release 1.5's run (``runs/excerpts/release_1_5_rebuild.txt``).

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` passed all 22 steps on
``7b09bc0`` (894 s) and again on ``333eb6f`` (705 s), the commit of the
README and release notes.  An earlier CI run on the same commit stopped after
608 s when the disk filled, and was not counted.
