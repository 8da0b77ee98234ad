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
       Hold it low for at least three ``fabric_clk`` cycles (6 ns), so that
       the fabric domain sees each core reset and stops the core.
   * - ``fabric_rst_n``
     - The AHB reset, active low. Assert it asynchronously and release it
       on ``fabric_clk``. The block uses it directly as a synchronous reset
       and serves a transfer in the first cycle after release.

Keep both clocks running while either reset is asserted, because all resets
act on clock edges and the fabric domain sees a core reset only through
its synchronizer. You do not need to stop a clock to save power when the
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
   ``fabric_rst_n``    Clears CTRL and STATUS in the fabric domain. The core, its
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
layout run 15, in ``func``, with both netlists and the extracted parasitics
of both levels, each register's arrival taken midway between early and
late.

.. table:: Clock insertion at the registers, ``core_clk``, layout run 15

   ==============  =====================  =====================
   Registers       SS, mean (min-max)     FF, mean (min-max)
   ==============  =====================  =====================
   Top             445.3 (408.6-458.6)    261.0 (237.2-272.2)
   Slice 0         500.4 (491.9-509.7)    300.8 (297.0-306.8)
   Slice 1         497.5 (489.0-506.8)    291.6 (287.8-297.6)
   Slice 2         500.1 (491.6-509.4)    297.8 (294.0-303.8)
   Slice 3         501.9 (493.4-511.3)    299.7 (295.9-305.7)
   ==============  =====================  =====================

