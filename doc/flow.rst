Physical flow
=============

Each level is synthesized from its RTL with the scripts in ``tools/`` and
then taken through OpenROAD-flow-scripts (ORFS) on the ASAP7 platform, with
the synthesized netlist as ``SYNTH_NETLIST_FILES`` and the place-and-route
tool named in ``tools/tools.mk``.  The scoring partition ``sawyer_score`` is
built first.  Its abstract and timing views then stand for all four copies
at the top level (Top-level floorplan).  This page covers the partition's
flow, the constraints of both levels and the budgets between them.

Stages
------

``flow/flow.mk`` runs one make target for each stage.  Every stage writes its
database, and its DEF from the floorplan on, under
``build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base``.  A stage
keeps a SHA-256 list of its inputs (the previous stage's database, the
settings and its own scripts) and runs again only when that content has
changed, so an RTL edit that leaves the netlist unchanged stops after
synthesis.  Runs use 8 threads (``FLOW_THREADS``, ``SYNTH_THREADS``).

======================== ================= ===============================================
Target                   Result            Scripts and hooks
======================== ================= ===============================================
``score-synth``          ``synth/synth.v`` ``tools/synth.tcl``, SS libraries, three Vts
``score-floorplan``      ``2_floorplan``   ``core_size.tcl`` (before), ``floorplan.tcl``
                                           (footprint), ``scan_swap.tcl`` (after),
                                           ``pdn.tcl``
``score-place``          ``3_place``       ``scan_stitch.tcl`` after the first placement
``score-cts``            ``4_cts``         ``cts_pre.tcl``, ``cts_post.tcl``
``score-grt``            ``5_1_grt``
``score-route``          ``5_route``       repair on extracted wires after detailed routing
``score-final``          ``6_final``       fill, final report, GDS
``score-check``                            ``scripts/check_floorplan.py``,
                                           ``scripts/check_vt.py`` on ``3_place.def``
``score-early``                            early sign-off on ``3_place.def``
``score-equiv``                            ``6_final.v`` against the synthesized netlist
``spare-check``                            ``scripts/check_spares.py`` on both levels
                                           ``6_final.def``, reports in ``build/checks``
``spare-check-selftest``                   the spare check on derived faulty DEFs
``top-eco``                                a metal-only ECO of the top's layout,
                                           ``TOP_ECO=NAME``, as ``eco_NAME``
``eco-record``                             slack through the changed endpoints and
                                           wiring per layer, base against ECO
``spare-check-eco``                        the spare check after an ECO
``top-scan-eco``                           scan shift of an ECO'd top
``scan-coverage``                          stuck-at coverage by the chains; with
                                           ``SCAN_COVERAGE_AFTER``, base against ECO
``release-1-4``                            release 1.4 rebuilt and signed off by its
                                           own commit's ``make signoff``
======================== ================= ===============================================

Libraries and corners
~~~~~~~~~~~~~~~~~~~~~

Synthesis reads the SS libraries (0.63 V, 100 C) of RVT, LVT and SLVT and
the SRAM's typical view.  The layout steps time two corners, ``slow``
(``WC``) and ``fast`` (``BC``), and repair both.  The clock tree is built of
RVT buffers.  Flops keep the threshold that synthesis chose, and so do the
scan flops that replace them.  ``DFFHQx4``, which has no scan twin, is
barred at every step, as are the platform's ``xp`` cells.  The share of SLVT
cells is held at 28% or less (``scripts/check_vt.py``).

Floorplan
---------

The core height is fixed at 821 rows (221.67 um), which brings the top's die
to 1.6:1 (Top-level floorplan).  Its
width was set from the synthesized area at 52% utilization, counted as
standard cells, taps and SRAMs over the core, with every flip-flop taken at
the area of the scan flip-flop that replaces it.  ``core_size.tcl`` still
measures the netlist when the floorplan starts and prints the width that
52% would take, but the width is frozen with the outline at 1,089 sites
(``SAWYER_CORE_SITES``), and the floorplan stops when the netlist would
fill that core past 56%.

====================== ================ =========================================
Quantity               Value            Derivation
====================== ================ =========================================
cell area              6,700.8 um2      netlist, 3,779 scan flops, two SRAMs
                                        of 1,404.5 um2
taps                   71.9 um2         2,463 estimated, one per 50 um of row and
                                        one for the row's ends
core area              13,035 um2       (6,700.8 + 71.9) / 0.52, rounded up to a
                                        whole site
core                   58.806 x         1,089 sites of 0.054 um by 821 rows of
                       221.670 um       0.27 um
margin                 1.08 um          on every side
die                    60.966 x         core and margins
                       223.830 um
====================== ================ =========================================

Utilization is 51.9% after the floorplan and 54% after routing, when port
buffers, repair and hold buffers have been added.  The check allows 52% with
a tolerance of 3 points.

SRAMs
~~~~~

The two SRAMs of ``match_mem`` are found as the block instances of the
netlist and stacked against the west edge of the core, the edge away from
the pins.  They are mirrored (MY, ``FN`` in DEF), so that their pins, on the
west side of the unmirrored macro, face east toward the lanes.  The stack is
centred in the core height with a gap of 4 um between the macros.  Rows are
cut 2 um around each macro, which is the keep-out for standard cells.

