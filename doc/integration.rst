Integration notes
=================

Sawyer-RANSAC is delivered as one hard block, ``sawyer_ransac``, built in
ASAP7 for 1.1 GHz (``clk`` at 909 ps), and the same layout meets 1.0 GHz
(setup +117.6 ps at SS and hold +9.9 ps at FF by the sign-off's timing
checks, ``make timing-1g0``).  It measures 371.904 x 231.936 um and contains the spine
logic, three SRAMs and four copies of the hardened scoring partition
``sawyer_score`` (``u_score0`` to ``u_score3``, west to east), each with
two SRAMs of its own.  This page gives what the chip top level must provide
to the block and what it receives from it.  Ports, records and registers
are defined in Interface, and the block's own floorplan in Top-level
floorplan.

Figures marked as measured come from release 1.5 (commit ``f1052e7``, the
release run), read from its hand-off views, sign-off reports, the flow's
logs and the final DEF of each level, unless a section names another run.
All other figures are requirements of the design.

Pins
----

Coordinates are in um from the lower left corner of the block.  The south
edge carries no pins.

=========== ======= ====== =============================================== =========================
Edge        Layer   Count  Ports                                           Position
=========== ======= ====== =============================================== =========================
west        M6      132    ``match_*``                                     y = 91.216 to 140.752
east        M6      130    ``pose_*``                                      y = 91.344 to 140.624
north       M5      162    ``axi_*``, ``clk``, ``aclk``, ``rst_n``,        over the spine,
                           ``aresetn``, ``scan_*``                         x = 139.0 to 232.8
=========== ======= ====== =============================================== =========================

Positions are pin centres, measured on the layout.  The stream pins stand
on every second M6 track of the reserved bands nearest mid-height, so their
positions follow the partition's band grid.  Each is 0.512 um long and
0.032 um wide.  The north pins are 0.024 um wide and 0.084 um deep, and the
pin placer orders them inside the spine's span.  The clock, reset and
test-mode pins were placed as below.

=============== ========= =========
Pin             x (um)    Edge
=============== ========= =========
``clk``         196.236   north
``aclk``        185.964   north
``rst_n``       180.876   north
``aresetn``     182.028   north
``scan_en``     181.740   north
``scan_mode``   185.292   north
=============== ========= =========

Clocks
------

=========== ========= ======================================================
Clock       Period    Source
=========== ========= ======================================================
``clk``     0.909 ns  chip clock; 1.0 ns for the mission grade
``aclk``    1.818 ns  ``clk`` divided by two outside the block
=========== ========= ======================================================

``aclk`` must rise with every second rising edge of ``clk`` at the block's
pins.  The block has no asynchronous crossing.  Every path between the two
clocks is timed as a single-cycle path of one ``clk`` period, so the block
relies on that phase relation.  The sign-off constraints take 30 ps of
setup and 8 ps of hold uncertainty on both clocks.

The block has one clock tree for each clock, each driven from its own pin.
The top's ``clk`` tree ends at the clock pin of each partition copy, and
the copy's own tree continues from there to its registers.  The tree
balances a copy's pin against the latest register of the copy's timing
view, which would leave the copy's registers ahead of the spine's, so the
top inserts ``BUFx4_ASAP7_75t_R`` buffers before each copy's clock pin
until the copy's mean register arrival lies near the spine's at SS.  The
layout has one such buffer before each copy.  The repairs after the clock
tree step sized the buffers of ``u_score0`` and ``u_score3`` up to
``BUFx8_ASAP7_75t_R``.  At the clock tree step the copies' mean register
arrival came to 406.8 to 416.4 ps at SS against the spine's 418.2 ps,
estimated from placement.

The chip's tree should treat each clock pin as a sink with the mean
insertion delay below, because the port budgets count from the mean clock
arrival at the block's registers (Port timing).  The insertion was measured
on the routed trees of both levels, with every partition copy in full and
without derates.

======= ====== ========== ======= ========== ========== ==========
Corner  Clock  Sinks      Count   Earliest   Mean       Latest
======= ====== ========== ======= ========== ========== ==========
SS      clk    registers  26,047  380.0 ps   413.3 ps   449.8 ps
SS      clk    SRAMs      11      408.9 ps   441.9 ps   463.1 ps
SS      aclk   registers  174     119.3 ps   130.8 ps   140.9 ps
FF      clk    registers  26,047  206.1 ps   225.9 ps   248.4 ps
FF      clk    SRAMs      11      227.0 ps   243.9 ps   256.4 ps
FF      aclk   registers  174     61.4 ps    67.0 ps    72.6 ps
======= ====== ========== ======= ========== ========== ==========

Measured on the layout (``clock_insertion_SS.txt`` and
``clock_insertion_FF.txt`` of the hand-off).

The crossings between the two clocks leave the slack below, with the
sign-off derates and uncertainty applied.  An offset of ``aclk`` against
the matching edge of ``clk`` at the pins moves these slacks one for one.
With d the delay of the ``aclk`` edge behind the ``clk`` edge, the crossings
hold for -31 ps <= d <= +153 ps, set by the hold of ``aclk`` to ``clk`` at
FF and the setup of ``aclk`` to ``clk`` at SS.