The slices are clocked after the top's registers by design. The top's clock
tree puts four delay buffers ahead of each slice's clock pin, so that the
slice's registers arrive 45 ps after the top's mean at SS (52 to 57 ps in
layout run 15, whose tree came out longer on the slices' branches). At each
slice boundary the slice's port registers are then clocked 49.5 to 54.6 ps
later on average than the top registers that launch into the slice or
capture from it at SS, and 34.0 to 40.0 ps at FF. The offset lets the field merge registers above
the ``out_*`` pins capture the slices' outputs without hold delay, and the
slices' outputs keep setup margin for it (section Slice budgets). The load
port's beat registers are clocked ahead of the mean instead, by about 33 ps
at SS, because ``load_tdata`` may change at the mean arrival; their gate takes
its clock from higher up the tree. ``fabric_clk`` reaches its 60 registers
with about 90 ps of insertion at SS.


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

   =====================  ==============  ===========  ==================
   Interface              Clock           External     Left in the block
   =====================  ==============  ===========  ==================
   Flip request           ``core_clk``    310 ps       552 ps
   Field stream           ``core_clk``    310 ps       552 ps
   Load, AXI4-Stream      ``core_clk``    445 ps       417 ps
   AHB-Lite               ``fabric_clk``  800 ps       1,173 ps
   Resets and test pins   their clock     310 ps       552 or 1,663 ps
   =====================  ==============  ===========  ==================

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
                                                          route and 30 ps of skew, rounded up to 45%
                                                          of the period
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
   ``scan_in``, ``scan_out``,    ``func``   500 ps        Feed-throughs between a slice pin and a top
   latest                                                 port with no top register between: the top
                                                          port's 310 ps plus 190 ps for the route and
                                                          its port and hold buffers (154 ps measured)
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

The scan flops time their scan input with ``scan_en`` at 0 as well, so the
``func`` budget of ``scan_in`` is judged at both levels, and the slice's own
sign-off meets all of these budgets. The slice's layout flow repairs hold
with a margin of 15 ps at the tree stage and 20 ps at global route on its
internal paths, but not on its output ports, whose hold budget is already
the interface's figure. The slice's sign-off checks that budget with no
margin and reads 15.9 ps of slack on layout run 13, whose slice layout run 15
keeps byte for byte.

The top's side of each port path is held to these budgets in two ways. The
top's layout stages time each slice through a budget view, a copy of the
slice's timing view in which every port takes exactly its ``func`` budget.
The view's output arcs are divided by the top's cell derate, so that the
derated arc reaches the pin at its budget. Repair then works on the top's
side of each path. The project's budget check (``make slice-budget``) then
measures every slice pin in each placement on the routed top, flat with the
extracted parasitics of both levels: in each mode, at SS for the latest
arrival and at SS and FF for the earliest. An input's latest arrival and an
output's hold requirement are taken from the slice's mean late clock
arrival, an input's earliest arrival and an output's setup requirement from
the mean early one, as the slice's sign-off takes each budget from its
reference register.

.. table:: Worst budget margin of each placement, layout run 15

   =====  ===============  ===============  ===============  ===============
   Slice  Input setup,     Output setup,    Input hold,      Output hold,
          ``func`` SS      ``func`` SS      ``func`` FF      ``func`` FF
   =====  ===============  ===============  ===============  ===============
   0      +83.4 ps         +107.7 ps        +3.5 ps          +62.1 ps
   1      +78.5 ps         +146.5 ps        +12.3 ps         +58.7 ps
   2      +82.6 ps         +144.5 ps        +6.3 ps          +56.3 ps
   3      +85.8 ps         +111.6 ps        +4.1 ps          +59.1 ps
   =====  ===============  ===============  ===============  ===============

The worst input hold margins are on ``scan_in`` (slice 0: ``scan_in[1]``,
+3.5 ps). In ``shift`` the worst input setup margin is +708.2 ps (slice 3)
and the hold margins are those of ``func``. The output hold margins are against the
35 ps budget. The derivations of the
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
   Each slice, 6   core    852, 852, 852, 852, 852 and 849
   Top [26:24]     core    606, 606 and 605
   Top [27]        fabric  60
   ==============  ======  ==================================

``LEVEL_scan_chains.txt`` lists the flops of each chain in shift order, with
the inverters between them, since the kit's scan flop has only an inverted
output. The ``shift`` SDCs of your grade (``LEVEL_GRADEmhz_shift_ss.sdc`` and
``LEVEL_GRADEmhz_shift_ff.sdc``) constrain shift mode on their own. The project's
scan check shifts a pattern through every chain of both routed netlists in
simulation. No test patterns come with the block.


Power and IR drop
=================

The block has one supply, VDD and VSS. Its grid ends in vertical M9 straps,
and its IR analysis places the sources at bumps on M9. M8 and M9 carry
power only. If the chip feeds the block through a grid of its own rather
than bumps, that grid's drop is outside the block's budget.

The static IR drop limit of 3% is shared inside the block, 1.0% for each
slice and 2.0% for the top from M9 down to the slice pins. The analysis
assumes 3 mW for each active ``fakeram_256x128`` (32 in the block) and
2 mW for each ``fakeram_256x64`` (2). These macro figures are estimates,
and so are the IR results that rest on them. The standard-cell power comes
from the activity of the bench's sustained workload run
(``+test=workload``).

The top's sign-off counts each slice as a macro that draws the power of the
slice's own sign-off run, 36.86 mW at TT, which includes its banks. The
drops add up per rail. ``make ir-drop`` adds the slice's drop to the top's
for each rail at each grade, from the two sign-off reports of that grade,
and fails above 3% or where a report or a rail's figure is missing. It also
fails where the top's macro power is below four times the slice's power.
The top's run takes the slice's power only from a run of the slice that read
the slice's GDS, so after a partial run of the slice the slices draw no
current at the top and its drop is too low.

.. table:: Static IR drop, layout run 15

   ======  ===========  ===========  ==============  =======
   Rail    Slice        Top          Added up        Limit
   ======  ===========  ===========  ==============  =======
   VDD     0.13%        1.20%        1.33%           3.0%
   VSS     0.12%        1.01%        1.14%           3.0%
   ======  ===========  ===========  ==============  =======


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
  command. The top of layout run 15 and its slice, run 13's, were each
  checked under three draws (``runs/release.rst``, Release 1.3); the rest of
  each die was not checked.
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
* Crosstalk is not timed. The top's router does not buffer the nets into
  and over the slices against switching neighbours (``flow/streamer/config.mk``,
  ``BLOCK_NOISE_REPAIR``); they meet the slew, capacitance and fanout limits
  only. If your flow times coupling, check the write bus and command nets
  above the slices.


Status
======

The README gives the targets against the measured results of layout run 15,
the layout of release 1.3 (rebuilt as run 16), with the run behind each figure and release 1.2's
figures beside them. The runs table lists every layout run.
