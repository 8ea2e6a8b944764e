Release 1.2 sign-off
====================

Release 1.2 adds spare cells to both levels (Physical flow, Spare cells),
with the RTL, outlines, pins, SRAM placement, M6 bands and power grids of
release 1.1.  Both levels were built again from synthesis.  One clean run
of the release candidate signed it off, in a fresh clone with an empty
``build/``, eight threads and the locked limits beside it.  The work tree's
builds before it are in Spare cells, first builds.

Run
---

``ef3074a``, from 16:24
   ``make signoff FLOW_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``
   ended at 17:33 after 4,171 s with "every step passed".  Both release
   checks then ran side by side on the same databases (partition with six
   jobs, top with eight), followed by ``make handoff``, ``make pictures``
   and ``make ir-pitches`` (four pitches at a time).

   .. code-block:: text

      SIGNOFF PASS sawyer_score: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      figures: ... cell_area_um2=4260.1 ... power_mw=10.026 period_ns=1 setup_slack_ns=0.018739 hold_slack_ns=0.010299
      SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: ... synth_cells=48962 ... cell_area_um2=10086 ... power_mw=59.564 period_ns=1 setup_slack_ns=0.002808 hold_slack_ns=0.009592
      func SS setup wns 12.8 tns 0.0 (signed off)
      func FF hold wns 6.4 tns 0.0 (signed off)
      VDD         0.08%    0.31%    0.39%    3.00%  ok
      VSS         0.09%    0.43%    0.52%    3.00%  ok
      spares: every rule holds for 496 cells in 16 groups
      spares: every rule holds for 992 cells in 32 groups
      ROUNDTRIP PASS roundtrip: 10 frames, longest loop 7 cycles, limit 8
      SCAN PASS 29 chains, 8352 bits checked
      PASS slvt share: 15.0% of 66703 cells, limit 28%
      signoff target: every step passed

   The release checks took 3,368 s side by side, ``make handoff`` 40 s
   and ``make pictures`` 21 s:

   .. code-block:: text

      SIGNOFF PASS sawyer_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
      SIGNOFF PASS sawyer_ransac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   The manifest (``runs/excerpts/handoff_manifest.txt``) names commit
   ``ef3074a`` with a clean work tree and lists 43 views, 26 of them marked
   as estimates.  The sign-off command's own output at each level is in
   ``runs/excerpts`` (``sawyer_score.txt``, ``sawyer_ransac.txt`` and the
   ``_release`` files; releases 1.1 and 1.0 carry ``_1_1`` and ``_1_0``),
   and the spare check's reports are ``spares_sawyer_score.txt`` and
   ``spares_sawyer_ransac.txt``.

