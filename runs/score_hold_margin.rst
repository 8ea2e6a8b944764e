Partition hold margin
=====================

After the first detailed routing of ``sawyer_score`` the stage report read
hold misses of up to 28.6 ps at the fast corner, nearly all on the write
data of ``g_bank[0]``.  Two things were mixed in that figure.

The SRAM's clock pin loads 25 fF.  When it rejoined the register tree after
clock tree synthesis, its leaf buffer (BUFx4) slowed from about 13 ps to
42 ps, so the SRAM and the eleven registers on that leaf were clocked late.
The leaf buffer is now sized up to BUFx12f when an SRAM joins it, which
brought the SRAM's clock 20 ps earlier.

The rest came from the report itself, which extracted the routed wires
without annotating them to the timer, so it timed every net as a bare pin.
It now writes the parasitics and reads them back.  The repair after
detailed routing, which extracts on its own, had already seen hold met.

A hold margin of 25 ps had been tried against the false figure before the
report was mended.  Both margins give met hold on the routed layout, so the
margin stays at 10 ps, with half the hold buffers.

==================================== ============= =============
Figure (RTL with 3,835 registers)    Margin 25 ps  Margin 10 ps
==================================== ============= =============
hold buffers, clock tree             2,861         1,106
hold buffers, global route           171           519
routed setup, repair's extraction    +12.7 ps      +24.0 ps
routed hold, repair's extraction     +18.4 ps      +12.0 ps
routed setup, stage report           --            +21.6 ps
routed hold, stage report            --            +11.7 ps
==================================== ============= =============

Unchecked: the hold figures at the top level, where the partition's
registers meet the spine's tree.  Flat timing was 4 to 6 ps worse than a
block alone on earlier designs, which the 10 ps margin covers.
