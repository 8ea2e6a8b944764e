Testbench
=========

The top-level testbench ``sawyer_tb`` (``tb/sawyer_tb.sv``) checks
``sawyer_ransac`` through its ports alone.  It sends the frames of the test
cases (Test cases, ``tests/cases``), writes each frame's settings over
AXI4-Lite before its header and compares every pose record bit for bit with
the record of the reference model.  It also reads the counters over AXI and
checks them against the model.  It is built by Verilator with ``--binary
--timing`` and run from the project root, once for each run in the table
below, with ``+period_ns=`` giving the ``clk`` period (0.909 for 1.1 GHz).  A run
passes when its last line is ``BENCH PASS``.  Before that line it prints a
summary of the records checked and the mismatches of each kind.

Clocks and sampling
-------------------

``clk`` has the period from ``+period_ns``.  ``aclk`` toggles on every rising
edge of ``clk``, so it runs at half the frequency and rises with every
second rising edge of ``clk``.  Inputs change on the falling edge of
``clk``, and outputs are sampled a quarter period later.  Neither then
meets an edge of either clock, which keeps the bench free of races on RTL
and on zero-delay netlists.  A transfer is counted when both valid and
ready are seen high at the sample point before the rising edge.

Every run starts with both resets asserted from time 0.  No output is
judged before a reset has had four cycles of its clock to act.  The design
may therefore start from any state, including the random and all-ones
starts of gate-level simulation.  A watchdog ends a run after 3,000,000
``clk`` cycles, and a frame whose record has not arrived in time ends the
run as a held match input.

Stimulus
--------

A match source sends the beats of a frame in order and holds valid and data
until each beat is taken.  Random gaps of 1 to 4 cycles (1 to 12 for the stop
folder) can be placed between beats.  The pose sink drives ``pose_ready``
always high, at random, or low.  An AXI4-Lite master on ``aclk`` sends
address and data together or apart with chosen delays and takes every
response at once.  It shares the register reset, so it drops its valids
when ``aresetn`` is asserted.

Some frames are changed in ways whose record follows from the interface:

============================ ============================================
Change                       Expected record
============================ ============================================
``match_last`` removed, the  model record with ``cut`` set
next header follows
a beat with bad parity after model record with ``parity`` set, and
the header                   ``PARITY_ERRORS`` one higher
``match_last`` moved to an   model record with ``parity`` set, and
added beat with bad parity   ``PARITY_ERRORS`` one higher
============================ ============================================

Checks in every run
-------------------

================================ ===============================================
Check                            Rule
================================ ===============================================
pose record                      equal to the model's record, in frame order;
                                 a record without a frame fails
pose stream                      valid and data held until accepted
``match_ready`` after the end    low from the cycle after the beat with
                                 ``match_last``, or after a header that cuts
                                 a frame, until the frame's record is accepted
``match_ready`` after the record high in the cycle after the record is
                                 accepted (four cycles when a kept header
                                 opens its frame)
core reset                       ``match_ready`` and ``pose_valid`` low from
                                 the fifth cycle of the reset on
register reset                   every AXI ready and valid low from the fifth
                                 ``aclk`` cycle of the reset on
read latency                     ``axi_rvalid`` in the cycle after the read
                                 address is accepted
counters                         after each frame ``HYPS_SCORED``,
                                 ``PAIRS_REJECTED`` and ``FRAMES`` equal the
                                 model's sums since the last clear, and
                                 ``PARITY_ERRORS`` the headers and match beats
                                 with bad parity sent inside frames, also in
                                 frames whose header failed
``STATUS``                       after each record: not busy, phase idle,
                                 last status and frame number of the record
                                 received
================================ ===============================================

