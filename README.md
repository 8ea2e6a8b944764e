# Sawyer-RANSAC

Sawyer-RANSAC is a gravity-aligned two-point RANSAC pose engine for a
legged-robot and drone relocalization chip.  It takes up to 2,048 matches
between map points and IMU-levelled bearings, finds the camera's yaw and
translation with a closed-form two-point solver, scores two hypotheses at a
time against every match in four scoring partitions, refines the best pose
by Gauss-Newton and returns one 128-bit pose record per frame.  It is built
in ASAP7 at 1.1 GHz (`clk` at 909 ps), and the same layouts meet the
mission clock of 1.0 GHz, as two levels: the top `sawyer_ransac` (spine
logic and three SRAMs) and the scoring partition `sawyer_score` (two lanes
and two SRAMs), hardened once and placed four times.

![Routed top level: u_score0, u_score1, the spine, u_score2 and u_score3 (mirrored)](doc/images/sawyer_ransac.png)

The picture is the routed top level of the release 1.7 run (commit
`c34cd33`), drawn by `make pictures` (`scripts/layout_picture.tcl`).

## Releases

A release is named by its commit; no tags are kept.

| Release | Commit | Signed off by |
|---|---|---|
| 1.7 | `c34cd33` | one `make signoff` from a clean checkout at 909 ps, then `signoff run --release` at both levels (`runs/release_1_7.rst`) |
| 1.6 | `10c5b56` | one `make signoff` from a clean checkout at 909 ps, then `signoff run --release` at both levels (`runs/release_1_6.rst`) |
| 1.5 | `f1052e7` | one `make signoff` from a clean checkout at 909 ps, then `signoff run --release` at both levels (`runs/release_1_5.rst`) |
| 1.4 | `1c450a9` | one `make signoff` from a clean checkout, rebuilding release 1.3's base and its metal-only ECO, then `signoff run --release` at both levels (`runs/release_1_4.rst`) |
| 1.3 | `a7dd70f` | one `make signoff` from a clean checkout, then `signoff run --release` at both levels (`runs/release_1_3.rst`) |
| 1.2 | `ef3074a` | the same (`runs/release_1_2.rst`) |
| 1.1 | `f056e1a` | the same (`runs/release_1_1.rst`) |
| 1.0 | `d78051e` | the same (`runs/release_signoff.rst`) |

Release 1.7 repairs three defects of release 1.6 (Design review, Points on
release 1.6).  At a stop the batch control went on loading lanes, so its
HYP0 or HYP1 met the collect's HYP0 on the load bus and the refit could run
on the inliers of a queued hypothesis; a stop now ends the lane loading in
its own cycle.  A draw that started in the load compared its rejection run
with the previous frame's `BATCH_LIMIT`, which is now loaded with the other
settings at the header.  The top's floorplan hook put the SRAM clock gates'
test enable on `scan_en`, so the sample memory and both refit SRAMs were
clocked and written while the chains shifted; the hook now moves only the
gates that synthesis inferred.  The flat timing now fails on any negative
setup or hold slack at SS and FF.  `make unit-spine_frames` and `make
sram-gates` fail on release 1.6's RTL and layout and pass on this one, and
`make flat-timing-selftest` shows the flat check failing on a hold miss at
SS and a setup miss at FF.  Clocks, budgets, outline, placements, pins and
layers are release 1.6's, and the partition's RTL, flow and layout are
unchanged.

One `make signoff` from a clean checkout of `c34cd33`, with an empty
`build/`, eight threads and the locked limits beside it, gave SIGNOFF PASS
at both levels and every own check passed (4,353 s); the release checks,
the hand-off views and the 1.0 GHz timing ran on the same databases.  Every
figure of release 1.7 below comes from that run (`runs/release_1_7.rst`,
`runs/signoff.csv`, `runs/excerpts/`) unless another run is named.  The
commits after `c34cd33` add the unit bench, the design review rows, the
documents and these records, and change no file that the layout reads.
`doc/release_notes.rst` lists the changes with the runs that show them, the
open items and what was not run.

