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

The picture is the routed top level of the release 1.5 run (commit
`f1052e7`), drawn by `make pictures` (`scripts/layout_picture.tcl`).

## Releases

A release is named by its commit; no tags are kept.

| Release | Commit | Signed off by |
|---|---|---|
| 1.5 | `f1052e7` | one `make signoff` from a clean checkout at 909 ps, then `signoff run --release` at both levels (`runs/release_1_5.rst`) |
| 1.4 | `1c450a9` | one `make signoff` from a clean checkout, rebuilding release 1.3's base and its metal-only ECO, then `signoff run --release` at both levels (`runs/release_1_4.rst`) |
| 1.3 | `a7dd70f` | one `make signoff` from a clean checkout, then `signoff run --release` at both levels (`runs/release_1_3.rst`) |
| 1.2 | `ef3074a` | the same (`runs/release_1_2.rst`) |
| 1.1 | `f056e1a` | the same (`runs/release_1_1.rst`) |
| 1.0 | `d78051e` | the same (`runs/release_signoff.rst`) |

Release 1.5 is a 1.1 GHz grade of the engine, built again from the RTL at
both levels with `clk` at 909 ps and `aclk` at 1,818 ps, on the same
outline, partition placements, pins and layers, with release 1.4's
function, testbench and cases.  No RTL changed.  The closure came from the
constraints (the reset bound and the partition's scan budgets), from
repair that may now size the scan flops and change their threshold, from
high effort in the layout steps, from buffers that align each partition
copy's registers with the spine's clock, and from a partition core frozen
at the outline's width (Physical flow, The 1.1 GHz grade, which holds the
measurement, the plan and every fix with its cause and result).  One `make
signoff` from a clean checkout of `f1052e7`, with an empty `build/`, eight
threads and the locked limits beside it, gave SIGNOFF PASS at both levels
and every own check passed (4,272 s); the release checks and the 1.0 GHz
timing ran on the same databases.  Every figure below comes from that run
(`runs/release_1_5.rst`, `runs/signoff.csv`, `runs/excerpts/`) unless
another run is named.  `doc/release_notes.rst` lists the changes with the
runs that show them, the open items and what was not run.

| Figure | Release 1.4 (`1c450a9`) | Release 1.5 (`f1052e7`) |
|---|---|---|
| `clk` period | 1,000 ps | 909 ps |
| Partition setup at SS / hold at FF | +18.7 ps / +10.3 ps | +22.8 ps / +9.4 ps |
| Top setup at SS / hold at FF | +29.8 ps / +9.7 ps | +26.6 ps / +9.9 ps |
| Flat, both levels, setup SS / hold FF | +12.8 ps / +7.4 ps | +17.3 ps / +9.7 ps |
| Same layouts at 1.0 GHz, setup SS / hold FF | -- | partition +113.8 ps / +9.4 ps, top +117.6 ps / +9.9 ps |
| Cells in synthesis, partition / top | 24,559 / 43,212 | 25,915 / 43,277 |
| Cell area, partition / top | 4,260.1 / 9,468.8 um2 | 4,335.9 / 9,583.6 um2 |
| SLVT share, partition / top | 8.4% / 12.0% | 16.0% / 15.8% |
| Power under the workload, partition / top | 10.03 / 60.22 mW | 11.19 / 67.10 mW |
| IR sum, VDD / VSS | 0.39% / 0.41% | 0.43% / 0.73% |
| Die | 370.752 x 231.936 um | 371.904 x 231.936 um |
| Batch interval, keep/stop loop | 517.4 cycles, 7 | 517.4 cycles, 7 |

The worst paths of each level, on the hand-off parasitics (`make
worst-paths`): at the top the refit terms unit's multiply-add, partial
products into its sum (+20.6 ps) and operands into the partial products
(+20.7 ps); in the partition lane 1's depth into its bearing products
(+17.3 ps, also the flat worst in each copy) and lane 0's rotation sums
into its terms (+19.0 ps).  Hold is closest on scan links (partition +9.7
ps, top +10.2 ps).  The worst path across a copy's boundary is a scan input
into `u_score0` (+43.3 ps setup) and into `u_score2` (+32.6 ps hold).

Release 1.4 itself stays buildable from its commit: `make release-1-4`
extracts `1c450a9` and runs that commit's `make signoff`, which rebuilt
release 1.3's base, checked it against release 1.3's hand-off manifest
(`BASE PASS`), ran the metal-only ECO and every check against that base and
gave SIGNOFF PASS at both levels, every step passing
(`runs/excerpts/release_1_4_rebuild.txt`).  The ECO stage stays for the
next change on release 1.5's layout (`make top-eco TOP_ECO=NAME`).

The ECO rehearsals below were run on the bases of releases 1.2 and 1.3.

