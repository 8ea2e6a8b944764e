ECO rehearsals of release 1.2
=============================

The metal-only ECO stage (Integration notes, Metal-only ECO) was rehearsed
with three trial changes, each a patch under ``tests/eco`` applied to a
copy of the project by ``tests/eco/rehearse.sh`` and never released.  The
copies read the routed databases of the work tree's build of ``ef3074a``,
whose DEF and final netlists at both levels are equal to the release run's
but for their header dates.  Every stage run checked the base files by
hash before and after, and none changed.  Sign-off ran with four jobs and
its own ``--out``, beside the release run on the same machine.

Changes
-------

``score_error`` (``tests/eco/score_error_abort.patch``)
   The partition's ``cnt_error`` is no longer set by a parity fault while
   the frame aborts.  One endpoint changed and one new gate was needed.

``score_slot`` (``tests/eco/score_scored_slot.patch``)
   ``issue_scored`` in ``lane_ctl`` compares ``next_slot <= own_count``
   in place of ``<``, a 10-bit comparison.  One endpoint changed, with 14
   new gates.

``top_status`` (``tests/eco/top_status_capture.patch``)
   ``event_counters`` captures ``last_status`` and ``last_frame`` only on a
   non-zero record status.  Fourteen endpoints changed, with 16 new gates.

Results
-------

=============================== ============== ==================== ====================
Figure                          score_error    score_slot           top_status
=============================== ============== ==================== ====================
spares used                     3              43                   37
by kind                         AND2 2, OR2 1  NOR2 18, NAND2 12,   INV 18, AOI22 14,
                                               INV 7, AOI22 6       NAND2 4, NOR2 1
nets rerouted                   10             82                   101
stage run time                  59 s           about 1 min          116 s
stage's own setup at SS         +1.8 ps        -184.8 ps            +5.5 ps
frozen: cells added, removed,   0, 0, 0, 0     --                   0, 0, 0, 0
resized, moved
sign-off setup at SS, func      +18.7 ps       --                   +0.4 ps
sign-off hold at FF, func       +10.3 ps       --                   +9.6 ps
sign-off setup at SS, shift     +7.52 ns       --                   +7.41 ns
sign-off time                   24 min         not run              88 min
verdict                         SIGNOFF PASS   not signed off       SIGNOFF FAIL
=============================== ============== ==================== ====================

``score_error`` passed every check of the partition's ECO configuration,
with ``frozen`` (base layers, pins, pin order, outline) and ``equiv``
against the new synthesis among them:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 75 s
   SIGNOFF PASS sawyer_score_eco: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record

Its first sign-off failed ``record`` alone, since ``runs/signoff.csv`` had
no row for the ECO configuration; the run was repeated with ``--record``,
as ``make signoff`` runs it.  ``lock`` was not applicable, because the
copies have no locked limits beside them.

``score_slot`` was stopped after the stage.  The comparison needed seven
stages of spare gates up to 32 um from their aim, and the path that had
172 ps of slack in the base missed setup by 185 ps at SS, with 8 slew
violations.  Such a change needs new base layers.

``top_status`` failed six checks.  ``electrical`` failed on one spare of
drive 1 that fed 15 loads in four groups:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 749 s
           fail slew/func/SS: 27 pins over; worst spare_27_AOI22x1_1/B1 0.5507 ns (at most 0.32), ...

