==================================================
Rhone-CST coupling streamer integration notes
==================================================

The streamer is delivered as one hard block, ``streamer``, of 610 by 244 um
with its four slices placed inside. The chip uses one instance for each of
its 16 replicas. Place it with its long north edge against the spin-trial
array and its south edge towards the on-chip network. The behaviour at the
ports and registers is given in the interface document, and the design
itself in the specification.


Clocks and resets
=================

.. list-table:: What to provide
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Requirement
   * - ``core_clk``
     - 1.25 GHz (0.800 ns) or 1.125 GHz (0.889 ns) in ``func``, by speed
       grade, and 100 MHz in ``shift``. The block's constraints reserve
       27 ps of setup and 8 ps of hold uncertainty.
   * - ``fabric_clk``
     - 500 MHz (2.0 ns) in ``func``, asynchronous to ``core_clk``, and
       100 MHz in ``shift``. It clocks the AHB-Lite port only.
   * - ``core_rst_n``
     - Active low and asynchronous. Both edges are synchronized inside.
       Hold it low for at least two ``core_clk`` cycles of the grade
       (1.6 ns at 1.25 GHz, 1.78 ns at 1.125 GHz). The core then asks the
       fabric domain to see the reset and waits for its answer, so the
       fabric domain sees each core reset and the core comes back stopped.
       At power-up, hold it and ``fabric_rst_n`` low together for at least
       16 ``fabric_clk`` cycles.
   * - ``fabric_rst_n``
     - The AHB reset, active low. Assert it asynchronously and release it
       on ``fabric_clk``. The block uses it directly as a synchronous reset,
       so hold it low for at least one rising edge of ``fabric_clk``. The
       block serves a transfer in the first cycle after release.

Keep both clocks running while either reset is asserted, because all resets
act on clock edges and the fabric domain sees a core reset only through
the core's request and its synchronizer. You may stop a clock while its side
is idle and neither reset is asserted. The core side is idle while
STATUS.BUSY and STATUS.RUNNING read 0, and the fabric side while no AHB
transfer is in progress and CTRL.CLEAR reads 0. A counter read issued while
``core_clk`` is stopped waits until it runs again (interface, section
Control registers). You do not need to stop a clock to save power when the
streamer is idle, since the block gates its clocks internally.

The two resets are independent, and either may be asserted alone.

.. table:: What each reset does alone

   ==================  =============================================================
   Reset               Effect
   ==================  =============================================================
   ``core_rst_n``      Zeroes the fields and clears the counters, the sticky errors,
                       the pipeline and the load parser. The banks and the pointer
                       table keep their contents. The core comes back stopped, with
                       RUN = 0 and STATUS.CORE_WAS_RESET set, and counter accesses
                       get ERROR while STATUS.CORE_RESET reads 1.
   ``fabric_rst_n``    Clears CTRL and STATUS in the fabric domain, except a
                       CORE_WAS_RESET that a core reset set during it. The core, its
                       fields and its counters keep running and keep their values.
   ==================  =============================================================

The interface document gives the edge-by-edge behaviour of a core reset
(section Core reset) and of the AHB port after either reset.

Clock insertion
---------------

The block's clocks are propagated, and a port budget is measured from the
mean arrival of the clock at the registers, so you only need to know the
insertion delay if you balance the block against your own registers. The
figures below are from the flat timing run of the project's own checks on
layout run 26, in ``func``, with both netlists and the extracted parasitics
of both levels, each register's arrival taken midway between early and
late. They do not depend on the grade.

.. table:: Clock insertion at the registers, ``core_clk``, layout run 26

   ==============  =====================  =====================
   Registers       SS, mean (min-max)     FF, mean (min-max)
   ==============  =====================  =====================
   Top             422.0 (391.0-452.9)    249.5 (230.7-277.4)
   Slice 0         481.7 (477.2-493.8)    292.5 (288.1-314.6)
   Slice 1         496.8 (492.3-509.0)    302.1 (297.8-324.3)
   Slice 2         481.6 (477.2-493.8)    286.4 (282.1-308.6)
   Slice 3         484.1 (479.7-496.3)    286.0 (281.6-308.1)
   ==============  =====================  =====================

