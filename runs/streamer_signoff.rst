Top sign-off, run 7
===================

``signoff run signoff/streamer.toml --record`` on the top of layout run 7, with the four
slices by their views of run 7, ended in SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, faults and record had nothing to judge.

Two earlier runs on the same outline failed, and the fixes went into run 7:

- The first failed ``structure:unread_input`` on 30 inputs that the top does not read
  (``ahb_htrans[0]`` and the upper bits of ``ahb_hwdata``); they are listed under ``[[allow]]``
  with the reason. It also failed ``constrained:port_hold``: ``core_rst_n`` was timed for setup
  with its hold cut. The top's constraints now give it a maximum delay of one period in
  ``func``.
- The second failed ``slack`` on hold in ``shift`` at every corner, by up to 60.6 ps, from
  ``core_rst_n`` to the first stage of the core reset synchroniser. In ``shift`` the port is
  now a test input with an input delay, and the hold exception reaches only the first stages
  of the two synchronisers.

.. code-block:: text

   PASS  slack        setup/func/SS 0.047575 ns, load_tvalid to u_load.ready_state
                      hold/func/SS 0.038739 ns, scan_in[4] to u_slice0/scan_in[4]
   PASS  power        163.2 mW on the run test=workload, mode func, corner TT
           note: each slice counts with the 36.97 mW of its own run
   PASS  ir           drop/VDD 1.2079 % (at most 2), 8.45 mV at u_slice1
                      drop/VSS 1.0154 % (at most 2), 7.11 mV at u_slice3
           note: static, with ideal supplies: VDD over its 28 pin shapes on M9;
                 VSS over its 28 pin shapes on M9
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 111 (control): rtl/top/flip_port.sv:53: bit 2 of a constant
                 inverted in 'if (!reset_n) begin', in the logic of u_flip.slot_timer
   PASS  drc          3 of 3 items passed
           note: the deck ran on 305 of the die's 1525 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
           note: traced to their pins, and not checked inside: slice
   figures: synth_cells=4390 die_area_um2=1.4888e+05 power_mw=163.16 period_ns=0.889
            setup_slack_ns=0.047575 hold_slack_ns=0.011041
   SIGNOFF PASS streamer: 29 passed

Not judged here: the DRC deck ran on 305 of 1525 windows, the slices are checked by their own
runs and only traced to their pins at the top, and the pointer memories are black boxes.
Survivor 111 resets the flip port's slot timer to 4 instead of 0. After a core reset the core
is stopped, and the timer has run down before a RUN or a CLEAR written over AHB can reach it,
so no bench run can see it; this rests on that reasoning, not on a proof.
