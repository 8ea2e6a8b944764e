Own checks
==========

The sign-off command judges the design, its benches and its layouts against
the limits of each level.  A few properties of Sawyer-RANSAC lie outside
what it judges: the length of the keep/stop loop inside the engine, the
start of the design from unknown state in a four-state simulator, the scan
chains in shift mode, the placed partition against its RTL, and the
constraints, macros and supplies of the placed partition.  The project
checks these itself.  Each check is a make target, and CI runs them beside
the sign-off steps.  The exception is ``top-scan``, which needs the routed
top that CI does not build, and which the ``signoff`` target runs after the
sign-off command.

Checks
------

=============================== ======================= =========================================
Check                           Target                  Reads
=============================== ======================= =========================================
keep/stop loop                  ``roundtrip``           RTL of the top, ``tests/roundtrip``, one
                                                        frame of ``tests/cases``
four-state start                ``xcheck``              RTL of the top, ``tests/xcheck``, one
                                                        frame of ``tests/cases/edges``
scan shift of the partition     ``score-scan``          ``3_place.odb`` of the partition, the
                                                        platform's cell models, ``tests/scan``
scan shift of the top           ``top-scan``            ``6_final.v`` of the top, the
                                                        partition's abstract, the platform's
                                                        cell models, ``tests/scan``
placed partition against RTL    ``score-equiv-rtl``     RTL of the partition, ``3_place.odb``
constraints, macros, supplies   ``score-place-check``   ``3_place.odb``,
                                                        ``constraints/sawyer_score_flow.sdc``
=============================== ======================= =========================================

The RTL file lists of the simulations are taken from
``designs/sawyer_ransac.json`` when the target runs, with the SRAM and
clock-gate models of ``tb/models``.  The targets are defined in
``flow/checks.mk``.

Keep/stop loop
~~~~~~~~~~~~~~

The testbench ``roundtrip_tb`` instantiates ``sawyer_ransac``, writes the
settings of one frame over AXI4-Lite, sends the frame and waits for its
record, which must equal the model's.  It reaches into the design by
hierarchical reference, which the sign-off testbench may not do.  For every
decision of the frame it measures the cycles from the final count in the
lane count registers of ``u_score3`` (``count_done`` in ``u_lane_ctl``,
with no stop in the same cycle) to the cycle in which every partition's
lane control holds the decision, which is the cycle after the partition
input register ``decide`` (Scoring partition, Keep/stop loop).  A decision
of the tally without a batch is listed and not measured.

The run fails when a loop exceeds the limit, when the four partitions give
their final counts in different cycles, when a partition receives a
decision or stop flag that the tally did not make, when a stop leaves
valid marks in lane control, when no decision is measured, or when the
record differs from the model's.

========================= =========================== ================
Plusarg                   Meaning                     Default
========================= =========================== ================
``+limit=N``              longest loop allowed        8
``+folder=NAME``          folder of ``tests/cases``   ``edges``
``+frame=K``              frame in the folder         5 (N = 256)
========================= =========================== ================

The default frame has R = 64, so every threshold is ready before its counts
(Spine, Tally).  Its seven decisions each take 7 cycles, and the run prints
``FIGURE keep_stop_loop_cycles 7``.  The check was seen to fail with
``+limit=6`` on all seven decisions.  On the search frame of 200 matches
(R = 50) the single decision waits for the threshold and takes 12 cycles,
as the Spine page describes, so that frame is not used for the limit.  The
run starts its registers at 0 rather than X, since the four-state start is
the subject of the next check.

Four-state start
~~~~~~~~~~~~~~~~

The testbench ``xcheck_tb`` runs ``sawyer_ransac`` in the simulator's four
states, every register starting at X.  Both resets are held for
``+reset_cycles=N`` cycles of ``clk`` (16 by default, the minimum of both).
From four cycles after the release it requires every handshake output and
``scan_out`` to be known in every cycle, through 64 idle cycles and then
through the N = 256 frame of ``tests/cases/edges`` (``+frame=K``), and
``pose_data`` and ``axi_bresp`` to be known while their valids are high.

With ``+reset_cycles=0`` no reset reaches the design, every control output
stays X and the run fails, which shows that the check sees unknown state.
A single cycle of reset is enough, because both synchronizers then pass one
reset cycle to the logic.

The check runs on the RTL.  The same testbench on the synthesized or routed
top netlist, with the partition netlists, the platform's cell models and no
timing, is not yet part of CI.

Scan shift
~~~~~~~~~~

``score-scan`` reads the placed partition, from which
``tests/scan/write_netlist.tcl`` writes a netlist without tap and fill
cells.  ``top-scan`` reads ``6_final.v`` of the routed top.  The four
partitions stay black boxes there, modelled by ``tests/scan/black_box.py``
from the pins of the abstract with every output tied low.  Chains 0 to 15
are therefore not judged at the top.  Each of them is one of the four
chains of a partition and covered by ``score-scan``.

``tests/scan/chains.py`` traces each chain named on its command line from
``scan_in[j]`` through the SI pin and QN output of every scan flop, and
through any buffers and inverters between them, to ``scan_out[j]``.  It
follows the clock pin of every flop back through clock buffers and clock
gates to a port.  It fails when a net has no successor or more than one,
when a chain loops, when it ends on another chain's port, and when the
flops of one chain are not all on ``clk`` or all on ``aclk``.  For the
testbench it writes the length and clock of each chain and whether it
inverts (every scan flop inverts, and so does every inverter on the path),
and it declares the other ports of the design with every input at 0.  It
maps the LVT and SLVT cells to the RVT models of the same function.

