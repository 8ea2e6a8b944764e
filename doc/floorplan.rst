Top-level floorplan
===================

The top level ``sawyer_ransac`` is one row of five regions, west to east:
``u_score0``, ``u_score1``, the spine, ``u_score2`` and ``u_score3``.  The
two eastern partitions are mirrored about the vertical axis (MY), so that
the pin edge of every partition, the east edge of the unmirrored view, faces
the spine.  The spine holds all standard cells of the top and its three
SRAMs.  The floorplan is built by ``flow/sawyer_ransac`` from the partition's
abstract and the synthesized top netlist, so the figures below follow the
design when either changes.

Die and regions
---------------

The partition outline is taken from its abstract.  The spine is as tall as
the partitions.  Its width was derived at the RTL freeze from its area at a
utilization of 55%, counted over standard cells, with every flip-flop as
the scan flip-flop that replaces it, and the three SRAMs, and it is frozen
with the outline since then (``SAWYER_SPINE_WIDTH``).  The floorplan reports
the spine's utilization by the same count and stops above 65%.  The
hand-written refit and the keep/stop look-ahead raised the spine's cells to
8,089 um2, so the spine now stands at 58.5%.

============================== ============ ===============================
Quantity                       Value        Derivation
============================== ============ ===============================
partition outline              60.966 x     partition floorplan at 52%,
                               223.830 um   frozen at 1,089 sites
spine standard-cell area       7,344 um2    synthesized netlist at the
                                            freeze, scan flops
SRAM area                      4,213 um2    3 x 16.72 x 84 um
spine width                    93.888 um    (7,344 + 4,213) / 0.55 / 223.83
channel between neighbours     7.0 um       6 to 8 um, never over 12 um
west and east edge margin      3.0 um       room for the stream pins
north and south margin         4.032 um     21 tracks of 0.192 um
die                            371.904 x    sum of the above, rounded up to
                               231.936 um   0.192 um
core                           die less     1.08 um on every side
                               1.08 um
============================== ============ ===============================

The aspect ratio is 1.60:1.  The first estimate assumed a spine of 70 um
for 17,000 cells.  The spine holds about 44,000 cells and needs 94 um, so
the partitions are made taller and narrower at the same utilization until
the die comes to 1.6:1.  With a partition height h, the die is
34 + (4 x 13,646 + 21,014) / h um wide and h + 8.06 um tall, which gives
1.6:1 at h = 223.8 um (a partition core of 221.7 um, 821 rows).

Every partition and SRAM is placed on a 0.192 um grid, the common multiple
of the M4 pitch (0.048 um) and the M6 pitch (0.064 um).  The partitions' M4
pins and M6 bands then fall on the top's own tracks.

============ ======= ============== ==========
Instance     Orient  Lower left     Region
============ ======= ============== ==========
u_score0     R0      3.072, 4.032   partition
u_score1     R0      71.040, 4.032  partition
u_score2     MY      239.808, 4.032 partition
u_score3     MY      307.776, 4.032 partition
============ ======= ============== ==========

The channels measure 7.0 um between ``u_score0`` and ``u_score1`` and
between ``u_score2`` and ``u_score3``.  Rows are cut 4 um around every
macro, so the channels and the edge margins carry no rows and no cells,
because rows shorter than 14 um beside a macro get no taps.  The channels
carry only the wires from the partitions' pins up to M6 and M7.

SRAMs
-----

The SRAMs stand in two columns inside the spine, 14 um in from its edges.
The strips between the columns and the spine's edges are left to the
registers at the partitions' ports, and the datapath lies between the
columns.  The pins of every SRAM face the middle of the spine.

====================== ======= ================= ==============================
SRAM                   Orient  Lower left        Neighbour
====================== ======= ================= ==============================
sample memory          MY      153.024, 143.808  solver, north-west of the spine
refit buffer, bank 0   R0      202.176, 4.032    refit unit, south-east
refit buffer, bank 1   R0      202.176, 96.000   refit unit, east
====================== ======= ================= ==============================

The SRAMs are found by their place in the hierarchy (``u_sampler`` and
``u_refit``), never by cell name.

Pins
----

