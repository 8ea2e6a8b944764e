Release 1.3 sign-off
====================

Release 1.3 changes the top only.  The solver's products run on the
refit's terms and wide multiply-adds, synthesis adds clock gates for
register enables at the top, and the match input takes its enable at the
flops instead of behind a clock gate (Specification, Area plan).  The
partition's RTL, netlist, abstract and timing views are those of release
1.2, and so are the top's outline, pins, SRAM placement, M6 bands, M8 and
M9 grid and spare plan.  One clean run of the release candidate signed it
off, in a fresh clone with an empty ``build/``, eight threads and the
locked limits beside it.

Work-tree runs
--------------

Each change was laid out in the work tree first and judged by the sign-off
command's ``slack``, ``clocks`` and ``electrical`` checks (all passed).
Slacks are the sign-off's, func mode.

====================================== ========= ========= ========= ==========================================
Run                                    Cells     Setup SS  Hold FF   Worst setup path
====================================== ========= ========= ========= ==========================================
release 1.2 (``ef3074a``)              48,962    +2.8 ps   +9.6 ps   ``match_valid`` to the input clock gate
match input enabled at the flops (A)   47,166    +20.3 ps  +9.9 ps   stop threshold ``count`` to ``power``
A with clock gates (B)                 46,005    +37.3 ps  +9.7 ps   solver divider remainder
B with the shared products (C)         43,004    +29.8 ps  +9.7 ps   point multiply-add ``b0`` to ``partial``
====================================== ========= ========= ========= ==========================================

In A, B and C the path from ``match_valid`` no longer appears among the
worst, and the worst port path (``rst_n`` into its synchronizer, +42 to
+45 ps) lies above the register paths.  Each layout took 3.5 to 4.5
minutes from synthesis to GDS at eight threads.  B and C were taken,
since the clock gates cost no timing and the sharing kept +29.8 ps.  The
spine's density setting stayed at 0.62: with 3 points less utilization at
the floorplan (56.7%), global routing ended with an overflow of 2 tracks on
2 edges, detailed routing with no violation, and timing with margin, so
there was nothing in the congestion report or the picture to act on.

A first clean run of ``f15820c`` was stopped after the partition's sign-off
failed ``gatesim``: an assertion in the refit that the solver never owns
the shared units while the refit runs fired in the gate-level runs that
start from an arbitrary state, before the synchronized reset had arrived.
The check moved to the spine testbench, where it starts at the first core
reset (``a7dd70f``, synthesized netlist unchanged).

Run
---

``a7dd70f``, from 22:09
   ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``
   ended at 23:20 after 4,253 s with "every step passed".

   .. code-block:: text

      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: bench_batch_cycles=517.4 synth_cells=43004 ... cell_area_um2=9468.8 ... power_mw=60.225 period_ns=1 setup_slack_ns=0.02982 hold_slack_ns=0.009679
      func SS setup wns 12.8 tns 0.0 (signed off)
      func FF hold wns 7.4 tns 0.0 (signed off)
      VDD         0.08%    0.31%    0.39%    3.00%  ok
      VSS         0.09%    0.32%    0.41%    3.00%  ok
      spares: every rule holds for 496 cells in 16 groups
      spares: every rule holds for 992 cells in 32 groups
      SCAN PASS 29 chains, 8609 bits checked
      ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
      PASS slvt share: 12.0% of 61136 cells, limit 28%
      signoff target: every step passed

   The release checks (``signoff run --release`` at both levels, on the
   same databases) took 2,672 s side by side, from 23:21; ``make handoff``
   took 24 s and ``make pictures`` 13 s:

   .. code-block:: text

      SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
      SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   The manifest (``runs/excerpts/handoff_manifest.txt``) names commit
   ``a7dd70f`` with a clean work tree and lists 43 views, 26 of them marked
   as estimates.

