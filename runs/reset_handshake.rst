Core reset handshake proof
==========================

Release 1.5 lowers the minimum low time of ``core_rst_n`` to two ``core_clk`` cycles and requires
the core to come back stopped with CORE_WAS_RESET set after every reset that it sees. RUN and
CLEAR may reach the core only when the fabric took them after it had seen that reset. The fix in
``eco/rtl.patch`` adds a four-phase handshake. The core lowers ``reset_request_n`` for each
reset, the fabric sees it through its CORE_RESET synchronizer and answers with ``reset_seen`` and
``reset_ack`` a cycle later, and the core takes no RUN or CLEAR while ``reset_waiting`` is set.
The fabric's view and answer have no reset. ``make reset-handshake-proof`` checks the requirement
on a copy of the RTL with the patch applied, and passes on the patch as committed (section
Results).

Running the proof
-----------------

``tests/formal/reset_handshake_proof.sh RTL WORK`` copies the RTL folder to ``WORK/rtl``, applies
each ``-patch`` with ``patch -p1`` and a ``-fault`` sed script to every file of the copy, and runs
the tasks under ``sby`` with three processes, within ``RESET_HANDSHAKE_PROOF_LIMIT_S`` (2,400 s by
default). The harness (``tests/formal/reset_handshake.sv``) holds the reset synchronizer, core
control, flip port, crossings and AHB registers, with the clock model of the slot timer proof.

.. table:: Options of the proof script

   ========================  =====================================================  ==========
   Option                    Effect                                                 Default
   ========================  =====================================================  ==========
   ``-reset-steps N``        Minimum low time of ``core_rst_n`` in steps            8
   ``-power-up-steps N``     Steps for which both resets are held low at power-up   128
   ``-fabric-reset-once``    ``fabric_rst_n`` is released once after power-up and   off
                             never asserted again
   ``-prove-only``           Runs the proof without the two reach tasks             off
   ========================  =====================================================  ==========

The make target passes only if the proof passes and both reach tasks find their trace. With
``-fabric-reset-once`` the environment is narrower than the specification, and you should use it
only to separate a fault from the fabric reset case.

Environment
-----------

.. table:: Environment of the proof

   ==================================  =====================================================
   Assumption                          In the proof
   ==================================  =====================================================
   Core period 800 or 889 ps           4 steps, any phase
   Fabric clock 2.0 ns, asynchronous   Rising edges 8 to 10 steps apart
   ``core_rst_n`` low time             At least 8 steps (two core periods)
   Power-up                            Both resets low for the first 128 steps at least
                                       (16 fabric cycles at most), every flop at any value
   ``fabric_rst_n``                    Free after power-up (synchronous in the RTL, so it
                                       acts at the fabric edges that sample it low)
   Synchronizer first stages           Each bit of every ``sync_2ff`` may keep its old value
                                       for one edge after its input changes
   ==================================  =====================================================

The late first stage is modelled in ``tests/formal/sync_2ff_late.sv``, which takes the place of
the RTL's synchronizer. A free choice per instance, bit and edge holds a changed bit for one edge,
and never twice in a row. The fabric's view of ``reset_request_n`` is the RTL's ``sync_2ff``
``u_core_reset_sync``, so it has a late stage too.

``tests/formal/clock_enables.tcl`` clocks every flop of both domains from the global clock, with
the step before its clock rises as the enable. This gives the behaviour of the multiclock flow
with half the state. The multiclock flow took ``gclk`` as a free clock input, so it needed two
solver steps for each step of the clock model, and the step numbers of earlier runs of this proof
are about twice those below.

The power-up must flush the view and the answer, which have no reset. From random start values
the fabric can hold a stale answer in ``reset_seen`` and ``reset_ack`` that reaches the core
after it has raised its first request. With 16 and 32 steps the proof fails at steps 46 and 62:
the core takes the stale answer, and a RUN that the fabric registered before it saw the reset
reaches the core's synchronizer after the answer, so the core arms on the RUN's old low and then
sees the RUN. With 64, 96 and 128 steps it passes. The interface therefore asks for both resets
low together for at least 16 ``fabric_clk`` cycles at power-up, which is at least 128 steps.
Both resets are free after power-up, so the 128 steps are a lower bound and cover any longer
power-up.

