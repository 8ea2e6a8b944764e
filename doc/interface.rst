Interface
=========

Sawyer-RANSAC takes a frame of 2D-3D matches on a 128-bit stream, runs a
two-point RANSAC search for yaw and translation, refines the best pose and
returns one 128-bit pose record for every frame.  Settings and counters are
reached over AXI4-Lite.  This page gives everything that is visible at the
ports of ``sawyer_ransac`` and at the ports of the scoring partition
``sawyer_score``.

Ports of sawyer_ransac
----------------------

======================= ===== ====== ==================================================
Port                    Dir   Width  Meaning
======================= ===== ====== ==================================================
``clk``                 in    1      core clock, 1.1 GHz (1.0 GHz grade too)
``rst_n``               in    1      core reset, active low, asynchronous to the logic
``aclk``                in    1      register clock, half of ``clk``, derived from it
``aresetn``             in    1      register-file reset, active low
``match_valid``         in    1      match beat valid
``match_ready``         out   1      match beat accepted when both are high
``match_data``          in    128    header or match record
``match_first``         in    1      beat is a frame header
``match_last``          in    1      beat is the last of its frame
``pose_valid``          out   1      pose record valid
``pose_ready``          in    1      pose record accepted when both are high
``pose_data``           out   128    pose record
``axi_awvalid``         in    1      write address valid
``axi_awready``         out   1
``axi_awaddr``          in    8      byte address
``axi_wvalid``          in    1      write data valid
``axi_wready``          out   1
``axi_wdata``           in    32
``axi_wstrb``           in    4      byte enables
``axi_bvalid``          out   1      write response valid
``axi_bready``          in    1
``axi_bresp``           out   2      OKAY (0) or SLVERR (2)
``axi_arvalid``         in    1      read address valid
``axi_arready``         out   1
``axi_araddr``          in    8      byte address
``axi_rvalid``          out   1      read data valid
``axi_rready``          in    1
``axi_rdata``           out   32
``axi_rresp``           out   2      OKAY (0) or SLVERR (2)
``scan_en``             in    1      scan shift enable
``scan_mode``           in    1      scan test mode
``scan_in``             in    29     scan chain inputs
``scan_out``            out   29     scan chain outputs
======================= ===== ====== ==================================================

AXI4-Lite has no ``axi_awprot`` or ``axi_arprot``.  The block ignores
protection, so the interconnect leaves those signals unconnected.

The match and pose streams follow the usual valid/ready rules.  A source
holds valid and data stable until the transfer, and valid never depends on
ready.  ``pose_valid`` and ``pose_data`` follow those rules on the output.

Scan chains 0 to 15 belong to the partitions, four to each copy (chain
``4k + j`` is chain ``j`` of ``u_score<k>``).  Chains 16 to 27 are the spine's
``clk`` chains and chain 28 is its ``aclk`` chain.  No chain is longer than
945 flops.  The scan flop has only an inverted output, so a chain of an odd
number of flops inverts and one of an even number does not.

Match stream
------------

A frame is one header beat, marked by ``match_first``, followed by up to
2,048 match beats.  The beat that carries ``match_last`` ends the frame.
A header that also carries ``match_last`` is a frame of no matches.

Every beat carries two parity bits.  Bit 126 is the even parity of bits 63:0
and bit 127 the even parity of bits 125:64, so that the XOR of bits 63:0 and
bit 126 is 0, and likewise for the upper half.

Header beat
~~~~~~~~~~~

======= ================ ===================================================
Bits    Field            Format
======= ================ ===================================================
15:0    ``axis_x``       optical axis a in the gravity frame, signed, LSB 2^-14
31:16   ``axis_y``       as above
47:32   ``axis_z``       as above
59:48   ``frame``        frame number, unsigned, returned in the pose record
125:60  reserved         ignored
127:126 parity           as above
======= ================ ===================================================

Match beat
~~~~~~~~~~