A counter that disagrees is reported once, and its expected sum then
restarts from the value read.  The sums grow when a record is accepted, by
the frame's figures in ``counters.hex`` (Test cases) and one for every bad
beat that the testbench added.  The counters are read only when no frame is
open, so a header that cuts a frame has counted by then.  The testbench
fails at load when a frame's ``PARITY_ERRORS`` figure differs from the bad
beats of its own file.  The counters are cleared by a core reset, so a frame
abandoned by one is not judged.

The refit holds an assertion that the solver never owns the shared
multiply-adds (``shared``) while the refit runs.  It is armed by the first
clock edge that finds the refit's reset low, because the state before that
is arbitrary, and it fails every run in which it fires.  It is left out of
synthesis, and a netlist has no such module, so it acts wherever the refit
is simulated as RTL, including the partition's gate-level runs.

Runs
----

=========================== ================================================
Plusargs                    Frames and checks
=========================== ================================================
``+test=workload``          the four workload frames at N = 2,048, back to
                            back with no gaps and ``pose_ready`` high; the
                            throughput figure and its cross-check
``+test=frame_time``        the workload frame with seven refit iterations,
                            alone; its frame time
``+test=edges``             N = 0, 1, 2, 3, 255, 256, 257, 2,048, 2,047
                            (sent after 2,048) and 2,100; random gaps,
                            random ``pose_ready`` and setting writes during
                            every other frame
``+test=errors``            the errors folder (match, last-beat and header
                            parity, cut frames, a cut header alone,
                            parallel bearings, all pairs screened, outliers
                            only, over 512 inliers, zero seed) with setting
                            writes during every frame; each frame again cut
                            by the next header, with and without added bad
                            beats; N = 0 to 3 with added bad beats
``+test=search``            the search folder (rejection limit, single
                            batch, refit taken on a tie, above and below,
                            refit off, seven iterations, confidence 0 and
                            high, low ratio), then the corners folder (odd
                            batch length, points behind the camera) and the
                            boundary folder (matches on the depth edge of
                            the inlier test), with gaps, random
                            ``pose_ready`` and setting writes during frames
``+test=thresholds``        the screen folder (pairs from 4 below to 1 above
                            PAIR_DISTANCE^2), the limits folder (tx and
                            ty clipped by the refit at -2^19 and 2^19 - 1)
                            and the far folder (camera 20 to 120 m from the
                            map origin) with gaps, random ``pose_ready`` and
                            setting writes during every other frame, then the stop
                            folder (best count
                            between T(s + 256) and T(s) at batches 2 and 4)
                            with a gap before every beat
``+test=stress +seed=N``    20 frames of up to 200 matches from edges, errors
                            and search in random order, sent back to back
                            with the next settings written while the
                            previous frame runs; random cuts, bad beats,
                            setting writes, gaps and back-pressure
``+test=reset_core``        core reset in search, collect, refit and output,
                            with the next header offered in the first cycle after;
                            an AXI write and read offered in the first cycle after;
                            a core reset from each ``clk`` cycle of an AXI
                            write and of a read; a core reset after an odd
                            number of clears; a core reset in load, with the
                            tail of the frame sent after it
``+test=reset_axi``         register reset in load, search, collect and
                            output of a running frame, with a write and a
                            read in the first cycle after; a register reset
                            from each ``clk`` cycle of an AXI write and of a
                            read; a register reset after an odd number of
                            clears
``+test=reset_both``        both resets at their minimum lengths from the
                            start state, then a full frame; both in search,
                            released together and in either order; both
                            from each ``clk`` cycle of an AXI write and of a
                            read; each alone at its minimum
``+test=registers``         reset values, fields and unused bits, byte
                            enables, writes to read-only registers,
                            unmapped and unaligned addresses, address and
                            data apart in either order, a read and a write
                            of one register in the same cycle, and the
                            clear command
=========================== ================================================