================ ======= =========== ===========
Crossing         Check   SS          FF
================ ======= =========== ===========
clk to aclk      setup   251.2 ps    557.9 ps
clk to aclk      hold    357.3 ps    189.0 ps
aclk to clk      setup   153.5 ps    554.5 ps
aclk to clk      hold    107.7 ps    31.1 ps
================ ======= =========== ===========

Measured on the layout (the same files).

Resets
------

Both resets are active low.  Each is synchronized inside the block by a
two-flop synchronizer on its own clock and used synchronously, so it may be
asserted and released asynchronously and in either order.  The clocks must
run while a reset is asserted.

================ ======== ===================
Reset            Clock    Minimum assertion
================ ======== ===================
``rst_n``        clk      16 ``clk`` cycles
``aresetn``      aclk     8 ``aclk`` cycles
================ ======== ===================

The minimum lengths cover the synchronizer, the reset register in each
partition, the clock gates and the scoring pipeline.  The path from each
reset pin to its synchronizer starts at the pin's budget after the mean
clock arrival (Port timing) and must end within two ``clk`` periods of the
clock edge, or 10 ns in shift mode.  It carries no hold check.  In the
sign-off timing at SS in func mode the bound leaves 818.2 ps (``rst_n``)
and 1,113.1 ps (``aresetn``) of slack.  In scan mode the synchronized resets are
forced inactive.  What each reset clears is given in Interface.

Port timing
-----------

Every budget is the share of the cycle that the chip may use outside the
block, counted from the clock edge at the block's registers at their mean
arrival.  Every ``-min`` budget is 0.  The inputs are taken as driven by
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

========================================== ======== ======= =======
Ports                                      Clock    func    shift
========================================== ======== ======= =======
``match_*`` inputs, ``pose_ready``         clk      450 ps  2 ns
``match_ready``, ``pose_*`` outputs        clk      550 ps  2 ns
``axi_*``                                  aclk     900 ps  2 ns
``aresetn``, ``scan_*[28]``                aclk     500 ps  2 ns
other ports                                clk      500 ps  2 ns
========================================== ======== ======= =======

Scan
----

The block has full scan at both levels, with 29 chains between
``scan_in[j]`` and ``scan_out[j]``.  ``scan_mode`` must be high throughout
scan test, which holds the internal resets inactive, and ``scan_en`` high
selects shift.  Both must be low in functional operation.  The shift mode
times both clocks at 10 ns (100 MHz), and each chain shifts on the clock of
its flops, because chains do not mix clocks.  With the divider outside the
block, the ``aclk`` chain shifts at half the rate of the others.  The scan
flip-flop has only an inverted output, so a chain of an odd number of flops
inverts.

Chains 0 to 15 belong to the partitions, four to each copy, and chain
``4k + j`` is chain ``j`` of ``u_score<k>``.  Chains 16 to 27 are the spine's
``clk`` chains and chain 28 its ``aclk`` chain.  No chain is longer than
945 flops.

============== ============ ========== ============= =============
Chains         Owner        Clock      Flops         Inverts
============== ============ ========== ============= =============
0 to 15        partitions   ``clk``    944 (j = 0),  j = 1 to 3
                                       945 (j = 1
                                       to 3)
16             spine        ``clk``    910           no
17 to 27       spine        ``clk``    911           yes
28             spine        ``aclk``   174           no
============== ============ ========== ============= =============

One load of every chain takes 945 shift cycles, 9.45 us at 100 MHz.  The
lengths are those of the stitch logs of both levels.  A trace of every
chain through the top's final layout and the partition's final netlist
gives the same lengths and inversions.

The SRAMs are on no chain.  Each SRAM's clock gate is closed while
``scan_en`` is high, so shifting never clocks or writes an SRAM; on capture
cycles an SRAM is clocked when its ``ce`` is high, as in operation.  The
gate's test enable is tied low, which ``make sram-gates`` checks in both
final layouts.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``, at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF).  The supply pins are the block's M9 straps,
which run over the full height of the block.  Each strap is 2.0 um wide,
and the straps of the two nets alternate at 3.2 um, so that each net has a
strap every 6.4 um (58 for ``VSS`` and 57 for ``VDD``).  In the block's
abstract the left edges of the ``VSS`` straps lie at x = 3.28 + 6.4 k um
(k = 0 to 57) and those of the ``VDD`` straps at x = 6.48 + 6.4 k um
(k = 0 to 56).  The M7 and M8 straps of the block's grid end at its
outline.  Release 1.0 had straps 1.6 um wide at 12.8 um per net, on the
same centres as every second strap of release 1.1.

The block was analysed with power entering from a bump array above it.  The
``VDD`` bumps and the ``VSS`` bumps each lie on a square grid of 50 um, the
``VDD`` grid from (25, 25) um and the ``VSS`` grid from (50, 50) um in the
block's coordinates.  Each bump has a pad of 16 x 16 um, under which at
least one M9 strap of its net runs.  The block holds 35 ``VDD`` and 28
``VSS`` bumps of these arrays, and the sign-off feeds each net at the
strap points under them (``signoff/sawyer_ransac.bumps.toml``).