| ECO rehearsal (`runs/eco_rehearsals.rst`) | Spares used | Nets rerouted | Setup at SS | Verdict |
|---|---|---|---|---|
| 1.2 base: partition, error flag ignores abort | 3 | 10 | +18.7 ps | SIGNOFF PASS, base layers frozen |
| 1.2 base: partition, 10-bit compare `<` to `<=` | 43 | 82 | -184.8 ps (the stage's timing) | not signed off; needs new base layers |
| 1.2 base: top, status captured only when non-zero, with the fanout limit | 43 | 106 | -1.6 ps on the `match_valid` port path | SIGNOFF FAIL: slack, and the testbench, which checks the unchanged specification |
| 1.2 base: partition change at the top, top wiring unchanged | -- | -- | met | SIGNOFF FAIL: the sign-off refuses `frozen` against the unchanged top DEF |
| 1.3 base: top, status captured only when non-zero, with the fanout limit | 28 | 95 | +29.8 ps | `slack`, `frozen` and `equiv` pass (those three checks only) |
| 1.3 base: partition, error flag ignores abort | 3 | 10 | +18.7 ps | SIGNOFF PASS, base layers frozen |
| 1.3 base: the same carried to the top by the top's own ECO, with release 1.4's change | 7 | 21 | +29.8 ps | SIGNOFF PASS at both levels, each with `frozen` against its base (a first top run failed `levels` alone, against a partition run of an older commit) |

![Spare groups of the routed partition (left) and spine (right)](doc/images/spares_sawyer_score.png) ![](doc/images/spares_sawyer_ransac.png)

The spare groups of the release 1.5 run, drawn in green by `make pictures`
(`scripts/spare_picture.tcl`) with the SRAMs in cyan.

## Status

**The design is signed off** at both levels at 909 ps: SIGNOFF PASS from
the sign-off command in the release run, with nothing listed as open in
`tb/pending`, which holds the project's open items.  Release 1.5 is commit
`f1052e7`: one `make signoff` from a clean clone with an empty `build/` at
eight threads passed every step (4,272 s); `signoff run --release` on the same databases gave
SIGNOFF PASS at both levels (28 checks for `sawyer_score`, 30 for
`sawyer_ransac`); `make handoff` wrote 43
views, 26 of them marked as estimates, with a manifest naming `f1052e7` and
a work tree that differed in `runs/signoff.csv` alone, which the run's
`--record` writes; `make timing-1g0` timed the same layouts at 1.0 GHz
(`runs/release_1_5.rst`).  `.ci/run` in a fresh clone with an empty `HOME` passed all 22 steps on
`bdd59e3` (844 s), a commit of the release records.

Open items and limits:

- Hold stays the closest margin, +9.4 ps in the partition and +9.9 ps at
  the top at FF, on scan links.
- The partition's lanes still do not each stand in one piece: lane 0 holds
  the upper half and a second piece among lane 1 in the lower quarter.  The
  placement was read and not guided, since the partition met by +22.8 ps
  without it (Physical flow, The 1.1 GHz grade).
- The 1.0 GHz timing leaves out the sign-off's `sdc` check, whose target
  is the grade's 909 ps.
- `PAIRS_REJECTED` counts only the rejections ahead of a frame's first
  hypothesis (Release notes, Release 1.4).
- The top is 43,277 cells in synthesis, above the planned ceiling of
  34,000 and within the sign-off's size bar of 51,000; what limits it is
  register state (Specification, Area plan).
- The scan coverage is that of one capture cycle from random patterns, not
  of ATPG, and undetected faults are not proved redundant.  The spare
  groups hold no clock gate, latch or delay cell.
- The SRAM timing views are typical only, so every path through an SRAM is
  an estimate (10% derate), and the SRAM has no layout in the GDS.
- Four of the top's 50 drawn mutants (30 over all modules, 20 in control
  logic) survive the sign-off's mutation run, the same four as before;
  three cannot be seen at the ports, and the SRAM enable fault is caught by
  the own check `make sram-enable` (Testbench, Mutants).
- The top's static drop on `VSS` doubled against release 1.4 (0.32% to
  0.65%, worst at a spine clock buffer), within its 2.2%; the cause was not
  analysed, and the study under coarser bump arrays was not run again.
- No antenna check ran, since the kit has no antenna rules.
- The metal-only ECO stage has not been rehearsed on release 1.5's layout;
  its checks ran in release 1.4's rebuild, against that release's base.
- `make release-1-4` runs release 1.4's own commit, whose `lock` check does
  not apply in the extracted tree.

## Targets