The resets are held for their minimum lengths (16 ``clk`` cycles for
``rst_n``, 8 ``aclk`` cycles for ``aresetn``) except where a longer one is
named.  After a core reset the counters must read 0, the settings must keep
their values, the abandoned frame must give no record, and the next whole
frame must give its model record.  After a register reset the settings must
read their reset values, the counters must keep their sums, and a running
frame must give its record with the settings it sampled.  In the sweeps the
reset is asserted 2 to 13 falling ``clk`` edges after the transfer starts,
which covers both ``clk`` phases of every ``aclk`` cycle of a write and of
a read.

The clear command crosses to ``clk`` as a toggle.  For the reset tests the
number of ``COMMAND`` writes is first made odd, so that a side which loses
the toggle level in its reset would see a clear that nobody wrote.  After a
register reset alone the counters must keep their sums.  After a core reset
alone the next header and a beat with bad parity are sent in the first
cycles after the reset, and the counters must then hold that frame's counts.
A clear acted on within the first two cycles after the core reset cannot be
told from the reset's own clear at the ports.

Throughput figure
-----------------

The workload run clears the counters with ``COMMAND`` and reads
``SEARCH_CYCLES`` and ``HYPS_SCORED`` after every frame.  It prints

.. code-block:: text

   FIGURE batch_cycles <SEARCH_CYCLES / (HYPS_SCORED / 2)>

over the four frames, and fails above 520.  The same quotient must also be
at most 520 for the low-inlier frame, the frame with the lowest count of
those whose status is "confidence not met".  As a cross-check, the two
frames that differ only in ``BATCH_LIMIT`` (8 and 16) are timed from the
cycle their header is accepted to the cycle their record is accepted.  Their
best pose is found in the first batch, so collect and refit are alike, and
the difference in time over the difference in batches must lie within 3% of
the figure.

Frame time
----------

The fifth workload frame is the clean frame of 16 batches with
``REFIT_ITERS`` 7, whose refit runs all seven iterations over 512 buffered
inliers.  The workload run leaves it out, and the run ``+test=frame_time``
sends it alone after a reset and prints

.. code-block:: text

   frame time: workload frame 4, N 2048, REFIT_ITERS 7, <cycles> cycles from header to record

with the ``clk`` cycles from the cycle its header is accepted to the cycle
its record is accepted.  The run fails above 132,000 cycles.  The bound is
the same frame with three iterations (63,726 cycles) plus four iterations
over 512 inliers (16,910 cycles each, Refit, Cycles), 131,366 cycles,
rounded up.  The RTL takes 131,362 cycles.

Review findings
---------------

=== ===================================== =========================================
No. Finding                               Test that fails on the fault
=== ===================================== =========================================
1   a frame without a pose holds the      ``test=edges`` (N = 1, N = 2),
    match input                           ``test=errors`` (parallel bearings, all
                                          screened, zero seed), ``test=search``
                                          (rejection limit first): the record is
                                          awaited with a watchdog and
                                          ``match_ready`` must return
2   stale words                           ``test=edges``: N = 2,047 right after
                                          N = 2,048 with other data must give the
                                          model's record
3   registers behind clock gates reset    ``test=reset_both``: both resets at
                                          their minimum lengths from the start
                                          state, then a full frame; every run
                                          from the random and all-ones starts of
                                          gate-level simulation
4   reprojection-error inlier test        every record: the model scenes hold
                                          off-axis points, and counts and poses
                                          are compared bit for bit
5   local frame range                     every record: the frames are the
                                          model's scenes in a local frame
6   two lanes                             ``test=workload``: ``batch_cycles``
                                          near 516, not 1,032, and at most 520
7   solver keeps the lanes fed            ``test=workload``: at most 520 cycles
                                          a batch on the low-inlier frame
8   figure from counters                  ``test=workload``: ``batch_cycles``
                                          from ``SEARCH_CYCLES`` and
                                          ``HYPS_SCORED``, cross-checked by
                                          frame time
=== ===================================== =========================================

Mutants
-------

Top level
~~~~~~~~~

Two faults of the mutation run are seen only by the corners frames, which
fail ``test=search`` on each of them.

