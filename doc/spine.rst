Spine control
=============

The spine of ``sawyer_ransac`` sequences every frame around the four scoring
partitions.  It takes the match stream, loads the partitions and the sample
memory, runs the search with the sampler, solver and tally, collects the
inliers of the best hypothesis into the refit, rescores the refined pose and
returns the pose record.  Every unit runs on ``clk`` with the synchronized
core reset, except the register file, which runs on ``aclk``.

==================== ==================== ==================================================
Instance             Module               Function
==================== ==================== ==================================================
``u_match_in``       ``match_in``         match port, parity check, framing, MATCH and FRAME
                                          beats, sample memory writes
``u_frame_ctl``      ``frame_ctl``        frame state machine, frame settings, COUNT beats,
                                          collect, refit and rescore sequence, pose record
``u_batch_ctl``      ``batch_ctl``        hypothesis queue, rejection limit, batch schedule
``u_tally``          ``tally``            count sums, best hypothesis, keep/stop decision,
                                          stop threshold (``u_stop_threshold``)
``u_pose_out``       ``pose_out``         pose record register and handshake
``u_axi_regs``       ``axi_regs``         AXI4-Lite slave and register file on ``aclk``
``u_event_counters`` ``event_counters``   counters, ``STATUS`` fields, command crossing
``u_port_regs``      ``spine_port_regs``  partition boundary registers and resets
==================== ==================== ==================================================

Frame sequence
--------------

``frame_ctl`` owns the phase read in ``STATUS``.  Its states follow each other
in the order below, and a state that does not apply is skipped.

================ ======= ==============================================================
State            Phase   Action and exit
================ ======= ==============================================================
IDLE             0       waits for a header to open a frame, then takes its settings
LOAD             1       waits for the end of the frame's input
COUNT            1       four COUNT beats, then to SEARCH, or to RECORD when the header
                         failed parity or N < 2
SEARCH           2       ``search_active`` is high until the tally's final decision
COLLECT_LOAD     3       HYP0 beat with the best hypothesis, ``collect_start`` to the refit
COLLECT_GAP      3       ``ctl_collect`` to partition 0
COLLECT_WAIT     3       ``ctl_collect`` to partition p + 1 after ``inl_done`` of p, and
                         ``start`` to the refit after ``inl_done`` of partition 3
REFIT            4       waits for the refit's ``done``, also entered when the refit is
                         skipped (``REFIT_ITERS`` 0 or fewer than two inliers) and then
                         left after three cycles
RESCORE_LOAD     5       HYP0 and HYP1 beats with the refined pose, then ``ctl_start``
RESCORE_WAIT     5       waits for the lane-0 sum of the rescore batch
RECORD           6       loads the pose record
OUTPUT           6       waits until the record is accepted
================ ======= ==============================================================

When the search scored no hypothesis, SEARCH goes to RECORD with status "no
hypothesis".  When the refit did not run to the end, REFIT goes to RECORD
with the best hypothesis and its count.

Match input
-----------

A beat accepted at the port in cycle A is held in the input register in
cycle A + 1, where its parity is checked and it is classified.  A good match
of a good-header frame leaves as a MATCH beat and, for i < 256, as a sample
memory write in cycle A + 2.  ``match_ready`` is a register.  It falls in
cycle A + 1 after a beat that carries ``match_last`` or after a header that
cuts an open frame, and it rises in the cycle after the record is accepted.

The settings (``THRESHOLD`` to ``PAIR_DISTANCE``) are sampled into a
register of ``match_in`` at the clock edge that accepts a header, and
``frame_ctl`` copies them when the frame opens.  A write that lands after the
header has been accepted therefore never reaches its frame, even when the
header is held.

The input keeps its own frame flag.  It is cleared by a core reset and by
``match_last``, and set by a header without ``match_last``.  Match beats
accepted while the flag is clear are dropped without any check, and their
``match_last`` is ignored.  A header that arrives while the flag is set ends
the open frame with the cut flag and is held in a register with its parity
result and ``match_last``.  The held header opens its frame in the cycle after
the cut frame's record is accepted.  When it carries ``match_last``,
``match_ready`` stays low until the record of its own empty frame has been
accepted.

Per frame the input counts N and keeps the overflow, input parity and
header parity flags.  They are passed to ``frame_ctl`` with a one-cycle
``frame_end`` pulse in cycle A + 2 of the frame's last beat.

Load bus
--------

The load bus has three sources, used in different phases, so the spine
output registers merge them with an AND-OR.

