Release notes
=============

A release is named by its commit.  No tags are kept.

======= =========== ================================================================
Release Commit      Signed off by
======= =========== ================================================================
1.7     ``c34cd33`` one ``make signoff`` from a clean checkout at 909 ps, and
                    ``signoff run --release`` at both levels (Release 1.7 sign-off,
                    in ``runs/``)
1.6     ``10c5b56`` one ``make signoff`` from a clean checkout at 909 ps, and
                    ``signoff run --release`` at both levels (Release 1.6 sign-off,
                    in ``runs/``)
1.5     ``f1052e7`` one ``make signoff`` from a clean checkout at 909 ps, and
                    ``signoff run --release`` at both levels (Release 1.5 sign-off,
                    in ``runs/``)
1.4     ``1c450a9`` one ``make signoff`` from a clean checkout, rebuilding release
                    1.3's base and its metal-only ECO, and ``signoff run
                    --release`` at both levels (Release 1.4 sign-off, in ``runs/``)
1.3     ``a7dd70f`` one ``make signoff`` from a clean checkout and ``signoff run
                    --release`` at both levels (Release 1.3 sign-off, in ``runs/``)
1.2     ``ef3074a`` one ``make signoff`` from a clean checkout and ``signoff run
                    --release`` at both levels (Release 1.2 sign-off, in ``runs/``)
1.1     ``f056e1a`` one ``make signoff`` from a clean checkout and ``signoff run
                    --release`` at both levels (Release 1.1 sign-off, in ``runs/``)
1.0     ``d78051e`` one ``make signoff`` from a clean checkout and ``signoff run
                    --release`` at both levels (Release 1.0 sign-off, in ``runs/``)
======= =========== ================================================================

Release 1.7
-----------

