# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of a 1.125 GHz core clock. The top
level, `streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the
AHB-Lite control registers and the field stream output. It places one hardened partition,
`slice`, four times; each slice owns 128 fields and its share of the couplings in eight SRAM
banks. The design is implemented on ASAP7.

![The routed top level with its four slices](doc/images/streamer_route.png)

**Status.** Both levels reach GDS at 889 ps. `signoff run` ends in `SIGNOFF PASS` on the
slice and on the top, and the project's own checks (`make own-checks`) pass; the figures below
come from those runs on layout run 7 (`runs/runs.rst`). No item is open, so there is no `signoff/pending` file.
The known weaknesses are listed under "Limits of this sign-off" below.

**RTL freeze** is at commit 1f51206. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit message; none has been made since.

## Targets and results

Figures come from the runs named in the last column. "Slice sign-off" and "top sign-off" are
`signoff run signoff/slice.toml --record` and `signoff run signoff/streamer.toml --record` on
layout run 7; their figures are in `runs/signoff.csv` and short excerpts in
`runs/slice_signoff.rst` and `runs/streamer_signoff.rst`. "Own checks" is `make own-checks` on
the same layout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Flip interval, sustained workload | 8 cycles | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | bench `+test=workload`, top sign-off |
| Latency spread between slices | 0 | 0 | bench `+test=workload`, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +28.6 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +16.6 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +47.6 ps | top sign-off |
| Top hold slack, all corners | at least 0 | +11.0 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +22.7 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +39.0 / +12.1 ps | own checks, flat timing |
| Flat shift, setup SS, hold SS and FF | at least 0 | +576 / +45.3 / +19.5 ps | own checks, flat timing |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.21%, VSS 1.02% | top sign-off |
| Slice static IR drop | 1.0% | passed | slice sign-off |
| Idle standard-cell power against sustained | at most 15% | 2.00% (1.123 mW idle) | own checks, idle ratio |
| SLVT share of cells, routed | at most 25% | slice 3.12%, top 4.19% | own checks, SLVT share |
| Slice cells, synthesized / routed | about 25,000 | 16,682 / 20,037 | slice sign-off / flow report |
| Top cells, synthesized / routed | | 4,390 / 9,986 | top sign-off / flow report |
| Power, sustained workload, TT | | slice 36.97 mW, top 163.2 mW | slice and top sign-off |
| Slice die, from 52% utilization | | 130.896 x 214.110 um = 28,026 um2, 53.7% used | slice sign-off, floorplan check |
| Top die | aspect about 2.5:1 | 609.984 x 244.080 um = 148,885 um2, 2.499:1 | top sign-off, floorplan check |
| Channels between slices | at most 12 um | 11.664 um | floorplan check on run 7 |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6 of 852, top 28 flushed | own checks, scan shift |
| Control outputs unknown after reset, four-state | 0 | 0 of 1,368 samples | own checks, reset check |
| Mutants caught, slice and top draws | sign-off's bars | 1 survivor each (see below) | slice and top sign-off |

### Limits of this sign-off

- The DRC deck ran on a sample of each die's windows (the sign-off command draws them), not
  on the whole die; the banks and pointer memories are black boxes in DRC and LVS.
- The kit's SRAM models are typical-only, so slacks through the banks are estimates.
- Mutant survivors that no bench run can show: slice 94 (the slice's root clock gate held
  open, which changes power only; the idle-ratio check is the test that would show it, and it
  was not run on that mutant) and top 111 (the flip port's slot timer reset to 4 instead of 0,
  which has run down before any RUN or CLEAR can reach the core after a reset). A second draw
  of the top's mutants (`--seed 2`) left three alive: 11 (the reset condition of one slice's
  `out_valid` register inverted), 94 (the load condition of the counter snapshot inverted) and
  101 (bit 26 of the load word counter, which no short run reaches). They are open test
  weaknesses, not answered by a better test in this pass.
- The clock-gate and reset-bypass cells are library cells instantiated in the RTL.

## Using the repository

You need the machine's tools: the four team tools for synthesis, layout, simulation and
equivalence (listed with their versions and the step each runs in [tools/README.rst](tools/README.rst)),
OpenROAD and OpenSTA, KLayout, Verilator and the installed `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from that command counts as signed off.

The tools that name the team's synthesis, layout, simulation and equivalence programs are in
[tools/](tools/README.rst); everything else speaks of synthesis, the router or the simulator.

- `make test` is the test command. It runs what CI runs: the bench with the mutants of both levels through
  sign-off, the slice's flow through global placement with its checks, the equivalence of that
  netlist with the RTL, the early sign-off of both levels and the floorplan and scan check.
- `make slice-gds`, `make streamer-gds` build a level to GDS; every stage saves its database in
  `build/flow/LEVEL/` and reruns only when the content of its inputs changes.
- `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels into
  `build/handoff/`.
- `make signoff` rebuilds both levels and runs `signoff run` on the slice, then on the top, and
  then the project's own checks (`make own-checks`: SLVT share, idle ratio, four-state reset
  check, scan shift simulation and flat timing).

`build/` is a link to a folder under `/var/cache` on the team's machines; a plain folder works
as well. The documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review table.
