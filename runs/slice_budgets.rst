Slice budgets in four placements
================================

The project's slice budget check (``make slice-budget``) measures every slice pin of the routed
top, flat with the extracted parasitics of both levels, against the budgets in
``constraints/slice.sdc``. Its first run on layout run 8 failed in every placement. Three
changes followed, each judged on the routed top, and the third is layout run 9.

First run, layout run 8
-----------------------

.. code-block:: text

   budget: u_slice0 input setup, worst cmd_start[0] arrives at +610.0 ps against +400.0 ps, margin -210.0 ps
   budget: u_slice3 input setup, worst wr_data[12] arrives at +619.0 ps against +400.0 ps, margin -219.0 ps
   budget: u_slice0 output setup, worst out_valid is needed at +569.6 ps against +400.0 ps, margin -169.6 ps

The top's sign-off times each slice by its Liberty view, which carries the slice's real setup
at each pin, about 130 ps below zero, so the top's repair saw 130 ps of slack where the budget
left none. ``cmd_start`` of slice 0 ran 328 um from the pointer register in the centre column
through five slew buffers (474 ps from clock to the pin), and ``wr_data`` of slice 3 as far from
the load port.

Changes
-------

1. The check took every time from the midway clock arrival, so the derate on the shared tree
   (about 69 ps between early and late at SS) counted against the top twice. The slice's
   sign-off takes each budget from its reference register's clock as the analysis sees it: an
   input's latest arrival and an output's hold requirement from the late clock, the others from
   the early one. The check now does the same. Margins rose by 20 to 35 ps; the setup misses of
   slices 0 and 3 stayed at -176 and -184 ps.
2. The top's layout stages now time each slice through a budget view
   (``flow/common/budget_view.tcl``), a copy of its view in which every functional pin takes
   exactly its budget, with 15 ps of margin at SS and 5 ps at FF. The first version also gave the
   scan pins their ``shift`` budgets against the ``func`` period, which made every scan output a
   hold miss of 2.2 ns and added 5,471 hold buffers; the scan pins now keep the real arcs.
3. The budget view's hold budget was tried on the scan inputs as well. It mended their hold
   misses (-3.8 to -7.4 ps at FF), but the extra delay on paths that start at the top's ports made
   flat setup fail by 14.1 ps at SS in ``func`` (from ``scan_in`` to a scan multiplexer input,
   which the flat session times although ``scan_en`` is 0). It was taken back.

The parasitics changed at the same time: the views, the hand-off and the checks now read
OpenROAD's extraction, which equals sign-off's, in place of the router's.

Result, layout run 9
--------------------

.. table:: Worst margin of each placement, func, SS setup and FF hold, ps

   =====  ================  ======================  =============  =============
   Slice  Input setup, run  Input setup, run 9,     Output setup,  Input hold FF,
          8, all pins       scan_in / functional    run 9          run 9
   =====  ================  ======================  =============  =============
   0      -210.0            -54.2 / above +20.1     -13.7          -7.4
   1      -69.4             -64.1 / above +15.6     +67.0          -5.2
   2      -69.3             -60.6 / above +18.3     +103.2         -4.3
   3      -219.0            -60.3 / +4.4            +10.0          -3.8
   =====  ================  ======================  =============  =============

The run 9 figures are from ``make own-checks`` on the release build. Every hold miss is
``scan_in[1]``, and output hold has at least 66 ps in every placement. In ``shift`` the check
misses on ``core_rst_n`` and ``scan_in`` by up to 454.8 ps at SS, and on ``scan_in[1]`` hold as in
``func``.

In run 9 every functional pin meets its budgets in all four placements except ``out_valid`` of
slice 0. What remains is listed in ``signoff/pending``:

- Slice 0 ``out_valid`` feeds the enable of the top's datapath clock gate. The gate is the root
  of the gated tree, so its clock arrives about 250 ps before the registers' and the enable must
  settle that much earlier than a register's data. The slice's 400 ps output budget was derived
  for a register capture. Repair and the budget view together brought the miss from -169.6 to
  -13.7 ps.