Release 1.7 is commit ``c34cd33``.  It repairs two defects of release
1.6's spine that lost or changed the record of ordinary frames and one of
its top-level layout, and makes the flat timing fail on every kind of miss
(Design review, Points on release 1.6).  Clocks, port budgets, outline,
partition placements, pins, layers and M6 reservation are release 1.6's,
and the partition's RTL, flow and layout are unchanged.  The figures come
from one ``make signoff`` run in a fresh clone of ``c34cd33``, with an
empty ``build/``, eight threads for every tool and the locked limits beside
the clone, followed by the release checks, the hand-off views and the
1.0 GHz timing on the same databases (Release 1.7 sign-off in ``runs/``).
The unit bench, the design review rows, the documents and the records
followed in later commits, which change no file that the layout reads.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - a stop ends the batch control's lane loading in its own cycle
       (``can_load`` waits for no stop, ``load_step`` returns to 0)
     - only the collect's HYP0 drives the load bus after a stop, so the
       refit runs on the best hypothesis's inliers; before, a stop that met
       a lane load gave kind 7 or the OR of two poses, and the recorded
       frame gave the unrefined pose with count 67 for the model's refined
       pose with count 74
     - ``make unit-spine_frames`` (7 collisions and 7 wrong records on
       release 1.6's RTL, none on this one)
   * - ``batch_limit_minus_one`` is loaded at the header with the other
       settings, not at ``frame_end``
     - a draw that starts in the load stops on 4 x the frame's own
       ``BATCH_LIMIT``; before, frames at limits 0 then 64 gave status 2
       and ``PAIRS_REJECTED`` 4 for 34, and at 64 then 1 a pose for
       status 2
     - ``make unit-spine_frames``
   * - the top's floorplan hook moves the test enable of the inferred clock
       gates only, and stops on a gate that clocks a macro
     - the SRAM gates' test enable stays tied low at the top, so shifting
       never clocks or writes the sample memory or the refit SRAMs; 247
       gates moved against 250
     - ``make sram-gates`` (3 faults on release 1.6's placed top, none on
       this one)
   * - the flat timing fails on any negative setup or hold slack at SS and
       FF, in both modes
     - setup and hold at both corners bind; this layout meets all four
       with +10.6, +24.4, +135.7 and +8.0 ps
     - ``make flat-timing-SS flat-timing-FF``, ``make
       flat-timing-selftest``

=============================== ===================== =====================
Figure                          Release 1.6           Release 1.7
=============================== ===================== =====================
partition setup SS / hold FF    +18.8 ps / +8.0 ps    +18.8 ps / +8.0 ps
top setup SS / hold FF          +17.4 ps / +7.3 ps    +18.0 ps / +10.0 ps
flat setup SS / hold SS         +7.4 ps / +21.0 ps    +10.6 ps / +24.4 ps
flat setup FF / hold FF         +134.2 ps / +7.4 ps   +135.7 ps / +8.0 ps
1.0 GHz, partition setup / hold +109.8 ps / +8.0 ps   +109.8 ps / +8.0 ps
1.0 GHz, top setup / hold       +108.4 ps / +7.3 ps   +109.0 ps / +10.0 ps
top cells, synthesis            45,673                45,313
top cell area                   9,735.2 um2           9,882.7 um2
SLVT partition / top            14.7% / 10.4%         14.7% / 11.4%
power, Liberty, partition / top 4.15 mW / 27.90 mW    4.15 mW / 28.03 mW
power, sign-off, partition/top  11.09 mW / 66.79 mW   11.09 mW / 66.92 mW
IR sum VDD / VSS                0.47% / 0.51%         0.40% / 0.63%
scan coverage of the top        88.77%                88.84%
batch interval, keep/stop       517.4, 7              517.4, 7
=============================== ===================== =====================

Open items of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

- The shift itself is still not simulated: the testbench holds ``scan_en``
  at 0.  ``make sram-gates`` checks the tie of the SRAM gates' test enable
  in the layouts, not the gates' behaviour.
- Hold is the closest margin: +8.0 ps in the partition and flat at FF, on
  the partition's scan links, and +10.0 ps at the top.
- The top's ``VSS`` drop rose to 0.58% from 0.46%, with the same cause as
  in release 1.6 (the M5 strap east of the refit SRAMs, now under a clock
  leaf buffer of 17.0 uW); the strap was not moved.  Under bump arrays of
  80 to 140 um the top's ``VSS`` drop is 0.72% to 1.82%, within 2.2%.
- The power study's runs on this layout give the top 28.03 mW at 909 ps
  and 25.66 mW at 1.0 GHz, 52.2% and 52.0% below release 1.5's figures of
  release 1.6's study; release 1.5 was not rebuilt, so the study's summary
  did not run, and the split by group is release 1.6's.
- Release 1.6's other open items stand: the partition's SRAM-gate leaf
  slew in the flow's report, register gating and lane placement, the
  spine's clock tree, the top's cell count against the plan, scan coverage
  from random patterns, the top ECO rehearsal, the 1.0 GHz timing without
  the sdc check, ``PAIRS_REJECTED``, the SRAM timing views, the top's four
  mutant survivors, the missing antenna rules, the spare kinds and the
  extracted trees' ``lock``.

Release 1.6
-----------

Release 1.6 is commit ``10c5b56``.  It keeps release 1.5's function,
testbench, cases, clocks, port budgets, outline, partition placements,
channels, pins, layers and M6 reservation, and lowers the power under the
workload: each SRAM is now clocked through its own clock gate, open only
on the cycles that read or write it.  The SRAM's Liberty view charges its
clock pin 1.345 pJ on every edge whatever ``ce`` is, so the eleven SRAMs
took 32.5 mW of the top's 58.6 mW while their enables were high on 0.6 to
8.3% of the workload's cycles.  The figures come from one ``make signoff``
run in a fresh clone of ``10c5b56``, with an empty ``build/``, eight
threads for every tool and the locked limits beside the clone, followed by
the release checks, the hand-off views and the 1.0 GHz timing on the same
databases (Release 1.6 sign-off in ``runs/``).

The measurement, the plan and the builds are in Physical flow, Power at
909 ps.  The power figures below are Liberty's with nothing added to the
SRAMs, from ``make power-study`` (``runs/excerpts/power_study.txt``),
which runs the sign-off's power check alone on release 1.5's layout,
rebuilt from its commit by ``make release-1-5``, and on this one, and
charges each copy with the partition's figure from the same study.  The
sign-off configurations still add to every SRAM until the least-loaded one
counts the 3.85 mW of the IR assumption, so their power figure changes
little (Integration notes, Power).

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - a kit clock gate in the SRAM wrapper drives the macro's clock pin,
       enabled by ``ce`` and closed while ``scan_en`` is high
     - the top's power at 909 ps from 58.63 to 27.90 mW (52.4% less), the
       partition's from 9.65 to 4.15 mW; at 1,000 ps from 53.52 to
       25.55 mW; SRAM clock pins from 32.5 to 2.1 mW
     - ``make power-study``
   * - the gate's clock pin, not the SRAM's, is held off the tree and
       joins the nearest register leaf; the gate is sized to ``ICGx8DC``
     - both levels routed and signed off at 909 ps; partition clock slew
       52.8 ps at TT
     - this run
   * - the sign-off's SRAM addition raised to 3.47 mW (partition) and
       3.71 mW (top)
     - every SRAM counts 3.856 to 3.891 mW in the IR analysis; IR sums
       0.47% (``VDD``) and 0.51% (``VSS``)
     - this run, ``make ir-sum``
   * - ``sram_clock_tb`` counts each SRAM's clock edges against its
       accesses, in the sign-off as an extra bench and as ``make
       sram-clock``; ``make rtl-compare`` compares every output but
       ``scan_out`` on every cycle of every run with release 1.5's RTL
     - every run passes both; each fails on its fault (a gate forced open:
       195,155 edges without an access; one read's gate closed: the
       outputs differ from cycle 14,864)
     - this run; ``make sram-clock-selftest``, ``make
       rtl-compare-selftest``
   * - ``make power-breakdown``, ``make power-study``, ``make release-1-5``,
       ``scripts/ir_hotspot.py``
     - power by group, SRAM accesses and gating by unit; the study of both
       layouts at both clocks; release 1.5 rebuilt by its own commit; the
       cause of the top's ``VSS`` drop
     - ``runs/excerpts``

=============================== ===================== =====================
Figure                          Release 1.5           Release 1.6
=============================== ===================== =====================
partition setup SS / hold FF    +22.8 ps / +9.4 ps    +18.8 ps / +8.0 ps
top setup SS / hold FF          +26.6 ps / +9.9 ps    +17.4 ps / +7.3 ps
flat setup SS / hold FF         +17.3 ps / +9.7 ps    +7.4 ps / +7.4 ps
1.0 GHz, partition setup / hold +113.8 ps / +9.4 ps   +109.8 ps / +8.0 ps
1.0 GHz, top setup / hold       +117.6 ps / +9.9 ps   +108.4 ps / +7.3 ps
partition cells, synthesis      25,915                25,784
top cells, synthesis            43,277                45,673
partition cell area             4,335.9 um2           4,379.6 um2
top cell area                   9,583.6 um2           9,735.2 um2
SLVT partition / top            16.0% / 15.8%         14.7% / 10.4%
registers behind clock gates    94.6% / 89.6%         94.6% / 89.6%
power, Liberty, partition / top 9.65 mW / 58.63 mW    4.15 mW / 27.90 mW
workload energy, top            11,359 nJ             5,404 nJ
power, sign-off, partition/top  11.19 mW / 67.10 mW   11.09 mW / 66.79 mW
IR sum VDD / VSS                0.43% / 0.73%         0.47% / 0.51%
scan coverage of the top        90.26%                88.77%
batch interval, keep/stop       517.4, 7              517.4, 7
=============================== ===================== =====================

Open items of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold is the closest margin and thinner than in release 1.5: +8.0 ps in
  the partition, +7.3 ps at the top and +7.4 ps flat at FF, on scan links.
- The partition's clock leaf that feeds both SRAM gates reaches 79.9 ps of
  slew at SS in the flow's own report, above its 60 ps aim; the sign-off
  judges clock slew at TT, where the partition's worst is 52.8 ps.
- Register clock gating and the lanes' placement were read and not changed
  (Physical flow, Power at 909 ps, items 2 and 3).  The ungated units take
  about 1.4 mW, and the refit's gates are open on a fifth of the cycles
  because the solver borrows its multiply-adds.
- The spine's clock tree takes 3.05 mW against 2.85 mW, with 248 more
  buffers and one more level; the cause was not found.
- The top is 45,673 cells in synthesis, 2,396 more than release 1.5, within
  the sign-off's bar of 51,000; the growth was not analysed.
- The top's ``VSS`` drop comes from an M5 strap that stops 0.072 um short
  of the rails east of the refit SRAMs (Integration notes, Power); the
  strap was not moved.  Under bump arrays of 80 to 140 um the top's
  ``VSS`` drop is 0.72% to 1.80%, within 2.2%.
- The SRAM gate's behaviour while the chains shift is not exercised by any
  run.
- The scan coverage of the new top is 88.77% against 90.26%, from random
  patterns, not ATPG.
- The top ECO rehearsal on release 1.6's base misses setup by 33 ps at the
  stage and was not signed off (``runs/eco_rehearsals.rst``).
- The partition's release run left a new mutant survivor (a gate held open
  in bank 0); the partition's configuration runs the SRAM clock bench from
  ``7b09bc0`` on, after the release, and the mutation run then gives 90%
  and 75%.
