=================
Short core resets
=================

From release 1.5 the minimum low time of ``core_rst_n`` is two ``core_clk`` cycles of the grade.
After every core reset that the core sees, it comes back stopped with CORE_WAS_RESET set, however
short the reset. The flip port opens only on a RUN = 1 written after the fabric domain has seen the
reset, a CLEAR written before that never runs after the reset, and a pulse below the minimum is a
reset of both domains or of neither (interface, sections Control registers and Core reset). A core
reset also stays visible across a fabric reset. If CORE_RESET is 1 at any ``fabric_clk`` edge,
inside a fabric reset or outside one, CORE_WAS_RESET reads 1 once the fabric reset has ended, until
software writes 1 to it. Only a fabric reset that begins after CORE_RESET has fallen returns it to
0. This folder holds the RTL fix, the bench check for these rules and the script that runs it.

``rtl.patch``
   The RTL fix. Apply it with ``patch -p1`` to a copy of ``rtl/``.

``streamer_tb.patch``
   A patch to ``tb/streamer_tb.sv`` that adds the runs ``short_reset`` and ``overlapping_resets``
   and runs both inside ``core_reset_flip``. Apply it with ``patch -p1`` to a copy of ``tb/``.

``bench_check.sh``
   Copies ``rtl/`` and ``tb/`` to a work folder, applies the patches there and runs the bench
   through ``tools/sim.sh``. The committed files are left as they are.

The short_reset run
-------------------

What the run sweeps
~~~~~~~~~~~~~~~~~~~

Each point of the sweep holds ``core_rst_n`` low for one low time and writes either RUN = 1 or a
CLEAR at one offset from the fall. The bench reads the core period from ``+period_ns``, so the same
run serves both grades.

===============================  ====================================================================
Parameter                        Values
===============================  ====================================================================
Low time                         2, 2.5, 3, 3.5, 4, 5, 6, 7 and 8 core cycles (6.4 ns at 800 ps,
                                 7.1 ns at 889 ps, past three fabric cycles)
Write offset from the fall       4 core cycles before it to 10 cycles after it, or to 4 cycles after
                                 the rise where that is later, then 16 to 26 cycles after it in steps
                                 of 2, where CORE_RESET falls again
Step of the offset               half a core cycle before the fall and at low times of 3 cycles and
                                 more, a quarter cycle from the fall at 2 and 2.5 cycles
Phase of the write's edge        four phases against the core clock at 2 and 2.5 cycles, one in
                                 turn at the other low times
Pulses below the minimum         0.25 to 1.75 core cycles in quarters, each at eight positions
                                 around a fabric edge, with no write
===============================  ====================================================================

The bench's clocks are rationally related (a fabric cycle is 2.5 core cycles at 800 ps and 2.25 at
889 ps), so a fabric edge meets only two or four core phases. Before each point the bench therefore
lengthens one low phase of ``core_clk`` to put the write's edge at the phase that the point asks for.
The window in which the fault shows at 889 ps is reached only with these slides.

The write is followed in the next AHB transfer by a STATUS read. Its CORE_WAS_RESET, cleared before
each point, shows whether the fabric had seen the reset at the edge that took the write, and its
CORE_RESET whether the reset was still on there. The point is judged against that view.

What the run judges
~~~~~~~~~~~~~~~~~~~

Once the fabric has seen the reset and its end, and 16 more core cycles have passed, the run checks
the ports:

* flip_ready is 0 from edge 4 after the fall, and no flip is accepted, until the bench itself writes
  RUN = 1;
* CTRL.RUN reads 0 and STATUS.RUNNING reads 0;
* no group leaves from edge 6 after the fall when a CLEAR was written before the fabric saw the reset
  or while CORE_RESET read 1, and CTRL.CLEAR reads 0;
* STATUS.CORE_WAS_RESET reads 1 with CORE_RESET 0;
* ``load_tready`` is 1 by edge 10 after the rise, as the table Core reset at the pins gives it.