| Target | Required | Measured (release run of `f1052e7`) | From |
|---|---|---|---|
| Clock, setup | 1.1 GHz (909 ps) at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | partition +22.8 ps, top +26.6 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | partition +9.4 ps, top +9.9 ps | sign-off `slack` |
| Shift mode | 100 MHz | partition +7.57 ns setup, +9.4 ps hold; top +7.42 ns setup, +9.9 ps hold | sign-off `slack` |
| Flat timing, both levels | no violations at SS and FF, func and shift | +17.3 ps setup (SS), +9.7 ps hold (FF) | `make flat-timing-SS flat-timing-FF` |
| The same layouts at 1.0 GHz | met | partition +113.8 ps setup, +9.4 ps hold; top +117.6 ps setup, +9.9 ps hold | `make timing-1g0` |
| Throughput | at most 520 cycles per batch of two hypotheses at N = 2,048 | 517.4 | testbench `test=workload` |
| Keep/stop round trip | at most 8 cycles | 7 on every decision of 10 frames, N = 2 to 2,048 | `make roundtrip` |
| Frame at N = 2,048, 7 refit iterations | within the testbench's bound | passed | testbench `test=frame_time` |
| Scan | full scan, no chain longer than the partition's | 29 chains at the top: the copies' 16 of 944 and 945 flops, the spine's 13 of 174 to 911; stuck-at coverage of the new top 90.26% | `make top-scan`, `make scan-coverage` |
| SLVT share | at most 28% at each level | partition 16.0%, top 15.8% | `scripts/check_vt.py` |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top, each SRAM at 3.85 mW | partition 0.09% (VDD), top 0.65% (VSS); sums 0.43% (VDD), 0.73% (VSS) | sign-off `ir`, `make ir-sum` |
| M6 reservation | one third of M6 over each partition for the top | intact at both levels (37 bands) | `make check-m6` |
| Outline | 371.904 x 231.936 um, die area at most 86,258 um2 | 86,258 um2; partition 54.0% placed | flow, sign-off `placement`, `goals` |
| Spare cells | about 1 to 2% of each level's standard-cell area, every point of a core within 25 um of a full group | partition 1.20%, 20.6 um; spine 1.09%, 19.5 um | `make spare-check` |
| Top size | within the sign-off's bar of 51,000 cells | 43,277 | sign-off `size` |
| DRC, LVS | no marker, every pin on its net | partition 0 and pass; top 0 and pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 | partition 90%, 75%; top 90%, 95% | sign-off `mutants` |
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
| `make signoff` | both levels from RTL to GDS and signed off, partition first, with `--record`, then every own check: flat timing at SS and FF, M6 reservation, IR sum, partition checks, spare check, scan shift of both levels, four-state checks of the RTL and both routed netlists, keep/stop loop, worst-path tables and SLVT share |
| `make handoff` | the hand-off views in `build/handoff` with `MANIFEST.txt` (Integration notes, Hand-off views) |
| `make pictures` | the layout pictures of both levels and their spare groups in `doc/images` |
| `make spare-check`, `make eco ECO=NAME ECO_LEVEL=score` or `top` | the spare groups of both routed levels, with a report a level in `build/checks`; a metal-only ECO of the changed RTL onto the spares of a routed level, as the flow variant `eco_NAME` (Integration notes, Metal-only ECO) |
| `make sram-enable`, `make ir-pitches`, `make ir-report-compare` | the SRAM enable rule on every testbench run; the top's static drop under bump arrays of 80 to 140 um; the flow report's drop at the top in the router and in OpenROAD, with and without the final parasitics (Integration notes, Power) |
| `make timing-1g0` | the sign-off's timing checks of both levels' layouts at the 1.0 GHz mission clock, into `build/signoff_1g0` |
| `make release-1-4` | release 1.4 rebuilt from its commit `1c450a9` by that commit's `make signoff`: release 1.3's base, the metal-only ECO and every check against that base |
| `make top-eco TOP_ECO=NAME`, `make eco-record TOP_ECO=NAME` | a metal-only ECO of the top's signed-off layout as the variant `eco_NAME`; slack through its endpoints before and after, and its wiring by layer |
| `make spare-check-eco ECO=NAME ECO_LEVEL=top`, `make top-scan-eco ECO=NAME`, `make scan-coverage` | the spare check after an ECO; the scan shift of an ECO'd top against its own stitch record; stuck-at coverage of the spine by the chains (Own checks) |
| `make cases`, `make model-test` | the reference model's test cases and its tests |

`build/` holds every generated result and is never committed.

From a fresh clone, in this order:

```
make ci        # the test command; 13 minutes on 15 cores, four threads a tool
make handoff   # the hand-off views; 4 minutes after make ci, which has routed the partition
make signoff   # both levels from RTL to GDS, signed off with every own check; 71 minutes with eight threads
```

The times of `make ci` and `make handoff` are those of the runs in
`runs/release_repeat.rst`, and that of `make signoff` is release 1.5's.  The thread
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
notes for chip integration, `doc/release_notes.rst` the notes of releases 1.5, 1.4, 1.3, 1.2, 1.1 and
1.0, and `runs/` the run table and the records of the runs that decided
something.
