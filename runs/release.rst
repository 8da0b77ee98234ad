Release 1.4, layout runs 23 and 24
==================================

Release 1.4 is commit d3bb8c6: the design of release 1.3 closed at 800 ps for the 1.25 GHz grade
and signed off on one layout at both grades (``runs/grade_1250.rst``). The RTL and the bench are
unchanged. Layout run 23 was built in the work tree at 8 threads, and its sign-off figures at
both grades were recorded first (commit d3bb8c6). Layout run 24 is ``make signoff`` in a fresh
clone of d3bb8c6, placed beside the locked limits and testbench, with ``build/`` linked to a new,
empty folder. Its routed DEFs equal run 23's byte for byte at both levels.

Sign-off of layout run 23
-------------------------

.. code-block:: text

   SIGNOFF PASS slice_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (setup +20.1 ps, hold +3.0 ps, 19,525 placed cells, power 40.89 mW)
   SIGNOFF FAIL streamer_1250mhz (not signed off): 29 passed; failed: crossings
   (setup +15.9 ps, hold +15.9 ps, 8,526 placed cells, power 180.38 mW)
   SIGNOFF PARTIAL streamer_1250mhz: crossings passed, once the scan inputs were listed
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (setup +109.1 ps, hold +3.0 ps, power 36.87 mW)
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, record
   (setup +104.9 ps, hold +15.9 ps, power 162.63 mW)

The own checks on run 23, each at both grades where its figure follows the period: flat timing
PASS (setup +15.9 ps at 1.25 GHz and +104.9 ps at 1.125 GHz, hold +24.3 ps at SS and +3.0 ps at
FF), the slice budget check PASS in four placements (the first run at 1.25 GHz failed on the
scan inputs, which have no setup path in ``func``; the check now lists them as the proved
exception), idle ratio PASS (2.10% and 2.13%), IR drop added up PASS (VDD 1.55% and 1.40%),
scan port proof PASS (28 of 28), hand-off read-back PASS (16 figures a grade, all equal).

DRC draws
---------

Each draw is ``signoff run signoff/LEVEL_1250mhz.toml --only drc --seed N --out DIR`` on the GDS
of run 23, besides the default draw of its sign-off. Every draw passed with 0 markers in the
deck's own rules.

.. table:: DRC windows covered, layout run 23

   ========  =========  ===================  ============================
   Level     Draw       Windows              Counted by
   ========  =========  ===================  ============================
   slice     default    62 of 308            sign-off's note
   slice     seed 2     62 of 308            sign-off's note
   slice     seed 3     62 of 308            sign-off's note
   slice     together   100 of 308 (32%)     ``scripts/drc_windows.py``
   streamer  default    305 of 1,525         sign-off's note
   streamer  seed 2     305 of 1,525         sign-off's note
   streamer  seed 3     305 of 1,525         sign-off's note
   streamer  together   629 of 1,525 (41%)   ``scripts/drc_windows.py``
   ========  =========  ===================  ============================

The remaining windows were not checked. The mutant draws were not run again, because the RTL
and the bench did not change since release 1.3.

Release build, layout run 24
----------------------------