Each SRAM counts at least 3.5 mW scaled to the clock, which is 3.85 mW at
1.1 GHz.  From release 1.6 each SRAM is clocked only on the cycles that
read or write it, so under the workload at 909 ps Liberty gives the top's
three 0.148 mW (sampler), 0.173 and 0.181 mW (refit buffers) and the
partition's two 0.386 and 0.397 mW, most of it leakage.  The sign-off
configurations add 3.71 mW to each SRAM at the top and 3.47 mW in the
partition (``macro_mw``), so that the least-loaded SRAM of each level
still counts 3.85 mW: the sampler 3.858 mW, the refit buffers 3.883 and
3.891 mW, and the partition's banks 3.856 and 3.867 mW, at most 0.041 mW
above the assumption.
The sign-off power analysis at TT and 0.70 V gives these figures under the
workload, with the additions above:

=========== ================ =========== ===========
Level       Standard cells   Macros      Total
=========== ================ =========== ===========
partition   3.36 mW          7.72 mW     11.09 mW
top         10.94 mW         55.98 mW    66.92 mW
=========== ================ =========== ===========

The partition's macros are its two SRAMs.  Those of the top are its three
SRAMs and the four partition copies, each charged with the partition's
11.09 mW.  Without the additions, as Liberty gives it, the partition draws
4.15 mW and the top 27.90 mW (Physical flow, Power at 909 ps).

The static drop is held to 3% of the supply on each rail, shared as 0.8%
inside each partition and 2.2% at the top.

=============== =========== =========== ===========
Rail            Partition   Top         Sum
=============== =========== =========== ===========
limit           0.8%        2.2%        3.0%
measured, VDD   0.079%      0.32%       0.40%
measured, VSS   0.063%      0.58%       0.63%
=============== =========== =========== ===========

Measured by the sign-off command's static analysis at 0.70 V, and added
per rail by ``scripts/ir_sum.py``.  The worst points lie 0.55 mV
(``VDD``) and 0.40 mV (``VSS``) from the rail in the partition, and
2.25 mV and 4.04 mV at the top.

The top's ``VSS`` drop exceeds its ``VDD`` drop because of one M5 strap.
Rows are cut 4 um around each macro, so east of the refit SRAMs the rails
start at x = 222.912 um.  The M5 straps stand in pairs, ``VSS`` 0.192 um
west of ``VDD``, and the pair at that edge straddles the rails' ends: the
``VDD`` strap lies on them, while the ``VSS`` strap (x = 222.78 um) stops
0.072 um short.  That strap therefore holds 87 via stacks from the rails
against 426 on its ``VDD`` neighbour, and the 329 ``VSS`` rails there reach
M5 first at the next strap, 5.4 um east.  The 339 missing stacks are the
whole difference between the nets' stack counts (5,723 against 6,062), and
no other strap pair differs.  Four of the five worst ``VSS`` places lie
on those rails, beside a refit SRAM, 3.3 to 5.0 um along the rail from the
nearest stack; off them the worst ``VSS`` pin reads 2.44 mV, the pin of
``u_score0``
(``scripts/ir_hotspot.py``, ``runs/excerpts/ir_hotspot.txt``).  The bump
arrays and the load near the worst places do not explain the difference.

The drop on those rails follows the clock leaf buffers that the tree places
there.  In release 1.5 a ``BUFx12f`` of 20.4 uW stood 4.24 um from the stack
and its rail carried 18.8 uA, so the worst ``VSS`` point read 4.55 mV
(0.65%); in release 1.6 the worst buffer there draws 15.7 uW at 4.40 um with
11.2 uA on its rail, and the point reads 3.20 mV (0.46%); in release 1.7
a ``BUFx12f`` of 17.0 uW stands 4.51 um from the stack with 14.7 uA on its
rail, and the point reads 4.04 mV (0.58%)
(``runs/excerpts/ir_hotspot_1_5.txt``, ``ir_hotspot_1_6.txt``).  Letting the ``VSS`` strap reach
the rails, by moving the M5 pair or cutting the rows at that edge under
it, would remove the cause; neither was done, so the drop after such a
change is not known.

Coarser bump arrays
~~~~~~~~~~~~~~~~~~~

Release 1.7's layout was analysed under bump arrays of 80 to 140 um
(``make ir-pitches``, ``runs/excerpts/ir_pitches.txt``), each rail's grid
laid out as above and each partition charged with its sign-off run's
11.09 mW:

========== ====== ============ ============ ============ ============
Pitch (um) Pad    Top, VDD     Top, VSS     Sum, VDD     Sum, VSS
========== ====== ============ ============ ============ ============
50         16     0.32%        0.58%        0.40%        0.63%
80         28     0.33%        0.72%        0.41%        0.78%
100        35     0.53%        0.93%        0.61%        0.98%
120        42     0.50%        1.40%        0.58%        1.46%
140        50     0.52%        1.82%        0.60%        1.88%
========== ====== ============ ============ ============ ============

