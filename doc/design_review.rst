Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the draft specification, each hunting one kind of fault: ordinary
operation, limits and errors, and budgets.  A second review of the draft
added six cases.  Every case below changed the specification as stated.
Runs of the top-level testbench are named by their plusargs (``test=...``),
unit benches by their make target and model tests by their unittest name.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A frame that ends without a pose hangs the input (N = 1, N = 2
       degenerate, zero seed, 4 x batch limit rejected pairs), because
       ``match_ready`` waits for a record that never comes.
     - Every frame ends with exactly one record carrying a status.  N < 2
       goes straight to it, the second index is drawn from the other
       M - 1 matches, a zero seed maps to a nonzero state, screened and
       rejected pairs count toward one limit, and a batch limit of 0 means 1.
     - ``test=edges``, ``test=errors``, ``test=search``; model test
       ``test_too_few``
   * - 2
     - Lockstep batches read stale words: at N = 2,047 ``u_score3`` holds
       511 matches but reads slot 511, a word of an earlier frame.
     - Each partition receives its own count and masks slots at or beyond
       it.  All run R = ceil(N/4) reads in lockstep.
     - ``test=edges`` (N = 2,047 after N = 2,048 with other data);
       ``make unit-sawyer_score`` (stale words below R)
   * - 3
     - Registers behind a closed clock gate never reset, so lane valid bits
       keep random values and add to the first batch's counts.
     - ``sawyer_clock_gate`` is held open while its domain's reset is
       asserted, port valid registers run on ungated clocks, and the
       minimum reset length covers synchronizer, reset registers, gates and
       the lane pipeline.
     - every testbench run from random and all-ones start states (sign-off
       gate-level simulation); ``test=reset_core``
   * - 4
     - The inlier test measured angle, not reprojection error: 40 degrees
       off axis a 3.0 px error passes a 2 px threshold.
     - The header carries the optical axis a, the record carries
       b' = b/(a.b), and the test is a.P > 0 and
       abs(P - (a.P) b')^2 <= tau^2 (a.P)^2.
     - ``make unit-score_lane`` (off-axis vectors); ``test=workload``
   * - 5
     - World points overflow for a camera away from the origin (X = 140 m).
     - World points and translation are in a per-frame local gravity frame
       placed near the camera.
     - scene generator (``model/scene.py``) and all testbench frames;
       format analysis in Reference model and error analysis
   * - 6
     - The sizing rule could drop to one lane and hide it.
     - The lane is designed to a 9,500-cell budget, and ``batch_cycles``
       counts cycles per two hypotheses, so one lane reads about 1,032.
     - ``test=workload`` (``FIGURE batch_cycles``); synthesis cell count in
       runs/
   * - 7
     - A 128-cycle solver interval starves the lanes at low inlier ratios.
     - At most 64 cycles a pair and an eight-entry queue.
     - ``make unit-solver`` (interval measured); ``test=workload``
       (low-inlier frame, batch_cycles <= 520); queue model in Reference
       model and error analysis
   * - 8
     - The throughput figure from frame times is biased by collect and
       refit.
     - Search-cycle and hypotheses-scored counters read over AXI, with the
       frame-time difference kept as a cross-check on a scene whose best
       hypothesis is found in the first batch.
     - ``test=workload``

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 9
     - A bearing component of +1.0 did not fit 13 bits at 2^-12.
     - b' at LSB 2^-11, saturated by the source.
     - scene generator saturation; model test ``test_round_trip``
   * - 10
     - 1 mm steps failed an exact match at 0.5 m and 1 px.
     - t at 0.25 mm; the smallest tau x depth is stated.
     - Reference model and error analysis (smallest tau x depth)
   * - 11
     - An algebraic refit residual weighted far points 40,000 times more.
     - Image-plane residual with one reciprocal per inlier and iteration.
     - ``make unit-refit``; Refit arithmetic accuracy figures
   * - 12
     - The partition's parity check had no output.
     - ``cnt_error``, the record's parity flag.
     - ``make unit-sawyer_score`` (bad words stored through the load bus)
   * - 13
     - Back-pressure on the inlier stream met the SRAM's one-cycle read.
     - Partitions stream one after another into a buffer that takes one a
       cycle, with no back-pressure.
     - ``make unit-sawyer_score``, ``make unit-refit``; ``test=errors``
       (over 512 inliers)
   * - 14
     - One-cycle ``clk`` events were lost at ``aclk`` and commands acted
       twice.
     - Counters in the ``clk`` domain read as levels, commands as toggles.
     - ``test=registers``, ``test=reset_axi``
   * - 15
     - Registered scan ports put ``scan_en`` on a chain.
     - ``clk`` and scan ports are not registered; the scan_mode force is
       applied after the partition's reset register.
     - partition RTL; scan shift simulation
   * - 16
     - With the ICG test enable at 1 the timer passes no edge, and the
       flow left shift paths unrepaired.
     - The flow's constraints leave ``scan_en`` free, and sign-off's
       ``shift`` mode holds it at 1.
     - sign-off timing in mode ``shift``
   * - 17
     - After a core reset mid-frame, the frame's tail was taken as a new
       frame.
     - The header is marked by ``match_first``, and after a core reset the
       input drops beats until the next header.
     - ``test=reset_core``
   * - 18
     - A parity error on the last beat lost the frame end.
     - ``match_last`` is honoured on every beat.
     - ``test=errors``
   * - 19
     - Register fields without range let a frame run for minutes.
     - Every field has a width and a meaning for 0.
     - ``test=registers``, ``test=search``
   * - 20
     - A best count of 0 or 1 left the best register unloaded and the refit
       singular.
     - The first batch loads the best; the refit is skipped below two
       inliers or at a zero pivot.
     - ``test=errors`` (zero inliers); ``make unit-refit``
   * - 21
     - The SRAM power was counted twice.
     - The macro figure is 3.5 mW less the Liberty power under the workload,
       kept out of the locked limits.
     - sign-off power and IR runs
   * - 22
     - The IR split gave margin to the level that needs little.
     - 0.8% in the partition, 2.2% at the top, bumps as points across each
       pad.
     - sign-off IR runs of both levels and the IR sum script
   * - 23
     - Budgets from the far copy fit setup but not hold at the near copies.
     - -max budgets from ``u_score0`` and ``u_score3``, -min from
       ``u_score1`` and ``u_score2``.
     - partition SDC derivation in Physical flow; flat timing at SS and FF

Second review
-------------

Each of these cases loses a record's pose, its confidence or a frame, so
all six count as serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A refined pose that ties the best count was thrown away, so on a
       clean scene the refit never took effect.
     - The refined pose is taken when its count is equal to or higher than
       the best count.
     - model test ``test_refined_tie``; ``test=search``
   * - R2
     - The sample count s in the stop threshold was undefined while the
       solver runs ahead of scoring; reading s as pairs drawn stopped the
       search after one pair.
     - s counts pairs whose last hypothesis has been scored; each queue
       entry carries a last-of-pair mark.
     - model test ``test_samples_count_pairs``; ``test=search``
   * - R3
     - A run of rejected pairs after a good pair ended the frame as "no
       hypothesis" and lost the best pose.
     - At the rejection limit the sampler stops, the running batch and the
       queued hypotheses are scored (a single one alone), and "no
       hypothesis" is given only when none was scored.
     - model test ``test_rejection_limit_keeps_best``; ``test=search``
   * - R4
     - A header that cuts an open frame did not hold off the input, and the
       header itself could be lost.
     - ``match_ready`` falls from the cutting header, which is kept with its
       ``match_last`` and opens its frame after the cut frame's record.
     - model test ``test_cut_frame``; ``test=errors``
   * - R5
     - A reset of one domain alone after an odd number of commands created a
       false command through the toggle crossing.
     - While either domain is in reset and for two cycles after, the
       ``clk`` side follows the toggle without acting.
     - ``test=reset_axi``, ``test=reset_core``
   * - R6
     - Header parity was undefined, and a corrupt header still led to a
       pose.
     - The header carries parity like a match.  After a header parity
       error the frame's beats are taken, no search runs, and the record
       has status "no hypothesis" with the parity and header flags.
     - model test ``test_header_parity``; ``test=errors``

Refit plan review
-----------------

The hand-written refit was planned in Refit arithmetic (Architecture) before
its RTL, and the plan was reviewed with only the specification and the plan
at hand.  Case F1 stands as a known limit.  Every other case changed the plan
or the unit testbench as stated, and every case is a vector of ``make
unit-refit`` or ``make unit-refit_lanes`` checked against the model bit for
bit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - F1
     - With the camera 20 m or more from the map origin, the B operands
       of the point stage exceed 24 bits and saturate, so the refit's
       updates are poorer than the float reference's.
     - Known limit in release 1.0.  The stated cause was wrong: the
       saturating operands were the lever arm G and the terms built from
       it, and the limit began near 10 m.  Release 1.1 removes it (next
       table).
     - ``camera_20m_0``, ``camera_20m_1``, ``camera_50m_0``,
       ``camera_50m_1`` (each checks that B saturates)
   * - F2
     - A zero pivot in the second iteration could return the pose of the
       first update.
     - The input pose is held for the whole refit and returned on any zero
       pivot.
     - ``pair_update``, ``pair_pivot_after_update``
   * - F3
     - With points near the vertical through the origin the theta diagonal
       is below 256, and the scaling shift amount would be negative.
     - The shift operation clamps the amount at 0, stated under Sequence.
     - ``shift_clamp`` (checks h00 < 256)
   * - F4
     - Accumulators that saturate at 48 bits give a sum that depends on the
       order of the inliers.
     - The accumulate stage adds in buffer order, so the result equals the
       model's for either order.
     - ``saturated_sums``, ``saturated_sums_reversed`` (checks that the two
       results differ)
   * - F5
     - The 513th inlier, or the inlier at index 511, could be mishandled at
       the bank boundary of the buffer.
     - Inlier i goes to word i mod 256 of SRAM i div 256, and inliers beyond
       512 only set ``truncated``.
     - ``buffer_512``, ``buffer_513``, ``index_511``
   * - F6
     - An inlier behind the camera (d <= 0) gives a negative reciprocal.
     - The divider returns k = 0 for d <= 0, and every term of that inlier is
       then exactly 0.
     - ``points_behind``
   * - F7
     - An iteration in which every inlier is left out has an all-zero matrix.
     - It ends on a zero pivot, and the input pose is returned.
     - ``all_behind``
   * - F8
     - One point repeated gives a singular matrix.
     - A pivot of 64 or less counts as zero and ends the refit.
     - ``repeated_point``
   * - F9
     - The pipeline and SOLVE share the wide multiply-add and the divider,
       and a late request of one phase could collide with the other.
     - SOLVE starts only after the pipeline has drained, and the next
       iteration waits until SOLVE and the update are idle.
     - ``make unit-refit`` assertions (no issue of either phase while the
       other runs, no unit issue outside a refit)
   * - F10
     - Negation before rounding differs from negation after it on ties, so
       a unit that negates the result would differ from the model.
     - Every multiply-add negates operand B before the product, so the tie
       rounds as in the model.
     - ``make unit-refit_lanes`` (tie vectors on all three multiply-adds)

Refit plan review of release 1.1
--------------------------------

Release 1.1 linearizes the refit's yaw about the camera and turns the
translation with the yaw in the pose update.  The changed plan (Refit
arithmetic and Specification, Refit) was reviewed before its RTL, with only
the specification, the plan and the reference model at hand, on normal
operation, limits, errors and skip rules, and widths and the cycle budget.
Every case changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A large yaw step far from the origin.  One Newton step leaves c and s
       of length 1 - 3/8 dtheta^4, but t was turned by a pure rotation, so
       after a step of 0.2 rad at 120 m the points near the camera lay
       137 mm from where the step put them.  From a start 0.3 rad off at
       120 m, three iterations ended 1.7e-3 rad from the truth.
     - t is multiplied by (c' + i s') / (c + i s), length included, with
       1 / (c^2 + s^2) from two Newton steps.  The same starts now end as
       close to the truth as the float refit.
     - ``make unit-refit`` (large first step at 120 m); Refit arithmetic,
       Accuracy (starts 0.05 to 0.3 rad off)
   * - R2
     - One point repeated eight times gives a matrix of rank 2, but with
       multipliers of 2^-16 the elimination left pivots up to 2^18.4, far
       above the floor of 64.  In 15 of 120 cases the refit returned a pose
       0.35 rad and up to 63 m from its start.  Release 1.0 had the same
       fault, which its case F8 did not find.
     - The floor is 2^20.  The smallest pivot of a scene of 100 inliers or
       more was above 2^26.
     - model self test (40 scenes, three points each, at 0 and 120 m);
       ``make unit-refit`` (repeated points)
   * - R3
     - The plan called the translation update independent of the rotation.
       A unit that wrote tx before forming uy would read the new tx, 4 mm
       off at 120 m and below one LSB near the origin, where the benches'
       scenes lay.
     - Every value of the update is formed from the old pose before any
       pose register is written, as stated under Sequence.
     - ``make unit-refit`` and ``test=thresholds`` (far frames, bit for
       bit at 20 to 120 m)
   * - R4
     - The update's operation count and the measured cycles were those of
       release 1.0.
     - Counted and measured again (Refit arithmetic, Cycles).
     - ``make unit-refit`` (cycle count)
   * - R5
     - The registers of the new update were missing from the planned size.
     - Added under Planned size.
     - top synthesis (Refit arithmetic, Planned size)
   * - R6
     - Accuracy over the whole map range was claimed without a measurement
       beyond 3 m from the origin.
     - Refit arithmetic, Accuracy gives the distances from 0 to 130 m and
       large start errors.
     - ``python3 model/refit.py --accuracy 100 7 --distance 4``

These cases were worked without a fault: the camera at 0 to 120 m with
three and seven iterations, start yaw errors of 0.05 to 0.3 rad at the
origin, a small step (0.006 rad) at 120 m against the exact turn, a zero
step, a yaw step above 0.5 rad (it acts as 0.5 rad), the ranges of sd and cd
against the 24-bit B operand, c and s against their 18-bit saturation, t at
the edge of its 20-bit field, Px and Py as B operands at the limits of the
world point and the translation, the register widths from the interval
ranges, the order of reads and writes in the SOLVE list, the skip rules for
one inlier and zero iterations, two-inlier scenes and points behind the
camera.  The return of the input pose on a zero pivot after an update was
read in the model, not run, and the review ended before its cases of a
repeated point at 131 m and of every point behind the camera.


Spare-cell plan review of release 1.2
-------------------------------------

Release 1.2 adds spare cells to both levels (Physical flow, Spare cells).
The plan was reviewed with only the specification and the plan at hand,
while the first builds with spares ran: the partition had been routed once
with them, and no sign-off had run.  The review
tried to break it on removal by later stages, the structure and
equivalence checks, scan and the clock tree, reach, ECO timing, the use of
a spare flip-flop, the choice of kinds, power and the ECO itself.  Its
delay and load figures are estimates from the libraries' tables with the
platform's wire values on small netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A later stage removes, resizes, buffers or moves a spare: repair
       after placement, the clock tree, repair after global and detailed
       routing, fill, or a step that removes cells whose outputs drive
       nothing.
     - Every spare and tie net is dont_touch from insertion, and every
       spare is FIRM after detailed placement.  Dead-logic removal runs at
       the floorplan, before the spares exist.
     - ``make spare-check`` on both routed layouts (31 cells a group, fixed,
       inputs on their tie nets)
   * - S2
     - The plan's delay of a spare gate at SS, about 20 ps, was about a
       third of the tables' figure: 58 ps with 25 um at its output and
       104 ps with 25 um on both sides.
     - The plan gives these figures and says that a fix on a near-critical
       path needs a nearer group, the spare buffers or new base layers.
     - ECO rehearsals of release 1.2 (slack of each rehearsal)
   * - S3
     - The spare check fails every database after an ECO, because a used
       spare leaves its tie net and drives a net.
     - The ECO writes the list of used spares, and the check exempts them
       (``--used``) and counts reach only to groups that are still full.
     - ``make spare-check-selftest`` (three cases with a used list); ECO
       rehearsals
   * - S4
     - The plan's rows' extent of the partition (48 um) disagreed with the
       specification's core of 58.8 um, so the far side could lie beyond
       the reach.
     - The table gives the rows' extent of each level from the layout.
     - ``make spare-check`` (worst point 20.9 um in the partition, 19.5 um
       in the spine)
   * - S5
     - A used spare flip-flop takes the leaf of the nearest register even
       where that leaf lies behind a clock gate of another enable, which
       would change the function.
     - The leaf comes from a register behind the same gate, or on the same
       ungated branch, as the registers that the new one joins, and on the
       same clock.
     - ECO rehearsals; the sign-off's ``equiv`` against the new synthesis
   * - S6
     - A used spare flip-flop adds pin and wire to a leaf of about 30
       sinks, an estimated 7 to 9 ps at SS and 3 to 4 ps at FF, as large as
       the hold uncertainty.
     - The ECO's timing covers the sign-off corners on the whole layout,
       so every path to and from the leaf's sinks.
     - ECO rehearsals (sign-off ``slack``)
   * - S7
     - Tied spare flip-flops are unclocked, and tied inputs and floating
       outputs could trip the structure check, while the synthesized
       netlist lacks the spare registers that the equivalence check pairs.
     - Nothing in the plan changed.  The spare flip-flops' clocks are
       constant, and their outputs drive nothing.
     - the sign-off's ``structure``, ``equiv`` and ``clocks`` at both levels
       (release run); ``make score-place-check``, which allows exactly the
       spare flip-flops' clock pins as unclocked
   * - S8
     - A spare flip-flop caught by the scan stitch, the tree builder or an
       own check that expects every flip-flop on a chain.
     - The chains are stitched before the spares exist, the spares' CLK
       pins are on tie nets, and the floorplan check leaves out instances
       named ``spare_*`` from its chain rules only.
     - ``make spare-check`` (no spare on a clock, scan or scan enable
       net); ``make score-check``; ``make top-scan``
   * - S9
     - The reach is measured in a straight line from a group's centre, and
       a spare needs a wire in and a wire out, so the routed wire can be
       two to three times the reach.
     - The plan states it and gives the delay for wires on both sides.
     - ECO rehearsals (routed length of the new nets)
   * - S10
     - An ECO that needs a tie cell moved or a constant one would change
       the base layers.
     - Inputs leave their tie net only, tie cells never move, a constant one
       comes from a spare inverter on a tie net, and every unused spare and
       tie net keeps dont_touch after the ECO.
     - the sign-off's ``frozen`` (base layers) on each ECO rehearsal
   * - S11
     - A partition ECO changes all four copies and must meet the port
       budgets set from the outer and inner copies, without wires on the
       top's M6 bands.
     - The partition's ECO keeps its routing layers and band blockages, and
       its new views are checked at the top.
     - partition ECO rehearsal, with the top's sign-off on the new views

These cases stay open or unmeasured.  A used spare flip-flop is off the
scan chains, so scan can neither set nor observe it, and the loss of fault
coverage was not measured, since the project has no pattern generator.
The groups hold no clock gate, latch or delay cell, so a change that needs
one needs new base layers, and flip-flops and XOR2 run out first on a
change that spans a bus.  The partition's chains already hold 944 and 945
flops, so stitching used spares in a later release lengthens the shift.
The review also found that a power analysis without a workload gives a
tie cell's output the default activity, which would charge the spares with
switching they never do.  The sign-off's power analysis takes its activity
from the testbench's workload, and it charges the spares with leakage alone
(53 nW in the partition, 106 nW at the top in the release run).

Area plan review of release 1.3
-------------------------------

Release 1.3 shares the refit's terms and wide multiply-adds with the
solver and adds clock gates for register enables at the top
(Specification, Area plan).  The plan was reviewed with only the
specification, the solver and refit arithmetic and the unit ports at hand.
The review ran while the RTL of the shared product path was being written,
not before it.  That RTL already handled A1 to A4 when the review came
back, and the other cases changed the documents, the breakdown (A9) and the
synthesis exception list (A11).  The review tried to break it on the changes
of phase that hand the units over, starved lanes at small N, the keep/stop
loop, operand and accumulator widths, the figures, and gating and scan.
Its cycle counts for a longer product latency are estimates from the step
table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - A1
     - A pair that waits at step 33 for untaken results (nearly every pair
       at N = 2,048 with a full queue) would lose the products of steps 30
       to 32 if the units' stages kept clocking, or strand the last ones if
       their gates followed only the issue.
     - The units' gates open with the solver's datapath enable (a pair in
       progress and not waiting), so the wait freezes the products in
       flight with the solver.
     - ``make unit-solver`` (results refused at random, 2,756 cycles held,
       no mismatch); the locked testbench's workload runs
   * - A2
     - Three stages in the units and the solver's own sum stage make four,
       which would move the results from cycle 58 to about 66 and break
       the initiation interval of 64 cycles.
     - The solver takes the units' partial products after their second
       stage and sums them in its own third stage, so a result leaves three
       steps after its issue.
     - ``make unit-solver`` (initiation interval 59 cycles); the locked
       testbench (517.4 cycles a batch)
   * - A3
     - Drawing starts in the load phase once 256 good matches have arrived,
       so an owner chosen by the frame phase would give the solver the
       refit's idle operands at N = 300.
     - The solver owns the units while a pair is in progress (``busy``),
       in any phase.
     - the locked testbench (``edges``, ``corners``, ``stop``,
       ``workload``)
   * - A4
     - The refit saturates B to 24 bits, so a solver operand of 2^23 or
       more (w at step 15) would be clipped.
     - The solver's b enters after the saturation and the negation, as 26
       bits, and the refit's own B is still saturated.
     - ``make unit-solver`` and ``make unit-refit`` (no case is chosen for
       w of 2^23 or more)
   * - A5
     - The point step's inlier period of 36 cycles is not derived from a
       latency: 34 operations fit only with a latency of 3 at most, and the
       figure of 132,800 cycles would be 136,430 at 4.
     - The step is not implemented in release 1.3.  The plan gives the
       period as at least 34 cycles plus the terms unit's latency.
     - open (step not implemented)
   * - A6
     - The terms multiply-add has no shift by 12 bits, which the point
       stage needs.
     - As A5.
     - open (step not implemented)
   * - A7
     - The solver's timing on the shared path is not shown: wider arrays,
       the refit's operand selection in front of them, and forwarding
       across two units of the spine.
     - The path was laid out and timed.
     - the sign-off's ``slack`` at the top (release run)
   * - A8
     - The plan's total of about 40,600 cells did not follow from its
       table (41,200).
     - The table now gives measured figures for the steps taken.
     - Specification, Area plan
   * - A9
     - The breakdown's rows did not add up to the top (48,956 against
       48,962).
     - The reset synchronizers have their row, and the breakdown fails
       unless the rows add up and equal the flat synthesis.
     - ``make top-breakdown`` (seen to fail on release 1.2's report
       against release 1.3's netlist)
   * - A10
     - The wide multiply-add was given as 37 x 24 in one place and 48 x 24
       in another.
     - The breakdown gives it by its RTL width, A of 48 bits.
     - Specification, Sizes
   * - A11
     - Synthesized clock gates could gate the valid and handshake
       registers at the ports, which the specification keeps on ungated
       clocks.
     - No gate is added in the match input, the pose output, the register
       file or the partition port registers.
     - the synthesis exception list in the top's flow (no gated register
       in those units in release 1.3's synthesis)
   * - A12
     - The shared units' gate enable left out the synchronized reset and
       the test enable.
     - They keep their ``sawyer_clock_gate``, which is held open in reset
       and takes ``scan_en``.
     - ``make xcheck``; ``make top-scan``
   * - A13
     - The solver's addend, rounding amount and shift must still travel
       two stages to meet the products, which the saving must count.
     - They stay in the solver's sum stage and are counted in its 842
       cells.
     - ``make top-breakdown``

The review left three points that the documents did not settle, and all
three hold in the design.  An abort during the refit cannot hand the units
back early, because frames never overlap, and the spine testbench fails
on any overlap of the two owners.  The clock gates that synthesis adds take
``scan_en`` as their test enable, which the top's floorplan hook sets and
``make top-scan`` covers.  The step 6 pre-adders (A - G and A + G) stay in
the solver's operand selection.

Points on release 1.3's records
-------------------------------

These points were raised against the records of release 1.3 and are
answered by release 1.4.  Each row names the run or check that fails on
the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Finding
     - Fix
     - Covered by
   * - E1
     - ``PAIRS_REJECTED`` depends on how far the solver has run ahead when
       the search stops, so the model cannot give it.
     - It counts the rejections ahead of a frame's first hypothesis
       (Interface, Registers); the count up to the last pair that reached
       the tally needs a run count with each of the eight queue entries,
       more state than the spares hold.
     - every testbench run (8 of 10 fail on release 1.3's RTL)
   * - E2
     - Whether a header with bad parity counts in ``PARITY_ERRORS`` was
       left open, so the testbench did not judge it.
     - It counts, once, when accepted; the RTL already did.
     - ``test=errors`` (a copy of the input that does not count the
       header fails)
   * - E3
     - A used spare flip-flop stays off the scan chains.
     - The ECO stitches it into the nearest link of a chain on its clock.
     - ``make top-scan-eco``; ``make scan-coverage`` (fails with the
       flip-flop off the chains)
   * - E4
     - The spare check's reach rule fails every layout after an ECO.
     - A rule for a changed layout: a group's worth of each kind free
       within 55 um, and the used spares read from the layout.
     - ``make spare-check-eco``; ``make spare-check-selftest``
   * - E5
     - A partition change cannot be signed off at the top, because the top
       variant reused the base's DEF.
     - The top runs its own ECO stage against the partition's new views.
     - the top rehearsal of ``score_error_abort`` (ECO rehearsals)
   * - E6
     - The release run's top GDS and the repeat's differ in their hashes,
       and where was not read.
     - The rebuilt GDS with its dates set to 2026-12-24 22:14:59 gives
       release 1.3's hash.
     - ``make base-check`` (fails with another netlist or date)
   * - E7
     - The ownership check of the shared multiply-adds runs only in the
       spine's unit bench.
     - An assertion in the refit, armed by the first edge with the reset
       low.
     - every testbench run of the RTL (fires with the ownership forced)
   * - E8
     - The frame time with seven refit iterations is derived, not
       measured.
     - A run that times that frame.
     - ``test=frame_time`` (fails with a bound of 131,000)

Points on release 1.4's records
-------------------------------

These points were raised against the records of release 1.4 when the engine
was taken to 909 ps, and are answered by release 1.5 (Physical flow, The
1.1 GHz grade).  Each row names the run or check that fails on the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Finding
     - Fix
     - Covered by
   * - F1
     - The reset bound of one period counted from the mean clock arrival
       plus the 500 ps budget, so it bounded the clock tree's insertion
       delay rather than the 16 ps path: -72.2 ps at 909 ps.
     - Two ``clk`` periods, the synchronizers' depth.
     - the sign-off's ``slack`` and ``constrained`` at the top
   * - F2
     - The copies' scan budgets counted 250 ps of the top's wiring, which
       measures 153 to 187 ps; the copies' scan inputs had a ``-min`` of 0
       and held hold buffers that the top's wiring makes needless.
     - 700 ps in and 680 ps out in func mode, and a ``-min`` of 20 ps in
       both modes, below the 25.1 ps measured at FF.
     - the partition's sign-off ``slack`` (shift hold failed by 6.3 ps at
       FF with the minimum in func mode alone)
   * - F3
     - Every flop is a scan flop after the floorplan, and every scan flop
       was barred from repair, so no launch or capture could be sized or
       change threshold.
     - Only the negative-edge scan flops stay barred.
     - the flow's and the sign-off's ``slack`` at both levels
   * - F4
     - The tree balanced each copy's clock pin by the latest register of
       its view, so the copies' registers ran about 45 ps ahead of the
       spine's, and the flat mean with them.
     - Buffers before each copy's clock pin bring its register mean to
       the spine's.
     - ``make flat-timing-SS`` (outputs missed by 11.1 ps without them)
   * - F5
     - HEAD still built release 1.3's layout and signed off release 1.4's
       ECO of it.
     - HEAD builds both levels from its RTL; release 1.4 is rebuilt and
       checked by its own commit's ``make signoff`` (``make release-1-4``).
     - ``make signoff``; ``make release-1-4``

Points on release 1.5's power
-----------------------------

These points were raised against release 1.5 when its power was measured
under the workload, and are answered by release 1.6 (Physical flow, Power
at 909 ps).  Each row names the run or check that fails on the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Finding
     - Fix
     - Covered by
   * - G1
     - Every SRAM was clocked on every cycle, and its clock pin costs
       2.96 mW at 909 ps whatever ``ce`` is, while the enables are high on
       0.6 to 8.3% of the workload's cycles.
     - A clock gate in the SRAM wrapper, enabled by ``ce``.
     - the extra bench ``sram_clock_tb`` in the sign-off and
       ``make sram-clock`` (a gate forced open fails both:
       ``make sram-clock-selftest``); ``make rtl-compare`` for the outputs
   * - G2
     - While the chains shift, the SRAMs were clocked with whatever ``ce``
       the shifting registers gave, so a pattern could write them.
     - The gate is closed while ``scan_en`` is high.
     - ``make sram-gates``, which requires each SRAM gate's test enable
       to be tied low in both final layouts (see H3); the shift itself is
       not run, since the testbench holds ``scan_en`` at 0 and the shift
       mode's timing takes the gate as closed by case analysis
   * - G3
     - The sign-off's addition of 0.77 mW to each SRAM assumed an SRAM that
       draws 3.09 mW; behind its gate the least-loaded SRAM draws 0.148 mW,
       so the IR analysis would count it far below 3.85 mW.
     - The addition rises to 3.47 mW in the partition and 3.71 mW at the
       top, from the power studies.
     - the sign-off's ``ir`` with the configurations' ``macro_mw``;
       Integration notes, Power
   * - G4
     - The top's ``VSS`` drop was twice its ``VDD`` drop (0.65% against
       0.34%), unexplained.
     - Explained, not changed: the ``VSS`` M5 strap east of the refit SRAMs
       stops 0.072 um short of the rails there, so 339 rail-to-strap via
       stacks are missing (Integration notes, Power).
     - ``scripts/ir_hotspot.py`` (its strap table lists the short strap)
   * - G5
     - A power study of the top took no partition power from a partition
       run of ``--only power``, so its copies counted zero.
     - The top's study charges each copy with the partition's study
       figure through a generated file.
     - ``make power-study`` (its summary fails on a missing or failed run)
   * - G6
     - The partition's mutation run of the release left a gate held open
       in bank 0 as a survivor, since the SRAM clock bench ran only in the
       top's configuration.
     - The partition's configuration runs the same bench (after the
       release run).
     - the partition's sign-off ``mutants``: the mutant is caught by
       ``sram_clock_tb`` (``test=registers``)

