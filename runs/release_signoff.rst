Release 1.0 sign-off
====================

``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8`` ran in a
fresh clone of commit 345a2a9 with an empty ``build/`` and the locked limits
beside it, from 16:43.  Both levels were built from RTL to GDS, then signed
off, partition first, with ``--record``, and the own checks followed.  The
release checks (``signoff run --release``) ran on the same databases with
their own output folders, the partition's beside the top's sign-off.  An
earlier clean run of commit 3a5170d stopped at the partition's gate-level
simulation, where two assertions of the new SOLVE unit fired from random
start states (moved to the unit bench in 345a2a9); its layouts were the
same.

=========================== ================================================
Step                        Result
=========================== ================================================
partition sign-off          SIGNOFF PASS, 27 checks
partition release check     SIGNOFF PASS, 28 checks
top sign-off                SIGNOFF FAIL, mutants 80% of 30 against 85%,
                            rtl check in error (an unmapped memory cell),
                            27 checks passed
top release check           started, not finished when this was written
own checks                  all passed (make signoff), SLVT 13.3% top
=========================== ================================================

.. code-block:: text

   figures: bench_batch_cycles=517.4 synth_cells=24559 die_area_um2=13586 ... setup_slack_ns=0.009371 hold_slack_ns=0.008824
   SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  mutants      1 of 2 items passed, 3775 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   figures: bench_batch_cycles=517.4 synth_cells=46076 die_area_um2=85991 ... setup_slack_ns=0.019319 hold_slack_ns=0.006891
   SIGNOFF FAIL sawyer_ransac (not signed off): 27 passed; failed: mutants, rtl; not applicable: frozen, antenna, rebuilt, faults, record
   rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   func SS setup wns 8.9 tns 0.0 (signed off)
   func FF hold wns 7.0 tns 0.0 (signed off)
   shift SS setup wns 7322.7 tns 0.0 (signed off)
   shift FF hold wns 7.0 tns 0.0 (signed off)

The top's mutation draw changed with the hand-written refit.  Six faults
survive the top-level testbench: a high bit of the tally's sample total
stuck at 1 (frames with few samples never set it), the update's saturation
select for c' and s' (the normalized pose never reaches the 18-bit limit),
a bit of the sampler's column square, a partition lane-control stage mark,
an SRAM enable held on in the match memory, and the AXI command toggle's
reset.  Each needs a test that reaches it; none was written in this run,
and the row stands in ``signoff/pending``.

The rtl check compares the layout's registers with the RTL as the sign-off
reads it.  Its reader left one memory cell unmapped, so the comparison did
not run and the check ended in an error.  The new refit holds unpacked
register arrays written under per-entry clock gates (the SOLVE unit's
entries and quotients); which of them was inferred as a memory was not
traced in this run.  Writing them as packed vectors is the next step, and
it needs another clean run.  The equivalence and gate-level checks of the
same netlists passed.

Worst paths
-----------

The tables are written by ``make worst-paths`` from the release databases,
with the flow's own extraction of each level and, for the flat rows, the
hand-off parasitics with every partition copy in full.

What would be tried next on each:

- Partition setup: the worst path is the scan input ``scan_in[3]`` to its
  first flop (8.6 ps), timed at speed in func mode.  Its budget, not its
  logic, sets it; a port buffer placed next to the flop would give margin.
  The match-memory word to the lanes' ``common_high_1`` registers follows at
  8.9 ps; moving the word register toward the lanes or retiming one partial
  product would be next.
- Partition hold: scan shift paths between neighbouring flops (8.8 ps and
  up), already repaired to the 10 ps margin within a few ps.  A hold margin
  of 12 ps in the partition's repair would be the next step.
- Top setup: the stop threshold unit's square to remainder path (10.4 ps)
  and the refit point stage's partial products (14.4 ps).  A second cycle
  for the threshold's root step (the loop has 17 cycles of slack) and a
  pipelined first partial product would be next.
