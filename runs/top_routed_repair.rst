Top level, repair after routing
===============================

The packed refit registers (commit 6508280) moved the top's synthesis by
seven cells, and the layout that followed missed setup after detailed
routing although global routing had left it met.  The worst path was one
step of the refit divider, a 38-bit ripple subtraction from
``u_refit.u_divider.remainder[0]`` to ``remainder[37]`` through fourteen
full adders of the LVT flavour with output slews up to 94 ps.

.. code-block:: text

   global route, after repair    WNS   +5.0 ps
   final, extracted              worst slack max -25.88, tns max -525.46
   remainder[0] -> remainder[37] data arrival 1392.39, required 1366.51

The partition has repaired its routed layout on extracted wires since its
first flow.  The top now does the same, with the same hook after detailed
routing and a setup target 10 ps above the flow's own timing, because on
the release run of 345a2a9 the flow's final report read 9 ps worse than the
sign-off's slack check.  The stage inputs of the top now include its
settings and the hook, so that a change to either reruns the stages that
read it.

.. code-block:: text

   Routed: setup slack -25.827, total -518.226, hold slack 3.656, pins at or over limits 1
   Round 1 kept: setup slack 10.182, total 0.000, hold slack 9.893, pins at or over limits 0
   Round 2 kept: setup slack 10.923, total 0.000, hold slack 9.893, pins at or over limits 0

=============================== ======== ========= ============= ===========
Run (top, commit)               WNS (ps) Hold (ps) Sign-off setup Sign-off
                                final    final     (ps)          hold (ps)
=============================== ======== ========= ============= ===========
6508280, no repair after route  -25.9    --        not run       not run
96b7363, repair after route     +10.8    +9.9      +15.1         +9.7
=============================== ======== ========= ============= ===========

The sign-off figures are from ``signoff run --only slack,electrical,clocks``
on the layout of 96b7363, in which all three checks passed.  The partition's
layout of that run came out at +9.0 ps in the flow's final report, the same
as before within 0.5 ps, since its hook gained only the optional margin.
The whole sign-off of both levels is the release run.