The sums add the partition's 0.079% (``VDD``) and 0.057% (``VSS``).  The
3% limit and the top's share of 2.2% hold at every pitch up to 140 um.
From 80 um the worst ``VSS`` point lies over ``u_score0`` at the west
edge, 12.7 mV below the supply at 140 um, so the short strap by the refit
SRAMs sets the drop at the sign-off's 50 um pitch alone.  Release 1.6's
layout gave 0.72%, 0.92%, 1.39% and 1.80% on ``VSS`` at the top for the
same pitches (``runs/excerpts/ir_pitches_1_6.txt``), 0.07 to 0.15 points
above release 1.3's, with each copy counting 11.09 mW against 10.04 mW in
release 1.1's study.  A first run of that study in the work tree charged
the copies nothing, because the partition's sign-off report there had been
copied from the release clone and was not taken as the copies' own
(``u_score0`` read 0.001 mV against 5.05 mV); it was discarded, and the
study was run again after the partition was signed off in the work tree on
the same layout.

The earlier releases' layouts were analysed the same way:

Under bump arrays of 80 to 140 um (``make ir-pitches``) on the databases
of release 1.1's release run, with each
rail's grid laid out as above (the ``VDD`` grid from half a pitch, the
``VSS`` grid from one pitch) and a pad of about half the distance to the
nearest bump of the other rail.  The partition is fed over its own M6 pins,
so its share does not depend on the pitch.  The sign-off charges each
partition with the power of the partition's own sign-off run in the same
build, 10.04 mW.

========== ====== ============ ============ ============ ============
Pitch (um) Pad    Top, VDD     Top, VSS     Sum, VDD     Sum, VSS
========== ====== ============ ============ ============ ============
80         28     0.33%        0.65%        0.41%        0.73%
100        35     0.51%        0.83%        0.58%        0.91%
120        42     0.46%        1.26%        0.54%        1.34%
140        50     0.47%        1.64%        0.54%        1.72%
========== ====== ============ ============ ============ ============

The sums add the partition's 0.076% (``VDD``) and 0.081% (``VSS``).  The
3% limit, and the top's share of 2.2%, hold at every pitch up to 140 um,
the largest that was analysed.  From 120 um the worst point on ``VSS`` lies
over ``u_score0`` at the west edge, 11.5 mV below the supply at 140 um,
since only two ``VSS`` bumps of that array lie over the block.

On release 1.2's release databases the same study gives 0.35%, 0.56%,
0.46% and 0.49% on ``VDD`` and 0.65%, 0.83%, 1.26% and 1.64% on ``VSS`` at
the top for 80, 100, 120 and 140 um, within 0.05 points of the table above,
and 1.73% for the sum on ``VSS`` at 140 um with the partition's 0.090%.
On release 1.3's databases (the repeat build, ``runs/excerpts/ir_pitches_1_3.txt``)
it gives 0.36%, 0.48%, 0.49% and 0.50% on ``VDD`` and 0.65%, 0.83%, 1.26%
and 1.65% on ``VSS`` at the top for the same pitches, and 1.74% for the sum
on ``VSS`` at 140 um with the partition's 0.090%, so 3% and the top's 2.2%
hold at every pitch up to 140 um.  The worst ``VSS`` point stays over
``u_score0`` at the west edge.

An earlier run of the same study, on a build of release 1.1 in the
work tree, gave 0.43% to 0.69% on ``VSS`` at the top.  Its layout was
byte-equal to the release run's (the same DEF and netlist), but that build
held no sign-off run of the partition, so the four partitions were charged
with no power.  Its synthesis was also the same: the 47,003 cells that
synthesis reports count the four partitions and the three SRAMs, and the
sign-off's 46,996 count standard cells only.

With release 1.0's grid the same analysis gave, on release 1.0's layout,
3.02% on ``VSS`` at the top at 120 um and 3.60% at 140 um (sums 3.10% and
3.68%), with the worst point in ``u_score0`` at the west edge, whose current
crossed the die on M8 to the nearest ``VSS`` bump.  It held 3% up to 100 um
(1.97% ``VSS`` sum).  M8 is at its largest width of 2 um, so release 1.1
halves the pitch of M8 and M9 instead.  Another bump array needs the
block's drop to be analysed again.

