==========================================
Rhone-CST coupling streamer design review
==========================================

The streamer's plan was checked before design work by working concrete
cases through it, and it was changed for each fault that a case could show.
Rows R1 to R9 come from the first review of the plan, and rows R10 to R14
from a second review of the changed plan. Bench runs are named by their
plusarg.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a skid buffer on the flip port and ``flip_valid`` held high,
       flip A is accepted at edge 0 and flip B at edge 1. B waits seven
       cycles in the buffer, so its fields leave 16 cycles after its accept
       against the limit of 11, and each later flip does the same.
     - serious
     - No skid buffer. ``flip_ready`` is a register, cleared on the
       accepting edge and set again GROUPS-1 cycles later, so each accepted
       flip enters the pipeline at once.
     - ``+test=rates`` holds ``flip_valid`` high for the whole
       workload, asserts an accept once in GROUPS cycles and a latency of at
       most 11 for each flip, and prints both figures.
   * - R2
     - RUN is set to 1 during a load packet. The packet must finish, so its
       beats keep writing a pointer macro or a bank while the first flip
       reads the same single-port macro. One access is lost, and the flip
       may read rows not yet loaded.
     - serious
     - One arbiter in core control. The flip port opens only with RUN = 1,
       the parser between packets and no write left in any stage. The load
       port opens only with RUN = 0 and no flip or clear in flight.
     - ``+test=run_switch`` sets RUN in the middle of a pointer packet and
       of a slice packet, with pauses in ``load_tvalid``. It asserts no
       accept before the last write lands and checks each loaded word and
       each field.
   * - R3
     - A CLEAR under sustained flips waits for a gap that never comes. A
       clear slipped in between flips would share the accumulators and the
       field stream with a flip for seven cycles.
     - moderate
     - A CLEAR closes the flip port. The accepted flips finish, the clear
       takes the next GROUPS-cycle slot through the same pipeline, emits
       zeroed groups, and the port reopens.
     - ``+test=clear`` writes CLEAR during back-to-back flips and checks
       the order on the field stream and the zeroed fields.
   * - R4
     - A core reset cuts a packet, and the DMA engine goes on sending.
       After the reset the parser takes a data beat for a header, and the
       later beats overwrite pointer rows or another slice's words. A beat
       or flip taken on the edge at which the reset is sampled is also
       lost.
     - serious
     - The header carries a fixed marker. A beat without it, when a header
       is expected, is dropped with the rest of its packet and sets a
       sticky load error. Both ready outputs are also gated by the
       synchronized reset.
     - ``+test=core_reset_load`` resets the core in mid-packet while the
       DMA model goes on. It checks that no word outside the packet
       changed, the load error, and a correct load of the next packet.
   * - R5
     - With a reset synchronizer in the fabric domain, the registers stay
       in reset for two cycles after ``fabric_rst_n`` rises. A CTRL write
       in the first cycle ends with OKAY and is lost.
     - serious
     - ``fabric_rst_n`` is released on ``fabric_clk``, as AHB-Lite
       requires, and the fabric domain uses it directly as a synchronous
       reset.
     - ``+test=fabric_reset`` writes CTRL in the first, second and third
       fabric cycle after release and reads each value back.
   * - R6
     - A core reset alone while RUN = 1. The fabric keeps RUN, flips resume
       on zeroed fields with m = 2, and the status bit has already cleared,
       so the host cannot tell that the anneal is wrong.
     - moderate
     - A sticky CORE_WAS_RESET bit in STATUS, and the fabric clears RUN
       when it sees a core reset, so the core comes back stopped.
     - ``+test=core_reset_flip`` resets the core during flips and checks
       that ``flip_ready`` stays low afterwards, the sticky bit and RUN = 0.
   * - R7
     - With all slice port registers ungated, about 2,200 flops stay
       clocked when idle against about 8,500 when busy. That is 26%, above
       the 15% target before any data power.
     - moderate
     - ``out_*`` on the slice's gated branch, the ``cmd_*`` and ``wr_*``
       data behind a gate enabled by the arriving valid, and the load
       port's data gated by ``load_tvalid``. About ten flops a slice stay
       ungated.
     - The idle-ratio check (``make idle-ratio``) on the routed netlists of
       layout run 7: about 2,200 idle cycles against the sustained window of
       ``+test=workload``. Passed at 2.00% (1.123 mW idle).
   * - R8
     - Each ``fakeram_256x128`` input needs about 50 ps of hold, about five
       buffers. With a private bus for each bank that is 5,500 buffers a
       slice, 22% over the cell estimate, all in the reader column.
     - moderate
     - Write data, the even and odd read addresses and the enables are
       buses shared by the four banks of a side, so each hold chain is
       built once before its fan-out. About 800 buffers a slice.
     - The cell count and the hold-buffer count of the routed slice, in the
       runs table: run 7 has 20,037 cells, 879 of them hold buffers.
   * - R9
     - The slice's supply pins are on M6 and the top's straps on M8. Both
       layers are horizontal, so they never cross, and a stock grid leaves
       all four slices unpowered.
     - serious
     - The top's grid has vertical M7 straps over each slice that cross
       the M6 pins, then M8 and M9.
     - The top's whole sign-off on layout run 7: grid found both supplies
       fed and connected, and ir read 1.21% on VDD and 1.02% on VSS, within
       2.0%. Passed. No picture of the grid was made.
   * - R10
     - At power-up an idle slice keeps its clock gates closed, so the
       synchronous reset never reaches the gated flops, and they start
       unknown.
     - serious
     - Every gate in front of resettable flops is forced open while the
       synchronized core reset is asserted, and the reset is stretched by
       four cycles.
     - ``+test=power_up`` from a random two-state start, and
       ``tests/reset_gating/run.sh``, which shows that run failing on a copy
       of the RTL whose slice gates stay closed in reset. A four-state start
       does not show the fault, because an unknown enable still clocks the
       flops. Sign-off's gatesim runs every test from three random starts.
       Passed.
   * - R11
     - On a change of RUN a load packet and a flip can both start, one on
       the edge that closes its port and the other on the edge that opens
       its port, and collide in the banks.
     - serious
     - The open port closes first. The other opens only after its ready has
       been low for a full cycle and everything behind it, the load input
       register included, is empty.
     - ``+test=run_phase`` sets RUN at every beat of a packet and every
       phase of a flip slot, with packets offered back to back and a flip
       request held, and checks every word and field after. Passed.
   * - R12
     - A flip request held at the pins while RUN = 0 counts as a waiting
       flip and keeps the load port closed, so no packet can ever load.
     - serious
     - Only accepted flips block the load port. The flip port has no skid
       buffer, so an unaccepted request holds nothing.
     - ``+test=run_switch`` holds a request with RUN = 0 and checks that
       the load port stays open and loads at full rate. Passed.
   * - R13
     - An asynchronous assertion of ``core_rst_n`` reaches the handshakes
       with the DMA engine and the trial array, and the SRAM control,
       between clock edges, so a ready can fall in mid-cycle and a macro
       can see its control change near its clock.
     - serious
     - Both edges of ``core_rst_n`` are synchronized to ``core_clk``, so
       the ready outputs fall on a clock edge.
     - Every bench run drives ``core_rst_n`` at a random point inside a
       core cycle and checks that the readies and ``field_valid`` change
       only on a ``core_clk`` edge, and sign-off's crossings check finds
       the raw reset reaching only the synchronisers. Both passed.
   * - R14
     - The top's IR-drop run leaves out the current that the slices draw,
       so a passing top can still exceed 3% in total.
     - moderate
     - Each slice's sign-off holds its drop within 1.0%, and the top's run
       counts each slice as a macro drawing the power of its own run
       (36.97 mW, its eight banks' 24 mW included), which is the sign-off
       command's rule for a hardened block, so no setting is needed.
     - The top's sign-off (power and ir), whose report notes that each
       slice counts with 36.97 mW. Passed.

Rows R20 to R23 are the findings on release 1.4, rows R24 to R28 those of
the ECO's first review and its proof, row R29 the plan review of release
1.5, and rows R30 to R33 the second review of the ECO, made on the fifth
version of the patch.
Rows R15 to R19 are the findings on release 1.3, answered while the design
was closed at the 1.25 GHz grade. They changed the flow and the constraints,
not the RTL or the pipeline.

.. list-table:: Findings of the release 1.3 review
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - The layout flow held ``scan_mode`` at 0, so no stage timed or
       repaired the shift mode's path from ``core_rst_n`` through the reset
       bypass into ``u_control.stretch[0]``. Its +1.2 ps at FF was what
       placement left, and an 800 ps layout read -47.4 ps there.
     - serious
     - Every layout stage with two corners times sign-off's ``func`` and
       ``shift`` modes at SS and FF, so hold repair sees both. Each stage
       reports the shift mode's hold at FF.
     - Layout runs 18 to 23 (``runs/grade_1250.rst``). The top's sign-off
       at 800 ps reads +15.9 ps of hold over all modes and corners.
   * - R16
     - The pointer memory was clocked 111 ps after its capturing register,
       through a BUFx4 copy of its leaf buffer that drove the memory's
       25 fF clock pin with an 86 ps slew, and its read path lost 23 ps.
     - moderate
     - A BUFx12f drives each pointer memory's clock pin. The slew is 35 ps
       and the memory is clocked 42 ps after the registers' mean. The
       repeaters on the path are sized for the slew limit, since the path
       has slack.
     - Layout run 22, whose pointer read path has +101 ps in the flow at
       800 ps.
   * - R17
     - The write bus and the command nets run up to about 300 um side by
       side into and over all four slices, with the router's repairs
       against switching neighbours off, and no timer reads crosstalk.
     - moderate
     - Those nets and their buffered segments back to the registers are
       routed at twice the spacing on M4 to M7, which halves their lateral
       coupling. The integration notes give what is bounded and what is
       left to the chip's own crosstalk analysis.
     - Layout run 23 against a run without spacing: 19 fewer cells, 1.2 ps
       less setup, 4.1% more wire.
   * - R18
     - ``scan_in`` paths into the slices were timed at the functional
       period, with 310 ps of input delay and up to 143 ps of hold cells,
       though ``scan_en`` is 0 in ``func`` and no scan input is captured.
       At 800 ps the top missed by 32.3 ps on them.
     - serious
     - In ``func`` the setup paths from ``scan_in`` are false. Hold stays
       timed, and ``shift`` times both at the shift clock.
     - ``make scan-port-proof`` proves on both routed levels that every
       bit reaches only scan inputs whose enable is held at 0, and refuses a
       netlist with the flops' inputs swapped. Sign-off's exceptions and
       crossings checks pass.
   * - R19
     - Top mutant 111 (slot timer reset to 4) and slice mutant 94 (root
       clock gate held open) had no catching test since release 1.1.
     - minor
     - Slice 94 is caught by an idle-clock monitor on the slices' gated
       root clocks. Top 111 is proved invisible at the ports with the
       specified clocks and reset length.
     - ``make root-gate-idle`` and ``make slot-timer-proof``
       (``runs/mutants.rst``). Both passed, and both fail on their bad
       inputs.

   * - R20
     - Slice sign-off read +3.0 ps of hold at FF on the write data into
       bank 4, where global route had repaired to 20 ps: the last slew
       repair swapped the path's delay cell for a fast buffer.
     - moderate
     - Global route repairs hold again after each of two slew repair
       rounds.
     - ``runs/slice_hold_margins.rst``: +11.1 ps at sign-off on layout run
       23's tree (slice timing only). Slice sign-off of the release 1.5
       base (layout run 26): +9.4 ps at both grades.
   * - R21
     - The slice's output hold at FF read -0.9 ps in the flow's final
       report against the 35 ps budget.
     - minor
     - None in the layout. The two timers take different reference
       registers, the top clocks the slices 31 to 36 ps after its own
       registers, and the slice budget check gives the top +51 to +58 ps
       of output hold margin.
     - ``runs/slice_hold_margins.rst``.
   * - R22
     - The interface gave the slice's output hold as 20 ps, the
       constraints and integration notes 35 ps.
     - minor
     - The interface gives 35 ps.
     - Commit of the interface change.
   * - R23
     - The 400 ps slice budget was called 45% of the period, which holds
       at 889 ps only.
     - minor
     - The comment gives 50% of 800 ps and 45% of 889 ps. No other
       derivation names a share of the core period.
     - ``constraints/slice.sdc``.
   * - R24
     - ECO review: a fix that holds the core in reset until the fabric
       answers delays ``load_tready`` past edge 10 after short resets, so
       the interface's reset table and the locked bench would no longer
       hold.
     - serious
     - The core leaves reset on the release 1.4 timing. RUN is armed and
       a blocked CLEAR released only once the fabric has answered.
     - The short-reset sweep in ``+test=core_reset_flip`` of the patched
       bench checks ``load_tready`` by edge 10 at every point (passed).
   * - R25
     - ECO review: with back-to-back resets, CORE_RESET fell for about
       five fabric cycles while the core never left reset.
     - moderate
     - A request that stands when a new reset begins covers it. A new
       request is raised only after the previous answer has dropped.
     - Random bench of the review with late synchronizers (no RUN or
       CLEAR from before a reset acted). The formal proof is open (R28).
   * - R26
     - ECO review: a fabric reset during a core reset held the core in
       reset, and CORE_WAS_RESET could read 0 after a reset that the
       fabric had answered before its own reset.
     - moderate
     - The core is no longer held. The fabric's view and answer have no
       reset, so a fabric reset leaves the handshake alone. A fabric reset
       returns CORE_WAS_RESET to 0 only if CORE_RESET was 0 at each of its
       edges, so a core reset that the fabric saw only during its own reset
       still reads 1 afterwards.
     - ``make reset-handshake-proof`` with fabric resets at any time
       (``runs/reset_handshake.rst``). The overlapping resets of the
       patched bench's ``core_reset_flip`` run.
   * - R27
     - ECO review: X at power-up in four-state simulation passed through
       unreset handshake flops, and the answer rose on the same fabric
       edge that cleared RUN.
     - moderate
     - The answer rises one fabric cycle after RUN and the clear request
       fall. In the fifth version the view and answer have no reset again,
       and the interface asks for both resets low together for 16
       ``fabric_clk`` cycles at power-up, which flushes them.
     - The proof from random start values with a 128-step power-up
       (proved; 32 steps fail). The four-state reset check on the ECO'd
       top (``make eco-own-checks``).
   * - R28
     - Formal proof with late synchronizer stages: one fabric reset makes
       the fabric answer one core request twice, and the core takes the
       second answer for its next reset, after which a CLEAR written
       before the fabric saw that reset is issued.
     - serious
     - Fixed in the fifth version: the fabric's view is the CORE_RESET
       synchronizer of the request, and neither it nor the answer has a
       reset, so the answer is a delayed copy of the request that a fabric
       reset can neither make nor repeat.
     - ``make reset-handshake-proof`` (proved, flip and clear reached).
       The released RTL and the answer-ignored fault fail.
   * - R29
     - Release 1.5 plan review S1 to S5: a CLEAR across a short reset, two
       synchronizers that resolve on different edges, spare flops off the
       chains, a self-contradicting fallback, and rerouted nets unchecked.
     - serious to minor
     - S1 and S2 are in the patched bench and the proof. S3: spare flops
       are SDFH on the ungated clocks inside the chains, and the ECO's
       flops stay on them. S4 stands in the plan. S5: the ECO's sign-off
       bounds the nets rerouted, and the run record names each one beyond
       those that the ECO reconnects.
     - S1: the short-reset sweep (CLEAR offsets, passed). S2: the proof
       (proved). S3: ``make check-spares-LEVEL`` and, on the ECO'd top,
       ``make eco-floorplan`` (passed). S5: the frozen check of the ECO's
       sign-off (31 nets rerouted, one beyond the 30 reconnected).

   * - R30
     - ECO review, second round: the proof's reach task for a clear had no
       verdict within the script's 1,200 s limit on a loaded machine, so
       the make target failed.
     - moderate
     - The limit is 2,400 s. The make target then proved the requirement
       and reached a flip at step 182 and a clear at step 280 (975 s).
     - ``make reset-handshake-proof`` (passed).
   * - R31
     - ECO review, second round: the register table called CORE_RESET "not
       yet answered", but it stays 1 while the core is held in reset after
       the answer, and between two resets it can read 0 for about five
       fabric cycles while the core is in reset again, so a counter read
       issued there ends with ERROR.
     - moderate
     - The interface describes CORE_RESET as the synchronized request,
       gives the gap between two resets and what RUN, CLEAR and a counter
       read do in it.
     - Interface, section Core reset. The review's directed simulation of
       the two cases.
   * - R32
     - ECO review, second round: the short-reset sweep wrote RUN and CLEAR
       only up to four core cycles after the rise, so no write taken after
       CORE_RESET had fallen again was ever simulated.
     - moderate
     - The sweep goes on in steps of a core cycle to 32 core cycles after
       the fall, and the run fails if any low time has no write taken
       after CORE_RESET fell.
     - ``eco/bench_check.sh`` with the patch: 1,496 points, 15 to 17
       after CORE_RESET fell at each low time, none failed.
   * - R33
     - ECO review, second round: the proof holds ``scan_mode`` at 0, has no
       property for the counter read, runs pulses below the minimum only
       when asked, and its CLEAR property asks for some CLEAR taken after
       the reset, not one issue for each.
     - minor
     - Listed. Pulses of one step and ``scan_mode`` at 1 were proved in
       separate runs (the second by the review on a copy of the harness).
       A counter-read property ran 18 minutes without a verdict and is not
       part of the harness.
     - ``runs/reset_handshake.rst``, sections Results and What is not
       checked.
   * - R34
     - Defect report on the ECO'd RTL: a core reset whose request and
       answer passed entirely while ``fabric_rst_n`` was low, or whose
       request dropped inside a fabric reset, left CORE_WAS_RESET at 0,
       because the fabric reset had priority over the set from
       CORE_RESET. The proof's monitor counted every fabric edge inside a
       fabric reset as a read of the flag, so it proved the case.
     - serious
     - ``keep_was_reset`` records a CORE_RESET of 1 since the fabric
       reset began, and a fabric reset returns CORE_WAS_RESET to 0 only
       if CORE_RESET was 0 at each of its edges. The monitor counts a
       fabric reset as a read only if the fabric did not see the request
       during it. Built from spares in ECO run E4.
     - ``make reset-handshake-proof`` (proved; the earlier fix fails).
       The patched bench's ``overlapping_resets`` cases, also inside
       ``core_reset_flip``, and the fault
       ``tests/faults/was_reset_kept_undone.patch``, which they catch.

Results are those of the runs of the current layout, listed in the runs table.