- Top hold: the ``aclk`` scan input to its first flop (7.4 ps) and scan
  shift paths in the spine.  A hold buffer at ``scan_in[28]`` would be next.
- Flat: the worst paths lie inside the copies (8.9 ps setup, the same path
  in every copy) and at the ``match_data`` inputs (7.0 ps hold).  The worst
  boundary crossing holds by 27.6 ps (``u_score2`` outputs into the port
  registers at FF), so no boundary path needs work.

**sawyer_score, func mode, setup at SS, five worst paths**

==== ========== ===== =================================== ===============================================
Path Slack (ps) Clock Start                               End
==== ========== ===== =================================== ===============================================
1    8.6        clk   ``scan_in[3]``                      ``cnt_lane1[9]$_DFFE_PP_/SI``
2    8.9        clk   ``u_match_mem.word[18]$_DFF_P_/QN`` ``u_lane0.common_high_1[16]$_DFF_P_/D``
3    11.1       clk   ``u_match_mem.word[7]$_DFF_P_/QN``  ``g_lane1.u_lane1.common_high_1[25]$_DFF_P_/D``
4    12.5       clk   ``u_match_mem.word[18]$_DFF_P_/QN`` ``g_lane1.u_lane1.common_high_1[14]$_DFF_P_/D``
5    12.5       clk   ``u_match_mem.word[7]$_DFF_P_/QN``  ``u_lane0.common_high_1[22]$_DFF_P_/D``
==== ========== ===== =================================== ===============================================

**sawyer_score, func mode, hold at FF, five worst paths**

==== ========== ===== ============================================ ================================================
Path Slack (ps) Clock Start                                        End
==== ========== ===== ============================================ ================================================
1    8.8        clk   ``scan_in[0]``                               ``u_lane0.common_high_1[14]$_DFF_P_/SI``
2    9.5        clk   ``u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_load_port.length[1]$_DFF_P_/SI``
3    9.5        clk   ``g_lane1.u_lane1.point_y_2[19]$_DFF_P_/QN`` ``u_load_port.hyp_second[75]$_DFF_P_/SI``
4    9.9        clk   ``g_lane1.u_lane1.depth_4[2]$_DFF_P_/QN``    ``g_lane1.u_lane1.axis_y_high_3[13]$_DFF_P_/SI``
5    10.3       clk   ``u_lane_ctl.stage_first[1]$_DFF_P_/QN``     ``u_load_port.own_count[9]$_DFF_P_/SI``
==== ========== ===== ============================================ ================================================

**sawyer_score, shift mode, setup at SS, five worst paths**

==== ========== ===== ============================================ ==============================================
Path Slack (ps) Clock Start                                        End
==== ========== ===== ============================================ ==============================================
1    7508.6     clk   ``scan_in[3]``                               ``cnt_lane1[9]$_DFFE_PP_/SI``
2    7520.3     clk   ``scan_in[2]``                               ``u_load_port.pointer[2]$_DFFE_PP_/SI``
3    7522.5     clk   ``scan_in[1]``                               ``g_lane1.u_lane1.axis_y_low_3[0]$_DFF_P_/SI``
4    7524.8     clk   ``g_lane1.u_lane1.error_x_6[17]$_DFF_P_/QN`` ``scan_out[1]``
5    7539.9     clk   ``u_match_mem.record[8]$_DFF_P_/QN``         ``scan_out[0]``
==== ========== ===== ============================================ ==============================================

**sawyer_score, shift mode, hold at FF, five worst paths**

