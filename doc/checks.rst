Own checks
==========

The sign-off command judges the design, its benches and its layouts against
the limits of each level.  A few properties of Sawyer-RANSAC lie outside
what it judges: the length of the keep/stop loop inside the engine, the
start of the design from unknown state in a four-state simulator, the
enable rule of the SRAMs, the scan chains in shift mode, the placed
partition against its RTL, the constraints, macros and supplies of the
placed partition, and the spare cells of both levels.  The project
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
spare cells                     ``spare-check``            ``6_final.def`` of both levels,
                                                           ``flow/common/spares.txt``
spare cells after an ECO        ``spare-check-eco``        ``6_final.def`` and ``spares_used.txt`` of
                                                           the ECO variant
SRAM gates' test enable         ``sram-gates``             ``6_final.odb`` of both levels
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

Scan coverage
~~~~~~~~~~~~~

``scan-coverage`` measures the stuck-at coverage that the scan chains give
the standard cells of the spine.  ``scripts/scan_coverage.py`` reads the
routed top netlist (``SCAN_COVERAGE_NETLIST``, ``6_final.v`` of the top by
default) with the routed partition netlist linked to the four instances, and
takes the cell functions from the platform's slow-corner Liberty files of
the three threshold voltages.  Before it simulates, it compares the truth
table of every combinational cell in the design with the gate model of the
same cell in the platform's Verilog models, and it fails on a difference.
The fault simulator is ``scripts/scan_coverage.cpp``, which the script
compiles with ``-O2`` into its build folder.

The test is one capture cycle after a full load of every chain, with
``scan_en`` at 0 and ``scan_mode`` at 1 as in the shift test, and one pulse
on ``clk`` and on ``aclk``.  The chains are traced from ``scan_in`` as in
the scan shift check.  The following rules apply.

=========================== ================================================
Item                        Model
=========================== ================================================
pseudo-inputs               QN of every flop on a chain, every input port but
                            the clocks, ``scan_en`` and ``scan_mode``
pseudo-outputs              the value that every flop on a chain captures,
                            every output port
flop off the chains         QN is unknown, and its inputs are not observed
SRAM                        outputs unknown, inputs not observed
partitions                  simulated from their own netlist, their flops on
                            their chains
clock gate                  a flop behind a gate captures when ``ENA`` or
                            ``SE`` of every gate on its clock path is 1, and
                            keeps its loaded value otherwise
=========================== ================================================

Values are three-valued, 64 patterns a word, and a fault counts as detected
only where the good and the faulty value of a pseudo-output are both known
and differ.  Each pseudo-input takes its own random stream, seeded from its
name and ``--seed``, so two netlists that share a flop or port give it the
same patterns.  The default is 65,536 patterns.

Faults are stuck-at-0 and stuck-at-1 on every connected input and output pin
of every spine cell, apart from tie cells.  Pins of the clock tree (buffers
and inverters on the clock nets, the clock and gated clock pins of the clock
gates, and the clock pins of the flops) are left out and counted apart,
because a stuck clock stops the shift.  Unconnected pins are also left out.
For the simulation, a fault on the only sink of a net is merged with the
fault on its driver, and a fault on the input of a buffer or an inverter
with the fault on its output.  Faults on the path of a chain (SI, QN of a
flop on a chain and the buffers between them), ``SE`` of a flop on a chain
stuck at 0 and the ``scan_en`` buffers stuck at their shift-off value are
counted as detected by the shift test when the capture does not find them.
An undetected fault from which no pseudo-output can be reached is listed
as unobservable.  The other undetected faults are not proven redundant.

Coverage is detected faults over listed faults.  The run fails when a
coverage is below ``SCAN_COVERAGE_MIN``.  With ``SCAN_COVERAGE_AFTER`` a
second netlist is measured with the same patterns, and the faults whose
result differs are printed.  The run then fails when the second netlist
covers less, or when a flop that drives logic is off the chains there but
not in the first.  The build folder holds ``report.txt`` and, for each
netlist, the undetected, unobservable and shift-only faults.

============================== ============ ============ =========================
Netlist                        Faults       Detected     Coverage
============================== ============ ============ =========================
release 1.3 top                448,590      402,812      89.795 %
PAIRS_REJECTED ECO, spare flop 448,604      402,813      89.793 %, fails
off the chains
PAIRS_REJECTED ECO, spare flop 448,604      402,854      89.802 %, passes
on chain 25
============================== ============ ============ =========================