Points on release 1.6
---------------------

These points were raised against release 1.6 (``2ff68a1``).  H1 and H2 lost
or changed the record of ordinary frames.  Each row names the run or check
that fails on the fault, and each was seen to fail on release 1.6's RTL or
layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 20

   * - No.
     - Finding
     - Fix
     - Covered by
   * - H1
     - At a stop the batch control went on loading lanes: its HYP0 or
       HYP1 met the collect's HYP0 in the cycle after the decision, the
       port registers ORed the two beats, and the refit ran on the inliers
       of a queued hypothesis or of the OR of two poses.
     - A stop ends the lane loading in its own cycle (``can_load`` waits
       for no stop, ``load_step`` returns to 0), so only the collect
       drives the load bus after a stop.
     - ``make unit-spine_frames``: the recorded frame and its variants
       against the model, and a monitor that fails on any cycle with two
       load-bus sources
   * - H2
     - A draw that starts in the load compared its rejection run with the
       previous frame's batch limit, which was loaded only at the end of
       the input.
     - The limit is loaded with the other settings when the header opens
       the frame.
     - ``make unit-spine_frames``: frames at batch limits 0 then 64, and
       64 then 1, with an early draw, records and ``PAIRS_REJECTED``
   * - H3
     - The top's floorplan hook moved the test enable of every tied clock
       gate to ``scan_en``, the SRAM wrappers' gates included, so the
       sample memory and both refit SRAMs were clocked and written in
       shift.
     - The hook moves only the gates that synthesis inferred and stops on
       one that clocks a macro.
     - ``make sram-gates`` (fails on all three SRAMs of the top placed by
       release 1.6's flow)
   * - H4
     - The flat timing failed a run only on setup at SS and hold at FF, so
       a hold miss across a partition boundary at SS passed.
     - Any negative setup or hold slack fails, at both corners and in both
       modes.
     - ``make flat-timing-selftest`` (a hold miss at SS and a setup miss at
       FF must each fail the check)
