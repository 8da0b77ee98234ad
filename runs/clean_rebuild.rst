Clean rebuild, run 8
====================

Layout run 8 rebuilt both levels from commit 42acb56 alone. A fresh clone had ``build/``
linked to a new, empty folder, and ``make signoff`` ran there with the flow at 8 threads: both
levels to GDS and their views, ``signoff run signoff/slice.toml``, ``signoff run
signoff/streamer.toml`` and ``make own-checks``. The flow took about 3 minutes for both levels,
the slice's sign-off 17, the top's 29 and the own checks 22.

Both sign-off runs ended in SIGNOFF PASS (slice 28 checks, top 29), and the own checks passed.
No stage needed a fix, and no class of check failed. Every figure equals run 7's to the last
digit that the reports print, so the committed scripts, constraints and settings rebuild run 7
exactly at the pinned thread count.

.. code-block:: text

   flow: 6_final wns 22.4 ps, tns 0.0 ps, hold 16.4 ps, hold ss 16.4 ps, hold ff 17.7 ps, utilization 54.2% (rows 100.0%), 20037 cells, SLVT 626, 879 hold buffers
   flow: 6_final wns 46.4 ps, tns 0.0 ps, hold 12.0 ps, hold ss 36.8 ps, hold ff 12.0 ps, utilization 78.3% (rows 100.0%), 9986 cells, SLVT 418, 1168 hold buffers
   SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS streamer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks: PASS

.. table:: Run 7 against run 8

   ===============================  ===============  ===============
   Figure                           Run 7            Run 8
   ===============================  ===============  ===============
   Slice setup / hold, sign-off     +28.6 / +16.6    +28.6 / +16.6
   Slice power, TT                  36.97 mW         36.97 mW
   Slice cells, synthesized/routed  16,682 / 20,037  16,682 / 20,037
   Top setup / hold, sign-off       +47.6 / +11.0    +47.6 / +11.0
   Top power, TT                    163.16 mW        163.16 mW
   Top cells, synthesized/routed    4,390 / 9,986    4,390 / 9,986
   Flat func SS setup / FF hold     +22.7 / +12.1    +22.7 / +12.1
   Idle ratio                       2.00%            2.00%
   SLVT, slice / top routed         3.12% / 4.19%    3.12% / 4.19%
   ===============================  ===============  ===============

The clone stood outside the folder that holds the locked limits, so these runs reported
``lock`` as not applicable. ``signoff lock`` passed on the same commit in the work tree.