=========================== ====== =================
Instance                    Orient Lower left (um)
=========================== ====== =================
``g_bank[0].u_sram.u_ram``  MY     1.080, 18.912
``g_bank[1].u_sram.u_ram``  MY     1.080, 106.944
=========================== ====== =================

Pins
~~~~

Every signal pin is on the east edge, which faces the spine in every copy,
on M4 at a spacing of at least two tracks.  ``clk`` is placed at mid-height.
The pins of each group are confined to a window of the edge and ordered
there by the pin placer.

============================================ =================== ==========
Ports                                        Window (share of    Placed
                                             the edge height)    (um)
============================================ =================== ==========
``load_valid``, ``load_kind``, ``load_data`` 0.06 to 0.44        68.8 to 92.4
``clk``                                      0.50                105.036
``rst_n``, ``ctl_*``, ``scan_*``             0.44 to 0.56        92.5 to 117.6
``cnt_*``, ``inl_*``                         0.56 to 0.94        117.7 to 156.1
============================================ =================== ==========

Reserved M6 bands
~~~~~~~~~~~~~~~~~

M6 is horizontal with a pitch of 0.064 um.  Of every 96 tracks the first 32
are kept for the top, a band of 2.048 um in every 6.144 um, 34 bands over
the die.  Each band is a routing blockage across the full width, from half a
pitch below its first track to half a pitch above its last.  The partition
routes signals on M2 to M6 (``MAX_ROUTING_LAYER`` is M6).

Power grid
~~~~~~~~~~

========== ===== ======= ======= ======= ===========================================
Layer      Dir   Width   Spacing Pitch   Placement
========== ===== ======= ======= ======= ===========================================
M1, M2     H     0.018   --      0.54    rails on the rows
M5         V     0.12    0.072   1.35    from 0.3 um inside the core
M6         H     0.288   0.096   6.144   one pair centred between adjacent bands
========== ===== ======= ======= ======= ===========================================

Widths, spacings and pitches are in um, and each pitch holds one VDD and one
VSS strap.  The supply pins are the M6 straps.  The SRAMs join the M5 straps
from their M4 pins.  The M5 pitch is a quarter of the platform's 5.4 um,
because the static drop at the flow's default activity fell from 2.7% to the
partition's share of 0.8% with it (run record Partition power grid).

Scan
----

Scan is inserted in the layout.  After the floorplan every ``DFFHQNx*`` is
replaced by the ``SDFHx*`` of the same drive and threshold, keeping its name
and its CLK, D and QN nets, with SE on ``scan_en``.  After a first global
placement the flops are ordered by location and stitched into four chains,
``scan_in[j]`` to ``scan_out[j]``.  The flops are split into four stripes of
equal count from south to north, and each stripe is walked in a serpentine
through bins of ten rows, starting at the east edge.  Each chain ends on a
buffer that drives ``scan_out[j]`` in place of the tie cell of the netlist.
A chain never ends on the first stage of a synchronizer, and chains of
different clocks never mix (``SAWYER_SCAN_CHAINS``).  The chains invert,
since the scan flop has only QN.  The repair steps build the buffer tree of
``scan_en``.  The eleven clock gates of the RTL are kept and take their test
enable from ``scan_en``.

At the top, synthesis also turns register enables into clock gates
(``TOP_CLOCK_GATING``, 247 gates for 1,376 register bits in release 1.3),
but none in the match input, the pose output, the register file or the
partition port registers, whose valid and handshake registers run on the
free clock.  Synthesis ties the test enable of those gates low, and the
top's floorplan hook (``flow/sawyer_ransac/scan_swap.tcl``) moves it to
``scan_en`` after the flop swap, so that their registers shift.  The gates
that the RTL instantiates are left as they are, since the SRAM wrappers'
gates must keep their tied test enable to stay closed in shift.  The hook
stops on a gate whose test enable is neither ``scan_en`` nor a tie, and on
a gate that it would move while it clocks a macro.  The partition has no
such gates.  ``make sram-gates`` checks in both final layouts that each
SRAM's gate has its test enable on a tie-low cell alone.

Chain lengths are 944, 945, 945 and 945 flops.

Clock tree
----------

Each SRAM's clock pin is driven by its own clock gate, which the RTL
places in the SRAM wrapper (Power at 909 ps).  The gates' clock pins are
taken off the clock net before clock tree synthesis, so that the tree is
built for the registers alone.  Afterwards each gate joins the leaf net of
the nearest register on the same clock and is swapped to ``ICGx8DC``,
because it drives the SRAM's 25 fF clock pin alone and the 60 ps slew aim
needs the strongest gate.  At the top each SRAM's gate joins instead the
leaf whose buffer lies nearest its clock pin (``flow/sawyer_ransac/cts_post.tcl``), since the
leaf of the nearest register can be driven from far away: in the first
build of release 1.1 the refit's bank 1 hung its pin at the end of a leaf
driven from 30 um away, and four registers there reached 69 ps of clock
slew at TT, above the 60 ps limit.  The constraints are then read again with the tree marked
as built, so that port budgets count from the mean clock arrival, and
timing is repaired with a hold margin of 10 ps.

