Runs
====

Each row is one run of a level's flow, with the stage it reached and the
figures at that stage.  Setup figures are at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, with the constraints of the flow,
5% derates and 30 ps of setup uncertainty.  Before the clock tree the clocks
are ideal, and after routing the wires are extracted.  Area is the
utilization of the core by cells, taps and SRAMs.  Runs that decided a
setting have a record of their own.

============================= ========= ======== ========== ======== ======== ===== ======= =================================
Run                           Stage     WNS (ps) TNS (ps)   Hold(ps) Overflow DRC   Area    Record
============================= ========= ======== ========== ======== ======== ===== ======= =================================
score, no synthesis margin    place     -105.6   -71,547    +2.1     --       --    52.9%   Partition synthesis margin
score, 5% synthesis margin    place     +15.2    0          +1.5     --       --    52.9%   Partition synthesis margin
score, hold margin 25 ps      route     +12.7    0          +18.4    0        0     --      Partition hold margin
score, hold margin 10 ps      route     +21.6    0          +11.7    0        0     54.3%   Partition hold margin
score, M5 straps at 5.4 um    final     +16.8    0          +9.3     0        0     54.0%   Partition power grid
score, M5 straps at 2.7 um    final     +14.6    0          +10.8    0        0     54.0%   Partition power grid
score, M5 straps at 1.35 um   final     +24.0    0          +11.0    4        0     53.9%   Partition power grid
top, early abstract           grt       -229.8   -33,886    --       9        --    79%     Top level on the early partition
                                                                                            abstract
top, first routed             final     +9.8     0          +8.3     8        0     80%     Top level, first routed layout
score, 821 rows               final     +15.6    0          +11.0    6        0     54%     Top level, 1.6:1 outline
top, 1.6:1 outline            final     +14.2    0          +9.1     4        0     79%     Top level, 1.6:1 outline
score, sign-off               signoff   +21.3    0          +11.0    --       0     54.0%   First whole sign-off
top, sign-off                 signoff   +23.1    0          +9.9     --       0     --      First whole sign-off
score, clean checkout         signoff   +21.3    0          +11.0    --       0     54.0%   First sign-off from a clean
                                                                                            checkout
top, clean checkout           signoff   +23.1    0          +9.9     --       0     --      First sign-off from a clean
                                                                                            checkout
score, release 345a2a9        signoff   +9.4     0          +8.8     --       0     54.2%   Release 1.0 sign-off
top, release 345a2a9          signoff   +19.3    0          +6.9     --       0     --      Release 1.0 sign-off
top, packed refit 6508280     final     -25.9    -525       --       13       0     81%     Top level, repair after routing
top, routed repair 96b7363    final     +10.8    0          +9.9     13       0     81%     Top level, repair after routing
score, release d78051e        signoff   +9.4     0          +8.8     --       0     54.2%   Release 1.0 sign-off
top, release d78051e          signoff   +15.1    0          +9.7     --       0     --      Release 1.0 sign-off
score, d78051e repeated       signoff   +9.4     0          +8.8     --       0     54.2%   Release 1.0 repeated
top, d78051e repeated         signoff   +15.1    0          +9.7     --       0     --      Release 1.0 repeated
top, e88cc61 layout           signoff   +12.9    0          +9.9     --       0     --      Release 1.1 sign-off (clocks
                                                                                            failed)
top, SRAM leaf by buffer      signoff   +13.5    0          +7.5     --       --    --      Release 1.1 sign-off (slack and
                                                                                            clocks only)
score, release f056e1a        signoff   +9.4     0          +8.8     --       0     54.2%   Release 1.1 sign-off
top, release f056e1a          signoff   +13.5    0          +7.5     --       0     --      Release 1.1 sign-off
score, spares b711259         signoff   +18.7    0          +10.3    --       0     55.0%   Spare cells, first builds
score, release ef3074a        signoff   +18.7    0          +10.3    --       0     55.0%   Release 1.2 sign-off
top, release ef3074a          signoff   +2.8     0          +9.6     --       0     --      Release 1.2 sign-off
top, match input at flops     signoff   +20.3    0          +9.9     --       --    56.7%   Release 1.3 sign-off (slack
                                                                                            and clocks only)