==== ========== ===== ============================================ ================================================
Path Slack (ps) Clock Start                                        End
==== ========== ===== ============================================ ================================================
1    8.8        clk   ``scan_in[0]``                               ``u_lane0.common_high_1[14]$_DFF_P_/SI``
2    9.5        clk   ``u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_load_port.length[1]$_DFF_P_/SI``
3    9.5        clk   ``g_lane1.u_lane1.point_y_2[19]$_DFF_P_/QN`` ``u_load_port.hyp_second[75]$_DFF_P_/SI``
4    9.9        clk   ``g_lane1.u_lane1.depth_4[2]$_DFF_P_/QN``    ``g_lane1.u_lane1.axis_y_high_3[13]$_DFF_P_/SI``
5    10.3       clk   ``u_lane_ctl.stage_first[1]$_DFF_P_/QN``     ``u_load_port.own_count[9]$_DFF_P_/SI``
==== ========== ===== ============================================ ================================================

**sawyer_ransac, func mode, setup at SS, five worst paths**

==== ========== ===== ===== ===== ==================================================== ===========================================================
Path Slack (ps) Clock From  To    Start                                                End
==== ========== ===== ===== ===== ==================================================== ===========================================================
1    10.4       clk   spine spine ``u_tally.u_stop_threshold.square[23]$_DFFE_PP_/QN`` ``u_tally.u_stop_threshold.remainder[12]$_DFFE_PP_/D``
2    14.4       clk   spine spine ``u_refit.u_point.u_multiply_add.a0[2]$_DFF_P_/QN``  ``u_refit.u_point.u_multiply_add.partial[0][31]$_DFF_P_/D``
3    14.4       clk   spine spine ``u_refit.u_point.u_multiply_add.a0[2]$_DFF_P_/QN``  ``u_refit.u_point.u_multiply_add.partial[0][30]$_DFF_P_/D``
4    18.2       clk   spine spine ``u_solver.u_product.first_a_held[3]$_DFF_P_/QN``    ``u_solver.u_product.first_low[39]$_DFF_P_/D``
5    18.3       clk   spine spine ``u_solver.u_product.second_a_held[15]$_DFF_P_/QN``  ``u_solver.u_product.second_high[28]$_DFF_P_/D``
==== ========== ===== ===== ===== ==================================================== ===========================================================

**sawyer_ransac, func mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== =============================================== ==================================================
Path Slack (ps) Clock From  To    Start                                           End
==== ========== ===== ===== ===== =============================================== ==================================================
1    7.4        aclk  port  spine ``scan_in[28]``                                 ``u_axi_regs.tau[1]$_DFFE_PP_/SI``
2    9.0        clk   spine spine ``u_solver.u_sqrt.remainder[1]$_DFFE_PP_/QN``   ``u_solver.u_sqrt.remainder[0]$_DFFE_PP_/SI``
3    9.8        clk   spine spine ``u_event_counters.hyps_scored[26]$_DFF_P_/QN`` ``u_event_counters.search_cycles[27]$_DFF_P_/SI``
4    9.9        clk   spine spine ``u_event_counters.frames[20]$_DFF_P_/QN``      ``u_event_counters.parity_errors[19]$_DFF_P_/SI``
5    9.9        clk   spine spine ``u_event_counters.hyps_scored[28]$_DFF_P_/QN`` ``u_event_counters.pairs_rejected[29]$_DFF_P_/SI``
==== ========== ===== ===== ===== =============================================== ==================================================

**sawyer_ransac, shift mode, setup at SS, five worst paths**

==== ========== ===== ==== ===== ================= ======================================
Path Slack (ps) Clock From To    Start             End
==== ========== ===== ==== ===== ================= ======================================
1    7322.7     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[19]$_DFF_P_/D``
2    7324.2     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[21]$_DFF_P_/D``
3    7324.8     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[27]$_DFF_P_/D``
4    7325.9     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[20]$_DFF_P_/D``
5    7326.9     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[26]$_DFF_P_/D``
==== ========== ===== ==== ===== ================= ======================================