The top's work-tree build at eight threads gave netlists byte-equal to the
one at four threads before the run (the partition's final netlist, the
top's synthesis and its final netlist), and the release run's figures
equal the work tree's.

Against release 1.1
-------------------

From the sign-off reports of both release runs (``f056e1a`` and
``ef3074a``) and their own checks.

=============================== ============ ============ ============ ============
Figure                          Partition    Partition    Top          Top
                                1.1          1.2          1.1          1.2
=============================== ============ ============ ============ ============
cells in synthesis              24,559       24,559       46,996       48,962
placed cells, with buffers      27,846       28,662       62,262       66,703
spare cells                     --           496          --           992
cell area, um2                  4,163.7      4,260.1      9,686.7      10,086.3
core utilization, routed        54.22%       54.96%       --           --
spine utilization (die sizing)  --           --           59.0%        59.7%
setup at SS, func               +9.4 ps      +18.7 ps     +13.5 ps     +2.8 ps
hold at FF, func                +8.8 ps      +10.3 ps     +7.5 ps      +9.6 ps
setup at SS, shift              +7.51 ns     +7.52 ns     +7.42 ns     +7.41 ns
hold at FF, shift               +8.8 ps      +10.3 ps     +7.5 ps      +9.6 ps
clock latency, skew at SS       228, 25 ps   226, 26 ps   398, 38 ps   394, 36 ps
SLVT share                      8.6%         8.4%         11.1%        15.0%
power under the workload        10.04 mW     10.03 mW     59.66 mW     59.56 mW
leakage                         0.295 mW     0.308 mW     0.485 mW     0.524 mW
static IR drop (VSS)            0.081%       0.090%       0.37%        0.43%
wire length                     192.5 mm     192.7 mm     655 mm       662 mm
=============================== ============ ============ ============ ============

The partition's SLVT share is that of its placement (``make score-check``),
the top's that of its routed layout.  The spine's utilization is the die
sizing's count from the synthesized netlist, without the spares; with them
it is 60.2%.  The spares leak 53 nW in the partition and 106 nW at the top
(``power/instances.tsv`` of each sign-off run) and have no switching power
under the workload.

The partition gained 9 ps of setup: its worst path is now inside lane 1
(``bearing_z_low_5`` to ``error_z_6``), where release 1.1's was the scan
input into a lane-1 counter (+9.4 ps).  The top lost 10.7 ps.  Its worst
path is now ``match_valid`` into the enable of the input clock gate, a
port path whose budget follows the clock tree, and its register paths start
at +26 ps.  The top's synthesis changed with the partition's new slow view
(Spare cells, first builds), which accounts for its 1,966 more synthesized
cells: the same RTL synthesized against release 1.1's view gives release
1.1's netlist.

The worst-path tables below are written by ``make worst-paths`` from the
release databases with the flow's own extraction, so their slacks differ
from the sign-off's by a few ps.

**sawyer_ransac, func mode, setup at SS, five worst paths**

==== ========== ===== ===== ===== ================================================== =====================================================
Path Slack (ps) Clock From  To    Start                                              End
==== ========== ===== ===== ===== ================================================== =====================================================
1    3.4        clk   port  spine ``match_valid``                                    ``u_match_in.u_input_gate.u_icg/ENA``
2    14.3       clk   spine spine ``u_tally.u_stop_threshold.count[2]$_DFFE_PP_/QN`` ``u_tally.u_stop_threshold.quotient[35]$_DFFE_PP_/D``
3    15.1       clk   spine spine ``u_refit.u_mac.a0[38]$_DFF_P_/QN``                ``u_refit.u_mac.partial[3][33]$_DFF_P_/D``
4    19.1       clk   spine spine ``u_tally.u_stop_threshold.count[2]$_DFFE_PP_/QN`` ``u_tally.u_stop_threshold.quotient[34]$_DFFE_PP_/D``
5    20.9       clk   spine spine ``u_refit.u_divider.remainder[0]$_DFFE_PP_/QN``    ``u_refit.u_divider.remainder[17]$_DFFE_PP_/D``
==== ========== ===== ===== ===== ================================================== =====================================================

**sawyer_ransac, func mode, hold at FF, five worst paths**

==== ========== ===== ===== ===== ================================================== ==================================================
Path Slack (ps) Clock From  To    Start                                              End
==== ========== ===== ===== ===== ================================================== ==================================================
1    9.8        clk   spine spine ``u_event_counters.parity_errors[31]$_DFF_P_/QN``  ``u_event_counters.parity_errors[28]$_DFF_P_/SI``
2    10.0       clk   spine spine ``u_event_counters.pairs_rejected[24]$_DFF_P_/QN`` ``u_event_counters.pairs_rejected[23]$_DFF_P_/SI``
3    10.0       clk   spine spine ``u_event_counters.pairs_rejected[12]$_DFF_P_/QN`` ``u_event_counters.parity_errors[8]$_DFF_P_/SI``
4    10.2       clk   spine spine ``u_event_counters.frames[3]$_DFF_P_/QN``          ``u_event_counters.search_cycles[7]$_DFF_P_/SI``
5    10.3       clk   spine spine ``u_pose_out.pose_data[117]$_DFF_P_/QN``           ``u_pose_out.pose_data[61]$_DFF_P_/SI``
==== ========== ===== ===== ===== ================================================== ==================================================

**sawyer_score, func mode, setup at SS, five worst paths**

==== ========== ===== ================================================== ==================================================
Path Slack (ps) Clock Start                                              End
==== ========== ===== ================================================== ==================================================
1    12.8       clk   ``g_lane1.u_lane1.bearing_z_low_5[13]$_DFF_P_/QN`` ``g_lane1.u_lane1.error_z_6[18]$_DFF_P_/D``
2    13.7       clk   ``g_lane1.u_lane1.error_x_6[17]$_DFF_P_/QN``       ``scan_out[1]``
3    15.7       clk   ``u_lane0.depth_4[4]$_DFF_P_/QN``                  ``u_lane0.bearing_z_low_5[17]$_DFF_P_/D``
4    18.9       clk   ``g_lane1.u_lane1.depth_4[16]$_DFF_P_/QN``         ``g_lane1.u_lane1.bearing_z_high_5[24]$_DFF_P_/D``
5    19.8       clk   ``g_lane1.u_lane1.depth_4[16]$_DFF_P_/QN``         ``g_lane1.u_lane1.bearing_z_high_5[19]$_DFF_P_/D``
==== ========== ===== ================================================== ==================================================

**sawyer_score, func mode, hold at FF, five worst paths**

==== ========== ===== ========================================== ================================================
Path Slack (ps) Clock Start                                      End
==== ========== ===== ========================================== ================================================
1    10.0       clk   ``scan_in[0]``                             ``u_lane0.common_high_1[14]$_DFF_P_/SI``
2    10.9       clk   ``u_lane0.bearing_x_low_5[12]$_DFF_P_/QN`` ``u_lane0.bearing_x_low_5[13]$_DFF_P_/SI``
3    11.1       clk   ``u_lane0.bearing_2[11]$_DFF_P_/QN``       ``g_lane1.u_lane1.bearing_1[28]$_DFF_P_/SI``
4    11.4       clk   ``u_load_port.beat_data[55]$_DFF_P_/QN``   ``g_lane1.u_lane1.axis_x_high_3[16]$_DFF_P_/SI``
5    11.8       clk   ``u_lane0.bearing_y_low_5[11]$_DFF_P_/QN`` ``u_lane0.error_y_6[3]$_DFF_P_/SI``
==== ========== ===== ========================================== ================================================

Under bump arrays of 80 to 140 um (``make ir-pitches`` on the release
databases, ``runs/excerpts/ir_pitches_1_2.txt``), the top's drop on ``VSS`` is
0.65%, 0.83%, 1.26% and 1.64%, within 0.01 points of release 1.1's, and
1.73% with the partition's 0.090% at 140 um, so 3% holds at every pitch.


Not run: the antenna check (the kit has no antenna rules).  The SRAM's
views are typical only, so every path through an SRAM is an estimate.
``.ci/run`` on ``ef3074a`` failed one of its 22 steps, the placement check
of the placed partition, on the unclocked spare flip-flops (Spare cells,
first builds); the check was fixed in 8b1357a, and ``.ci/run`` on
2809a3a, with an empty ``HOME``, passed all 22 steps.
