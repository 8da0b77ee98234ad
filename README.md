# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of the core clock. The top level,
`streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the AHB-Lite
control registers and the field stream output. It places one hardened partition, `slice`, four
times; each slice owns 128 fields and its share of the couplings in eight SRAM banks. The design
is implemented on ASAP7 in two speed grades of one layout: 1.25 GHz (800 ps) and 1.125 GHz
(889 ps).

![The routed top level with its four slices](doc/images/streamer_route.png)

The routed top of layout run 23, as `make streamer-image` draws it (`flow/common/image.tcl`),
reduced to 1,200 pixels and 256 colours with ImageMagick
(`convert IN -resize 1200x -colors 256 PNG8:OUT`); `doc/images/slice_route.png` is its slice,
reduced to 480 pixels.

**Release 1.4** closes the same design at 800 ps, and signs the one layout off at both grades.
The layout is built for the 1.25 GHz grade (`GRADE=1250`, the default), and the constraints
take the core period from the grade. Every other figure stays: uncertainty, derates, margins,
outline, port budgets, latency and throughput. No RTL changed. The layout flow changed in
seven attempts, recorded in `runs/grade_1250.rst` (layout runs 17 to 23): the layout stages time
both modes at both corners, the scan inputs have no setup path in `func` (proved), the pointer
memories' clock buffer is sized for their pin, the buses into the slices are spaced on M4 to M7,
the slice's flops stay RVT and its hold repair takes delay cells, and the `scan_en` tree is
repaired for slew. Release 1.4 is commit d3bb8c6, layout run 23, rebuilt byte for byte as layout run 24. Sign-off
passed at both grades and both levels on run 23 (`signoff run signoff/LEVEL_1250mhz.toml
--record` and `signoff run signoff/LEVEL.toml --record`). The release build, `make signoff` in a
fresh clone of d3bb8c6, passed end to end, and `signoff run signoff/CONFIG.toml --release`
passed there on all four configurations with the testbench lock judged, so release 1.4 is
signed off (`runs/release.rst`, section Release 1.4).

| Release | Commit | What changed | Signed off |
| --- | --- | --- | --- |
| 1.0 | 422d930 | First release: both levels to GDS, the top laid out against the slice's budget views, hand-off views | yes, layout run 9; the hand-off and own checks were run by hand after the record failed once |
| 1.1 | f950d69 | Slice budgets from each pin's real launch or capture, one SDC per mode and corner | yes, layout run 11 |
| 1.2 | ada1b66 | Counter-read ECO on release 1.1's routed top | yes, layout run 12 and ECO run 2 |
| 1.3 | 966b220 | Counter-read fix folded into the RTL, hold padding recovered | yes, layout run 16 |
| (1.3 candidate) | 34c70f9 | The same, with the first three changes at the padding | no: top placed cells 9,963 against the goal of 9,700, layout run 14 |
| 1.4 | d3bb8c6 | 1.25 GHz grade on the same design, one layout signed off at both grades | yes, layout run 24 at both grades |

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

"Sign-off" is `signoff run` on layout run 23 with the configuration of the grade, whose figures
are in `runs/signoff.csv`; "own checks" are the project's checks on the same layout at each grade
(`make own-checks`). Release 1.3's figures are those of layout run 15 at 1.125 GHz. The runs table
is `runs/runs.rst`.

| Target | Limit | Release 1.3, 1.125 GHz | Release 1.4, 1.25 GHz | Release 1.4, 1.125 GHz | Run |
| --- | --- | --- | --- | --- | --- |
| Core period | grade | 889 ps | 800 ps | 889 ps | constraints |
| Flip interval, sustained workload | 8 cycles | 8 | 8 | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | 9 | 9 | bench, largest over all runs |
| Latency spread between slices | 0 | 0 | 0 | 0 | bench, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +38.5 ps | +20.1 ps | +109.1 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +15.9 ps | +3.0 ps | +3.0 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +17.5 ps | +15.9 ps | +104.9 ps | top sign-off |
| Top hold slack, all modes and corners | at least 0 | +1.2 ps | +15.9 ps | +15.9 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +17.5 ps | +15.9 ps | +104.9 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +42.6 / +16.2 ps | +24.3 / +3.0 ps | +24.3 / +3.0 ps | own checks, flat timing |
| Flat shift, setup SS, hold SS and FF | at least 0 | +623.6 / +21.8 / +1.2 ps | +517.9 / +24.3 / +3.0 ps | +606.9 / +24.3 / +3.0 ps | own checks, flat timing |
| Slice port budgets, four placements, func and shift | one set, `doc/integration.rst` | met | met; worst margins +92.2 ps input setup, +73.9 ps output setup, +41.0 ps input hold, +52.0 ps output hold, the same at both grades | met, as at 1.25 GHz | own checks, slice budget check |
| Top port budgets | the interface's | met | met | met | top sign-off |
| Clock insertion at the registers, SS, func | report | top 445.3 ps, slices 497.5 to 501.9 ps | top 426.6 ps (skew 57.6 ps), slices 480.1 to 486.8 ps, both grades | as at 1.25 GHz | own checks, flat timing |
| Top hold cells | at most 1,200 | 983 | 983, of which 946 delay cells | the same layout | flow report |
| Top placed cells | at most 9,700 | 8,337 | 8,526 | the same layout | top sign-off, goals |
| Slice placed cells | at most 19,550 | 19,334 | 19,525 (856 hold cells, 734 of them delay cells) | the same layout | slice sign-off, goals |
| Power of the top with its slices, TT, sustained | report | 162.5 mW | 180.4 mW | 162.6 mW | top sign-off |
| Top's own standard-cell power, TT, sustained | report | 5.84 mW | 6.54 mW | 5.90 mW | top sign-off, less its macros |
| Slice power, TT, sustained | report | 36.86 mW | 40.89 mW | 36.87 mW | slice sign-off |
| Slice static IR drop | 1.0% | VDD 0.13%, VSS 0.12% | VDD 0.21%, VSS 0.24% | VDD 0.19%, VSS 0.21% | slice sign-off |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.20%, VSS 1.01% | VDD 1.34%, VSS 1.12% | VDD 1.21%, VSS 1.01% | top sign-off |
| IR drop of both levels added up, per rail | 3.0% | VDD 1.33%, VSS 1.14% | VDD 1.55%, VSS 1.36% | VDD 1.40%, VSS 1.23% | own checks, IR drop |
| Idle standard-cell power against sustained | at most 15% | 2.14% | 2.10% (1.268 mW idle, 60.27 mW sustained) | 2.13% (1.156 mW idle, 54.25 mW sustained) | own checks, idle ratio |
| SLVT share of cells | at most 25% | slice 3.41%, top 10.12% | slice 2.54%, top 13.52% | the same layout | flow report |
| Slice cells, synthesized / routed | about 17,000 / 20,000 | 16,058 / 19,334 | 16,146 / 19,525 | the same layout | slice sign-off |
| Top cells, synthesized / routed | about 4,400 / 10,000 | 4,390 / 8,337 | 4,375 / 8,526 | the same layout | top sign-off |
| Cells and SRAMs as placed | about 90,000 and 34 | 85,673 | 86,626 cells, 32 banks and 2 pointer memories | the same layout | flow reports |
| Slice die, from 52% utilization | at most 28,030 um2 | 28,026 um2 | 130.896 x 214.110 um = 28,026 um2 | the same layout | slice sign-off |
| Top die | at most 148,890 um2, aspect about 2.5:1 | 148,885 um2 | 609.984 x 244.080 um = 148,885 um2, 2.499:1 | the same layout | top sign-off |
| Channels between slices | at most 12 um | 11.664 um | 11.664 um | the same layout | flow report of the floorplan |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6, top 28 | slice 6 of at most 852, top 28 | the same layout | own checks, scan shift |
| Scan inputs in func, proved uncaptured | all bits | not checked | 28 of 28 | the same layout | own checks, scan port proof |
| Control outputs unknown after reset, four-state | 0 | 0 | 0 | the same RTL | own checks, reset check |
| Hand-off read-back against sign-off | within 1 ps | 16 of 16 | 16 of 16 figures equal (8 a level) | 16 of 16 figures equal | `make handoff` |
| Mutants caught, default draws | sign-off's bars | slice and top 30 of 30, 19 of 20 | the same RTL and bench: not drawn again; top 111 now proved equivalent and slice 94 caught by an own check | the same | slice and top sign-off, `runs/mutants.rst` |
| DRC on drawn windows | 0 markers | 0 (slice 102 of 308, top 650 of 1,525) | 0 in slice 100 of 308 and top 629 of 1,525 windows (3 draws each) | the same GDS | sign-off and `--only drc --seed` runs |

### Open items and limits of this sign-off

`signoff/pending` is empty. Every target of both grades is met on layout run 23, and the placed-cell
goals of release 1.3 stand: the slice reached 19,525 against 19,550 once its flops were held at
RVT and its hold repair took delay cells, and the top 8,526 against 9,700.

These weaknesses stay listed:

- The slice's hold slack is +3.0 ps at FF, on the write data into a bank, whose timing view is
  typical-only and derated by 10%. It is a repaired margin, but a thin one.
- The top's clock tree is two trees in series, the datapath gate at the third level, so the
  top's registers see 427 ps of insertion at SS and the slices about 484 ps. The 5% derate acts on
  all of it between the levels. A tree with the gate at the root was not tried
  (`doc/integration.rst`, section Clock insertion).
- Crosstalk is timed nowhere. The buses into the slices are spaced on M4 to M7 and every net meets
  the slew limit with 15% in hand; the rest is left to the chip's own analysis
  (`doc/integration.rst`, section Crosstalk).
- The pointer memories are clocked 42 ps after the top's registers' mean; their read path has
  +101 ps in the flow at 800 ps.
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
- The idle-ratio check, the own cases, `make tag-proofs` and `make slot-timer-proof` do not run in
  CI.

## Release 1.5 in progress: spare cells and a metal-only ECO for short core resets

Release 1.4 is the signed-off release (commit d3bb8c6), and the figures above are its own. The
work tree on main is a release 1.5 base that is not signed off:

- Both levels carry spare cells, placed by `flow/common/spares.tcl` (slice 292 cells with 4 spare
  flops, top 266 with 38). `runs/spares.rst` records their cost. With them in, the slice's own
  cells came to 19,610 against its goal of 19,550, and that goal is open in `signoff/pending`.
  The top holds its goal (8,581 own cells against 9,700, 1,014 hold cells against 1,200).
- Global route repairs hold again after each slew repair, so that the slew repair no longer undoes
  it (`runs/slice_hold_margins.rst`: slice sign-off hold at FF +3.0 -> +11.1 ps on layout run 23's
  tree). The interface now gives the slice's output hold as 35 ps, as the constraints do.
- The ECO (eco/) is designed but not built. `eco/rtl.patch` adds a reset request and answer
  between the core and fabric sides of the crossing, and `eco/streamer_tb.patch` sweeps short
  resets inside the `core_reset_flip` run: it fails on the base RTL and passes with the patch. The
  formal proof (`make reset-handshake-proof`, `runs/reset_handshake.rst`) still finds a
  counterexample, in which a fabric reset makes the fabric answer one request twice, so the RTL
  change must be reworked before `flow/common/eco.tcl` builds it from the spares. The sign-off
  configurations `streamer_eco` and `streamer_eco_1250mhz` are drafts.
- Only the slice at 1.25 GHz was signed off on this base (27 checks passed, goals failed on the
  placed cells). The top and the 1.125 GHz grade were not run.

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
  `make pointer-idle` and `make root-gate-idle`).
- `make slice-gds`, `make streamer-gds` build a level to GDS; every stage saves its database in
  `build/flow/LEVEL/` and reruns only when the content of its inputs changes.
- `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF, an SDC for each speed grade,
  mode and corner, the scan chains and the pin table of both levels into `build/handoff/`, then
  reads each grade's SDCs back against that grade's sign-off reports (`doc/integration.rst`
  describes the views).
- `make signoff` rebuilds both levels and runs `signoff run` on the slice, then on the top, at
  the 1250 and 1125 MHz grades, the hand-off read-back and the project's own checks
  (`make own-checks`: SLVT share, idle ratio, four-state reset check, scan shift simulation,
  flat timing, the slice budget check, the IR drop of both levels added up per rail, the counter
  carry and wrap, and the slices' lockstep). The idle ratio, flat timing, budget and IR drop
  checks run at both grades, and `OWN_GRADES=1125` limits them to one.
- `scripts/hold_buffer_trace.tcl` counts a level's hold buffers by the pins that they delay.

`build/` is a link to a folder under `/var/cache` on the team's machines; a plain folder works
as well. The documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review table.