**sawyer_ransac, shift mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== =============================================== ==================================================
Path Slack (ps) Clock From  To    Start                                           End
==== ========== ===== ===== ===== =============================================== ==================================================
1    7.4        aclk  port  spine ``scan_in[28]``                                 ``u_axi_regs.tau[1]$_DFFE_PP_/SI``
2    9.0        clk   spine spine ``u_solver.u_sqrt.remainder[1]$_DFFE_PP_/QN``   ``u_solver.u_sqrt.remainder[0]$_DFFE_PP_/SI``
3    9.8        clk   spine spine ``u_event_counters.hyps_scored[26]$_DFF_P_/QN`` ``u_event_counters.search_cycles[27]$_DFF_P_/SI``
4    9.9        clk   spine spine ``u_event_counters.frames[20]$_DFF_P_/QN``      ``u_event_counters.parity_errors[19]$_DFF_P_/SI``
5    9.9        clk   spine spine ``u_event_counters.hyps_scored[28]$_DFF_P_/QN`` ``u_event_counters.pairs_rejected[29]$_DFF_P_/SI``
==== ========== ===== ===== ===== =============================================== ==================================================

**Flat, func mode, setup at SS, five worst paths**

==== ========== ===== ======== ======== ==================================================== ======================================================
Path Slack (ps) Clock From     To       Start                                                End
==== ========== ===== ======== ======== ==================================================== ======================================================
1    8.9        clk   u_score3 u_score3 ``u_score3/u_match_mem.word[18]$_DFF_P_/QN``         ``u_score3/u_lane0.common_high_1[16]$_DFF_P_/D``
2    8.9        clk   u_score0 u_score0 ``u_score0/u_match_mem.word[18]$_DFF_P_/QN``         ``u_score0/u_lane0.common_high_1[16]$_DFF_P_/D``
3    8.9        clk   u_score1 u_score1 ``u_score1/u_match_mem.word[18]$_DFF_P_/QN``         ``u_score1/u_lane0.common_high_1[16]$_DFF_P_/D``
4    8.9        clk   u_score2 u_score2 ``u_score2/u_match_mem.word[18]$_DFF_P_/QN``         ``u_score2/u_lane0.common_high_1[16]$_DFF_P_/D``
5    10.4       clk   spine    spine    ``u_tally.u_stop_threshold.square[23]$_DFFE_PP_/QN`` ``u_tally.u_stop_threshold.remainder[12]$_DFFE_PP_/D``
==== ========== ===== ======== ======== ==================================================== ======================================================

**Flat, func mode, hold at FF, five worst paths**

==== ========== ===== ======== ======== =================================================== =============================================
Path Slack (ps) Clock From     To       Start                                               End
==== ========== ===== ======== ======== =================================================== =============================================
1    7.0        clk   port     spine    ``match_data[71]``                                  ``u_match_in.beat_data[71]$_DFF_P_/D``
2    7.4        aclk  port     spine    ``scan_in[28]``                                     ``u_axi_regs.tau[1]$_DFFE_PP_/SI``
3    9.0        clk   spine    spine    ``u_solver.u_sqrt.remainder[1]$_DFFE_PP_/QN``       ``u_solver.u_sqrt.remainder[0]$_DFFE_PP_/SI``
4    9.5        clk   u_score3 u_score3 ``u_score3/u_lane_ctl.stage_collect[6]$_DFF_P_/QN`` ``u_score3/u_load_port.length[1]$_DFF_P_/SI``
5    9.5        clk   u_score1 u_score1 ``u_score1/u_lane_ctl.stage_collect[6]$_DFF_P_/QN`` ``u_score1/u_load_port.length[1]$_DFF_P_/SI``
==== ========== ===== ======== ======== =================================================== =============================================

**Flat, shift mode, setup at SS, five worst paths**

==== ========== ===== ==== ===== ================= ======================================
Path Slack (ps) Clock From To    Start             End
==== ========== ===== ==== ===== ================= ======================================
1    7322.7     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[19]$_DFF_P_/D``
2    7324.2     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[21]$_DFF_P_/D``
3    7324.8     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[27]$_DFF_P_/D``
4    7325.9     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[20]$_DFF_P_/D``
5    7326.9     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[26]$_DFF_P_/D``
==== ========== ===== ==== ===== ================= ======================================

