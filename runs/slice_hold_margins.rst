Slice hold margins at 800 ps
============================

The slice of layout run 22, which run 23 keeps, read +3.0 ps of hold at FF at sign-off, on
``write_data[59]`` into ``reader.banks[4].memory.ram/wd_in[59]``, although its tree stage
repairs to 15 ps and its global route to 20 ps. Its flow final report read -0.9 ps on
``out_valid`` against the 35 ps output hold budget. This record gives the cause of each and the
change to the global route stage. The slice was built again from its tree stage, which did not
change, and timed with ``signoff run signoff/slice_1250mhz.toml --only timing``.

Hold at the banks
-----------------

The global route stage repairs hold and then repairs slew once more with 15% of each limit in
hand. The slew repair swapped 23 delay cells that drive long nets for ``BUFx2_ASAP7_75t_SL``,
among them ``hold5752``, the hold cell that drives ``wd_in[59]`` of banks 0 and 4, and no step
repaired hold behind it. The steps of the stage, timed in a session on the tree stage's
database:

.. table:: Global route stage of run 22, FF

   ==========================  ==========  ===================  =====================
   After                       Worst hold  ``wd_in[59]``, bank  ``hold5752``
                                           4
   ==========================  ==========  ===================  =====================
   Global routes               +14.2 ps    +39.3 ps             ``HB1xp67_ASAP7_75t_R``
   Slew repair                 +0.1 ps     +39.3 ps             ``HB1xp67_ASAP7_75t_R``
   Setup repair                +0.1 ps     +39.3 ps             ``HB1xp67_ASAP7_75t_R``
   Hold repair                 +18.6 ps    +39.3 ps             ``HB1xp67_ASAP7_75t_R``
   Slew repair, 15% in hand    +4.5 ps     +4.5 ps              ``BUFx2_ASAP7_75t_SL``
   ==========================  ==========  ===================  =====================

The first slew repair does the same to 79 of the tree stage's delay cells, which the hold
repair then pads again (395 hold cells at global route). That costs cells but no margin. The
repair was not refused for setup, and it saw the bank's pin: before the last slew repair it had
``wd_in[59]`` at +39.3 ps. The bank's clock is the same at global route and at sign-off (195.0
and 195.7 ps at FF through ``sram_clock_buffer_5``). It arrives 40 ps after the write data
registers' because the banks hang on the ``root_gate`` tree and the registers on the
``write_gate`` tree, and the hold cells pay for that.

The stage now repairs hold again after the slew repair, in two rounds. The first round
resized 23 cells for slew and repaired 31 ends again (16 cells resized, 2 added). The second
resized 1 cell and repaired 3 ends. A slew repair tried after the second round found no net over
the margin, and sign-off's electrical check passed. ``hold5752`` ends as ``HB3xp67_ASAP7_75t_R``.

From global route to sign-off the worst end loses about 9 ps, on ``wd_in[1]`` of bank 4
(+22.2 ps on the global routes, +11.1 ps at sign-off). Its clock side moves by 0.6 ps. The
launching register's clock to output is 56.9 ps on the global routes and 49.4 ps extracted. Over
the 360 ends under 22 ps at global route, sign-off reads a median of 0.2 ps less and at most 10 ps
less, so the estimates are right on average and the worst ends are those that they overstate.
The inputs ``wr_data[70]`` and ``wr_data[71]`` follow at +11.4 and +12.4 ps. Repairing hold
on the extracted wires after detailed routing was not tried.

Output hold
-----------

