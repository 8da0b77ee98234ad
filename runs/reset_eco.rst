Core reset ECO on the routed top
================================

Release 1.5 lowers the minimum low time of ``core_rst_n`` to two ``core_clk`` cycles (interface,
section Core reset). The fix is a reset request and answer in ``fabric_core_bridge``, and a flop
in ``ahb_regs`` that keeps CORE_WAS_RESET through a fabric reset during which CORE_RESET was 1
(``eco/rtl.patch``, proved in ``runs/reset_handshake.rst``). It is built as a metal-only ECO on
the routed top of layout run 26, the release 1.5 base with spare cells. ECO run E3 built the
request and answer alone, and ECO run E4, the ECO of release 1.5, adds the flop (section ECO run
E4). The committed RTL, bench and
scripts still build the base, and ``make eco`` applies the patches to copies under
``build/eco/src``, synthesizes the patched RTL for equivalence and runs the ECO stage.

The ECO stage
-------------

``flow/common/eco.tcl`` loads the base's ``6_final.odb`` and sources the plan,
``eco/reset_handshake.tcl``. The plan finds the registers and gates that the change touches by
name and checks their structure (the arming gate is an OA21 whose A2 is the synchronized RUN's
complement, the clear gate an OAI21 with the synchronized clear request's), then takes free spares
by query, nearest to the cells that they serve, and moves pins onto new nets. A spare is free
while its inputs hang on tie cells and its output drives only the scan path. The stage then checks
that no cell was added, removed, resized or moved, routes the touched nets again (incremental
global route, then detailed route), traces the scan chains and writes the database, DEF,
netlists and router parasitics. ``build/eco/streamer/eco_changes.txt`` lists every spare taken,
every pin rewired with its old and new net, and every net routed again.

.. table:: What the ECO changed, on layout run 26 (flow figures of ``make eco``)

   ==========================  ====================================  ====================================
   Item                        ECO run E3                            ECO run E4 (release 1.5)
   ==========================  ====================================  ====================================
   Change                      Reset request and answer              E3 and ``keep_was_reset``
   Spares taken                20 of 266: 6 of 38 flops (4 of 35 on  24 of 266: 7 of 38 flops (4 of 35 on
                               ``core_clk``, 2 of 3 on               ``core_clk``, 3 of 3 on
                               ``fabric_clk``), 14 of 228 gates      ``fabric_clk``), 17 of 228 gates
   Flops                       ``spare_4_flop_1`` (``reset_seen``),  E3's and ``spare_5_flop_1``
                               ``spare_10_flop_1`` (``reset_ack``),  (``keep_was_reset``)
                               ``spare_15_flop_0`` and
                               ``spare_15_flop_1`` (the answer's
                               synchronizer), ``spare_16_flop_0``
                               (``reset_waiting``),
                               ``spare_16_flop_1``
                               (``reset_request_n``)
   Gates                       INVx2 5, NAND2 2, NOR2, OAI21, BUFx2  E3's and ``spare_4_aoi21``,
                               2, AO22 3                             ``spare_4_nor2``, ``spare_4_inv_0``
   Pins rewired                47                                    58, with the D pin of
                                                                     ``u_ahb.core_was_reset``
   Nets routed again           30, all of them nets whose pins       39, all of them nets whose pins
                               changed                               changed
   Cells added, removed,       0, 0, 0, 0 (120,714 instances)        0, 0, 0, 0 (120,714 instances)
   resized, moved
   Layers changed              M1 to M7 and V1 to V6                 M1 to M7 and V1 to V6
   Layers untouched            V7, M8, V8, M9, every base layer      V7, M8, V8, M9, every base layer
   Worst setup, flow, SS       +16.2 ps, as the base; +308.6 ps      The same; the new paths, on
                               through the ECO (``reset_waiting``    ``fabric_clk``, have +1,047 ps and
                               to ``run_armed``)                     more
   Worst hold, flow, FF        +5.8 ps, as the base                  +5.8 ps, as the base
   Router DRC                  0 violations, 0 antenna violations    0 violations, 0 antenna violations
   ==========================  ====================================  ====================================

The sync stages of the answer sit in one group, so the wire between them is short, and
``reset_waiting``, ``reset_request_n`` and their gates sit in another, so that their loop stays
inside one group. The plan picks both groups by query: the group nearest the arming and clear gates
that has two free ``core_clk`` flops, then the next one for the synchronizer.

Plans that were not kept
------------------------

.. table:: Plans of the netlist change (flow's timing on the router's parasitics, SS)

   ==============================================  ===================  ==========================
   Plan                                            Base                 Worst path through the ECO
   ==============================================  ===================  ==========================
   Every spare nearest the arming and clear        layout run 25        +27.6 ps, ``reset_waiting``
   gates, so the loop spans groups 85 um apart                          to ``reset_request_n``
   Handshake gates between the two flops, which    layout run 25        -19.4 ps, the same loop
   sit in two groups
   Both flops and their gates in one group         layout run 25        +268.1 ps
   The same                                        layout run 26        top at -17.3 ps, on the
                                                                        scan path from
                                                                        ``reset_waiting``
   The same, ``reset_waiting``'s output buffered   layout run 26        +272.3 ps (kept)
   ==============================================  ===================  ==========================

A spare flop's only output is also its scan path. On layout run 26 the scan path from
``spare_16_flop_0`` runs to a spare flop about 100 um away through four repair cells, and with the
four gate inputs of the change on the same net the flop's output slew rose to 404 ps and that
path, which ``func`` times at the core period, missed by 17.3 ps. A spare buffer now drives the
gates, and the flop's output drives only the buffer, one inverter and the scan path.

On layout run 25 the ECO also moved one net that it did not reconnect (``_04372_``, a 36 nm shift
of an M2 segment beside the clear gate's rewired pin). On layout run 26 the router changed no net
beyond the 29, and the goal allows 2.

Checks
------

Sign-off of the ECO'd top is ``signoff/streamer_eco_1250mhz.toml`` and ``signoff/streamer_eco.toml``,
with the limits of the top and these goals: cells added, removed, moved and resized 0, and nets
rerouted at most 41 for E4 (the 39 that the plan reconnects and an allowance of 2; 32 for E3's 30).
Its ``[frozen]`` table
starts from the base's routed DEF and keeps ports, placement, base layers, pins, pin order and
outline, and names V7, M8, V8 and M9 as untouched. Equivalence (``equiv`` and ``rtl``) is judged
against the patched RTL, and the crossings list names the two spare flops that now cross.

The spare check, given the change list, passes on the ECO'd top of E4: 266 spares as placed, the
242 untaken ones tied, and all 38 spare flops, the 7 taken among them, on chains of their own
clock and at no chain's end. On E3, without the change list, it failed on the 20 taken spares (44
pins not tied or driving a load), and a change list that names a spare which is not listed
stopped it; these two bad inputs were not run again on E4.

Sign-off of ECO run E3
----------------------

.. table:: Sign-off of ECO run E3 (``signoff run ... --record``)

   ======================  ========================  ========================
   Figure                  ``streamer_eco_1250mhz``  ``streamer_eco``
   ======================  ========================  ========================
   Verdict                 OPEN, 30 checks passed    OPEN, 30 checks passed
   Setup slack             +19.5 ps                  +108.5 ps
   Hold slack              +13.5 ps                  +13.5 ps
   Power, TT, sustained    181.1 mW                  163.2 mW
   Static IR drop, top     VDD 1.34%, VSS 1.12%      VDD 1.21%, VSS 1.01%
   Cells added, removed,   0, 0, 0, 0                0, 0, 0, 0
   moved, resized
   Nets rerouted           31 (at most 32)           31 (at most 32)
   ======================  ========================  ========================

The only open item of each run is the level check, which reads the slice's verdict: the slice's
placed-cell goal is open in ``signoff/pending``. Equivalence against the patched RTL (``equiv``
and ``rtl``), the crossings with the two spare flops listed, the frozen table (ports, placement,
base layers, pins, pin order, outline, and layers V7, M8, V8 and M9), the bench with the
short-reset sweep inside ``core_reset_flip``, gate-level simulation, mutants and the fault
(``tests/faults/short_reset_fix_undone.patch``, which the bench catches) all passed. The net
rerouted beyond the 30 that the plan reconnects is ``_04372_``: the detailed router moved one
M2 segment of it by 36 nm at (315.4, 81.1) um, beside the A2 pins of the clear gate ``_06931_`` and
the arming gate ``_06944_``, which the ECO reconnected.

The own checks on the ECO'd top (``make eco-own-checks``, run before the 1.125 GHz sign-off existed, so its IR drop check was run again by itself afterwards) passed at both grades: SLVT share,
idle ratio (3.27% at 1.25 GHz), the four-state reset check on the patched RTL, scan shift through the
slice's 6 chains and the top's 28, flat timing (+20.0 ps setup at SS, +13.5 ps hold at FF, at 1.25 GHz), the slice
budgets, the floorplan and scan checks and the spare check. The IR drop of both levels added up (``make ir-drop`` with the ECO'd top's reports) is 1.49% on VDD and 1.27% on VSS at 1.25 GHz, and 1.34% and 1.14% at 1.125 GHz. The ECO'd top's hand-off views read back within 1 ps of both ECO sign-off runs (``make eco-handoff``: 8 of 8 figures at each grade).

ECO run E4
----------

The fix of E3 let the fabric reset take priority over the set of CORE_WAS_RESET from CORE_RESET.
The core's request, the fabric's view of it and the answer have no fabric reset, so the whole
request and answer of a core reset of two core cycles could pass while ``fabric_rst_n`` was low,
and CORE_WAS_RESET read 0 afterwards although the core reset had zeroed the fields and counters.
The same held for a request raised before a fabric reset and dropped inside it. The proof's
monitor counted every fabric edge inside a fabric reset as a read of the flag at 1, so the proof
passed. The bench had no case in which the two resets overlapped.

The sixth version of ``eco/rtl.patch`` adds ``keep_was_reset`` in ``ahb_regs``, which records a
CORE_RESET of 1 since the fabric reset began, and CORE_RESET now sets CORE_WAS_RESET at every
edge. The rest of the fabric domain holds no record of a core reset that its reset could drop:
RUN, the clear request and the snapshot request are dropped by both resets, and ``reset_seen``
and ``reset_ack`` have no fabric reset. The proof's monitor now counts a fabric reset as a read
only if the fabric did not see the request during it, and the patched bench has the run
``overlapping_resets`` (also inside ``core_reset_flip``), whose cases the fifth version fails
(``runs/reset_handshake.rst``, ``eco/README.rst``).

The plan's new part checks the base's next-state gate of ``u_ahb.core_was_reset``, an OA331 whose
A1 and B1 follow CORE_RESET and whose C1 follows ``fabric_rst_n``, then builds the change from the
last free ``fabric_clk`` spare flop, ``spare_5_flop_1``, 136 um away, and three gates of
``spare_4``, 54 um away. In the base, the flag's next state is ``reset_n && (core_in_reset ||
(core_was_reset && !clear_write))``. The new next state is that ORed with ``keep_was_reset``'s,
``!reset_n && (keep_was_reset || core_in_reset)``, which the AOI21 builds from
``keep_was_reset``'s complement (the flop's QN), CORE_RESET's complement (the base's inverter
``_06907_``) and the gate's own ``fabric_rst_n`` net. A NOR2 and an inverter give the OR. The new
paths are on the 2.0 ns ``fabric_clk`` and have at least +1,047 ps in the flow.