- ``scan_in`` and, in ``shift``, ``core_rst_n`` come straight from the top's ports, whose own
  budgets (310 ps in ``func``, 3.0 ns in ``shift``) leave no room for the slice's. The slice's
  budgets assume a top register that these pins do not have. In ``func`` the scan inputs feed
  only the scan multiplexers, which ``scan_en`` holds off.

The price of run 9 is in hold buffers: the top has 3,634 against 1,168 in run 8, since every
functional input of a slice must now arrive 20 ps after the slice's clock even where the
launching register is next to it. The flow's own final report of run 9 reads -116.5 ps, because
it times the budget views: that is the ``out_valid`` miss with the 15 ps margin, not a slack of
the design. Sign-off times the real views.


Budgets from each pin's launch or capture, layout run 10
--------------------------------------------------------

The misses of run 9 came from budgets that were derived for a register at
the top where the pin has none. Each was derived again for the pin's real
launch or capture, held at both levels to the same figure, and the slice's
own sign-off passes against it (``signoff run signoff/slice.toml --only
timing`` on run 10: setup +39.3 ps, hold +16.8 ps).

4. ``out_valid`` is captured by the enable of the top's root datapath clock
   gate. Its output budget is now 600 ps, derived for that capture: the
   gate's clock leads the registers' by about 250 ps, and the route from
   slice 0 to the gate takes about 130 ps. The slice drives the pin from a
   register about 185 ps after its clock at SS, so it keeps about 80 ps
   (279.7 ps of slack at 400 ps). No RTL changed.
5. ``scan_in`` stays timed in ``func``: with ``scan_en`` held at 0, the scan
   flop's setup arc from SI has no condition and the slice's sign-off times
   it (``scan_in[1]`` had 132 ps of slack at the 400 ps budget). Its
   ``func`` budget is now the top port's 310 ps plus 190 ps of route,
   500 ps, and ``scan_out`` gets the same figure.
6. In ``shift`` the scan pins and ``core_rst_n`` pass straight between a
   top port and a slice pin. Their budget is the top port's 3.0 ns plus
   1.0 ns for the route, 4.0 ns.
7. The budget view now gives the scan pins their ``func`` budgets, so that
   the top's hold repair also delays ``scan_in[1]``, and divides each output
   arc by the top's cell derate (1.05 late at SS, 0.95 early at FF). The
   first run of the new view (run 10b) gave the scan outputs their old 400 ps
   against the top's 310 ps port budget, and the derated arcs read 37 ps
   late at SS, so the flow's final report read -57.6 ps on ``scan_out``.

.. code-block:: text

   budget: u_slice0 input setup, worst scan_in[0] arrives at +428.6 ps against +500.0 ps, margin +71.4 ps, 0 of 166 pins over
   budget: u_slice0 output setup, worst busy is needed at +309.9 ps against +400.0 ps, margin +90.1 ps, 0 of 332 pins over
   budget: u_slice0 input hold, worst scan_in[1] arrives at +42.8 ps against +20.0 ps, margin +22.8 ps, 0 of 166 pins over
   budget: u_slice0 input setup, worst core_rst_n arrives at +3312.9 ps against +4000.0 ps, margin +687.1 ps, 0 of 166 pins over
   budget: PASS

.. table:: Worst margin of slice 0, before and after, ps

   ===================================  =========  ==========
   Pins and check                       Run 9      Run 10
   ===================================  =========  ==========
   ``out_valid``, output setup SS       -13.7      above +90.1
   ``scan_in``, input setup SS          -54.2      +71.4
   ``scan_in[1]``, input hold FF        -7.4       +22.8
   ``core_rst_n``, ``shift`` setup SS   up to      +687.1
                                        -454.8
   ===================================  =========  ==========

``make slice-budget`` passes on run 10 in all four placements, both modes, at
SS for the latest and SS and FF for the earliest arrival. Slice 0's worst
output is ``busy`` at +90.1 ps, so ``out_valid`` has at least that much.

Hold buffers at the top
-----------------------

