# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of a 1.125 GHz core clock. The top
level, `streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the
AHB-Lite control registers and the field stream output. It places one hardened partition,
`slice`, four times; each slice owns 128 fields and its share of the couplings in eight SRAM
banks. The design is implemented on ASAP7.

![The routed top level with its four slices](doc/images/streamer_route.png)

The routed top of layout run 15, as `make streamer-image` draws it (`flow/common/image.tcl`),
reduced to 1,200 pixels and 256 colours with ImageMagick
(`convert IN -resize 1200x -colors 256 PNG8:OUT`); `doc/images/slice_route.png` is the slice of
layout run 13, which run 15 keeps.

**Release 1.3** is commit 966b220, layout run 16: release 1.2 with the counter-read fix in the
RTL and the bench (the bench is the locked copy), and the top's hold padding at the slice
boundary recovered. The top's hold buffers fell from 3,575 to 983 and its placed cells from
11,884 to 8,337, against targets of 1,200 and 9,700 (`runs/slice_budgets.rst`, section Hold
padding at the slice boundary, release 1.3: fourteen attempts, a to n). `signoff/pending` is
empty. `make signoff` in a fresh clone of that commit passed end to end, and
`signoff run signoff/LEVEL.toml --release` passed there at both levels with the testbench lock
judged, so release 1.3 is signed off (`runs/release.rst`).

The first candidate, commit 34c70f9 (layout run 14), reached 1,560 hold buffers and 9,963 placed
cells and was not signed off; it is kept in the record (`runs/release.rst`).

| Release | Commit | What changed | Signed off |
| --- | --- | --- | --- |
| 1.0 | 422d930 | First release: both levels to GDS, the top laid out against the slice's budget views, hand-off views | yes, layout run 9; the hand-off and own checks were run by hand after the record failed once |
| 1.1 | f950d69 | Slice budgets from each pin's real launch or capture, one SDC per mode and corner | yes, layout run 11 |
| 1.2 | ada1b66 | Counter-read ECO on release 1.1's routed top | yes, layout run 12 and ECO run 2 |
| 1.3 | 966b220 | Counter-read fix folded into the RTL, hold padding recovered | yes, layout run 16 |
| (1.3 candidate) | 34c70f9 | The same, with the first three changes at the padding | no: top placed cells 9,963 against the goal of 9,700, layout run 14 |

Release 1.2 is rebuilt from its own commit: `git checkout ada1b66`, then `make signoff` with
`build/` empty, which builds release 1.1, applies `eco/rtl.patch` and `eco/streamer_tb.patch` to
copies and runs the ECO and its sign-off (`runs/eco.rst`). The ECO's flow left the build in
release 1.3, because its patches are now part of the RTL and the bench.

**RTL freeze** is at commit 1f51206. Since then the lockstep assertion of the top (8317dc9), which
synthesis drops, and the counter-read fix of release 1.2's ECO (no snapshot is taken while the
core is in reset, `rtl/top/fabric_core_bridge.sv`) have changed the RTL. The fix's fault, which
takes it out again, is a `[[fault]]` of the top's sign-off and the bench catches it.

## Targets and results

"Slice sign-off" and "top sign-off" are `signoff run signoff/LEVEL.toml --record` on layout run 15,
whose figures are in `runs/signoff.csv`; "own checks" is `make own-checks` in `make signoff` of
layout run 16, which rebuilt run 15 (`runs/release.rst`). Run 15's slice is run 13's, byte for
byte. Release 1.2's figures are those of layout run 12. The runs table is `runs/runs.rst`.

| Target | Limit | Release 1.2 | Release 1.3 | Run |
| --- | --- | --- | --- | --- |
| Flip interval, sustained workload | 8 cycles | 8 | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | 9 | bench, largest over all runs, top sign-off |
| Latency spread between slices | 0 | 0 | 0 | bench, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +39.3 ps | +38.5 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +16.8 ps | +15.9 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +58.7 ps | +17.5 ps | top sign-off |
| Top hold slack, all corners | at least 0 | +17.4 ps | +1.2 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +39.3 ps | +17.5 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +45.0 / +16.8 ps | +42.6 / +16.2 ps | own checks, flat timing |
| Flat shift, setup SS, hold SS and FF | at least 0 | +606.7 / +45.0 / +16.8 ps | +623.6 / +21.8 / +1.2 ps | own checks, flat timing |
| Slice port budgets, four placements, func and shift | one set, `doc/integration.rst` | met | met; worst margins +78.5 ps input setup, +107.7 ps output setup, +3.5 ps input hold, +56.3 ps output hold (against 35 ps) | own checks, slice budget check |
| Top port budgets | the interface's | met | met | top sign-off, timing of the ports |
| Clock insertion at the registers, SS, func | report | top 440.8 ps, slices 444.1 to 451.8 ps | top 445.3 ps, slices 497.5 to 501.9 ps (45 ps later by design, 52 to 57 ps as built) | own checks, flat timing |
| Top hold buffers | at most 1,200 | 3,575 | 983, of which 941 delay cells | flow report, `scripts/hold_buffer_trace.tcl` |
| Top placed cells | at most 9,700 | 11,884 | 8,337 | top sign-off, goals |
| Slice placed cells | at most 19,550 | 19,359 | 19,334 | slice sign-off, goals |
| Power of the top with its slices, TT, sustained | report | 163.2 mW | 162.5 mW (162.54) | top sign-off |
| Top's own standard-cell power, TT, sustained | report | 6.50 mW | 5.84 mW | top sign-off, less its macros |
| Slice static IR drop | 1.0% | VDD 0.13%, VSS 0.12% | VDD 0.13%, VSS 0.12% | slice sign-off |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.20%, VSS 1.01% | VDD 1.20%, VSS 1.01% | top sign-off |
| IR drop of both levels added up, per rail | 3.0% | VDD 1.33%, VSS 1.14% | VDD 1.33%, VSS 1.14% | slice and top sign-off |
| Idle standard-cell power against sustained | at most 15% | 2.03% | 2.14% (1.148 mW idle, 53.59 mW sustained) | own checks, idle ratio |
| SLVT share of cells | at most 25% | slice 3.41%, top 10.96% | slice 3.41%, top 10.12% routed | own checks, SLVT share |
| Slice cells, synthesized / routed | about 17,000 / 20,000 | 16,058 / 19,359 | 16,058 / 19,334 | slice sign-off / flow report |
| Top cells, synthesized / routed | about 4,400 / 10,000 | 4,390 / 11,884 | 4,390 / 8,337 | top sign-off / flow report |
| Cells and SRAMs as placed | about 90,000 and 34 | 89,320 | 85,673 cells, 32 banks and 2 pointer memories | flow reports |
| Slice die, from 52% utilization | at most 28,030 um2 | 28,026 um2 | 130.896 x 214.110 um = 28,026 um2 | slice sign-off |
| Top die | at most 148,890 um2, aspect about 2.5:1 | 148,885 um2 | 609.984 x 244.080 um = 148,885 um2, 2.499:1 | top sign-off |
| Channels between slices | at most 12 um | 11.664 um | 11.664 um | flow report of the floorplan |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6, top 28 | slice 6 of at most 852, top 28 | own checks, scan shift |
| Control outputs unknown after reset, four-state | 0 | 0 | 0 of 1,368 samples | own checks, reset check |
| Hand-off read-back against sign-off | within 1 ps | 16 of 16 within 1 ps | 16 of 16 figures equal (SDCs written in sign-off's timer) | `make handoff` |
| Mutants caught, default draws | sign-off's bars | slice and top 30 of 30, 19 of 20 | slice and top 30 of 30, 19 of 20; top seeds 2 and 3: 29 and 28 of 30, 18 and 20 of 20 (survivors below; seed draws run on the same RTL and bench with layout run 13) | slice and top sign-off, `--only mutants --seed` |
| DRC on drawn windows | 0 markers | 0 (slice 103 of 308, top 625 of 1,525 windows) | 0 in slice 102 of 308 windows (run 13's slice), top 650 of 1,525 (run 15; 3 draws each) | sign-off and `--only drc --seed` runs |

### Open items and limits of this sign-off

`signoff/pending` is empty: both of its rows of release 1.3's first candidate (the top's
placed-cell goal and the project's own row for its hold buffers) are met. Of the top's 983 hold
cells, 414 delay the load port's beat and write registers, which the interface's minimum input
delay of 0 and the lead of the beat registers need, about 430 the slices' inputs, which the
slices' designed clock offset needs, and 74 the merge registers. Two changes of the top's layout
flow did it, after the three attempts at the budgets and the clock offset: the router's own
repairs against switching neighbours on nets into and over the slices are off, and its hold
repair may use the kit's delay cells (`runs/slice_budgets.rst`).

These weaknesses stay listed:

- Sign-off's default draws leave top 111 (the flip port's slot timer reset to 4) and slice 94
  (the root clock gate held open) as survivors, because its own mutant runs see neither. Top 111
  is proved equivalent by `make slot-timer-proof`: no port can see it with the specified clocks
  and a core reset of at least three fabric cycles. With `core_rst_n` low for less than one fabric
  cycle the proof fails, and its trace shows a weakness of the RTL itself, which the specified
  minimum excludes: a RUN written before the fabric sees the reset reaches the core after its
  reset, so the core does not come back stopped. Slice 94, and slice 104 of the same
  gate, are caught by `make root-gate-idle`, which fails on a pulse of a slice's root clock while
  the slice is idle in the bench's `power_up` and `workload` runs, and by the own case
  `idle_ratio_root` on the routed slice. Earlier draws left top 94 (the counter data loads while
  no read completes, which returns the same held value) without a test. Top 11 and 12 (`out_valid`
  of slices 3 and 1) are caught by the own check `make lockstep`, top 101 (bit 26 of LOAD_COUNT)
  by `make count-wrap`, and top 14 (the pointer table's read enable held on, seen only in the
  memories' idle power) by `make pointer-idle`; sign-off's own mutant runs cannot see them
  (`runs/mutants.rst`).
- Slice mutants 7 and 106 are proved to change `out_tag` only while `out_valid` is low
  (`make tag-proofs`).
- The top's worst hold path is `core_rst_n` through the reset bypass into `u_control.stretch[0]`
  in shift mode at FF, +1.2 ps. The layout flow holds `scan_mode` at 0 and so neither times nor
  repairs that path; only sign-off's shift mode and the flat check see it. Its slack is what the
  placement left, not a repaired margin.
- The top's worst setup path, +17.5 ps at SS, is the pointer memory's read into
  `u_pointer.start[35]`; it was +40.3 ps on the same path in a layout that differed only by the
  hold cells (`runs/slice_budgets.rst`, try m).
- The router's repairs against switching neighbours are off at the top. Sign-off's timer reads no crosstalk, so nothing in
  this sign-off judges coupling on the long nets into and over the slices.
- The HB delay cells that the top's hold repair uses are barred elsewhere by the platform's list
  of cells kept out; the slice does not use them.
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