The top's tree is two trees in series. ``core_clk`` enters at the south
edge, and a tree of three levels spreads it over the 610 um die to the
datapath gate, the load port's gate, the 141 ungated flops of the flip port,
core control and the crossings, and the four slices' clock pins. Behind the
datapath gate a second tree of eight levels reaches its 1,547 registers and
the two pointer memories. The tree builder balances the gated branch against
the ungated flops, so these sit twelve levels deep as well. That gives 422 ps at SS with 62 ps of skew in layout
run 26, against 445 ps in release 1.3. Each slice adds its own tree of about 277 ps behind
its pin. The 5% derate acts on every part of a clock path that two
registers do not share, which at a slice boundary is all but the first
level or two, so the top and slice insertion costs about 10% of itself on
each path between the levels, as it did at 0.889 ns. The layout was closed
with the tree as it is. A tree with the datapath gate at the root would
take about 120 ps off the top's insertion, but the ungated flops and the
slices' pins would then have to be rebalanced by hand, and this is left
for a later release.

The slices are clocked after the top's registers by design. The top's clock
tree puts four delay buffers ahead of each slice's clock pin, so that the
slice's registers arrive 45 ps after the top's mean at SS (60 to 75 ps in
layout run 26, where the fine delay buffer of each pin aims at the top's
mean as the tree stage estimates it). At each slice boundary the slice's
port registers are then clocked 56.6 to 72.7 ps later on average than the
top registers that launch into the slice or capture from it at SS, and
35.7 to 53.3 ps at FF. The offset was derived again at 0.800 ns. It lets the field merge
registers above the ``out_*`` pins capture the slices' outputs without hold
delay, and it costs each slice output its own size in setup. At 0.800 ns
the worst output setup margin of any placement is +92.4 ps (``out_valid``
of slice 0, layout run 26, section Slice budgets), so the offset stays at
45 ps.

The load port's beat registers are clocked ahead of the mean instead, by
39.5 ps at SS in layout run 23 against the 30 ps asked for
(``EARLY_CLOCK_LEAD``), because ``load_tdata`` may change at the mean
arrival. The lead costs the load port's inputs setup: at 0.800 ns the
worst path of the top at sign-off is ``load_tvalid`` into the beat gate's
enable, with +20.0 ps in layout run 26, so the lead was not raised. ``fabric_clk`` reaches
its 60 registers with about 84 ps of insertion at SS.


Port timing budgets
===================

A budget is the time that the logic outside the block takes, given as an
input delay or an output delay. It is measured from the mean arrival of the
clock at the block's registers, so the insertion delay of the block's clock
tree is not taken from it. The block keeps the rest of the period, less the
setup uncertainty. The minimum
external delay is 0, so hold is closed inside the block. The constraints
assume that each input is driven by a ``BUFx2_ASAP7_75t_R`` and that each
output drives 4 fF.

.. table:: Budgets in ``func``

   =====================  ==============  ===========  ===================  ===================
   Interface              Clock           External     Left, 1.25 GHz       Left, 1.125 GHz
   =====================  ==============  ===========  ===================  ===================
   Flip request           ``core_clk``    310 ps       463 ps               552 ps
   Field stream           ``core_clk``    310 ps       463 ps               552 ps
   Load, AXI4-Stream      ``core_clk``    445 ps       328 ps               417 ps
   AHB-Lite               ``fabric_clk``  800 ps       1,173 ps             1,173 ps
   Resets and test pins   their clock     310 ps       463 or 1,663 ps      552 or 1,663 ps
   =====================  ==============  ===========  ===================  ===================

The budgets are the same at both grades, because the trial array and the
network that drive the ports are the same silicon, so the block keeps
89 ps less inside at 1.25 GHz. In ``func`` the ``scan_in`` ports have no
setup path, since no scan flop captures them there (section Scan).

In ``shift`` every port has 3.0 ns of the 10 ns period outside the block,
which leaves 6,973 ps inside. The flip and field budgets are short because
the trial array abuts the north edge. The load port has more, because the
DMA engine sits across the network. Each port of the block meets a register
close to its pin, so the budgets inside are used mainly by wire.


Slice budgets
-------------

Each slice is timed at its own sign-off against one set of port budgets,
which holds in all four placements. The budgets are stated in
``constraints/slice.sdc`` and are measured, like the top's, from the mean
clock arrival at the slice's registers. Each budget is derived for the real
launch or capture of its pins, and the top is held to the same figure.

