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
   slice, 1    94    ``slice.sv:96``, root gate enable stuck at 1            Caught by the own check ``make
                                                                             root-gate-idle``: the slices' root clocks
                                                                             pulse on idle edges in the bench's
                                                                             ``power_up`` and ``workload`` runs (section
                                                                             below). The idle-ratio check also fails on
                                                                             the routed slice with the root gate tied
                                                                             open (own case ``idle_ratio_root``)
   slice, 3    104   ``command_valid`` stuck at 1 in the root gate enable    Caught by ``make root-gate-idle``, as 94
   slice, 3    7     ``out_tag`` resets to 1                                 Proved to change ``out_tag`` only while
                                                                             ``out_valid`` is 0 (``make tag-proofs``)
   slice, 3    106   ``out_tag`` loads on every edge                         Proved as 7
   top, 1      111   ``flip_port.sv:53``, slot timer resets to 4             Equivalent: proved invisible at the flip
                                                                             port's outputs with the specified clocks and
                                                                             core reset length (``make
                                                                             slot-timer-proof``, section below). With a
                                                                             core reset shorter than specified the proof
                                                                             fails, as the free-input proof did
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
                     in the root gate enable                                 as before, and since by ``make
                                                                             root-gate-idle``
   slice, 3    7     ``out_tag`` resets to 1                                 Proved as before (``make tag-proofs``)
   slice, 3    104   ``command_valid`` stuck at 1 in the root gate enable    Caught by ``idle_ratio_root``, as before
   slice, 3    106   ``out_tag`` loads on every edge                         Proved as before
   top, 1      111   ``flip_port.sv:53``, slot timer resets to 4             Open then; since proved equivalent
                                                                             (``make slot-timer-proof``)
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
14 by ``make pointer-idle``, and 111 and 94 stay without a test, as in release 1.2. Both were
settled after release 1.3, on the same RTL and bench: slice 94 is caught by
``make root-gate-idle``, and top 111 is proved equivalent by ``make slot-timer-proof`` (sections
below). Sign-off's own mutant runs still count both as survivors, because neither check is one of
its bench runs.


Slice survivor 94 and the own check root-gate-idle
--------------------------------------------------

With the root gate's enable stuck at 1, the pipeline, output and bank-reader registers of every
slice are clocked on every edge. No port shows it, since those registers hold their values
without a command, and only the idle power rises. ``tests/root_gate_idle/run.sh`` now catches it
in simulation of the RTL itself, where ``idle_ratio_root`` only tied the gate of the routed
netlist open. The runner inserts one monitor (``tests/root_gate_idle/monitor.sv``) for each slice
into a copy of the bench. The monitor counts the edges since the last ``cmd_valid``,
``wr_valid`` or low ``core_rst_n`` at the slice's pins, and fails on any rising edge of the slice's
gated root clock more than 16 edges after that. The bound comes from the pipeline: a command
sampled at edge E leaves its last group after edge E+5+GROUPS-1 (interface, section Slice), and
``out_valid`` and ``busy`` clear on the next two edges, which gives GROUPS+7 = 15 edges, and one
edge of margin is added. Each slice must also see at least 40 idle edges, so that a run without an
idle stretch cannot pass.

The check ran on the RTL and on copies with sign-off's mutants 94
(``tests/cases/root_gate_idle/root_gate_open.sed``) and 104
(``tests/cases/root_gate_idle/command_valid_stuck_high.sed``), in the bench's ``power_up`` and
``workload`` runs, whose workload ends in the 2,000-cycle idle window of the idle-power target.
The RTL passes, with its last root clock pulse 13 edges after a command. Both mutants fail both
runs. The six simulations take about 3 s together (``make root-gate-idle``, in the work tree). The
check runs in CI (``make test``, step rtl-checks) and as ``make root-gate-idle``, and not in
``make signoff``. It was also seen to fail when the simulator cannot run (every run "none") and
when a run times out.