Of the faults of release 1.3, 340,049 are found in the capture cycle and
62,763 by the shift alone.  29,136 faults on the clock tree and 1,754 on
unconnected pins are left out.  The 3,584 faults of the unused spare cells
are all undetected, and the other cells reach 90.518 %.  Of the 45,778
undetected faults, 12,466 reach no pseudo-output, which are the 3,584 of
the spare cells and 8,882 others.  Of twelve undetected faults drawn at
random, six fed only SRAM data inputs and six fed flops on the chains.  The
one of these six that was traced sits in an AO32 whose other inputs are
SRAM outputs, which are unknown.  The capture finds 273,514 of the 349,698 simulated faults, of which 270,934
within 16,384 patterns.  One run of one netlist takes about 60 s with four
threads, of which the fault simulation is about 40 s.

The ECO with its spare flop off the chains fails, because
``spare_26_SDFHx1_0`` drives logic and is not on a chain.  28 faults
differ.  The D pin of ``u_batch_ctl.pair_rejected`` stuck at 0 and one
input of the old counter logic are no longer found.  Of the 14 faults on the
outputs of the used spare cells, 2 are found, 6 feed only the spare flop and
are unobservable, and 6 are undetected.  The inputs of the used spare gates
go from unobservable to undetected, one of them to found.

With the spare flop on chain 25 (912 flops) the ECO passes.  45 faults
differ from release 1.3.  Of the 36 faults on the used spare gates, 35 are
found in the capture, and of the 8 on the spare flop, 5 in the capture and 3
by the shift.  Input A of ``spare_26_AND2x2_0`` stuck at 1 is undetected,
and input C of ``_74603_`` stuck at 1, which release 1.3 found, is no
longer found.

The check was also seen
to fail on a copy of release 1.3 with ``u_batch_ctl.pair_rejected`` taken off
chain 27 (89.754 %, 183 differing faults, and with ``SCAN_COVERAGE_MIN``
set to the figure of release 1.3), and on release 1.3 itself with
``SCAN_COVERAGE_MIN=95``.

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

Spare cells
~~~~~~~~~~~

``scripts/check_spares.py`` reads a routed DEF and judges its spare groups
against ``flow/common/spares.txt`` and the plan of Physical flow, Spare
cells.  ``make spare-check`` judges both levels as released, with every
spare unused.  An ECO variant is judged with its list of used spares:

.. code-block:: sh

   make spare-check-eco ECO=NAME ECO_LEVEL=top

``ECO_LEVEL`` is that of ``make eco`` (``score`` by default).  Every rule
prints a PASS or FAIL line, and the report with the cell counts, the
spare share and the reach is written to
``build/checks/spares_LEVEL.txt``, or ``spares_LEVEL_eco_NAME.txt`` for
a variant.  CI runs the check on the placed partition alone, because
both targets need routed layouts.

================== ===================================== =====================================
Rule               Released layout                       After an ECO
================== ===================================== =====================================
name, group, fixed every group holds the plan's kinds,   the same
                   counts and tie cells, the groups are
                   numbered without a gap, and every
                   spare is FIXED
reach              every row point lies within the reach reported only, as an INFO line
                   of a full group
reserve            --                                    every row point has as many free
                                                         cells of each kind as one group
                                                         holds within the ECO reach
tie, output        every spare's inputs are on tie nets  the same for every spare not used
                   of its own group, its outputs are
                   open, and a tie net carries nothing
                   else
clock, scan        no spare on a clock, scan chain or    a used flip-flop's CLK is on a clock
                   scan enable net                       net, and its SE and SI are both on
                                                         tie nets of its group, or SE is on
                                                         a scan enable net and SI on a chain
used               --                                    the list equals the spares that the
                                                         layout uses
connected          --                                    every input of a used spare is on a
                                                         driven net, and its output drives a
                                                         net of its own with a load
================== ===================================== =====================================

A spare is used in the layout when one of its inputs has left the tie nets
of its group or its output drives a net.  A spare inverter that makes a
constant one keeps its input on the tie net and counts as used by its
output.  A spare that is listed or used in the layout is not free, and its
group is no longer full.  A used spare flip-flop is either off the chains
or stitched into a chain of its level by the ECO (Integration notes,
Metal-only ECO).  Its SI is then on a chain, which is a net driven,
through buffers and inverters, by a scan flip-flop, a ``scan_in`` port or
a partition's ``scan_out``.