.. table:: Slice port budgets

   ============================  =========  ============  ============================================
   Pins                          Mode       Budget        Derivation
   ============================  =========  ============  ============================================
   Command and write inputs,     ``func``   400 ps        A top register in the centre column or the
   latest                                                 south strip up to about 300 um away: about
                                                          60 ps clock to output, 230 ps of buffered
                                                          route and 30 ps of skew, rounded up; 50%
                                                          of 0.800 ns and 45% of 0.889 ns
   Data outputs and status,      ``func``   400 ps        The capturing registers stand in the north
   latest                                                 strip above ``out_*`` and in the centre
                                                          column for ``busy`` and ``format_error``
   ``out_valid``, latest         ``func``   600 ps        The enable of the top's root datapath clock
                                                          gate, whose clock leads the registers' by
                                                          about 250 ps, about 130 ps of route from
                                                          the farthest slice to the gate at the south
                                                          edge, 20 ps of enable setup and 30 ps of
                                                          skew: about 430 ps. The slice drives the
                                                          pin from a register about 185 ps after its
                                                          clock at SS
   ``scan_out``, latest          ``func``   500 ps        Feed-throughs between a slice pin and a top
                                                          port with no top register between: the top
                                                          port's 310 ps plus 190 ps for the route and
                                                          its port and hold buffers (154 ps measured).
                                                          ``scan_in`` keeps the figure in its
                                                          constraints but has no setup path in
                                                          ``func``
   ``scan_in``, ``scan_out``,    ``shift``  4.0 ns        The top port's 3.0 ns plus 1.0 ns for the
   ``core_rst_n``, latest                                 route (455 ps measured). In ``shift``
                                                          ``core_rst_n`` comes through the top's reset
                                                          bypass. In ``func`` it leaves the top's
                                                          reset synchronizer and keeps 400 ps
   Other pins, latest            ``shift``  3.0 ns        The same share of the 10 ns period as the
                                                          top's ports
   Inputs, earliest              both       20 ps         The nearest launch, beside slices 1 and 2
   Outputs, hold                 both       35 ps         The slice's earliest output at FF, about
                                                          59 ps after its mean clock arrival
                                                          (sign-off of run 12), less the 8 ps hold
                                                          uncertainty and 16 ps kept for the
                                                          layout
   ============================  =========  ============  ============================================

In ``func`` no scan flop captures its scan input, so ``scan_in`` is timed
for hold only, at both levels, and ``make scan-port-proof`` proves the
exception. Every other budget is the same at both grades, and the slice's
own sign-off meets all of them at both. The slice's layout flow repairs hold
with a margin of 15 ps at the tree stage and 20 ps at global route on its
internal paths, but not on its output ports, whose hold budget is already
the interface's figure. The slice's sign-off checks that budget with no
margin. Its worst hold in sign-off is +3.0 ps at FF on layout run 23, on the
write data into a bank, and +9.4 ps on layout run 26, whose global route
repairs hold again after each slew repair (``runs/slice_hold_margins.rst``).

The top's side of each port path is held to these budgets in two ways. The
top's layout stages time each slice through a budget view, a copy of the
slice's timing view in which every port takes exactly its ``func`` budget.
The view's output arcs are divided by the top's cell derate, so that the
derated arc reaches the pin at its budget. Repair then works on the top's
side of each path. The project's budget check (``make slice-budget``) then
measures every slice pin in each placement on the routed top, flat with the
extracted parasitics of both levels, at each grade: in each mode, at SS for
the latest arrival and at SS and FF for the earliest. An input's latest
arrival and an output's hold requirement are taken from the slice's mean
late clock arrival, an input's earliest arrival and an output's setup
requirement from the mean early one. The slice's sign-off times each
budget from one reference register instead: an input's earliest arrival and
an output's hold requirement from that register's early clock, and an
output's setup requirement from its late one (``runs/slice_hold_margins.rst``,
section Output hold). Since the budgets are absolute, the margins are the
same at both grades.

.. table:: Worst budget margin of each placement, layout run 26, both grades

   =====  ===============  ===============  ===============  ===============
   Slice  Input setup,     Output setup,    Input hold,      Output hold,
          ``func`` SS      ``func`` SS      ``func`` FF      ``func`` FF
   =====  ===============  ===============  ===============  ===============
   0      +102.2 ps        +92.4 ps         +42.1 ps         +69.1 ps
   1      +110.3 ps        +122.3 ps        +31.5 ps         +82.1 ps
   2      +109.0 ps        +136.4 ps        +34.0 ps         +62.5 ps
   3      +113.9 ps        +111.2 ps        +50.5 ps         +60.4 ps
   =====  ===============  ===============  ===============  ===============

