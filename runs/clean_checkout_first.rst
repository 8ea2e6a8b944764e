First sign-off from a clean checkout
====================================

``make signoff FLOW_THREADS=8 SYNTH_THREADS=8`` was run in a fresh clone of
commit 7a016e3 with an empty ``build/``, so that every database of both levels
was rebuilt from committed files before the sign-off command read it.  The
clone had no locked limits beside it, so the command's lock check reported
"not applicable" at both levels and compared nothing.

========================= ======= ==========================================
Step                      Minutes Result
========================= ======= ==========================================
partition, RTL to GDS     1.5     flow stages in order, no stage rerun
top, RTL to GDS           2.5     from the partition's three views
partition sign-off        10      SIGNOFF PASS, 27 checks
top sign-off              34      SIGNOFF PASS, 29 checks
own checks                1       all passed
========================= ======= ==========================================

The minutes come from the time stamps of the run's log and files (start
09:07, partition database 09:08:33, top database 09:11:12, partition
sign-off done 09:21:09, top sign-off done 09:54:54, own checks done
09:55:35), about 48 minutes in all.

The figures equal those of the earlier stage-by-stage layouts to the last
digit, which shows that the flow repeats exactly at a pinned thread count.

.. code-block:: text

   figures: bench_batch_cycles=517.4 synth_cells=24867 ... setup_slack_ns=0.021254 hold_slack_ns=0.010967
   SIGNOFF PASS sawyer_score: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: bench_batch_cycles=517.4 synth_cells=43971 ... setup_slack_ns=0.023149 hold_slack_ns=0.009879
   SIGNOFF PASS sawyer_ransac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SS setup wns 14.2 tns 0.0
   FF hold wns 9.1 tns 0.0
   PASS slvt share: 10.2% of 56525 cells, limit 28%

The keep/stop check of this target covered frames from N = 256 up, and the
top's scan shift covered the spine's chains only.  Both were widened after
this run.
