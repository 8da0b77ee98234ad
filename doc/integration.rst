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
     - 1.125 GHz (0.889 ns) in ``func`` and 100 MHz in ``shift``. The
       block's constraints reserve 27 ps of setup and 8 ps of hold
       uncertainty.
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

The two resets are independent, and either may be asserted alone. After a
core reset the block comes back with RUN = 0 and STATUS.CORE_WAS_RESET set,
so the host can tell that the fields have been cleared.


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
are the only flops outside the chains. The chain lengths come with the
netlist view.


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


Hand-off views
==============

.. table:: Views

   =========  ===============================================================
   View       Contents
   =========  ===============================================================
   GDS        The merged layout of each level (``LEVEL.gds``); the top's
              holds the four slices
   LEF        Outline, pins, routing blockages and supply straps
              (``LEVEL.lef``)
   Liberty    Timing of the ports at SS, TT and FF (``LEVEL_ss.lib``,
              ``LEVEL_tt.lib``, ``LEVEL_ff.lib``)
   Netlist    Verilog with the scan chains stitched (``LEVEL.v``), and the
              chain order (``LEVEL_scan_chains.txt``)
   SPEF       Parasitics extracted from the routed level (``LEVEL.spef``)
   SDC        The constraints as the layout last read them (``LEVEL.sdc``)
              and the source constraints for ``func`` and ``shift``
              (``LEVEL_modes.sdc``, mode chosen by ``SIGNOFF_MODE``)
   =========  ===============================================================

``make handoff`` builds these views under ``build/handoff/LEVEL/`` for
``slice`` and ``streamer``. The kit's SRAM models are typical-only, so the
timing margins of the paths through the banks remain estimates even after
sign-off.


Status
======

The sign-off command passed on the slice and on the top of layout run 7,
and the project's own checks passed on the same layout; the README's table
gives the figures with the run behind each, and the runs table gives the
layout runs. The other figures in these notes are the plan's, not
measurements.