| Figure | Release 1.6 (`10c5b56`) | Release 1.7 (`c34cd33`) |
|---|---|---|
| Partition setup at SS / hold at FF | +18.8 ps / +8.0 ps | +18.8 ps / +8.0 ps |
| Top setup at SS / hold at FF | +17.4 ps / +7.3 ps | +18.0 ps / +10.0 ps |
| Flat, both levels, setup SS / hold SS / setup FF / hold FF | +7.4 / +21.0 / +134.2 / +7.4 ps | +10.6 / +24.4 / +135.7 / +8.0 ps |
| Same layouts at 1.0 GHz, setup SS / hold FF | partition +109.8 ps / +8.0 ps, top +108.4 ps / +7.3 ps | partition +109.8 ps / +8.0 ps, top +109.0 ps / +10.0 ps |
| Cells in synthesis, partition / top | 25,784 / 45,673 | 25,784 / 45,313 |
| Cell area, partition / top | 4,379.6 / 9,735.2 um2 | 4,379.6 / 9,882.7 um2 |
| SLVT share, partition / top | 14.7% / 10.4% | 14.7% / 11.4% |
| Power under the workload, Liberty with nothing added, partition / top | 4.15 / 27.90 mW | 4.15 / 28.03 mW |
| Power, sign-off configuration (every SRAM at 3.85 mW or more), partition / top | 11.09 / 66.79 mW | 11.09 / 66.92 mW |
| IR sum, VDD / VSS | 0.47% / 0.51% | 0.40% / 0.63% |
| Scan coverage of the top (one capture cycle, random patterns) | 88.77% | 88.84% |
| Die | 371.904 x 231.936 um | 371.904 x 231.936 um |
| Batch interval, keep/stop loop | 517.4 cycles, 7 | 517.4 cycles, 7 |

The worst paths of each level, on the hand-off parasitics (`make
worst-paths`): at the top the solver's product sum into its normalizing
shift (+10.6 ps), the refit's divider and multiply-add and the stop
threshold's divider (+11.1 to +12.0 ps); in the partition a scan input into
lane 0 (+19.9 ps) and lane 0's rotation sums into its terms (+24.0 ps).
The flat setup worst is the same spine path (+10.6 ps), and the flat hold
worst the partition's scan link in lane 1 (+8.0 ps in every copy).  The
worst path across a copy's boundary is a scan input into `u_score0`
(+33.2 ps setup) and a scan input into `u_score2` (+26.6 ps hold).

