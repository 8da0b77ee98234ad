Slice sign-off, run 7
=====================

``signoff run signoff/slice.toml --record`` on the slice of layout run 7 ended in SIGNOFF
PASS: 27 checks passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing to
judge. This run used the slice's bench description with all twelve bench runs.

Earlier runs failed, and each fix went into the layout or the configuration of run 7:

- ``structure:drivers`` failed on the six ``scan_out`` nets. The scan stitch disconnected the
  output port from the RTL's tie-low buffer but left that buffer driving the old net, so the
  written netlist had two drivers on each ``scan_out`` bit. The stitch now removes the dead tie
  and buffer chain behind each port.
- ``structure:unread_input`` failed on ``scan_mode``, which the slice does not use because it
  has no reset synchroniser. It is listed under ``[[allow]]`` with that reason.
- ``electrical:port_buffers`` failed on ``cmd_valid`` and ``wr_valid`` (see port_buffers.rst).
- The bench, coverage, mutants, power and ir checks could not build the bench until the pointer
  macro, which the top's RTL around the slice uses, had its ``[[macro]]`` entry.
- With only the workload run in the slice's bench description, four mutants of the slice's
  draw survived (10 and 25 in the window aligner, 91 in the format error, 94 in the root clock
  gate's enable). With the twelve runs of the top's bench, only 94 survives. It holds the root
  gate open, which changes power and no output.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/slice/slice.sv:96: 'reset | command_valid'
                 stuck at 1 in 'reset | command_valid | write_valid', in the logic of
                 root_gate.enable
   PASS  ir           2 of 2 items passed
           drop/VDD 0.19471 % (at most 1); drop/VSS 0.18671 % (at most 1)
   figures: synth_cells=16682 die_area_um2=28026 cell_area_um2=3425.9 power_mw=36.97
            period_ns=0.889 setup_slack_ns=0.028593 hold_slack_ns=0.016555
   SIGNOFF PASS slice: 27 passed

Not judged here: the DRC deck ran on 62 of 308 windows, the banks are black boxes in DRC and
LVS, and paths through the banks rest on their typical-only timing view, so those slacks are
estimates. Survivor 94 is an open test weakness: no bench run can see it, and the idle-ratio
check, which would, was not run on that mutant.