**Flat, shift mode, hold at FF, five worst paths**

==== ========== ===== ======== ======== =================================================== =============================================
Path Slack (ps) Clock From     To       Start                                               End
==== ========== ===== ======== ======== =================================================== =============================================
1    7.0        clk   port     spine    ``match_data[71]``                                  ``u_match_in.beat_data[71]$_DFF_P_/D``
2    7.4        aclk  port     spine    ``scan_in[28]``                                     ``u_axi_regs.tau[1]$_DFFE_PP_/SI``
3    9.0        clk   spine    spine    ``u_solver.u_sqrt.remainder[1]$_DFFE_PP_/QN``       ``u_solver.u_sqrt.remainder[0]$_DFFE_PP_/SI``
4    9.5        clk   u_score3 u_score3 ``u_score3/u_lane_ctl.stage_collect[6]$_DFF_P_/QN`` ``u_score3/u_load_port.length[1]$_DFF_P_/SI``
5    9.5        clk   u_score1 u_score1 ``u_score1/u_lane_ctl.stage_collect[6]$_DFF_P_/QN`` ``u_score1/u_load_port.length[1]$_DFF_P_/SI``
==== ========== ===== ======== ======== =================================================== =============================================

**Flat, func mode, setup at SS, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =======================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =======================================================
into u_score0 from the spine 133.9      clk   spine    u_score0 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score0/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score0 from a port    77.7       clk   port     u_score0 ``scan_in[3]``                                    ``u_score0/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score0 to the spine 369.5      clk   u_score0 spine    ``u_score0/u_match_mem.record[27]$_DFF_P_/QN``    ``u_port_regs.g_inlier[0].data[27]$_DFF_P_/D``
out of u_score0 to a port    127.7      clk   u_score0 port     ``u_score0/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[3]``
into u_score1 from the spine 165.2      clk   spine    u_score1 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score1/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score1 from a port    139.2      clk   port     u_score1 ``scan_in[7]``                                    ``u_score1/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score1 to the spine 525.6      clk   u_score1 spine    ``u_score1/inl_done$_DFF_P_/QN``                  ``u_port_regs.inl_done[1]$_DFF_P_/D``
out of u_score1 to a port    175.8      clk   u_score1 port     ``u_score1/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[6]``
into u_score2 from the spine 191.4      clk   spine    u_score2 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score2/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score2 from a port    129.2      clk   port     u_score2 ``scan_in[9]``                                    ``u_score2/g_lane1.u_lane1.axis_y_low_3[0]$_DFF_P_/SI``
out of u_score2 to the spine 613.3      clk   u_score2 spine    ``u_score2/inl_valid$_DFF_P_/QN``                 ``u_port_regs.inl_valid[2]$_DFF_P_/D``
out of u_score2 to a port    125.3      clk   u_score2 port     ``u_score2/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[8]``
into u_score3 from the spine 147.1      clk   spine    u_score3 ``u_port_regs.part_load_data[105]$_DFF_P_/QN``    ``u_score3/u_load_port.beat_data[105]$_DFF_P_/D``
into u_score3 from a port    65.2       clk   port     u_score3 ``scan_in[15]``                                   ``u_score3/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score3 to the spine 423.4      clk   u_score3 spine    ``u_score3/u_match_mem.record[27]$_DFF_P_/QN``    ``u_port_regs.g_inlier[3].data[27]$_DFF_P_/D``
out of u_score3 to a port    81.7       clk   u_score3 port     ``u_score3/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[12]``
============================ ========== ===== ======== ======== ================================================= =======================================================