After detailed routing, setup and hold are repaired once more on extracted
wires.  The placement estimate had overstated short nets, so that paths
that met hold by 10 ps there were still met after routing.
The top level repairs its routed layout in the same way, aiming 10 ps above
the flow's setup timing (``SAWYER_ROUTED_SETUP_MARGIN``), after a layout
lost 31 ps on one refit divider step between global and detailed routing
(Top level, repair after routing, in the run records).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late fix can
be made in metal alone (Metal-only ECO).  The spares stand in groups, and
every group holds the same cells (``flow/common/spares.txt``).  The kinds are
taken from what the synthesized netlists use most, and from what is needed
to rebuild any other cell of the library.  The partition's netlist is led by
INVx1 (5,664), FAx1 (4,423), the flip-flop (3,707), AO32x1 (1,537) and OR2x2
(952), the top's by the flip-flop (11,244), INVx1 (8,773), AO32x1 (4,242),
OA332x1 (3,203) and FAx1 (3,046), counted over all thresholds.  The wide
and-or cells and the full adder are not spares, because an ECO rebuilds them
from NAND2, NOR2, the and-or-invert and XOR2, while a flip-flop and an
inverter can be made from nothing else.  The groups carry no clock gate,
latch or delay cell, so a change that needs a new clock gate needs new
base layers.

========================= ===== ========= ====== ================================
Cell                      Count Area, um2 Inputs Use
========================= ===== ========= ====== ================================
``SDFHx1_ASAP7_75t_R``    2     0.729     8      register, the chains' flip-flop
``INVx1_ASAP7_75t_R``     4     0.175     4      inversion, the most used cell
``BUFx4_ASAP7_75t_R``     2     0.204     2      drive or hold delay
``NAND2x1_ASAP7_75t_R``   4     0.350     8      any logic, with the inverters
``NOR2x1_ASAP7_75t_R``    4     0.350     8      any logic, with the inverters
``AND2x2_ASAP7_75t_R``    2     0.175     4      enables and compares
``OR2x2_ASAP7_75t_R``     2     0.175     4      status terms
``AOI22x1_ASAP7_75t_R``   2     0.292     8      and-or-invert
``AO22x1_ASAP7_75t_R``    2     0.262     8      multiplexer with one inverter
``XOR2x2_ASAP7_75t_R``    2     0.321     4      compares and parity
``TIELOx1_ASAP7_75t_R``   5     0.219     0      holds the inputs, 12 each
group                     31    3.252     58     
========================= ===== ========= ====== ================================

Every input of a spare, the flip-flop's CLK, D, SE and SI included, is tied
low by a tie cell of its own group, and no spare output has a net, so that
every output is static and loads nothing.  The flip-flops are RVT like the
rest, so their leakage is that of the cells that they could replace.

Groups are placed on an even grid over the rows of each level, the
partition's core and the spine.  The grid has as many columns and lines as a
pitch of 30 um needs, and each grid point moves to the nearest point of a
row, so that groups stand beside the SRAMs, at the core's edges and under
the M6 bands like other cells.  The channels and the edge margins carry no
rows and therefore no spares.  Every point of every row must lie within
25 um of a group's centre, the reach, which a pitch of 30 um meets with
21.2 um at the centre of a square.  Points that the grid leaves farther than
21 um get a group of their own, which keeps 4 um for legalization.

=================== ================ ================
Quantity            Partition        Spine
=================== ================ ================
rows' extent        58.5 x 221.7 um  99.8 x 229.8 um
grid                2 x 8            4 x 8
grid pitch          29.3 x 27.7 um   25.0 x 28.7 um
groups              16               32
spare cells         496              992
spare area          52.0 um2         104.1 um2
=================== ================ ================

The rows' extent of the spine includes the strips beside its SRAMs, whose
rows are cut around each macro, so a grid point that falls on an SRAM moves
to the nearest row beside it.  The share of each level's standard-cell
area and the utilization with the spares are given by the spare check's
report (Release notes, Release 1.2).

The groups are inserted after global placement
(``flow/common/spares.tcl`` as ``POST_GLOBAL_PLACE_TCL``).  The scan chains
are stitched earlier, after the first global placement, so that no spare
flip-flop can join a chain, and the spare flip-flops' CLK pins are on tie
nets, so that the tree builder never counts them as sinks.  Every spare and
every tie net is marked dont_touch, which keeps repair from resizing,
removing or buffering them, and the legalizer of the placement stage settles
them among the placed logic.  After detailed placement the spares become
FIRM (``flow/common/spares_fix.tcl``), so that no later placement step moves
them.  ``scripts/check_spares.py`` reads each routed DEF and fails when a
group lacks a cell, when a row point is beyond the reach of a full group, or
when a spare input leaves its tie net, a spare output is loaded, or a spare
stands on a scan chain or a clock net.

