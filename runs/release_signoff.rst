Release 1.0 sign-off
====================

``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8`` ran in a
fresh clone of commit d78051e with an empty ``build/`` and the locked limits
beside it, from 22:07 on 2026-12-23.  Both levels were built from RTL to
GDS, then signed off, partition first, with ``--record``, and every own
check followed.  The target ended with "every step passed".  The release
checks (``signoff run --release``) ran on the same databases with their own
output folders, the partition's beside the partition's sign-off and the
top's beside the top's, and ``make handoff`` and ``make pictures`` ran in
the same clone.  A clean run of 08ad590 a few minutes earlier gave the
sign-off command ``--release`` together with ``--record``, which it refuses
(SIGNOFF ERROR at both levels); d78051e changes only that line back.

=========================== ================================================
Step                        Result
=========================== ================================================
partition sign-off          SIGNOFF PASS, 27 checks
partition release check     SIGNOFF PASS, 28 checks
top sign-off                SIGNOFF PASS, 29 checks
top release check           SIGNOFF PASS, 30 checks
own checks                  all passed (make signoff), SLVT 8.6% partition
                            and 9.4% top
=========================== ================================================

.. code-block:: text

   figures: bench_batch_cycles=517.4 synth_cells=24559 die_area_um2=13586 ... setup_slack_ns=0.009371 hold_slack_ns=0.008824
   SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 3876 s
   figures: bench_batch_cycles=517.4 synth_cells=46076 die_area_um2=85991 ... setup_slack_ns=0.015071 hold_slack_ns=0.009702
   SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   func SS setup wns 8.9 tns 0.0 (signed off)
   func FF hold wns 9.5 tns 0.0 (signed off)
   shift SS setup wns 7331.2 tns 0.0 (signed off)
   ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
   SCAN PASS 29 chains, 8561 bits checked

The two failures of the run of 345a2a9 were fixed at their causes.  The
rtl check's reader had inferred the SOLVE unit's unpacked entry and
quotient arrays as one memory cell; as packed vectors they map to registers,
and the check compared all registers (7 of 7 items).  The same fix let the
mutation run's prover model the design, which proved the sampler's
``column_square`` fault equivalent.  The stop frames of ``test=thresholds``
catch the tally's ``samples`` fault, and the top's mutants reach 26 of 30
(86.7%) and 19 of 20 in control logic.  The survivors are the update's S1
saturation select, a lane-control mark of ``u_score0`` (whose count always
equals the batch length), the match memory's SRAM enable held on while idle
and the AXI command toggle's reset, none of which the ports can show
(Testbench, Mutants).

The packed registers moved the top's layout, which then missed setup by
26 ps after routing on the refit divider (Top level, repair after routing).
The top now repairs its routed layout on extracted wires, as the partition
does.

Worst paths
-----------

The tables are written by ``make worst-paths`` from the release databases,
with the flow's own extraction of each level and, for the flat rows, the
hand-off parasitics with every partition copy in full.

What would be tried next on each:

- Partition setup: the scan input ``scan_in[3]`` to its first flop (8.6 ps),
  timed at speed in func mode, set by its budget.  A port buffer next to the
  flop would give margin.  The match-memory word to the lanes'
  ``common_high_1`` registers follows at 8.9 ps; moving the word register
  toward the lanes would be next.
- Partition hold: scan shift paths between neighbouring flops (8.8 ps and
  up), repaired to the 10 ps margin within a few ps.  A hold margin of
  12 ps in the partition's repair would be next.
- Top setup: the refit multiply-add's first partial products and the
  solver's square root and divider steps (10.8 to 11.3 ps).  A pipelined
  first partial product and a second cycle for the root step would be next.
- Top hold: scan shift paths in the spine (9.9 ps and up).  A hold margin
  of 12 ps in the top's repair would be next.
- Flat: the worst setup path lies inside the copies (8.9 ps, the
  partition's own worst), and the worst hold path too (9.5 ps,
  ``u_score0``).  The worst boundary crossing holds by 30.3 ps
  (``u_score2`` counts into the port registers at FF), so no boundary path
  needs work.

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