=================== ======================= ===================================
Signal              Fault                   Test that fails on it
=================== ======================= ===================================
``loaded_single``   inverted in every cycle "odd batch length": R = 65, so a
                    of ``batch_ctl``        loaded batch waits an odd number
                    without a load          of cycles for its start and leaves
                                            as a single batch.
                                            ``HYPS_SCORED`` reads fewer than
                                            the model's 12.
``ahead_8``         stuck at 1 in lane 0 of "behind the camera": sixteen
                    partition 3             points (ranks 256 to 271, never
                                            sampled) lie 0.5 m to 4.25 m
                                            behind the camera with a zero
                                            bearing.  Their error is P itself,
                                            under 8.2 m, and the bound is
                                            saturated when d is read as 24
                                            bits without sign, so only the
                                            sign of d keeps them out.  The
                                            record count and ``HYPS_SCORED``
                                            differ from the model.
=================== ======================= ===================================

A fault in the stop rule is seen only by the stop frames, which fail
``test=thresholds`` on it.  Below N = 256 the draw starts with the search and
T(S + 1) and T(S + 2) are always ready when a batch starts, so a batch entry
never computes T(s) from its own s.  From N = 256 on, a load slower than the
solver fills the hypothesis queue before the search begins, and the first
batches start R + 4 cycles apart (79 to 89 cycles for the stop frames),
sooner than the two look-ahead thresholds take.  A batch with two marks then
has T(s) computed from its own s.

=================== ======================= ===================================
Signal              Fault                   Test that fails on it
=================== ======================= ===================================
``samples`` of      bit 8 of S stuck at 1   "N = 300" and "N = 340": batch 2
batch entry 1       in its adder            has its own computation at s = 3,
                                            which reads T(259) instead of
                                            T(3).  The best count already
                                            meets T(259), so the search stops
                                            at batch 2, and the record count
                                            and ``HYPS_SCORED`` differ from
                                            the model.
=================== ======================= ===================================

The screen frames place one pair (N = 2) from 4 below to 1 above
PAIR_DISTANCE^2, with the column or row difference odd or 2 mod 4, so that bit 2
of its square is clear or set.  Bit 2 of either square stuck at 1 or at 0 where
the square is loaded fails ``test=thresholds`` (checked on a copy of the RTL).

The solver rejects every pose with a translation component of 2^19 or more in
magnitude, so only the refit can take the translation to the edge of its 20-bit
field.  The limits frames place the true tx 12.7 LSB below -2^19 and the true
ty 11.3 LSB above 2^19 - 1 (0.25 mm LSB).  The refit clips that component in
each of its three iterations, where the sums before saturation are tx =
-524,316, -524,311 and -524,311 and ty = 524,292 in all three, and the
record holds it at the edge.  The generator stops when a limits frame does
not clip in every iteration.  With a translation update without its
saturation, which keeps the low 20 bits of t + dt, the model takes tx to
+524,260 and ty to -524,284 in the first iteration.  The second iteration
then stops at a pivot below its floor, and the record keeps the unrefined
pose with 33 inliers instead of 40 and 43.  With the 20-bit saturation of
the update's tx and ty steps removed from a copy of the RTL,
``test=thresholds`` fails on both limits frames, each ending unrefined with
33 inliers as the model predicts, and on nothing else.

The far frames place the camera 20, 40, 80 and 120 m from the map origin in
a horizontal direction, with points 0.5 to 100 m in front of it, inside the
18-bit world-point range, and REFIT_ITERS 3 or 7.  Each frame ends with status
found and a refined pose, which the model places closer to the truth than the
search's best in both yaw and translation.  They check the refit's lever arm
about the camera and the turn of the translation with the yaw (Specification,
Refit).  Release 1.0's refit, whose lever arm was taken about the map origin,
gives other records on all six frames, and on five of them keeps the unrefined
pose.

