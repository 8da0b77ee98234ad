Layout runs 17 to 23: closing at 800 ps
=======================================

Release 1.4 adds a 1.25 GHz grade of the same design. The layout is now built at an 800 ps core
period and signed off at both grades, 800 ps and 889 ps, with the same uncertainty, derates,
repair margins, outline and port budgets. The figures below are the flow's own reports of each
stage named, unless a sign-off run is named.

Run 17: the period alone
------------------------

With only the core period changed, the slice met setup (+2.1 ps) with 21,048 cells, 1,714 over
its placed-cell goal of 19,550, and the top missed by 32.3 ps with 2,528 hold buffers. Every path
of the top that missed came from a ``scan_in`` port into a slice::

  scan_in[2] -> u_slice2 (flip-flop)   -32.3
  scan_in[19] -> u_slice3 (flip-flop)  -32.1

Each carried up to 143 ps of hold cells and a 310 ps input delay charged at the functional
period. In ``func`` ``scan_en`` is 0, so no scan input is captured. The constraints now declare
the setup paths from ``scan_in`` false in ``func``, and ``scripts/scan_port_proof.tcl`` proves the
exception on both routed levels read flat: each of the 28 bits reaches only scan inputs (SI) of
scan flops whose scan enable the mode's case analysis holds at 0, through buffers and inverters
alone. The proof refuses a slice netlist with each flop's D and SI swapped (own case
``scan_port_proof``) and refuses the shift mode.

The same run kept the layout flow's old single mode, in which ``scan_mode`` is held at 0, so no
stage timed the shift mode's reset bypass. Its top read -47.4 ps of hold from ``core_rst_n``
through ``u_core_reset_sync.bypass_gate`` into ``u_control.stretch[0]`` in shift at FF, a path
that only sign-off saw before. From run 18 on, every layout stage with two corners times
sign-off's ``func`` and ``shift`` modes at SS and FF (four scenes), and each stage's report has the
shift mode's hold at FF (``hold shift_ff`` in the stage line, ``STAGE.shift_ff.hold.rpt``).

Runs 18 and 19: the pointer memory's clock and the buses into the slices
------------------------------------------------------------------------

In release 1.3 the top's worst setup path read the pointer memory ``u_pointer.u_even.ram`` at
514 ps, 111 ps after its capturing register. The memory's clock buffer was a copy of the leaf
buffer nearest its pin, a BUFx4 sized for a cluster of registers, and it drove the memory's 25 fF
clock pin with an 86 ps slew and 81 ps of delay. The buffer is now a BUFx12f at the top
(``SRAM_CLOCK_BUFFER``): the slew fell to 35 ps and the memory is clocked 42 ps after the
registers' mean (469.6 ps against 428.2 ps at SS, run 22), where it was 69 ps after it. The path
into ``u_pointer.start`` has +101 ps at the flow's extraction in run 22. Its repeaters (INVx1 pairs
with slews of 90 to 145 ps) are sized for the slew limit alone, since setup repair found no miss
on the path; the 23 ps lost in release 1.3 came from the memory's clock, not from them.

Run 19 took the larger buffer into the slice too. The slice gained 8 ps of setup, but its tree
changed, and the top then needed 964 hold buffers on the field merge registers (1,915 in all), so
the slice keeps the copy of the leaf buffer (run 20).

The command and write buses run side by side from the top's centre column and south strip to all
four slices, over which only M7 is open, and the router's repairs against switching neighbours
are off at the top. Their nets, and the buffered segments back to each driving register, are
routed with a non-default rule of twice the spacing (``SPACED_BLOCK_PINS``). On every layer the
rule overflowed M2 by 9,580 tracks at global route around the slices' pins (run 22); on M4 to M7,
where the long runs are, the overflow was 8 tracks on 8 gcell edges, all with free tracks, and
detailed routing finished clean (run 23).

.. table:: Cost of the spaced buses at the top, from the same slice and settings

   =====================  ============  ==============  ==============
   Figure                 No spacing    Spacing, all    Spacing, M4-M7
                                        layers (r. 22)  (run 23)
   =====================  ============  ==============  ==============
   Spaced nets            0             1,552           1,553
   Cells                  8,545         8,559           8,526
   Hold buffers           1,037         1,013           983
   Setup, flow final      +15.6 ps      +13.5 ps        +14.4 ps
   Hold SS/FF             31.4/15.8 ps  29.1/12.5 ps    23.7/9.7 ps
   Global route demand    343,921       699,235         417,789
   Overflow, global       0             9,580 tracks    13 tracks
   Wire length, routed    187,231 um    201,388 um      194,967 um
   =====================  ============  ==============  ==============

Runs 20 to 22: the slice's cells
--------------------------------

