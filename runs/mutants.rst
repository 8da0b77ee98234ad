Mutant survivors
================

Sign-off draws mutants of the RTL and judges them by the bench runs of ``designs/*.json``.
Five survivors of the first two draws had no test. A third draw (``--seed 3``) was then run at
each level, before and after the bench changes below. Each figure comes from
``signoff run CONFIG --only mutants`` with the seed named.

Bench changes
-------------

- The rates run writes INIT four times while flips go back to back and checks the mode of each
  flip from the edge at which the core sees the write (interface, section Where requests meet).
- The core reset run checks that the waiting header goes in at edge 8 or 9 after
  ``core_rst_n`` rises (interface, table Core reset at the pins).
- Every AHB transfer checks that a counter write takes no wait state. The interface names only
  the counter read as a transfer that waits, and the bench reads that as a rule.

They caught three more of the top's seed-3 mutants (48 of 50 caught, from 45) and one more of
the slice's (47, from 46).

.. table:: Survivors and their status

   ==========  ====  ======================================================  ============================================
   Draw        No.   Place and change                                        Status
   ==========  ====  ======================================================  ============================================
   slice, 1    94    ``slice.sv:96``, root gate enable stuck at 1            No port shows it. The idle-ratio check fails
                                                                             on the routed slice with only the root gate
                                                                             tied open: 37.19% against the 15% limit on
                                                                             layout run 9 (own case ``idle_ratio_root``)
   slice, 3    104   ``command_valid`` stuck at 1 in the root gate enable    The same effect as slice 94, and the same
                                                                             case catches it
   slice, 3    7     ``out_tag`` resets to 1                                 Proved to change ``out_tag`` only while
                                                                             ``out_valid`` is 0 (``make tag-proofs``)
   slice, 3    106   ``out_tag`` loads on every edge                         Proved as 7
   top, 1      111   ``flip_port.sv:53``, slot timer resets to 4             Open. A port sees it only if RUN or CLEAR
                                                                             reaches the core within a cycle of the reset
                                                                             release, which the specified clocks and
                                                                             reset length do not allow; no proof, since a
                                                                             free-input proof finds a difference
   top, 2      11    ``output_stage.sv:22``, slice 3 ``out_valid`` reset     Open. The top reads ``out_valid`` of slice 0
                     inverted                                                only; two equivalence runs on the whole top
                                                                             ended undecided
   top, 3      12    slice 1 ``out_valid`` stuck at 0                        Open, the same class as 11
   top, 2      94    ``ahb_regs.sv:136``, counter snapshot loads when        Open, and a design weakness: see below
                     ``!count_ready``
   top, 2      101   ``load_port.sv:143``, bit 26 of the load word counter   Open. The bit needs 2^26 beats, about 60 ms
                                                                             of simulated time, and the specification
                                                                             gives no way to preset LOAD_COUNT
   top, 3      14    pointer ``read_valid`` stuck at 1                       Open. Only the pointer memory's idle reads and
                                                                             a clear's start address change, and a clear
                                                                             ignores both; not proved
   ==========  ====  ======================================================  ============================================

Design weakness behind top mutant 94
------------------------------------

The interface (section Core reset, table Core reset alone, row During a counter read) says that
a counter read that ends with OKAY returns the snapshot, which has no reset and stays intact.
When a core reset lands during the core's acknowledge of a counter read, the RTL can return 0
with OKAY: a probe outside the committed bench swept 48 reset offsets across that window, and
the RTL did so in 10. The probe is not yet a test of the project. The snapshot is
taken again while the core is in reset and the request is still high. The mutant returns the
intact value in 4 of those 10. A check that follows the interface therefore fails on the RTL,
so the bench still accepts either value. The RTL is frozen and has not been changed; the case
is open.

Draws on layout run 10
----------------------

The same five draws were run again on the RTL of release 1.1, whose only change is the lockstep
assertion of the top (``signoff run CONFIG --only mutants --seed N`` with its own ``--out``, and
the default draw inside each level's sign-off). The draw follows each expression's text, so the
numbers below are those of the new draws.

.. table:: Survivors of the draws on layout run 10

   ==========  ====  ======================================================  ============================================
   Draw        No.   Place and change                                        Status
   ==========  ====  ======================================================  ============================================
   slice, 1    94    ``slice.sv:96``, ``reset | command_valid`` stuck at 1   Caught by the own case ``idle_ratio_root``,
                     in the root gate enable                                 as before
   slice, 3    7     ``out_tag`` resets to 1                                 Proved as before (``make tag-proofs``)
   slice, 3    104   ``command_valid`` stuck at 1 in the root gate enable    Caught by ``idle_ratio_root``, as before
   slice, 3    106   ``out_tag`` loads on every edge                         Proved as before
   top, 1      111   ``flip_port.sv:53``, slot timer resets to 4             Open, as before
   top, 2      11    slice 3 ``out_valid`` reset inverted                    Caught by the own check ``make lockstep``:
                                                                             the lockstep assertion fires in the bench's
                                                                             power-up run. Sign-off's mutant runs read
                                                                             the RTL without assertions, so they cannot
                                                                             see it
   top, 2      94    ``ahb_regs.sv:136``, counter data loads when            Open. With the ECO's patched bench and RTL
                     ``!count_ready``                                        every run passes with it too (runs/eco.rst)
   top, 2      101   ``load_port.sv:143``, bit 26 of the load word counter   Caught by the own check ``make count-wrap``,
                                                                             which presets the counter from its own
                                                                             testbench; sign-off's bench may not reach
                                                                             inside the design
   top, 3      12    slice 1 ``out_valid`` stuck at 0                        Caught by ``make lockstep``, as 11
   top, 3      14    pointer ``read_valid`` stuck at 1                       Caught by the own check ``make pointer-idle``
                                                                             (added after release 1.2's commit; in CI):
                                                                             the pointer memories are enabled on idle
                                                                             cycles, which shows in power only
   ==========  ====  ======================================================  ============================================

Every draw passes sign-off's bars. Two survivors of the top have no test that catches them:
111, for the reason given above, and 94, whose counter data loads while no read is
completing. With the snapshot held stable from its capture to the read, as the ECO makes it,
loading it early returns the same value, so no specified property tells it from the design.

Top survivor 14 and the own check pointer-idle
----------------------------------------------

With the pointer table's ``read_valid`` stuck at 1, both pointer memories are read on every
cycle that has no table write, and the start addresses load the rows read; the slices take the
start addresses only with a flip's command, and a clear ignores them, so no port shows the
change within the bench. What changes is the memories' read power while the core is idle, which
the idle ratio does not count (it counts standard cells). ``tests/pointer_idle/run.sh`` inserts a
monitor (``tests/pointer_idle/monitor.sv``) into a copy of the bench: it fails whenever either
pointer memory is enabled on a clock edge with no table write and no read of a flip's row, taking
the access from the top's command and write signals ahead of the table's ports. It ran on the RTL
and on a copy with sign-off's mutant (``tests/cases/pointer_idle/read_valid_stuck_high.sed``), in
the bench's ``power_up`` and ``clear`` runs: the RTL passes with no such enable, and the mutant
fails both runs (log lines below, from ``make ci-rtl-checks`` in the work tree). The check reads
the design's inside from the bench, as ``make count-wrap`` and ``make lockstep`` do, so sign-off's
own mutant runs cannot use it; it runs in CI (``make test``, step rtl-checks) and as
``make pointer-idle``, and not in ``make signoff``, whose own checks stay as release 1.2's run made
them.

.. code-block:: text

   pointer_idle: mutant, .read_valid    (1'b1),
   pointer_idle: rtl power_up, pass
   pointer_idle:   pointer_idle: 0 enables with no access
   pointer_idle: mutant power_up, caught
   pointer_idle: rtl clear, pass
   pointer_idle: mutant clear, caught
   pointer_idle: PASS, the RTL keeps the pointer memories idle without an access, and the mutant is caught


Draws on the folded RTL, release 1.3
------------------------------------

The counter-read fix changed ``rtl/top/fabric_core_bridge.sv`` and the locked bench, so the
top's draws were run again on layout run 13's sources: the default draw inside its sign-off and
``signoff run signoff/streamer.toml --only mutants --seed N`` for seeds 2 and 3. The slice's RTL
did not change; its default draw ran inside its sign-off.

.. table:: Draws of release 1.3

   ==============  ==============  ==============  ============================================
   Draw            All modules     Control logic   Survivors
   ==============  ==============  ==============  ============================================
   slice, default  30 of 30        19 of 20        94 (root gate enable), as before
   top, default    30 of 30        19 of 20        111 (slot timer reset value); 98 proved
                                                   equivalent, 100 set aside by rule
   top, seed 2     29 of 30        18 of 20        11 (slice 3 ``out_valid`` reset), 94 (counter
                                                   data loads without a read), 101 (bit 26 of
                                                   LOAD_COUNT)
   top, seed 3     28 of 30        20 of 20        12 (slice 1 ``out_valid`` stuck at 0), 14
                                                   (pointer ``read_valid`` stuck at 1); 13 and
                                                   16 set aside by rule, 95 proved equivalent
   ==============  ==============  ==============  ============================================

Survivors 11 and 12 are caught by the own check ``make lockstep``, 101 by ``make count-wrap`` and
14 by ``make pointer-idle``, and 111 and 94 stay without a test, as in release 1.2.
