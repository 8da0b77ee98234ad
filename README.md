# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of the core clock. The top level,
`streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the AHB-Lite
control registers and the field stream output. It places one hardened partition, `slice`, four
times; each slice owns 128 fields and its share of the couplings in eight SRAM banks. The design
is implemented on ASAP7 in two speed grades of one layout: 1.25 GHz (800 ps) and 1.125 GHz
(889 ps). Both levels carry spare cells, and the top of release 1.5 is a metal-only ECO on the
routed base.

![The routed top level with its four slices](doc/images/streamer_route.png)

The routed top after the ECO (ECO run E4 on layout run 26), as `make streamer-image ECO=1` draws it
(`flow/common/image.tcl`), reduced to 1,200 pixels and 256 colours with ImageMagick
(`convert IN -resize 1200x -colors 256 PNG8:OUT`); `doc/images/slice_route.png` is its slice,
reduced to 480 pixels.

**Release 1.5** (in progress, not signed off) answers a chip integration report: a watchdog
pulse of four core cycles on `core_rst_n` could leave the core running a RUN written before the
fabric domain saw the reset. The minimum low time of `core_rst_n` is now two `core_clk` cycles,
and the core always comes back stopped (interface, section Core reset). The base layers of
release 1.4's design are taken as taped out, so the fix is a metal-only ECO:

- The base, layout runs 25 and 26, is release 1.4's RTL laid out again with spare cells at both
  levels: slice 292 cells in 24 groups with 4 scan flops, top 266 in 19 groups with 38 scan flops
  on the ungated clocks inside the chains (`flow/common/spares.tcl`; plan in the specification,
  section Spare cells; `runs/spares.rst`). Global route repairs hold after each slew repair
  (finding a of the release 1.4 review), and the final stage gives a port its buffer again where
  setup repair removed it.
- The fix (`eco/rtl.patch`) is a four-phase reset request and answer across the crossing, and
  CORE_WAS_RESET stays set through a fabric reset during which CORE_RESET was 1 (interface,
  section Fabric reset), so software sees every core reset after either reset.
  `make reset-handshake-proof` proves the requirement with fabric resets at any time and late
  first stages in every synchronizer (`runs/reset_handshake.rst`). The patched bench's short-reset
  sweep and its overlapping core and fabric resets pass (`eco/streamer_tb.patch`); the base RTL
  fails both, and each of the two faults fails the part that it targets.
- The ECO (`flow/common/eco.tcl`, plan `eco/reset_handshake.tcl`) takes 24 of the top's 266
  spares (7 flops, 17 gates), reroutes the 39 nets whose pins change and no other, and changes metal 1
  to 7 and via 1 to 6; via 7, metal 8, via 8 and metal 9 and every base layer are untouched
  (`runs/reset_eco.rst`, ECO run E4). No cell is added, removed, resized or moved.

The slice's own placed cells are 19,610 against the goal of 19,550 (60 over), an open row in
`signoff/pending`, so every configuration ends OPEN rather than PASS: the slice's goals, and the
top's level check that reads the slice's verdict. Everything else passed in all six sign-off runs
(section Targets and results). Release 1.5 has no fresh-clone build and no `--release` run yet.
Release 1.4 (commit d3bb8c6) remains the signed-off release, and it is rebuilt from its commit:
`git checkout d3bb8c6`, then `make signoff` with `build/` empty and the lock beside it.

**Release 1.4** closes the same design at 800 ps, and signs the one layout off at both grades.
The layout is built for the 1.25 GHz grade (`GRADE=1250`, the default), and the constraints
take the core period from the grade. No RTL changed. The layout flow changed in seven attempts,
recorded in `runs/grade_1250.rst` (layout runs 17 to 23). Release 1.4 is commit d3bb8c6, layout
run 23, rebuilt byte for byte as layout run 24. The release build, `make signoff` in a fresh
clone of d3bb8c6, passed end to end, and `signoff run signoff/CONFIG.toml --release` passed there
on all four configurations with the testbench lock judged (`runs/release.rst`, section Release
1.4).

| Release | Commit | What changed | Signed off |
| --- | --- | --- | --- |
| 1.0 | 422d930 | First release: both levels to GDS, the top laid out against the slice's budget views, hand-off views | yes, layout run 9; the hand-off and own checks were run by hand after the record failed once |
| 1.1 | f950d69 | Slice budgets from each pin's real launch or capture, one SDC per mode and corner | yes, layout run 11 |
| 1.2 | ada1b66 | Counter-read ECO on release 1.1's routed top | yes, layout run 12 and ECO run 2 |
| 1.3 | 966b220 | Counter-read fix folded into the RTL, hold padding recovered | yes, layout run 16 |
| (1.3 candidate) | 34c70f9 | The same, with the first three changes at the padding | no: top placed cells 9,963 against the goal of 9,700, layout run 14 |
| 1.4 | d3bb8c6 | 1.25 GHz grade on the same design, one layout signed off at both grades | yes, layout run 24 at both grades |
| 1.5 (in progress) | main | Spare cells, findings a to c, metal-only ECO for short core resets that keeps CORE_WAS_RESET through a fabric reset | no: the slice's placed-cell goal is open, no release build yet |

Release 1.3 is rebuilt from its own commit: `git checkout 966b220`, then `make signoff` with
`build/` empty and the lock beside it. That commit knows one grade only, 1.125 GHz, and builds
layout run 15 again (`runs/release.rst`, release 1.3). Release 1.2 is rebuilt the same way from
ada1b66, which builds release 1.1, applies `eco/rtl.patch` and `eco/streamer_tb.patch` to copies
and runs the ECO and its sign-off (`runs/eco.rst`).

**RTL freeze** is at commit 1f51206. Since then the lockstep assertion of the top (8317dc9), which
synthesis drops, and the counter-read fix of release 1.2's ECO (no snapshot is taken while the
core is in reset, `rtl/top/fabric_core_bridge.sv`) have changed the RTL. The fix's fault, which
takes it out again, is a `[[fault]]` of the top's sign-off and the bench catches it.

## Targets and results

"Sign-off" is `signoff run` with the configuration of the grade, whose figures are in
`runs/signoff.csv`: release 1.4's on layout run 23, release 1.5's on the slice of layout run 26
(`slice`, `slice_1250mhz`), the base top of run 26 (`streamer`, `streamer_1250mhz`) and the
ECO'd top, ECO run E4 (`streamer_eco`, `streamer_eco_1250mhz`). "Own checks" are the project's
checks at each grade: `make own-checks` on the base and `make eco-own-checks` on the ECO'd top.
Where the base and the ECO'd top differ, both are given as base / ECO. The runs table is
`runs/runs.rst`.

| Target | Limit | Release 1.4, 1.25 GHz | Release 1.5, 1.25 GHz | Release 1.5, 1.125 GHz | Run |
| --- | --- | --- | --- | --- | --- |
| Core period | grade | 800 ps | 800 ps | 889 ps | constraints |
| Minimum low time of `core_rst_n` | interface | three `fabric_clk` cycles | two `core_clk` cycles (ECO'd top) | the same | proof, patched bench |
| Flip interval, sustained workload | 8 cycles | 8 | 8 | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | 9 | 9 | bench, largest over all runs |
| Latency spread between slices | 0 | 0 | 0 | 0 | bench, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +20.1 ps | +32.8 ps | +121.8 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +3.0 ps | +9.4 ps | +9.4 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +15.9 ps | +20.0 / +19.5 ps | +109.0 / +108.5 ps | top sign-off |
| Top hold slack, all modes and corners | at least 0 | +15.9 ps | +13.4 / +13.4 ps | +13.4 / +13.4 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +15.9 ps | +20.0 / +20.1 ps | +109.0 / +109.1 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +24.3 / +3.0 ps | +36.7 / +13.4 ps (base and ECO) | the same | own checks, flat timing |
| Flat shift, setup SS | at least 0 | +517.9 ps | +532.9 / +503.8 ps | +621.9 / +592.8 ps | own checks, flat timing |
| Slice port budgets, four placements, func and shift | one set, `doc/integration.rst` | met | met; worst margins +102.2 ps input setup, +92.4 ps output setup, +31.5 ps input hold, +60.4 ps output hold | met | own checks, slice budget check |
| Top port budgets | the interface's | met | met | met | top sign-off |
| Clock insertion at the registers, SS, func | report | top 426.6 ps, slices 480.1 to 486.8 ps | top 422.0 ps (skew 61.9 ps), slices 481.6 to 496.8 ps | the same layout | own checks, flat timing |
| Top hold cells | plan: about 1,200 | 983 | 1,014 | the same layout | flow report |
| Top placed cells | at most 9,700 own, 9,966 with spares | 8,526 | 8,849 (8,583 own and 266 spares) | the same layout | top sign-off, goals |
| Slice placed cells | at most 19,550 own, 19,842 with spares | 19,525 | 19,902 (19,610 own and 292 spares), **open** | the same layout | slice sign-off, goals |
| ECO: cells added, removed, moved, resized | 0 | - | 0, 0, 0, 0 | 0, 0, 0, 0 | ECO sign-off, frozen |
| ECO: nets rerouted | the 39 reconnected and 2 | - | 39 | 39 | ECO sign-off, frozen |
| ECO: layers untouched | V7, M8, V8, M9 | - | untouched | untouched | ECO sign-off, frozen |
| Spares used against placed | report | - | top 24 of 266 (7 of 38 flops, 3 of 3 on `fabric_clk`), slice 0 of 292 | the same | `build/eco/streamer/eco_changes.txt` |
| Power of the top with its slices, TT, sustained | report | 180.4 mW | 181.1 / 181.1 mW | 163.2 / 163.2 mW | top sign-off |
| Slice power, TT, sustained | report | 40.89 mW | 40.93 mW | 36.90 mW | slice sign-off |
| Slice static IR drop | 1.0% | VDD 0.21%, VSS 0.24% | VDD 0.15%, VSS 0.15% | VDD 0.14%, VSS 0.13% | slice sign-off |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.34%, VSS 1.12% | VDD 1.34%, VSS 1.12% (base and ECO) | VDD 1.21%, VSS 1.01% (base and ECO) | top sign-off |
| IR drop of both levels added up, per rail | 3.0% | VDD 1.55%, VSS 1.36% | VDD 1.49%, VSS 1.27% (base and ECO) | VDD 1.34%, VSS 1.14% (base and ECO) | own checks, IR drop |
| Idle standard-cell power against sustained | at most 15% | 2.10% | 3.27% (1.993 mW idle, 60.97 mW sustained; ECO'd top 1.994 mW, 3.27%) | 3.30% (1.810 mW idle, 54.88 mW sustained; ECO'd top 1.811 mW, 3.30%) | own checks, idle ratio |
| SLVT share of cells | at most 25% | slice 2.54%, top 13.52% | slice 3.37%, top 11.40% (own check, spares counted) | the same layout | own checks, SLVT share |
| Slice cells, synthesized / routed | about 17,000 / 20,000 | 16,146 / 19,525 | 16,146 / 19,902 | the same layout | slice sign-off |
| Top cells, synthesized / routed | about 4,400 / 10,000 | 4,375 / 8,526 | 4,375 / 8,849 (ECO synthesis of the patched RTL 4,386) | the same layout | top sign-off |
| Cells and SRAMs as placed | about 90,000 and 34 | 86,626 | 88,457 cells, 32 banks and 2 pointer memories | the same layout | flow reports |
| Slice die, from 52% utilization | at most 28,030 um2 | 28,026 um2 | 28,026 um2 | the same layout | slice sign-off |
| Top die | at most 148,890 um2, aspect about 2.5:1 | 148,885 um2 | 148,885 um2, 2.499:1 | the same layout | top sign-off |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6, top 28 | slice 6 of at most 853, top 28 (base and ECO) | the same layout | own checks, scan shift |
| Spare flops on their chains, none at an end | all | - | 38 of 38 top (24 spares taken), 4 of 4 slice | the same layout | `make check-spares-LEVEL`, `make eco-floorplan` |
| Control outputs unknown after reset, four-state | 0 | 0 | 0 (base RTL and patched RTL) | the same | own checks, reset check |
| Hand-off read-back against sign-off | within 1 ps | 16 of 16 | base 16 of 16, ECO'd top 8 of 8 | base 16 of 16, ECO'd top 8 of 8 | `make handoff`, `make eco-handoff` |
| DRC on drawn windows | 0 markers | 0 | 0 in slice 62 of 308 and top 305 of 1,525 windows (default draw) | the same GDS | sign-off |

### Open items and limits of this sign-off

`signoff/pending` holds one item, at both grades: the slice's placed cells, 19,902 against 19,842
(its 19,550 own cells and the 292 spares). The spares move the slice's placement and the spare
flops on the ungated clock move the root of its tree, which cost 24 more hold cells and 61 more
repair and clock cells than release 1.4. Six placements of the spare flops and an incremental
placement around the spares were tried (`runs/spares.rst`); the count moves with the thread count
alone by more than the miss. Every other target of both grades is met on layout run 26 and ECO
run E4.

Open for release 1.5: `make signoff` in a fresh clone of the final commit, which builds the base,
applies the ECO and signs off all six configurations, and `--release` on all six. With the slice's
goal open, `--release` cannot pass.

These weaknesses stay listed:

- The slice's hold slack is +9.4 ps at FF in sign-off, up from +3.0 ps in release 1.4, on paths
  into the banks, whose timing view is typical-only and derated by 10%.
- The top's clock tree is two trees in series, the datapath gate at the third level, so the
  top's registers see 422 ps of insertion at SS and the slices 482 to 497 ps. The 5% derate acts on
  all of it between the levels. A tree with the gate at the root was not tried
  (`doc/integration.rst`, section Clock insertion).
- Crosstalk is timed nowhere. The buses into the slices are spaced on M4 to M7 and every net meets
  the slew limit with 15% in hand; the rest is left to the chip's own analysis
  (`doc/integration.rst`, section Crosstalk).
- The pointer memories are clocked 42 ps after the top's registers' mean; their read path has
  +101 ps in the flow at 800 ps (layout run 22).
- The reset handshake's proof holds `scan_mode` at 0, has no property for the counter read, and
  proves pulses below the minimum only in a separate run; the review of the ECO proved `scan_mode`
  at 1 on a copy of the harness (`doc/design_review.rst`, R33). The ECO'd design needs both resets
  low together for 16 `fabric_clk` cycles at power-up; a power-up of 32 proof steps fails (run
  with the fix before `keep_was_reset`, whose proof was run with 128 steps alone).
- The spare cells of the fabric domain are spent: the ECO took all 3 of the top's `fabric_clk`
  spare flops, so a further fabric-side fix with a register needs a new layout.
- `keep_was_reset`, the flop that keeps CORE_WAS_RESET through a fabric reset, has no reset, like
  the rest of the request and answer: it starts at any value and is defined from the first fabric
  edge out of a fabric reset, or from the first edge inside one at which CORE_RESET reads 1, which
  the power-up with both resets low gives. The four-state reset check and the proof from random
  start values pass with it.
- The overlapping-resets cases place the core reset at fixed points of the fabric reset; a
  CORE_RESET that is 1 only at the last edges of a fabric reset, or only at the edge before it, is
  covered by the proof alone. FLIP_COUNT is checked at exactly 20 only in the first case, and
  against the bench's model after it.
- At 800 ps the patched bench's `core_reset_flip` run fails on a check of the locked bench's own
  counter read sweep (`sweep LOAD_COUNT has no read that ends before core_rst_n falls`), with or
  without the patches; sign-off runs the bench at 889 ps at both grades, where it passes
  (`eco/README.rst`).
- Sign-off's default draws leave top 111 (the flip port's slot timer reset to 4) and slice 94
  (the root clock gate held open) as survivors, because its own mutant runs see neither. Top 111
  is proved equivalent by `make slot-timer-proof`: no port can see it with the specified clocks
  and a core reset of at least three fabric cycles. The proof's clocks cover both grades. With
  `core_rst_n` low for less than one fabric cycle the proof fails, and its trace shows a weakness
  of the RTL itself, which the specified minimum excludes: a RUN written before the fabric sees
  the reset reaches the core after its reset, so the core does not come back stopped. Slice 94,
  and slice 104 of the same gate, are caught by `make root-gate-idle`, which fails on a pulse of a
  slice's root clock while the slice is idle in the bench's `power_up` and `workload` runs, and by
  the own case `idle_ratio_root` on the routed slice. Earlier draws left top 94 (the counter data
  loads while no read completes, which returns the same held value) without a test. Top 11 and 12
  (`out_valid` of slices 3 and 1) are caught by the own check `make lockstep`, top 101 (bit 26 of
  LOAD_COUNT) by `make count-wrap`, and top 14 (the pointer table's read enable held on, seen only
  in the memories' idle power) by `make pointer-idle`; sign-off's own mutant runs cannot see them
  (`runs/mutants.rst`).
- A counter read's wait kept after a core reset has ended the read with ERROR
  (`tests/cases/count_read_reset/count_wait_kept.sed`) passes all twelve bench runs, which start
  no transfer while CORE_RESET reads 1. `make count-read-reset` catches it on the RTL and on the
  release fix: its bus monitor sees HRESP = 1 with HREADYOUT = 1 outside the two-cycle ERROR, and
  STATUS and CTRL end with ERROR in the reset (`runs/mutants.rst`, section Counter read cut by a
  core reset). Its sweep covers neither short core resets nor the 800 ps grade.
- The own bench of `make count-wrap` releases the fabric reset about 3.5 `fabric_clk` cycles after
  power-up, where the interface asks for both resets low for at least 16.
- Slice mutants 7 and 106 are proved to change `out_tag` only while `out_valid` is low
  (`make tag-proofs`).
- The flat timing reads no SRAM derate on the slices' banks, only the top's on its pointer
  memories, as the top's SDC gives them.

Limits of this sign-off:

- The DRC deck runs on a sample of each die's windows, not the whole die. The banks and pointer
  memories are black boxes in DRC and LVS.
- The kit's SRAM models are typical-only, so slacks, power and IR figures through them are
  estimates.
- The clock-gate and reset-bypass cells are library cells instantiated in the RTL.
- The idle-ratio check, the own cases, `make tag-proofs`, `make slot-timer-proof`,
  `make reset-handshake-proof` and the ECO's checks do not run in CI.

## Release 1.2: counter-read ECO

Release 1.2 fixed a counter read that a core reset interrupts, as an ECO on release 1.1's routed
top: when a core reset landed during the core's acknowledge of a counter read, the read could
end with OKAY and 0, where the interface says that an OKAY read returns the intact snapshot. The
ECO added 78 cells and removed 75, moved none, and signed off at +33.8 ps of setup and +17.9 ps
of hold with the release's routed top frozen. `runs/eco.rst` records it. Release 1.3 carries the
fix in its RTL and the bench check in its locked bench.

## Using the repository

You need the machine's tools: the four team tools for synthesis, layout, simulation and
equivalence (listed with their versions and the step each runs in [tools/README.rst](tools/README.rst)),
OpenROAD and OpenSTA, KLayout, Verilator and the installed `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from that command counts as signed off.