At 800 ps the slice came out at 20,090 cells with 1,429 hold buffers (run 18), against 826 at
889 ps. A trace of the hold buffers to the pins that they delay showed the growth on the output
ports (``out_data`` 9 to 235), the field registers (D 66 to 198, SI 109 to 181), the output stage's
scan chain (34 to 175) and the logic between (27 to 173). Synthesis had chosen 352 LVT and SLVT
flops at 800 ps, 76 at 889 ps, and their shorter clock to output cost hold padding at every
register they launch. Synthesis now keeps the slice's flops at RVT (``SYNTH_DONT_USE``): 19,547
cells and 1,058 hold buffers (run 21), setup +8.8 ps in the flow and +31.2 ps at sign-off.

Sign-off's electrical check then failed: 11 pins over the 0.32 ns slew limit (0.379 ns on run 20,
0.353 ns on run 21), all on one branch of the ``scan_en`` tree that an INVx1 drove. The layout
stages had held ``scan_en`` by case analysis in both modes, and the timer gives a constant net no
slew, so repair never saw it. A slew margin alone changed nothing. The stages now leave
``scan_en`` free in ``func``, with its setup paths left to ``shift``, and global route repairs
slew once more after hold repair, keeping 15% of each limit in hand. The electrical check passed
(run 22), for 123 more cells (19,670).

The slice's hold repair then took the kit's HB delay cells, as the top's does: 856 hold cells in
place of 990, and 19,525 placed cells, under the goal. A try with the delay cells alone, before
the flops were held at RVT, gave 20,018.

.. table:: Slice, flow final

   ======  ===========  ============  ======  ============  =====
   Run     Setup (ps)   Hold SS/FF    Cells   Hold cells    SLVT
   ======  ===========  ============  ======  ============  =====
   17      +2.1         20.2/-3.0 †   21,048  1,323         2,233
   18      +11.9        22.3/3.4 †    20,090  1,429         865
   19      +20.3        21.9/-9.5 †   20,181  1,474         1,048
   21      +8.8         29.0/10.7 †   19,547  1,058         1,236
   22      +15.0        26.5/-0.9 †   19,525  856           495
   ======  ===========  ============  ======  ============  =====

The FF hold figures marked † are the flow's final report, which times the outputs against the
full 35 ps budget with the router's extraction. Sign-off of run 22 reads +3.0 ps of hold and
+20.1 ps of setup (``signoff run signoff/slice_1250mhz.toml``, SIGNOFF PASS).

.. table:: Top, flow final

   ======  ===========  ============  ======  ============  =====
   Run     Setup (ps)   Hold SS/FF    Cells   Hold cells    SLVT
   ======  ===========  ============  ======  ============  =====
   17      -32.3        17.0/-1.3     9,864   2,528         1,134
   18      +8.8         37.1/12.0     8,370   1,085         987
   19      +11.8        26.7/4.3      9,296   1,915         872
   20      +13.9        24.2/11.1     8,284   1,032         548
   22      +13.5        29.1/12.5     8,559   1,013         1,127
   23      +14.4        23.7/9.7      8,526   983           1,153
   ======  ===========  ============  ======  ============  =====

No RTL change was needed. The slice path that the release 1.3 rebuild named, ``window_aligner``
``block_dir`` into ``block_decoder`` ``terms``, closed at 800 ps without one, and the latency stays
at 9 cycles.

Sign-off of layout run 23
-------------------------

Each configuration ran whole with ``--record`` on run 23 (the slice's at 800 ps on run 22's
slice, which run 23 keeps byte for byte). The top's first run at 800 ps failed ``crossings`` on
the 24 ``scan_in`` bits into the slices, which its false setup paths in ``func`` make
asynchronous to sign-off; they are listed as a crossing of ``func`` with the proof, and a
``--only crossings`` run passed.

.. code-block:: text

   SIGNOFF PASS slice_1250mhz: 28 passed   (setup +20.1 ps, hold +3.0 ps, 19,525 placed cells, 40.89 mW)
   crossings    4 of 5 at first, then PASS  streamer_1250mhz (setup +15.9 ps, hold +15.9 ps, 180.38 mW)
   SIGNOFF PASS slice: 28 passed           (setup +109.1 ps, hold +3.0 ps, 36.87 mW)
   SIGNOFF PASS streamer: 30 passed        (setup +104.9 ps, hold +15.9 ps, 8,526 placed cells, 162.63 mW)

The worst paths at 800 ps: in the slice, ``accumulators.current[60]`` into
``accumulators.groups[6].fields[77]`` (setup) and ``write_data[59]`` into a bank's write data at
FF (hold); at the top, ``load_tvalid`` into the load port's beat gate, whose clock leads the
registers by design (setup), and ``load_tdata[6]`` into ``u_load.beat_data[6]`` at FF (hold).
