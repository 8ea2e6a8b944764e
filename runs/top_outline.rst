Top level, 1.6:1 outline
========================

The first routed top level came out at 393.4 x 218.3 um, 1.80:1, because the
spine needs 94 um between the partitions at 55%, against the 70 um first
estimated.  The die's height is set by the partitions, so the partition core
was raised from 770 to 821 rows at the same 52% utilization, which narrows
each partition from 64.8 to 61.0 um (Top-level floorplan gives the
derivation).  Both levels were then rebuilt from the floorplan on, with the
RTL of commit ``0f58882``.

================== ===================== =====================
Figure             Before                After
================== ===================== =====================
partition          64.800 x 210.060 um   60.966 x 223.830 um
die                393.408 x 218.304 um  371.904 x 231.936 um
aspect             1.80                  1.60
partition routed   +24.0 / +11.0 ps      +15.6 / +11.0 ps
top routed         +9.8 / +8.3 ps        +14.2 / +9.1 ps
top overflow (grt) 8                     4
router violations  0 and 0               0 and 0
================== ===================== =====================

Slacks are setup at SS and hold at FF from each level's own stage report on
extracted wires.  The taller partition left timing and routing as they were.
The top's placement still read -127.5 ps on the stream ports by the
placement estimate, which the routed wires did not confirm (Top level, first
routed layout).

The flat timing of both levels, with each partition copy carrying its own
parasitics, gave +14.2 ps setup at SS and +9.1 ps hold at FF
(``make flat-timing-SS flat-timing-FF``).  The M6 reservation check passed at
both levels (37 bands, no top wire below M7 over a partition off a band).