The faults below cannot be seen at the ports.  The mutation run of release
1.1 caught 27 of its 30 drawn faults and 19 of 20 in control logic (one of
them by a hang), and its four survivors are ``stage_scored``, the SRAM
``ce`` (which the own SRAM enable check catches), ``command_toggle`` and
the SOLVE unit's ``busy``.  The run of release 1.3, with the locked
testbench, caught as many and left the same four, and so did the run of
release 1.4 (``1c450a9``), drawn again on the changed RTL and testbench
(27 of 30 and 19 of 20).  They stay here rather
than in ``tb/pending``, because the mutation check passes and the sign-off
refuses a pending row under which nothing fails.  The other rows are
survivors of earlier draws, kept with their reasons.

=================== ======================= ===================================
Signal              Fault                   Reason
=================== ======================= ===================================
``stage_scored``    bit 12 stuck at 1 in    The mark masks slots at or above
                    partition 0             the own count.  Partition 0 holds
                                            n0 = ceil(N / 4) = R matches, so
                                            none of its batch or stream slots
                                            is masked, and a frame with N < 2
                                            runs neither.  The same fault in
                                            all four partitions fails
                                            ``test=edges`` (N = 255, 257 and
                                            2,047).
SRAM ``ce``         held high for bank 0 in The bank is then also read in idle
                    partition 2             cycles.  The write enable is
                                            unchanged, and the word and record
                                            registers take the bank's data
                                            only in the cycle after their own
                                            read of it, so only the power
                                            changes.  The SRAM enable rule
                                            check fails on it in every run.
``command_toggle``  kept through the        The clear is taken from the edges
                    register reset          of the toggle, and its level is in
                                            no register.  The edge made by the
                                            reset itself falls while the clear
                                            is masked for the reset, so the
                                            counters see the same clears with
                                            the fault as without it.
``column_square``   bit 2 stuck at 1 in the The compare reads the square only
                    cycles without a load   in the cycle after it is loaded,
                                            so the held value is never used.
``saturation`` of   the case match of S1    Drawn in release 1.0, whose
the pose update     inverted (release 1.0)  update had other steps.
                                            S1 then takes the 18-bit
                                            saturation and C and S lose it.
                                            TX, TY and TZ keep their 20 bits,
                                            because their match takes
                                            priority.  The pose from the
                                            solver lies on the unit circle
                                            (2^16) and the angle step is at
                                            most 0.5 rad, so s1 stays below
                                            1.5 * 2^16, and C and S before
                                            saturation at most 2^16.  Neither
                                            limit of 2^17 - 1 is reached.
``busy`` of SOLVE   the update's share      The refit starts its next
                    stuck at 0              iteration only after SOLVE's
                                            ``done``, which is registered from
                                            the update's own registered
                                            ``done``, and the update leaves
                                            its running state in the cycle
                                            that sets it.  The update is
                                            therefore never running when the
                                            refit reads ``busy``, and the term
                                            only guards the order.
``entry_valid``     of the tally, kept set  There is one rescore a frame, the
                    after the rescore       last use of the tally, and the
                    result                  next frame start clears both
                                            entries before any search.
                                            Repeated rescore results come
                                            after the frame control has taken
                                            the first.
=================== ======================= ===================================

Scoring partition
~~~~~~~~~~~~~~~~~

The partition's mutation run judges each fault at the top's ports.  Two
faults in the depth of lane 1 are seen by the
boundary frame "lane 1 best, axis near y", which fails ``test=search`` on
each of them.  The frame has a single batch (``CONFIDENCE`` 0) with the
refit off, so its record gives the lane-1 count of hypothesis B.  The axis
lies 16 degrees from the y axis, so a_y P_y is the main term of d.  The
64 matches from rank 256 on are never sampled, and each is an inlier of B
at its depth d and an outlier at d - 1 and at d + 1.