The output ports are not short of margin in the sense that the flow's report suggests. The
flow's final session and sign-off time the same port delay differently. A ``-reference_pin``
output delay is timed by the router from the reference register's late clock, less the
pessimism of the clock path that the register shares with the launching one. Sign-off's timer
takes the reference register's early clock and no such credit. On run 22, ``out_valid`` in the
flow's ``6_final.hold.rpt``::

   182.3  182.3   clock network delay (propagated)
     8.0  190.3   clock uncertainty
   -14.9  175.4   clock reconvergence pessimism
          175.4 ^ aligner.slot[0][102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    35.0  210.4   output external delay
    -0.9   slack (VIOLATED)

and at sign-off, with its timer and extraction on the same layout::

     1.6  153.4 ^ accumulators.groups[0].fields[43]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  161.4   clock uncertainty
     0.0  161.4   clock reconvergence pessimism
    35.0  196.4   output external delay
    14.4   slack (MET)

The extraction accounts for 0.8 ps of the 15.3 ps between the two: the router's session with
sign-off's extraction (``6_final.spef``) reads -0.1 ps. The reference register differs too,
because the layout stages pick it when the constraints are read, before any parasitics, and
for both corners at once. ``aligner.slot[0][102]`` is 3.7 ps after the mean at FF and 8.5 ps
after it at SS on the extracted layout. Sign-off's timer treats inputs alike: an input's
earliest arrival counts from the reference register's early clock. The integration notes
(section Slice budgets) say that sign-off takes an output's hold requirement from the late
clock. Its timer takes the early one, and an output's setup requirement from the late one.

The top needs no margin on these outputs. The slices are clocked after the top's registers by
design, 30.8 to 35.8 ps at FF at the slice boundary (integration notes, section Clock
insertion), and the top's root datapath gate, whose enable captures ``out_valid`` of slice 0,
leads the top's registers by about 250 ps. ``out_valid`` and ``out_tag`` of slices 1 to 3 are
open at the top. The slice budget check (``make slice-budget``, 1250 MHz, ``func`` at FF) finds
that the top needs each output held only until 16 to 23 ps before the slice's mean late clock
arrival, against the 35 ps after it that the budget promises. The budget check was run with the
top of layout run 23 and the new slice.

The 35 ps budget stays. On the new slice the earliest output, ``out_valid``, leaves 44.3 ps
after the mean clock arrival at FF (209.9 against 165.6 ps at sign-off), which meets the budget
and the 8 ps uncertainty with 1.3 ps to spare. The 16 ps kept for the layout in the budget's
derivation (59 ps measured on run 12) is therefore almost used up, while the top keeps over
51 ps.

Two ways of giving the outputs a margin in the flow's own reading were tried and dropped, each
on the new global route stage:

- A margin of 4 ps kept on the output ports at both stages gave 19,597 placed cells, over the
  goal of 19,550, and the flow's final still read -0.1 ps on ``out_valid``. Its path has 27 ps
  of setup at SS against its 600 ps budget at global route, and hold repair left it there.
- Reading the constraints again once the parasitics are known, so that the reference register
  sits at the mean, gave 19,646 cells, because the inputs then need more hold padding, and 2.9 ps
  of setup at global route.

A slew repair with 15% in hand at the tree stage, followed by hold repair, gave 19,582 cells and
was dropped as well.

Results
-------

.. table:: Slice, run 22 and the new global route stage

   ======================================  ======================  ======================
   Figure                                  Run 22                  New
   ======================================  ======================  ======================
   Global route, hold FF                   +4.5 ps, ``wd_in[59]``  +18.6 ps, ``out_valid``
   Global route, worst inner end at FF     +4.5 ps                 +20.0 ps
   Global route, setup                     +15.3 ps                +15.3 ps
   Flow final, hold FF                     -0.9 ps, ``out_valid``  0.0 ps, ``out_valid``
   Flow final, worst inner end at FF       +3.6 ps, ``wd_in[59]``  +14.9 ps, ``wd_in[1]``
   Flow final, setup                       +15.0 ps                +15.1 ps
   Sign-off, hold FF                       +3.0 ps, ``wd_in[59]``  +11.1 ps, ``wd_in[1]``
   Sign-off, hold SS and TT                +17.1 and +11.9 ps      +17.0 and +13.3 ps
   Sign-off, setup SS                      +20.1 ps                +21.0 ps
   Sign-off, ``wd_in[59]`` of bank 4, FF   +3.0 ps                 +34.8 ps
   Placed cells                            19,525                  19,527
   Hold cells                              856                     858
   SLVT cells                              495                     479
   ======================================  ======================  ======================

.. table:: Output hold at FF against the 35 ps budget

   ===============================  ===================  ===================
   Reading                          Run 22               New
   ===============================  ===================  ===================
   Flow final, router extraction    -0.9 ps / +1.5 ps    0.0 ps / +2.4 ps
   Flow timer, ``6_final.spef``     -0.1 ps / +1.9 ps    +0.6 ps / +2.6 ps
   Sign-off                         +14.4 ps / +16.4 ps  +13.8 ps / +15.8 ps
   Top's side, slices 0 to 3        +58.8, +57.6,        +57.9, +56.8,
                                    +54.3, +52.0 ps      +53.5, +51.2 ps
   ===============================  ===================  ===================

The first three rows give ``out_valid`` and then ``out_tag[0]``. The last gives the worst
output of each placement in the slice budget check.

The clock tree was not built again. The mean register latency behind the clock port moved with
the new routes, from 260.25 to 259.14 ps at SS, 158.81 to 158.00 ps at FF and 195.48 to
194.57 ps at TT (``slice_CORNER.latency``). In the FF view the clock to output of ``out_valid``
fell from 211.75 to 210.81 ps. Over all outputs the change is -4.0 ps (``out_data[124]``) to
+5.3 ps (``scan_out[3]``), and at SS -7.9 to +8.3 ps.

Not checked: the top was not laid out again against the new views, so its hold and the flat
timing of both levels were not run. The top's tree balances against ``slice_ss.latency``, which
moved by 1.1 ps. Sign-off ran the timing group alone, and the 1125 MHz grade was not timed.