A spare flip-flop that an ECO uses takes its clock from the leaf net of the
nearest functional register that hangs behind the same clock gate, or on
the same ungated branch, as the registers that the new one joins, so that
an enable of another branch never gates it.  At the top this also keeps
``clk`` and ``aclk`` apart.  The flip-flop adds 0.45 fF of pin and up to
35 um of wire to a leaf that drives about 30 sinks, which is estimated to
delay that leaf by 7 to 9 ps at SS and 3 to 4 ps at FF, as large as the
hold uncertainty of 8 ps, so the ECO's timing covers every path to and from
the leaf's sinks.  Reset is synchronous in every register of the design, so
it is part of the logic before D and is built from spare gates, from the
synchronized reset after its ``scan_mode`` override.  The flip-flop has only
QN, so each use costs an inverter or a change of polarity after it.  Unused, its SE and
SI stay tied low.  Once used, the ECO stitches it by metal into a link of a
chain on its own clock that stays within the partition's longest chain of
945 flops (Integration notes, Metal-only ECO).  The partition's chains hold
944 and 945 flops, so a partition ECO has room for one spare flip-flop in
its shortest chain, and the spine's chains of 910 and 911 leave room for
many.

The ECO takes each used spare's inputs off its tie net and never moves or
removes a tie cell.  A constant one is made by a spare inverter on a tie
net.  The used spares are written to a list, which the spare check reads,
and every unused spare and tie net keeps dont_touch.

A spare gate on an ECO path adds its own delay and its wires.  The reach is
measured in a straight line from a group's centre, so the routed wire to a
spare at the edge of reach can be about 35 um, and a spare gate needs a
wire in and a wire out.  By the slow corner's tables with the platform's
wire values, a NAND2x1 adds about 23 ps on short wires, 58 ps with 25 um
at its output and 104 ps with 25 um on both sides.  That is far more than
the worst setup slack of either level, so a fix on a path that is already
near critical needs the spare buffers to split its load, a spare group
nearer the path, or new base layers.  The ECO rehearsals give the delays
of real changes (ECO rehearsals of release 1.2 in ``runs/``).

Modes and constraints
---------------------

Both levels have one SDC for each sign-off mode and one for the flow.

================================== ========= =========================================
File                               Mode      Held
================================== ========= =========================================
``sawyer_<level>_func.sdc``        func      ``scan_en`` = 0, ``scan_mode`` = 0
``sawyer_<level>_shift.sdc``       shift     ``scan_en`` = 1, ``scan_mode`` = 1, clocks
                                             at 10 ns
``sawyer_<level>_flow.sdc``        flow      none
================================== ========= =========================================

The flow's SDC leaves both test inputs free, so that repair sees the shift
paths into SI and fixes their hold.  It gives paths from ``scan_en`` and
``scan_mode`` ten cycles for setup, because both change only between shift
cycles.  Times are in ps and capacitances in fF.  Every SDC sets 30 ps of
setup and 8 ps of hold uncertainty, derates of 5% early and late on cells
and nets, and 10% on the SRAM, whose only view is typical.  Port delays take
their clock from ``at_mean_arrival``, so that after the tree they count from
the mean clock arrival at the registers.

At the top, ``aclk`` is a clock on its own port with twice the period of
``clk`` (1,818 ps) and edges aligned with it, so paths between the two
domains are timed as single-cycle paths of 909 ps.  ``rst_n`` and
``aresetn`` enter two-flop synchronizers, so each is bounded by
``set_max_delay -ignore_clock_latency`` and carries no hold check.  The
bound is two ``clk`` periods in func mode, the synchronizers' depth, since
it counts from the mean clock arrival plus the 500 ps budget, and one shift
period in shift mode.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

All inputs are driven by ``BUFx4_ASAP7_75t_R`` and all outputs load 10 fF.
Every ``-min`` is 0.

========================================== ======== ======= =======
Ports                                      Clock    func    shift
========================================== ======== ======= =======
``match_*`` inputs, ``pose_ready``         clk      450     2000
``match_ready``, ``pose_*`` outputs        clk      550     2000
``axi_*``                                  aclk     900     2000
``aresetn``, chain 28 (``scan_*[28]``)     aclk     500     2000
other ports                                clk      500     2000
========================================== ======== ======= =======

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port but ``clk`` is registered at its pin on both sides of
the boundary, so each budget is one register-to-register path in the flat
design, with the partition's own part only the wire from pin to register.
Setup budgets come from ``u_score0`` and ``u_score3``, where the spine's
register and the partition's pin are about 140 um apart with one repeater in
the channel.  Hold budgets come from ``u_score1`` and ``u_score2``, whose pin
edge faces the spine across one channel.  Delays are read from the libraries
(``DFFHQNx2`` launching, ``BUFx4`` repeating, ``DFFHQNx1`` capturing, all RVT)
with wires of 0.0323 kohm and 0.173 fF per um.

=========================================== ====== ========
Item                                        Corner ps
=========================================== ====== ========
launch clock to QN into 70 um of wire       SS     134
wire, 70 um (0.5 RC)                        SS     15
repeater into 70 um of wire                 SS     87
wire, 70 um                                 SS     15
input ``-max``, 251 x 1.05 rounded up              **270**
wire, repeater, wire                        SS     117
capture setup                               SS     32
output ``-max``, 149 x 1.05 rounded up             **160**
launch clock to QN into 11 um of wire       FF     41
input ``-min``, 41 x 0.95 rounded down             **35**
capture hold                                FF     7
output ``-min``, -7 x 1.05 rounded down            **-10**
=========================================== ====== ========