=================== ======================= ===================================
Signal              Fault                   Test that fails on it
=================== ======================= ===================================
``axis_y_low_3``    bit 14 stuck at 0 in    d is one LSB low whenever the bit
                    lane 1                  is set, and the record count reads
                                            190 instead of 201.
``axis_y_high_3``   bit 3 stuck at 1 in     d is two LSB high whenever the bit
                    lane 1                  is clear, and the record count
                                            reads 188 instead of 201.
=================== ======================= ===================================

The eight other faults cannot be seen at the ports.  Each was also
applied by hand to ``u_score0`` alone, and the stop fault to all four
partitions as well, and every run passed.

=================== ======================= ===================================
Signal              Fault                   Reason
=================== ======================= ===================================
``bearing_z_low_5`` bit 2 inverted in lane  This partial product enters e_z
                    1                       only through floor(d b_z / 2^11),
                                            and the high partial product is
                                            added 12 bits up.  Inverting bit 2
                                            adds or removes 4 and leaves every
                                            other bit, so bits 11 and up of
                                            d b_z, and with them every
                                            verdict, are unchanged.
``cnt_lane0``       bit 3 cleared in the    The spine registers the counts in
                    cycles without          every cycle, and the tally takes
                    ``count_done``          them only in the cycle in which
                                            all four ``cnt_valid`` are high.
                                            That cycle holds the value loaded
                                            with ``cnt_valid``, and the bit is
                                            cleared only from the next one.
``stop``            stuck at 0, so the      The partition goes on with the
                    partition never aborts  batch in flight until it ends or
                                            ``ctl_collect`` restarts the issue
                                            from slot 0.  The stop has already
                                            cleared the tally's entries, so
                                            counts reported after it are not
                                            taken, and the inlier stream is
                                            the same as before.  Only the SRAM
                                            activity changes.
``fetch_pending``   reset lost              The register follows
                                            ``fetch_enable``, which the reset
                                            clears, so it is low from the
                                            second cycle of the reset on.  The
                                            record register behind its gate is
                                            clocked during the reset in either
                                            case, and ``inl_data`` is used only
                                            with ``inl_valid``.
count gate of       ``reset_active`` stuck  The own count and R then keep
``load_port``       at 0                    their values through a core reset.
                                            They are read only when a batch or
                                            the collect starts, and every frame
                                            sends its COUNT beats before its
                                            search.
beat gate of        ``reset_active``        The gate then opens in every cycle
``load_port``       inverted                outside the reset and, during the
                                            reset, only with ``load_valid``.
                                            The beat registers hold data that
                                            is decoded only with
                                            ``beat_valid``, and the settings
                                            and hypotheses taken from them in
                                            the reset are loaded again before
                                            they are used.
``cnt_error``       cleared in every cycle  The flag is never set in the
                                            design either.  A match beat is
                                            stored only after it has passed
                                            the same parity check at the
                                            input, slots at or above the own
                                            count are masked, and every slot
                                            below it was written in the same
                                            frame, so no port can make a word
                                            in the match memory fail parity.
``tally_use``       the parity term stuck   A word with bad parity would
                    at 1 in lane 1          count in lane 1.  For the reason
                                            above no such word is read.
=================== ======================= ===================================

SRAM enable rule
----------------

The enable rule of the eleven SRAMs (Specification, Memories) cannot be seen
at the ports, so the testbench probes ``ce`` and ``we`` of every
``sawyer_sram`` instance hierarchically.  This check is the only place where
the testbench reaches inside ``dut``.  It is compiled only with the macro
``SRAM_PROBES`` defined, because the sign-off command's bench must not reach
inside the design and its gate-level runs have no such instances.

The check is run as an own check:

.. code-block:: text

   make sram-enable

