Scoring partition
=================

``sawyer_score`` holds a quarter of the frame's matches and scores them
against one or two hypotheses a batch.  It contains ``load_port`` (load bus
input registers, frame settings, own count, R and the pending hypotheses),
``match_mem`` (two 256 x 128 SRAMs with their read registers), ``lane_ctl``
(slot sequencing and the marks that travel with each slot) and ``LANES``
copies of ``score_lane``.  Every port but ``clk`` and the scan ports is
registered at its pin, and every output comes straight from a register.

Lane pipeline
-------------

Both lanes see the same slot in the same cycle, so one set of marks in
``lane_ctl`` (valid, first, last, masked, collect, parity) serves them.
Positions count from the cycle in which the read of the slot is issued.

======== ================ =====================================================
Position Register         Contents
======== ================ =====================================================
0        issue            slot number, memory select (slot mod 2)
1        (SRAM)           read data
2        word             stored record, parity checked
3        lane stage 1     rotation partial products c (X + Y), X (s - c) and
                          Y (c + s), each split at bit 9 of the match operand;
                          Pz = 4 Z + tz
4        lane stage 2     Px and Py, with t shifted up by 14 in the same sum
5        lane stage 3     partial products of a.P, P split at bit 12
6        lane stage 4     d
7        lane stage 5     partial products of d b and tau d, d split at bit 12;
                          d > 0
8        lane stage 6     e = floor((P 2^11 - d b + 2047) / 2^11), q
9        lane stage 7     m = min(\|e\|, 32767), q
10       lane stage 8     square partial products, operand split at bit 7
11       lane stage 9     sum of the three m^2, and q^2
12       lane stage 10    verdict
13       count, fetch     running count of the batch, or the fetch address of
                          an inlier during collect
======== ================ =====================================================

The sums c + s and s - c are formed when the hypothesis is loaded into the
lane, so the rotation takes three products.  The multiplier d is taken as 24
bits without sign.  This is exact whenever d > 0, which the verdict requires.

Latency
-------

Cycles are counted at the pins, with the control input at the pins in cycle
0.  R' is max(R, 1) and n' is max(own count, 1), because a batch or stream
of no slots still passes one masked slot to carry its end mark.

============================================ ===================
Event                                        Cycle
============================================ ===================
read of slot k issued                        2 + k
``cnt_error`` set by a bad word in slot k    6 + k
``cnt_valid`` after ``ctl_start``            R' + 15
``inl_valid`` for inlier slot k              17 + k
``inl_done`` after ``ctl_collect``           n' + 17
============================================ ===================

The next ``ctl_start`` may come R' + 4 cycles after the previous one, while
the previous batch is still in the lanes.  The lane loads the pending
hypothesis as the first read of a batch is issued and uses it in lane
stages 1 and 2 only, so the last slot of the previous batch has left those
stages two cycles before the load.  A last mark travels with the final slot
and a first mark with slot 0, so the count register restarts at every batch
and counts never mix.

A HYP beat belongs to a ``ctl_start`` or ``ctl_collect`` in the same cycle
or later.  A COUNT beat must arrive at least one cycle before the start.
MATCH beats are written in the load phase only, because a write takes the
SRAM port ahead of a read.

Memories
--------

Slot k is word k / 2 of SRAM k mod 2.  A batch reads one slot a cycle, so
each SRAM is read at most every other cycle.  Slots at or above the own
count are not read, scored or checked, and a word with bad parity counts in
neither lane.  During collect the inlier verdict of slot k leaves lane 0 at
position 12 and the fetch register issues the second read at position 13.
The scan then reads slot k + 13, which lies in the other SRAM because the
distance is odd, so fetch and scan never meet.  The fetched record goes to
``inl_data`` through the record register.

Keep/stop loop
--------------

The final count of a batch is in the lane's count register at position 13,
and ``cnt_valid`` with ``cnt_lane0`` and ``cnt_lane1`` are loaded from it in
the next cycle.  ``ctl_decide`` and ``ctl_stop`` are registered at the pins,
and in the following cycle a stop clears the issue state and every valid
mark in ``lane_ctl``.  A stop at the pins in cycle d therefore discards every
count that would reach ``cnt_valid`` in cycle d + 2 or later, and a count in
cycle d + 1 stands.  A stop at the pins in cycle d ends an inlier stream
from cycle d + 3, without ``inl_done``.  Inliers and ``inl_done`` due up to
cycle d + 2 still leave.  ``ctl_decide`` alone changes nothing.  A
``ctl_start`` in the same cycle as a stop begins its batch normally.

Clock gates
-----------

=================== ======================================== ==========================
Gate                Enable                                   Registers
=================== ======================================== ==========================
``u_beat_gate``     ``load_valid`` at the pin                load kind and data
``u_frame_gate``    FRAME beat                               axis, tau
``u_count_gate``    COUNT beat                               own count, R
``u_first_gate``    HYP0 beat                                pending lane-0 hypothesis
``u_second_gate``   HYP1 beat                                pending lane-1 hypothesis
``u_hyp_gate``      first read of a batch (lane 1: not in    active hypothesis of a lane
                    collect)
``u_lane_gate``     a valid slot at positions 2 to 11        lane stages 1 to 10
``u_word_gate``     scan read in the previous cycle          word register
``u_record_gate``   fetch in the previous cycle              ``inl_data``
=================== ======================================== ==========================

Every gate is open while the reset is asserted and takes ``scan_en`` as its
test enable.  Valid and handshake registers, the count registers and the
slot marks run on ``clk``.

Reset
-----

``rst_n`` is registered once at the pin, and the registered value is forced
inactive in ``scan_mode``.  Load beats and control inputs at the pins in the
first cycle after ``rst_n`` rises are ignored, because the registered reset
still holds their input registers then.  That reset clears the input and
output valids, the issue state and slot marks, the counts, ``cnt_error``, the
write pointer, the own count and R.  A batch or stream in flight gives no
output.  The SRAM contents are kept.  The pending hypotheses, axis and tau
load whatever is on the load bus while the gates are held open, so a FRAME,
COUNT and both HYP beats must follow a reset before the next start.

The scan ports are placeholders in the RTL (``scan_out`` is 0) because the
chains are stitched in the layout.

Size
----

Synthesis at the SS corner for a 1.0 ns clock, with the layout estimate:

========== ========= ========== ================
LANES      Cells     Registers  Slack estimate
========== ========= ========== ================
2          25,661    3,757      8 ps
========== ========= ========== ================

Each lane is about 12,000 cells, of which about 1,470 are registers.  The
closest paths are the depth and d b partial products (lane stages 3 and 5).
