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
   One flop in every sixth group         4      19,610     880          +17.9 ps        +20.7 ps
   (layout runs 25 and 26)
   Two flops in each of the two groups   4      19,545     868          not listed      +15.7 ps
   nearest the ungated flops, 4 threads
   The same, 8 threads                   4      19,714     912          not listed      +23.1 ps
   Every sixth group, incremental        4      19,621     1,005        -4.2 ps         -4.7 ps
   placement around the spares
   Every sixth group, port buffers       4      19,582     957          not listed      +23.4 ps
   restored at placement on every port,
   scan inputs included
   ====================================  =====  =========  ===========  ==============  ===========

The hold cells that the spares add sit on the slice's output ports (66 on ``out_data`` with one
spare flop, none in the base) and spread over the pipeline registers, where the rebalanced tree
clocks the launching and capturing registers a few picoseconds apart. Two further attempts aimed
at the two causes. Putting the four flops two each into the two groups nearest the slice's three
ungated flops (the control logic's valid and reset registers) keeps them on that clock branch and
scan path; it met the goal at 4 threads (19,545) and missed by 164 at 8 (19,714), so the count
moves with the thread count by more than the miss, and the change was not kept. An incremental
timing-driven placement with the spares held in place, to spread the design's cells around them,
gave 19,621 and -4.7 ps and was not kept either. Layout runs 25 and 26 keep one flop in every
sixth group. The design's own cells stay 60 over the goal of 19,550, and the goal row is open in
``signoff/pending``. Restoring port buffers in the place stage (section Cost at the top) on
every port moved it to 19,582 with 77 more hold cells. The kept flow restores them on the routed
database instead, leaves the scan ports out and adds none in the slice, so the slice of run 26 is
that of run 25 byte for byte.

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
   (layout run 25)
   Port buffers restored at        8,987      1,264       +8.9 ps       +19.1 ps     +7.8 ps FF
   placement (not kept)
   Port buffers restored on the    8,583      1,014       +18.5 ps      +16.1 ps     +5.8 ps FF
   routed database (layout run 26)
   ==============================  =========  ==========  ============  ===========  ==========

Layout run 25 failed sign-off's electrical check on ``ahb_haddr[2]``, which met logic with no
buffer: repair had buffered the port before the port buffer script ran, so the script left it,
and the setup repair that follows took that buffer out as one that gains no time. Running the
script again after setup repair in the place stage added buffers on ``ahb_haddr[2]`` and
``fabric_rst_n``, but the two cells moved the top's clock tree (registers at 444.7 ps mean at SS
against 417.7 ps, skew 73.0 against 60.0 ps), and hold repair took 250 more cells. That run also
read 342 ps of slew at SS on a slice's ``format_error`` output and 50.4 ps of port register skew
against the 40 ps limit in sign-off, so it was not kept. Layout run 26 keeps run 25's layout to
the routed database. Its final stage repairs slew with the extraction that sign-off reads, runs
the port buffer script for every port but the scan ports, which reach only scan pins, and routes
again only the nets whose pins or cells changed: at the top it added the two port buffers and
routed 6 nets again, and in the slice it changes nothing, so the slice of run 26 is that of run 25
byte for byte.

Sign-off
========

Sign-off of the kept slice at 1.25 GHz (``signoff run signoff/slice_1250mhz.toml``) passed 27
checks, with setup +32.8 ps, hold +9.4 ps and 40.93 mW, and failed the goals check on the placed
cells alone. That run was not recorded. The top and the 1.125 GHz grade were not signed off on
this layout.