Release 1.6 lowered the engine's power at the 1.1 GHz grade: each SRAM is
clocked through its own clock gate, open only on the cycles that read or
write it (Physical flow, Power at 909 ps).  The power study's runs on
release 1.7's layout give the top 28.03 mW at 909 ps (27.90 mW in release
1.6) and 25.66 mW at 1.0 GHz, 52.2% and 52.0% below release 1.5's
58.63 and 53.52 mW from release 1.6's study, and the partition the same
4.15 mW (`runs/excerpts/power_study_1_7.txt`; release 1.5's layout was not
rebuilt on this machine, so the study's own summary did not run).

Release 1.6's power under the locked workload, as Liberty gives it with nothing added to
the SRAMs, from `make power-study` (the sign-off's power check alone, on
release 1.5's layout rebuilt by `make release-1-5` and on release 1.6's, each
copy charged with the partition's figure of the same study;
`runs/excerpts/power_study.txt`), split by `make power-breakdown`
(`runs/excerpts/power_breakdown.txt`):

| mW at 909 ps | Partition 1.5 | Partition 1.6 | Spine 1.5 | Spine 1.6 |
|---|---|---|---|---|
| SRAM clock pins | 5.917 | 0.498 | 8.869 | 0.111 |
| SRAM leakage | 0.258 | 0.258 | 0.387 | 0.387 |
| register cells | 1.135 | 1.138 | 4.263 | 4.155 |
| clock tree (buffers, gates, clock nets) | 0.583 | 0.522 | 2.850 | 3.055 |
| combinational cells | 0.601 | 0.594 | 1.264 | 1.226 |
| signal-net switching, wires / pins | 0.312 / 0.782 | 0.296 / 0.783 | 0.810 / 1.448 | 0.822 / 1.446 |
| leakage of the logic, RVT / LVT / SLVT | 0.002 / 0.010 / 0.049 | 0.002 / 0.010 / 0.046 | 0.007 / 0.009 / 0.131 | 0.008 / 0.011 / 0.089 |
| total | 9.648 | 4.147 | 20.038 | 11.309 |

The top, with its four copies, falls from 58.63 to 27.90 mW (52.4% less,
against a target of 30%), and its workload energy from 11,359 to 5,404 nJ;
at the 1.0 GHz mission clock the same study gives 53.52 and 25.55 mW.

Release 1.5 stays buildable from its commit: `make release-1-5` extracts
`f1052e7` and runs that commit's `make signoff`, which gave SIGNOFF PASS at
both levels with every step passing and final DEFs equal to release 1.5's
run (`runs/excerpts/release_1_5_rebuild.txt`).  `make release-1-4` stays
for release 1.4.

The ECO rehearsals below were run on the bases of releases 1.2, 1.3 and
1.6, each by the flow and patches (`tests/eco`) of the commit that
`runs/eco_rehearsals.rst` names, the last ones on the work tree's build of
`10c5b56`.  Their scripts and patches stay in the tree, outside the build
and CI; none was run on release 1.7's layout.

| ECO rehearsal (`runs/eco_rehearsals.rst`) | Spares used | Nets rerouted | Setup at SS | Verdict |
|---|---|---|---|---|
| 1.2 base: partition, error flag ignores abort | 3 | 10 | +18.7 ps | SIGNOFF PASS, base layers frozen |
| 1.2 base: partition, 10-bit compare `<` to `<=` | 43 | 82 | -184.8 ps (the stage's timing) | not signed off; needs new base layers |
| 1.2 base: top, status captured only when non-zero, with the fanout limit | 43 | 106 | -1.6 ps on the `match_valid` port path | SIGNOFF FAIL: slack, and the testbench, which checks the unchanged specification |
| 1.2 base: partition change at the top, top wiring unchanged | -- | -- | met | SIGNOFF FAIL: the sign-off refuses `frozen` against the unchanged top DEF |
| 1.3 base: top, status captured only when non-zero, with the fanout limit | 28 | 95 | +29.8 ps | `slack`, `frozen` and `equiv` pass (those three checks only) |
| 1.3 base: partition, error flag ignores abort | 3 | 10 | +18.7 ps | SIGNOFF PASS, base layers frozen |
| 1.3 base: the same carried to the top by the top's own ECO, with release 1.4's change | 7 | 21 | +29.8 ps | SIGNOFF PASS at both levels, each with `frozen` against its base (a first top run failed `levels` alone, against a partition run of an older commit) |
| 1.6 base: partition, error flag ignores abort | 3 | 10 | +18.8 ps | SIGNOFF PASS, base layers frozen (27 checks) |
| 1.6 base: top, status captured only when non-zero | 28 | 96 | -33.3 ps (the stage's timing) | the stage alone, not signed off: the change misses timing through the spares on this layout |

![Spare groups of the routed partition (left) and spine (right)](doc/images/spares_sawyer_score.png) ![](doc/images/spares_sawyer_ransac.png)

The spare groups of the release 1.7 run, drawn in green by `make pictures`
(`scripts/spare_picture.tcl`) with the SRAMs in cyan.

## Status

**The design is signed off** at both levels at 909 ps: SIGNOFF PASS from
the sign-off command in the release run, with nothing listed as open in
`tb/pending`, which holds the project's open items.  Release 1.7 is commit
`c34cd33`: one `make signoff` from a clean clone with an empty `build/` at
eight threads passed every step (4,353 s); `signoff run --release` on the
same databases gave SIGNOFF PASS at both levels (28 checks for
`sawyer_score`, 30 for `sawyer_ransac`); `make handoff` wrote 43 views, 26
of them marked as estimates, with a manifest naming `c34cd33` and a work
tree that differed in `runs/signoff.csv` alone, which the run's `--record`
writes; `make timing-1g0` timed the same layouts at 1.0 GHz
(`runs/release_1_7.rst`).  `.ci/run` in a fresh clone with an empty `HOME`
passed all 23 steps on `ac8f759`, the commit of the release records
(961 s), and on `3124653`, the last commit of the records before this line
(991 s).

Open items and limits:

- The shift itself is not simulated, since the testbench holds `scan_en`
  at 0.  `make sram-gates` checks that each SRAM gate's test enable is tied
  low in both layouts, which keeps the gates closed while `scan_en` is
  high, but no run exercises that.
- Hold is the closest margin: +8.0 ps in the partition and flat at FF, on
  the partition's scan links, and +10.0 ps at the top.
- In the partition the clock leaf that feeds both SRAM gates reaches
  79.9 ps of slew at SS in the flow's own report, above its 60 ps aim; the
  sign-off judges clock slew at TT, where the partition's worst is
  52.8 ps.  The leaf buffer was sized up when the SRAMs joined it in
  release 1.5 and is not now.
- The power split by group is release 1.6's study; on this layout only
  the study's runs were repeated, against release 1.5's figures of that
  study, since release 1.5 was not rebuilt here.  Register clock gating
  (plan item 2) was not changed: the refit's gates are open on a fifth of
  the cycles because the solver borrows its multiply-adds, and the
  ungated units (`u_lane_ctl`, `u_event_counters`, `u_match_in`,
  `u_sampler`) take about 1.4 mW, 5% of the total.  The partition's lanes
  still do not each stand in one piece (plan item 3).  The spine's clock
  tree took 3.05 mW against release 1.5's 2.85 mW, with 1,428 buffers
  against 1,180 and one more level; the cause was not found.
- The top is 45,313 cells in synthesis, within the sign-off's size bar of
  51,000 and above the planned 34,000; the growth of release 1.6 (2,396
  cells over release 1.5) was not analysed.
- The top's `VSS` drop (0.58%, against 0.46% in release 1.6) and its
  excess over `VDD` come from the `VSS` M5 strap east of the refit SRAMs,
  which stops 0.072 um short of the rails there, so 339 via stacks are
  missing (Integration notes, Power); the strap was not moved.  Under
  coarser bump arrays of 80 to 140 um the top's `VSS` drop is 0.72% to
  1.82% (`make ir-pitches`), within its 2.2%, with the worst point over
  `u_score0`.
- The 1.0 GHz timing leaves out the sign-off's `sdc` check, whose target
  is the grade's 909 ps.
- `PAIRS_REJECTED` counts only the rejections ahead of a frame's first
  hypothesis (Release notes, Release 1.4).
- The scan coverage is that of one capture cycle from random patterns,
  88.84% of the top, not of ATPG, and undetected faults are not proved
  redundant.  The spare groups hold no clock gate, latch or delay cell.
- The SRAM timing views are typical only, so every path through an SRAM is
  an estimate (10% derate), and the SRAM has no layout in the GDS.
- The top's mutation run leaves the same four survivors as releases 1.5
  and 1.6; the SRAM enable fault among them is caught by `make
  sram-enable`.  The partition's run gives 86.7% of 30 by the design's own
  bench alone, with the gate held open in bank 0 caught only by the SRAM
  clock bench, which the partition's configuration runs as an extra bench.
- The top ECO rehearsal on release 1.6's base missed setup by 33 ps at the
  stage and was not signed off; no ECO was rehearsed on release 1.7's
  layout.
- No antenna check ran, since the kit has no antenna rules.
- `make release-1-4` and `make release-1-5` run their own commits, whose
  `lock` check does not apply in the extracted tree.

## Targets

| Target | Required | Measured (release run of `c34cd33`) | From |
|---|---|---|---|
| Clock, setup | 1.1 GHz (909 ps) at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | partition +18.8 ps, top +18.0 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | partition +8.0 ps, top +10.0 ps | sign-off `slack` |
| Shift mode | 100 MHz | partition +7.56 ns setup, +8.0 ps hold; top +7.41 ns setup, +10.0 ps hold | sign-off `slack` |
| Flat timing, both levels | no violations at SS and FF, func and shift | setup +10.6 ps and hold +24.4 ps at SS, setup +135.7 ps and hold +8.0 ps at FF (func; shift the same or more) | `make flat-timing-SS flat-timing-FF` |
| The same layouts at 1.0 GHz | met | partition +109.8 ps setup, +8.0 ps hold; top +109.0 ps setup, +10.0 ps hold | `make timing-1g0` |
| Power under the workload | at least 30% below release 1.5's layout at 909 ps, Liberty with nothing added to the SRAMs | 52.2% below (58.63 to 28.03 mW); 52.0% at 1.0 GHz (release 1.5's figures from release 1.6's study) | `make power-study` runs on this layout |
| SRAM clocks | each SRAM clocked on exactly its access cycles, and never while the chains shift; outputs as release 1.5's on every cycle | every run, 0 mismatches; test enable tied low at all 11 SRAM gates; every run the same | `sram_clock_tb` in the sign-off, `make sram-clock`, `make sram-gates`, `make rtl-compare` |
| Throughput | at most 520 cycles per batch of two hypotheses at N = 2,048 | 517.4 | testbench `test=workload` |
| Keep/stop round trip | at most 8 cycles | 7 on every decision of 10 frames, N = 2 to 2,048 | `make roundtrip` |
| Frame at N = 2,048, 7 refit iterations | within the testbench's bound | passed | testbench `test=frame_time` |
| Scan | full scan, no chain longer than the partition's | 29 chains at the top: the copies' 16 of 944 and 945 flops, the spine's 13 of 174 to 911; stuck-at coverage of the top 88.84% | `make top-scan`, `make scan-coverage` |
| SLVT share | at most 28% at each level | partition 14.7%, top 11.4% | `scripts/check_vt.py` |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top, each SRAM at 3.85 mW | partition 0.08% (VDD), top 0.58% (VSS); sums 0.40% (VDD), 0.63% (VSS) | sign-off `ir`, `make ir-sum` |
| M6 reservation | one third of M6 over each partition for the top | intact at both levels (37 bands) | `make check-m6` |
| Outline | 371.904 x 231.936 um, die area at most 86,258 um2 | 86,258 um2; partition 53.8% placed | flow, sign-off `placement`, `goals` |
| Spare cells | about 1 to 2% of each level's standard-cell area, every point of a core within 25 um of a full group | partition 1.19%, 20.6 um; spine 1.05%, 19.4 um | `make spare-check` |
| Top size | within the sign-off's bar of 51,000 cells | 45,313 | sign-off `size` |
| DRC, LVS | no marker, every pin on its net | partition 0 and pass; top 0 and pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 | partition 86.7%, 75%; top 90%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.2%, 98.3%; top 99.3%, 98.4% | sign-off `coverage` |

## Building

The project needs the machine's sign-off command `signoff`, which judges
every level and whose SIGNOFF PASS alone counts as signed off.  It also
needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout and Python 3 with NumPy.
Synthesis, place and route, simulation and equivalence checking run through
the tools named in `tools/tools.mk`; `tools/README.rst` gives their versions
and the step each one runs.

| Command | Result |
|---|---|
| `make ci` | the test command (run by `.ci/run`): model tests, unit benches, the sign-off's lock, design and bench at both levels with coverage and mutants at the top, the partition through placement with its checks and equivalence to the RTL, the partition routed to GDS and its abstract, the early sign-off of both levels, the four-state check, the keep/stop loop and the partition's scan shift |
| `make score-final`, `make top-final` | each level from RTL to GDS; every stage keeps its database and reruns only when an input's content changes |
| `make signoff` | both levels from RTL to GDS and signed off, partition first, with `--record`, then every own check: flat timing at SS and FF, M6 reservation, IR sum, partition checks, spare check, scan shift of both levels, four-state checks of the RTL and both routed netlists, keep/stop loop, the SRAM enable rule, the SRAM clock bench, the SRAM gates' tied test enable in both layouts, the comparison with release 1.5's RTL, worst-path tables and SLVT share |
| `make handoff` | the hand-off views in `build/handoff` with `MANIFEST.txt` (Integration notes, Hand-off views) |
| `make pictures` | the layout pictures of both levels and their spare groups in `doc/images` |
| `make spare-check`, `make eco ECO=NAME ECO_LEVEL=score` or `top` | the spare groups of both routed levels, with a report a level in `build/checks`; a metal-only ECO of the changed RTL onto the spares of a routed level, as the flow variant `eco_NAME` (Integration notes, Metal-only ECO) |
| `make sram-enable`, `make ir-pitches`, `make ir-report-compare` | the SRAM enable rule on every testbench run; the top's static drop under bump arrays of 80 to 140 um; the flow report's drop at the top in the router and in OpenROAD, with and without the final parasitics (Integration notes, Power) |
| `make timing-1g0` | the sign-off's timing checks of both levels' layouts at the 1.0 GHz mission clock, into `build/signoff_1g0` |
| `make release-1-4`, `make release-1-5` | release 1.4 rebuilt from its commit `1c450a9` by that commit's `make signoff`: release 1.3's base, the metal-only ECO and every check against that base; release 1.5 rebuilt from `f1052e7` by its own `make signoff` |
| `make power-study`, `make power-breakdown SIGNOFF_DIR=DIR` | Liberty's power under the workload with nothing added to the SRAMs, on release 1.5's layout (after `make release-1-5`) and this one at 909 and 1,000 ps, failing below a 30% cut; power by group, SRAM accesses and clock gating by unit of one sign-off run |
| `make sram-clock`, `make rtl-compare` (each with `-selftest`) | every SRAM's clock edges against its accesses on every run; every output but `scan_out` on every cycle of every run against release 1.5's RTL; each self-test shows the check failing on its fault (Testbench) |
| `make sram-gates`, `make flat-timing-selftest` | each SRAM gate's test enable tied low in both final layouts; the flat timing check failing on a hold miss at SS and a setup miss at FF (after `make handoff`) |
| `make unit-NAME` | one unit bench of `tests/unit`, such as `make unit-spine_frames`, the top's frames whose stop meets the lane loading and early draws after a change of batch limit (Testbench) |
| `make top-eco TOP_ECO=NAME`, `make eco-record TOP_ECO=NAME` | a metal-only ECO of the top's signed-off layout as the variant `eco_NAME`; slack through its endpoints before and after, and its wiring by layer |
| `make spare-check-eco ECO=NAME ECO_LEVEL=top`, `make top-scan-eco ECO=NAME`, `make scan-coverage` | the spare check after an ECO; the scan shift of an ECO'd top against its own stitch record; stuck-at coverage of the spine by the chains (Own checks) |
| `make cases`, `make model-test` | the reference model's test cases and its tests |

`build/` holds every generated result and is never committed.

From a fresh clone, in this order:

```
make ci        # the test command; 16 minutes on 15 cores, four threads a tool
make handoff   # the hand-off views; 4 minutes after make ci, which has routed the partition
make signoff   # both levels from RTL to GDS, signed off with every own check; 73 minutes with eight threads
```

The time of `make handoff` is that of the runs in
`runs/release_repeat.rst`, and those of `make ci` and `make signoff` are
release 1.7's.  The thread
counts are make variables: `FLOW_THREADS` and `SYNTH_THREADS` (8 by
default), `SIM_THREADS` and `HANDOFF_THREADS` (4) and `SIGNOFF_THREADS` (8).
Runs repeat: the release commit built again on a replaced machine gave
the release run's figures, and the partition routed with four threads and
with eight gave the same views.  The sign-off's `lock` step compares
`signoff/*.limits.toml` with the specification's locked copies, where the
sign-off command expects them (`signoff help`), and fails without them.

## Documents

The specification is `doc/specification.rst`, with the ports, records and
registers in `doc/interface.rst`.  `doc/design_review.rst` keeps the review
findings with the test or run that covers each, `doc/integration.rst` the
notes for chip integration, `doc/release_notes.rst` the notes of releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and
1.0, and `runs/` the run table and the records of the runs that decided
something.