The flow's own final report prints a larger drop: 5.67% (``VDD``) and
6.66% (``VSS``) at the top and 0.88% and 0.85% in the partition for release
1.5, 3.75% and 3.84% at the top for release 1.3, 6.66% and 6.68% at the top
and 0.68% and 0.70% in the partition for release 1.2, 3.64% and 3.75% at
the top for release 1.1, and 4.35% and 4.27% at the top for release 1.0.
Release 1.3's report counts 97.9 mW against release 1.2's 128 mW, and
release 1.5's counts 125 mW.  The hottest squares of these two releases
were not read, so their changes are not analysed below.  That report is not a bump analysis.  Its sources are all
supply pins of the level, at the top each M9 strap over its full length
(the M6 pins in the partition), so it gives only the drop from M9 down to
the cells.  Its currents are the instances' power at SS and 0.63 V with the
default activity, as no activity is read (0.1 toggles per ``clk`` cycle at
the inputs, propagated through the logic).  The partitions count 0 W, since
their timing views hold no power, and each SRAM counts 2.8 mW from its
Liberty.  The platform gives M8 and M9 no resistance, so the hook run
before the report (``flow/sawyer_ransac/final_report_pre.tcl``) sets
8.4e-3 and 8.9e-3 kOhm/um, which the solver turns into 0.336 and 0.356 ohm
per square at the 0.04 um minimum width.  The sign-off command feeds each
net only at the M9 straps under its 35 ``VDD`` or 28 ``VSS`` bumps and
treats the pins as plain wire.  It charges the standard cells with their
power at TT and 0.70 V under the workload's activity and each partition
with the power of the partition's own sign-off run.  In release 1.3 that
was 10.0 mW for each partition and 3.5 mW for each SRAM, and release 1.5's
figures are given above.  It uses 0.401 ohm per square on M7 to M9 and the
same values as the flow below M7.

The standard cells draw 9.0 mW in the sign-off analysis of both releases,
and 100 mW (1.1) and 120 mW (1.2) in the flow's report.  Between the two
releases the grid is unchanged (the special nets of the two final DEFs are
byte-equal, and so is the hook), and the spares with their 160 tie cells
draw 0.07 mW.  The rise comes from the refit's multiply-adds.  Under the
propagated default activity their full adders and XOR trees switch up to 72
times per ``clk`` cycle, and 2,476 cell outputs switch more than 10 times a
cycle in release 1.2 against 1,926 in release 1.1.  In release 1.1 the
hottest 20 um square held ``u_refit.u_mac`` east of the refit SRAMs.  In
release 1.2 that multiply-add lies west of them with more full adders (304
against 209) and more power in SLVT cells (6.1 mW against 2.1 mW).  The
square at the south edge of the spine that holds the multiply-add of
``u_refit.u_terms`` draws 9.4 mW (5.3 mW in release 1.1), and the worst
``VDD`` point lies there.  With every M9 strap a source, the drop follows
the current drawn close to a point rather than the total.  The worst point
therefore moved with the hottest squares, and the drop rose by 1.83
(``VDD``) and 1.78 (``VSS``), close to the 1.73 of the hottest square's
power, while the total rose by 1.17.

====================== ===================== =====================
Figure                 Release 1.1           Release 1.2
====================== ===================== =====================
power counted          109 mW                128 mW
hottest 20 um square   7.1 mW at (220, 100)  12.4 mW at (180, 100)
same square, workload  0.24 mW               0.45 mW
worst ``VDD`` node     (227.6, 101.3)        (144.9, 7.3)
worst ``VSS`` node     (227.0, 101.5)        (192.6, 106.9)
drop, ``VDD``          22.9 mV (3.64%)       41.9 mV (6.66%)
drop, ``VSS``          23.6 mV (3.75%)       42.1 mV (6.68%)
====================== ===================== =====================

The table gives the flow's report on the release builds of both releases
and, for comparison, the workload's power in the same square.  Places are
in um, and a square is given by its south-west corner.  The report's
analysis was rerun with the router on each ``6_final.odb`` with both
corners, the hook and the final SPEF, which gives the percentages of the
logs exactly.  The square powers are the per-instance power of the
same layouts read as DEF into OpenROAD, and those under the workload come
from the power table of the sign-off run.  OpenROAD's own solver on the
DEF, with the slow corner alone, put the worst points in the same squares
but printed 3.20% and 5.57% on ``VDD``.  Why the release 1.2 run placed the
multiply-add west of the SRAMs was not analysed.

``make ir-report-compare`` splits that difference on release 1.3's layout.
It runs the report's analysis again on the final DEF with the slow
corner's libraries, the final report's hook and the same constraints,
once in the router and twice in OpenROAD, and fails unless each run prints
a drop for both nets (seen to fail with the hook left out, when M8 and M9
have no resistance).  In the repeat build of release 1.3 (Release 1.3
sign-off, Repeat on a new machine) it gives:

=============================== ========= =========== ===========
Analysis of the top             Power     ``VDD``     ``VSS``
=============================== ========= =========== ===========
flow's final report             97.9 mW   3.75%       3.84%
router, final SPEF              96.5 mW   3.67%       3.78%
OpenROAD, final SPEF            96.4 mW   3.37%       3.36%
OpenROAD, no parasitics read    82.9 mW   3.02%       3.02%
=============================== ========= =========== ===========