- The 1.0 GHz timing leaves out the sdc check; ``PAIRS_REJECTED``, the SRAM
  timing views, the four survivors of the top's mutation run, the missing
  antenna rules and the spare kinds are as in release 1.5.
- ``make release-1-4`` and ``make release-1-5`` run their own commits,
  whose ``lock`` check does not apply in the extracted tree.

Release 1.5
-----------

Release 1.5 is commit ``f1052e7``, a 1.1 GHz grade of both levels: ``clk``
at 909 ps and ``aclk`` at 1,818 ps, built again from the RTL on the same
outline (371.904 x 231.936 um), partition placements, pins, layers and M6
reservation.  The function, the testbench and the cases are release 1.4's.
The port budgets stay the chip's in nanoseconds, and the uncertainty, OCV,
SLVT cap and IR split are unchanged.  The figures come from one ``make
signoff`` run in a fresh clone of ``f1052e7``, with an empty ``build/``,
eight threads for every tool and the locked limits beside the clone,
followed by the release checks, the hand-off views and the 1.0 GHz timing
on the same databases (Release 1.5 sign-off in ``runs/``).  Two earlier
release runs of the same work were stopped, one on the partition's clock
slew and one on the die area; both are recorded there.

The closure is described in Physical flow, The 1.1 GHz grade, with the
measurement of release 1.4's flow at 909 ps, the plan and each fix with its
cause and result.  No RTL changed.  The gains came from the constraints
(the reset bound and the partition's scan budgets), from letting repair
size the scan flops and change their threshold, from high effort in the
router's layout steps, and from aligning the copies' registers with the
spine's clock.

The same layouts were timed at 1.0 GHz, the mission clock, by the
sign-off's timing checks (``make timing-1g0``): the 1.1 GHz layout serves
the 1.0 GHz grade too.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 figures are those of its ``make signoff`` run (``1c450a9``) and
release 1.5 figures those of its run (``f1052e7``).

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - ``clk`` at 909 ps and ``aclk`` at 1,818 ps in every SDC, from
       ``CLK_PERIOD_PS``; configurations of both levels at 1,000 ps
     - sign-off ``period_ns`` 0.909 at both levels; the same layouts at
       1.0 GHz: setup +113.8 ps and hold +9.4 ps in the
       partition, +117.6 ps and +9.9 ps at the top, every check run passed
     - Release 1.5 sign-off, The 1.0 GHz grade
   * - the reset inputs bounded to two ``clk`` periods from the mean clock
       arrival plus their budget
     - ``rst_n`` from -72.2 ps at 909 ps to +820.3 ps (flat, SS)
     - Physical flow, The 1.1 GHz grade (fix 1)
   * - the partition's scan budgets from the top's measured wiring: 700 ps
       in and 680 ps out in func mode, arrivals no earlier than 20 ps
     - the copies' scan inputs hold no hold buffers; the top's
       ``scan_in`` paths into the copies met
     - fixes 2 and 7
   * - scan flops open to sizing and threshold changes in repair; high
       effort in the router's layout steps
     - partition from -16.4 ps to +21.6 ps, top registers from -8.5 ps to
       +10.3 ps (flow, routed)
     - fixes 5 and 6
   * - buffers before each copy's clock pin bring the copies' register
       mean to the spine's
     - flat outputs from -11.1 ps to met; the copies' means within 12 ps
       of the spine's
     - fix 8
   * - port buffers kept; clock tree aimed at 60 ps of slew
     - the sign-off's port-buffer and clock-slew rules met at both levels
     - fixes 9 and 10
   * - the partition's core frozen at the outline's 1,089 sites
     - die 371.904 x 231.936 um (86,258 um2) with a netlist 1.8% larger;
       partition 54.0% placed
     - fix 11
   * - each SRAM counted at 3.85 mW, 3.5 mW scaled to 1.1 GHz
     - 0.77 mW on top of Liberty's figure under the workload
     - Integration notes, Power
   * - HEAD builds both levels from the RTL; release 1.4 rebuilt by its
       own commit's ``make signoff`` (``make release-1-4``)
     - release 1.4's base, ECO and every check against that base: SIGNOFF
       PASS at both levels, ``BASE PASS``, every step passed
     - ``runs/excerpts/release_1_4_rebuild.txt``

=============================== ===================== =====================
Figure                          Release 1.4           Release 1.5
=============================== ===================== =====================
``clk`` period                  1,000 ps              909 ps
partition setup SS / hold FF    +18.7 ps / +10.3 ps   +22.8 ps / +9.4 ps
top setup SS / hold FF          +29.8 ps / +9.7 ps    +26.6 ps / +9.9 ps
flat setup SS / hold FF         +12.8 ps / +7.4 ps    +17.3 ps / +9.7 ps
partition cells, synthesis      24,559                25,915
top cells, synthesis            43,212                43,277
partition cell area             4,260.1 um2           4,335.9 um2
top cell area                   9,468.8 um2           9,583.6 um2
SLVT partition / top            8.4% / 12.0%          16.0% / 15.8%
power, partition / top          10.03 mW / 60.22 mW   11.19 mW / 67.10 mW
IR sum VDD / VSS                0.39% / 0.41%         0.43% / 0.73%
die                             370.752 x 231.936 um  371.904 x 231.936 um
batch interval, keep/stop       517.4, 7              517.4, 7
=============================== ===================== =====================

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold stays the closest margin: +9.4 ps in the partition and +9.9 ps at
  the top at FF, on scan links.
- The partition's lanes still do not each stand in one piece: lane 0 holds
  the upper half and a second piece among lane 1 in the lower quarter.  The
  placement was read (Physical flow, plan item 4) but not guided, since the
  partition met by +22.8 ps without it.
- The 1.0 GHz timing leaves out the sdc check, whose target is the grade's
  909 ps.
- The top is 43,277 cells in synthesis, above the planned ceiling of
  34,000 and within the sign-off's bar of 51,000.
- ``PAIRS_REJECTED`` counts only the rejections ahead of a frame's first
  hypothesis (Release 1.4).
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive (Testbench, Mutants).
- The top's static drop on ``VSS`` doubled against release 1.4 (0.32% to
  0.65%, worst at a spine clock buffer), within its 2.2%; the cause was not
  analysed, and the study under coarser bump arrays was not run again.