The top had 1,168 hold buffers in run 8, 3,634 in run 9 and 3,575 in run 10.
Traced to their endpoints on run 10, 2,642 of them delay paths into the
field merge registers (``u_merge``), which capture the slices' outputs, 496
into the load port's registers, 210 into output port buffers and 113 into
slice inputs. The merge registers' share is caused by the output hold
budget, not by a need of the design. The budget view lets each slice
output change 15 ps after the slice's clock at FF (its 20 ps budget less the
5 ps margin), while the merge registers are clocked about 12 ps after the
slices' registers and the flow repairs hold to 10 ps of margin. The real
slice drives ``out_data`` about 48 ps after its clock at FF. Flat timing of
run 9 at FF shows the cost: ``out_data[168]`` of slice 0 reaches its merge
register through two hold buffers with 52.9 ps of hold slack, about 25 ps of
which would remain without them.

Two attempts did not lower the count, and both were taken back:

- One delay buffer fewer ahead of each slice's clock pin (run 10b), to close
  the 27 to 31 ps by which the slices' registers were clocked after the
  top's. The slices then came about 5 ps early, and the top took 5,259 hold
  buffers, since the slices' outputs outnumber their inputs.
- An output hold budget of 30 ps (run 10d). The slice's own flow, which
  repairs hold to 15 ps of margin, put 360 hold buffers on its outputs
  (1,440 over the four placements), and the top still took 4,809.

A hold budget that follows the slice's real clock to output, with the slice
flow's hold margin kept off its output ports, is the next step. It is not
done in this release, and the count stays a report.


Hold padding at the slice boundary, release 1.3
-----------------------------------------------

Release 1.2 (layout run 12) carried 3,575 hold buffers in the top, counted
by ``scripts/hold_buffer_trace.tcl``, which follows every hold buffer of a
DEF to the pins that it delays. The counts below are from that script on the
global route DEF of each attempt, the figures from the flow's report of the
same stage. Every attempt ran with the committed margins: 27 and 8 ps of
uncertainty, 5% derates, the SRAM derates, the budget views' 15 and 5 ps, and
hold repair to 10 ps at the tree stage and 20 ps at global route.

.. code-block:: text

   trace: 3575 hold buffers in build/flow/streamer/5_1_grt.def
   trace:   2642  u_merge register
   trace:    677  u_load register
   trace:     67  block input cmd_start
   trace:     59  block input scan_in
   trace:     32  u_flip register
   trace:     24  output port scan_out

A timing session stopped before the tree stage's repair (a copy of
``flow/common/cts.tcl`` that reports the hold slack of each group of ends)
showed the cause of the merge group. At FF, 1,280 of the 1,284 merge
registers missed hold by a median of 26.1 ps (worst 34.0 ps). The worst path
runs from ``u_slice2`` through its budget view, which lets ``out_data``
change 30 ps after the slice's registers at the early derate. The merge
register's clock leaves the slice's clock branch after three buffers and
reaches the register through the datapath gate and seven more, so the 5%
derate acts on about 240 ps of late and 200 ps of early clock that the two
paths do not share, and the merge registers were clocked about 18 ps after
the slices' registers at FF. The real slice drives ``out_data`` about 60 ps
after its mean clock arrival at FF (sign-off of run 12: 31.7 ps of output
hold slack against the 20 ps budget, with 8 ps of uncertainty).

The load group had the same kind of cause. ``load_tdata`` may change at the
mean clock arrival (minimum input delay 0), and the beat registers behind
the ``load_tvalid`` gate were clocked about 20 ps after the mean at SS, so
the derate on the whole insertion of about 440 ps cost them 60 ps of hold at
SS before repair.

Three changes were made, each at its cause. The attempts, in order:

.. table:: Attempts, top at global route

   ====  ==========================================  ======  ======  =====  ======  ===============
   Try   Change                                      Hold    Merge   Load   Top     Slice cells
                                                     bufs.                  cells
   ====  ==========================================  ======  ======  =====  ======  ===============
   12    Release 1.2                                 3,575   2,642   677    11,884  19,359
   a     Output hold budget 35 ps                    3,572   2,495   762    11,884  19,704
   b     Slices clocked 20 ps later                  4,494   3,583   611    12,789  19,359
   c     a with slices 10 ps later                   2,910   1,788   750    11,240  19,704
   d     40 ps, margin kept off the slice outputs    3,786   2,633   868    12,085  19,569
   e     d with slices 30 ps later                   2,831   1,522   862    11,717  19,569
   f     30 ps, margin off, slices 40 ps later       2,030   582     660    11,011  19,337
   g     d with slices 45 ps later                   2,221   855     855    10,618  19,569
   h     35 ps, margin off, slices 45 ps later       1,731   473     607    10,127  19,334
   i     30 ps, margin off, slices 55 ps later       1,703   147     730    10,181  19,337
   j     h with slices 60 ps later                   1,585   55      597    10,054  19,334
   k     h with the beat registers 33 ps early       1,560   387     493    9,963   19,334
   l     j with the beat registers 33 ps early       1,539   53      529    9,984   19,334
   ====  ==========================================  ======  ======  =====  ======  ===============