==== ========== ===== ===== ===== =================================================== ================================================
Path Slack (ps) Clock From  To    Start                                               End
==== ========== ===== ===== ===== =================================================== ================================================
1    10.8       clk   spine spine ``u_refit.u_mac.a0[27]$_DFF_P_/QN``                 ``u_refit.u_mac.partial[2][35]$_DFF_P_/D``
2    10.8       clk   spine spine ``u_solver.u_sqrt.pending[38]$_DFFE_PP_/QN``        ``u_solver.u_sqrt.remainder[14]$_DFFE_PP_/D``
3    11.1       clk   spine spine ``u_solver.u_divider.divisor_held[0]$_DFFE_PP_/QN`` ``u_solver.u_divider.remainder[35]$_DFFE_PP_/D``
4    11.1       clk   spine spine ``u_refit.u_mac.a0[17]$_DFF_P_/QN``                 ``u_refit.u_mac.partial[1][23]$_DFF_P_/D``
5    11.3       clk   spine spine ``u_refit.u_mac.a0[17]$_DFF_P_/QN``                 ``u_refit.u_mac.partial[1][24]$_DFF_P_/D``
==== ========== ===== ===== ===== =================================================== ================================================

**sawyer_ransac, func mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== ================================================== ==================================================
Path Slack (ps) Clock From  To    Start                                              End
==== ========== ===== ===== ===== ================================================== ==================================================
1    9.9        clk   spine spine ``u_pose_out.pose_data[33]$_DFF_P_/QN``            ``u_pose_out.pose_data[39]$_DFF_P_/SI``
2    10.2       clk   spine spine ``u_event_counters.pairs_rejected[27]$_DFF_P_/QN`` ``u_event_counters.pairs_rejected[26]$_DFF_P_/SI``
3    10.2       clk   spine spine ``u_event_counters.last_frame[9]$_DFFE_PP_/QN``    ``u_event_counters.frames[26]$_DFF_P_/SI``
4    10.2       clk   spine spine ``u_event_counters.search_cycles[19]$_DFF_P_/QN``  ``u_event_counters.parity_errors[19]$_DFF_P_/SI``
5    10.3       clk   spine spine ``u_event_counters.hyps_scored[25]$_DFF_P_/QN``    ``u_event_counters.hyps_scored[24]$_DFF_P_/SI``
==== ========== ===== ===== ===== ================================================== ==================================================

**sawyer_ransac, shift mode, setup at SS, five worst paths**

==== ========== ===== ==== ===== ================= ======================================
Path Slack (ps) Clock From To    Start             End
==== ========== ===== ==== ===== ================= ======================================
1    7331.2     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[26]$_DFF_P_/D``
2    7332.3     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[21]$_DFF_P_/D``
3    7333.0     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[20]$_DFF_P_/D``
4    7333.7     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[18]$_DFF_P_/D``
5    7334.4     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[23]$_DFF_P_/D``
==== ========== ===== ==== ===== ================= ======================================

**sawyer_ransac, shift mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== ================================================== ==================================================
Path Slack (ps) Clock From  To    Start                                              End
==== ========== ===== ===== ===== ================================================== ==================================================
1    9.9        clk   spine spine ``u_pose_out.pose_data[33]$_DFF_P_/QN``            ``u_pose_out.pose_data[39]$_DFF_P_/SI``
2    10.2       clk   spine spine ``u_event_counters.pairs_rejected[27]$_DFF_P_/QN`` ``u_event_counters.pairs_rejected[26]$_DFF_P_/SI``
3    10.2       clk   spine spine ``u_event_counters.last_frame[9]$_DFFE_PP_/QN``    ``u_event_counters.frames[26]$_DFF_P_/SI``
4    10.2       clk   spine spine ``u_event_counters.search_cycles[19]$_DFF_P_/QN``  ``u_event_counters.parity_errors[19]$_DFF_P_/SI``
5    10.3       clk   spine spine ``u_event_counters.hyps_scored[25]$_DFF_P_/QN``    ``u_event_counters.hyps_scored[24]$_DFF_P_/SI``
==== ========== ===== ===== ===== ================================================== ==================================================