The sign-off command's output at each level is in ``runs/excerpts``
(``sawyer_score.txt`` and ``sawyer_ransac.txt`` from ``make signoff``, the
``_release`` files from the release checks; release 1.2's carry ``_1_2``),
and the spare check's reports are ``spares_sawyer_score.txt`` and
``spares_sawyer_ransac.txt``.  The layout pictures in ``doc/images`` are
this run's.

The partition's synthesized and final netlists, DEF, SPEF, LEF and all
three timing views of this run are byte-equal to release 1.2's release run.
Its GDS has the same size and differs in 1,332 bytes, the dates of its 222
cells; an XOR of every layer in KLayout finds no shape apart.

Repeat on a new machine
-----------------------

The machine of the release run was replaced after it.  On the new machine
(15 cores, 47 GB) a fresh clone of ``a7dd70f`` with an empty ``build/``
and the locked limits and testbench beside it ran the same commands at
eight threads:

``a7dd70f``, from 00:35 on the next day
   ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``
   passed every step in 3,773 s, with SIGNOFF PASS at both levels (27 and
   29 checks).  The figures that it records in ``runs/signoff.csv`` equal
   the release run's in every row.  The release checks took 2,921 s side
   by side and gave SIGNOFF PASS at both levels (28 and 30 checks), with
   the same lines as the release run's output in another order (the
   checks end in another order; times removed): the same figures, notes
   and mutation survivors.  ``make handoff`` (32 s) wrote a manifest that
   equals the release run's in every line but one: the top's GDS has the
   same size (131,009,298 bytes) and another hash.  The release run's GDS
   is not on the new machine, so where the two differ was not read; the
   partition's GDS of releases 1.2 and 1.3 differed only in their dates.
   ``make pictures`` (17 s) drew pictures byte-equal to those in
   ``doc/images``.