.. code-block:: text

   root_gate_idle: mutant root_gate_open, .enable      (1'b1),
   root_gate_idle: mutant command_valid_stuck_high, .enable      (reset | 1'b1 | write_valid | busy),
   root_gate_idle: rtl power_up, pass in 0 s
   root_gate_idle:   root_gate_idle: slice 0, 1121 idle edges, 0 root clock pulses on them, last pulse 13 quiet edges after activity
   root_gate_idle: root_gate_open power_up, caught in 0 s
   root_gate_idle:   root_gate_idle: slice 0, 1121 idle edges, 1121 root clock pulses on them, last pulse 895 quiet edges after activity
   root_gate_idle: command_valid_stuck_high power_up, caught in 0 s
   root_gate_idle: rtl workload, pass in 1 s
   root_gate_idle:   root_gate_idle: slice 0, 10128 idle edges, 0 root clock pulses on them, last pulse 13 quiet edges after activity
   root_gate_idle: root_gate_open workload, caught in 0 s
   root_gate_idle:   root_gate_idle: slice 0, 10128 idle edges, 10128 root clock pulses on them, last pulse 7492 quiet edges after activity
   root_gate_idle: command_valid_stuck_high workload, caught in 1 s
   root_gate_idle: PASS, the RTL keeps each slice's root clock stopped while idle, and both mutants are caught


Top survivor 111, proved equivalent
-----------------------------------

The mutant resets the flip port's slot timer to 4 instead of 0. After the internal core reset
releases, its ``slot_free`` then stays low and ``ready_state`` cannot rise for the first four
edges. A port could see that only if RUN or a CLEAR reached the core in that window. A proof with
free inputs found a difference, because it could raise RUN at any edge. The new proof
(``tests/formal/slot_timer_proof.sh``, run as ``make slot-timer-proof``) keeps the parts that
decide when RUN and CLEAR reach the core and models the two clocks and the core reset. It pairs
the RTL's flip port with a copy that has the mutant (``tests/formal/slot_variants``), both driven
by the same inputs, inside the RTL's reset synchronizer, core control, crossings and AHB
registers (``tests/formal/slot_timer_pair.sv``). The rest of the top (the load port, pointer
table, slices and field merge) is left out, and its signals into these modules are free inputs,
which allows more than the top can do. The AHB inputs, ``flip_valid``, ``flip_index``,
``flip_dir`` and ``fabric_rst_n`` are free too. From the first edge at which the synchronized
core reset is low, the proof requires every output of the pair that the top uses to be equal:
``flip_ready``, the accept, ``ready_state``, and the command's valid, clear, row, direction and
mode. ``slot_free`` must be equal whenever a CLEAR is pending, because it reaches only the clear's
issue, behind the pending request. Before that first reset both ports are taken to behave alike,
since they are the same logic in the same state until the reset acts.

.. table:: Environment of the proof

   ======================================  =====================================================  ==========================================
   Assumption                              In the proof                                           Source
   ======================================  =====================================================  ==========================================
   Core clock period 0.889 ns              4 solver steps of 0.222 ns each, from any phase        Specification, section Clocks and modes
   Fabric clock 2.0 ns, asynchronous       Rising edges 8 to 10 steps apart (1.78 to 2.22 ns),    Specification, section Clocks and modes
                                           at any phase against the core clock
   ``core_rst_n`` low for at least three   Low for at least 24 steps (5.33 ns), which is less     Interface, section Core reset; integration
   ``fabric_clk`` cycles (6 ns)            than the 6 ns required                                 notes, section Clocks and resets
   ``scan_mode`` and ``scan_en`` at 0      Tied to 0                                              Specification, section Clocks and modes
   in ``func``
   Reset at power-up                       The proof starts with ``core_rst_n`` low               None: the documents do not state it. The
                                                                                                  bench's start-up does so, and the
                                                                                                  comparison starts at the first reset
   ======================================  =====================================================  ==========================================

Flops sample the other domain's signals without delay, and the proof has no model of a
metastable flop. A capture one edge earlier or later is covered only as far as the free phase of
the fabric edges moves an edge against the data.
The proof is an unbounded one (PDR), so it holds for traces of any length. Two more tasks of the
same run turn a cover into an assertion that must fail, and both did, with a trace: a flip is
accepted after a reset and a clear is issued after a reset, both at step 155 in the run below
(the trace's length differs from run to run). The environment therefore does not exclude the
behaviour the proof is about.

.. code-block:: text

   slot timer proof: slot_timer_reset_four, work folder build/own/formal/slot_timer_reset_four
   slot timer proof:   slot_timer  <= 3'd4;
   slot timer proof: solver runs done in 183 s, exit 2
   slot timer proof:   2:20:02 [slot_timer_pair_prove] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:25 (85)
   slot timer proof:   2:20:02 [slot_timer_pair_prove] summary: engine_0 (abc pdr) returned PASS
   slot timer proof: prove, proved
   slot timer proof:   2:21:39 [slot_timer_pair_reach_flip] summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:02 (182)
   slot timer proof:   2:21:39 [slot_timer_pair_reach_flip] summary: engine_0 (abc pdr) returned FAIL
   slot timer proof:   2:21:39 [slot_timer_pair_reach_flip] summary:   failed assertion slot_timer_pair._witness_.check_523 at slot_timer_pair.sv:277.5-277.41 step 155
   slot timer proof: reach_flip, reached
   slot timer proof:   2:21:05 [slot_timer_pair_reach_clear] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:28 (148)
   slot timer proof:   2:21:05 [slot_timer_pair_reach_clear] summary: engine_0 (abc pdr) returned FAIL
   slot timer proof:   2:21:05 [slot_timer_pair_reach_clear] summary:   failed assertion slot_timer_pair._witness_.check_523 at slot_timer_pair.sv:281.5-281.41 step 155
   slot timer proof: reach_clear, reached
   slot timer proof: PASS, slot_timer_reset_four cannot be seen at the flip port's outputs with the specified clocks and reset

The three tasks run as three processes and took 108 to 183 s of wall time in three runs. Other
inputs were each run once with ``-prove-only``. The proof fails on the visible variant and on
mutant 111 with too short a core reset:

.. table:: Runs of the proof on other inputs

   =====================================================  =======================  ==========================
   Input                                                  Result                   Kept as
   =====================================================  =======================  ==========================
   Slot timer reloaded one cycle short after a flip       Assert failed, step 203  Own case
   (``tests/cases/formal/slot_timer_reload_short.sed``)                            ``slot_timer_proof``
   Mutant 111, ``core_rst_n`` low for 1 step (0.22 ns)    Assert failed, step 55   Own case
                                                                                   ``slot_timer_short_reset``
   Mutant 111, ``core_rst_n`` low for 8 steps (1.78 ns)   Assert failed, step 83   Not kept
   Mutant 111, ``core_rst_n`` low for 16 steps (3.56 ns)  Proved                   Not kept
   Slot timer reset to 7 instead of 4                     Proved                   Not kept
   =====================================================  =======================  ==========================

The failing trace with the short reset shows a weakness of the RTL itself, and not only of the
mutant. When ``core_rst_n`` is too short for the fabric domain to see it before the core's reset
ends, a RUN written at that time crosses to the core after its reset has released. The core has
by then seen RUN at 0, so it takes the new RUN, and the RTL's flip port opens. The interface
(section Core reset) says that the core always comes back stopped, and it excludes this case by
the minimum reset length. A reset of at least 16 steps (3.56 ns) already passes, against the
6 ns required. The own case ``slot_timer_short_reset`` keeps the failure, and the proof also fails
when ``sby`` is missing, when it times out (``SLOT_TIMER_PROOF_LIMIT_S``, 1,200 s by default) and
when a task ends without a verdict line.


Counter read cut by a core reset and the own check count-read-reset
-------------------------------------------------------------------

A counter read that CORE_RESET cuts in its wait states must end with the two-cycle ERROR, and the
fabric domain must then serve IDLE transfers, CTRL and STATUS as usual while CORE_RESET reads 1
(interface, sections Control registers and Core reset). With ``count_wait`` kept at 1 on that path
(``ahb_regs.sv:83``, ``tests/cases/count_read_reset/count_wait_kept.sed``), the fabric domain
answers every cycle with HRESP = 1 and HREADYOUT = 1 from the second ERROR cycle until after
CORE_RESET falls, so transfers in that time are dropped with a one-cycle ERROR. All twelve runs of
the bench pass with the fault in, in the simulator at 889 ps. Its ``core_reset_flip`` run cuts
15 FLIP_COUNT and 16 LOAD_COUNT reads, but it starts no transfer while the fault answers ERROR.

``tests/count_read_reset_tb.sv`` is a bench of its own, written from the interface. For each of
120 points it loads a few beats and flips, issues a read of one counter and pulls ``core_rst_n``
low 0 to 4 fabric edges, then 0 to 2 core edges, then 0.1 to 0.85 of a core cycle after the
address phase, with the address phase on each of the four phases of a fabric edge against
``core_clk``. Between transfers the master keeps HSEL at 1 with IDLE transfers. It checks:

- a monitor at every ``fabric_clk`` edge: an ERROR has exactly its two cycles, and an IDLE
  transfer gets OKAY with no wait state,
- the swept read ends with OKAY and the count from before the reset (or 0), or with ERROR after
  at least one wait state,
- while CORE_RESET reads 1: STATUS reads with OKAY, no wait state and CORE_RESET = 1, INIT is
  written and read back, and three counter accesses get the two-cycle ERROR,
- once CORE_RESET reads 0: both counters read 0, CORE_WAS_RESET reads 1 and CTRL keeps INIT,
- at least one read of each counter is cut in its wait states and at least one ends with OKAY.

``tests/count_read_reset/run.sh`` runs it on a copy of the RTL, on a copy with ``eco/rtl.patch``
applied, and on both with the fault, and checks that the sed changes that one line alone (line 83,
and line 84 after the patch). It runs in CI (``make test``, step rtl-checks) and as
``make count-read-reset``, and not in ``make signoff``. The lines below are from
``make count-read-reset`` on the commit that adds it. The four simulations take about 1 s.

.. code-block:: text

   count_read_reset: rtl pass in 0.4 s (expected pass), log build/own/count_read_reset/rtl.log
   count_read_reset:   120 sweep points, 40 reads cut in their wait states (20 FLIP_COUNT, 20 LOAD_COUNT), 80 ended with OKAY
   count_read_reset: fault fail in 0.1 s (expected fail), log build/own/count_read_reset/fault.log
   count_read_reset:   ERROR 383.370 ns: bus: second ERROR cycle after hresp 1, hreadyout 1
   count_read_reset:   ERROR 383.370 ns: bus: IDLE transfer answered with hresp 1, hreadyout 1
   count_read_reset: fixed pass in 0.2 s (expected pass), log build/own/count_read_reset/fixed.log
   count_read_reset: fixed_fault fail in 0.1 s (expected fail), log build/own/count_read_reset/fixed_fault.log
   count_read_reset: PASS, the RTL and the fixed RTL pass and the bench catches count_wait kept at 1 in both

With the fault, the STATUS read after the cut read, the CTRL write and read and the STATUS read
after the reset end with ERROR as well, and the bench stops after three failing points. The
counter read after the reset returns 0 with OKAY in either design, so a check after the reset
alone would not see the fault. The runner was also seen to fail on a time-out, on a missing log
and on a work folder outside ``build/``.

The check leaves these cases to the bench and the proofs, and has none of its own:

- a core reset that falls before the address phase, or a read issued in the gap where
  CORE_RESET reads 0 between two resets,
- core resets shorter than 40 fabric cycles, a fabric reset during a cut read and a stopped
  ``core_clk``,
- the boundary between OKAY and ERROR at a finer step than a quarter of a core cycle,
- the 800 ps grade. CI runs the bench at 889 ps only.

Three points of the interface are read by the bench in one way where the text leaves room. The
bench writes only INIT while CORE_RESET reads 1, because RUN is held at 0 there, while a read
after a write is said to return the written value. It expects CTRL to keep that INIT after the
reset. It counts the 16 ``fabric_clk`` cycles of a counter read as wait states.
