# Sawyer-RANSAC

Sawyer-RANSAC is a gravity-aligned two-point RANSAC pose engine for a
legged-robot and drone relocalization chip.  It takes up to 2,048 matches
between map points and IMU-levelled bearings, finds the camera's yaw and
translation with a closed-form two-point solver, scores two hypotheses at a
time against every match in four scoring partitions, refines the best pose
by Gauss-Newton and returns one 128-bit pose record per frame.  It is built
in ASAP7 at 1.0 GHz as two levels: the top `sawyer_ransac` (spine logic and
three SRAMs) and the scoring partition `sawyer_score` (two lanes and two
SRAMs), hardened once and placed four times.

![Routed top level: u_score0, u_score1, the spine, u_score2 and u_score3 (mirrored)](doc/images/sawyer_ransac.png)

The picture is the routed top level of the release 1.4 run (commit
`1c450a9`), drawn by `make pictures` (`scripts/layout_picture.tcl`).

## Releases

A release is named by its commit; no tags are kept.

| Release | Commit | Signed off by |
|---|---|---|
| 1.4 | `1c450a9` | one `make signoff` from a clean checkout, rebuilding release 1.3's base and its metal-only ECO, then `signoff run --release` at both levels (`runs/release_1_4.rst`) |
| 1.3 | `a7dd70f` | one `make signoff` from a clean checkout, then `signoff run --release` at both levels (`runs/release_1_3.rst`) |
| 1.2 | `ef3074a` | the same (`runs/release_1_2.rst`) |
| 1.1 | `f056e1a` | the same (`runs/release_1_1.rst`) |
| 1.0 | `d78051e` | the same (`runs/release_signoff.rst`) |

Release 1.4 is a functional change made in metal on release 1.3's layout.
`PAIRS_REJECTED` now counts the rejected pairs ahead of a frame's first
hypothesis, so that it follows from the frame's matches and settings
alone, and `PARITY_ERRORS` counts a header with bad parity, as the RTL
already did (Interface, Registers).  The testbench judges both counters
after every frame.  The base is release 1.3's top, rebuilt from
`a7dd70f`'s files and checked against release 1.3's hand-off manifest.
The ECO stage mapped the change onto 7 spare cells, one of them a
flip-flop that joined a scan chain by metal, and rerouted 21 nets, with
no cell moved.  The partition is release 1.3's.  One `make signoff` from
a clean checkout of `1c450a9`, with an empty `build/`, eight threads and
the locked limits beside it, rebuilt the base, ran the ECO and gave
SIGNOFF PASS at both levels, the top's `frozen` check against release
1.3's final DEF included, and every own check passed; the release checks
(`signoff run --release`) ran on the same databases.  Every figure below
comes from that run (`runs/release_1_4.rst`, `runs/signoff.csv`,
`runs/excerpts/`) unless another run is named.  `doc/release_notes.rst`
lists the changes with the runs that show them, the open items and what
was not run.