- No antenna check ran, since the kit has no antenna rules.
- The spare groups hold no clock gate, latch or delay cell.
- The scan coverage is that of one capture from random patterns, not of
  ATPG, and no undetected fault was proved redundant.
- The metal-only ECO stage has not been rehearsed on release 1.5's layout;
  its checks ran in release 1.4's rebuild, against that release's base.
- ``make release-1-4`` runs release 1.4's own scripts from its commit, so
  its ``lock`` check does not apply in the extracted tree.

Release 1.4
-----------

Release 1.4 is commit ``1c450a9``, on the base of release 1.3
(``a7dd70f``).  It changes the function of two counters and makes the
change in metal alone: the top's layout is release 1.3's, rebuilt from
that release's files, with a metal-only ECO on its spare cells.  The
partition is unchanged.  The figures come from one ``make signoff`` run in
a fresh clone of ``1c450a9``, with an empty ``build/``, eight threads for
every tool and the locked limits beside the clone, followed by the release
checks and the hand-off views on the same databases (Release 1.4 sign-off
in ``runs/``).

``PAIRS_REJECTED`` now counts the rejected pairs ahead of a frame's first
hypothesis, and all of a draw that gives none, so that it follows from the
frame's matches and settings alone and the model gives it (Interface,
Registers).  The definition that the example of the change asked for, the
rejections up to the last pair whose hypotheses reached the tally, needs
the run of rejections kept with each of the eight queue entries (eight 18-bit
counts and an adder into the counter), against 64 spare flip-flops spread
over 32 groups, so it was not taken.  ``PARITY_ERRORS`` is settled: a
header with bad parity counts once when accepted, and so do bad match beats
inside a frame whose header failed.  The RTL already did that, so that part
changed the documents and the testbench only.

The testbench and cases are the project's own again, and the limits stay
locked.  Every check of release 1.3's testbench stays, and both counters
are judged after every frame of every run.  On release 1.3's RTL 8 of the
10 runs fail on ``PAIRS_REJECTED`` (for example ``workload frame 0:
PAIRS_REJECTED reads 32, expected 1``).

The base is release 1.3's.  ``make base-check`` finds its netlists and the
partition's views byte-equal to release 1.3's hand-off manifest, and its
GDS equal to the release run's once the write date in every structure is
set to that run's (2026-12-24 22:14:59), which also shows where the
release run's and the repeat's GDS differed: in their dates alone.  The
ECO used 7 spares (one flip-flop, one NAND2, three AND2, two OR2), moved
no cell and routed 21 nets anew on M2 to M7.  The spare flip-flop joined
chain 25 by metal, which grew from 911 to 912 flops, and the frozen check
against release 1.3's final DEF found no change to the base layers, pins,
pin order or outline.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 figures are those of its ``make signoff`` run (``a7dd70f``) and
release 1.4 figures those of its run (``1c450a9``).

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - ``PAIRS_REJECTED`` counts the rejections ahead of a frame's first
       hypothesis; ``PARITY_ERRORS`` settled
     - both judged after every frame of every testbench run; 8 of 10 runs
       fail on release 1.3's RTL
     - Release 1.4 sign-off; Testbench
   * - the change made by a metal-only ECO on release 1.3's layout
     - 7 spares, 21 nets, no cell moved; setup +29.8 ps and hold +9.7 ps
       as in 1.3; the changed endpoints keep 401 ps of setup and 51 ps of
       hold or more
     - Release 1.4 sign-off, The ECO
   * - the ECO stage adds registers and stitches a used spare flip-flop
       into a chain
     - chain 25 at 912 flops; scan coverage of the spine 89.795% to
       89.802% (89.793% and a failed check with the flip-flop off the
       chains)
     - Release 1.4 sign-off, Scan coverage
   * - the spare check's rule for a changed layout
     - a group's worth of each kind free within 55 um of every row point;
       the ECO leaves the worst kind 24.0 um away
     - ``make spare-check-eco``
   * - the ownership check of the shared multiply-adds in every testbench
       run of the RTL, and a run that times the frame with seven refit
       iterations
     - 131,362 cycles against a bound of 132,000
     - ``test=frame_time``
   * - a partition change carried to the top by the top's own ECO stage
     - the top variant writes its own DEF, and ``frozen`` passes at the top
     - ECO rehearsals, Partition change at the top on release 1.3's base

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``PAIRS_REJECTED`` counts only the rejections ahead of a frame's first
  hypothesis, not all rejections up to the last pair that reached the
  tally, which the spares cannot hold (above).
