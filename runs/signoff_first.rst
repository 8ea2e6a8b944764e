First whole sign-off
====================

The first whole run of the sign-off command at both levels, on the 1.6:1
layouts of RTL commit ``0f58882``, passed every physical and timing check
and failed on the benches and the configuration.

Partition, ``signoff run signoff/sawyer_score.toml``:

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed
         fail synth/test=edges: fails from seed3: %Error: refit_mac.sv:48: Assertion failed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL sawyer_score (not signed off): 25 passed; failed: mutants, gatesim, record

Top, ``signoff run signoff/sawyer_ransac.toml``:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
         fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL sawyer_ransac (not signed off): 27 passed; failed: crossings, levels, record

The gate-level runs start from random states, in which the synchronized
reset can read inactive for the first cycles before the reset has acted.
Three immediate assertions in the refit's units (no unit issues outside a
refit) fired in those cycles.  They were moved to the refit's unit bench,
which checks the same rule after reset, and the top's gate-level runs then
passed 18 of 18.  The partition's mutation run left lane-1 depth products
uncaught, which flip only verdicts at the inlier boundary.  New frames with
64 matches that are inliers at depth d and outliers at d - 1 and d + 1 catch
two of them, and the partition's mutation figure rose to 27 of 30.  The top's
configuration listed a reset crossing for the shift mode, which sign-off
does not search, so the entry matched nothing and was removed.  ``levels``
fails while the partition's run does not pass, and ``record`` until a run
writes ``runs/signoff.csv``.

================================ ============= =============
Figure                           Partition     Top
================================ ============= =============
setup slack, func SS             +21.3 ps      +23.1 ps
hold slack, func FF              +11.0 ps      +9.9 ps
static IR drop (worst rail)      0.09%         0.80%
power, TT                        9.2 mW        56.7 mW
router violations, DRC markers   0, 0          0, 0
mutants (all, control)           83%, 75%      90%, 95%
lines, branches covered          --            99.2%, 98.1%
================================ ============= =============

The partition's power of this run counted its SRAMs at their Liberty power
alone (2.84 mW each).  From the next run on each SRAM counts 3.5 mW through
``power.macro_mw``.

Second run
----------

With those fixes the second whole run passed at both levels: SIGNOFF PASS
for ``sawyer_score`` (27 checks passed, the rest not applicable) and then for
``sawyer_ransac`` (29 passed, with ``levels`` taken from the partition's
run).  The partition's power rose to 10.5 mW with each SRAM at 3.5 mW, and
the top's to 62.0 mW.  The top's worst static drop stayed at 0.80% (VSS),
0.89% with the partition's.  Both runs wrote their figures to
``runs/signoff.csv``, and their verdict lines are kept in
``runs/excerpts``.