**Flat, func mode, setup at SS, five worst paths**

==== ========== ===== ======== ======== ============================================ ================================================
Path Slack (ps) Clock From     To       Start                                        End
==== ========== ===== ======== ======== ============================================ ================================================
1    8.9        clk   u_score0 u_score0 ``u_score0/u_match_mem.word[18]$_DFF_P_/QN`` ``u_score0/u_lane0.common_high_1[16]$_DFF_P_/D``
2    8.9        clk   u_score3 u_score3 ``u_score3/u_match_mem.word[18]$_DFF_P_/QN`` ``u_score3/u_lane0.common_high_1[16]$_DFF_P_/D``
3    8.9        clk   u_score1 u_score1 ``u_score1/u_match_mem.word[18]$_DFF_P_/QN`` ``u_score1/u_lane0.common_high_1[16]$_DFF_P_/D``
4    8.9        clk   u_score2 u_score2 ``u_score2/u_match_mem.word[18]$_DFF_P_/QN`` ``u_score2/u_lane0.common_high_1[16]$_DFF_P_/D``
5    10.8       clk   spine    spine    ``u_refit.u_mac.a0[27]$_DFF_P_/QN``          ``u_refit.u_mac.partial[2][35]$_DFF_P_/D``
==== ========== ===== ======== ======== ============================================ ================================================

**Flat, func mode, hold at FF, five worst paths**

==== ========== ===== ======== ======== ===================================================== ==================================================
Path Slack (ps) Clock From     To       Start                                                 End
==== ========== ===== ======== ======== ===================================================== ==================================================
1    9.5        clk   u_score0 u_score0 ``u_score0/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score0/u_load_port.length[1]$_DFF_P_/SI``
2    9.5        clk   u_score1 u_score1 ``u_score1/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score1/u_load_port.length[1]$_DFF_P_/SI``
3    9.5        clk   u_score3 u_score3 ``u_score3/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score3/u_load_port.length[1]$_DFF_P_/SI``
4    9.5        clk   u_score2 u_score2 ``u_score2/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score2/u_load_port.length[1]$_DFF_P_/SI``
5    9.5        clk   u_score0 u_score0 ``u_score0/g_lane1.u_lane1.point_y_2[19]$_DFF_P_/QN`` ``u_score0/u_load_port.hyp_second[75]$_DFF_P_/SI``
==== ========== ===== ======== ======== ===================================================== ==================================================

**Flat, shift mode, setup at SS, five worst paths**

==== ========== ===== ==== ===== ================= ======================================
Path Slack (ps) Clock From To    Start             End
==== ========== ===== ==== ===== ================= ======================================
1    7331.2     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[26]$_DFF_P_/D``
2    7332.3     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[21]$_DFF_P_/D``
3    7333.0     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[20]$_DFF_P_/D``
4    7333.7     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[18]$_DFF_P_/D``
5    7334.4     aclk  port spine ``axi_araddr[7]`` ``u_axi_regs.axi_rdata[23]$_DFF_P_/D``
==== ========== ===== ==== ===== ================= ======================================

**Flat, shift mode, hold at FF, five worst paths**

==== ========== ===== ======== ======== ===================================================== ==================================================
Path Slack (ps) Clock From     To       Start                                                 End
==== ========== ===== ======== ======== ===================================================== ==================================================
1    9.5        clk   u_score0 u_score0 ``u_score0/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score0/u_load_port.length[1]$_DFF_P_/SI``
2    9.5        clk   u_score1 u_score1 ``u_score1/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score1/u_load_port.length[1]$_DFF_P_/SI``
3    9.5        clk   u_score3 u_score3 ``u_score3/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score3/u_load_port.length[1]$_DFF_P_/SI``
4    9.5        clk   u_score2 u_score2 ``u_score2/u_lane_ctl.stage_collect[6]$_DFF_P_/QN``   ``u_score2/u_load_port.length[1]$_DFF_P_/SI``
5    9.5        clk   u_score0 u_score0 ``u_score0/g_lane1.u_lane1.point_y_2[19]$_DFF_P_/QN`` ``u_score0/u_load_port.hyp_second[75]$_DFF_P_/SI``
==== ========== ===== ======== ======== ===================================================== ==================================================