**Flat, func mode, hold at FF, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =======================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =======================================================
into u_score0 from the spine 121.2      clk   spine    u_score0 ``u_port_regs.part_rst_n[0]$_SDFF_PP1_/QN``       ``u_score0/rst_reg_n$_DFF_P_/D``
into u_score0 from a port    91.1       clk   port     u_score0 ``scan_in[1]``                                    ``u_score0/g_lane1.u_lane1.axis_y_low_3[0]$_DFF_P_/SI``
out of u_score0 to the spine 81.3       clk   u_score0 spine    ``u_score0/u_match_mem.record[96]$_DFF_P_/QN``    ``u_port_regs.g_inlier[0].data[96]$_DFF_P_/D``
out of u_score0 to a port    110.2      clk   u_score0 port     ``u_score0/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[2]``
into u_score1 from the spine 56.8       clk   spine    u_score1 ``u_port_regs.part_ctl_decide[1]$_DFF_P_/QN``     ``u_score1/decide$_DFF_P_/D``
into u_score1 from a port    61.2       clk   port     u_score1 ``scan_in[6]``                                    ``u_score1/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score1 to the spine 37.3       clk   u_score1 spine    ``u_score1/u_match_mem.record[104]$_DFF_P_/QN``   ``u_port_regs.g_inlier[1].data[104]$_DFF_P_/D``
out of u_score1 to a port    72.1       clk   u_score1 port     ``u_score1/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[7]``
into u_score2 from the spine 57.4       clk   spine    u_score2 ``u_port_regs.part_ctl_start[2]$_DFF_P_/QN``      ``u_score2/start$_SDFF_PP0_/D``
into u_score2 from a port    61.9       clk   port     u_score2 ``scan_in[11]``                                   ``u_score2/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score2 to the spine 27.6       clk   u_score2 spine    ``u_score2/u_match_mem.record[105]$_DFF_P_/QN``   ``u_port_regs.g_inlier[2].data[105]$_DFF_P_/D``
out of u_score2 to a port    73.3       clk   u_score2 port     ``u_score2/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[10]``
into u_score3 from the spine 130.5      clk   spine    u_score3 ``u_port_regs.part_ctl_start[3]$_DFF_P_/QN``      ``u_score3/start$_SDFF_PP0_/D``
into u_score3 from a port    90.4       clk   port     u_score3 ``scan_in[14]``                                   ``u_score3/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score3 to the spine 49.3       clk   u_score3 spine    ``u_score3/cnt_lane1[6]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[36]$_DFF_P_/D``
out of u_score3 to a port    110.1      clk   u_score3 port     ``u_score3/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[14]``
============================ ========== ===== ======== ======== ================================================= =======================================================

**Flat, shift mode, setup at SS, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =======================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =======================================================
into u_score0 from the spine 9133.9     clk   spine    u_score0 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score0/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score0 from a port    7577.7     clk   port     u_score0 ``scan_in[3]``                                    ``u_score0/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score0 to the spine 9369.5     clk   u_score0 spine    ``u_score0/u_match_mem.record[27]$_DFF_P_/QN``    ``u_port_regs.g_inlier[0].data[27]$_DFF_P_/D``
out of u_score0 to a port    7627.7     clk   u_score0 port     ``u_score0/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[3]``
into u_score1 from the spine 9165.2     clk   spine    u_score1 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score1/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score1 from a port    7639.2     clk   port     u_score1 ``scan_in[7]``                                    ``u_score1/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score1 to the spine 9525.6     clk   u_score1 spine    ``u_score1/inl_done$_DFF_P_/QN``                  ``u_port_regs.inl_done[1]$_DFF_P_/D``
out of u_score1 to a port    7675.8     clk   u_score1 port     ``u_score1/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[6]``
into u_score2 from the spine 9191.4     clk   spine    u_score2 ``u_port_regs.part_load_data[72]$_DFF_P_/QN``     ``u_score2/u_load_port.beat_data[72]$_DFF_P_/D``
into u_score2 from a port    7629.2     clk   port     u_score2 ``scan_in[9]``                                    ``u_score2/g_lane1.u_lane1.axis_y_low_3[0]$_DFF_P_/SI``
out of u_score2 to the spine 9613.5     clk   u_score2 spine    ``u_score2/inl_valid$_DFF_P_/QN``                 ``u_port_regs.inl_valid[2]$_DFF_P_/D``
out of u_score2 to a port    7625.3     clk   u_score2 port     ``u_score2/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[8]``
into u_score3 from the spine 9147.1     clk   spine    u_score3 ``u_port_regs.part_load_data[105]$_DFF_P_/QN``    ``u_score3/u_load_port.beat_data[105]$_DFF_P_/D``
into u_score3 from a port    7565.2     clk   port     u_score3 ``scan_in[15]``                                   ``u_score3/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score3 to the spine 9423.4     clk   u_score3 spine    ``u_score3/u_match_mem.record[27]$_DFF_P_/QN``    ``u_port_regs.g_inlier[3].data[27]$_DFF_P_/D``
out of u_score3 to a port    7581.7     clk   u_score3 port     ``u_score3/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[12]``
============================ ========== ===== ======== ======== ================================================= =======================================================