The tools that name the team's synthesis, layout, simulation and equivalence programs are in
[tools/](tools/README.rst); everything else speaks of synthesis, the router or the simulator.

- `make test` is the test command. It runs what CI runs: the bench with the mutants of both levels through
  sign-off, the slice's flow through global placement with its checks, the equivalence of that
  netlist with the RTL, the early sign-off of both levels, the floorplan and scan check, and the
  own checks of the RTL that need no layout (`make count-wrap`, `make lockstep`,
  `make pointer-idle`, `make root-gate-idle` and `make count-read-reset`).
- `make slice-gds`, `make streamer-gds` build a level to GDS; every stage saves its database in
  `build/flow/LEVEL/` and reruns only when the content of its inputs changes.
- `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF, an SDC for each speed grade,
  mode and corner, the scan chains and the pin table of both levels into `build/handoff/`, then
  reads each grade's SDCs back against that grade's sign-off reports (`doc/integration.rst`
  describes the views).
- `make signoff` rebuilds both levels and their views, builds the ECO'd top (`make eco`), runs
  `signoff run` on the slice, the top and the ECO'd top at the 1250 and 1125 MHz grades (six
  configurations), both hand-off read-backs and the project's own checks on the base and on the
  ECO'd top (`make own-checks`: SLVT share, idle ratio, four-state reset check, scan shift
  simulation, flat timing, the slice budget check, the scan input proof, the IR drop of both
  levels added up per rail, the counter carry and wrap, and the slices' lockstep;
  `make eco-own-checks` adds the floorplan, scan and spare checks on the ECO'd top). The idle
  ratio, flat timing, budget and IR drop checks run at both grades, and `OWN_GRADES=1125` limits
  them to one.
- `make eco` applies `eco/rtl.patch` and `eco/streamer_tb.patch` to copies of the sources in
  `build/eco/src`, synthesizes the patched RTL for equivalence, runs the ECO stage on the base's
  routed top and writes the ECO'd top's views into `build/eco/handoff/`. `make eco-handoff` reads
  them back against the ECO's sign-off reports.
- `make reset-handshake-proof` proves the reset request and answer of `eco/rtl.patch` and the
  keeping of CORE_WAS_RESET, and `eco/bench_check.sh` runs the patched bench's short-reset sweep
  or, with `-run overlapping_resets`, its overlapping resets (`eco/README.rst`).
- `make check-spares-LEVEL` checks a level's spare cells: as listed, tied, on their ungated clock
  and inside a chain of it.
- `scripts/hold_buffer_trace.tcl` counts a level's hold buffers by the pins that they delay.

`build/` is a link to a folder under `/var/cache` on the team's machines; a plain folder works
as well. The documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review table.
