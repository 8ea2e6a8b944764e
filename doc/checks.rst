Own checks
==========

The sign-off command judges the design, its benches and its layouts against
the limits of each level.  A few properties of Sawyer-RANSAC lie outside
what it judges: the length of the keep/stop loop inside the engine, the
start of the design from unknown state in a four-state simulator, the
enable rule of the SRAMs, the scan chains in shift mode, the placed
partition against its RTL, and the constraints, macros and supplies of the
placed partition.  The project
checks these itself.  Each check is a make target, and CI runs them beside
the sign-off steps.  The exceptions are ``top-scan``,
``score-xcheck-netlist`` and ``top-xcheck-netlist``, which need the routed
layouts that CI does not build.  The ``signoff`` target runs all three
after the sign-off command.

Checks
------

=============================== ========================== =========================================
Check                           Target                     Reads
=============================== ========================== =========================================
keep/stop loop                  ``roundtrip``              RTL of the top, ``tests/roundtrip`` and
                                                           its frames
four-state start                ``xcheck``                 RTL of the top, ``tests/xcheck``, one
                                                           frame of ``tests/cases/edges``
four-state start, routed        ``score-xcheck-netlist``   ``6_final.odb`` of the partition, the
partition                                                  platform's cell models, ``tests/xcheck``
four-state start, routed top    ``top-xcheck-netlist``     ``6_final.odb`` of the top, ``6_final.v``
                                                           of the partition, the platform's cell
                                                           models, ``tests/xcheck``, one frame of
                                                           ``tests/cases/edges``
SRAM enable rule                ``sram-enable``            RTL of the top, ``tb/sawyer_tb.sv`` with
                                                           ``SRAM_PROBES``, ``tests/cases``
scan shift of the partition     ``score-scan``             ``3_place.odb`` of the partition and its
                                                           stitch log, the platform's cell models,
                                                           ``tests/scan``
scan shift of the top           ``top-scan``               ``6_final.odb`` of the top, ``6_final.v``
                                                           of the partition, the stitch logs of
                                                           both levels, the platform's cell
                                                           models, ``tests/scan``
placed partition against RTL    ``score-equiv-rtl``        RTL of the partition, ``3_place.odb``
constraints, macros, supplies   ``score-place-check``      ``3_place.odb``,
                                                           ``constraints/sawyer_score_flow.sdc``
=============================== ========================== =========================================

The RTL file lists of the simulations are taken from
``designs/sawyer_ransac.json`` when the target runs, with the SRAM and
clock-gate models of ``tb/models``.  The targets are defined in
``flow/checks.mk``.  The SRAM enable rule is checked by the top-level
testbench itself and is described with it (Testbench, SRAM enable rule).

Keep/stop loop
~~~~~~~~~~~~~~

The testbench ``roundtrip_tb`` instantiates ``sawyer_ransac`` and sends the
ten frames of ``tests/roundtrip/frames`` back to back, each after its own
settings over AXI4-Lite.  Every record must equal the model's.  The frames
are generated from the reference model by ``tests/roundtrip/make_frames.py``
with a batch limit of 12, each scene chosen so that the search runs at least
three batches.  The testbench reaches into the design by hierarchical
reference, which the sign-off testbench may not do.  For every decision it
measures the cycles from the final count in the lane count registers of
``u_score3`` (``count_done`` in ``u_lane_ctl``, with no stop in the same
cycle) to the cycle in which every partition's lane control holds the
decision, which is the cycle after the partition input register ``decide``
(Scoring partition, Keep/stop loop).  A decision of the tally without a
batch is not measured.

The run fails when a loop exceeds the limit, when the folder does not hold
the ten frame sizes in order, when a frame has no measured decision, when
the four partitions give their final counts in different cycles, when a
partition receives a decision or stop flag that the tally did not make,
when a stop leaves valid marks in lane control, or when a record differs
from the model's.

========================= ==================================== ================
Plusarg                   Meaning                              Default
========================= ==================================== ================
``+limit=N``              longest loop allowed                 8
``+folder=NAME``          one frame of this folder of          none
                          ``tests/cases`` instead
``+frame=K``              frame in that folder                 5
``+verbose``              every decision's loop is printed     off
========================= ==================================== ================

