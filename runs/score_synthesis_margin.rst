Partition synthesis margin
==========================

The first placement of ``sawyer_score`` missed 1.0 GHz by 106 ps at the slow
corner, although synthesis had estimated the clock as met with 3 ps to
spare.  Synthesis times the plain flip-flops it maps, while the layout
replaces each of them by a scan flip-flop with a setup time 10 ps longer,
and its wire estimate ran short of the placed wires on nets of high fanout.

The worst paths all lie inside the lanes, between two pipeline registers:

.. code-block:: text

   u_lane0.depth_4[15] -> u_lane0.bound_high_5[23]     -105.6 ps   26 cells
   u_lane0.depth_4[1]  -> u_lane0.bearing_y_low_5[24]  -103.4 ps
   g_lane1.u_lane1.bound_7[1] -> g_lane1.u_lane1.bound_cross_8[14]   -93.5 ps
   u_lane0.cos_x_low_1[1] -> u_lane0.point_x_2[22]     -91.7 ps    33 cells

On the first, ``depth_4`` drives its radix-4 recoding (four AO21 in a row),
then a select of fanout 9 and a buffer of fanout 15 into the partial
products, 300 ps before the first adder.  Three full adders in RVT follow
at 105 to 124 ps each, and the carry chain takes the rest.  The fourth path
is the rotation product and its sum in one stage, 33 cells deep.

Synthesis now lengthens every path by another 5% beyond the SDC's derate
(``tools/synth.tcl``).  It spends faster cells where the miss was, and the
same netlist met the clock after placement.

====================== =============== ===============
Figure                 Without margin  With 5% margin
====================== =============== ===============
cells after synthesis  24,572          24,971
synthesis area         6,397.5 um2     6,426.4 um2
placed WNS (SS)        -105.6 ps       +15.2 ps
placed TNS (SS)        -71,547 ps      0
placed hold (ideal)    +2.1 ps         +1.5 ps
placed utilization     52.9%           52.9%
====================== =============== ===============

Both runs used the RTL as it stood at the time, with 3,835 registers.  The
margin is thin for the clock tree and routing, where it later read +10 to
+20 ps.  Registering the recoded digits of ``depth_4`` in their own stage,
or copying the register for each product, would remove the worst group
without a margin in synthesis.  That change was not tried.
