Spine units
===========

The spine's arithmetic units sit behind simple handshakes, so that each can
be verified against its reference model alone.  All run on ``clk`` with the
synchronized core reset ``rst_n`` (active low, synchronous), and take
``scan_en`` as the test enable of their clock gates.

Sampler
-------

=================== ===== ====== =================================================
Port                Dir   Width  Meaning
=================== ===== ====== =================================================
``sample_write``    in    1      write a record into the sample memory
``sample_address``  in    8
``sample_data``     in    128
``frame_start``     in    1      one-cycle pulse at the header: load the PRNG
``seed``            in    32     sampled with ``frame_start``
``match_count``     in    12     N, stable while ``draw_enable`` is high
``pair_distance``   in    8      stable while ``draw_enable`` is high
``draw_enable``     in    1      pairs may be drawn
``pair_valid``      out   1      a pair is offered to the solver
``pair_ready``      in    1
``pair_first``      out   128    record i
``pair_second``     out   128    record j
``pair_screened``   out   1      the pair failed the image-distance screen
=================== ===== ====== =================================================

Pairs leave in draw order.  A pair that is being drawn when
``draw_enable`` falls is dropped.

Solver
------

===================== ===== ====== ===============================================
Port                  Dir   Width  Meaning
===================== ===== ====== ===============================================
``flush``             in    1      drop the pair in progress and untaken results
``pair_valid``        in    1
``pair_ready``        out   1
``pair_first``        in    128
``pair_second``       in    128
``pair_screened``     in    1
``result_valid``      out   1
``result_ready``      in    1
``result_hypothesis`` out   1      the result carries a hypothesis
``result_last``       out   1      last result of its pair
``result_pose``       out   96     hypothesis, in the pose layout
``shared``            out   1      a pair is in progress: the refit's terms and
                                   wide multiply-adds take the operands below
``shared_enable``     out   1      the pair is not waiting: those units' operand
                                   and product stages advance
``shared_first_a``    out   28     first product's operands, to the terms
``shared_first_b``    out   26     multiply-add, b already negated
``shared_second_a``   out   28     second product's operands, to the wide
``shared_second_b``   out   26     multiply-add
``first_partial``     in    156    partial products of the terms multiply-add,
                                   39 bits a slice of 12 bits of a
``second_partial``    in    156    partial products of the wide multiply-add
===================== ===== ====== ===============================================

Every pair gives either one result without a hypothesis (screened or
rejected) or one or two hypotheses, the last one marked.  Results leave in
pair order.  The solver takes a new pair at most 64 cycles after the
previous one, unless ``result_ready`` holds it.

Stop threshold
--------------

=================== ===== ====== =================================================
Port                Dir   Width  Meaning
=================== ===== ====== =================================================
``start``           in    1      one-cycle pulse
``confidence``      in    16     K = -ln(1 - p), LSB 2^-12
``match_count``     in    12     N
``samples``         in    17     s
``done``            out   1      one-cycle pulse; ``threshold`` holds until the next start
``threshold``       out   12     T(s); 4095 when s = 0
=================== ===== ====== =================================================

``tally`` holds this unit and starts it for the next decision while a batch
runs.

Refit
-----

=================== ===== ====== =================================================
Port                Dir   Width  Meaning
=================== ===== ====== =================================================
``collect_start``   in    1      one-cycle pulse: empty the inlier buffer
``inlier_valid``    in    1      one inlier a cycle at most, no back-pressure
``inlier_data``     in    128
``inlier_count``    out   10     inliers buffered, 0 to 512
``truncated``       out   1      more than 512 arrived since ``collect_start``
``start``           in    1      one-cycle pulse
``iterations``      in    3
``axis``            in    48
``pose_in``         in    96
``done``            out   1      one-cycle pulse
``refined``         out   1      the refit ran to the end
``pose_out``        out   96     refined pose, valid with ``done``
``shared``          in    1      the solver holds the terms and wide
                                 multiply-adds; never while the refit runs
``shared_enable``   in    1
``shared_first_a``  in    28
``shared_first_b``  in    26
``shared_second_a`` in    28
``shared_second_b`` in    26
``first_partial``   out   156
``second_partial``  out   156
=================== ===== ====== =================================================

The refit buffer (two SRAMs) is inside the unit.  When the refit is skipped
``refined`` is 0 and ``pose_out`` equals ``pose_in``.