A monitor on the global clock samples where the domains' flops sample. A core reset begins at the
first core edge that samples the synchronized reset low while the core is out of reset, and that
edge clears every flag. The flags are also held clear during power-up, because the fabric's view
of the core starts at any value there. The fabric has seen the reset once a fabric edge reads
CORE_IN_RESET at 1. CORE_WAS_RESET counts as read at 1 once a fabric edge out of fabric reset
reads it at 1. It also counts as read once a fabric reset ends, if the fabric had seen the request
before that reset and did not see it at any edge of the reset, because only such a fabric reset
returns the flag to 0 (interface, section Fabric reset). A fabric reset during which the fabric
saw the request is no read. A RUN or CLEAR is taken when the fabric registers a CTRL write with RUN = 1
(or CLEAR = 1) out of fabric reset, while CORE_IN_RESET reads 0 and after it has seen the reset.

.. table:: Properties, checked after the first reset

   ===============================  ===========================================================
   Property                         Meaning
   ===============================  ===========================================================
   ``flip_open_after_run``          The flip port opens only after a RUN taken since the reset
   ``flip_accept_after_run``        A flip is accepted only after such a RUN
   ``clear_issue_after_clear``      A clear is issued only after a CLEAR taken since the reset
   ``flip_open_after_was_reset``    The flip port opens only after the fabric has read
                                    CORE_WAS_RESET at 1 since the reset
   ===============================  ===========================================================

The tasks ``reach_flip`` and ``reach_clear`` assume these properties and must reach a flip and a
clear after a reset, so the assumptions are not vacuous.

Results
-------

The sixth version of the patch (MD5 ``9e6a355372f45ec4bc5b347ae866690c``) keeps CORE_WAS_RESET through a fabric reset
during which CORE_RESET was 1. In the fifth version the fabric reset had priority over the set
from CORE_RESET, and the request and answer of a short core reset could pass entirely while
``fabric_rst_n`` was low, so that CORE_WAS_RESET read 0 after it. The monitor hid this, because
it counted every fabric edge inside a fabric reset as a read of the flag at 1. With the clause
narrowed as in section Environment, the fifth version fails and the sixth proves. The runs were
made with a sign-off run and simulator builds beside them on the machine.

.. table:: Results of the sixth version (128-step power-up, fabric resets at any time)

   ==============================================  =============================================  ======
   Run                                             Result                                         Time
   ==============================================  =============================================  ======
   Sixth version, ``reset_handshake_proof.sh``     Proved (PDR); flip reached at step 182, clear  2194 s
   (the make target)                               at step 186, three tasks in parallel
   Fifth version, ``-prove-only``                  Assert failed, ``flip_open_after_was_reset``,  1221 s
                                                   step 186
   Sixth version, ``keep_was_reset`` held at 0     Assert failed, ``flip_open_after_was_reset``,  1558 s
   (own case, ``-prove-only``)                     step 198
   ==============================================  =============================================  ======

The proof task alone took 572 s, the flip's reach 959 s and the clear's 2,193 s, within the limit
of 2,400 s. The clear's trace came at step 186, against step 280 for the fifth version.

Results of the fifth version
----------------------------

The fifth version of the patch (MD5 ``833fa7102d685db09fc2618fc15c096e``) answers the fourth
version's failure (section The fabric reset failure). The fabric's view of the request is the
CORE_RESET synchronizer again, and neither it nor ``reset_seen`` has a reset. The answer is then a
delayed copy of the request, which a fabric reset can neither make nor repeat, and the core's
rule that a request is raised only while the answer is low pairs each answer with its request.
The runs below were made on the machine with other work beside them, so their times are long.