- The top is 43,212 cells in the ECO's synthesis and 43,004 in the base's,
  above the planned ceiling of 34,000 and within the sign-off's bar of
  51,000 (Specification, Area plan).  The point step is not implemented.
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive, the same four as before
  (Testbench, Mutants).
- No antenna check ran, since the kit has no antenna rules.
- The spare groups hold no clock gate, latch or delay cell, and the rule
  for a changed layout does not size the stock for a large fix.
- The scan coverage is that of one capture from random patterns, not of
  ATPG, and no undetected fault was proved redundant.
- Release 1.4's hand-off manifest names ``make top-final`` as the source
  of the top's GDS and netlist, which come from the ECO's variant; the
  manifest's script names ``make top-eco`` from the commit after the
  release records on.
- The flow report's drop at the top lies 0.3 to 0.4 points above
  OpenROAD's on the same parasitics and power; the solvers' difference was
  not analysed (Integration notes, Power).

Release 1.3
-----------

Release 1.3 is commit ``a7dd70f``.  It recovers area at the top and gives
the match input's enable room at its cause, with the function unchanged:
the locked testbench passes at both levels on the RTL and on the routed
netlists.  Only the top changed.  The partition's netlist, abstract and
timing views are byte-equal to release 1.2's, and its GDS differs only in
the cells' dates.  The top was implemented again from synthesis with
release 1.2's outline, pins, SRAM placement, M6 bands, M8 and M9 grid and
spare plan.  The figures come from one ``make signoff`` run in a fresh clone
of that commit, with an empty ``build/``, eight threads for every tool and
the locked limits beside the clone, followed by the release checks and the
hand-off views on the same databases (Release 1.3 sign-off in ``runs/``).
Later commits add the documents and the ECO rehearsal on the new base.
The same commands repeated on a replaced machine gave the same recorded
figures, the same release-check output and the same hand-off views but
for the GDS's hash; the integration notes' measured tables and the
bump-pitch study come from that repeat (Release 1.3 sign-off, Repeat on a
new machine).

The project's list of open items moved from ``signoff/pending`` to
``tb/pending``, since the locked testbench brings its own list and the
sign-off keeps one.  It is empty.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 figures are those of its ``make signoff`` run (``ef3074a``) and
release 1.3 figures those of its run (``a7dd70f``).

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - the solver's two products on the refit's terms and wide
       multiply-adds, whose B grows from 25 to 26 bits; the solver keeps
       its sum stage, divider and square root
     - solver 11,315 to 5,868 cells; initiation interval 59 cycles as
       before; refit cycles unchanged (16,910 an iteration over 512
       inliers)
     - ``make top-breakdown``, ``make unit-solver``, ``make unit-refit``
   * - clock gates for register enables at the top, added by synthesis,
       none in the port units; their test enable tied to ``scan_en`` by
       the floorplan hook
     - 247 gates for 1,376 register bits; 1,161 cells fewer on the same RTL
     - Release 1.3 sign-off, work-tree runs
   * - match input registers enabled at the flops instead of behind clock
       gates
     - the path from ``match_valid`` (+2.8 ps in release 1.2) leaves the
       worst paths; every port path lies above the register paths
     - Release 1.3 sign-off, work-tree runs
   * - top re-implemented
     - synthesized cells 43,004 (48,962); setup +29.8 ps (+2.8), hold +9.7
       ps (+9.6); cell area 9,468.8 um2 (10,086.3); spine 56.7% at the
       floorplan (59.7%); SLVT 12.0% (15.0%); power 60.22 mW (59.56);
       IR sum on VSS 0.41% (0.52%)
     - Release 1.3 sign-off
   * - breakdown of the top by unit and arithmetic part
     - ``make top-breakdown``, which fails unless it equals the flat
       synthesis and its rows add up (Specification, Sizes)
     - Release 1.3 sign-off
   * - flow report's IR drop at the top analysed
     - 6.66% there against 0.43% in the sign-off: ideal sources on every
       M9 strap and default activity at SS, with the refit's multiply-adds
       the hottest square (Integration notes, Power)
     - release builds of 1.1 and 1.2
   * - top ECO rehearsal on the new base
     - the status change with the fanout limit: ``slack``, ``frozen`` and
       ``equiv`` pass with +29.8 ps (release 1.2's failed by 1.6 ps)
     - ECO rehearsals, The top change on release 1.3's base

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top is 43,004 cells in synthesis, above the planned ceiling of
  34,000 (twice the estimate of 17,000) and within the sign-off's size bar
  of 51,000.  Three steps were taken or tried: clock gates (1,161 cells),
  the solver's products on the refit's multiply-adds (3,001) and an area
  goal in synthesis (rejected, no gain).  The point step (about 1,400) is
  not implemented.  What limits the count is register state: 11,104
  registers and 7,597 inverters for their QN outputs, about 43% of the top
  (Specification, Area plan).
- The frame time at N = 2,048 with 7 refit iterations (about 131,366
  cycles) is derived from the measured workload frame and refit iteration,
  since no locked case holds such a frame.
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive, the same four as before
  (Testbench, Mutants).
- No antenna check ran, since the kit has no antenna rules.
- A used spare flip-flop is off the scan chains, and the groups hold no
  clock gate, latch or delay cell.  No ECO rehearsal has added a register,
  and the spare check's ``--used`` reach rule fails after any ECO that uses
  a group.
- The bump-pitch study ran on the repeat build of release 1.3 (3% holds up
  to 140 um, 1.74% on ``VSS``), not on the release run's own databases,
  whose machine was replaced; the repeat's hand-off views equal the
  release run's but for the GDS, whose difference was not read.
- The flow report's drop at the top (3.75%) lies 0.3 to 0.4 points above
  OpenROAD's on the same parasitics and power (``make
  ir-report-compare``); what the two solvers do differently was not
  analysed (Integration notes, Power).