=========== ======= ====== ======================================================
Edge        Layer   Count  Ports
=========== ======= ====== ======================================================
west        M6      132    ``match_*``, on band tracks around mid-height
east        M6      130    ``pose_*``, on band tracks around mid-height
north       M5      144    ``axi_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``
                           and ``scan_*``, over the spine only
=========== ======= ====== ======================================================

The stream pins stand on every second M6 track of the reserved bands nearest
mid-height, from 91.2 um to 140.8 um, so that each stream runs straight over
two partitions on its own track and leaves the other half of the band tracks
to the partitions' own connections.  The south edge carries no pins.

Track reservation
-----------------

Each partition keeps 32 of every 96 M6 tracks free for the top, a band of
2.048 um in every 6.144 um, 37 bands over its height.  The partition places
routing blockages on the bands, and its abstract obstructs M1 to M5 over the
whole outline and M6 everywhere but the bands and its own supply straps.
Top nets cross a partition only on the bands or on M7, and both levels are
checked for it (``scripts/check_m6_reservation.py``).

The ports of ``u_score0`` and ``u_score3`` reach the spine over their
neighbours in the same way, so the bands of ``u_score1`` and ``u_score2``
carry the streams and the far partitions' connections together.

Partition layout
----------------

.. figure:: images/sawyer_score.png
   :alt: Routed sawyer_score partition with its SRAM column, both lanes and the M6 bands

   The routed partition ``sawyer_score`` of the release run (commit f1052e7) in its unmirrored
   view, with the pin edge to the east.  The two SRAMs (cyan) stand in a
   column on the west edge, lane 0 is drawn in green and lane 1 in magenta,
   and the rest of the logic in grey.  The blue stripes are the routing
   blockages on M6 that keep the bands free for the top.  Wires, supply nets,
   taps and fillers are not drawn.

Synthesis keeps the lane hierarchy only in the register names, so a cell is
counted to a lane when every register that it drives through logic belongs to
that lane.  Logic that drives registers of both lanes, or registers outside
the lanes, stays grey.  The picture is drawn by ``make pictures``, which also
draws the top level for the README.

Power grid
----------

============ ======= ======== ========== ========== ===================================
Layer        Dir     Width    Spacing    Pitch      Extent
============ ======= ======== ========== ========== ===================================
M1, M2       H       0.018    --         0.54       rails along the spine's rows
M5           V       0.12     0.072      5.4        spine, cut at the partitions
M6           H       0.288    0.096      6.144      spine and edges, clear of the bands
M7           V       0.544    0.48       8.64       whole die
M8           H       2.0      1.2        6.4        whole die
M9           V       2.0      1.2        6.4        whole die, supply pins
============ ======= ======== ========== ========== ===================================

Widths and pitches are in um, and each pitch holds one VDD and one VSS
strap.  The M6 straps of the top keep the partitions' band period and stand
0.5 um above each band, so that none runs on into a band where it meets a
partition.  The partitions are fed from the M7 straps onto their M6 supply
pins, and the SRAMs from the M5 straps onto their M4 pins.  The vias between
M6 and M7 have a cut pitch of 0.34 x 0.08 um and those between M8 and M9 of
0.114 um, since the default arrays break the via spacing rules.  M8 and M9
carry no signals.  Release 1.0 had M8 and M9 straps 1.6 um wide at 12.8 um,
which held the drop under the 50 um bump array but not under bumps 140 um
apart, where the current of the far partitions crosses the die on M8 to
reach the nearest bump of its rail.  M8 is at its largest width of 2 um, so
both layers halve their pitch instead, and the straps of the 12.8 um pattern
keep their places.

Bumps
-----

Power enters from a bump array.  The VDD bumps and the VSS bumps each lie on
a square grid of 50 um, the two grids offset by 25 um in both directions.
Each bump has a pad of 16 um x 16 um, so that at least one M9 strap of its
net runs under every pad.  A bump is modelled as source points on the M9
straps of its net under its pad, one every 4 um along each strap, since a
single point per bump overstates the drop on the thin M9.

The static drop is shared between the levels as 0.8% in the partition and
2.2% at the top, and their sum per rail is checked against 3% of the supply
(``scripts/ir_sum.py``).