**Flat, func mode, setup at SS, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ===================================================== ================================================
Path                         Slack (ps) Clock From     To       Start                                                 End
============================ ========== ===== ======== ======== ===================================================== ================================================
into u_score0 from the spine 146.2      clk   spine    u_score0 ``u_port_regs.part_load_data[71]$_DFF_P_/QN``         ``u_score0/u_load_port.beat_data[71]$_DFF_P_/D``
into u_score0 from a port    77.1       clk   port     u_score0 ``scan_in[2]``                                        ``u_score0/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score0 to the spine 375.6      clk   u_score0 spine    ``u_score0/u_match_mem.record[7]$_DFF_P_/QN``         ``u_port_regs.g_inlier[0].data[7]$_DFF_P_/D``
out of u_score0 to a port    103.4      clk   u_score0 port     ``u_score0/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[2]``
into u_score1 from the spine 196.8      clk   spine    u_score1 ``u_port_regs.part_load_data[71]$_DFF_P_/QN``         ``u_score1/u_load_port.beat_data[71]$_DFF_P_/D``
into u_score1 from a port    135.9      clk   port     u_score1 ``scan_in[6]``                                        ``u_score1/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score1 to the spine 575.0      clk   u_score1 spine    ``u_score1/cnt_lane0[0]$_DFFE_PP_/QN``                ``u_port_regs.cnt_lane0[10]$_DFF_P_/D``
out of u_score1 to a port    167.5      clk   u_score1 port     ``u_score1/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[6]``
into u_score2 from the spine 196.7      clk   spine    u_score2 ``u_port_regs.part_load_data[63]$_DFF_P_/QN``         ``u_score2/u_load_port.beat_data[63]$_DFF_P_/D``
into u_score2 from a port    114.0      clk   port     u_score2 ``scan_in[11]``                                       ``u_score2/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score2 to the spine 597.1      clk   u_score2 spine    ``u_score2/u_match_mem.record[31]$_DFF_P_/QN``        ``u_port_regs.g_inlier[2].data[31]$_DFF_P_/D``
out of u_score2 to a port    116.1      clk   u_score2 port     ``u_score2/g_lane1.u_lane1.error_x_6[17]$_DFF_P_/QN`` ``scan_out[9]``
into u_score3 from the spine 143.9      clk   spine    u_score3 ``u_port_regs.part_load_data[68]$_DFF_P_/QN``         ``u_score3/u_load_port.beat_data[68]$_DFF_P_/D``
into u_score3 from a port    66.4       clk   port     u_score3 ``scan_in[15]``                                       ``u_score3/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score3 to the spine 427.2      clk   u_score3 spine    ``u_score3/u_match_mem.record[19]$_DFF_P_/QN``        ``u_port_regs.g_inlier[3].data[19]$_DFF_P_/D``
out of u_score3 to a port    86.3       clk   u_score3 port     ``u_score3/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[14]``
============================ ========== ===== ======== ======== ===================================================== ================================================