Each frame prints its decisions and its longest loop, and the run prints the
longest of all as ``FIGURE keep_stop_loop_cycles``.

====== ========== ========== ==================
N      R          Decisions  Longest loop
====== ========== ========== ==================
2      1          9          7
3      1          8          7
8      2          12         7
64     16         12         7
128    32         12         7
200    50         12         7
255    64         12         7
256    64         12         7
257    65         12         7
2,048  512        12         7
====== ========== ========== ==================

Every one of the 113 decisions takes 7 cycles, and the run prints
``FIGURE keep_stop_loop_cycles 7``.  The check was seen to fail with
``+limit=6`` on all 113 decisions.  The run starts its registers at 0 rather
than X, since the four-state start is the subject of the next check.

Four-state start
~~~~~~~~~~~~~~~~

The testbench ``xcheck_tb`` runs ``sawyer_ransac`` in the simulator's four
states, every register starting at X.  Both resets are held for
``+reset_cycles=N`` cycles of ``clk`` (16 by default, the minimum of both).
From four cycles after the release it requires every handshake output and
``scan_out`` to be known in every cycle, through 64 idle cycles and then
through the N = 256 frame of ``tests/cases/edges`` (``+frame=K``).
``pose_data``, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` must be known
while their valids are high.  After the record it reads ``STATUS`` and the
five event counters (0x20 to 0x34) over AXI4-Lite.

``top-xcheck-netlist`` runs the same testbench on the routed top, with the
routed partition netlist linked to the four instances, the platform's cell
models and no timing.  The scan flop has no reset, so every reset is logic
in front of D, and a netlist can hold an X that the RTL does not.
``scan_out`` is not judged there (``+skip_scan_out``).  With ``scan_en`` at
0 each bit shows the last flop of its chain, which is often a data register
without reset and stays X until it is written.  In the RTL these ports are
tied to 0.

``score-xcheck-netlist`` runs ``score_xcheck_tb`` on the routed partition
alone.  After 16 cycles of ``rst_n`` and 64 idle cycles it loads a frame of
eight matches, scores one batch with the same hypothesis in both lanes and
streams the inliers of lane 0.  The match words, axis and hypothesis come
from the lane model, with four matches on the hypothesis and four moved off
it by noise.  ``cnt_valid``, ``cnt_error``, ``inl_valid`` and ``inl_done``
must be known in every cycle from the release, and the lane counts and
``inl_data`` while their valids are high.  Both lane counts must be 4, and
four inliers must be streamed.  The testbench also passes on the RTL of the
partition.

======================== ========================================================
Target                   Result
======================== ========================================================
``xcheck``               pass, ``STATUS`` 0x00060000, 14 hypotheses scored,
                         1 frame
``top-xcheck-netlist``   pass, the same register values as the RTL
``score-xcheck-netlist`` pass, lane counts 4 and 4, 4 inliers, 153 cycles judged
======================== ========================================================

With ``+reset_cycles=0`` no reset reaches the design, the control outputs
stay X and all three runs fail, which shows that the check sees unknown
state.  A single cycle of reset is enough on the RTL, because both
synchronizers then pass one reset cycle to the logic.  The netlist checks
were also seen to fail with X forced for 1 ns on ``axi_arready`` of the top
and on ``inl_done`` of the partition (one unknown sample each), and on a
copy of the routed top in which the ``axi_bvalid`` flop takes its own output
as D and so never resets (3,650 unknown samples).  Without
``+skip_scan_out`` the routed top fails on ``scan_out`` alone.

Scan shift
~~~~~~~~~~

``score-scan`` reads the placed partition (``SCAN_STAGE``, ``3_place`` by
default) and ``top-scan`` the routed top (``TOP_SCAN_STAGE``, ``6_final``),
with the routed partition netlist ``6_final.v`` linked to the four
instances.  ``tests/scan/write_netlist.tcl`` writes each database as a
netlist without tap and fill cells.  Every chain of the top is therefore
shifted from the top's own ports, chains 0 to 15 through the partitions.

``tests/scan/chains.py`` traces every bit of ``scan_in`` through the SI pin
and QN output of every scan flop, through any buffers and inverters between
them, and through the scan ports of a linked module, to ``scan_out`` of the
same bit.  It follows the clock pin of every flop back through clock
buffers and clock gates to a port.  It fails when a net has no successor or
more than one, when a chain loops, when it ends on another chain's port,
and when the flops of one chain are not all on ``clk`` or all on ``aclk``.
It also fails when the flops that a level owns on a chain differ in number
or clock from the stitch log of that level, and, at the top, when any chain
is longer than the longest chain of the partition netlist.  For the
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

============== ===================== ======= ======== ========
Level          Chain                 Clock   Flops    Inverts
============== ===================== ======= ======== ========
sawyer_score   0                     clk     944      no
sawyer_score   1 to 3                clk     945      yes
sawyer_ransac  0, 4, 8, 12           clk     944      no
sawyer_ransac  1 to 3, 5 to 7,       clk     945      yes
               9 to 11, 13 to 15
sawyer_ransac  16, 19, 22, 25        clk     912      no
sawyer_ransac  17, 18, 20, 21, 23,   clk     913      yes
               24, 26, 27
sawyer_ransac  28                    aclk    174      no
============== ===================== ======= ======== ========

Chain ``4k + j`` of the top is chain ``j`` of ``u_score<k>``, with no flop
of the spine on it.  No chain has an inverter between its flops, so a chain
inverts when its length is odd.  The longest chain has 945 flops at both
levels, so one load takes 945 shift cycles at each.  The top level checks
8,587 bits and runs in about 12 s.

The partition check was seen to fail with the length of chain 0 set to 943
(124 of 1,026 bits wrong) and with the inversion of chain 3 flipped (256
of 1,025).  The top-level check was seen to fail in the following cases.

=============================================== ==============================================
Bad input                                       Failure
=============================================== ==============================================
SI of one flop of partition chain 3 cut         ``sawyer_score chain 3: 0 successors after 152
                                                flops``
SI of one flop of chain 22 cut                  ``sawyer_ransac chain 22: 0 successors after 757
                                                flops``
the former spine of three ``clk`` chains        chains 16 to 18 (3,052 and 3,053 flops) longer
                                                than the 945 of ``sawyer_score``
length of chain 9 set to 944                    125 of 8,588 bits wrong
length of chain 16 set to 911                   148 of 8,588 bits wrong
length of chain 28 set to 175                   497 of 8,586 bits wrong
inversion of chain 27 flipped                   288 of 8,587 bits wrong
inversion of chain 28 flipped                   1,027 of 8,587 bits wrong
chain 28 shifted on ``clk``                     610 of 8,587 bits wrong
=============================================== ==============================================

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

============================ ============================================================
Key                          Step
============================ ============================================================
``ci-model-test``            ``make model-test``
``ci-unit-NAME``             ``make unit-NAME``, for every ``tests/unit/NAME.f``
``signoff-top``              sign-off of ``sawyer_ransac``: lock, design, bench, coverage,
                             mutants
``signoff-score``            sign-off of ``sawyer_score``: lock, design, bench
``ci-score-place``           ``make score-place score-place-check``
``ci-score-equiv-rtl``       ``make score-equiv-rtl``
``early-score``              ``make score-early``, early sign-off on ``3_place.def``
``early-top``                ``make top-synth abstract``, then early sign-off on the top
                             netlist; the abstract needs the partition routed to GDS
``ci-score-check``           ``make score-check`` (floorplan, scan, SLVT share)
``ci-spare-check``           ``make spare-check-score SPARE_STAGE=3_place`` (spare groups of
                             the placed partition)
``ci-spare-check-selftest``  ``make spare-check-selftest`` (the spare check on faulty DEFs)
``ci-xcheck``                ``make xcheck``
``ci-roundtrip``             ``make roundtrip``
``ci-sram-enable``           ``make sram-enable``
``ci-score-scan``            ``make score-scan``
============================ ============================================================

A sign-off step passes on the verdicts PASS and PARTIAL, and counts as a
listed miss on OPEN, which means that every failure is on the pending list.
Any other step fails, and is a listed miss when its key stands as a row of
``tb/pending``, the project's one list of open items.  Own keys have no colon, which keeps them apart from
the sign-off's rows.  A listed miss is counted as failed but leaves the
exit status at 0.  Any other failure, including a time-out of an hour, sets
it to 1.
