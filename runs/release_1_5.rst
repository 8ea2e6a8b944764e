Release 1.5 sign-off
====================

Release 1.5 is a 1.1 GHz grade of the engine: both levels built again from
the RTL with ``clk`` at 909 ps and ``aclk`` at 1,818 ps, on the same
outline, partition placements, pins and layers, with the function,
testbench and cases of release 1.4.  The closure work is in Physical flow,
The 1.1 GHz grade.  One clean run of the release candidate ``f1052e7``
signed it off, in a fresh clone with an empty ``build/``, eight threads and
the locked limits beside it.

Runs
----

``d016b57``, from 09:47
   The first release run.  The partition's sign-off failed ``clocks``: 17
   register clock pins of one leaf reached 66.4 ps of slew at TT against
   60 ps.  The run was stopped, and the flow constraints of both levels
   now aim the tree at 60 ps (Physical flow, Last fixes, item 10).

``13b722d``, from 10:16
   The second release run.  It was stopped during the top's sign-off,
   because its die had grown to 375.168 um with the partition's netlist,
   87,015 um2 against the goal of 86,258 um2.  The partition's core is now
   frozen at the outline's 1,089 sites (item 11).

``f1052e7``, from 10:37
   ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8`` ended
   after 4,272 s with "every step passed".  It built both levels from the
   RTL and signed off the partition and then the top, each with
   ``--record``, and ran every own check.

   .. code-block:: text

      core sizing: 1104 sites at 52%, frozen at 1089
      core sizing: 52.7% in the frozen core
      clock tree: u_score0, 1 buffers before clk, pin 160.4 to 193.4 ps, registers 416.4 ps against the spine's 418.2 ps
      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: bench_batch_cycles=517.4 synth_cells=43277 die_area_um2=86258 ... power_mw=67.102 period_ns=0.909 setup_slack_ns=0.026628 hold_slack_ns=0.009898
      func SS setup wns 17.3 tns 0.0 (signed off)
      func FF hold wns 9.7 tns 0.0 (signed off)
      VDD         0.09%    0.34%    0.43%    3.00%  ok
      VSS         0.08%    0.65%    0.73%    3.00%  ok
      SCAN PASS 29 chains, 8608 bits checked
      detected 410352 of 454630: 346348 in capture, 64004 by the chain shift alone, 44278 undetected, of which 11544 reach no observed point
      ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
      PASS slvt share: 15.8% of 62452 cells, limit 28%
      signoff target: every step passed

The sign-off output is in ``runs/excerpts`` (``sawyer_score_1_5.txt`` and
``sawyer_ransac_1_5.txt``), the own checks' result lines in
``own_checks_1_5.txt`` and the spare check's reports in
``spares_*_1_5.txt``.  ``runs/signoff.csv`` holds the figures that the run
recorded.

Release checks
--------------

``signoff run --release`` ran at both levels on the same databases from
11:45, side by side at four jobs each, each with its own ``--out`` so that
the top's ``levels`` check read the partition's report of ``make
signoff``.  The partition's took 1,495 s and the top's 5,464 s:

.. code-block:: text

   SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of each compared its figures with those that ``make
signoff`` wrote to ``runs/signoff.csv``.  The output is
``sawyer_score_release_1_5.txt`` and ``sawyer_ransac_release_1_5.txt`` in
``runs/excerpts``.  ``make handoff`` (43 s) then wrote 43 views, 26 of them
marked as estimates, with a manifest naming ``f1052e7``; the work tree
differed from the commit in ``runs/signoff.csv`` alone, which ``--record``
writes (``runs/excerpts/handoff_manifest_1_5.txt``).  ``make pictures`` drew
the pictures in ``doc/images``.

Figures
-------

From the sign-off reports of the run and its own checks.  Setup is at SS
and hold at FF, in func mode unless named.

=============================== ==================== ====================
Figure                          Partition            Top
=============================== ==================== ====================
setup, func                     +22.8 ps             +26.6 ps
hold, func                      +9.4 ps              +9.9 ps
setup / hold, shift             +7.567 ns / +9.4 ps  +7.424 ns / +9.9 ps
cells in synthesis              25,915               43,277
cells in the layout             29,576               62,452
cell area                       4,335.9 um2          9,583.6 um2
SLVT share                      16.0%                15.8%
power under the workload        11.19 mW             67.10 mW
static IR drop, worst rail      0.093%               0.65%
wire length                     189,960 um           648,523 um
mutants, all / control          90% / 75%            90% / 95%
coverage, lines / branches      99.2% / 98.3%        99.3% / 98.4%
=============================== ==================== ====================

The flat timing of both levels together gives +17.3 ps of setup at SS and
+9.7 ps of hold at FF, in func and shift mode.

The five worst paths of each level are in ``build/handoff/worst_paths.txt``
(``make worst-paths``, on the hand-off parasitics).  At the top they are
the refit terms unit's multiply-add, its partial products into the sum
(+20.6 ps) and its operands into the partial products (+20.7 ps); in the
partition, lane 1's depth into the bearing products (+17.3 ps) and lane
0's rotation sums into its terms (+19.0 ps).  Hold is closest on scan
links at both levels (+9.7 ps partition, +10.2 ps top).

Scan coverage
-------------

``make scan-coverage`` on the new top (one capture cycle after a full scan
load, 65,536 random patterns, the partition netlist linked): 410,352 of
454,630 faults, 90.26%, with 64 spare flip-flops off the chains and no
off-chain flop driving logic.  Release 1.4's top gave 89.802% on its own
netlist; the netlists differ, so the figures are not a comparison of the
chains.

The 1.0 GHz grade
-----------------

``make timing-1g0`` times the same layouts with ``CLK_PERIOD_PS`` at 1000
(slack, clocks, electrical, constrained and exceptions; the sdc check is
left out, since the grade's target of 909 ps is not met by a 1,000 ps
clock).  Both runs passed every check they ran, with ``period_ns`` 1.0:

=========== =========== ========== ==============================
Level       Setup, SS   Hold, FF   Checks
=========== =========== ========== ==============================
partition   +113.8 ps   +9.4 ps    5 passed (SIGNOFF PARTIAL)
top         +117.6 ps   +9.9 ps    5 passed (SIGNOFF PARTIAL)
=========== =========== ========== ==============================

The 1.1 GHz layouts therefore serve the 1.0 GHz grade as well.  The
output is ``runs/excerpts/timing_1g0_1_5.txt``.  The two runs were started by
hand with the target's commands, the partition's while ``make signoff``
signed off the top and the top's after ``make handoff``.
