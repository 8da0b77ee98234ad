=================
Short core resets
=================

From release 1.5 the minimum low time of ``core_rst_n`` is two ``core_clk`` cycles of the grade.
After every core reset that the core sees, it comes back stopped with CORE_WAS_RESET set, however
short the reset. The flip port opens only on a RUN = 1 written after the fabric domain has seen the
reset, a CLEAR written before that never runs after the reset, and a pulse below the minimum is a
reset of both domains or of neither (interface, sections Control registers and Core reset). This
folder holds the RTL fix, the bench check for these rules and the script that runs it.

``rtl.patch``
   The RTL fix. Apply it with ``patch -p1`` to a copy of ``rtl/``.

``streamer_tb.patch``
   A patch to ``tb/streamer_tb.sv`` that adds the run ``short_reset``. Apply it with ``patch -p1``
   to a copy of ``tb/``.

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

``-period`` sets the core period in ns (default: the design's first clock, 0.889). ``-fault``
applies a fault patch after the fix. Its paths name files from the repository root, so they must
lie in the work folder, and it is applied inside that folder, since ``patch`` follows no symbolic
link in a path and ``build/`` may be one. ``-jobs`` runs that many simulations at once (default 1). The script prints the sweep's
summary, then each run's verdict with its errors and times, and exits with:

* 0 when every run passes;
* 1 when a run fails;
* 2 when the check cannot be run: a missing file, a patch that does not apply whole (no fuzz is
  allowed), a fault outside the work folder, a simulator crash or a log without a verdict.

Results
~~~~~~~

The sweep has 1,214 points and 56 pulses below the minimum, and it takes 118 us of simulated time
at 889 ps, about 1 s through the simulator. Inside ``core_reset_flip`` the run ends at 133 us,
within the bench's watchdog of 150 us. The figures below are for the fifth version of
``eco/rtl.patch`` at 889 ps; the sweep was not run again at 800 ps with it.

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
