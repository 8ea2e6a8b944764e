Top level on the early partition abstract
=========================================

The top level was synthesized with the partition as a black box, timed by
its slow view, and taken through floorplan, placement, clock tree and global
route at 1.0 GHz.  The abstract was written from the partition's clock-tree
database (``ABSTRACT_SOURCE=4_cts``), so its clock latency and arcs are
early and the top's figures are estimates for the floorplan only.

.. code-block:: text

   make abstract ABSTRACT_SOURCE=4_cts
   make top-grt ABSTRACT_SOURCE=4_cts FLOW_THREADS=4 SYNTH_THREADS=4

Abstract
--------

The LEF has 300 signal pins on M4 at the east edge and 68 supply straps on
M6.  The obstruction rewrite left M1 to M5 closed over the outline and M6
closed but for 34 bands of 2.048 um and the supply straps (238 M6
rectangles).  Clock latency of the views, registers to SRAM clock pin:

====== =============== ===============
Corner Least latency   Largest latency
====== =============== ===============
SS     186.6 ps        372.4 ps
FF     100.5 ps        217.0 ps
====== =============== ===============

Top level
---------

================================ =================
Figure                           Value
================================ =================
spine cells after synthesis      49,463
spine flip-flops, scan           9,821
die                              400.320 x 218.304 um
spine width                      104.64 um
placement area                   67,638 um2 (79% of the core, partitions included)
hold buffers at the clock tree   4,349
global route overflow            9 tracks on 9 gcell edges, down from 20,866
global route wire length         794,780 um
================================ =================

============ ========== ============
Stage        WNS (SS)   TNS (SS)
============ ========== ============
synthesis    -171 ps    estimate
placement    -267.8 ps  -40,346 ps
clock tree   -229.8 ps  -33,886 ps
============ ========== ============

The worst paths at placement run to and from the stream ports, which stand
on the die's west and east edges, two partitions away from the spine:

.. code-block:: text

   pose_ready -> u_event_counters.frames[30]          -267.8 ps
   u_pose_out.pose_data[71] -> pose_data[71]          -237.5 ps

``pose_ready`` feeds a 32-bit frame counter in the same cycle, and 162 ps of
the path is the wire from the east edge to the spine.  The pose registers
are placed in the middle of the spine and reach their pins through four
buffers.  Both need the spine's port registers at its east edge and the
counter's event registered first.

Hold at the fast corner reads -8.8 ns, on paths from ``scan_en`` into the
``aclk`` registers, which the flow SDC times at an edge of 9 ns.  This is an
artefact of the constraints and not of the layout.

Checks
------

``check_m6_reservation.py`` passed on the partition's routed DEF (1,227,645
shapes) and on the top's placed DEF (2,006 shapes below M7 over the
partitions, all on partition supply pins).  It failed, as it should, on a
copy of the partition DEF with one M6 wire in a band, and on a copy of the
top DEF with an M6 wire off the bands and an M5 wire over ``u_score1``, while
an M6 wire inside a band of that copy passed.

Not checked: detailed routing of the top, the routed abstract, flat timing on
routed levels (the script ran only on the synthesized top against the
partition's routed netlist, where unbuilt top trees make the figures
meaningless), and the drop, which needs sign-off's reports.