======= ================ ===================================================
Bits    Field            Format
======= ================ ===================================================
17:0    ``x``            world point X, signed, 1 mm, local gravity frame (Z up)
35:18   ``y``            world point Y
53:36   ``z``            world point Z
66:54   ``bx``           image-plane bearing b' = b / (a.b), signed, LSB 2^-11
79:67   ``by``           as above
92:80   ``bz``           as above
103:93  ``u``            image column, unsigned pixels
114:104 ``v``            image row, unsigned pixels
125:115 ``index``        match index, carried to the inlier stream
127:126 parity           as above
======= ================ ===================================================

The front-end places the local frame's origin near the expected camera
position, so that points up to about 100 m from the camera lie in range.
The source saturates each b' component to the field.  The match index is
carried unchanged and is not used by the search.  Every field value is
accepted, also a bearing that no front-end would send (such as zero), and is
scored by the same arithmetic.

Input rules
~~~~~~~~~~~

- Good match beats are numbered from 0 in arrival order.  Match i is stored
  in partition ``i mod 4``, and matches 0 to 255 are also written to the
  sample memory.  N is the number of good matches.
- A match beat with a parity error is counted in ``PARITY_ERRORS``, sets the
  parity flag of the record and is dropped.  Its ``match_last`` still ends
  the frame.
- Good matches beyond 2,048 are dropped and set the overflow flag.
- A header with a parity error still opens its frame.  Its matches are
  accepted and dropped, no search runs, and the record has status "no
  hypothesis" with the parity and header-parity flags set.  This status takes
  precedence over "too few matches", the frame number is taken from the bits
  as received, and the overflow flag stays clear.
- ``match_ready`` is low from the beat that carries ``match_last`` until the
  frame's pose record has been accepted.
- A header that arrives while a frame is open (no ``match_last`` yet) is
  accepted and ends the open frame, which is flagged as cut short.
  ``match_ready`` goes low from that header.  The header is kept, with its
  own ``match_last``, and its frame opens when the cut frame's record has
  been accepted.
- At all other times outside a reset, ``match_ready`` is high.
- After a core reset the input accepts and drops beats until the next
  header.  A frame cut by the reset gives no record.
- Match beats outside a frame (before any header) are accepted and dropped.

Pose record
-----------

Every frame gives exactly one record.

======= ================ ===================================================
Bits    Field            Format
======= ================ ===================================================
17:0    ``cos``          cos(theta), signed, LSB 2^-16
35:18   ``sin``          sin(theta), signed, LSB 2^-16
55:36   ``tx``           translation, signed, LSB 0.25 mm
75:56   ``ty``           as above
95:76   ``tz``           as above
107:96  ``count``        inlier count of the pose, 0 to 2,048
109:108 ``status``       see below
110     ``refined``      the refit pose was taken
111     ``truncated``    the best pose had more than 512 inliers at collect
112     ``parity``       a parity error was seen in this frame (input or memory)
113     ``header``       the header had a parity error
114     ``overflow``     more than 2,048 good matches
115     ``cut``          the frame was ended by the next header
127:116 ``frame``        frame number from the header
======= ================ ===================================================

A pose maps a world point X to camera-frame coordinates in the gravity frame
by P = R(theta) X + t, where R(theta) turns about Z.

====== ======================= =========================================
Status Name                    Meaning
====== ======================= =========================================
0      pose found              the confidence was met
1      confidence not met      the search ended on the batch limit or ran
                               out of pairs; the best pose is given
2      no hypothesis           no hypothesis was scored, or the header
                               was corrupt; pose and count are zero
3      too few matches         N < 2; pose and count are zero
====== ======================= =========================================

Registers
---------

Registers are 32 bits wide on ``aclk``.  Fields not listed read as 0 and
ignore writes.  A write to a read-only register is answered with OKAY and
changes nothing.  Writes honour ``axi_wstrb``.  An address that is not listed,
or one that is not a multiple of 4, gives SLVERR and changes nothing (reads
return 0).

======= ================== ===== ========== ===========================================
Address Name               Type  Reset      Fields
======= ================== ===== ========== ===========================================
0x00    ``THRESHOLD``      RW    0x000000C8 [11:0] tau, the inlier threshold over the
                                            focal length, unsigned, LSB 2^-16