The worst output setup margin is on ``out_valid`` of slice 0 against its
600 ps budget. In ``shift`` the worst input setup margin is +668.4 ps
(slice 0, ``core_rst_n``) and the hold margins are those of ``func``. The
output hold margins are against the 35 ps budget. The derivations of the
``out_valid`` and feed-through budgets, and the earlier misses that they
answer, are recorded in ``runs/slice_budgets.rst``.


Slice pins
----------

The slice's pin assignment serves all four placements, and
``build/handoff/slice/slice_pins.csv`` lists each pin with its edge, layer
and position. The 324 outputs ``out_valid``, ``out_tag`` and ``out_data``
stand on the north edge on M5, in lane and bit order from west to east, so
that each bit meets its field merge register in the top's north strip
directly above it. The 177 other pins stand on the south edge on M5,
between 45 and 86 um from the west edge, under the reader column, where the
command and write buses arrive from the top's centre column and south
strip. The top's pin table (``streamer_pins.csv``) gives each field pin's
slice, lane and bit and is the pin order for the spin-trial array.


Pin placement
=============

The field pins run along the north edge above their slices, in slice, lane
and bit order from west to east. ``field_data[0]`` is at the west end and
``field_data[1279]`` at the east end. Slices 0 and 1 lie west of the centre
column and slices 2 and 3 east of it, so the field pins form two runs of
640. Over each slice, 320 pins share about 127 um, a pitch of about 0.4 um,
on M5. The trial array must read the fields in this order.

The flip pins (``flip_valid``, ``flip_ready``, ``flip_index`` and
``flip_dir``) and ``field_valid`` and ``field_tag`` stand in the middle of
the north edge, above the centre column and the pointer table.

The load, AHB, clock, reset and test pins stand in the middle of the south
edge, above the load port and the AHB registers.

.. table:: Pins by edge

   =================  =====  =================================================
   Edge               Pins   Ports
   =================  =====  =================================================
   North, by slice    1,280  ``field_data``
   North, centre      16     ``flip_*``, ``field_valid``, ``field_tag``
   South, centre      279    ``load_*``, ``ahb_*``, clocks, resets, ``scan_*``
   West and east      0
   =================  =====  =================================================

In the north centre group the order from west to east is ``flip_valid``,
``flip_ready``, ``flip_index[0]`` to ``[8]``, ``flip_dir``, ``field_valid``
and ``field_tag[0]`` to ``[2]``. The LEF view gives the layer and position
of each pin.


Scan
====

The block has 28 scan chains, each with a ``scan_in`` and a ``scan_out``
bit and at most 1,000 flops.

.. table:: Scan chains

   ==========  ==============  ================
   Bits        Chains          Clock
   ==========  ==============  ================
   [6k+5:6k]   Slice k, six    ``core_clk``
   [26:24]     Top, three      ``core_clk``
   [27]        Top, one        ``fabric_clk``
   ==========  ==============  ================

In ``func`` hold ``scan_en`` and ``scan_mode`` at 0. In ``shift`` hold both
at 1 and run both clocks at 100 MHz. ``scan_en`` opens all clock gates, and
``scan_mode`` passes ``core_rst_n`` straight to the core's reset, so that
the tester controls the reset. The two flops of the core reset synchronizer
are the only flops outside the chains.

.. table:: Chain lengths as routed

   ==============  ======  ==================================
   Chains          Clock   Flops
   ==============  ======  ==================================
   Each slice, 6   core    853, 853, 853, 853, 853 and 848
   Top [26:24]     core    618, 618 and 616
   Top [27]        fabric  63
   ==============  ======  ==================================

``LEVEL_scan_chains.txt`` lists the flops of each chain in shift order, with
the inverters between them, since the kit's scan flop has only an inverted
output. The ``shift`` SDCs of your grade (``LEVEL_GRADEmhz_shift_ss.sdc`` and
``LEVEL_GRADEmhz_shift_ff.sdc``) constrain shift mode on their own. The project's
scan check shifts a pattern through every chain of both routed netlists in
simulation. No test patterns come with the block.


Spare cells and the ECO
=======================