The stage now maps with a fanout of at most 4 and counts slew and load
violations in its own report, which shows 27 on this layout and 0 after
the fix (43 spares, 106 nets, setup +5.3 ps).  ``bench``, ``gatesim``,
``coverage`` and ``mutants`` failed because the testbench checks the
unchanged specification, which the trial change contradicts ("STATUS reads
0x00020030, expected idle"); the RTL and both netlists fail it alike, and
``equiv``, ``rtl``, ``frozen``, ``slack``, ``drc`` and ``lvs`` passed.
``levels`` failed because that copy also carried the partition patch, so
the partition's sign-off report no longer covered the RTL.  A real fix
changes the model and the tests with the RTL.

The partition's change reaches the top through new views: ``make
eco-top-views`` wrote the abstract and timing views from the
``score_error`` variant, with a LEF equal to the base's, and the top's
variant ``eco_score_error_views`` with the base's layout and the new
partition merged into its GDS.  The top's ``frozen`` check passed in the
``top_status`` run, which used these views.

Runs after the fix
------------------

Two more sign-offs started at 19:00 with seven and six jobs, side by side,
on the same bases.  Their checks up to 19:42 are below; the mutation,
gate-level and DRC checks were still running when this record was written.

``top_status2``, the top change again with the stage's fanout limit
   43 spares, 106 nets.  ``electrical`` and ``frozen`` now pass, and
   ``equiv`` and ``rtl`` pass against the new RTL.  ``slack`` fails by
   1.6 ps on the top's thinnest path, which the release run leaves at
   +2.8 ps:

   .. code-block:: text

      FAIL  slack        35 of 36 items passed, 259 s
              fail setup/func/SS: -0.001554 ns (at least 0), match_valid to u_match_in.u_input_gate.u_icg/ENA; 1 of 23830 endpoints miss

   ``bench`` and ``coverage`` fail on the testbench as before, and
   ``power`` and ``ir`` could not run, because the copy holds no sign-off
   report of the partition (``build/signoff/sawyer_score/report.json``),
   which the top's configuration reads for the partition's power.  The
   verdict is SIGNOFF FAIL.  A metal-only change anywhere near the input
   clock gate of ``match_in`` has no room at the top.

``score_error_views``, the partition change at the top with the top's wiring unchanged
   ``tests/eco/propagate.sh score_error`` built the partition's views from
   its ECO variant and the top's variant with the new partition in its GDS.
   Every check that had ended by 19:42 passed, ``slack``, ``bench``,
   ``equiv``, ``lvs`` and ``ir`` among them, but ``frozen`` could not run:

   .. code-block:: text

      ERROR frozen       0 of 1 items passed, 10 s
              error run: frozen.start is the final layout itself

   The top's variant reuses the base's DEF, since the top's wiring does not
   change, and the sign-off refuses a frozen check against the same file.
   So the top's ``frozen`` check does not hold in that form, and the
   verdict is SIGNOFF FAIL; the configuration needs the check left out, or
   a DEF of the variant written apart, to judge such a change.

Not run or open: no rehearsal added a register, so the stage's use of a
spare flip-flop is untested; the spare check with ``--used`` fails its
reach rule after each of these ECOs, because a group with a used spare no
longer counts as full; the stage has not met the router's DRT-1231 stop,
and has no handling for it.

The top change on release 1.3's base
-------------------------------------

Release 1.3 moves the input clock gate's enable of ``match_in`` to the
flops, which was the path that failed ``top_status2``.  The same change
(``tests/eco/top_status_capture.patch``) was rehearsed again on the routed
top of release 1.3's content (the work tree's build of ``f15820c``, whose
synthesized netlist equals that of ``a7dd70f`` byte for byte) with the
stage's fanout limit:

.. code-block:: text

   ECO_SIGNOFF=no ECO_THREADS=4 tests/eco/rehearse.sh top top_status13 tests/eco/top_status_capture.patch
   signoff run signoff/sawyer_ransac_eco.toml -D eco=top_status13 -D synth=build/eco/top_status13/synth/synth.v \
     --only slack,frozen,equiv --out build/signoff/eco_top_status13 -j 4

The synthesis of the ECO now takes the top's clock-gate settings, as the
base's does.  The stage changed 14 endpoints (``last_status`` and
``last_frame`` of ``u_event_counters``), used 28 spares (4 AND2x2, 14
AO22x1, 9 INVx1 and 1 OR2x2, the farthest 40.7 um from its aim) and
rerouted 95 nets in 119 s.  The changed endpoints keep 263.6 ps of setup
and 91.8 ps of hold or more in the stage's own timing.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  slack        36 of 36 items passed, 336 s
   figures: period_ns=1 setup_slack_ns=0.02982 hold_slack_ns=0.009679
   SIGNOFF PARTIAL sawyer_ransac_eco (not signed off): 3 passed; ...

