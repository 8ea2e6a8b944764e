Release notes
=============

Release 1.0
-----------

Release 1.0 is commit ``d78051e``, tagged ``v1.0``.  Both levels are signed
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
  ``runs/excerpts/handoff_manifest.txt``.

Not run
~~~~~~~

- No antenna check ran, since the kit has no antenna rules.