Without parasitics the switching power falls from 39.1 to 25.7 mW, since
the nets' wire capacitance is then unknown, and the drop falls with it.
With the same parasitics and the same power the router's solver reads 0.3
to 0.4 points more than OpenROAD's; what the two solvers do differently
inside was not analysed.  The remaining 1.4 mW and 0.06 to 0.08 points lie
between the final report's session and the router's rerun: that session
loads both corners and extracts the layout itself before it reads the SPEF,
and which of these accounts for the rest was not tested.  Whether the
earlier OpenROAD figures of 3.20% and 5.57% were taken with the SPEF was
not recorded; at 0.88 and 0.84 of the report they lie between the two
OpenROAD rows' 0.90 and 0.80, so the difference on releases 1.1 and 1.2 is
not split by this table.

The hand-off quotes the sign-off command's figures, since only that
analysis feeds the grid from the bumps, charges the partitions and the
SRAMs and uses the workload's activity, and the 2.2% limit at the top
applies to it.  From release 1.1 to 1.2 its worst ``VSS`` point moved the
same way as the report's, from (224.9, 82.6) to (176.2, 14.6) um, and its
drop rose from 2.60 to 3.03 mV (0.37% to 0.43%).  It was 0.32% in
release 1.3 and is 0.65% (4.55 mV) in release 1.5, where the worst ``VSS``
point lies at a clock buffer of the spine at (223.9, 156.1) um.  Why it
doubled from release 1.3 was not analysed.

Routing and obstructions
------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its own power
grid.  Its abstract obstructs M1 to M9 over the whole outline, and the
threshold-voltage layers as well, so no chip net can cross the block.  The
chip connects to the pins at the edges and to the M9 supply straps from
above.  The abstract carries no antenna data.

Inside the block, one third of the M6 tracks over each partition is reserved
for the top's nets, as 37 horizontal bands of 2.048 um in every 6.144 um.
The partition's abstract obstructs M1 to M5 over its whole outline and M6
everywhere but the bands, so the top routes across a partition only on the
bands or on M7.  The partition's abstract and timing views are delivered for
flat timing of the block and are not needed to place it.

Known limits
------------

- The SRAM model ``fakeram_256x128`` has a typical timing view only, so
  every timing view and report at SS and FF is an estimate, with the SRAM
  derated by 10% in both directions.  The TT views use the SRAM at its own
  conditions.
- The SRAM has no layout.  Its cell in the GDS is empty, and the chip must
  supply the memory's layout before the GDS can be checked or taped out.
- The platform's extraction rules hold a single RC model, so the SPEF of
  the three corners differs only through the libraries read with the
  layout, by less than 1 part in 10^5.
- The hand-off SPEF and flat timing use the project's own extraction with
  the platform's rules, not the extraction of the sign-off command.
- The block's timing model covers the func mode only.  The shift mode is
  covered by its SDC and the flat timing reports.

Metal-only ECO
--------------

Both levels carry spare cells in their base layers, so that a late fix of
the RTL can be made in the metal layers alone.  The partition and the spine
hold groups of 31 spare cells on a grid of about 30 um over their rows, and
every point of a row lies within 25 um of a full group (Physical flow,
Spare cells).  A spare's inputs are tied low by the tie cells of its own
group and its output is open, so that an unused spare is static.

============================ ========= ================= ================
Spare cell                   Per group Partition (each)  Spine
============================ ========= ================= ================
``SDFHx1_ASAP7_75t_R``       2         32                64
``INVx1_ASAP7_75t_R``        4         64                128
``BUFx4_ASAP7_75t_R``        2         32                64
``NAND2x1_ASAP7_75t_R``      4         64                128
``NOR2x1_ASAP7_75t_R``       4         64                128
``AND2x2_ASAP7_75t_R``       2         32                64
``OR2x2_ASAP7_75t_R``        2         32                64
``AOI22x1_ASAP7_75t_R``      2         32                64
``AO22x1_ASAP7_75t_R``       2         32                64
``XOR2x2_ASAP7_75t_R``       2         32                64
groups                                 16                32
============================ ========= ================= ================

An ECO changes connections only.  No cell is added, removed, moved or
resized, and the fill stays, so the base layers of the GDS are those of the
release.  The partition's LEF, its pins and the top's floorplan do not
change.

Making an ECO
~~~~~~~~~~~~~

The stage takes the routed database of a level and the changed RTL of the
work tree:

.. code-block:: sh

   make eco ECO=NAME ECO_LEVEL=score
   make eco ECO=NAME ECO_LEVEL=top

``ECO_BASE`` names another routed result folder and ``ECO_BASE_SYNTH`` the
synthesized netlist of that base; both default to the level's release
results.  The base is only read, and its files are compared by hash before
and after the stage.  The stage runs these steps:

#. The changed RTL is synthesized with the level's own synthesis script.
   At the top, the partition stays a black box timed by its slow view.
#. The equivalence checker compares the base's synthesized netlist with the
   new one, register by register, and lists the registers, outputs and
   macro pins whose next state changed.
#. The cone of each changed endpoint is taken from the new netlist down to
   signals that the routed layout already has: register outputs, ports and
   gates whose function is proved equal to a net of the base.  Only the
   remaining gates are new.