.. table:: Results of the fifth version

   ==============================================  =============================================  ======
   Run                                             Result                                         Time
   ==============================================  =============================================  ======
   16-step power-up, earlier monitor               Assert failed, ``flip_open_after_run``,        1 s
                                                   step 46, stale answer from start values
   32-step power-up, earlier monitor               Assert failed, ``flip_open_after_run``,        19 s
                                                   step 62, the same cause
   48 and 80-step power-up, earlier monitor        Assert failed, ``flip_open_after_was_reset``   --
                                                   alone, a core reset seen only during a
                                                   fabric reset (monitor, see Environment)
   64-step power-up                                Proved (PDR)                                   655 s
   96-step power-up                                Proved (PDR)                                   447 s
   128-step power-up                               Proved (PDR)                                   420 s
   128 steps, ``core_rst_n`` pulses of one step    Proved (PDR): a pulse of any length is taken   --
   (``-reset-steps 1``)                            by both domains or by neither
   ``make reset-handshake-proof`` (128 steps)      Proved, flip reached at step 182, clear at     975 s
                                                   step 280, three tasks in parallel
   Released RTL (own case, 128 steps)              Assert failed, ``flip_accept_after_run``,      --
                                                   step 202
   Patch, answer ignored, ``-fabric-reset-once``   Assert failed, ``flip_open_after_run``         --
   (own case, 128 steps)
   ==============================================  =============================================  ======

Results of the fourth version
-----------------------------

All runs below use the patch with MD5 ``88e88d3d3e33b54e540f2e885578ac3f``. Times are for the
solver runs, each on one core. The make target took 79 s in all, with its three tasks in parallel.
The first and second runs with a 40-step power-up differ only in the order of the harness edits,
and PDR returned a different trace for each.

.. table:: Results

   ==============================================  =============================================  ======
   Run                                             Result                                         Time
   ==============================================  =============================================  ======
   Previous harness (multiclock, 32-step           No verdict, PDR past frame 150, stopped        512 s
   power-up, fabric reset during power-up only)
   Previous harness, reach tasks                   No trace by frame 107, stopped                 192 s
   Patch, fabric reset free (make target)          Assert failed, ``flip_open_after_run`` and     45 s
                                                   ``flip_accept_after_run``, step 109
   The same, reach tasks                           Flip reached at step 106, clear at step 98     78 s
   The same, 40-step power-up, first run           Assert failed, ``clear_issue_after_clear``,    51 s
                                                   step 132 (trace below)
   The same, 40-step power-up, second run          Assert failed, ``clear_issue_after_clear``,    122 s
                                                   step 190
   The same, 40-step power-up, no late             Assert failed, ``clear_issue_after_clear``,    57 s
   synchronizer stage                              step 210
   Patch, ``-fabric-reset-once``, 16 steps         Proved (PDR)                                   145 s
   Patch, ``-fabric-reset-once``, 12 steps         Proved (PDR)                                   307 s
   Patch, ``-fabric-reset-once``, 8 steps          Assert failed, step 38, start values           1 s
   Released RTL (own case)                         Assert failed, ``flip_accept_after_run``,      2 s
                                                   step 46
   Patch, answer ignored, ``-fabric-reset-once``   Assert failed, ``flip_accept_after_run``,      7 s
   (own case)                                      step 46
   ==============================================  =============================================  ======

The patch therefore holds while ``fabric_rst_n`` stays high after power-up, and fails once a fabric
reset can fall during a handshake. One fabric reset of one fabric cycle is enough, and the failure
needs no late synchronizer stage.

The fabric reset failure
------------------------

A fabric reset lets the fabric answer one request twice. At the reset edge ``reset_seen`` is
cleared, but ``reset_ack``, which has no reset, takes the old ``reset_seen`` and gives a first
answer one fabric cycle long. After the reset the fabric reads the request again, because the core
has not dropped it yet, and answers it a second time. The core takes the first answer, drops the
request and sees the answer fall, so it raises the request of its next reset at once. The second
answer then arrives and is taken for that new request, before the fabric has seen the new reset.
The trace of the 40-step run shows this in full (steps of a quarter core period).