The offsets are at SS, and about 0.6 times as much at FF. Try k is layout
run 13.

1. The output hold budget follows the slice's measured clock to output. At
   35 ps the slice's own sign-off keeps 15.9 ps of output hold slack at FF
   (run 13). Alone (try a) it put 287 hold buffers on the slice's
   ``out_data`` (19,704 cells, over the slice's goal of 19,550), because the
   slice's flow repaired its outputs to its own 15 and 20 ps margins on top of
   the budget. The flow's hold margin is now kept off the slice's output ports
   (``constraints/slice.sdc``): the budget is the interface's figure, and the
   slice's sign-off checks it at zero margin. Internal paths keep their
   margins. At 40 ps (try d) the tree stage's estimates still put 188 buffers
   on the outputs, and at 35 ps none.
2. The slices are clocked after the top's registers by a designed offset
   (``BLOCK_CLOCK_OFFSET`` in ``flow/streamer/config.mk``, four delay buffers
   at each slice's clock pin). The first try of it alone (b) gained 12 ps at
   the merge registers before repair but ended with more buffers, because the
   tree of that run clocked the merge registers later. Each 10 ps of offset
   moves hold need from the merge registers to the slices' inputs and the
   write bus: in try j the merge group fell to 55 buffers and the slices'
   write, command and scan inputs rose to about 500. 45 ps was kept, where the
   two sides cost about the same, and the slices' output setup margin pays
   for it.
3. The load beat registers lead the mean clock arrival by 33 ps at SS
   (``EARLY_CLOCK_GATES``): their gate takes its clock one buffer higher up the
   tree that the tree builder had lengthened to balance it. The beat
   registers' buffers fell from 535 to 253, and those of the write registers
   behind them rose from 127 to 226, since the beat-to-write path now spans
   the lead.

Try f missed setup by 162.3 ps at global route on ``wr_data[114]`` to
``u_slice0``, a chain of seven small slew buffers that repair left on the
write bus, and was not pursued. A try of the router's own estimate of
crosstalk on nets over the slices did not lower the 1,404 nets that its
repair buffers there, and was taken back.

Result, layout run 13
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   trace: 1560 hold buffers in build/flow/streamer/5_1_grt.def
   trace:    493  u_load register
   trace:    387  u_merge register
   trace:    190  block input wr_data
   trace:    159  logic cell
   trace:    135  block input cmd_start
   trace:     91  block input scan_in

The targets of 1,200 hold buffers and 9,700 placed cells are missed: 1,560
and 9,963. What stays, by group:

- Merge registers, 387: all are added at global route, whose repair aims at
  20 ps where the tree stage aims at 10, so ends that the tree stage left
  between 10 and 20 ps get padded there. A global route estimate of the
  merge registers' clock was compared with the extracted one on run 12 and
  came within 2 to 8 ps (earlier), so the margin is not padding for a
  pessimistic estimate. The interface does not need them: with the real slice
  views sign-off reads 49.3 ps of hold at the field outputs and the flat
  check passes.
- Load port, 493: the beat registers (253) are needed by the interface's
  minimum input delay of 0 with the 5% derate on the whole clock insertion.
  The write registers (226) are needed by the lead of the beat registers.
- Slice inputs, 437 with the other command and write pins: needed by the offset.
  The slices' registers are clocked 45 ps later, and the write bus and the
  broadcast registers beside slices 1 and 2 reach them within the 20 ps input
  budget.

The count stayed in ``signoff/pending`` with the placed-cell goal. The slice
stays within its goal at 19,334 cells.

Two further attempts, layout run 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traces of run 13 left two causes that were not hold budgets: cells that
the top's repair adds for a rule of the router's own, and the small delay of
each hold cell. Both were judged at global route from run 13's tree stage and
placement, then through the whole flow.

.. table:: Attempts, top at global route (k is run 13)

   ====  ==========================================  ======  ======  =====  ======  ===============
   Try   Change                                      Hold    Merge   Load   Top     Slice cells
                                                     bufs.                  cells
   ====  ==========================================  ======  ======  =====  ======  ===============
   k     Run 13                                      1,560   387     493    9,963   19,334
   m     k with no repair for switching neighbours   1,450   74      591    8,823   19,334
   n     m with delay cells for hold repair          983     74      414    8,337   19,334
   ====  ==========================================  ======  ======  =====  ======  ===============

m. The global route stage's ``repair_design`` of run 13 buffered 1,404 nets
   into or over the slices for sharper edges and inserted 1,477 buffers, of
   which setup repair took 598 out again (the router's message is quoted in
   ``tools/README.rst``). That is the router's repair against switching
   neighbours, which no limit of the specification asks for and which
   sign-off's timer, reading no crosstalk, does not see. A try of the
   router's own estimate of crosstalk in run 13 had not ended it; these
   repairs themselves are now turned off at the top (``BLOCK_NOISE_REPAIR =
   0`` in ``flow/streamer/config.mk``, the hook in ``tools/``). The slew,
   capacitance and fanout repairs stay. First on the global route stage
   alone (9,006 cells), then from placement on: the top ends with 8,823
   cells, and the merge group falls from 387 to 74 hold buffers (why the
   merge group fell was not traced). Sign-off's timing of this layout
   (``--only slack,electrical``): setup +40.3 ps, hold +3.6 ps (shift mode,
   FF, ``core_rst_n`` through the reset bypass), no slew, capacitance or
   fanout miss. Hold buffers 1,450: the target of 1,200 was still missed.

   .. code-block:: text

      trace: 1450 hold buffers in build/flow/streamer/5_1_grt.def
      trace:    591  u_load register  (beat_data D 298, wr_data D 289)
      trace:    261  block input wr_data
      trace:    179  logic cell
      trace:    154  block input cmd_start
      trace:    101  block input scan_in
      trace:     74  u_merge register

n. What remains is needed by the interface's minimum delays and by the
   slices' clock offset: tens of ps at each load port and slice input pin,
   which the smallest buffer gives in steps of a few ps at FF. The list of
   cells kept out bars the kit's HB delay cells together with every other xp
   cell. The top's hold repair alone may now use them (``HOLD_DELAY_CELLS``
   in ``flow/streamer/config.mk``; ``repair_hold`` in
   ``flow/common/setup.tcl`` frees them for that call and bars them again
   after it). Synthesis, setup repair and the slice keep the list as it was.
   The top takes 983 hold cells, 941 of them delay cells (HB1 404, HB2 302,
   HB3 178, HB4 57), and 8,337 cells in all. Sign-off's timing
   (``--only slack,electrical``): setup +17.5 ps, on the pointer memory's read
   into ``u_pointer.start[35]`` through three repeaters that the router placed
   for the distance (+40.3 ps in m, the same path), and hold +1.2 ps on
   ``core_rst_n`` through the reset bypass in shift mode at FF, a path that
   the layout flow does not time because it holds ``scan_mode`` at 0. The
   flat check and the slice budgets pass in all four placements (flat
   setup +17.5 ps, hold +42.6 / +16.2 ps in func, +21.8 / +1.2 ps in shift;
   worst input hold margin +3.5 ps on ``scan_in[1]`` of slice 0).

   .. code-block:: text

      trace: 983 hold buffers in build/flow/streamer/5_1_grt.def
      trace:    414  u_load register
      trace:    194  block input wr_data
      trace:    134  block input cmd_start
      trace:     74  u_merge register
      trace:     65  block input scan_in
      trace:     19  u_flip register
      trace:     18  block input wr_addr
      trace:     14  logic cell

Try n is layout run 15. It meets both targets: 983 hold buffers against
1,200 and 8,337 placed cells against the goal of 9,700 (the flow's count;
sign-off's ``placed_cells`` is in the release record). The slice is run
13's, byte for byte. Both rows of ``signoff/pending`` were taken out.
