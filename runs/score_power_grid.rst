Partition power grid
====================

The final report of the first complete run of ``sawyer_score`` gave a
static drop of 17.0 mV on VDD at the slow corner, 2.7% of 0.63 V, where
the partition's share is 0.8%.  The figure rests on the flow's default
activity, 93.7 mW for the block, and the supply enters on every M6 strap.

The worst cells lay in the rows beside the SRAMs and in scattered groups
of the lanes.  Each M2 rail reached an M5 strap of its net only every 5.4 um,
and every connection from a rail to a strap is a single stack of three vias.
A denser M5 grid multiplies those stacks and shortens the rail between them.
The M6 straps could not be made denser, since their pitch is the period of
the reserved bands.

=========================== ============ ============ ============
Figure                      M5 at 5.4 um M5 at 2.7 um M5 at 1.35 um
=========================== ============ ============ ============
power, default activity     93.7 mW      93.1 mW      93.2 mW
worst drop on VDD           17.0 mV      9.5 mV       5.0 mV
share of the supply         2.69%        1.51%        0.80%
clock tree setup (SS)       +17.0 ps     +10.5 ps     +20.8 ps
routed setup (SS)           +16.8 ps     +14.6 ps     +24.0 ps
routed hold (FF)            +9.3 ps      +10.8 ps     +11.0 ps
M5 used by straps           4%           9%           18%
global route overflow       0            0            4 tracks
tightest global route cell  105%         107%         102%
router violations           0            0            0
=========================== ============ ============ ============

All three runs used the RTL with 3,779 registers.  The 1.35 um pitch is
kept.  Its overflow of 4 tracks after global routing left no violation in
detailed routing, and the changes in slack are within the spread of one
placement against another.  The final netlist was proven equal to its
synthesized netlist with ``scan_en`` at 0, and sign-off's slack, electrical
and clock checks passed on the routed DEF (setup +23.9 ps, hold +12.0 ps).

The drop now equals the partition's share at the flow's default activity,
which is higher than a workload's.  Sign-off judges it at the power of the
top's workload, which was not available, so the final verdict is open.
