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

The picture is the routed top level of the release run (commit `345a2a9`),
drawn by `make pictures` (`scripts/layout_picture.tcl`).

## Release 1.0 candidate

Release 1.0 is not cut: the candidate is commit `345a2a9`, and no `v1.0`
tag exists, because the top is not signed off.  One `make signoff` from a
clean checkout of that commit, with an empty `build/`, eight threads and
the locked limits beside it, rebuilt both levels from RTL to GDS and gave
SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, on its mutant
score and on its rtl check.  Every figure below comes from that run (`runs/release_signoff.rst`,
`runs/signoff.csv`, `runs/excerpts/`).  The commits after it change
documents, records and CI only.  `doc/release_notes.rst` lists the contents,
the open items and what was not run.  The own checks of `make signoff` all
passed: flat timing, M6 reservation, IR sum, partition checks, scan shift of
both levels, four-state checks, keep/stop loop, worst paths and SLVT.

## Status

**The design is not signed off.**  The scoring partition is: its run of the
sign-off command and its release check (`signoff run --release`) both give
SIGNOFF PASS.  The top level passes every check of the sign-off command but
two: its mutation run catches 80% of 30 faults against the bar of 85%
(control faults 85% against 70%), and its rtl check ended in an error,
because the RTL reader left one memory cell of the new refit unmapped.  Its
verdict is SIGNOFF FAIL.  The
draw of faults changed with the hand-written refit, and six faults survive
the top-level testbench; better tests for them are not written yet.  The
top's release check was started on the same databases and had not finished
when these records were written.

Closed since the last layouts: the refit is written by hand and equals the
model bit for bit; the keep/stop loop takes 7 cycles on every decision at
every frame size; no scan chain is longer than the partition's 945 flops;
the top's scan check shifts all 29 chains through the partition netlists;
the four-state check runs on both routed netlists; the outline is the
frozen 371.904 x 231.936 um.

Open items, each in `signoff/pending` or below:

- Top rtl check: the register comparison did not run (an unmapped memory
  cell in the refit's RTL as read by the sign-off).
- Top mutants: 80% of 30 (survivors in the tally, the refit's update, the
  sampler, the partition's lane control, the match memory's SRAM enable and
  the AXI command toggle).
- The top is 46,076 cells in synthesis against the estimate of 17,000,
  mostly the refit (21,854 alone, as planned in Refit arithmetic) and the
  solver (10,653), whose arithmetic the estimate undercounted
  (Specification, Sizes).  The sign-off's size bar holds.
- The SRAM timing views are typical only, so every path through an SRAM is
  an estimate (10% derate), and the SRAM has no layout in the GDS.
- Flat hold at SS, which is not a signed-off corner, reads -2.2 ps on one
  path; hold is signed off at FF (+7.0 ps flat).

## Targets

| Target | Required | Measured (release run of `345a2a9`) | From |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | partition +9.4 ps, top +19.3 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | partition +8.8 ps, top +6.9 ps | sign-off `slack` |
| Shift mode | 100 MHz | partition +7.51 ns setup, +8.8 ps hold; top +7.33 ns setup, +6.9 ps hold | sign-off `slack` |
| Flat timing, both levels | no violations at SS and FF | +8.9 ps setup (SS), +7.0 ps hold (FF), func and shift | `make flat-timing-SS flat-timing-FF` |
| Throughput | at most 520 cycles per batch of two hypotheses at N = 2,048 | 517.4 | testbench `test=workload` |
| Keep/stop round trip | at most 8 cycles | 7 on all 113 decisions, N = 2 to 2,048 | `make roundtrip` |
| Scan | no chain longer than the partition's | 945 flops at both levels, 29 chains at the top | `make top-scan` |
| SLVT share | at most 28% at each level | partition 10.0%, top 13.3% | `scripts/check_vt.py` |
| Static IR drop | 3% per rail: 0.8% partition, 2.2% top | partition 0.081% (VSS), top 0.51% (VSS); sums 0.57% (VDD), 0.59% (VSS) | sign-off `ir`, `make ir-sum` |
| M6 reservation | one third of M6 over each partition for the top | intact at both levels (37 bands) | `make check-m6` |
| Outline | 371.904 x 231.936 um, die area at most 86,258 um2 | 86,258 um2; partition 54.2% routed, spine 58.5% | flow, sign-off `placement` |
| Partition size | about 24,000 cells, two lanes | 24,559, LANES = 2 | sign-off `size` |
| Top size | about 17,000 cells of its own | 46,076 (see above) | sign-off `size` |
| DRC, LVS | no marker, every pin on its net | partition 0 and pass; top 0 and pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 | partition 90%, 75%; top 80% (open), 85% | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.2%, 98.3%; top 99.2%, 98.1% | sign-off `coverage` |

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
| `make ci` | the test command (run by `.ci/run`): model tests, unit benches, the sign-off's lock, design, bench, coverage and mutants at both levels, the partition through placement with its checks and equivalence to the RTL, the early sign-off of both levels, the four-state check, the keep/stop loop and the partition's scan shift |
| `make score-final`, `make top-final` | each level from RTL to GDS; every stage keeps its database and reruns only when an input's content changes |
| `make signoff` | both levels from RTL to GDS and signed off, partition first, with `--record`, then every own check: flat timing at SS and FF, M6 reservation, IR sum, partition checks, scan shift of both levels, four-state checks of the RTL and both routed netlists, keep/stop loop, worst-path tables and SLVT share |
| `make handoff` | the hand-off views in `build/handoff` with `MANIFEST.txt` (Integration notes, Hand-off views) |
| `make pictures` | the two layout pictures in `doc/images` |
| `make cases`, `make model-test` | the reference model's test cases and its tests |

`build/` holds every generated result and is never committed.

## Documents

The specification is `doc/specification.rst`, with the ports, records and
registers in `doc/interface.rst`.  `doc/design_review.rst` keeps the review
findings with the test or run that covers each, `doc/integration.rst` the
notes for chip integration, `doc/release_notes.rst` the notes of release
1.0, and `runs/` the run table and the records of the runs that decided
something.
