Runs
====

Every layout run that decided something is listed here, newest last. Setup is the worst
slack at SS with 5% derates and 27 ps uncertainty, hold the worst at SS and FF, both in ps,
from the flow's own report of the stage named. Area is the standard-cell count and the
utilization of the core with its macros. Runs 1 to 5 of each level used the settings of
their time, and only the final runs match the committed scripts. The records beside this table
give the paths and the reasoning.

.. table:: Layout runs

   ========  ===  ========  =========================  =======  =============  ========  ===  ==================  =============================
   Level     Run  Stage     Setup                      TNS      Hold SS/FF     Overflow  DRC  Cells, utilization  Record
   ========  ===  ========  =========================  =======  =============  ========  ===  ==================  =============================
   slice     0    3_place   +93.7                      0        +0.3 (SS)      n/r       n/r  17,631, 52.0%       first placement, no scan
   streamer  0    3_place   +28.6                      0        -19.8 (SS)     n/r       n/r  6,434, 78.0%        first placement, no scan
   slice     1    4_cts     +39.8                      0        29.0/15.0      n/r       n/r  22,430              slice_scan_order.rst
   slice     2    6_final   +111.4 *                   n/r      -23.8/-19.8 *  0         n/r  20,022 (4_cts)      slice_scan_order.rst
   slice     3    6_final   +20.4                      0        24.2/13.8      0         0    20,698              slice_sram_clock.rst
   slice     4    6_final   +17.0                      0        26.5/13.3      0         0    20,609              slice_sram_clock.rst
   streamer  1    6_final   -431.5                     -35,033  35.1/12.6      n/r       n/r  13,318              streamer_reset_bypass.rst
   streamer  2    6_final   -5.0                       n/r      -14.1/-36.6    n/r       n/r  13,284              streamer_slice_balance.rst
   streamer  3    6_final   +30.7                      n/r      39.4/14.9      n/r       n/r  11,557              streamer_slice_balance.rst
   streamer  4    6_final   +4.8                       0        14.8/6.9       0         0    9,007, 78.2%        streamer_slice_balance.rst
   both      5    sign-off  slack and electrical only                                                             port_buffers.rst
   slice     6    6_final   +15.7                      0        19.0/18.5      0         0    20,170, 54.3%       slice_signoff.rst
   streamer  6    6_final   +74.8                      0        19.4/14.9      0         0    9,760, 78.3%        streamer_signoff.rst
   slice     7    6_final   +22.4                      0        16.4/17.7      0         0    20,037, 54.2%       slice_signoff.rst
   streamer  7    6_final   +46.4                      0        36.8/12.0      0         0    9,986, 78.3%        streamer_signoff.rst
   slice     8    6_final   +22.4                      0        16.4/17.7      0         0    20,037, 54.2%       clean_rebuild.rst
   streamer  8    6_final   +46.4                      0        36.8/12.0      0         0    9,986, 78.3%        clean_rebuild.rst
   slice     9    6_final   +22.4                      0        16.4/17.7      0         0    20,037, 54.2%       release.rst
   streamer  9    6_final   -116.5 (budget views) *    -720.1   42.5/10.8      0         0    12,164, 78.5%       slice_budgets.rst, release.rst
   streamer  10b  6_final   -57.6 (budget views) *     -1,528   37.6/-7.2 *    0         0    13,657, 78.6%       slice_budgets.rst
   slice     10d  6_final   +21.6                      0        41.7/16.4      0         0    19,673, 54.1%       slice_budgets.rst
   streamer  10d  6_final   +2.3 (budget views) *      0        19.8/-5.1 *    0         0    13,149, 78.5%       slice_budgets.rst
   slice     10   6_final   +28.2                      0        45.8/16.9      0         0    19,359, 54.0%       slice_budgets.rst
   streamer  10   6_final   -2.5 (budget views) *      -4.5     20.7/-19.0 *   0         0    11,884, 78.5%       slice_budgets.rst
   both      11   sign-off  +39.3 / +58.7              0        16.8 / 17.4    0         0    as run 10           release.rst
   streamer  E1   sign-off  +33.8                      0        17.9           0         0    11,887, 78.5%       eco.rst
   both      12   sign-off  +39.3 / +58.7              0        16.8 / 17.4    0         0    as run 10           release.rst
   streamer  E2   sign-off  +33.8                      0        17.9           0         0    as E1               release.rst
   slice     13   6_final   +29.3                      0        45.4/1.0 †     0         0    19,334, 54.0%       slice_budgets.rst
   streamer  13   6_final   -0.9 (budget views) *      -1.3     10.6/-16.6 *   0         0    9,963, 78.3%        slice_budgets.rst
   both      13   sign-off  +38.5 / +40.1              0        15.9 / 7.2     0         0    as run 13           slice_budgets.rst
   both      14   sign-off  +38.5 / +40.1              0        15.9 / 7.2     0         0    as run 13           release.rst
   streamer  15   6_final   +1.2 (budget views) *      0        9.5/-28.2 *    0         0    8,337, 78.2%        slice_budgets.rst
   both      15   sign-off  +38.5 / +17.5              0        15.9 / 1.2     0         0    as run 15           slice_budgets.rst
   both      16   sign-off  +38.5 / +17.5              0        15.9 / 1.2     0         0    as run 15           release.rst
   slice     17   6_final   +2.1                       0        20.2/-3.0 †    n/r       0    21,048, 54.4%       grade_1250.rst
   streamer  17   6_final   -32.3                      -473.2   17.0/-1.3      n/r       0    9,864, 78.3%        grade_1250.rst
   slice     18   6_final   +11.9                      0        22.3/3.4 †     n/r       0    20,090, 54.1%       grade_1250.rst
   streamer  18   6_final   +8.8                       0        37.1/12.0      n/r       0    8,370, 78.2%        grade_1250.rst
   slice     19   6_final   +20.3                      0        21.9/-9.5 †    n/r       0    20,181, 54.1%       grade_1250.rst
   streamer  19   6_final   +11.8                      0        26.7/4.3       n/r       0    9,296, 78.3%        grade_1250.rst
   streamer  20   6_final   +13.9                      0        24.2/11.1      n/r       0    8,284, 78.2%        grade_1250.rst
   slice     21   6_final   +8.8                       0        29.0/10.7 †    n/r       0    19,547, 54.1%       grade_1250.rst
   slice     22   6_final   +15.0                      0        26.5/-0.9 †    n/r       0    19,525, 54.0%       grade_1250.rst
   streamer  22   6_final   +13.5                      0        29.1/12.5      9,580     0    8,559, 78.2%        grade_1250.rst
   streamer  23   6_final   +14.4                      0        23.7/9.7       13        0    8,526, 78.2%        grade_1250.rst
   slice     25   6_final   +20.7                      0        27.2/-0.6 †    n/r       0    19,902, 54.1%       spares.rst
   streamer  25   6_final   +16.1                      0        38.7/5.8       n/r       0    8,847, 78.3%        spares.rst
   streamer  26   6_final   +16.1                      0        38.7/5.8       n/r       0    8,849, 78.3%        spares.rst
   streamer  E3   6_final   +16.2                      0        38.8/5.8       n/r       0    8,849, 78.3%        reset_eco.rst
   streamer  E4   6_final   +16.2                      0        38.8/5.8       n/r       0    8,849, 78.3%        reset_eco.rst
   ========  ===  ========  =========================  =======  =============  ========  ===  ==================  =============================