``make signoff`` in a fresh clone of d3bb8c6, with ``build/`` linked to a new, empty folder and
the lock beside the clone, rebuilt both levels (their routed DEFs equal run 23's byte for byte),
wrote the hand-off views and ran every step, in 7,069 s:

.. code-block:: text

   SIGNOFF PASS slice_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS streamer_1250mhz: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS streamer: 31 passed; not applicable: frozen, antenna, rebuilt
   handoff: PASS at 1250 MHz and at 1125 MHz, at both levels (8 figures each, all equal)
   own checks: PASS
   signoff: every sign-off run, the read-back and the own checks passed

Each run judged the lock (limits and the locked testbench) and compared the record. Then
``signoff run signoff/CONFIG.toml --release --out DIR`` ran in the same clone on each of the four
configurations, each with its own output folder, so that the reports of ``make signoff`` stayed
for its read-back and own checks:

.. code-block:: text

   SIGNOFF PASS slice_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (881 s)
   SIGNOFF PASS streamer_1250mhz: 31 passed; not applicable: frozen, antenna, rebuilt   (1,431 s)
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (866 s)
   SIGNOFF PASS streamer: 31 passed; not applicable: frozen, antenna, rebuilt   (1,583 s)

Each ``--release`` run passed ``lock`` (3 of 3) and ``record``, so release 1.4 is signed off at
both grades.

CI's ``.ci/run``, with ``HOME`` unset, in another fresh clone of d3bb8c6: 8 passed, 0 failed.


Release 1.3, layout runs 15 and 16
==================================

Release 1.3 is commit 966b220: the first candidate below (commit 34c70f9) with two more changes
of the top's layout flow, tries m and n of ``slice_budgets.rst`` (section Hold padding at the
slice boundary, release 1.3): the router's repairs against switching neighbours are off on nets
into and over the slices, and the top's hold repair may use the kit's HB delay cells. The RTL,
the bench, the constraints, the margins and the slice are unchanged; the slice of run 15 is run
13's, its routed DEF and views byte for byte. Layout run 15 was built in the work tree (stages at
4 and 8 threads), and its sign-off figures were recorded first (commit 966b220). Layout run 16
is ``make signoff`` in a fresh clone of 966b220, placed beside the locked limits and testbench,
with ``build/`` linked to a new, empty folder.

Sign-off of layout run 15
-------------------------

