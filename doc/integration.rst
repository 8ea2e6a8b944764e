Integration notes
=================

Sawyer-RANSAC is delivered as one hard macro, ``sawyer_ransac``, with its
four scoring partitions and eleven SRAMs inside.  This page lists what the
chip top level must provide and what it receives.  Ports, records and
registers are given in Interface, and the physical figures in Top-level
floorplan and Physical flow.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from a clean
checkout.

=================== ==================================================
View                Contents
=================== ==================================================
GDS                 merged layout of the top with the partitions and
                    SRAMs placed
LEF                 abstract of the top level
Liberty             timing models at SS, TT and FF, each written in a
                    session with only that corner loaded
netlist             final Verilog of the top and of the partition
SPEF                extracted parasitics of both levels
SDC                 constraints of both modes (func, shift)
=================== ==================================================

The SRAM timing view is typical only, so every figure that includes an SRAM
path is an estimate, derated by 10% in both directions.

Clocks and resets
-----------------

``clk`` must run at 1.0 GHz and ``aclk`` at half that frequency, derived
from ``clk`` so that ``aclk`` rises with every second rising edge of ``clk``
at the block's pins.  The block has no asynchronous clock crossing and
relies on that phase relation.  Both clocks must run during a reset.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``aresetn`` for
at least 8 ``aclk`` cycles.  The resets may be driven asynchronously,
because each is synchronized inside the block.

Port timing
-----------

========================== ========== ==========================================
Ports                      Budget     Reference
========================== ========== ==========================================
``match_*`` inputs         450 ps     input delay against ``clk``
``match_ready``            550 ps     output delay against ``clk``
``pose_*`` outputs         550 ps     output delay against ``clk``
``pose_ready``             450 ps     input delay against ``clk``
``axi_*``                  900 ps     both ways against ``aclk``
``scan_*``, other ports    500 ps     func; 2 ns in shift
========================== ========== ==========================================

Budgets count from the mean clock arrival at the block's registers.  The
drivers are taken as BUFx4 RVT and the loads as 10 fF.

Power
-----

The block takes one supply, VDD at 0.63 V (SS) to 0.77 V (FF), and VSS.  Its
supply pins are the M9 straps of the top grid.  The bumps are expected on a
50 um grid per rail, VDD and VSS offset by 25 um in both directions, with
pads of 16 um.  The static IR drop inside the block is held to 3% of the
supply, 0.8% in each partition and 2.2% at the top, with each SRAM counted at
3.5 mW.

Routing
-------

The block uses M1 to M7 for signals and M8 and M9 for its own grid.  Chip
nets may cross the block on M8 and M9 only where the top grid leaves room,
which the block does not reserve.

Scan
----

The block has 20 scan chains, four in each partition and four in the spine
(three on ``clk``, one on ``aclk``).  The scan flip-flop has only an
inverted output, so a chain of an odd number of flops inverts.  Chains 1 to
3 of each partition (945 flops) and chain 18 (3,053) invert, and chains 0
(944), 16 and 17 (3,052) and 19 (174) do not.  ``scan_mode`` must be high during
scan test, which holds the internal resets inactive, and ``scan_en`` selects
shift.