Figures marked * were timed without wire parasitics (the SPEF was not read back), except for
the tops of runs 9 and 10, whose flow reports time the slices by their budget views (see their
records), and n/r marks a figure that the run's notes did not record.

Runs 17 to 23 are laid out at the 1.25 GHz grade's 800 ps core period, and their setup figures
are against 800 ps (``runs/grade_1250.rst``). From run 18 on, the stages time the ``func`` and
``shift`` modes at SS and FF, and the hold figures are the worst over both modes. Run 20's slice
is run 18's, run 21's slice was laid out with run 20's top settings, and run 23 keeps run 22's
slice byte for byte. The overflow of runs 22 and 23 is that of the top's first global route, in
tracks. The † marks the slice's final FF hold against the full 35 ps output budget with the
router's extraction, as for run 13. Sign-off of run 23 at 800 ps reads +20.1 ps of setup and
+3.0 ps of hold in the slice and +15.9 ps and +15.9 ps at the top.

Run 15 keeps run 13's slice byte for byte and lays the top out again with the router's
repairs against switching neighbours off on nets into and over the slices and with delay cells
for its hold repair (``runs/slice_budgets.rst``, tries m and n); its sign-off row gives sign-off's
figures (slice / top). Run 16 is the release build of release 1.3, ``make signoff`` in a fresh
clone of commit 966b220.

Run 13 recovers the top's hold padding at the slice boundary (``runs/slice_budgets.rst``,
section Hold padding at the slice boundary, which also gives the attempts a to l at global
route). Its slice's FF hold figure (†) is the flow's final report, which times the outputs
against the 35 ps budget with the router's own extraction; the slice's sign-off reads 15.9 ps.
Its sign-off row gives sign-off's figures (slice / top). Run 14 is the release build of release
1.3's first candidate, ``make signoff`` in a fresh clone of commit 34c70f9, and rebuilt run 13
byte for byte; it was not signed off.

Run 11 is the release build of release 1.1, ``make signoff`` in a fresh clone, and rebuilt run
10 byte for byte; its figures are sign-off's (slice / top). E1 is the counter-read ECO on the
routed top of run 10, with sign-off's figures. Run 12 and E2 are the release build of release
1.2, ``make signoff`` in a fresh clone with the ECO included: run 12 rebuilt run 11 and E2
rebuilt E1, their DEFs byte for byte and their GDS files but for the dates in their headers.

Run 10 lays out both levels against the slice budgets that were derived for each pin's real
launch or capture (``runs/slice_budgets.rst``). Runs 10b and 10d are attempts at the top's hold
buffers from the same record that were taken back; run 10 was built again after them and gave
the same figures. Sign-off times the top of run 10 at +58.7 ps of setup and +17.4 ps of hold with
the real slice views (``signoff run signoff/streamer.toml --only timing``).

Run 9 is the release build. Its slice is run 8's. Its top is laid out against the slices'
budget views, and its views, hand-off and checks read OpenROAD's extraction; sign-off times the
real views, and its figures are in the release record.

Run 8 rebuilt run 7 from a clean checkout of commit 42acb56 and gave the same figures (see
its record).

Run 7 of both levels differs from run 6 by the scan stitch that removes the tie and buffer chain behind each scan
output, the reset bypass built around a library AND cell, and the top's constraints on
core_rst_n. The slice of run 7 has 879 hold buffers, the top 1,168. Its figures at sign-off are
in the record of each sign-off run.

Runs 25 and 26 are the release 1.5 base, with spare cells at both levels (``runs/spares.rst``).
Their cell counts include the spares (slice 292, top 266). Run 26 keeps run 25's slice byte for
byte and run 25's top up to the routed database, and its final stage buffers two top ports
again. E3 is the metal-only ECO for short core resets on the routed top of run 26, and E4 the
same ECO with CORE_WAS_RESET kept through a fabric reset during which CORE_RESET was 1, also on
run 26 (``runs/reset_eco.rst``). E4 is the ECO of release 1.5.