Both levels carry spare cells for a fix in the metal layers alone. The
plan gives their mix and the derivation of their pitch (specification,
section Spare cells). Every spare is named ``spare_G_CELL`` for its group
``G`` and its place in the group (``inv_0``, ``nand2_1``, ``ao22``,
``flop_0`` and so on), so a query on ``spare_*`` finds them all, and
``build/flow/LEVEL/spares.txt`` lists each with its cell, place and, for a
flop, its clock.

.. table:: Spares in the base layout (layout run 26)

   ======  ======  =====  ===========================================  =======================
   Level   Groups  Cells  Flops                                        Used by the ECO
   ======  ======  =====  ===========================================  =======================
   slice   24      292    4, on ``core_clk``                           none
   top     19      266    38: 35 on ``core_clk``, 3 on ``fabric_clk``  24: 7 flops, 17 gates
   ======  ======  =====  ===========================================  =======================

A spare gate's inputs are tied to the low or high tie cell of its group,
and its output is open. A spare flop's data input is tied low. Its clock is
the ungated ``core_clk`` or ``fabric_clk``, and its scan input and output
sit inside a chain of that clock, so a flop taken into use keeps its clock
and its place in shift order. Sign-off's structure check, which reads the
final netlist, passes on both levels of layout run 26 with no spare listed,
so the spares need no listing there. The idle ratio, IR drop and SLVT share
count the spares with the design's cells.

The block is delivered with one metal-only ECO on the base's routed top,
the core reset fix of release 1.5 (interface, sections Core reset and
Fabric reset). The ECO rewires 24 spares of the top, all three spare flops
on ``fabric_clk`` among them, and reroutes the 39 nets whose pins change. It
adds, removes, resizes and moves no cell and leaves the fill alone, and it
changes metal 1 to 7 and via 1 to 6, while via 7, metal 8, via 8 and metal 9
are untouched. The slice is not changed. ``make eco`` builds the ECO'd top
from the base and writes its views into ``build/eco/handoff/streamer/``,
with the same files as the base's, beside the base slice's views in
``build/eco/handoff/slice``. Use these views for the release 1.5 top.
``build/eco/streamer/eco_changes.txt`` lists the spares taken, each pin
rewired with its old and new net, and the nets routed again.


Power and IR drop
=================

The block has one supply, VDD and VSS. Its grid ends in vertical M9 straps,
and its IR analysis places the sources at bumps on M9. M8 and M9 carry
power only. If the chip feeds the block through a grid of its own rather
than bumps, that grid's drop is outside the block's budget.

The static IR drop limit of 3% is shared inside the block, 1.0% for each
slice and 2.0% for the top from M9 down to the slice pins. The analysis
assumes 3 mW for each active ``fakeram_256x128`` (32 in the block) and
2 mW for each ``fakeram_256x64`` (2) at 1.125 GHz, and 3.34 mW and 2.23 mW
at 1.25 GHz, scaled by the frequency. These macro figures are estimates,
and so are the IR results that rest on them. The standard-cell power comes
from the activity of the bench's sustained workload run
(``+test=workload``).

The top's sign-off counts each slice as a macro that draws the power of the
slice's own sign-off run of the same grade at TT, which includes its banks:
40.93 mW at 1.25 GHz and 36.90 mW at 1.125 GHz on layout run 26. The
drops add up per rail. ``make ir-drop`` adds the slice's drop to the top's
for each rail at each grade, from the two sign-off reports of that grade,
and fails above 3% or where a report or a rail's figure is missing. It also
fails where the top's macro power is below four times the slice's power.
The top's run takes the slice's power only from a run of the slice that read
the slice's GDS, so after a partial run of the slice the slices draw no
current at the top and its drop is too low.

