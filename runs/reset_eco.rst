Core reset ECO on the routed top
================================

Release 1.5 lowers the minimum low time of ``core_rst_n`` to two ``core_clk`` cycles (interface,
section Core reset). The fix is a reset request and answer in ``fabric_core_bridge``
(``eco/rtl.patch``, proved in ``runs/reset_handshake.rst``), built as a metal-only ECO on the
routed top of layout run 26, the release 1.5 base with spare cells. The committed RTL, bench and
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

.. table:: What the ECO changed (ECO run E3, on layout run 26)

   ==========================  =================================================================
   Item                        ECO run E3
   ==========================  =================================================================
   Spares taken                19 of the top's 266: 6 of 38 flops (4 of 35 on ``core_clk``, 2 of
                               3 on ``fabric_clk``) and 13 of 228 gates; none of the slice's 292
   Flops                       ``spare_4_flop_1`` (``reset_seen``), ``spare_10_flop_1``
                               (``reset_ack``), ``spare_15_flop_0`` and ``spare_15_flop_1`` (the
                               answer's synchronizer), ``spare_16_flop_0`` (``reset_waiting``),
                               ``spare_16_flop_1`` (``reset_request_n``)
   Gates                       INVx2: 5, NAND2: 2, NOR2, OAI21, BUFx2 and AO22: 3
   Pins rewired                45, among them the D pin of ``u_core_reset_sync.first_stage`` and
                               the A2 pins of the arming and clear gates
   Nets routed again           29, all of them nets whose pins changed
   Cells added, removed,       0, 0, 0, 0 (121,118 instances with the fill)
   resized, moved
   Layers changed              M1 to M7 and V1 to V6
   Layers untouched            V7, M8, V8, M9, and every base layer
   Worst setup, flow, SS       +19.1 ps, as the base; +272.3 ps on the worst path through the
                               ECO (``reset_waiting`` to ``run_armed``)
   Worst hold, flow, FF        +7.8 ps, as the base
   Router DRC                  0 violations, 0 antenna violations
   ==========================  =================================================================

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
rerouted at most 31 (the 29 that the plan reconnects and an allowance of 2). Its ``[frozen]`` table
starts from the base's routed DEF and keeps ports, placement, base layers, pins, pin order and
outline, and names V7, M8, V8 and M9 as untouched. Equivalence (``equiv`` and ``rtl``) is judged
against the patched RTL, and the crossings list names the two spare flops that now cross.

The spare check, given the change list, passes on the ECO'd top: 266 spares as placed, the 246
untaken ones tied, and all 38 spare flops, the 6 taken among them, on chains of their own clock
and at no chain's end. Without the change list it fails on the 20 taken spares (44 pins not tied
or driving a load), and a change list that names a spare which is not listed stops it.

Sign-off of the ECO'd top
-------------------------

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