The first sign-off attempt of E4 at 1.25 GHz, with ``--only`` beside another sign-off run, passed
size, structure, crossings, equivalence, ``rtl`` and frozen, and its coverage build ran out of
its 60 minutes: the patched bench called the short-reset sweep and the overlapping resets from two
runs each, and the sign-off simulator inlines a task at every call, so the largest generated
function grew from 9.42 MB (E3's bench) to 14.38 MB. With one call site each it is 7.60 MB. The
next whole run stopped at once on a comment that the simulator read as a pragma. Both are mended
in the bench patch, with stimulus and checks unchanged.

.. table:: Sign-off of ECO run E4 against ECO run E3 (whole runs of ``signoff run``)

   ======================  ========================  ========================  ========================
   Figure                  E3, 1.25 GHz / 1.125 GHz  E4, 1.25 GHz              E4, 1.125 GHz
   ======================  ========================  ========================  ========================
   Verdict                 OPEN, 30 checks passed    OPEN, 31 checks passed    OPEN, 31 checks passed
   Setup slack             +19.5 / +108.5 ps         +19.5 ps                  +108.5 ps
   Hold slack              +13.5 / +13.5 ps          +13.4 ps                  +13.4 ps
   Power, TT, sustained    181.1 / 163.2 mW          181.1 mW                  163.2 mW
   Static IR drop, top     1.34% / 1.21% (VDD)       1.34%                     1.21%
   Cells added, removed,   0, 0, 0, 0                0, 0, 0, 0                0, 0, 0, 0
   moved, resized
   Nets rerouted           31 (at most 32)           39 (at most 41)           39 (at most 41)
   Synthesized cells       4,386                     4,400                     4,400
   Faults caught           1 of 1                    2 of 2                    2 of 2
   ======================  ========================  ========================  ========================

From the runs' logs (``build/signoff/streamer_eco_1250mhz``, then ``build/signoff/streamer_eco``)::

   PASS  frozen       10 of 10 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  bench        16 of 16 items passed, 954 s
   PASS  rtl          6 of 6 items passed, 968 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 906 s
   SIGNOFF OPEN streamer_eco_1250mhz (not signed off): 31 passed; open: levels; not applicable: antenna, rebuilt
   SIGNOFF OPEN streamer_eco (not signed off): 31 passed; open: levels; not applicable: antenna, rebuilt

The only open item is again the level check, which reads the slice's verdict (the slice's
placed-cell goal in ``signoff/pending``). The router rerouted exactly the 39 nets that the plan
reconnects, so the allowance of 2 was not used. Both faults are caught: the bench fails with the
short-reset fix taken out and with the fabric reset given priority over CORE_WAS_RESET again. The
figures of ``runs/signoff.csv`` for the ECO'd top were renewed from E4 with ``--record`` on the
size, slack, routing, constrained and power checks; the whole runs' record checks had passed
against E3's figures (23 of 23 within 2%). The base slice and top were signed off again at both
grades with the same figures as before (OPEN on the slice's goal alone), and their hand-off
views read back within 1 ps (32 of 32 figures). The ECO'd top's views read back within 1 ps of
both E4 runs (``make eco-handoff``: 8 of 8 figures at each grade).

The own checks on the ECO'd top of E4 (``make eco-own-checks``) passed at both grades: SLVT
share, idle ratio (3.27% at 1.25 GHz and 3.30% at 1.125 GHz), the four-state reset check on the
patched RTL, scan shift through the slice's 6 chains and the top's 28, flat timing, the slice
budgets, the IR drop of both levels added up, the floorplan and scan checks and the spare check.
The base's own checks (``make own-checks``) passed with the same figures as before.

.. table:: Flat timing of the ECO'd top (``make eco-own-checks``), against the base

   ==========================  ====================  ====================
   Figure                      1.25 GHz, base / E4   1.125 GHz, base / E4
   ==========================  ====================  ====================
   Setup, func, SS             +20.0 / +20.1 ps      +109.0 / +109.1 ps
   Hold, func, FF              +13.4 / +13.4 ps      +13.4 / +13.4 ps
   Setup, shift, SS            +532.9 / +503.8 ps    +621.9 / +592.8 ps
   IR drop added, VDD / VSS    1.49% / 1.27% (E4)    1.34% / 1.14% (E4)
   ==========================  ====================  ====================

The shift figure is the worst of the shift mode's setup groups, and on both tops it lies in the
group of the crossings' maximum delays. On the base its worst endpoint is
``u_ahb.count_data[8]`` (+532.9 ps at 1.25 GHz). On the ECO'd top it is ``spare_15_flop_0/D``,
the first stage of the answer's synchronizer that E3 added (+503.8 ps, then
``u_bridge.u_core_reset_sync.first_stage`` at +520.0 ps), so the 29 ps come from E3's crossing
and not from E4's change.

