=====================
Spare cells, base run
=====================

From release 1.5 both levels carry spare cells (``flow/common/spares.tcl``, sourced by the place
stage after global placement). A group holds two INVx2, BUFx2, two NAND2x1, NOR2x1, AOI21x1,
OAI21x1, XOR2x1, AO22x1, TIELO and TIEHI, all RVT, with their inputs tied and outputs open. Spare
flops are SDFHx1 on the clock port's own net and are stitched as one stretch inside a chain of
that clock, never at its end. ``build/flow/LEVEL/spares.txt`` lists every spare.

.. table:: Spares placed

   ======  ============  ======  =================================  ======
   Level   Tile pitch    Groups  Flops                              Cells
   ======  ============  ======  =================================  ======
   slice   36 um         24      4 (one in every sixth group)       292
   top     87 um         19      38 (35 on core_clk, 3 fabric_clk)  266
   ======  ============  ======  =================================  ======

Cost in the slice
=================

The slice is the level that the spares move most. The spare gates shift the placement, and spare
flops on the ungated clock spread the root of the tree, so the tree builder balances the gated
branches anew. The table gives the flow's own reports at global route and at the final stage (8
threads for the base and the last row, 4 for the others), with the hold repair of finding a
(two rounds of slew repair and hold repair at global route) in all but the first row.

.. table:: Slice with spares, by the number of spare flops

   ====================================  =====  =========  ===========  ==============  ===========
   Run                                   Flops  Own cells  Hold cells   Setup at grt    Final setup
   ====================================  =====  =========  ===========  ==============  ===========
   Release 1.4 base (layout run 23)      0      19,525     856          +15.3 ps        +15.0 ps
   Spares, one flop a group (no fix a)   24     19,781     997          -5.3 ps         not run
   One flop in every fourth group        6      19,725     1,071        -7.5 ps         -3.2 ps
   One flop in every 24th group          1      19,707     1,006        +19.6 ps        not run
   One flop in every eighth group        3      19,646     967          -0.3 ps         +1.6 ps
   One flop in every sixth group (kept)  4      19,610     880          +17.9 ps        +20.7 ps
   ====================================  =====  =========  ===========  ==============  ===========

The hold cells that the spares add sit on the slice's output ports (66 on ``out_data`` with one
spare flop, none in the base) and spread over the pipeline registers, where the rebalanced tree
clocks the launching and capturing registers a few picoseconds apart. The design's own cells stay
60 over the goal of 19,550 in the kept run, and the goal row is open in ``signoff/pending``.

Cost at the top
===============

At the top the slices' clock pins are delayed to meet the top's mean register latency plus the
45 ps offset. With the spares in, the coarse delay buffers (about 18 ps each) left the slices 6 to
9 ps early, and the field merge registers took 479 hold buffers (81 in the base, 1,306 in all).
The clock tree stage now adds one fast buffer where it brings a slice's clock pin nearer its
target: slices 1 to 3 then end 5 to 7 ps late and slice 0 6 ps early, and the top took 1,014 hold
buffers at global route. A repair inverter of the clock library (CKINVDCx16) on a scan chain also
stopped the finish stage's chain trace, which now follows such inverters.

.. table:: Top with spares (flow reports, 8 threads)

   ==============================  =========  ==========  ============  ===========  ==========
   Run                             Own cells  Hold cells  Setup at grt  Final setup  Final hold
   ==============================  =========  ==========  ============  ===========  ==========
   Release 1.4 base (run 23)       8,526      983         +11.3 ps      not listed   not listed
   Spares, coarse slice delays     8,857      1,306       +15.3 ps      +13.3 ps     -1.1 ps FF
   Spares, fine slice delay        8,581      1,014       +18.5 ps      +16.1 ps     +5.8 ps FF
   ==============================  =========  ==========  ============  ===========  ==========

Sign-off
========

Sign-off of the kept slice at 1.25 GHz (``signoff run signoff/slice_1250mhz.toml``) passed 27
checks, with setup +32.8 ps, hold +9.4 ps and 40.93 mW, and failed the goals check on the placed
cells alone. That run was not recorded. The top and the 1.125 GHz grade were not signed off on
this layout.