A write that the fabric took after CORE_RESET had fallen again acts as usual. The bench then writes
RUN = 1, and the flip port must open and take the request that it held through the reset. A port
that does not open ends the run at once. A pulse below the minimum must close the idle load port
(the core took it) exactly when CORE_WAS_RESET reads 1 (the fabric took it).

The first eight failing points are errors, and the rest are listed as ``short_reset FAIL`` lines, so
that the sweep runs to its end. The run closes with a summary for each write and low time and the
failures by kind. It also fails when no write of the shortest reset falls after the rise and before
the fabric saw the reset, when a low time has no write taken after CORE_RESET fell again, or when
the pulses below the minimum are all taken or all missed.

The patch also changes two things that every run shares. The core clock takes the slide described
above, which is 0 outside this run. The monitor's check that the handshakes stay closed after the
rise now starts at edge 3 after the fall, because a pulse that only one edge samples leaves them free
until then.

Running it
~~~~~~~~~~

From the repository root::

   eco/bench_check.sh                                  # short_reset on the work tree's RTL
   eco/bench_check.sh -rtl-patch eco/rtl.patch         # the same with the fix
   eco/bench_check.sh -rtl-patch eco/rtl.patch -all    # every run of designs/streamer.json as well
   eco/bench_check.sh -period 0.8 -rtl-patch eco/rtl.patch
   eco/bench_check.sh -rtl-patch eco/rtl.patch -work build/eco/src \
      -fault tests/faults/short_reset_fix_undone.patch

``-run`` picks the run of the patched bench (default ``short_reset``); with ``-all`` it is added
to the list when the list lacks it. ``-period`` sets the core period in ns (default: the design's
first clock, 0.889). ``-fault``
applies a fault patch after the fix. Its paths name files from the repository root, so they must
lie in the work folder, and it is applied inside that folder, since ``patch`` follows no symbolic
link in a path and ``build/`` may be one. ``-jobs`` runs that many simulations at once (default 1). The script prints the sweep's
summary and the overlapping resets' STATUS reads when the run's log holds them, then each run's
verdict with its errors and times, and exits with:

* 0 when every run passes;
* 1 when a run fails;
* 2 when the check cannot be run: a missing file, a patch that does not apply whole (no fuzz is
  allowed), a fault outside the work folder, a simulator crash or a log without a verdict.

Results
~~~~~~~

The sweep has 1,214 points and 56 pulses below the minimum, and it takes 118 us of simulated time
at 889 ps, about 1 s through the simulator. Inside ``core_reset_flip`` the sweep ends at 133 us
and the overlapping resets that follow it at 135.5 us, within the bench's watchdog of 150 us.

At 800 ps the sweep inside ``core_reset_flip`` has no failing point, but that run fails on a check
of the locked bench's own counter read sweep (``bench sequence: sweep LOAD_COUNT has no read that
ends before core_rst_n falls``), whose offsets end 14 core cycles after the fall. It fails the same
way with the work tree's RTL and ``tb/`` unpatched. Sign-off runs the bench at the design's 889 ps
at both grades, so this miss is listed in the README's known limitations and not in a sign-off.

==================================  ==================================================
Run at 889 ps                       Result
==================================  ==================================================
Work tree's RTL, ``short_reset``    FAIL, 24 points: 12 come back running, 12 run a
                                    clear after the reset
With ``rtl.patch``, all 13 runs     PASS; 5 or 6 points of each low time and write
                                    taken after CORE_RESET fell again
With the fix and the fault          FAIL, 81 points: 41 come back running, 40 run a
                                    clear after the reset
==================================  ==================================================

``tests/faults/short_reset_fix_undone.patch`` lets the core arm RUN and release CLEAR without
waiting for the fabric's answer. Sign-off runs the sweep inside ``core_reset_flip`` on the ECO'd
top, with its gate-level runs and mutants (``runs/reset_eco.rst``), since sign-off allows twelve
bench runs and ``designs/streamer.json`` already lists twelve.

The overlapping_resets run
--------------------------

What the run drives
~~~~~~~~~~~~~~~~~~~