Inputs are driven by ``BUFx4_ASAP7_75t_R``, the repeater, and outputs load
13 fF, the 70 um of wire to the repeater and its input.  These budgets are
physical and stay as they were at 1.0 GHz.  The scan ports meet the top's
ports rather than spine registers.  Their budget in func mode is the top's
500 ps plus the top's wiring between its pin and the copy's: 200 ps inward
and 180 ps outward, above the 187 ps and 171 ps that the flat timing of the
first 909 ps build gives (at 1.0 GHz this allowance was 250 ps both ways,
for up to 240 um of wire and two repeaters).  The scan inputs arrive no
earlier than 20 ps after the mean, below the 25.1 ps that the top's wiring
takes at FF at the least, in both modes.  Shift mode keeps 2,250 ps.

==================================== ===== ======= ======= ======== ========
Ports                                Mode  In max  In min  Out max  Out min
==================================== ===== ======= ======= ======== ========
``rst_n``, ``load_*``, ``ctl_*``     both  270     35
``cnt_*``, ``inl_*``                 both                  160      -10
``scan_en``, ``scan_mode``,          func  700     20      680      0
``scan_in``, ``scan_out``            shift 2250    20      2250     0
==================================== ===== ======= ======= ======== ========

Checks
------

``scripts/check_floorplan.py`` reads a placed or routed DEF with the
settings of ``flow/sawyer_score/config.mk`` and the platform's LEFs, and
exits 1 when any of these fails:

- utilization within 3 points of ``SAWYER_UTILIZATION``
- two SRAMs, mirrored, fixed and against the west edge of the core, with no
  cell within the row halo of either
- every signal pin placed on the east edge, ``clk`` within 1% of mid-height
- one full-width M6 blockage for each reserved band, and no M6 strap inside
  a band
- ``MAX_ROUTING_LAYER`` at M6 and no signal wire above it
- no flop without scan, four chains from ``scan_in`` to ``scan_out`` that
  hold every scan flop once, lengths within one flop of each other
- a ``scan_en`` tree that reaches every scan enable, with no net of more than
  64 pins

Unused spare flip-flops (instances named ``spare_*``) have SI and SE tied
low, so they are left out of the chain rule and of the count of scan
enables.

``scripts/check_vt.py`` counts the standard cells of a netlist or DEF by
threshold, taps, fill and decap aside, and exits 1 when SLVT exceeds 28%.

The final netlist is proven equal to the synthesized netlist, register by
register, with ``scan_en`` held at 0 (``make score-equiv``), so that the scan
insertion, the clock tree and the repairs are known to keep the function.

The 1.1 GHz grade
-----------------

Release 1.5 builds both levels again from the RTL with ``clk`` at 909 ps
and ``aclk`` at 1,818 ps, on the same outlines, placements, pins and layers.
The port budgets of the top are the chip's in nanoseconds and do not scale
with the period.  Each SDC sets the period from ``CLK_PERIOD_PS``, 909
unless a run sets it; the sign-off's 1.0 GHz timing run of the same layouts
sets it to 1000 (``signoff/<level>_1g0.toml``).

Measurement
~~~~~~~~~~~

The first build at 909 ps took release 1.4's RTL and flow unchanged, with
only the periods changed (build ``m1``, flow reports, slow corner, routed;
flat timing of both levels on the hand-off parasitics).

================================== ========= =====================================================
Path                               Slack, ps Cause
================================== ========= =====================================================
top ``rst_n`` to its synchronizer  -72.2     the bound of one period counts from the mean clock
                                             arrival (444 ps) plus the 500 ps budget, so it bounds
                                             the clock tree's insertion delay, not the 16 ps path
partition ``scan_in`` to the first -28.8     the 750 ps budget leaves the copy 129 ps from pin to
flop, ``scan_out`` from the last   -6.5      flop; it counts 250 ps for the top's wiring, which the
                                             flat timing measures at 153 to 187 ps
top ``pose_data`` outputs          -3.6      registers in the spine, wires over ``u_score2`` and
                                             ``u_score3`` with repeaters in the channel only, and
                                             the launch clock 60 ps after the mean
partition registers                +8.6      lane stage 1 (rotation partial products), lane 1
                                             placed in two pieces around lane 0
top registers                      +11.1     the refit divider's remainder step and the
                                             multiply-adds' partial products
flat, func, SS                     -0.6      ``pose_data[36]``; every path across a copy's
                                             boundary at least +34.6 (``scan_in[3]`` into
                                             ``u_score0``)
================================== ========= =====================================================

Plan
~~~~

Written after the measurement and before the builds that try each fix.

1. Reset bound: two ``clk`` periods, the synchronizers' depth, in place of
   one (both func SDCs and the flow SDC of the top).  Expected: the reset
   paths leave the list, about +800 ps.
