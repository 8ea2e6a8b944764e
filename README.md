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

The picture is the routed top level of commit `264a1a9`, drawn by
`make pictures` (`scripts/layout_picture.tcl`).

## Status

The scoring partition is signed off: its whole run of the sign-off command
gives SIGNOFF PASS at 1.0 GHz (`runs/excerpts/sawyer_score.txt`).  The top
level gives SIGNOFF PASS as well, with the partition's run as its level
(`runs/excerpts/sawyer_ransac.txt`).  Of the own scripts, all pass but the
keep/stop check on small frames, so the design as a whole is not yet signed
off.  The RTL is frozen at commit `0f58882` with the 1.6:1 outline
(Specification, Floorplan).

The figures below come from the sign-off runs on commit `16863a7`, on the
layouts that the flow of commit `264a1a9` built.  The RTL changed after that
only by moving three assertions into a unit bench, and the sign-off rtl and
equivalence checks passed on those layouts.  The layouts were built stage by
stage in one build folder; a single `make signoff` from a clean checkout has
not been run yet.  `runs/README.rst` lists every run.  `make ci` (run by
`.ci/run`) passed in a clean clone in about 26 minutes, with the keep/stop
check on small frames as its one listed miss.

Open items, each in `signoff/pending` or below:

- The keep/stop loop takes 7 cycles on every decision from N = 256 up, but
  on small frames the decision waits for the 71-cycle stop-threshold unit:
  12 cycles on a 200-match frame (`ci-roundtrip-small`, a listed miss).
- The spine is 43,971 cells in synthesis against the estimate of 17,000,
  mostly the refit (about 21,000) and the solver (about 10,000), whose
  arithmetic the estimate undercounted.  The locked bar of 51,000 logic
  cells holds.
- The top's placement estimate read -127.5 ps on the stream ports, which
  lie two partitions from the spine; the routed layout meets timing.
- The four-state check runs on the RTL only.  The scan shift simulation
  covers the partition's four chains and the spine's four (`make score-scan`,
  `make top-scan`); the partition chains are not shifted through the top.
- The flat timing reads each level's final extraction by the flow, not the
  sign-off command's own.
- The SRAM timing views are typical only, so every path through an SRAM is
  an estimate (10% derate).

## Targets

| Target | Required | Measured | From |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | partition +21.3 ps, top +23.1 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | partition +11.0 ps, top +9.9 ps | sign-off `slack` |
| Shift mode | 100 MHz | partition +7.52 ns setup, +11.0 ps hold; top +7.45 ns, +9.9 ps | sign-off `slack` |
| Flat timing, both levels | no violations at SS and FF | +14.2 ps setup (SS), +9.1 ps hold (FF), on each level's final extraction by the flow | `make flat-timing-SS flat-timing-FF` |
| Throughput | at most 520 cycles per batch of two hypotheses at N = 2,048 | 517.4 (frame-time cross-check 516.0) | testbench `test=workload` |
| Keep/stop round trip | at most 8 cycles | 7 from N = 256 up; 12 on a 200-match frame (open) | `make roundtrip` |
| SLVT share | at most 28% at each level | partition 9.5%, top 10.2% | `scripts/check_vt.py` |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | partition 0.09%, top 0.80%, sum 0.89% (VSS) | sign-off `ir`, `make ir-sum` |
| Port budgets | match 450/550 ps, pose 550/450 ps, AXI 900 ps, others 500 ps | held as written | sign-off `sdc` |
| M6 reservation | one third of M6 over each partition for the top | intact at both levels (37 bands) | `make check-m6` |
| Outline | about 1.6:1, 52% partition utilization | 371.9 x 231.9 um (1.60:1); partition 51.9% placed, 54.0% routed | flow, sign-off `placement` |
| Channels | at most 12 um | 7.0 um | Top-level floorplan |
| Partition size | about 24,000 cells, two lanes | 24,867, LANES = 2 | synthesis |
| Top size | about 17,000 cells of its own | 43,971 (open, see above) | synthesis |
| DRC, LVS | no marker, every pin on its net | 0 and pass at both levels | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 | partition 90%, 75%; top 90%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.2% and 98.1% | sign-off `coverage` |

## Building

The project needs the machine's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenSTA,
Verilator, KLayout and Python 3 with NumPy.  Synthesis, place and route,
simulation and equivalence checking run through the tools named in
`tools/tools.mk`; `tools/README.rst` gives their versions and the step each
one runs.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutants at both levels, the partition through placement with its checks and equivalence to the RTL, the early sign-off of both levels and the own checks |
| `make score-final`, `make top-final` | each level from RTL to GDS; every stage keeps its database and reruns only when an input's content changes |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC in `build/handoff`, with the partition abstract and the flat timing |
| `make signoff` | both levels rebuilt from a clean checkout and signed off, partition first, with the own scripts |
| `make cases`, `make model-test` | the reference model's test cases and its tests |

`build/` holds every generated result and is never committed.

## Documents

The specification is `doc/specification.rst`, with the ports, records and
registers in `doc/interface.rst`.  `doc/design_review.rst` keeps the review
findings with the test or run that covers each, `doc/integration.rst` the
notes for chip integration, and `runs/` the run table and the records of the
runs that decided something.