0x04    ``CONFIDENCE``     RW    0x000049AF [15:0] K = -ln(1 - p), unsigned, LSB 2^-12
                                            (0x49AF is p = 0.99); 0 stops after the
                                            first batch
0x08    ``SEED``           RW    0x00000000 [31:0] sampler seed; 0 selects 0x9E3779B9
0x0C    ``BATCH_LIMIT``    RW    0x00000040 [15:0] most batches a frame; 0 means 1
0x10    ``REFIT_ITERS``    RW    0x00000003 [2:0] Gauss-Newton iterations; 0 skips
                                            the refit
0x14    ``PAIR_DISTANCE``  RW    0x00000004 [7:0] pairs closer than this in pixels
                                            are rejected; 0 rejects none
0x18    ``COMMAND``        WO    --         [0] write 1 (with ``axi_wstrb[0]``) to
                                            clear the counters; reads return 0
0x20    ``STATUS``         RO    --         [0] busy, [3:1] phase, [5:4] last status,
                                            [27:16] last frame number
0x24    ``SEARCH_CYCLES``  RO    0          ``clk`` cycles spent in the search phase
0x28    ``HYPS_SCORED``    RO    0          hypotheses whose counts reached the tally
0x2C    ``PAIRS_REJECTED`` RO    0          pairs screened or rejected by the solver
                                            before a frame's first hypothesis
0x30    ``PARITY_ERRORS``  RO    0          headers and match beats of a frame
                                            that failed parity
0x34    ``FRAMES``         RO    0          pose records accepted
======= ================== ===== ========== ===========================================

The settings are sampled in the ``clk`` domain in the cycle that a header is
accepted, and a kept header keeps its own settings until its frame opens, so
a write during a frame takes effect at the next header.  The counters count in
the ``clk`` domain, wrap at 2^32, and are cleared by a core reset and by
``COMMAND``.  A read samples the counter in the cycle that the read is
accepted.

Phase in ``STATUS``: 0 idle, 1 load, 2 search, 3 collect, 4 refit, 5
rescore, 6 output.  Busy is set whenever the phase is not idle.  The last
status and frame number change when a record is accepted, and a core reset
clears them.

``SEARCH_CYCLES`` counts the cycles in the search phase, the cycle of the
final decision included.  ``HYPS_SCORED`` counts the hypotheses of the search
batches whose counts reached the tally; the rescore batch is not counted.
``PAIRS_REJECTED`` counts, in each frame with a search, the pairs of the
draw sequence that were screened out or that the solver rejected before the
first pair that gives a hypothesis.  In a frame where no pair gives one, it
counts every pair of the draw up to the run of 4 x ``BATCH_LIMIT`` rejections
that stops it.  The count is thus a function of the frame's matches and
settings alone, whatever the timing of the ports and however far the solver
has run ahead when the search stops, and a frame without a search (a header
with bad parity, or N < 2) adds nothing.  Each pair of the draw is rejected
with the same probability, so over F frames with a hypothesis and a total
count R, R / (R + F) estimates the share of rejected pairs.

``PARITY_ERRORS`` counts each header that fails parity, once, in the cycle
after the header is accepted, and each match beat inside a frame that fails
parity, also in a frame whose header failed.  A header that cuts an open
frame therefore counts before the cut frame's record, although its own frame
opens later.  Beats outside a frame are not parity-checked and are not
counted.

Ordering
~~~~~~~~

- The write and read channels are independent.  A read and a write to the
  same register accepted in the same ``aclk`` cycle return the value from
  before the write.
- A write completes when both its address and its data have arrived, in
  either order or together.  The register is written one ``aclk`` cycle
  later and the response follows in the cycle after that, and the next write
  is accepted once ``axi_bvalid`` has been taken.
- A read is answered one cycle after ``axi_arvalid`` is accepted, and the
  next read is accepted once ``axi_rvalid`` has been taken.
- Two ``COMMAND`` writes each clear the counters once.  A counter event in
  the cycle of a clear is lost.

Clocks
------