2. Partition scan budget in func mode: 700 ps, the top's 500 ps and 200 ps
   for its wiring, above the 187 ps measured.  Expected: the partition's
   scan paths from -28.8 to about +21 ps; the flat paths do not change,
   since the budgets do not enter them.  (Build ``m2`` left ``scan_out[0]``
   at -8.0 ps; the outward wiring measures at most 171 ps, so outputs take
   680 ps, 500 and 180, from build ``m3`` on.)
3. ``pose_data`` outputs: read where the pose registers stand against their
   pins after fixes 1 and 2, and the launch clock against the mean.  If the
   routed repair does not close them, place the pose registers at the spine's
   east edge at the height of their pins.  Expected: 20 to 40 ps on the
   outputs.  Not taken: the outputs met in the flow from build ``m4`` on,
   and in the flat timing once fix 8 aligned the copies' clocks.
4. Partition placement: lane 1 stands in two pieces around lane 0, although
   both read the same SRAMs and both feed the same pins.  Keep each lane in
   one piece, lane 0 beside one SRAM and lane 1 beside the other.  Expected:
   shorter lane 1 nets and a few ps on lane stage 1; this is margin, taken
   only if the sign-off's partition slack stays below 10 ps after fixes 1
   and 2.

Second round
~~~~~~~~~~~~

Builds ``m2`` and ``m3`` (fixes 1 and 2, ``m3`` with the router at high
effort) showed the flow's own limits rather than the design's:

================================== ========= =====================================================
Path                               Slack, ps Cause
================================== ========= =====================================================
top registers (``m2``)             -8.5      all near one wall at -7 to -8 ps, logic 700 to 760 ps
                                             of the path (refit multiply-adds and divider, solver
                                             divider and square root, stop threshold, sampler);
                                             repair after the clock tree ended at -83 ps
partition ``scan_out[3]`` (``m3``) -16.4     the chain's last flop launches 44 ps after the mean,
                                             an RVT ``SDFHx1`` (86 ps to QN) that repair could not
                                             touch: every scan flop was barred from repair
top ``scan_in[22]`` (``m4``)       -4.7      six hold buffers (225 ps at SS) on a path that meets
                                             hold at FF by 92 ps without them
top ``scan_in[12]`` into           -13.4     the copy's own path from pin to first flop, 157 ps,
``u_score3`` (``m4``)                        holds one or two hold buffers in each chain, needed
                                             because the copy's scan inputs had a ``-min`` of 0
================================== ========= =====================================================

5. Scan flops may be sized and change threshold in repair (``SDFL*``, the
   negative-edge ones, stay barred).  Every flop is a scan flop after the
   floorplan, so this opens the launch and capture of every path to repair.
   Tried in build ``m4`` together with high effort (6), before this entry was
   written.  Result: partition routed +21.6 ps (from -16.4), sign-off's
   timing of that layout +21.2 ps at SS and +4.4 ps hold at FF; top registers
   +10.3 ps and above (from -8.5).
6. The router at high effort in every layout stage (``PNR_FLOW_SETTINGS`` in
   ``tools/tools.mk``), which adds to setup repair and places again on new
   logic.  Tried from build ``m3`` on; on its own it did not move the
   partition (``m3``, registers +3.7 ps).
7. Partition scan inputs arrive no earlier than 20 ps after the mean clock
   arrival (``-min 20``): the top's wiring to the copies' scan pins measures
   25.1 ps at least at FF (build ``m4``, ``u_score1/scan_in[3]``), and the
   top's own hold repair holds it to the copy's timing view.  Expected: the
   copy's hold buffers on its scan inputs go, about 60 ps off the path at SS,
   which the top's ``scan_in`` paths into the copies gain.  Tried in build
   ``m5``.

Third round
~~~~~~~~~~~

Build ``m5`` met the flow's timing at both levels (partition +20.5 ps, top
+11.6 ps, routed) and the sign-off's timing of the top, but the flat timing
at SS missed on the top's outputs: ``match_ready`` by 11.1 ps and
``pose_data[77]`` by 6.6 ps.  Port budgets count from the mean clock
arrival of the block's registers.  In the flat timing that mean holds the
copies' 60,000 registers, which the tree clocked about 45 ps ahead of the
spine's: it balances each copy's clock pin by the latest register of its
view (``max_clock_tree_path``), not by their mean.  The flat mean came 39 ps
before the spine's (349.3 against 388.5 ps at SS), and so did the outputs'
required times; the paths from the spine and the ports into each copy lost
the same.

8. Buffers before each copy's clock pin after the tree is built
   (``flow/sawyer_ransac/cts_post.tcl``), while another brings the copy's
   register mean (the pin's arrival plus the mean latency behind it, written
   with the slow view as ``sawyer_score_SS.latency``) nearer the spine's mean
   at SS.  Expected: the flat mean at the spine's, about 40 ps on the
   outputs in the flat timing, the same on paths into the copies, and as much
   less hold margin on those paths and less setup margin out of the copies,
   which had 190 ps and more.  Build ``m6`` stopped at 5 ps of the spine's
   mean and so overshot by up to 24 ps (one ``BUFx4`` adds 32 to 42 ps); its
   flat timing met: func SS setup +9.7 ps, FF hold +7.1 ps, across a boundary
   +49.5 ps setup and +26.7 ps hold.  From build ``m7`` the rule takes the
   nearer of the two counts, judged by the last buffer's delay.