The worst setup and hold are those of the base (+29.8 ps and +9.7 ps), so
the change costs no margin.  Only these three checks ran, as a partial
sign-off; the testbench would fail as in ``top_status``, since it checks the
unchanged specification.

Partition change at the top on release 1.3's base
-------------------------------------------------

The partition change of release 1.2's rehearsal, the error flag that
ignores an abort (``tests/eco/score_error_abort.patch``), was carried to
the top on release 1.3's base in the form that the top can sign off: the
top runs its own ECO stage against the partition's new views, so that its
variant writes its own final DEF and GDS.  Both copies are of commit
``aef6b78``, whose work-tree RTL also holds release 1.4's
``PAIRS_REJECTED`` change, so the top's variant carries both.

.. code-block:: text

   ECO_COMMIT=aef6b78 ECO_THREADS=4 tests/eco/rehearse.sh score score_error_abort tests/eco/score_error_abort.patch
   make eco-abstract ECO=score_error_abort ECO_THREADS=4          # in the partition's copy
   ECO_PARTITION=score_error_abort ECO_THREADS=4 tests/eco/rehearse.sh top score_error_abort_top tests/eco/score_error_abort.patch

The partition's stage used 3 spares (2 AND2x2, 1 OR2x2) and rerouted 10
nets in 71 s, as on release 1.2's base, and its sign-off against the
partition's base gave

.. code-block:: text

   SIGNOFF PASS sawyer_score_eco: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record

(``lock`` is not applicable in a copy, which has no locked limits beside
it).  The top's stage, on the new views, changed the same two endpoints as
release 1.4's ECO and used the same 7 spares and 21 nets, with the spare
flip-flop in chain 25, in 146 s.

The first top sign-off ran against a partition rehearsal of the earlier
commit ``43b01b7``, whose RTL lacked the refit's ownership assertion.  Its
28 other checks passed, ``frozen`` among them, and ``levels`` failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sawyer_score: .../eco_score_error_abort/report.json says PASS, but changed since: rtl/refit.sv
   SIGNOFF FAIL sawyer_ransac_eco (not signed off): 28 passed; failed: levels; ...

So both levels of a rehearsal must come from one commit.  The partition
was rehearsed again at ``aef6b78`` (above), and the top's sign-off ran
again on the same top variant:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=43224 ... power_mw=60.225 period_ns=1 setup_slack_ns=0.02982 hold_slack_ns=0.009679
   SIGNOFF PASS sawyer_ransac_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Both levels of the rehearsal are signed off, each with ``frozen`` against
its own base: the partition change and release 1.4's change reach the top
in metal alone, with the top's margins unchanged.  The sign-offs ran with
four jobs beside the release run's checks (the top's took about 90
minutes).  ``lock`` did not apply in the copies, which have no locked
limits beside them.

Rehearsals on release 1.6's base
--------------------------------

The ECO stage was run again on release 1.6's routed databases (the work
tree's build of ``10c5b56`` at eight threads, whose DEFs equal the release
run's), with the patches of the earlier rehearsals, by
``tests/eco/rehearse.sh`` at two threads.  The base files were checked by
hash after each stage and had not changed.

=============================== ==================== ========================
Figure                          ``score_error_16``   ``top_status_16``
=============================== ==================== ========================
patch                           ``score_error_       ``top_status_
                                abort.patch``        capture.patch``
spares used                     3 (AND2 2, OR2 1)    28 (AO22 14, INV 9,
                                                     AND2 4, OR2 1)
nets rerouted                   10                   96
stage run time                  109 s                132 s
stage's own setup / hold        +22.0 / +8.0 ps      -33.3 / +7.4 ps
sign-off                        SIGNOFF PASS, 27     not run
                                checks, ``frozen``
                                among them (45 min)
=============================== ==================== ========================

The partition change passes every check of the partition's ECO
configuration with the base layers frozen, so the stage serves release
1.6's layout.  The top change reaches its endpoints through spares up to
55 um from where its gates would stand, and misses setup by 33 ps at the
stage; on release 1.3's base, with 29.8 ps of margin at the top, the same
change met.  It was not signed off.  Both rehearsals followed release 1.6's
sign-off and were never released.