top, clock gates              signoff   +37.3    0          +9.7     3        --    58.7%   Release 1.3 sign-off (slack
                                                                                            and clocks only)
top, shared products          signoff   +29.8    0          +9.7     2        --    56.7%   Release 1.3 sign-off (slack
                                                                                            and clocks only)
score, release a7dd70f        signoff   +18.7    0          +10.3    --       0     55.0%   Release 1.3 sign-off
top, release a7dd70f          signoff   +29.8    0          +9.7     --       0     --      Release 1.3 sign-off
score, a7dd70f repeated       signoff   +18.7    0          +10.3    --       0     55.0%   Release 1.3 sign-off (repeat)
top, a7dd70f repeated         signoff   +29.8    0          +9.7     --       0     --      Release 1.3 sign-off (repeat)
top ECO pairs_rejected, work  signoff   +29.8    0          +9.7     --       0     --      Release 1.4 sign-off (levels and
                                                                                            record failed without a partition
                                                                                            run; every other check passed)
score, release 1c450a9        signoff   +18.7    0          +10.3    --       0     55.0%   Release 1.4 sign-off
top, release 1c450a9 (ECO)    signoff   +29.8    0          +9.7     --       0     --      Release 1.4 sign-off
score, 909 ps m1              route     -28.8    -91        -0.3     --       --    --      The 1.1 GHz grade (Physical
                                                                                            flow)
top, 909 ps m1                route     -72.2    -76        +8.9     --       --    --      The 1.1 GHz grade
score, 909 ps m4              route     +21.6    0          +4.5     --       --    --      The 1.1 GHz grade
top, 909 ps m4                route     -13.4    -18        +10.1    --       --    --      The 1.1 GHz grade
score, 909 ps m5              route     +20.5    0          +9.7     --       --    --      The 1.1 GHz grade
top, 909 ps m5                route     +11.6    0          +9.8     --       --    --      The 1.1 GHz grade
score, 909 ps m9              route     +11.6    0          +10.1    --       --    --      The 1.1 GHz grade
top, 909 ps m9                route     +12.9    0          +9.0     --       --    --      The 1.1 GHz grade
score, release f1052e7        route     +17.4    0          +9.7     --       --    --      Release 1.5 sign-off
top, release f1052e7          route     +20.6    0          +10.2    --       --    --      Release 1.5 sign-off
score, 909 ps p2              route     +22.0    0          +8.0     --       --    --      Power at 909 ps (Physical flow)
top, 909 ps p2                route     +10.6    0          +7.4     --       --    --      Power at 909 ps
score, release 10c5b56        route     +22.0    0          +8.0     --       --    --      Release 1.6 sign-off
top, release 10c5b56          route     +10.6    0          +7.4     --       --    --      Release 1.6 sign-off
score, release c34cd33        route     +22.0    0          +8.0     --       --    --      Release 1.7 sign-off
top, release c34cd33          route     +10.6    0          +10.1    --       --    --      Release 1.7 sign-off
============================= ========= ======== ========== ======== ======== ===== ======= =================================

The 909 ps rows are the flow's routed figures (its own extraction and the
flow constraints), at 1,104 partition sites but for the release rows, at
1,089.  The first four partition runs used the RTL with 3,835 registers and the
later ones the RTL with 3,779.  The sign-off rows are the command's own
figures (func mode, setup at SS and hold at FF, extracted afresh), from its
second whole run at each level, which passed (``runs/excerpts``).  The top's timing is that of its clock tree
stage, and its overflow that of global routing; the three work-tree rows of release 1.3 give the
sign-off's slack, their global-route overflow and the spine's utilization at die sizing.  The run with a hold margin of 25 ps was
judged by the router's own extraction, since the stage report of that time
did not annotate the routed wires.