Last fixes
~~~~~~~~~~

9. Port buffers: in build ``m7`` the repair after the clock tree rebuilt a
   cone of logic through the buffer of ``match_data[106]``, and the
   sign-off's electrical check failed the port with no buffer.  Both levels
   keep a buffer on every port from placement on
   (``tools/hooks/port_buffers.tcl`` before the resize step), from build
   ``m8``.
10. Clock-pin slew: the sign-off holds the registers' clock pins to 60 ps at
    TT.  The first release run (``d016b57``) failed it in the partition,
    66.4 ps on 17 pins of one leaf, and the top of build ``m8`` at 62.2 ps on
    one pin; the tree had aimed at the libraries' limit.  Both levels' flow
    constraints now set ``set_max_transition 60 -clock_path`` on ``clk``, so
    the tree aims at 60 ps at SS.  Build ``m9``: partition clocks pass, setup
    +14.2 ps and hold +9.8 ps in the sign-off's timing.

11. Outline: the partition's width had followed the synthesized area.  At
    909 ps the netlist is 1.8% larger (6,796.5 against 6,675.3 um2 of
    cells), so every build above had a partition of 1,104 sites and a die of
    375.168 x 231.936 um, 87,015 um2 against the goal of 86,258 um2.  The
    core is now frozen at 1,089 sites (``SAWYER_CORE_SITES``), the partition
    of the stated outline of 371.904 x 231.936 um, at 52.7% after the
    floorplan; the floorplan stops above 56%.  Releases 1.3 and 1.4 had
    followed their netlists to 1,084 sites and a die of 370.752 um.  Not
    built before the release run, which is the first build with it.

================== ============ ============ ============ ============ ======
Build              Partition,   Partition,   Top, routed  Flat, SS /   Notes
                   routed       sign-off                  FF
================== ============ ============ ============ ============ ======
``m1``             -28.8        --           -72.2        -0.6 / --    1.4's flow at 909 ps
``m2``             -8.0         --           -16.5        --           fixes 1, 2
``m3``             -16.4        --           --           --           high effort
``m4``             +21.6        +21.2 / +4.4 -13.4        --           fix 5
``m5``             +20.5        +29.6 / -6.3 +11.6        -11.1 / --   fix 7
``m6``, ``m7``     +20.5        --           +10.7        +10.7 / +7.2 fix 8
``m8``             +17.8        --           +10.7        +10.7 / +9.1 fix 9
``m9``             +11.6        +14.2 / +9.8 +12.9        +11.6 / +9.0 fix 10
================== ============ ============ ============ ============ ======

Setup slack in ps at SS, hold at FF; the flow's figures are its own
extraction and constraints, the sign-off's those of its timing check.  The
hold miss of ``m5``'s partition is in shift mode; with the minimum of fix 7
in the shift SDC too, the same layout gave +29.6 ps and +9.5 ps.

Power at 909 ps
---------------

Release 1.6 keeps release 1.5's function, clock, outline and budgets and
lowers the power under the workload.  The figures here are Liberty's, with
nothing added to the SRAMs, unlike the sign-off configuration, which adds to
each SRAM until it counts the 3.85 mW of the IR assumption.

Measurement
~~~~~~~~~~~

Release 1.5's sign-off power runs (commit ``f1052e7``, make signoff at
eight threads, ``power/instances.tsv`` and the workload's activity of each
level) give 9.65 mW for the partition and 20.04 mW for the spine, so
58.63 mW for the top with its four copies.

============================ =========== ===========
Group, mW                    Partition   Spine
============================ =========== ===========
SRAM internal (clock pins)   5.917       8.869
SRAM leakage                 0.258       0.387
registers                    1.340       4.608
clock buffers and gates      0.583       2.820
combinational cells          1.525       3.352
total                        9.648       20.038
============================ =========== ===========

The SRAM's Liberty view charges 1.345 pJ on each edge of its clock pin,
whatever ``ce_in`` is, so each of the eleven SRAMs costs 2.96 mW of clock
power at 909 ps however seldom it is used.  Their enables are rarely high
under the workload:

=========================================== ================
SRAM                                        ``ce`` duty
=========================================== ================
each partition bank (``u_match_mem``)       8.3 %
refit buffers (``u_refit``)                 1.7 %, 1.4 %
sampler (``u_sampler``)                     0.6 %
=========================================== ================

Together the SRAMs' clock pins take 32.5 mW, 55% of the top's power.
Registers come next: the refit's 5,711 take 3.07 mW, about 0.54 uW each
against about 1.3 uW for a register clocked on every cycle, and each copy's
two lanes take 1.07 mW.  Leakage of the logic is 0.06 mW in the partition
and 0.15 mW in the spine.

Plan
~~~~

Written after the measurement and before the builds that try each fix.

