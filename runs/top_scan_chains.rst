Top level, twelve spine scan chains
===================================

The spine had three ``clk`` chains beside the partition chains of 944 and
945 flops.  With the refit of commit c800a9b they held 3,052 and 3,053
flops, and with the hand-written refit of commit c9ec318 they hold 3,650
and 3,651, so a load took 3.2 and then 3.9 times the partition's 945 shift
cycles.  The spine now has twelve ``clk`` chains (16 to 27) and its
``aclk`` chain moved to 28, which widens ``scan_in`` and ``scan_out`` to 29
bits.  The stitch stops when a chain would be longer than 945 flops.

.. code-block:: text

   scan stitch: 10952 scan flops on clk, chains of up to 913 flops
   scan stitch: 174 scan flops on aclk, chains of up to 174 flops
   longest chain 1: 945 flops, longest of sawyer_score: 945
   SCAN PASS 29 chains, 8587 bits checked

The first routed layout with twelve chains (on c800a9b) met timing, but the
sign-off's electrical check failed on one net.  ``u_score0/inl_data[17]``
ran 185 um to its repeater after the router took it up to y = 177 um, where
the three-chain layout had routed it in 108 um.  The partition's output
buffer drives that wire alone.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire11108/A 0.3619 ns (at most 0.32),
     u_score0/inl_data[17] 0.3443 ns (at most 0.32)

A repair on extracted wires after routing left the same two pins over,
because it put the new repeater where the old one stood.  A slew margin of
20% in the repair from placement on (``SLEW_MARGIN = 20``) cleared them on
c800a9b, but on c9ec318 the same margin left another partition output over
the limit (``u_score3/inl_data[23]``, 233 um to ``load_slew14540``, 0.3338
ns), while the run without the margin passed.  The detour comes and goes
with small changes of placement, so the margin was not kept.

=============================== ======== ========= ======== ===== ======== ==========
Run                             WNS (ps) Hold (ps) Overflow Area  Longest  Pins over
                                                                  chain    slew limit
=============================== ======== ========= ======== ===== ======== ==========
c800a9b, three chains           +14.2    +9.1      5        79%   3,053    0
c800a9b, twelve chains          +6.1     +8.7      1        80%   945      2
c800a9b, twelve, margin 20%     +4.9     +8.4      1        80%   945      0
c9ec318, three chains           +7.8     +9.9      10       79%   3,651    0
c9ec318, twelve, margin 20%     +0.5     +3.3      6        79%   945      1
c9ec318, twelve chains          +10.7    +7.1      6        80%   945      0
=============================== ======== ========= ======== ===== ======== ==========

Timing, overflow and area are from the flow's own reports of the final
stage, and overflow from global routing.  The router's check found no DRC
violation in any run.  The slew column of the runs with twelve chains is
the sign-off's electrical check, and that of the three-chain runs the
flow's own timer on the same corner.  Of the sign-off, only placement,
macros, grid, routing, structure, crossings and electrical were run on
these layouts.  The long partition outputs stay near the limit (0.312 ns at
``wire13328/A`` in the last run, by the flow's timer), and a repeater near
the partition's pins would take them clear of it.