The integration notes' measured tables (pins, clock insertion, crossings,
scan chains, IR drop) were read from this build's hand-off views, which
are among the manifest's byte-equal views.  ``make ir-report-compare``
(Integration notes, Power; ``runs/excerpts/ir_report_compare.txt``) and
``make ir-pitches`` ran on this build afterwards.  Under bump arrays of 80
to 140 um the top's drop on ``VSS`` is 0.65%, 0.83%, 1.26% and 1.65%, and
1.74% with the partition's 0.090% at 140 um, so 3% holds at every pitch
(``runs/excerpts/ir_pitches_1_3.txt``; release 1.2's is ``ir_pitches_1_2.txt``).
``.ci/run`` passed on this machine too (22 of 22, at the end of this
record).

Against release 1.2
-------------------

From the sign-off reports of both ``make signoff`` runs (``ef3074a`` and
``a7dd70f``) and their own checks.  The partition's figures are unchanged.

=============================== ============ ============
Top                             1.2          1.3
=============================== ============ ============
cells in synthesis              48,962       43,004
registers                       11,361       11,104
placed cells, with buffers      66,703       61,136
cell area, um2                  10,086.3     9,468.8
spine utilization (die sizing)  59.7%        56.7%
setup at SS, func               +2.8 ps      +29.8 ps
hold at FF, func                +9.6 ps      +9.7 ps
hold at SS, func                +25.2 ps     +26.5 ps
setup at SS, shift              +7.41 ns     +7.41 ns
hold at FF, shift               +9.6 ps      +9.7 ps
flat timing, setup SS / hold FF +12.8 / +6.4 +12.8 / +7.4 ps
clock latency, skew at SS       394, 36 ps   383, 48 ps
port skew                       16 ps        18 ps
SLVT share (routed)             15.0%        12.0%
power under the workload        59.56 mW     60.22 mW
clock power                     2.53 mW      2.87 mW
leakage                         0.524 mW     0.491 mW
static IR drop, top (VSS)       0.43%        0.32%
IR sum of both levels (VSS)     0.52%        0.41%
wire length                     662 mm       654 mm
vias                            694,559      654,310
batch interval, N = 2,048       517.4        517.4
keep/stop loop                  7 cycles     7 cycles
mutants, all / control          90% / 95%    90% / 95%
lines / branches covered        99.2 / 98.3% 99.3 / 98.4%
=============================== ============ ============

The cells by unit and part are in Specification, Sizes.  The solver fell
from 11,315 to 5,868 cells, and 247 synthesized clock gates replaced the
enable multiplexers of 1,376 register bits.  The top's worst setup path
moved from the input clock gate of ``match_in`` (+2.8 ps) into the point
and terms multiply-adds of the refit (+29.8 ps), and every port path lies
above it.  Power rose by 0.66 mW, mostly in the clock (0.34 mW), since the
synthesized gates add leaves to the tree and the 218 input and settings
registers of ``match_in`` now run on the free clock.  The skew at the
registers rose from 36 to 48 ps with the gated branches.

The refit's cycles are those of release 1.2: ``make unit-refit`` measures
16,910 cycles for one iteration over 512 inliers, so 7 iterations take
about 118,370.  The workload frames at N = 2,048 take the same cycles as in
release 1.2 (25,326, 63,726, 59,598 and 63,726, the last three with 512
buffered inliers and 3 iterations).  With 7 iterations such a frame would
take about 63,726 + 4 x 16,910 = 131,366 cycles in both releases, a
figure derived from those two measurements, since no locked case has a
frame of N = 2,048 with 7 iterations.

The worst-path tables are written by ``make worst-paths`` from the release
databases with the flow's own extraction, so their slacks differ from the
sign-off's by a few ps.

**sawyer_ransac, func mode, setup at SS, five worst paths**

==== ========== ===== ===== ===== ==================================================== ===========================================================
Path Slack (ps) Clock From  To    Start                                                End
==== ========== ===== ===== ===== ==================================================== ===========================================================
1    20.2       clk   spine spine ``u_refit.u_point.u_multiply_add.a0[2]$_DFF_P_/QN``  ``u_refit.u_point.u_multiply_add.partial[0][30]$_DFF_P_/D``
2    20.5       clk   spine spine ``u_refit.u_terms.u_multiply_add.a0[3]$_DFF_P_/QN``  ``u_refit.u_terms.u_multiply_add.partial[0][24]$_DFF_P_/D``
3    22.2       clk   spine spine ``u_refit.u_point.u_multiply_add.b0[2]$_DFF_P_/QN``  ``u_refit.u_point.u_multiply_add.partial[0][22]$_DFF_P_/D``
4    23.4       clk   spine spine ``u_refit.u_terms.u_multiply_add.a0[14]$_DFF_P_/QN`` ``u_refit.u_terms.u_multiply_add.partial[1][16]$_DFF_P_/D``
5    23.7       clk   spine spine ``u_refit.u_terms.u_multiply_add.a0[2]$_DFF_P_/QN``  ``u_refit.u_terms.u_multiply_add.partial[0][16]$_DFF_P_/D``
==== ========== ===== ===== ===== ==================================================== ===========================================================

**sawyer_ransac, func mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== =========================================================== ============================================================
Path Slack (ps) Clock From  To    Start                                                       End
==== ========== ===== ===== ===== =========================================================== ============================================================
1    10.0       clk   spine spine ``u_refit.u_mac.partial[1][0]$_DFF_P_/QN``                  ``u_refit.u_mac.partial[3][7]$_DFF_P_/SI``
2    10.8       clk   spine spine ``u_solver.u_sqrt.result[4]$_DFFE_PP_/QN``                  ``u_solver.u_sqrt.result[3]$_DFFE_PP_/SI``
3    11.1       clk   spine spine ``u_refit.u_terms.u_multiply_add.partial[1][0]$_DFF_P_/QN`` ``u_refit.u_terms.u_multiply_add.partial[0][12]$_DFF_P_/SI``
4    11.3       clk   spine spine ``u_solver.step[4]$_DFFE_PP_/QN``                           ``u_solver.step[1]$_DFFE_PP_/SI``
5    11.3       clk   spine spine ``u_refit.u_mac.partial[1][1]$_DFF_P_/QN``                  ``u_refit.u_mac.partial[1][0]$_DFF_P_/SI``
==== ========== ===== ===== ===== =========================================================== ============================================================

Not run: the antenna check (the kit has no antenna rules).  The SRAM's
views are typical only, so every path through an SRAM is an estimate.
``.ci/run`` on ``aa7d3f6`` (the release commit with its records), in a
fresh clone with an empty ``HOME``, passed all 22 steps in 748 s, and on
``305a23c`` (after the repeat's records) in 713 s.