- The review of the area plan ran while the shared product path's RTL was
  written, not before it (Design review, Area plan review of release 1.3).

Release 1.2
-----------

Release 1.2 is commit ``ef3074a``.  It adds spare cells to the base layers
of both levels, so that a late fix can be made in metal alone, and a
scripted metal-only ECO stage.  The RTL of both levels is byte-equal to
release 1.1's, and so are the outlines, pins, SRAM placement, M6 bands and
power grids.  Both levels were implemented again from synthesis.  The
figures come from one ``make signoff`` run in a fresh clone of that commit,
with an empty ``build/``, eight threads for every tool and the locked
limits beside the clone, followed by the release checks, the hand-off views
and the bump-pitch study on the same databases (Release 1.2 sign-off in
``runs/``).  Later commits add the ECO rehearsals, a fix to the placement
check of ``.ci/run`` and the documents.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 figures are those of its release run (``f056e1a``) and release
1.2 figures those of its release run (``ef3074a``), unless another run is
named.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - spare groups of 31 cells (two scan flip-flops, ten gates of eight
       kinds, five tie cells) on a 30 um grid after global placement,
       dont_touch and fixed
     - partition 16 groups, 496 cells, 52.0 um2 (1.22% of its standard-cell
       area); spine 32 groups, 992 cells, 104.0 um2 (1.03%); every row
       point within 20.9 um (partition) and 19.5 um (spine) of a full group
     - ``make spare-check`` (Physical flow, Spare cells)
   * - spare check
     - fails a routed layout on a missing kind, reach over 25 um, a spare
       off its tie net, a loaded output, a spare on a clock or scan net, or
       one not fixed; seen to fail on 15 derived faults
     - ``make spare-check``, ``make spare-check-selftest``
   * - metal-only ECO stage
     - ``make eco`` maps a changed RTL's new gates onto the nearest free
       spares and reroutes the touched nets as a new flow variant, leaving
       the base untouched (Integration notes, Metal-only ECO)
     - ECO rehearsals of release 1.2
   * - partition re-implemented with spares
     - setup +18.7 ps (+9.4), hold +10.3 ps (+8.8); cell area 4,260.1 um2
       (4,163.7); core utilization 54.96% (54.22%)
     - Release 1.2 sign-off
   * - top re-implemented with spares on the new partition views
     - setup +2.8 ps (+13.5), hold +9.6 ps (+7.5); synthesized cells 48,962
       (46,996), since the partition's new slow view changes the top's
       synthesis; spine 59.7% at the floorplan (59.0%), 60.2% with the spares
     - Release 1.2 sign-off; Spare cells, first builds
   * - refit acceptance restated
     - angle within 3.1e-5 rad and camera centre within 0.5 mm of the float
       refit at p95 at every distance, met by release 1.1's figures (1.2e-5
       rad, 0.19 mm); the translation is listed without a bound
     - ``python3 model/refit.py --accuracy 100 7 --distance 4``
   * - bump-pitch study on the release databases
     - release 1.1's databases give 0.65% to 1.64% on VSS at the top from 80
       to 140 um, with the partitions charged their own power (the earlier
       study charged them none); 3% holds at every pitch
     - ``make ir-pitches`` (Integration notes, Power)

Figures
~~~~~~~

From the release runs of both releases, by the sign-off command unless
another source is named.

=========================== ============ ============ ============ ============
Figure                      Partition    Partition    Top          Top
                            1.1          1.2          1.1          1.2
=========================== ============ ============ ============ ============
verdict                     SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
release check               SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
setup at SS, func           +9.4 ps      +18.7 ps     +13.5 ps     +2.8 ps
hold at FF, func            +8.8 ps      +10.3 ps     +7.5 ps      +9.6 ps
setup at SS, shift          +7.51 ns     +7.52 ns     +7.42 ns     +7.41 ns
hold at FF, shift           +8.8 ps      +10.3 ps     +7.5 ps      +9.6 ps
synthesized cells           24,559       24,559       46,996       48,962
placed cells                27,846       28,662       62,262       66,703
spare cells                 --           496          --           992
cell area, um2              4,163.7      4,260.1      9,686.7      10,086.3
power under the workload    10.04 mW     10.03 mW     59.66 mW     59.56 mW
leakage                     0.295 mW     0.308 mW     0.485 mW     0.524 mW
static IR drop (VSS)        0.081%       0.090%       0.37%        0.43%
SLVT share                  8.6%         8.4%         11.1%        15.0%
mutants, all and control    90%, 75%     90%, 75%     90%, 95%     90%, 95%
lines and branches covered  99.2%, 98.3% 99.2%, 98.3% 99.2%, 98.3% 99.2%, 98.3%
DRC markers, LVS            0, pass      0, pass      0, pass      0, pass
=========================== ============ ============ ============ ============

The spares leak 53 nW in the partition and 106 nW at the top, and the
sign-off's workload gives them no switching, since their inputs are tied.
The partition's SLVT share is counted on its placement
(``make score-check``), the top's on its routed layout.  The top's worst
setup path in release 1.2 runs from the input ``match_valid`` to the enable
of the input clock gate, a port path whose budget follows the clock tree
(Physical flow, Top-level port budgets); register-to-register paths keep
+26 ps.  In release 1.1 the worst path was the ``rst_n`` input to its
synchronizer (+13.5 ps).  Flat timing across both levels, with every
partition copy in full, gives +12.8 ps of setup at SS and +6.4 ps of hold
at FF in both modes (+8.9 ps and +7.5 ps in release 1.1).  The sum of both
levels' static drop is 0.39% (``VDD``) and 0.52% (``VSS``) (``make
ir-sum``).  The keep/stop loop takes 7 cycles on every decision, and every
scan chain holds at most 945 flops.

