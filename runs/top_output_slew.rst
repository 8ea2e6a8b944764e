Top level, partition outputs and the frozen outline
===================================================

With the hand-written refit and the twelve spine scan chains, two faults
showed on scratch builds of the top.  The floorplan derived the spine's
width from its area at 55%, so the larger spine grew the die to 87,416 um2,
above the locked goal of 86,258.  And the sign-off's electrical check failed
on outputs of the far partition copies, whose wire to the first repeater in
the spine the router had taken on a detour.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew5847/A 0.3574 ns (at most 0.32),
     wire13760/A 0.3251 ns (at most 0.32)

Both nets start at ``u_score3`` outputs, which a BUFx2 drove for a load of
13 fF in the partition's flow.  A slew margin in the top's repair had moved
the fault to another output (Top level, twelve spine scan chains), and a
bound on wire length in the top's repair after the clock tree (100 um,
614 buffers) left 0.357 ns, because no repeater can stand over the
neighbouring partition.  The partition's flow now sizes its outputs for
40 fF, about 150 um of the top's wire, which gives BUFx4 drivers.  The
sign-off still judges the partition's ports at its own load.  The spine
width became a setting, 93.888 um as at the freeze, and the floorplan
reports the spine's utilization (58.5%) and stops above 65%.

=================================== ========= ========= ============ ==============
Build                               Partition Top WNS   Die (um2)    Worst slew
                                    WNS (ps)  (ps)                   (ns, SS)
=================================== ========= ========= ============ ==============
width derived, three spine chains   +13.6     +17.7     87,683       not run
frozen width, 100 um bound, 13 fF   +13.6     +8.3      86,258       0.357
frozen width, 100 um bound, 40 fF   +8.95     +10.4     86,258       0.277
=================================== ========= ========= ============ ==============

WNS is the flow's own final report and the die area that of the layout.
The slew is the sign-off's (``--only electrical`` on the second and third
builds, with placement, routing and slack as well on the second).  The partition's flow WNS includes the 40 fF output load,
which the sign-off does not apply.  Nothing else of the sign-off was run on
these builds; the whole run is recorded in Release 1.0 sign-off.
