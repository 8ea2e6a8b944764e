Top level, first routed layout
==============================

The first run of the top level on the partition's final abstract took the
spine to detailed routing with no violations and timing met under the
flow's constraints.  It used the RTL with the fixed-function refit and the
smaller solver, 43,800 cells in synthesis (9,331 registers).

Placement missed by 147.5 ps.  Every violating path ran from a spine
register to the pose or match pins, which lie two partitions away from the
spine.  The placement estimate uses the platform's average wire resistance
(32 ohm/um), while these nets run on M6 bands or M7 at about 12 ohm/um:

.. code-block:: text

   u_pose_out.pose_data[82] -> pose_data[82]     -147.5 ps   load_slew and max_length buffers
   u_pose_out.pose_data[80] -> pose_data[80]     -124.2 ps
   match_valid -> u_match_in.in_frame             -77.7 ps

From the clock tree on, the timer sees the routed layers and the port
budgets count from the mean clock arrival, and the same paths met.  The
clock tree put the spine's registers at about 400 ps of insertion delay,
since one tree from the north edge serves the spine and the four partitions'
clock pins.

=================== ========= ========== ========= ======== ==========
Stage               WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC
=================== ========= ========== ========= ======== ==========
placement           -147.5    -1,652     -2.9      --       --
clock tree          +1.4      0          +9.8      --       --
global route        --        --         --        8        --
detailed route      +9.8      0          +8.3      0        0
=================== ========= ========== ========= ======== ==========

The die was 393.4 x 218.3 um, an aspect ratio of 1.80, because the spine at
55% needs 100 um between the partitions.  The partitions were then made
taller so that the outline comes to the specified 1.6:1 (Top-level
floorplan).  The figures are from the flow's own reports (``5_report.log``
and ``6_report_own.log`` of the top), not from sign-off.  Routing DRC came
from the router's own check.  Nothing else was run on this layout.