The release reach need not hold after an ECO, since the groups near the
fix have given cells and the check counts only full groups.  It failed
after each ECO rehearsal of release 1.2 (ECO rehearsals of release 1.2 in
``runs/``), though not after ``pairs_rejected``.  The next fix needs
cells of the kinds that it maps to, not whole groups, and the ECO takes
the nearest free spare of each kind wherever it stands.  The rule
after an ECO therefore keeps a group's cells of every kind in reach of
every point, one grid step farther out than at release.  For each row
point and each kind the groups are taken nearest centre first until their
free cells of that kind reach the count of one group, and the centre of
the last group taken must lie within the ECO reach, the reach plus one
grid pitch (55 um).  A point lies within the reach of its nearest group,
and the groups next to that one stand about one pitch beyond it.  A spare
that far away costs more wire delay than one within the reach (Physical
flow, Spare cells), so the report gives the worst distance of every kind,
and the INFO line the points that are no longer within the reach of a
full group.  Larger fixes draw from several groups on a released layout
too, and the rule does not size the stock for them.

``make spare-check-eco ECO=pairs_rejected ECO_LEVEL=top`` passes on the
top's variant, which used 7 spares of groups 21 and 26 (one SDFHx1, one
NAND2x1, three AND2x2 and two OR2x2) and stitched the flip-flop into
chain 25.  30 groups stay full, the worst row point is 24.0 um from a full
group, and every kind is gathered within 24.0 um.

``make spare-check-selftest`` derives 24 layouts from a small layout of
its own and judges each.  A used gate and a spare flip-flop
stitched into a chain must pass, and every faulty layout must fail on the
rules that it breaks and on no other.  The target does the same on a
given DEF (``SPARE_SELFTEST_DEF``, with the partition's abstract in
``SPARE_SELFTEST_LEF`` for the top).  On the routed top it gave these
failures, among others.

=============================================== ==============================================
Bad input                                       Failure
=============================================== ==============================================
all flip-flops in the ECO reach of ``spare_00`` ``FAIL reserve: the nearest 2 free
                                                SDFHx1_ASAP7_75t_R of row point (135.4, 1.2)
                                                reach to 72.6 um, ECO reach 55 um``
a listed inverter left tied and open            ``FAIL used: spare_00_INVx1_0 is listed, but
                                                its inputs are on its tie nets and its
                                                outputs are open``
an inverter connected but not listed            ``FAIL used: spare_00_INVx1_0 is not listed,
                                                but its A is on net _11105_``
a used inverter's output on a net alone         ``FAIL connected: used spare_00_INVx1_0 Y
                                                drives net eco_spare_00_INVx1_0, which has
                                                no load``
a used inverter's output on a driven net        ``FAIL connected: used spare_00_INVx1_0 Y
                                                drives net _11105_ beside u_score0
                                                cnt_error``
a used flip-flop with CLK on its tie net        ``FAIL clock: used spare_00_SDFHx1_0 CLK on
                                                net spare_00_low_0, not a clock net``
=============================================== ==============================================

The check failed on the ``pairs_rejected`` variant in these cases, the
first with every other flip-flop in the ECO reach of ``spare_26`` added to
the list.

=============================================== ==============================================
Bad input                                       Failure
=============================================== ==============================================
the list with the flip-flops near ``spare_26``  reserve with 6,242 of 62,756 row points
                                                short, and used on each added flip-flop
the list without ``spare_26_OR2x2_1``           used, tie, output and scan on that cell
SE of ``spare_26_SDFHx1_0`` back on its tie net ``FAIL scan: used spare_26_SDFHx1_0 has SE on
                                                net spare_26_low_0 and SI on net net10435``
the output of ``spare_26_NAND2x1_3`` cut        ``FAIL connected: used spare_26_NAND2x1_3
                                                drives no net``, and the flip-flop's D on a
                                                net without a driver
=============================================== ==============================================

SRAM gates' test enable
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's clock gate must stay closed while the chains shift, which holds
only while its test enable is low (Integration notes, Scan).
``scripts/check_sram_gates.tcl`` follows the clock pin of every
``fakeram_256x128`` in a final database back through clock buffers to its
gate, and requires the gate's test enable to be driven by a tie-low cell and
by no port.  It fails on any other case, on an SRAM whose clock comes from
no gate, and when the SRAM count differs from the level's (two in the
partition, three at the top).  It was seen to fail on the top placed by
release 1.6's flow, whose floorplan hook had put the three gates' test
enable on the ``scan_en`` buffer tree (``runs/excerpts/sram_gates_1_6.txt``).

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