**Flat, shift mode, hold at FF, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =======================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =======================================================
into u_score0 from the spine 121.2      clk   spine    u_score0 ``u_port_regs.part_rst_n[0]$_SDFF_PP1_/QN``       ``u_score0/rst_reg_n$_DFF_P_/D``
into u_score0 from a port    91.1       clk   port     u_score0 ``scan_in[1]``                                    ``u_score0/g_lane1.u_lane1.axis_y_low_3[0]$_DFF_P_/SI``
out of u_score0 to the spine 81.3       clk   u_score0 spine    ``u_score0/u_match_mem.record[96]$_DFF_P_/QN``    ``u_port_regs.g_inlier[0].data[96]$_DFF_P_/D``
out of u_score0 to a port    110.2      clk   u_score0 port     ``u_score0/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[2]``
into u_score1 from the spine 56.8       clk   spine    u_score1 ``u_port_regs.part_ctl_decide[1]$_DFF_P_/QN``     ``u_score1/decide$_DFF_P_/D``
into u_score1 from a port    61.2       clk   port     u_score1 ``scan_in[6]``                                    ``u_score1/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score1 to the spine 37.3       clk   u_score1 spine    ``u_score1/u_match_mem.record[104]$_DFF_P_/QN``   ``u_port_regs.g_inlier[1].data[104]$_DFF_P_/D``
out of u_score1 to a port    72.1       clk   u_score1 port     ``u_score1/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[7]``
into u_score2 from the spine 57.4       clk   spine    u_score2 ``u_port_regs.part_ctl_start[2]$_DFF_P_/QN``      ``u_score2/start$_SDFF_PP0_/D``
into u_score2 from a port    61.9       clk   port     u_score2 ``scan_in[11]``                                   ``u_score2/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score2 to the spine 27.6       clk   u_score2 spine    ``u_score2/u_match_mem.record[105]$_DFF_P_/QN``   ``u_port_regs.g_inlier[2].data[105]$_DFF_P_/D``
out of u_score2 to a port    73.3       clk   u_score2 port     ``u_score2/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[10]``
into u_score3 from the spine 130.5      clk   spine    u_score3 ``u_port_regs.part_ctl_start[3]$_DFF_P_/QN``      ``u_score3/start$_SDFF_PP0_/D``
into u_score3 from a port    90.4       clk   port     u_score3 ``scan_in[14]``                                   ``u_score3/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score3 to the spine 49.3       clk   u_score3 spine    ``u_score3/cnt_lane1[6]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[36]$_DFF_P_/D``
out of u_score3 to a port    110.1      clk   u_score3 port     ``u_score3/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[14]``
============================ ========== ===== ======== ======== ================================================= =======================================================


