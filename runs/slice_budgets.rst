Slice budgets in four placements, run 9
=======================================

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