======================= ========================================== ===========
Cycle at the pins       Beat                                       Source
======================= ========================================== ===========
H + 2                   FRAME to all four: axis, tau               match_in
A + 2                   MATCH i to partition i mod 4               match_in
L + 4 to L + 7          COUNT to partitions 0 to 3, one a cycle    frame_ctl
search                  HYP0 and HYP1 to all four                  batch_ctl
collect, rescore        HYP0 (and HYP1) to all four                frame_ctl
======================= ========================================== ===========

H is the cycle in which the header is accepted (for a held header, the
cycle in which the cut frame's record is accepted), A the cycle of a match
beat, and L the cycle of the frame's last beat or of the cutting header.
``frame_start`` and the settings registers are valid from cycle H + 2.  The
COUNT beat of partition p carries n_p = (N + 3 - p) div 4 in [9:0] and
R = (N + 3) div 4 in [25:16].  The search phase begins in cycle L + 7.  In
the search, the HYP beats of a batch leave from two cycles after the
previous ``ctl_start``.

The tau field of the FRAME beat is taken from the settings sampled with the
header.

Hypothesis queue
----------------

The queue is a circular buffer of eight entries, each holding a 96-bit
hypothesis and its last-of-pair mark.  A solver result is taken when
``result_valid`` and ``result_ready`` are high while the search is drawing.
``result_ready`` is a register that is high when the queue has room in the
next cycle.  A result with a hypothesis is pushed.  A result without one is a
rejected pair, and it counts in ``PAIRS_REJECTED`` while no result of the
frame has carried a hypothesis: a register ``hypothesis_seen``, cleared by
``frame_start`` and set by the first push, holds the count back from then on.
The rejections that the solver returns ahead of the search's end therefore do
not count (Interface, Registers).

Rejected pairs in a row are counted in result order, and a result with a
hypothesis clears the run.  The rejection that completes a run of
4 x ``BATCH_LIMIT`` (a limit of 0 counts as 1) stops the draw for the rest of
the frame.  The limit is the frame's own, loaded with the other settings
when the header opens the frame, so it holds for a draw that starts in the
load phase.  ``draw_enable`` then falls and ``flush`` rises in the next cycle,
and later results are ignored.  ``draw_enable`` is high, and ``flush`` low,
only while the draw is allowed, not stopped and below the rejection limit.

The draw is allowed in the search phase, and also in the load phase of a
frame with a good header once 256 good matches have arrived.  From then on
M = min(N, 256) is known to be 256, the sample memory is complete, and the
pair sequence is the one that the search would draw.  The sampler's
``match_count`` is min(N, 256), so it stays constant while it draws.  The
queue can thus be full when the search begins, and the first batch starts a
few cycles into the search phase instead of after the first pairs have been
solved.  Frames below 256 matches start to draw with the search.

Batch schedule
--------------

A batch is loaded into the partitions' pending registers with a HYP0 beat
from the oldest entry and a HYP1 beat from the next.  Loading starts when two
entries are queued, or one entry when the draw has stopped on rejections, in
which case the batch holds that entry alone in lane 0 and no HYP1 beat is
sent.  HYP beats are never sent in the cycle of ``ctl_start``, so they never
overwrite hypotheses that the partitions have not yet taken.  A stop ends
the loading in the cycle of the decision: no load begins in that cycle, and
a batch whose HYP0 left in it sends no HYP1, because the collect's HYP0
takes the load bus in the next cycle.

``ctl_start`` is sent to all four partitions when every condition below holds.
The entries are then popped and passed to the tally.

- The batch is loaded, and its last HYP beat left at least one cycle earlier.
- At least R + 4 cycles have passed since the previous ``ctl_start``.
- At most one started batch is still undecided.  The count of undecided
  batches drops one cycle after the decision register, so the start of batch
  k + 2 leaves at least one cycle after the ``ctl_decide`` of batch k.
- Fewer than ``BATCH_LIMIT`` batches have started in this frame.
- The search is active and no stop has been decided.

With enough hypotheses queued, consecutive batches start exactly R + 4
cycles apart (516 cycles at N = 2,048).  The counts of a batch reach the
partition output registers R + 15 cycles after its ``ctl_start`` leaves the
spine, so at N = 2,048 the decision on batch k is known long before batch
k + 2 is due.

Tally
-----

The tally holds two batch entries, because no more than two batches are
ever undecided.  An entry is written at ``ctl_start`` with both hypotheses,
the single-hypothesis flag, the final-batch flag (batch number equal to
``BATCH_LIMIT``) and s, the running count of last-of-pair marks up to and
including the batch.

The stop threshold unit computes T(s) for the oldest entry without one.  It
is started in the cycle after the entry is written, or when it finishes the
previous entry, and its result is stored in the entry after 53 cycles.  The
decision on an entry waits until both its counts and its threshold are
there.  So that the threshold is never the later of the two, the tally also
computes T(S + 1) and T(S + 2) ahead of the next batch, S being s over the
batches started so far, and a new batch takes the one for its own s.  A
batch that finds neither ready has its own computation started at once,
ahead of any look-ahead work (Keep/stop loop in the specification).

The decision compares in parallel, from registers, the two sums with each
other, with the best count and with T(s), and then selects.

================================ ==============================================
Rule                             Condition
================================ ==============================================
candidate                        B when count B > count A and the batch has two
                                 hypotheses, else A
new best                         first batch of the frame, or candidate count
                                 above the best count
stop, status "pose found"        best count (after the update) >= T(s)
stop, status "confidence not     final batch, or draw stopped on rejections with
met"                             the queue empty, nothing loaded and no other
                                 batch in flight
================================ ==============================================

A keep sends ``ctl_decide`` alone.  A stop sends ``ctl_decide`` with
``ctl_stop``, clears both entries and discards counts that arrive later.
When the draw stops on rejections while no batch is queued, loaded or in
flight, the tally decides a stop without a batch.  The status is then
"confidence not met", or "no hypothesis" when no batch was scored.

``HYPS_SCORED`` adds 2 at each batch decision, or 1 for a single hypothesis.
The rescore batch is not counted.  ``SEARCH_CYCLES`` counts the cycles in
which the phase is SEARCH, which runs from the first cycle of the search to
the cycle of the final decision register.

Keep/stop loop
~~~~~~~~~~~~~~

===== ============================================ ==========================================
Cycle Register                                     Contents
===== ============================================ ==========================================
0     lane count register in the partition         final count of the farthest lane
1     partition output register                    ``cnt_valid``, ``cnt_lane0``, ``cnt_lane1``
2     ``u_port_regs`` ``cnt_valid``,               spine input register, one per partition
      ``cnt_lane0``, ``cnt_lane1``
3     ``u_tally`` ``entry_sum_a``, ``entry_sum_b``  sums of the four counts per hypothesis
4     ``u_tally`` ``decide``, ``decide_stop``,     decision, with the best hypothesis updated
      ``best_count``, ``best_pose``
5     ``u_port_regs`` ``part_ctl_decide``,         spine output register, one per partition
      ``part_ctl_stop``
6     partition input register                     ``ctl_decide``, ``ctl_stop``
7     lane control                                 decision held in every lane
===== ============================================ ==========================================

The loop takes seven cycles when the threshold is ready.  The sums are
taken when ``cnt_valid`` of all four input registers is high.  This happens
in one cycle, because every partition receives ``ctl_*`` through the same
registers and runs R reads.

Collect, refit and rescore
--------------------------

After a stop with a scored hypothesis, the HYP0 beat with the best
hypothesis leaves one cycle after ``ctl_decide``, together with
``collect_start`` to the refit, and ``ctl_collect`` to partition 0 two cycles
later.  Each ``inl_done`` is seen in the spine input register, and the next
partition's ``ctl_collect`` leaves two cycles later.  Every ``inl_valid`` beat
of the four input registers goes to the refit through an AND-OR, since only
one partition streams at a time.  The refit starts in the cycle after
``inl_done`` of partition 3, after the last inlier has reached it.

When the refit ran to the end, the refined pose is sent as HYP0 and HYP1,
and ``ctl_start`` follows two cycles after HYP1.  The tally passes the lane-0
sum of that batch back to ``frame_ctl``.  The refined pose is taken, with its
count and the refined flag, when this sum is at least the best count.

Pose record
-----------

``frame_ctl`` assembles the record from its registers and loads it into
``u_pose_out`` with a one-cycle ``record_load``.  ``pose_valid`` is a register
on the ungated clock, and ``pose_data`` is held until the record is accepted.
The parity flag is the OR of the input parity flag and every ``cnt_error``
seen in the search, collect, refit and rescore phases.  The FRAME beat,
which clears ``cnt_error`` in the partitions, leaves at least seven cycles
before the search phase, so an error of the previous frame is not seen.
Pose, count, refined and truncated are zero in a record with status "no
hypothesis" or "too few matches".

Register file
-------------

``axi_regs`` implements the registers of the interface on ``aclk``.  The
ready outputs are the AND of the synchronized register-file reset and an
idle flag, so they rise in the cycle in which the synchronized reset is
released, the second ``aclk`` cycle after ``aresetn`` rises (Interface,
Resets).

============== ============================================================
Channel        Behaviour
============== ============================================================
write          Address and data are taken independently and held.  The
               write is done from the held registers in the cycle after
               both have arrived, so no port drives a register's input
               through the address decode.  ``axi_bvalid`` rises with the
               write, and both readies stay low until the response is
               taken.
read           ``axi_rdata`` is loaded in the cycle in which the address is
               taken, and ``axi_rvalid`` is high from the next cycle until it
               is taken.  ``axi_arready`` is low meanwhile.
errors         An address not in the register table, or not a multiple of
               4, gives SLVERR.  A write then changes nothing and a read
               returns 0.  Writes to ``STATUS``, the counters and reserved
               bits are accepted with OKAY and ignored.
============== ============================================================

A write changes a register one cycle after it is accepted, so a read
accepted in the same cycle returns the earlier value.

Counters and command crossing
-----------------------------

``event_counters`` holds the five counters and the last status and frame
number of ``STATUS`` in the ``clk`` domain.  The counters count the events
below.  They are cleared by the core reset and by ``COMMAND``, the last
status and frame number by the core reset alone.  The register file reads
all of them directly as levels, since the two clocks are timed together.

================== =====================================================
Counter            Event
================== =====================================================
``SEARCH_CYCLES``  a cycle in the SEARCH phase
``HYPS_SCORED``    a batch decision, 2 or 1
``PAIRS_REJECTED`` a solver result without a hypothesis taken in the draw
                   before the frame's first result with one
``PARITY_ERRORS``  a header, or a match beat inside a frame, that fails
                   parity
``FRAMES``         a pose record accepted
================== =====================================================

A ``COMMAND`` write with bit 0 set inverts a toggle register on ``aclk``.
The ``clk`` side keeps a copy of the toggle, updated every cycle, and clears
the counters in a cycle in which the two differ.  A settle counter is loaded
with 2 while either synchronized reset is asserted and counts down in every
cycle after, and a difference is ignored until it reaches 0.  The toggle is
reset by ``aresetn``, so a register-file reset alone changes the toggle
without issuing a clear, and a core reset alone cannot repeat one.

Resets
------

============================== ======================================================
Point                          Reset
============================== ======================================================
``u_core_reset_sync``          ``rst_n`` through two flops on ``clk``, OR ``scan_mode``
``u_register_reset_sync``      ``aresetn`` through two flops on ``aclk``, OR
                               ``scan_mode``
spine ``clk`` units            synchronized core reset, used synchronously
``u_axi_regs``                 synchronized register-file reset
``u_score0`` to ``u_score3``   ``u_port_regs`` ``part_rst_n``, one register per
                               partition, registered again at the partition pin
============================== ======================================================

The port outputs follow a reset after the two synchronizer stages.
``match_ready`` and ``pose_valid`` are low from the third ``clk`` cycle of
``rst_n`` on, and the AXI readies and valids from the third ``aclk`` cycle of
``aresetn`` on.  The cycles of a reset are counted from the first edge of its
clock that samples it low.

Clock gating
------------

Every wide register group of the spine is clocked through
``sawyer_clock_gate``, with ``reset_active`` driven by its domain's
synchronized reset and ``test_enable`` by ``scan_en``.  Valid, handshake and
state registers run on the ungated clock.

====================== ================================= ===========================
Instance               Registers                         Enable
====================== ================================= ===========================
``u_match_in``         input register, held header       beat accepted, cutting header
``u_match_in``         settings of the last header       header accepted
``u_frame_ctl``        frame settings, limit and axis    frame opened
``u_frame_ctl``        N, R, input flags                 ``frame_end``
``u_frame_ctl``        refined pose, truncated           refit ``done``
``u_batch_ctl``        queue entries 0 to 7              push into the entry
``u_tally``            batch entries 0 and 1             ``ctl_start`` or rescore
``u_tally``            best hypothesis                   new best
``u_pose_out``         ``pose_data``                     ``record_load``
``u_port_regs``        ``load_kind``, ``load_data``      any load beat
``u_port_regs``        ``inl_data`` of each partition    ``inl_valid`` at the pin
``u_axi_regs``         held address and data             address or data taken
``u_axi_regs``         settings                          settings write
``u_axi_regs``         ``axi_rdata``                     address taken
====================== ================================= ===========================

Scan
----

``scan_en`` and ``scan_mode`` go to every partition and every clock gate.
Chain ``4k + j`` of the top is chain ``j`` of ``u_score<k>``.  The spine's own
chains 16 to 28 (twelve on ``clk``, chain 28 on ``aclk``) are stitched after
placement, so ``scan_out[28:16]`` is tied to 0 in the RTL and
``scan_in[28:16]`` is unused there.