**Flat, func mode, hold at FF, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =================================================
into u_score0 from the spine 134.9      clk   spine    u_score0 ``u_port_regs.part_load_data[34]$_DFF_P_/QN``     ``u_score0/u_load_port.beat_data[34]$_DFF_P_/D``
into u_score0 from a port    81.1       clk   port     u_score0 ``scan_in[0]``                                    ``u_score0/u_lane0.common_high_1[14]$_DFF_P_/SI``
out of u_score0 to the spine 73.3       clk   u_score0 spine    ``u_score0/u_match_mem.record[113]$_DFF_P_/QN``   ``u_port_regs.g_inlier[0].data[113]$_DFF_P_/D``
out of u_score0 to a port    112.3      clk   u_score0 port     ``u_score0/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[3]``
into u_score1 from the spine 75.7       clk   spine    u_score1 ``u_port_regs.part_ctl_stop[1]$_DFF_P_/QN``       ``u_score1/stop$_DFF_P_/D``
into u_score1 from a port    58.0       clk   port     u_score1 ``scan_in[7]``                                    ``u_score1/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score1 to the spine 31.6       clk   u_score1 spine    ``u_score1/u_match_mem.record[90]$_DFF_P_/QN``    ``u_port_regs.g_inlier[1].data[90]$_DFF_P_/D``
out of u_score1 to a port    79.2       clk   u_score1 port     ``u_score1/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[7]``
into u_score2 from the spine 47.7       clk   spine    u_score2 ``u_port_regs.part_ctl_decide[2]$_DFF_P_/QN``     ``u_score2/decide$_DFF_P_/D``
into u_score2 from a port    55.6       clk   port     u_score2 ``scan_in[10]``                                   ``u_score2/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score2 to the spine 30.3       clk   u_score2 spine    ``u_score2/cnt_lane1[4]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[24]$_DFF_P_/D``
out of u_score2 to a port    64.1       clk   u_score2 port     ``u_score2/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[10]``
into u_score3 from the spine 108.2      clk   spine    u_score3 ``u_port_regs.part_rst_n[3]$_SDFF_PP1_/QN``       ``u_score3/rst_reg_n$_DFF_P_/D``
into u_score3 from a port    76.3       clk   port     u_score3 ``scan_in[12]``                                   ``u_score3/u_lane0.common_high_1[14]$_DFF_P_/SI``
out of u_score3 to the spine 45.5       clk   u_score3 spine    ``u_score3/cnt_lane1[9]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[39]$_DFF_P_/D``
out of u_score3 to a port    96.9       clk   u_score3 port     ``u_score3/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[12]``
============================ ========== ===== ======== ======== ================================================= =================================================

**Flat, shift mode, setup at SS, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ===================================================== ================================================
Path                         Slack (ps) Clock From     To       Start                                                 End
============================ ========== ===== ======== ======== ===================================================== ================================================
into u_score0 from the spine 9146.2     clk   spine    u_score0 ``u_port_regs.part_load_data[71]$_DFF_P_/QN``         ``u_score0/u_load_port.beat_data[71]$_DFF_P_/D``
into u_score0 from a port    7577.1     clk   port     u_score0 ``scan_in[2]``                                        ``u_score0/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score0 to the spine 9375.6     clk   u_score0 spine    ``u_score0/u_match_mem.record[7]$_DFF_P_/QN``         ``u_port_regs.g_inlier[0].data[7]$_DFF_P_/D``
out of u_score0 to a port    7603.4     clk   u_score0 port     ``u_score0/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[2]``
into u_score1 from the spine 9196.8     clk   spine    u_score1 ``u_port_regs.part_load_data[71]$_DFF_P_/QN``         ``u_score1/u_load_port.beat_data[71]$_DFF_P_/D``
into u_score1 from a port    7635.9     clk   port     u_score1 ``scan_in[6]``                                        ``u_score1/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score1 to the spine 9575.0     clk   u_score1 spine    ``u_score1/cnt_lane0[0]$_DFFE_PP_/QN``                ``u_port_regs.cnt_lane0[10]$_DFF_P_/D``
out of u_score1 to a port    7667.5     clk   u_score1 port     ``u_score1/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[6]``
into u_score2 from the spine 9196.7     clk   spine    u_score2 ``u_port_regs.part_load_data[63]$_DFF_P_/QN``         ``u_score2/u_load_port.beat_data[63]$_DFF_P_/D``
into u_score2 from a port    7614.0     clk   port     u_score2 ``scan_in[11]``                                       ``u_score2/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score2 to the spine 9597.1     clk   u_score2 spine    ``u_score2/u_match_mem.record[31]$_DFF_P_/QN``        ``u_port_regs.g_inlier[2].data[31]$_DFF_P_/D``
out of u_score2 to a port    7616.1     clk   u_score2 port     ``u_score2/g_lane1.u_lane1.error_x_6[17]$_DFF_P_/QN`` ``scan_out[9]``
into u_score3 from the spine 9143.9     clk   spine    u_score3 ``u_port_regs.part_load_data[68]$_DFF_P_/QN``         ``u_score3/u_load_port.beat_data[68]$_DFF_P_/D``
into u_score3 from a port    7566.4     clk   port     u_score3 ``scan_in[15]``                                       ``u_score3/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score3 to the spine 9427.2     clk   u_score3 spine    ``u_score3/u_match_mem.record[19]$_DFF_P_/QN``        ``u_port_regs.g_inlier[3].data[19]$_DFF_P_/D``
out of u_score3 to a port    7586.3     clk   u_score3 port     ``u_score3/u_lane0.bearing_1[33]$_DFF_P_/QN``         ``scan_out[14]``
============================ ========== ===== ======== ======== ===================================================== ================================================