#. The new gates are mapped twice onto the spare kinds, once onto all kinds
   and once onto the inverting ones, with the base's arrival and required
   times at the cone's edges and a fanout of at most 4.  Each mapping is placed on the nearest free
   spares, and the one with the shorter estimated path is kept.  A new
   register takes a spare flip-flop on the leaf clock net of the nearest
   register whose clock, traced back through buffers, comes from the same
   clock gate or the same ungated branch.
#. Each spare flip-flop in use joins one of its level's own chains on its
   clock, at the top a spine chain.  Of the links that leave the chain no
   longer than the partition's longest, the one whose detour through the
   spare is shortest is cut, which keeps the chain's order by location.
   The spare takes the link's scan input and the scan enable of the flop
   after it, and that flop then shifts from the spare.  The step stops the
   ECO when no link qualifies.
#. The router reconnects the spares and routes every net whose pins
   changed, on a copy of the base.  The result is written as the flow
   variant ``eco_NAME`` beside the base, with its DEF, netlist, SPEF and
   GDS.

The variant folder also holds ``spares_used.txt`` (one instance a line,
for ``scripts/check_spares.py --used``), ``spare_kinds.tsv`` (cells used
per kind), ``eco_nets.txt`` (the nets routed anew) and ``eco_slack.tsv``
(worst setup and hold slack for each corner) and ``eco_electrical.tsv``
(slew and load violations).  ``scan_stitch.log`` is the variant's own
stitch record, in the format of the stitch log with the new chain
lengths, and ``scan_links.tsv`` lists the links that a spare flip-flop
cut.  A later ECO on the variant starts from that record.

The chains of a top variant are traced and shifted as those of the
release, against the variant's stitch record:

.. code-block:: sh

   make top-scan-eco ECO=NAME

``TOP_SCAN_ECO_STITCH`` names another record.  On release 1.3's layout the
PAIRS_REJECTED change of release 1.4 put its new register into chain 25,
which grew from 911 to 912 flops and no longer inverted.

The spare check judges the variant by its rules after an ECO (Own checks,
Spare cells):

.. code-block:: sh

   make spare-check-eco ECO=NAME ECO_LEVEL=top

The release reach to a full group need not hold near the fix, so it is
only reported.  The check reads the used spares from the layout and fails
when they differ from ``spares_used.txt``, when a used spare is not
connected, when a used flip-flop is half on a chain, or when an unused
spare has left its tie nets or drives a net.  It also requires a group's
cells of every kind to stay free in reach of every row point, one grid
pitch farther out than the release reach, so that the next fix can take
them from the groups beside the spent ones.

Sign-off of an ECO
~~~~~~~~~~~~~~~~~~

An ECO is signed off with the level's ECO configuration, which shares the
release configuration's checks and judges the variant against its base:

.. code-block:: sh

   signoff run signoff/sawyer_score_eco.toml -D eco=NAME \
     -D synth=build/eco/NAME/synth/synth.v -j 4

The equivalence check compares the routed netlist with the new synthesis,
so it proves the fix against the changed RTL.  The frozen check compares
the variant with the base's routed DEF and keeps the base layers, the pins,
their order and the outline.  Release 1.4 was signed off this way: its
top's release configuration named the ECO ``pairs_rejected`` and release
1.3's final DEF as the frozen start, and its ``make signoff`` built the
base, checked it against release 1.3's hand-off manifest and ran the ECO
before the sign-off.  From release 1.5 on ``make signoff`` builds both
levels from the RTL; ``make release-1-4`` rebuilds release 1.4 from its
commit and runs that commit's ``make signoff``, the ECO stage and its checks
against their own base.  The stage stays for the next change: ``make
top-eco TOP_ECO=NAME`` works on the top's signed-off layout.

A partition's ECO reaches the top through new views and a new GDS.  The
partition's abstract and timing views are written from its ECO variant to
``build/eco/NAME/abstract`` by ``make eco-abstract ECO=NAME``.  The top
then runs its own ECO stage against those views, with the partition's ECO
GDS merged in, so that the top variant writes its own final DEF and GDS
and the frozen check can compare it with the top's base.  The top's ECO
configuration names the views, the partition's GDS and the partition's
sign-off report through ``views``, ``partition_gds`` and
``partition_report``, and ``tests/eco/rehearse.sh top NAME PATCH`` with
``ECO_PARTITION`` set does all of this in a copy of a commit.  The older
``make eco-top-views`` keeps the top's DEF as it is, which the sign-off
refuses as its own frozen start.

Cost
~~~~

The stage's run time hardly depends on the size of the fix, because most
of it goes to synthesis of the level, the equivalence comparison, the
routing of the touched nets and the final extraction and GDS.  Sign-off
then takes as long as for a release, with 4 threads.  The rehearsals on
release 1.2 took these figures:

===================================== ============== ==================== ======================
Figure                                Partition      Partition            Top
===================================== ============== ==================== ======================
change                                error flag     10-bit comparison    status capture
                                      ignores abort  ``<`` to ``<=``      needs a non-zero status
