Release notes
=============

Release 1.0 candidate
---------------------

The candidate for release 1.0 is commit ``345a2a9``.  It is not tagged
``v1.0``, because the top level is not signed off (open items below).  Its figures come from one ``make signoff``
run in a fresh clone of that commit, with an empty ``build/``, eight threads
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
testbench and unit benches       top-level testbench in nine tests, sixteen unit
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

Changes since the layouts of commit 7a016e3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The refit is written by hand in seven modules.  Its results equal the
  model's bit for bit in every unit vector, and SOLVE with the update takes
  323 cycles.  It synthesizes to 21,854 cells against the planned 21,850.
- The keep/stop loop takes 7 cycles on every decision at every frame size,
  with a 53-cycle stop threshold unit and thresholds computed ahead.
- The spine has twelve ``clk`` scan chains, so no chain is longer than the
  partition's 945 flops, and the scan ports are 29 bits wide.
- The spine width is frozen with the outline (58.5% utilization), and the
  partition sizes its outputs for the top's wires.
- The own checks shift every top chain through the partition netlists and
  run the four-state check on both routed netlists.

Figures
~~~~~~~

All figures come from the release run of commit 345a2a9 (Release 1.0
sign-off in ``runs/``), by the sign-off command unless another source is
named.

=========================== ======================= =========================
Figure                      Partition               Top
=========================== ======================= =========================
verdict                     SIGNOFF PASS            SIGNOFF FAIL (mutants,
                                                    rtl)
release check               SIGNOFF PASS            not finished
setup at SS, func           +9.4 ps                 +19.3 ps
hold at FF, func            +8.8 ps                 +6.9 ps
batch cycles at N = 2,048   517.4                   517.4
synthesized cells           24,559                  46,076
static IR drop              0.081% (VSS)            0.51% (VSS)
SLVT share                  10.0%                   13.3%
mutants, all and control    90%, 75%                80%, 85%
lines and branches covered  99.2%, 98.3%            99.2%, 98.1%
DRC markers, LVS            0, pass                 0, pass
=========================== ======================= =========================

Flat timing across both levels, with every partition copy in full, gives
+8.9 ps of setup at SS and +7.0 ps of hold at FF in both modes (``make
flat-timing-SS flat-timing-FF``).  The keep/stop loop takes 7 cycles on all
113 decisions of ``make roundtrip``, and every scan chain holds at most 945
flops.

Open items
~~~~~~~~~~

- The top's rtl check ended in an error: the sign-off's RTL reader left a
  memory cell (``$mem_v2``) unmapped, which the hand-written refit's
  register arrays brought in.  The register comparison did not run.
- The top's mutation run catches 24 of 30 faults (80%) against the bar of
  85%, so the top is not signed off (``signoff/pending``).  Six faults
  survive the top-level testbench, and no better test was written for them
  in this release.
- The top is 46,076 cells in synthesis against the estimate of 17,000
  (Specification, Sizes).
- Every timing figure through an SRAM is an estimate, because the SRAM
  model has a typical view only, and the SRAM has no layout in the GDS.
- Flat hold at SS reads -2.2 ps on one path.  SS is not a hold corner of
  the design, and hold at FF holds by 7.0 ps.
- With the camera 20 m or more from the map origin the refit's updates are
  poorer than the float reference's (Specification, Refit).

Not run
~~~~~~~

- The top's release check (``signoff run --release``) was started on the
  release databases and had not finished when these notes were written.
- ``make ci`` was not run on the release commit in a fresh clone, nor was
  the README followed as a new user through ``make ci`` and ``make
  handoff``.  ``make handoff`` ran in the release clone.
- The survivors of the top's mutation run were not tried for equivalence,
  because the prover cannot model the SRAM (the sign-off's own note).
- No antenna check ran, since the kit has no antenna rules.