The target builds the testbench with ``SRAM_PROBES`` on the RTL of
``designs/sawyer_ransac.json`` and the models of ``tb/models``, and runs it
once for each entry of the bench's plusargs there, with the period of the
first clock added as the sign-off command adds it.  Every run then also
prints a line ``memories <test>: F frames judged, M count mismatches``, and
fails on any mismatch or idle enable.  A run passes only when that line is
printed and the last line of its log is ``BENCH PASS``, because the
simulator's exit status does not change on a mismatch.  The target fails
when any run fails and names those runs.  The logs are written to
``build/checks/sram_enable``.  The ten runs take about 10 s with
``SIM_THREADS=4``, and CI runs the target as ``ci-sram-enable``.

The accesses that count follow from the frame sequence and the model, not
from the enables of the RTL.  From the cycle in which a record is offered
until it is accepted, and while no frame is in progress, no SRAM may be
enabled.  For every record accepted, each SRAM's enabled cycles since the
previous record, split into writes (``we`` high) and reads, must be:

================= =========================== ====================================
SRAM              Writes                      Reads
================= =========================== ====================================
sample memory     min(N, 256)                 0 when N < 2, otherwise not counted
refit buffer 0    min(B, 256)                 P x writes
refit buffer 1    B - min(B, 256)             P x writes
partition p,      W = slots k < n_p with      from (S + 1 + r) W + I to
SRAM b            k mod 2 = b                 (S + 2 + r) W + I
================= =========================== ====================================

N is the number of good matches (0 for a header with bad parity), B the
buffered inliers, P the refit's passes over its buffer (up to the one that
met a zero pivot), S the batches of the search, r 1 when the refit ran and
its pose was rescored, and I the inliers collected from that SRAM.  The
collect counts as one pass over the slots (1 in the bounds, 0 when no
hypothesis was scored).  The upper bound allows for the batch in flight when
the search stops, which may have read part of its slots.  B, P, S, r, the
collect and I come from ``memories.hex`` (Test cases).  The counts are cleared
by a core reset, so a frame abandoned by one is not judged.  The reads of the
sample memory are not counted, because drawing runs ahead of the solver and
is repeated after a hold.

The sign-off command's mutation run cannot see a fault of this rule, because
its benches see only the ports.  With ``ce`` of SRAM 0 in partition 2 held
high (Mutants, Top level), every record, counter and register still
equals the model's, so the fault survives there and the own check catches it
instead.  On a copy of release 1.0's RTL with that fault, every one of the
ten runs of ``make sram-enable`` fails, with the SRAM enabled in 397 to
3,859 cycles while idle or while a record waits and the counts of every
frame judged mismatched.  The same runs without the probes pass.  On release
1.0's RTL, with the records of the same frames written by release 1.0's
model, every run passes.

SRAM clocks
-----------

From release 1.6 each SRAM's clock comes through its own clock gate, which
must pass exactly the edges of the cycles on which the SRAM is read or
written.  ``tests/sram_clock_tb.sv`` holds the locked testbench as an
instance and binds a probe into every ``fakeram_256x128``, so that it
builds on the RTL and on a netlist that has lost the wrapper hierarchy.
For each SRAM and each ``clk`` cycle the probe takes ``ce_in`` at the
rising edge of ``clk`` as the access and counts the rising edges of the
macro's own clock pin, and compares the two at the falling edge.  After
the locked testbench has finished, one line per SRAM gives accesses,
edges, accesses without an edge and edges without an access, and the last
line is ``BENCH PASS`` only when both mismatch counts are zero for all
eleven SRAMs, each was found exactly once, and at least one access was
counted.

