Release 1.4 sign-off
====================

Release 1.4 changes the function of ``PAIRS_REJECTED`` and settles that of
``PARITY_ERRORS`` (Interface, Registers), and makes the change in metal
alone on release 1.3's layout.  The partition is release 1.3's.  One clean
run of the release candidate ``1c450a9`` signed it off, in a fresh clone
with an empty ``build/``, eight threads and the locked limits beside it.

Run
---

``1c450a9``, from 05:03
   ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``
   ended at 06:19 after 4,533 s with "every step passed".  It rebuilt both
   levels of release 1.3 from ``a7dd70f``'s files (the top's synthesis
   reads release 1.3's ``batch_ctl`` from ``rtl/release_1_3``), checked the
   base against release 1.3's hand-off manifest, ran the ECO
   ``pairs_rejected`` on the top and signed off the partition and the
   ECO'd top, each with ``--record``.

   .. code-block:: text

      BASE PASS: 0 differences
      eco_assign: 7 spares used, farthest 11.8 um from its aim; AND2x2 3, NAND2x1 1, OR2x2 2, SDFHx1 1
      eco_scan: spare_26_SDFHx1_0 into chain 25 on clk between hold10662 and u_frame_ctl.collect[1]$_DFF_P_, 1.4 um of detour, 912 flops of at most 945
      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: antenna, rebuilt, faults, record
      figures: bench_batch_cycles=517.4 synth_cells=43212 ... power_mw=60.225 period_ns=1 setup_slack_ns=0.02982 hold_slack_ns=0.009679
      LAYERS PASS: cells and supplies as in the base
      func SS setup wns 12.8 tns 0.0 (signed off)
      func FF hold wns 7.4 tns 0.0 (signed off)
      VDD         0.08%    0.31%    0.39%    3.00%  ok
      VSS         0.09%    0.32%    0.41%    3.00%  ok
      PASS reserve: every row point has a full group's count of every kind free within 55 um, worst SDFHx1_ASAP7_75t_R at 24.0 um from (198.2, 192.1)
      SCAN PASS 29 chains, 8608 bits checked
      scan-coverage PASS
      ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
      PASS slvt share: 12.0% of 61136 cells, limit 28%
      signoff target: every step passed

   ``make handoff`` (63 s) wrote 43 views, 26 of them marked as estimates,
   with a manifest naming ``1c450a9``; the work tree differed from the
   commit in ``runs/signoff.csv`` alone, which ``--record`` writes.  ``make
   pictures`` drew the pictures in ``doc/images``.