.. table:: Static IR drop, layout run 26 (the ECO'd top gives the same figures at 1.25 GHz)

   =========  ======  ===========  ===========  ==============  =======
   Grade      Rail    Slice        Top          Added up        Limit
   =========  ======  ===========  ===========  ==============  =======
   1.25 GHz   VDD     0.15%        1.34%        1.49%           3.0%
   1.25 GHz   VSS     0.15%        1.12%        1.27%           3.0%
   1.125 GHz  VDD     0.14%        1.21%        1.34%           3.0%
   1.125 GHz  VSS     0.13%        1.01%        1.14%           3.0%
   =========  ======  ===========  ===========  ==============  =======


Crosstalk
=========

No timer in the project's flow or in sign-off reads coupling between
neighbouring wires, so the layout bounds it by construction where it is
largest. The command and write buses (``cmd_*`` and ``wr_*``, 1,553 nets
with their buffered segments) leave the top's centre column and south
strip and run side by side to all four slices, up to about 300 um, and over
a slice only M7 is open to them. The top's router does not buffer them
against switching neighbours (``BLOCK_NOISE_REPAIR = 0``). Instead they are
routed at twice the layer's spacing on M4 to M7, from each driving register
to the slice pins (``SPACED_BLOCK_PINS``). At twice the spacing the lateral
coupling capacitance of a wire falls to about half, and with it the delay
that a switching neighbour can add or take away.

.. table:: What the layout bounds

   ==========================================  ====================================================
   Item                                        Bound
   ==========================================  ====================================================
   Spacing of the buses into the slices        Twice the layer's on M4 to M7; M2 and M3, used near
                                               the pins, at the layer's own
   Slew on every net, both levels              0.32 ns at SS (the kit's limit, checked by sign-off);
                                               the layout repairs to 0.272 ns by its 15% margin
   Setup margin on the bus paths               At least the top's +15.9 ps at 0.800 ns, and the
                                               slice's input budget of 400 ps
   Hold margin at the slice inputs             Held to the 20 ps earliest-input budget at FF
   ==========================================  ====================================================

Spacing cost 1.2 ps of setup and 4.1% more wire in layout run 23, against
the same layout without it, and 19 fewer cells (``runs/grade_1250.rst``).
What is left to your own crosstalk analysis: the delay and glitch on the
spaced buses with their real timing windows, every other net of both
levels, which meets only the slew, capacitance and fanout limits, the field
stream from the slices' north pins to the merge registers, and coupling to
your own wires over the block, since the top routes signals up to M7.


Hand-off views
==============

The block comes in two speed grades of ``core_clk``, 1250 MHz (800 ps) and
1125 MHz (889 ps), on one layout, which is built for the 1250 MHz grade.
Each grade has sign-off runs of its own. The layout views serve both grades,
and only the SDCs differ between them.

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
and then reads each grade's SDCs back with the netlist and parasitics.
``make handoff-views`` writes the views alone. ``README.txt`` in each
level's folder lists every file with the grade that it serves.

.. table:: Views and what each is built from

   ====================================  ===============================================================
   View                                  Built from
   ====================================  ===============================================================
   ``LEVEL.gds``                         The routed DEF, merged by KLayout with the kit's cell layouts and,
                                         at the top, the slice's GDS
   ``LEVEL.lef``                         The abstract of the routed database: outline, pins, blockages and
                                         supply straps
   ``LEVEL_ss.lib``,                     The routed database with the parasitics of ``LEVEL.spef``, one
   ``LEVEL_tt.lib``,                     corner a timing session, written from the constraints without a
   ``LEVEL_ff.lib``                      driving cell
   ``LEVEL.v``                           The routed netlist, with the scan chains stitched
   ``LEVEL.spef``                        OpenROAD's extraction of the routed DEF with the kit's rules and via
                                         resistances, which equals the extraction of the sign-off command
   ``LEVEL_GRADEmhz_MODE_CORNER.sdc``    The committed constraints read on the routed database at one
                                         grade in one mode with one corner's libraries, written back as
                                         plain commands (see below)
   ``LEVEL_scan_chains``                 The chains as routed: ports, clock and the flops in shift order
   ``LEVEL_pins.csv``                    The routed DEF and the RTL's ports, by ``scripts/pin_table.py``
   ``README.txt``                        The files of the folder with the grade that each serves, by
                                         ``scripts/handoff_index.py``
   ====================================  ===============================================================

There is one SDC for each grade, mode and corner, eight for each level, and
the grade stands in the name and in the title line.

.. table:: SDCs of each level

   ========  ======  ======  ====================================  ===================
   Grade     Mode    Corner  SDC                                   Timing view
   ========  ======  ======  ====================================  ===================
   1250 MHz  func    SS      ``LEVEL_1250mhz_func_ss.sdc``         ``LEVEL_ss.lib``
   1250 MHz  func    FF      ``LEVEL_1250mhz_func_ff.sdc``         ``LEVEL_ff.lib``
   1250 MHz  shift   SS      ``LEVEL_1250mhz_shift_ss.sdc``        ``LEVEL_ss.lib``
   1250 MHz  shift   FF      ``LEVEL_1250mhz_shift_ff.sdc``        ``LEVEL_ff.lib``
   1125 MHz  func    SS      ``LEVEL_1125mhz_func_ss.sdc``         ``LEVEL_ss.lib``
   1125 MHz  func    FF      ``LEVEL_1125mhz_func_ff.sdc``         ``LEVEL_ff.lib``
   1125 MHz  shift   SS      ``LEVEL_1125mhz_shift_ss.sdc``        ``LEVEL_ss.lib``
   1125 MHz  shift   FF      ``LEVEL_1125mhz_shift_ff.sdc``        ``LEVEL_ff.lib``
   ========  ======  ======  ====================================  ===================

Use the SDCs of your grade only. In ``func`` the grades differ in the core
period, and at the top also in the bounds of the core reset and of the
crossings between the clocks, which are one core period. Shift runs at
100 MHz at both grades. The slice's ``shift`` SDCs are the same constraints
at both grades, while the top's differ in the crossing bounds, so ``shift``
is written for each grade at both levels and each grade reads back against
its own sign-off report. Use each SS file with ``LEVEL_ss.lib`` and the slow
libraries, and each FF file with ``LEVEL_ff.lib`` and the fast ones. The
files of one grade and mode differ only in the register that each port delay
names (``-reference_pin``): it is the register nearest the clock's mean
arrival at that corner, which is not the same register at SS and FF.

The Liberty views do not depend on the core period. Each view of both
levels was written at both grades, at SS, TT and FF, and the two files were
equal, except the slice's SS view, whose ``minimum_period`` arc on
``core_clk`` differed by 0.12 fs of rounding. The typical view has no SDC of its own, and
sign-off's typical figures are not read back. The SDCs are written in
sign-off's own timer from the routed DEF and name the registers that
sign-off names.

Each SDC stands alone. Clocks, uncertainties, derates, port delays and
exceptions are resolved to plain commands, and each exception keeps its
written reason as a comment. No file is sourced and no environment variable
is read. The read-back times each SDC in a new session at its own corner,
the top with each slice by its Liberty view of the corner, and fails on an
unmatched object, an unconstrained endpoint, a core period other than the
grade's or a worst slack more than 1 ps from the report of that grade's
sign-off run (``signoff/LEVEL_1250mhz.toml`` for 1250 MHz and
``signoff/LEVEL.toml`` for 1125 MHz).

The kit's clock gates make their clock arc conditional on an open gate. With
``scan_en`` held at 1, OpenSTA then passes no clock edge through a gate, and
every register behind it is left untimed in ``shift``. The read-back, the
flat timing and the budget check therefore read the kit's SEQ libraries
with that condition removed from the ten clock-gate arcs of each library.
You will meet the same problem if you time ``shift`` in OpenSTA with the
stock libraries.

The kit's SRAM models are typical-only. Every figure of a path through a
bank or a pointer memory, the Liberty views' arcs through them and the
power and IR figures that rest on the SRAM power are estimates.


What sign-off did not judge
===========================

* The DRC deck runs on a fifth of each die's windows, drawn by the sign-off
  command. Both levels of layout run 23 were each checked under three draws
  (slice 100 of 308 windows, top 629 of 1,525; ``runs/release.rst``,
  Release 1.4); the rest of each die was not checked. Layout run 26 and
  the ECO'd top were checked under sign-off's default draw only (slice 62
  of 308 windows, top 305 of 1,525).
* The flat timing reads the top's SRAM derate on the pointer memories but
  none on the slices' banks, as the top's constraints give them.
* The banks and the pointer memories are black boxes in DRC and LVS, and
  the slices are traced only to their pins at the top.
* The SRAM timing and power views are typical-only, so every slack through
  a memory and the power and IR figures are estimates.
* There is no LVS deck for the kit. The GDS's metal and vias were traced to
  the cells' pins, and no device was extracted.
* Glitch power is left out, since the activity comes from a simulation
  without cell delays.
* Crosstalk is not timed, at either level. Section Crosstalk says what the
  layout bounds and what is left to your analysis.


Status
======

The README gives the targets against the measured results of layout run 26
and ECO run E4, the layout of release 1.5, at both grades, with the run
behind each figure and release 1.4's figures beside them. Release 1.5 is not
signed off: the slice's placed cells are 60 over their goal, so every
sign-off run of release 1.5 ends OPEN. The runs table lists every layout
run.