``aclk`` is ``clk`` divided by two outside the block, rising with every
second rising edge of ``clk`` at the ports.  The two clocks are timed
together, so every path between them is a single-cycle path of one ``clk``
period.  There
is no asynchronous clock.

Resets
------

Each reset is synchronized in the spine by a two-flop synchronizer and used
synchronously.  The clocks must run during a reset.

================ ============ ==========================================================
Reset            Minimum      What it does alone
================ ============ ==========================================================
``rst_n``        16 ``clk``   abandons the frame in progress and clears the partitions'
                 cycles       control, the hypothesis queue and the counters;
                              ``match_ready`` and ``pose_valid`` are low from the third
                              cycle of the reset on, and after the reset the match
                              input drops beats until the next header; the registers
                              keep their values
``aresetn``      8 ``aclk``   restores the register reset values and holds every AXI
                 cycles       ready and valid low from the third ``aclk`` cycle of the
                              reset on; a running frame continues with the settings it
                              sampled, and no counter changes
================ ============ ==========================================================

The cycles of a reset are counted from the first edge of its clock that
samples it low.  The minimum lengths cover the two synchronizer stages, the
reset register in each partition, the clock gates (held open while their
domain is in reset) and the longest pipeline, the scoring lane.  The
``rst_n`` pin of the scoring partition must be low for at least 16 ``clk``
cycles.  Both resets may be asserted and released in any order.

``match_ready`` rises in the third ``clk`` cycle and the AXI readies in the
second ``aclk`` cycle after its reset pin rises, counted from the first edge
that samples it high.  An access in that cycle is handled normally.

A ``COMMAND`` write crosses to ``clk`` as a toggle.  While either domain is in
reset, and for two ``clk`` cycles after, the ``clk`` side follows the toggle
without acting on it, so a reset of one domain alone never issues or repeats a
clear.

Scan
----

In ``scan_mode`` the synchronized resets are forced inactive in the spine and
in each partition, after the partition's reset register, and every clock gate
is opened by ``scan_en``.  Functional operation needs ``scan_en`` and
``scan_mode`` at 0.

Scoring partition
-----------------

``sawyer_score`` is hardened once and placed four times.  Every port but
``clk`` and the scan ports is registered next to its pin, on both sides of
the boundary.

================ ===== ====== ==================================================
Port             Dir   Width  Meaning
================ ===== ====== ==================================================
``clk``          in    1
``rst_n``        in    1      synchronous reset from the spine, active low
``load_valid``   in    1      a load beat for this partition
``load_kind``    in    3      kind of load beat, below
``load_data``    in    128    shared by the four partitions
``ctl_start``    in    1      start a batch
``ctl_decide``   in    1      a keep/stop decision is on ``ctl_stop``
``ctl_stop``     in    1      with ``ctl_decide``: abort the batch in flight
``ctl_collect``  in    1      stream the inliers of the lane-0 hypothesis
``cnt_valid``    out   1      counts of a finished batch
``cnt_lane0``    out   10     inliers of lane 0, 0 to 512
``cnt_lane1``    out   10     inliers of lane 1, 0 when ``LANES`` = 1
``cnt_error``    out   1      a memory parity error was seen this frame
``inl_valid``    out   1      an inlier record
``inl_done``     out   1      the inlier stream has ended
``inl_data``     out   128    the inlier's match record, as stored
``scan_en``      in    1
``scan_mode``    in    1
``scan_in``      in    4
``scan_out``     out   4
================ ===== ====== ==================================================

========= ========== ===========================================================
Kind      Name       ``load_data``
========= ========== ===========================================================
0         FRAME      [47:0] optical axis, [59:48] tau; clears the write pointer
                     and ``cnt_error``
1         MATCH      the match record, written at the write pointer, which then
                     counts up; writes beyond slot 511 are ignored
2         COUNT      [9:0] own match count, [25:16] batch length R
3         HYP0       [95:0] hypothesis for lane 0, held until the next start
4         HYP1       [95:0] hypothesis for lane 1
========= ========== ===========================================================

The full behaviour of the partition is given in the specification.