The sign-off output is in ``runs/excerpts`` (``sawyer_score.txt`` and
``sawyer_ransac.txt``; release 1.3's carry ``_1_3``), the own checks'
result lines in ``own_checks.txt`` and the spare check's reports in
``spares_*.txt``.

The base
--------

``make base-check`` compares the rebuilt base with the hashes of release
1.3's hand-off manifest (``runs/excerpts/handoff_manifest_1_3.txt``).  The
top's and the partition's final netlists, the partition's LEF and its SS,
TT and FF views are byte-equal.  The top's GDS has the same size and
another hash, because KLayout writes the time of writing into every
``BGNLIB`` and ``BGNSTR`` record (308 records, one time).  With every such
date set to 2026-12-24 22:14:59, the write time of the release run, the
rebuilt GDS gives the manifest's hash exactly, so the release run's GDS and
both rebuilds differ in their dates alone (``scripts/gds_redate.py``, which
found that second in the release run's window).  The manifest holds no DEF,
but the GDS streams every shape of the DEF, and the frozen check compares
the ECO with the rebuilt DEF.

The ECO
-------

The work tree's RTL was synthesized again (43,212 cells, 208 more than the
base's synthesis, with the same register policy), and the equivalence
checker listed two changed endpoints, the data of ``pair_rejected`` and of
the new register ``hypothesis_seen``.  The stage built both cones from 7
spares of groups 21 and 26, put the spare flip-flop on the leaf of
``u_frame_ctl.collect[1]`` and into chain 25 before that flop, and routed
21 nets anew.

================================ ==============================================
Figure                           ECO ``pairs_rejected``
================================ ==============================================
spares used                      SDFHx1 1 of 64, NAND2x1 1 of 128, AND2x2 3 of
                                 64, OR2x2 2 of 64
cells added, removed, moved,     0, 0, 0, 0 (``make eco-record``); the frozen
resized                          check finds 0 changes on base layers, pins,
                                 pin order and outline
nets                             7 added, 14 with other pins, 21 with other
                                 wires, supply wiring unchanged
wire added and removed by layer  M2 19 / 12 um, M3 64 / 36, M4 65 / 47, M5 144
                                 / 49, M6 61 / 5, M7 9 / 18; vias V12 to V67
scan                             chain 25 from 911 to 912 flops, inverting
                                 no more; every other chain as before
stage time                       about 3 minutes at eight threads
================================ ==============================================

Slack through the changed endpoints (``make eco-record``, the flow's
extraction, func constraints), in ps:

============================== ======= ================= =================
Pin                            Corner  Base setup, hold  ECO setup, hold
============================== ======= ================= =================
``pair_rejected`` D            slow    481.6, 94.3       490.0, 164.4
``pair_rejected`` D            fast    714.6, 54.6       717.8, 91.3
``spare_26_SDFHx1_0`` D        slow    unconstrained     401.0, 118.3
``spare_26_SDFHx1_0`` D        fast    unconstrained     682.5, 51.3
============================== ======= ================= =================

The worst paths of the top are those of the base: setup +29.82 ps at SS
and hold +9.68 ps at FF in func, +7.414 ns and +9.68 ps in shift, each on
the same path as in release 1.3.

Scan coverage
-------------

``make scan-coverage`` simulates every stuck-at fault of the spine's cells
for one capture cycle after a full scan load, from 65,536 random patterns,
with flops off the chains and SRAM outputs unknown (Own checks, Scan
coverage).

======================================== ========== ========== =========
Netlist                                  Faults     Detected   Coverage
======================================== ========== ========== =========
release 1.3 (the base)                   448,590    402,812    89.795%
ECO with the spare flip-flop off chains  448,604    402,813    89.793%
ECO as released, flip-flop on chain 25   448,604    402,854    89.802%
======================================== ========== ========== =========

The second row was measured on a work-tree build of the ECO at ``fa24f38``,
before the scan step existed, and the check fails it (an off-chain flop drives logic,
and coverage falls).  The released ECO finds 35 of the 36 faults of the six
used spare gates and all 8 of the flip-flop's, and loses one fault of the
base (``_74603_`` C stuck at 1).  The cells other than spares are covered
alike in all three, at 90.518%.  Faults that the patterns miss are counted
as undetected, not as proved redundant.

Release checks
--------------

``signoff run --release`` ran at both levels on the same databases from
06:20, side by side, each with its own ``--out`` so that the top's
``levels`` check read the partition's report of ``make signoff``.  The
partition's took 1,010 s and the top's 2,704 s:

.. code-block:: text

   SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sawyer_ransac: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``record`` compared its figures with those that ``make signoff``
wrote to ``runs/signoff.csv`` and passed, as did the partition's.  The
output is ``sawyer_score_release.txt`` and ``sawyer_ransac_release.txt``
in ``runs/excerpts``.

Against release 1.3
-------------------

From the sign-off reports of both ``make signoff`` runs (``a7dd70f`` and
``1c450a9``) and their own checks.

=============================== ============ ============
Top                             1.3          1.4
=============================== ============ ============
cells in synthesis              43,004       43,212 (the ECO's synthesis; the layout keeps the base's cells)
cells in the layout             61,136       61,136, 7 spares now used
setup at SS / hold at FF, func  +29.8 ps / +9.7 ps  +29.8 ps / +9.7 ps
shift setup / hold              +7.414 ns / +9.7 ps  +7.414 ns / +9.7 ps
flat setup SS / hold FF         +12.8 / +7.4 ps  +12.8 / +7.4 ps
wire length                     653,634 um   653,829 um
timed endpoints                 47,504       47,508
power under the workload        60.22 mW     60.22 mW
IR sum VDD / VSS                0.39% / 0.41%  0.39% / 0.41%
SLVT share                      12.0%        12.0%
scan chains, longest            945          945 (chain 25: 911 to 912)
mutants, all / control          90% / 95%    90% / 95% (the same four survivors)
coverage, lines / branches      99.3% / 98.4%  99.3% / 98.4%
batch interval, keep/stop       517.4, 7     517.4, 7
frame time, 7 iterations        derived      131,362 cycles, measured
=============================== ============ ============

The partition's figures are those of release 1.3 but its power under the
workload (10.0252 against 10.0255 mW), since the testbench's register
reads changed.

Not run or open
---------------

- The hand-off manifest names ``make top-final`` and ``flow/top.mk`` as the
  source of the top's GDS and netlist; in release 1.4 both come from the
  ECO's variant (``make top-eco``, ``flow/eco.mk``).  The views are the
  right files; the manifest's wording is not.
- The scan coverage is that of one capture from random patterns, not of
  ATPG, and no undetected fault was proved redundant.
- No antenna check ran, since the kit has no antenna rules.