**Flat, shift mode, hold at FF, worst path across each copy's boundary**

============================ ========== ===== ======== ======== ================================================= =================================================
Path                         Slack (ps) Clock From     To       Start                                             End
============================ ========== ===== ======== ======== ================================================= =================================================
into u_score0 from the spine 134.9      clk   spine    u_score0 ``u_port_regs.part_load_data[34]$_DFF_P_/QN``     ``u_score0/u_load_port.beat_data[34]$_DFF_P_/D``
into u_score0 from a port    81.1       clk   port     u_score0 ``scan_in[0]``                                    ``u_score0/u_lane0.common_high_1[14]$_DFF_P_/SI``
out of u_score0 to the spine 73.3       clk   u_score0 spine    ``u_score0/u_match_mem.record[113]$_DFF_P_/QN``   ``u_port_regs.g_inlier[0].data[113]$_DFF_P_/D``
out of u_score0 to a port    112.3      clk   u_score0 port     ``u_score0/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[3]``
into u_score1 from the spine 75.7       clk   spine    u_score1 ``u_port_regs.part_ctl_stop[1]$_DFF_P_/QN``       ``u_score1/stop$_DFF_P_/D``
into u_score1 from a port    58.0       clk   port     u_score1 ``scan_in[7]``                                    ``u_score1/cnt_lane1[9]$_DFFE_PP_/SI``
out of u_score1 to the spine 31.6       clk   u_score1 spine    ``u_score1/u_match_mem.record[90]$_DFF_P_/QN``    ``u_port_regs.g_inlier[1].data[90]$_DFF_P_/D``
out of u_score1 to a port    79.2       clk   u_score1 port     ``u_score1/u_lane0.miss_y_high_8[13]$_DFF_P_/QN`` ``scan_out[7]``
into u_score2 from the spine 47.7       clk   spine    u_score2 ``u_port_regs.part_ctl_decide[2]$_DFF_P_/QN``     ``u_score2/decide$_DFF_P_/D``
into u_score2 from a port    55.6       clk   port     u_score2 ``scan_in[10]``                                   ``u_score2/u_load_port.pointer[2]$_DFFE_PP_/SI``
out of u_score2 to the spine 30.3       clk   u_score2 spine    ``u_score2/cnt_lane1[4]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[24]$_DFF_P_/D``
out of u_score2 to a port    64.1       clk   u_score2 port     ``u_score2/u_lane0.bearing_1[33]$_DFF_P_/QN``     ``scan_out[10]``
into u_score3 from the spine 108.2      clk   spine    u_score3 ``u_port_regs.part_rst_n[3]$_SDFF_PP1_/QN``       ``u_score3/rst_reg_n$_DFF_P_/D``
into u_score3 from a port    76.3       clk   port     u_score3 ``scan_in[12]``                                   ``u_score3/u_lane0.common_high_1[14]$_DFF_P_/SI``
out of u_score3 to the spine 45.5       clk   u_score3 spine    ``u_score3/cnt_lane1[9]$_DFFE_PP_/QN``            ``u_port_regs.cnt_lane1[39]$_DFF_P_/D``
out of u_score3 to a port    96.9       clk   u_score3 port     ``u_score3/u_match_mem.record[8]$_DFF_P_/QN``     ``scan_out[12]``
============================ ========== ===== ======== ======== ================================================= =================================================