ECO rehearsals
~~~~~~~~~~~~~~

Three trial changes were made by ``make eco`` on the databases of the
release build and signed off with the levels' ECO configurations (ECO
rehearsals of release 1.2 in ``runs/``).  None is released.

================================ ============== ================ ================
Figure                           Partition,     Partition,       Top, status
                                 error flag     10-bit compare   capture
================================ ============== ================ ================
spares used                      3              43               37
nets rerouted                    10             82               101
cells added, removed, moved      0              --               0
setup at SS / hold at FF, func   +18.7 / +10.3  -184.8 (stage)   +0.4 / +9.6 ps
                                 ps
verdict                          SIGNOFF PASS   not signed off   SIGNOFF FAIL
================================ ============== ================ ================

The partition's ECO passed every check, ``frozen`` against the base and
``equiv`` against the new synthesis among them.  The 10-bit comparison
missed setup by 185 ps through seven stages of spare gates and needs new
base layers.  The top's ECO kept its base layers and matched its new RTL,
but failed the slew limit on one overloaded spare, which the stage now
avoids with a fanout limit, and the testbench, which checks the unchanged
specification.  Signed off again with the fanout limit, it passed the slew
limit but missed setup by 1.6 ps on the top's thinnest path, the
``match_valid`` port into its clock gate.  The partition's change signed
off at the top with the top's wiring unchanged passed every check that had
ended, but the sign-off refuses a ``frozen`` check whose start is the final
layout itself, so that verdict is FAIL too.

Open items
~~~~~~~~~~

- The top is 48,962 cells in synthesis against the estimate of 17,000
  (Specification, Sizes).
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive in the sign-off's mutation
  run: three cannot be seen at the ports, and the SRAM enable fault is
  caught by the own check ``make sram-enable`` instead (Testbench,
  Mutants).
- No antenna check ran, since the kit has no antenna rules.
- A used spare flip-flop is off the scan chains, and the loss of fault
  coverage that it brings was not measured.  The groups hold no clock gate,
  latch or delay cell (Design review, Spare-cell plan review of release
  1.2).
- The top's worst setup slack is +2.8 ps, on a port path; a metal-only fix
  through that path has no room (Physical flow, Spare cells).

Release 1.1
-----------

Release 1.1 is commit ``f056e1a``.  Its refit holds its accuracy with the
camera anywhere on the interface's map range of about 131 m, where release
1.0's lost it from about 10 m out, and its top-level power grid holds the
drop under bump arrays up to 140 um.  The scoring partition is unchanged.
Its figures come from one ``make signoff`` run in a fresh clone of that
commit, with an empty ``build/``, eight threads for every tool and the
locked limits beside the clone, and the release checks and hand-off views
followed on the same databases (Release 1.1 sign-off in ``runs/``).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 figures are those of its release run (``d78051e``) and
release 1.1 figures those of its release run (``f056e1a``), unless another
run is named.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Change
     - Effect
     - Run
   * - refit yaw linearized about the camera (lever arm G = (-qy, qx))
     - all scenes refined at 0 to 130 m, angle within 1.2e-5 rad and camera centre within 0.19 mm of the float refit at p95; release 1.0 refined 30 of 100 scenes at 10 m
     - Refit far from the map origin (model)
   * - pose update: t multiplied by (c' + i s') / (c + i s)
     - large first steps far out converge as at the origin (review case R1)
     - Refit far from the map origin (model)
   * - pivot floor 2^20 (was 64)
     - one point repeated ends the refit (review case R2, a fault already in release 1.0)
     - model self test, ``make unit-refit``
   * - refit RTL
     - 29 update operations, SOLVE with the update 398 cycles an iteration (323), refit 22,503 cells alone (21,478 the same way)
     - ``make unit-refit``
   * - top testbench
     - far-camera frames in ``test=thresholds``, which release 1.0's RTL fails; all cases regenerated; SRAM enable rule checked by ``make sram-enable``
     - sign-off bench, ``make sram-enable``
   * - top power grid
     - M8 and M9 straps 2.0 um at 6.4 um (1.6 um at 12.8 um); 3% holds at bump pitches up to 140 um (3.68% at 140 um on release 1.0)
     - ``make ir-pitches`` (Integration notes, Power)
   * - top clock tree
     - each SRAM joins the leaf of its nearest buffer, so the clock slew holds 60 ps at TT
     - Release 1.1 sign-off
   * - scoring partition
     - unchanged: netlist, abstract and Liberty byte-equal to release 1.0's, GDS equal but for the dates in its header
     - Release 1.1 sign-off

Figures
~~~~~~~

From the release runs of both releases, by the sign-off command unless
another source is named.  The partition's figures are the same in both.

=========================== ================= ================= =================
Figure                      Partition         Top, release 1.0  Top, release 1.1
=========================== ================= ================= =================
verdict                     SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
release check               SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup at SS, func           +9.4 ps           +15.1 ps          +13.5 ps
hold at FF, func            +8.8 ps           +9.7 ps           +7.5 ps
setup at SS, shift          +7.51 ns          +7.34 ns          +7.42 ns
batch cycles at N = 2,048   517.4             517.4             517.4
synthesized cells           24,559            46,076            46,996
registers                   3,779             11,152            11,361
static IR drop (VSS)        0.081%            0.49%             0.37%
power under the workload    10.0 mW           59.6 mW           59.7 mW
SLVT share                  8.6%              9.4%              11.1%
spine utilization           --                58.3%             59.0%
mutants, all and control    90%, 75%          86.7%, 95%        90%, 95%
lines and branches covered  99.2%, 98.3%      99.3%, 98.4%      99.2%, 98.3%
DRC markers, LVS            0, pass           0, pass           0, pass
=========================== ================= ================= =================