endpoints changed                     1              1                    14
new gates (synthesis)                 1              14                   16
spares used                           3              43                   43
nets routed anew                      10             82                   106
stage                                 1 min          1 min                2 min
sign-off, 4 threads                   24 min         not run              88 min
verdict                               SIGNOFF PASS   not signed off       SIGNOFF FAIL
worst setup at SS, ECO's own timing   +1.8 ps        -184.8 ps            +5.3 ps
slew violations, ECO's own check      0              8                    0
===================================== ============== ==================== ======================

The top's sign-off ran beside a release run on the same machine.  A fix
is cheap in time, but each spare gate costs delay.  A spare is a
weak cell up to 25 um from the logic that it joins, so every stage of a
new cone adds about 60 to 140 ps at the slow corner.  A changed condition
of one to three gates fits where the base path had some slack.  A changed
10-bit comparison was rebuilt from 43 spares in seven stages, and missed
setup by 185 ps on a path that had 172 ps of slack in the base.  Such a
change needs new base layers.  A spare of drive 1 that fed 15 loads in
four groups gave 550 ps of slew, which is why the mapping bounds the
fanout.

The verdicts and their causes are in ECO rehearsals of release 1.2 in
``runs/``.  The top's rehearsal failed the testbench, which checks the
unchanged specification against the changed status condition, as any
functional fix would until its model and tests change with it.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final
databases of both levels and then runs ``scripts/handoff_manifest.py``,
which writes ``MANIFEST.txt``.  For every view the manifest gives its
contents, the make target and the script that write it, its size and its
SHA-256, and it names the commit and every path in which the work tree
differs from it.  A timing view whose corner reads the SRAM's typical view
at other conditions is marked as an estimate.  Each timing model and each
SPEF is written in a session of its own with that corner's libraries
alone, because with several corners loaded the fast view takes the slow
delays and hides hold misses.

The hand-off of release 1.5 holds 43 views of the kinds below, 26 of them
marked as estimates.  The manifests of releases 1.0 to 1.4 are kept as
``runs/excerpts/handoff_manifest_1_0.txt`` to ``handoff_manifest_1_4.txt``.

================================== ============================================ ===================== ===================================
View                               Contents                                     Target                Script
================================== ============================================ ===================== ===================================
``sawyer_ransac.gds``              layout of the block, the partition's layout  ``top-final``         final stage of the platform flow
                                   merged in
``sawyer_ransac.v``                final netlist of the top                     ``top-final``         final stage of the platform flow
``sawyer_score.v``                 final netlist of the partition               ``score-final``       final stage of the platform flow
``sawyer_ransac.lef``              abstract of the block                        ``handoff``           ``flow/handoff/top_lef.tcl``
``sawyer_ransac_<corner>.lib``     timing model of the block, func mode         ``handoff``           ``flow/handoff/top_views.tcl``
``sawyer_score.lef``               abstract of the partition                    ``abstract``          ``flow/abstract/lef.tcl``,
                                                                                                      ``flow/abstract/obstruct.py``
``sawyer_score_<corner>.lib``      timing model of the partition                ``abstract``          ``flow/abstract/views.tcl``
``<level>_<corner>.spef``          parasitics of one level                      ``handoff``           ``flow/handoff/spef.tcl``
``<level>_<mode>.sdc``             constraints of one level and mode, the       ``handoff``           copied from ``constraints/``
                                   partition's with its port budgets
``flat/flat_<run>.txt``            worst and total slack of setup and hold,     ``flat-timing-SS``,   ``scripts/flat_timing.tcl``
                                   and the worst path across a partition        ``flat-timing-FF``
                                   boundary
``flat/flat_<run>_setup.rpt``      twenty worst setup paths in full             ``flat-timing-SS``,   ``scripts/flat_timing.tcl``
                                                                                ``flat-timing-FF``
``flat/flat_<run>_hold.rpt``       twenty worst hold paths in full              ``flat-timing-SS``,   ``scripts/flat_timing.tcl``
                                                                                ``flat-timing-FF``
``flat/flat_<run>_worst.txt``      five worst paths, setup at SS, hold at FF,   ``flat-timing-SS``,   ``scripts/flat_timing.tcl``
                                   with the copy that holds each end            ``flat-timing-FF``
``flat/flat_<run>_boundary.txt``   worst path into and out of each partition    ``flat-timing-SS``,   ``scripts/flat_timing.tcl``
                                   copy, from the spine and from the ports      ``flat-timing-FF``
``clock_insertion_<corner>.txt``   clock insertion and crossing slack at SS     ``handoff``           ``scripts/clock_insertion.tcl``
                                   and FF
================================== ============================================ ===================== ===================================

Corners are SS, TT and FF for the timing models and the SPEF.  Modes are
func and shift, and a run (``<run>``) is a mode at SS or FF, such as
``func_SS``.  The flat timing checks setup and hold at SS and at FF in
both modes, with every partition copy in full, and a negative slack of any
of them stops the build.  ``make worst-paths`` collects the five worst paths of each level
and mode and the flat tables into ``build/handoff/worst_paths.txt``, as
tables that a run record can take as they are.