``scan_tb`` holds ``scan_en`` and ``scan_mode`` at 1 and both resets at 0,
which have no effect because ``scan_mode`` forces the synchronized resets
inactive.  ``clk`` has a period of 10 ns and ``aclk`` rises with every
second rising edge of ``clk``, as at the ports.  A random pattern is
shifted into all chains at once, each chain on its own clock, for the
longest chain plus 256 cycles of that clock.  From cycle L of a chain of
length L on, ``scan_out`` must equal the bit shifted in L cycles earlier,
inverted when the chain inverts.  The platform's cell models and the SRAM
model run without their timing.

============== ======== ======= ======== ============
Level          Chain    Clock   Flops    Inverts
============== ======== ======= ======== ============
sawyer_score   0        clk     944      no
sawyer_score   1        clk     945      yes
sawyer_score   2        clk     945      yes
sawyer_score   3        clk     945      yes
sawyer_ransac  16       clk     3,052    no
sawyer_ransac  17       clk     3,052    no
sawyer_ransac  18       clk     3,053    yes
sawyer_ransac  19       aclk    174      no
============== ======== ======= ======== ============

No chain has an inverter between its flops, so a chain inverts
when its length is odd.  The top level runs in about 4 s.

The partition check was seen to fail with the length of chain 0 set to 943
(124 of 257 bits wrong) and with the inversion of chain 3 flipped (all 256
bits wrong).  The top-level check was seen to fail with the length of
chain 16 set to 3,051 (124 of 3,906 bits wrong), with the length of chain
19 set to 175 (1,568 of 3,904), with the inversion of chain 18 flipped (all
256 bits wrong), with the inversion of chain 19 flipped (all 3,135 bits
wrong) and with chain 19 shifted on ``clk`` (1,636 of 3,905 bits wrong).

Placed partition against RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/equiv_rtl_job.py`` writes the placed netlist without tap and fill
cells and a word-level reference of the partition from its RTL, and takes
``scan_out`` off both.  It also repeats the partition's synthesis with the
same script, inputs and settings, and keeps its inner stages as hints for
the search.  The repeated netlist is compared with ``synth/synth.v`` of the
flow, and a note is printed when they differ, because the hints then fit
less well.  The job holds ``scan_en`` and ``scan_mode`` at 0, names ``clk``
as the clock and ``rst_n`` as the reset for three cycles, and sets a
wall-clock budget of 900 s.  The checker runs in the resolved build folder,
with its inputs in ``in/`` below it.  Only a proof of equivalence passes.
A difference, a refused job and a search that ends without an answer all
fail.

Synthesis drops 90 register bits that are constant, so the two designs hold
3,880 and 3,790 register bits.  Without the hints the search found no
relation between the registers and ended without an answer at the budget.
With them the proof takes about 30 s, synthesis included.  The check was
seen to fail on a copy of the placed netlist in which one AND2 cell was
replaced by an OR2.

Constraints, macros and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow stops on illegal standard-cell placement, which detailed placement
checks.  It goes on past an unconstrained endpoint, a misplaced macro, an
open supply pin and an SDC object that matches nothing, which only gives a
warning and drops the constraint, and ``report_stage.tcl`` only prints
timing.  ``flow/common/check_place.tcl`` therefore loads ``3_place.odb`` with
the project's constraints alone and fails on any of the following.

=========================== ===============================================
Item                        Rule
=========================== ===============================================
unmatched objects           no warning of an object not found while the SDC
                            is read
timing setup                ``check_setup`` finds no unclocked register,
                            port without delay, unconstrained endpoint or
                            combinational loop
standard cells              ``check_placement`` passes
macros                      fixed, orientation R0, R180, MX or MY, inside
                            the core, on the manufacturing grid, no overlap
supply pins                 every power and ground pin of every instance on
                            a net of its type
supply nets                 ``check_power_grid`` finds every shape of each
                            supply net connected
=========================== ===============================================

It was seen to fail on a copy of the SDC whose spine outputs named
``count_*`` as well (one object not found), on a copy without the output
delays of ``cnt_*`` (22 unconstrained endpoints), and on a copy of
``3_place.odb`` with one SRAM moved onto the other and the VDD pin of one
inverter taken off its net (overlapping macros, placement violations and
the open supply pin).

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which runs every step below in order
with four threads a tool, writes each step's log to ``build/ci/KEY.log``
and goes on after a failure.  It ends with one line a step and the line
``N passed, M failed``.

======================== ============================================================
Key                      Step
======================== ============================================================
``ci-model-test``        ``make model-test``
``ci-unit-NAME``         ``make unit-NAME``, for every ``tests/unit/NAME.f``
``signoff-top``          sign-off of ``sawyer_ransac``: lock, design, bench, mutants
``signoff-score``        sign-off of ``sawyer_score``: lock, design, bench
``ci-score-place``       ``make score-place score-place-check``
``ci-score-equiv-rtl``   ``make score-equiv-rtl``
``early-score``          ``make score-early``, early sign-off on ``3_place.def``
``early-top``            ``make top-synth``, then early sign-off on the top netlist
``ci-score-check``       ``make score-check`` (floorplan, scan, SLVT share)
``ci-xcheck``            ``make xcheck``
``ci-roundtrip``         ``make roundtrip``
``ci-score-scan``        ``make score-scan``
======================== ============================================================

A sign-off step passes on the verdicts PASS and PARTIAL, and counts as a
listed miss on OPEN, which means that every failure is on the pending list.
Any other step fails, and is a listed miss when its key stands as a row of
``signoff/pending``.  Own keys have no colon, which keeps them apart from
the sign-off's rows.  A listed miss is counted as failed but leaves the
exit status at 0.  Any other failure, including a time-out of an hour, sets
it to 1.