1. SRAM clocks: a kit clock gate in each SRAM wrapper, enabled by ``ce``
   and closed while ``scan_en`` is high, drives the macro's clock pin; the
   clock tree balances through it and the enable is timed at the gate.
   Expected: 2.96 mW times the idle share of each SRAM, 5.4 mW for each
   copy and 8.7 mW for the spine's three, about 30 mW, half of the top's
   power.  This alone meets the 30% target.
2. Register clocks: read each unit's share of registers behind a gate and
   the gates' mean enable, and gate the refit's registers that are clocked
   while batches are scored, and the lanes' while a frame loads or refits,
   where they are not yet gated.  Expected: up to 2 mW in the refit and
   about 0.5 mW for each copy.  Taken after fix 1 has met timing at
   placement, and only where the RTL change is local to one unit.
3. Wires: keep each lane in one piece beside its SRAM, as in plan item 4 of
   the 1.1 GHz grade.  Expected: below 0.3 mW; taken only after fixes 1
   and 2.
4. Leakage and clock tree: the logic's leakage, 0.21 mW in all, leaves no
   gain worth a threshold pass; the clock tree is read again after fix 1,
   which removes eleven always-running clock pins from its load.

Builds
~~~~~~

=========== ============================================ =========================================
Build       Change                                       Result
=========== ============================================ =========================================
``p1``      fix 1 in the RTL, flow unchanged             stopped at the clock tree: the SRAM's
                                                         clock net, now the gate's output, held
                                                         no register to join
``p2``      the gate's clock pin leaves the net in the   routed at four threads: partition
            SRAM's place and is sized to ``ICGx8DC``     +22.0 / +8.0 ps, top +10.6 / +7.4 ps
                                                         (flow, setup SS / hold FF); partition
                                                         sign-off passed every check but
                                                         ``record``
``p3``      the same at eight threads, with the          DEFs equal to ``p2``'s and to the
            sign-off additions and the benches of        release run's
            the release
=========== ============================================ =========================================

``make power-study`` on build ``p3`` and on release 1.5's layout rebuilt by
``make release-1-5`` (DEFs equal to both releases' runs) gives the top
27.90 mW against 58.63 mW at 909 ps, 52.4% less, and 25.55 mW against
53.52 mW at 1,000 ps.  Fix 1 took 5.50 mW from each copy and 8.73 mW from
the spine, within 3% of the plan.  ``make power-breakdown`` on the same
runs splits the power as follows (``runs/excerpts/power_breakdown.txt``):

===================================== ========== ========== ========== ==========
Group, mW                             Partition  Partition  Spine      Spine
                                      1.5        1.6        1.5        1.6
===================================== ========== ========== ========== ==========
SRAM clock pins (internal)            5.917      0.498      8.869      0.111
SRAM leakage                          0.258      0.258      0.387      0.387
register cells (internal)             1.135      1.138      4.263      4.155
clock tree: buffers, gates, nets      0.583      0.522      2.850      3.055
combinational cells (internal)        0.601      0.594      1.264      1.226
signal-net switching in wires         0.312      0.296      0.810      0.822
signal-net switching at pins          0.782      0.783      1.448      1.446
leakage of RVT / LVT / SLVT cells     0.002 /    0.002 /    0.007 /    0.008 /
                                      0.010 /    0.010 /    0.009 /    0.011 /
                                      0.049      0.046      0.131      0.089
total                                 9.648      4.147      20.038     11.309
===================================== ========== ========== ========== ==========

Each SRAM now draws what its accesses cost, most of it leakage: the
partition's banks 0.386 and 0.397 mW, the refit's 0.173 and 0.181 mW and
the sampler's 0.148 mW.  Their clock pins see 0.083, 0.084, 0.017, 0.014
and 0.006 edges a cycle, equal to their ``ce`` duties.

The other items were read against the same breakdown and not taken:

2. Register clocks.  Behind gates stand 94.6% of the partition's registers
   and 89.6% of the spine's.  The refit's registers are gated (97.3%) but
   their gates are open on 20.6% of cycles, because the solver borrows the
   refit's multiply-adds for the whole search; gating the registers that
   the solver does not use would split that shared unit, a change beyond
   one unit's RTL.  The ungated rest is small: ``u_lane_ctl`` (108
   registers, 0.14 mW in each copy), ``u_event_counters`` (192, 0.25 mW),
   ``u_match_in`` (0.35 mW) and ``u_sampler`` (0.23 mW), about 1.4 mW, 5%
   of the new total, against the risk of an RTL change to each.  The lanes
   are gated (99.3%, mean enable 0.14), so they are not clocked while a
   frame loads or refits.
3. Wires.  Wires take 0.39 of the partition's 1.39 mW of switching and
   1.38 of the spine's 3.91 mW.  Lane 1 still stands in two pieces; a
   shorter lane would save a part of its 0.1 mW of wire switching, so the
   placement was not changed.
4. Leakage and clock tree.  Leakage of the logic is 0.06 mW in the
   partition and 0.11 mW in the spine.  The spine's clock tree takes
   3.05 mW against 2.85 mW in release 1.5: the tree holds 1,428 buffers
   against 1,180 and reaches 527 ps against 445 ps at its latest sink, and
   the cause was not found.  The partition's tree fell from 0.58 to
   0.52 mW.