.. table:: Trace of ``clear_issue_after_clear`` at step 132

   ======  =================================================================================
   Step    Event
   ======  =================================================================================
   0-40    Power-up. The core raises ``reset_request`` at step 8.
   41-57   The fabric leaves reset, sees the request (CORE_IN_RESET from 50) and sets
           ``reset_seen`` at 58.
   67      ``fabric_rst_n`` is low at this fabric edge only. The view and ``reset_seen`` are
           cleared, ``reset_ack`` takes 1 and holds it to 75.
   71, 79  ``u_reset_ack_sync`` is late on the rise and on the fall of that pulse, so
           ``reset_ack_synced`` is high from 80 to 87.
   75-93   The fabric samples the request again (still high), reads CORE_IN_RESET at 1 from 84
           and sets ``reset_seen`` at 94.
   84-87   The core leaves reset. At 87 it takes the pulse as its answer, clears
           ``reset_waiting`` and drops ``reset_request``, and ``reset_ack_synced`` falls at 88.
   95-103  ``core_rst_n`` is low for 8 steps. The core reset begins at 103.
   101     The fabric answers the old request a second time (``reset_ack`` from 102).
   107     ``reset_ack_synced`` is low, so the core raises a new request. The second answer
           reaches ``reset_ack_synced`` at 108.
   110     The data phase of a CTRL write with CLEAR = 1 ends while CORE_IN_RESET reads 0. The
           fabric has not seen the new reset, so the CLEAR is not taken. ``clear_waiting``
           rises at 111 and ``clear_req`` at 121.
   120     The fabric sees the new request (CORE_IN_RESET from 121), and ``reset_ack`` falls.
   123     ``u_clear_request_sync`` is late on the rising request.
   124-127 The core leaves reset and takes the second answer, still in its synchronizer, for
           the new request, and ``reset_waiting`` falls at 128.
   131     ``clear_blocked`` is released, since ``clear_req_synced`` is still 0.
   132     ``clear_req_synced`` rises with the stale request and a clear is issued.
   ======  =================================================================================

The other traces contain fabric resets in the same way. In the run without a late stage, one
fabric reset at step 93 is enough. After the core reset that begins at step 177, the core takes an
answer that the fabric derived from its view of the previous request, and a stale CLEAR is issued
at step 210. The fault is in the design, not in the harness, because every event is
allowed by release 1.5, and the trace keeps the specified reset lengths. A fix must keep a fabric
reset from producing an answer of its own, and from answering a request twice, for example with
a reset on ``reset_ack`` and an answer that the core can match to its current request.

What is not checked
-------------------

The proof covers the bridge, the core control, the flip port and the AHB registers with every
``sync_2ff`` given a late first stage, the fabric's view of the request included. The reset
synchronizer of ``core_rst_n`` is the RTL's and has no late stage. Metastability is modelled as a
late capture alone, and a late capture is allowed at any edge after a change, which is more than
a real flop does. A power-up of 32 steps fails and one of 64 steps proves with the fifth
version's monitor; 48 steps was not run with it, and the sixth version with the narrowed monitor
was run with 128 steps alone. The power-up clause of the interface is therefore needed, with margin. The slices, the load port and the counter values are outside the harness, and the
bench covers them (``eco/bench_check.sh``). The harness holds ``scan_mode`` at 0; a copy with the
stretch bypassed proved the same properties in the design review (R33). The counter read has no
property: one written in the review ran 18 minutes without a verdict. The CLEAR property asks
that a CLEAR was taken after the fabric saw the reset, not that each issue has a CLEAR of its own.
Pulses below the minimum are proved only with ``-reset-steps 1``, which the make target does not
run. In the review's run on a loaded machine the clear reach task had no verdict within the
earlier limit of 1,200 s, which is why the limit is now 2,400 s.