The sign-off command runs it as an extra bench of the top (every run of
the bench's plusargs, with ``SRAM_CLOCK_NO_FORCE`` defined), and the own
check runs the same runs in the simulator:

.. code-block:: text

   make sram-clock              every run, logs in build/checks/sram_clock
   make sram-clock-selftest     the workload run with a gate forced open

Without ``SRAM_CLOCK_NO_FORCE``, the plusarg ``+force_open=N`` holds the
enable of SRAM N's gate high for the whole run (N in the order sampler,
refit banks 0 and 1, then the partitions' banks by copy).  The self-test
opens the gate of bank 0 in ``u_score0`` and passes only when that run
fails with mismatches on that bank: it printed ``BENCH FAIL`` with 195,155
edges without an access.  Every value from 0 to 10 fails on its own SRAM
alone.  In the partition's mutation run the bench catches ``ce`` stuck at 1
in the gate's enable of bank 0, which no other bench sees, because the
SRAM's own enable is unchanged and only its clock runs on idle cycles.
The bench does not see a fault in the logic of ``ce`` itself, since the
access and the gate's enable come from the same net; ``make sram-enable``
judges those.

Comparison with release 1.5
---------------------------

``make rtl-compare`` shows that the gated clocks change no output.
``tests/rtl_trace_tb.sv`` holds the locked testbench as an instance and
writes the value of every output of ``dut`` but ``scan_out`` on every
``clk`` cycle.  The target extracts release 1.5's RTL from its commit, runs
every run of the bench's plusargs on that RTL and on this one, with the
working tree's testbench and models for both, and compares the traces line
by line.  It fails on any difference, on traces of different length, on a
missing or empty trace, or on a run that does not end in ``BENCH PASS``.
``make rtl-compare-selftest`` closes the gate of bank 0 in ``u_score0``
for exactly one cycle on which that bank is read, after cycle 2,000 of the
workload run, and passes only when the comparison finds a difference: the
missed read at cycle 2,159 showed as ``pose_valid`` 0 against 1 at cycle
14,864.  Shift mode is not compared, since ``scan_en`` is held at 0.

Spine frame sequences
---------------------

``make unit-spine_frames`` drives ``sawyer_ransac`` at its pins with the
three sequences below, after a single reset, and writes each frame's
settings over AXI4-Lite before its header.  Every record must equal the
reference model's, and ``PAIRS_REJECTED`` and ``HYPS_SCORED`` (Interface,
Registers), read after each record, must have grown by the model's figures.  Every cycle from the
first core reset on in which more than one load bus source (Spine control,
Load bus) is valid is an error.  The bench also fails a sequence that misses
its timing.  The first needs stops both in the cycle of a batch HYP0 and in
a cycle in which the batch control starts a load, since the collect's HYP0
leaves in the next cycle.  The 300-match frames lack the bearing of every
sampled match but each fourth, and their matches from 256 on each follow 30
idle cycles, so the draw runs in the load phase (Specification, Sampler).
Each early-draw sequence needs 320 cycles of it with four rejected pairs.

=========================== ===================================================
Sequence                    Frames
=========================== ===================================================
stop against lane loading   a recorded frame of 153 matches (R = 39) whose
                            search stops on confidence, at the reset settings
                            back to back with ``pose_ready`` high, with gaps
                            of 0 to 4 cycles and ``pose_ready`` random or
                            late, and at ``SEED`` 1 and 2, then the frame less
                            its last match (R = 38) at ``SEED`` 1 and 2
early draw, limit 0 then 64 a clean frame of 100 matches at ``BATCH_LIMIT`` 0
                            and ``REFIT_ITERS`` 0, then 300 matches at
                            ``BATCH_LIMIT`` 64 whose first hypothesis follows
                            more than four rejected pairs
early draw, limit 64 then 1 the clean frame at ``BATCH_LIMIT`` 64, then 300
                            matches at ``BATCH_LIMIT`` 1 whose first four pairs
                            are rejected, so that no hypothesis is found
=========================== ===================================================

Not judged
----------

``SEARCH_CYCLES`` has no model value and is judged only where it must read
0.  The cycle in which a header with bad parity counts is not judged, only
the sum once no frame is open.  ``pose_data`` is not judged while ``pose_valid`` is low.  Scan is
not exercised, since ``scan_en`` and ``scan_mode`` are held at 0.