| Change since 1.3 | Release 1.3 (`a7dd70f`) | Release 1.4 (`1c450a9`) |
|---|---|---|
| `PAIRS_REJECTED` | rejections as the solver returns them, not judged | rejections before the first hypothesis, judged on every frame (8 of 10 runs fail on 1.3's RTL) |
| `PARITY_ERRORS` after a header with bad parity | not judged | counts the header, judged |
| Top layout | implemented from synthesis | 1.3's, with 7 spares used (SDFHx1 1, NAND2x1 1, AND2x2 3, OR2x2 2), 21 nets rerouted on M2 to M7, no cell moved |
| Base against release 1.3 | | netlists and partition views byte-equal, GDS equal but for its write date |
| Top setup at SS / hold at FF, func | +29.8 ps / +9.7 ps | +29.8 ps / +9.7 ps (changed endpoints: +401.0 ps / +51.3 ps or more) |
| Top cells in synthesis | 43,004 | 43,212 (the ECO's synthesis of the new RTL) |
| Scan | 29 chains, used spare flip-flops off them | chain 25 at 912 flops with the spare flip-flop; stuck-at coverage of the spine 89.795% to 89.802% |
| Frame time, N = 2,048, 7 refit iterations | about 131,366 cycles, derived | 131,362 cycles, measured (`test=frame_time`) |
| Partition | | unchanged: netlist, views, timing equal |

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

The spare groups of the release 1.4 run, drawn in green by `make pictures`
(`scripts/spare_picture.tcl`) with the SRAMs in cyan.

## Status

**The design is signed off** at both levels: SIGNOFF PASS from the sign-off
command in the release run, with nothing listed as open in `tb/pending`,
which holds the project's open items.  Release 1.4 is commit `1c450a9` on
the base of release 1.3 (`a7dd70f`): one `make signoff` from a clean clone
with an empty `build/` at eight threads passed every step (4,533 s); `signoff
run --release` on the same databases gave SIGNOFF PASS at both levels (28 checks for `sawyer_score`, 31 for `sawyer_ransac`, `frozen` among them); `make handoff` wrote 43
views, 26 of them marked as estimates, with a manifest naming `1c450a9` and
a work tree that differed in `runs/signoff.csv` alone, which the run's
`--record` writes (runs/release_1_4.rst).  `.ci/run` in a fresh clone with an empty `HOME` passed all
22 steps on `651541d` (734 s), the commit of the release records.

Open items and limits:

- `PAIRS_REJECTED` counts only the rejections ahead of a frame's first
  hypothesis.  Counting them up to the last pair that reached the tally
  needs a run count with each of the hypothesis queue's eight entries,
  more state than the spares hold (Release notes, Release 1.4).
- The top is 43,212 cells in the ECO's synthesis (43,004 in the base's),
  above the planned ceiling of 34,000 and within the sign-off's size bar
  of 51,000; what limits it is register state (Specification, Area plan).
- The scan coverage is that of one capture cycle from random patterns, not
  of ATPG, and undetected faults are not proved redundant.  The spare
  groups hold no clock gate, latch or delay cell.
- The SRAM timing views are typical only, so every path through an SRAM is
  an estimate (10% derate), and the SRAM has no layout in the GDS.
- Four of the top's 30 drawn mutants survive the sign-off's mutation run;
  three cannot be seen at the ports, and the SRAM enable fault is caught by
  the own check `make sram-enable` (Testbench, Mutants).
- No antenna check ran, since the kit has no antenna rules.
- The hand-off manifest names `make top-final` as the source of the top's
  GDS and netlist, which in release 1.4 come from the ECO's variant.

## Targets

| Target | Required | Measured (release run of `1c450a9`) | From |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | partition +18.7 ps, top +29.8 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | partition +10.3 ps, top +9.7 ps | sign-off `slack` |
| Shift mode | 100 MHz | partition +7.52 ns setup, +10.3 ps hold; top +7.41 ns setup, +9.7 ps hold | sign-off `slack` |
| Flat timing, both levels | no violations at SS and FF | +12.8 ps setup (SS), +7.4 ps hold (FF), func and shift | `make flat-timing-SS flat-timing-FF` |
| Throughput | at most 520 cycles per batch of two hypotheses at N = 2,048 | 517.4 | testbench `test=workload` |
| Keep/stop round trip | at most 8 cycles | 7 on every decision of 10 frames, N = 2 to 2,048 | `make roundtrip` |
| Scan | no chain longer than the partition's | 945 flops at both levels, 29 chains at the top, chain 25 at 912 with the used spare | `make top-scan-eco` |
| SLVT share | at most 28% at each level | partition 8.4%, top 12.0% | `scripts/check_vt.py` |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | partition 0.090% (VSS), top 0.32% (VSS); sums 0.39% (VDD), 0.41% (VSS) | sign-off `ir`, `make ir-sum` |
| M6 reservation | one third of M6 over each partition for the top | intact at both levels (37 bands) | `make check-m6` |
| Outline | 371.904 x 231.936 um, die area at most 86,258 um2 | 86,258 um2; partition 55.0% routed, spine 56.7% at the floorplan | flow, sign-off `placement` |
| Spare cells | about 1 to 2% of each level's standard-cell area, every point of a core within 25 um of a full group | partition 1.22%, 20.9 um; spine 1.10%, 19.5 um in the base; after the ECO every kind's group count within 24.0 um | `make spare-check`, `make spare-check-eco` |
| Base layers | a metal-only ECO on the released layout | base equal to release 1.3's; 0 changes to base layers, pins, pin order and outline | `make base-check`, sign-off `frozen` |
| Partition size | about 24,000 cells, two lanes | 24,559, LANES = 2 | sign-off `size` |
| Top size | about 17,000 cells of its own | 43,212 (see above) | sign-off `size` |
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
| `make top-eco`, `make base-check`, `make eco-record` | release 1.4's metal-only ECO of the base as the variant `eco_pairs_rejected`; the rebuilt base against release 1.3's hand-off manifest; slack through the ECO's endpoints before and after, and its wiring by layer |
| `make spare-check-eco ECO=NAME ECO_LEVEL=top`, `make top-scan-eco ECO=NAME`, `make scan-coverage` | the spare check after an ECO; the scan shift of an ECO'd top against its own stitch record; stuck-at coverage of the spine by the chains, base against ECO (Own checks) |
| `make cases`, `make model-test` | the reference model's test cases and its tests |

`build/` holds every generated result and is never committed.

From a fresh clone, in this order:

```
make ci        # the test command; 13 minutes on 15 cores, four threads a tool
make handoff   # the hand-off views; 4 minutes after make ci, which has routed the partition
make signoff   # the base, the ECO and both levels signed off with every own check; 76 minutes with eight threads
```

The times of `make ci` and `make handoff` are those of the runs in
`runs/release_repeat.rst`, and that of `make signoff` is release 1.4's.  The thread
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
notes for chip integration, `doc/release_notes.rst` the notes of releases 1.4, 1.3, 1.2, 1.1 and
1.0, and `runs/` the run table and the records of the runs that decided
something.