Flat timing across both levels, with every partition copy in full, gives
+8.9 ps of setup at SS and +7.5 ps of hold at FF in both modes in release
1.1 (+8.9 ps and +9.5 ps in release 1.0).  The keep/stop loop takes 7
cycles on every decision of ``make roundtrip``, and every scan chain holds
at most 945 flops.

Open items
~~~~~~~~~~

- The translation of the refit pose lies within two output LSBs (0.5 mm)
  of the float refit's at p95 only up to about 35 m from the map origin
  (1.42 mm at 120 m).  The cause is the output format, since t is the map
  origin seen from the camera and a yaw difference of a fraction of the LSB
  of cos and sin moves it by that fraction of 1.8 mm at 120 m.  The angle
  and the camera centre hold their targets at every distance (Refit
  arithmetic, Accuracy).
- The top is 46,996 cells in synthesis against the estimate of 17,000
  (Specification, Sizes).
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive in the sign-off's mutation
  run: three cannot be seen at the ports, and the SRAM enable fault is
  caught by the own check ``make sram-enable`` instead (Testbench,
  Mutants).
- No antenna check ran, since the kit has no antenna rules.

Release 1.0
-----------

Release 1.0 is commit ``d78051e``.  Both levels are signed
off: SIGNOFF PASS from the sign-off command and from its release check.  Its
figures come from one ``make signoff`` run in a fresh clone of that commit, with an empty ``build/``, eight threads
for every tool and the locked limits beside the clone (Release 1.0
sign-off in ``runs/``).  The hand-off views were then built from the same
databases by ``make handoff``.

Contents
~~~~~~~~

================================ ===============================================
Part                             State
================================ ===============================================
RTL                              both levels, hand-written, one statement per
                                 line; the refit by function (point, terms and
                                 accumulate stages, SOLVE, update)
testbench and unit benches       top-level testbench in ten tests, sixteen unit
                                 benches against the reference model
constraints                      func and shift for each level, and the flow's
                                 constraints
layout                           partition and top, RTL to GDS by ``make``
hand-off views                   netlists, merged GDS, LEF and Liberty of both
                                 levels (SS, TT, FF), SPEF per level and corner,
                                 SDC per mode, flat timing, clock insertion, in
                                 ``MANIFEST.txt`` (Integration notes)
documents                        specification, interface, refit arithmetic,
                                 floorplan, flow, integration notes, design
                                 review, run records
================================ ===============================================

Changes since the candidate 345a2a9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SOLVE unit's entries and quotients are packed vectors, so the
  sign-off's RTL reader maps them to registers and the top's rtl check runs.
- The top-level testbench has a tenth run, ``test=thresholds``, with three
  model-written folders: stop frames that give batch entry 1 its own stop
  threshold, pairs at the edge of the pair screen, and refits that clip the
  translation at its 20-bit edges.
- The top repairs its routed layout on extracted wires with a 10 ps setup
  target, as the partition does (Top level, repair after routing).

Earlier changes: the refit is written by hand in seven modules, the
keep/stop loop takes 7 cycles on every decision, the spine has twelve
``clk`` scan chains of at most 945 flops, the outline is frozen, and the own
checks shift every top chain through the partition netlists and run the
four-state check on both routed netlists.

Figures
~~~~~~~

All figures come from the release run of commit d78051e (Release 1.0
sign-off in ``runs/``), by the sign-off command unless another source is
named.

=========================== ======================= =========================
Figure                      Partition               Top
=========================== ======================= =========================
verdict                     SIGNOFF PASS            SIGNOFF PASS
release check               SIGNOFF PASS            SIGNOFF PASS
setup at SS, func           +9.4 ps                 +15.1 ps
hold at FF, func            +8.8 ps                 +9.7 ps
batch cycles at N = 2,048   517.4                   517.4
synthesized cells           24,559                  46,076
static IR drop              0.081% (VSS)            0.49% (VSS)
SLVT share                  8.6%                    9.4%
mutants, all and control    90%, 75%                86.7%, 95%
lines and branches covered  99.2%, 98.3%            99.3%, 98.4%
DRC markers, LVS            0, pass                 0, pass
=========================== ======================= =========================

Flat timing across both levels, with every partition copy in full, gives
+8.9 ps of setup at SS and +9.5 ps of hold at FF in both modes (``make
flat-timing-SS flat-timing-FF``).  The keep/stop loop takes 7 cycles on
every decision of ``make roundtrip``, and every scan chain holds at most 945
flops.

Open items
~~~~~~~~~~

- The top is 46,076 cells in synthesis against the estimate of 17,000
  (Specification, Sizes).
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Four of the top's drawn mutants survive, none visible at the ports
  (Testbench, Mutants).
- With the camera 20 m or more from the map origin the refit's updates are
  poorer than the float reference's (Specification, Refit).

Runs after the release
~~~~~~~~~~~~~~~~~~~~~~

- ``.ci/run`` (``make ci``) passed in a fresh clone of the commit after the
  release, which adds only the export of ``FLOW_HOME`` to the flow and
  documents: 19 of 19 steps in about 23 minutes, with an empty ``HOME``.
  A run with no environment at all had failed in partition synthesis,
  because ``FLOW_HOME`` was not exported.
- Later, on a replaced machine (Release 1.0 repeated, and the new-user
  trial, in ``runs/``): a fresh clone of ``3f9d9e1`` went through ``make
  ci`` (19 of 19 steps, 788 s) and ``make handoff`` (257 s) by the README
  alone, with no fix needed; and ``d78051e`` was built and signed off again
  with the same eight threads, giving SIGNOFF PASS at both levels in the
  sign-off and in the release check, figures equal to the release run's in
  every recorded row, and hand-off views equal to the trial's (the GDS but
  for its header dates).  Its manifest is
  ``runs/excerpts/handoff_manifest_1_0.txt``.

Not run
~~~~~~~

- No antenna check ran, since the kit has no antenna rules.