``signoff run signoff/slice.toml --record`` on the slice that run 15 rebuilt (its GDS differs
from run 13's only in the dated header, and the top's ``levels`` check asks for a run of the
slice's own on it) wrote the same figures as run 13:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (setup +38.5 ps, hold +15.9 ps, 19,334 placed cells, power 36.86 mW)

.. code-block:: text

   PASS  slack        36 of 36 items passed, 64 s
   PASS  electrical   13 of 13 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
           placed_cells: 8337 (at most 9700)
   PASS  faults       1 of 1 items passed, 270 s
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, record
   (setup +17.5 ps, hold +1.2 ps, power 162.54 mW with each slice at 36.86 mW, of which 5.84 mW
    is the top's own standard cells, IR 1.20% VDD, 1.01% VSS)

A first ``--record`` run of the top, before the slice's, failed ``levels`` ("no run of its own
has judged this GDS") and read 15.1 mW, since without the slice's run the slices' power is not
counted; its figures were not committed.

DRC draws
---------

Each draw of the top is ``signoff run signoff/streamer.toml --only drc --seed N --out DIR`` on
the GDS of run 15, besides the default draw of its sign-off. Every draw passed with 0 markers in
the deck's own rules. The slice is run 13's, whose draws are below.

.. table:: DRC windows covered, layout run 15

   ========  =========  ===================  ============================
   Level     Draw       Windows              Counted by
   ========  =========  ===================  ============================
   streamer  default    305 of 1,525         sign-off's note
   streamer  seed 2     305 of 1,525         sign-off's note
   streamer  seed 3     305 of 1,525         sign-off's note
   streamer  together   650 of 1,525 (43%)   ``scripts/drc_windows.py``
   ========  =========  ===================  ============================

The remaining windows were not checked. The mutant draws under seeds 2 and 3 were not run
again: they judge the RTL and the bench, which run 15 did not change (first candidate, below).

Release build, layout run 16
----------------------------

``make signoff`` in the fresh clone passed end to end in 3,046 s (50 min 46 s): both levels to
GDS with their views, ``signoff run signoff/slice.toml`` (SIGNOFF PASS, 29 checks, lock with the
testbench and record compared), ``signoff run signoff/streamer.toml`` (SIGNOFF PASS, 31 checks,
lock and record compared), the hand-off with all 16 read-back figures equal to sign-off's, and
every own check (idle ratio 2.14%, SLVT 3.41% in the slice and 10.12% at the top routed, 0 of
1,368 control samples unknown, 6 and 28 chains flushed, flat timing and the slice budgets as in
the README, count wrap and lockstep). Both routed DEFs equal run 15's byte for byte, and both
GDS files equal run 15's record by record but for the dated headers
(``scripts/gds_compare.py``: 3,867,933 and 6,358,837 records).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 312 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 31 passed; not applicable: frozen, antenna, rebuilt

   handoff: PASS, 8 figures within 1 ps of sign-off's      (each level; every difference 0.000 ps)
   own checks: PASS
   make signoff exit 0 in 3046 s

Then, in the same clone, ``signoff run signoff/slice.toml --release`` and
``signoff run signoff/streamer.toml --release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 31 passed; not applicable: frozen, antenna, rebuilt

Both exited 0: release 1.3 is signed off. ``signoff/pending`` is empty, and ``lock`` judged the
locked limits and testbench (3 of 3 items, no pending row outside the locked list).

CI's command (``.ci/run``, ``make test``) in another fresh clone of 966b220 with HOME unset:
8 passed, 0 failed, in 663 s.


Release 1.3 first candidate, layout runs 13 and 14
==================================================

The first candidate of release 1.3, commit 34c70f9, was release 1.2 with the counter-read fix in
the RTL and its check in the locked bench, and the top's hold padding at the slice boundary
partly recovered (``slice_budgets.rst``, section Hold padding at the slice boundary, tries a to l). Layout run 13 was built in
the work tree at 8 threads, and its sign-off figures were recorded first
(``signoff run CONFIG --record``, commit a33ce12). Layout run 14 is ``make signoff`` in a fresh
clone of 34c70f9, placed beside the locked limits and testbench so that ``lock`` is judged, with
``build/`` linked to a new, empty folder. Both routed DEFs of run 14 are byte for byte those of
run 13.

Sign-off of layout run 13
-------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 181 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (setup +38.5 ps, hold +15.9 ps, 19,334 placed cells, power 36.86 mW, IR 0.13% VDD, 0.12% VSS)

.. code-block:: text

   PASS  slack        36 of 36 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1693 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail placed_cells: 9963 (at most 9700) [open: ...]
   PASS  faults       1 of 1 items passed, 820 s
   SIGNOFF OPEN streamer (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   (setup +40.1 ps, hold +7.2 ps, power 162.95 mW with each slice at 36.86 mW, IR 1.20% VDD,
    1.01% VSS)

The fault ``tests/faults/snapshot_in_reset.patch``, which takes the counter-read fix out of the
RTL, fails the bench's ``core_reset_flip`` run with 15 errors, such as:

.. code-block:: text

   ERROR 5765.957 ns (core cycle 6486): FLIP_COUNT read across a core reset ends with OKAY and 0, the snapshot holds 3
 ``make handoff`` read
all 16 figures back equal to sign-off's, and ``make own-checks`` passed (idle ratio 2.10%, SLVT
3.41% and 13.92% routed, flat timing and the slice budgets as in the README).

Release build, layout run 14
----------------------------

``make signoff`` in the fresh clone passed end to end in 6,166 s (1 h 42 min 46 s): both levels
to GDS with their views, ``signoff run signoff/slice.toml`` (SIGNOFF PASS, 29 checks, record
compared), ``signoff run signoff/streamer.toml`` (SIGNOFF OPEN, 30 checks passed, the record
compared, the placed-cell goal open as ``signoff/pending`` lists it), the hand-off with all 16
read-back figures equal to sign-off's, and every own check. Both routed DEFs equal run 13's
byte for byte, and both GDS files equal run 13's record by record but for the dated headers
(``scripts/gds_compare.py``).

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 472 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN streamer (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, rebuilt
   handoff: PASS, 8 figures within 1 ps of sign-off's
   handoff: PASS, 8 figures within 1 ps of sign-off's
   own checks: PASS

Then ``signoff run signoff/slice.toml --release`` and ``signoff run signoff/streamer.toml
--release`` ran in the same clone, each with its own ``--out``, one after the other. The
slice's passed with the testbench lock judged (``lock`` 3 of 3). The top's failed only on the
placed-cell goal, since the release bars admit no open row:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  goals        4 of 5 items passed, 0 s
           fail placed_cells: 9963 (at most 9700) [open: ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL streamer (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

By the specification's definition release 1.3 is not signed off: the top's sign-off ends in
``SIGNOFF OPEN`` with the goal in ``signoff/pending``.

DRC draws
---------

Each draw is ``signoff run CONFIG --only drc --seed N --out build/drc13/LEVEL_seedN`` on the GDS
of run 13, besides the default draw of its sign-off. Every draw passed with 0 markers in the
deck's own rules; the markers in rules that stock blocks break too are counted and not judged.

.. table:: DRC windows covered, layout run 13

   ========  =========  ===================  ============================
   Level     Draw       Windows              Counted by
   ========  =========  ===================  ============================
   slice     default    62 of 308            sign-off's note
   slice     seed 2     62 of 308            sign-off's note
   slice     seed 3     62 of 308            sign-off's note
   slice     together   102 of 308 (33%)     ``scripts/drc_windows.py``
   streamer  default    305 of 1,525         sign-off's note
   streamer  seed 2     305 of 1,525         sign-off's note
   streamer  seed 3     305 of 1,525         sign-off's note
   streamer  together   634 of 1,525 (42%)   ``scripts/drc_windows.py``
   ========  =========  ===================  ============================

The remaining windows were not checked.

Release 1.2, layout run 12 and ECO run 2
========================================

Release 1.2 is release 1.1 with the counter-read ECO on its routed top (``eco.rst``). Layout run
12 and ECO run 2 were built by ``make signoff`` in a fresh clone of commit ada1b66, placed beside
the locked limits so that ``lock`` is judged, with ``build/`` linked to a new, empty folder and the
flow at 8 threads. ``make signoff`` passed end to end in 8,127 s (2 h 15 min 27 s): both levels
of release 1.1 to GDS with their views, their two sign-off runs, the hand-off with its read-back
and every own check; then the ECO on the routed top, its equivalence with the patched RTL, its
sign-off, its hand-off with the read-back and the own checks on the ECO'd top.

Both routed DEFs of run 12 are byte for byte those of run 11, and the ECO's routed DEF is that of
ECO run 1. Their GDS files equal the earlier ones record by record but for the dates in the
library and structure headers (``scripts/gds_compare.py``, which reports DIFFER for the ECO'd
top against the release's top and fails on a cut-off file).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   handoff: slice     func   FF     setup     185.933    186.554   -0.621
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (slice)
   handoff: streamer  func   SS     setup      58.458     58.730   -0.272
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (streamer)
   idle: pass, 2.03% within 15%
   count_wrap: PASS, the RTL passes and the bench catches bit 26 stuck at 0 in both counters
   lockstep: PASS, the RTL passes and the lockstep assertion catches both mutants
   own checks: PASS

Then the ECO (``make eco``, ``make eco-equivalence``, the ECO's sign-off, ``make eco-handoff``
and ``make eco-own-checks``):

.. code-block:: text

   flow: 69 cells added, 75 cells swept
   flow: 9 buffers on the new nets of high fanout
   flow: 220 nets to route again
   flow: 0 router DRC violations after the ECO
   Verdict: EQUIVALENT (exit 0)
   equivalence: PASS streamer, the placed netlist equals the RTL
   PASS  frozen       7 of 7 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 365 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer_eco: 32 passed; not applicable: antenna, rebuilt
   (setup +33.8 ps, hold +17.9 ps, power 163.2 mW)
   handoff: streamer  func   FF     setup     235.031    235.031   +0.000
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (ECO'd top)
   idle: pass, 2.04% within 15%
   own checks: PASS

Release runs
------------

``signoff run signoff/streamer_eco.toml --release`` and then ``signoff run signoff/slice.toml
--release`` ran in the same clone, each with its own ``--out``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 101 s
   PASS  faults       1 of 1 items passed, 362 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer_eco: 32 passed; not applicable: antenna, rebuilt

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's mutant draw left one survivor, 111, as the release's did. Commits after ada1b66 add
a CI step, the own check ``make pointer-idle`` and records; none of them changes what
``make signoff`` builds or runs.

Release 1.1, layout run 11
==========================

Layout run 11 was built by ``make signoff`` in a fresh clone of commit f950d69, placed beside the
locked limits so that ``lock`` is judged, with ``build/`` linked to a new, empty folder and the
flow at 8 threads. Both routed DEFs are byte for byte those of layout run 10, whose figures had
been recorded before (``signoff run CONFIG --record``, commits 9c13710 and 514af7e). ``make
signoff`` passed end to end in 76 minutes 50 s: both levels to GDS and their views, the two
sign-off runs, the hand-off with its read-back and every own check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (setup +39.3 ps, hold +16.8 ps, power 36.86 mW, IR 0.13% VDD and 0.12% VSS)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 69 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (setup +58.7 ps, hold +17.4 ps, power 163.2 mW with each slice at 36.86 mW,
    IR 1.20% VDD and 1.01% VSS)

.. code-block:: text

   handoff: slice     func   FF     setup     185.933    186.554   -0.621
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (slice)
   handoff: streamer  func   SS     setup      58.458     58.730   -0.272
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (streamer)
   slvt: PASS, 6 inputs                         (slice routed 3.41%, top routed 10.96%)
   idle: pass, 2.03% within 15%                 (1.116 mW idle, 54.851 mW sustained)
   xcheck: PASS, no control output unknown after reset
   scan: PASS, slice, 6 chains flushed
   scan: PASS, streamer, 28 chains flushed
   flat: PASS
   budget: PASS
   count_wrap: PASS, the RTL passes and the bench catches bit 26 stuck at 0 in both counters
   own checks: PASS

The own check ``make lockstep`` came in a later commit (ac21733) and was run on the same RTL.

Release runs
------------

``signoff run signoff/slice.toml --release`` and ``signoff run signoff/streamer.toml --release``
then ran in the same clone, one after the other, each with its own ``--out``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutant draws with seeds 2 and 3 were run on the same RTL in the working tree
(``mutants.rst``).

DRC draws
---------

.. table:: DRC, layout runs 10 and 11 (the same GDS)

   ========  =========  ==================  =======================  ===========================
   Level     Draw       Windows             Result                   Run
   ========  =========  ==================  =======================  ===========================
   slice     default    62 of 308           0 markers                release sign-off
   slice     seed 2     62 of 308           0 markers                ``--only drc --seed 2``
   slice     seed 3     62 of 308           0 markers                ``--only drc --seed 3``
   slice     together   103 of 308 (33%)                             ``scripts/drc_windows.py``
   streamer  default    305 of 1,525        0 markers                release sign-off
   streamer  seed 2     305 of 1,525        0 markers                ``--only drc --seed 2``
   streamer  seed 3     305 of 1,525        0 markers                ``--only drc --seed 3``
   streamer  together   625 of 1,525 (41%)                           ``scripts/drc_windows.py``
   ========  =========  ==================  =======================  ===========================

The seeded draws ran on the build of layout run 10 in the working tree, whose GDS files are those
of run 11. The markers in rules that stock blocks break too are counted by the deck and not
judged; the deck's own rules found nothing. The remaining windows were not checked.

Release 1.0, layout run 9
=========================

Layout run 9 was built by ``make signoff`` in a clean checkout of commit 422d930, with
``build/`` linked to a new, empty folder and the flow at 8 threads. Its slice is the slice of
runs 7 and 8 (the same DEF). Its top was laid out against the slices' budget views
(``slice_budgets.rst``), and its views, hand-off and checks read OpenROAD's extraction.

What ran, in order:

1. ``make signoff``: both levels to GDS and their views, then ``signoff run
   signoff/slice.toml``, which passed, and ``signoff run signoff/streamer.toml``, which failed
   only ``record``, since the top's figures had moved past 2% from run 8's record (setup, cell
   area and wire length, from the budget-driven layout). ``make`` stopped there, so the hand-off
   and the own checks were run on the same build by hand, as ``make signoff`` would have run them.
2. ``signoff run signoff/streamer.toml --record``: SIGNOFF PASS, figures written to
   ``runs/signoff.csv`` and committed (cf1d70c).
3. ``signoff run signoff/slice.toml --release`` and ``signoff run signoff/streamer.toml
   --release``, each with its own ``--out``.
4. ``signoff run CONFIG --only drc --seed 2`` and ``--seed 3`` at each level.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  power        3 of 3 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (setup +28.6 ps, hold +16.6 ps, power 36.97 mW, IR 0.19% VDD and VSS)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 64 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS streamer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (setup +77.7 ps, hold +10.1 ps, power 163.5 mW with each slice at 36.97 mW,
    IR 1.21% VDD and 1.02% VSS)

Own checks and hand-off
-----------------------

.. code-block:: text

   slvt: PASS, 6 inputs                         (slice routed 3.12%, top routed 8.37%)
   idle: pass, 2.01% within 15%                 (1.142 mW idle, 56.859 mW sustained)
   xcheck: 1368 samples of the control outputs, 0 unknown
   scan: PASS, slice, 6 chains flushed
   scan: PASS, streamer, 28 chains flushed
   flat: PASS                                   (func SS setup +28.6, hold SS +41.5, FF +10.1;
                                                 shift SS setup +608.6, hold +41.5 / +10.1 ps)
   budget: FAIL, func ss: u_slice0 input setup -54.2 ps, u_slice0 output setup -13.7 ps, ...
   own checks: FAIL: slice-budget
   handoff: PASS, 8 figures within 1 ps of sign-off's                        (slice)
   handoff: streamer  func   SS     setup      76.471     77.740   -1.269
   handoff: FAIL, 1 figures more than 1 ps from sign-off's, 0 without a sign-off figure, 0 results unread

The budget misses and the read-back miss are open, with their causes, in ``signoff/pending``.
The flat run now times every register in ``shift``, through the clock gates; the shift figures of
runs 7 and 8 covered only the ungated registers.

.. table:: Clock insertion, func, from the flat run, ps

   =========  ============  ============  ===================  ===================
   Slice      SS insertion  FF insertion  SS boundary skew     FF boundary skew
   =========  ============  ============  ===================  ===================
   top        445.4         262.6
   0          474.7         293.9         +31.2                +30.5
   1          470.9         291.6         +27.3                +30.7
   2          474.1         290.6         +27.4                +26.0
   3          474.1         290.0         +28.6                +25.4
   =========  ============  ============  ===================  ===================

Skew is the mean of each slice's port registers less the mean of the top registers that launch
into or capture from that slice.

DRC draws
---------

.. table:: DRC, layout run 9

   ========  =========  ==================  =======================  ===========================
   Level     Draw       Windows             Result                   Run
   ========  =========  ==================  =======================  ===========================
   slice     default    62 of 308           0 markers                release sign-off
   slice     seed 2     62 of 308           0 markers                ``--only drc --seed 2``
   slice     seed 3     62 of 308           0 markers                ``--only drc --seed 3``
   slice     together   104 of 308 (34%)                             ``scripts/drc_windows.py``
   streamer  default    305 of 1,525        0 markers                release sign-off
   streamer  seed 2     305 of 1,525        0 markers                ``--only drc --seed 2``
   streamer  seed 3     305 of 1,525        not finished             ``--only drc --seed 3``
   streamer  together   480 of 1,525 (31%)  default and seed 2       ``scripts/drc_windows.py``
   ========  =========  ==================  =======================  ===========================

The slice's two seeded draws ran on the GDS of run 8, whose DEF is byte for byte run 9's. The
markers in rules that stock blocks break too are counted by the deck and not judged; the deck's
own rules found nothing. The top's third draw (``--seed 3``) had run the deck on 161 of its 305 windows, with the
machine shared with the release runs, when the session closed it, so it gave no result and the
top's coverage counts two draws. The remaining windows were not checked.