The run places 16 rows in every slice and takes four cases in turn, with the core period of
``+period_ns`` and the fabric's 2.0 ns. Each case starts the same way: RUN = 1, 20 flips accepted,
RUN = 0, FLIP_COUNT read against the model, fields that are not zero, CORE_WAS_RESET cleared by
writing 1, and a flip request held at the port.

============================================  ======================================================
Case                                          Resets
============================================  ======================================================
Core reset inside a fabric reset, twice       ``fabric_rst_n`` low for 40 fabric cycles. Three
                                              fabric cycles after its fall, ``core_rst_n`` low for
                                              two core cycles and 40 ps (1.64 ns at 800 ps, 1.818 ns
                                              at 889 ps), placed so that three core edges sample it
                                              low in one pass and two in the other.
                                              ``fabric_rst_n`` released just after a fabric edge,
                                              about 70 ns after ``core_rst_n`` rose.
Request raised before a fabric reset and      ``core_rst_n`` falls. ``fabric_rst_n`` falls once
dropped inside it                             STATUS.CORE_RESET has read 1, and ``core_rst_n`` rises
                                              two fabric cycles later. ``fabric_rst_n`` released
                                              after 40 fabric cycles, about 75 ns after the rise.
Fabric reset after CORE_RESET fell, as a      ``core_rst_n`` low for two core cycles and 40 ps.
control                                       ``fabric_rst_n`` falls once STATUS reads CORE_RESET 0
                                              and CORE_WAS_RESET 1, and is released after 40 fabric
                                              cycles.
============================================  ======================================================

What the run judges
~~~~~~~~~~~~~~~~~~~

Six fabric cycles after ``fabric_rst_n`` rose, the run reads STATUS and the counters:

* CORE_WAS_RESET reads 1 after the first three cases and 0 after the control, with CORE_RESET,
  RUNNING and BUSY at 0;
* FLIP_COUNT and LOAD_COUNT read 0, as the core reset left them;
* after the first three cases CORE_WAS_RESET still reads 1 on a second read and after a write of 0
  to STATUS, and reads 0 after a write of 1;
* CTRL reads 0, and no flip is accepted until the bench writes RUN = 1, which must take the held
  request within 200 core cycles. The flips that follow are checked against the model, whose fields
  the core reset zeroed.

The bench also checks its own sequence: the number of core edges that sample each short reset low,
the 20 flips before each case and fields that are not zero. The bench's monitors take these cases
unchanged. The run takes 2.8 us of simulated time at 889 ps, under 1 s through the simulator.

Running it
~~~~~~~~~~

From the repository root::

   eco/bench_check.sh -run overlapping_resets -rtl-patch eco/rtl.patch
   eco/bench_check.sh -run overlapping_resets -period 0.8 -rtl-patch eco/rtl.patch
   eco/bench_check.sh -run core_reset_flip -rtl-patch eco/rtl.patch
   eco/bench_check.sh -run overlapping_resets -rtl-patch eco/rtl.patch -work build/eco/src \
      -fault tests/faults/was_reset_kept_undone.patch

``tests/faults/was_reset_kept_undone.patch`` takes the fix's change in ``rtl/top/ahb_regs.sv`` out
again: it gives the fabric reset priority over CORE_RESET in setting CORE_WAS_RESET.

Results
~~~~~~~

=================================  ==================================================================
Run                                Result
=================================  ==================================================================
``rtl.patch``,                     PASS at 889 and 800 ps: STATUS reads 0x02 after the first three
``overlapping_resets``             cases and 0x00 after the control
``rtl.patch``,                     PASS at 889 ps. At 800 ps the sweep and the overlapping resets
``core_reset_flip``                pass, and the run fails on the counter read sweep's check given
                                   above
``rtl.patch`` and the fault        FAIL at 889 and 800 ps (``overlapping_resets``) and at 889 ps
                                   (``core_reset_flip``): STATUS reads 0x00 after each of the first
                                   three cases, CORE_WAS_RESET 0 where 1 is required
=================================  ==================================================================
