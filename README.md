# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of a 1.125 GHz core clock. The top
level, `streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the
AHB-Lite control registers and the field stream output. It places one hardened partition,
`slice`, four times; each slice owns 128 fields and its share of the couplings in eight SRAM
banks. The design is implemented on ASAP7.

![The routed top level with its four slices](doc/images/streamer_route.png)

**Release 1.0.** The figures below come from layout run 9, built by `make signoff` in a clean
checkout of commit 422d930, and from `signoff run signoff/slice.toml --release` and
`signoff run signoff/streamer.toml --release` on that build, which both end in `SIGNOFF PASS`
(`runs/release.rst`). In the `make signoff` run the top's sign-off failed only its record check,
since the budget-driven top moved its figures past 2% from the earlier record; the new record
was written by `signoff run signoff/streamer.toml --record` and committed (cf1d70c), and the
release runs compare against it. The project's own checks pass except the slice budget check,
and the hand-off read-back matches sign-off in 15 of its 16 figures; both misses are listed in
`signoff/pending` and below.

**RTL freeze** is at commit 1f51206. No RTL change has been made since.

## Targets and results

"Slice sign-off" and "top sign-off" are the release runs of layout run 9, whose figures are in
`runs/signoff.csv`; "own checks" is `make own-checks` on the same build, as `make signoff` runs
it. The runs table is `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Flip interval, sustained workload | 8 cycles | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | bench, largest over all runs, top sign-off |
| Latency spread between slices | 0 | 0 | bench, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +28.6 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +16.6 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +77.7 ps | top sign-off |
| Top hold slack, all corners | at least 0 | +10.1 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +28.6 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +41.5 / +10.1 ps | own checks, flat timing |
| Flat shift, setup SS, hold SS and FF | at least 0 | +608.6 / +41.5 / +10.1 ps | own checks, flat timing |
| Slice port budgets, four placements, func | 400 ps, 20 ps in and out | every functional pin but slice 0 `out_valid` (-13.7 ps); `scan_in` -64.1 ps setup, -7.4 ps hold | own checks, slice budget check |
| Slice port budgets, four placements, shift | 3.0 ns, 20 ps | `core_rst_n` and `scan_in` -454.8 ps setup; `scan_in[1]` -7.4 ps hold; the rest met | own checks, slice budget check |
| Top port budgets | the interface's | met | top sign-off, timing of the ports |
| Clock insertion at the registers, SS, func | report | top 445.4 ps, slices 470.9 to 474.7 ps | own checks, flat timing |
| Slice static IR drop | 1.0% | VDD 0.19%, VSS 0.19% | slice sign-off |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.21%, VSS 1.02% | top sign-off |
| IR drop of both levels added up, per rail | 3.0% | VDD 1.40%, VSS 1.20% | slice and top sign-off |
| Idle standard-cell power against sustained | at most 15% | 2.01% (1.142 mW idle, 56.86 mW sustained) | own checks, idle ratio |
| SLVT share of cells, routed | at most 25% | slice 3.12%, top 8.37% | own checks, SLVT share |
| Slice cells, synthesized / routed | about 17,000 / 20,000 | 16,682 / 20,037 | slice sign-off / flow report |
| Top cells, synthesized / routed | about 4,400 / 12,000 | 4,390 / 12,164 | top sign-off / flow report |
| Cells and SRAMs as placed | about 92,000 and 34 | 92,312 cells, 32 banks and 2 pointer memories | flow reports |
| Power, sustained workload, TT | | slice 36.97 mW, top with its slices 163.5 mW | slice and top sign-off |
| Slice die, from 52% utilization | at most 28,030 um2 | 130.896 x 214.110 um = 28,026 um2, 54.2% used | slice sign-off |
| Top die | at most 148,890 um2, aspect about 2.5:1 | 609.984 x 244.080 um = 148,885 um2, 2.499:1 | top sign-off |
| Channels between slices | at most 12 um | 11.664 um | flow report of the floorplan |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6 of at most 852, top 28 | own checks, scan shift |
| Control outputs unknown after reset, four-state | 0 | 0 of 1,368 samples | own checks, reset check |
| Hand-off read-back against sign-off | within 1 ps | 15 of 16 figures; top func SS setup 1.27 ps apart (open) | make handoff |
| Mutants caught, default draws | sign-off's bars | slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (survivors below) | slice and top sign-off |
| DRC on drawn windows | 0 markers | 0 in slice 104 of 308 windows (3 draws), top 480 of 1,525 (2 draws) | sign-off and `--only drc --seed` runs |

### Open items and limits of this sign-off

Open, and listed in `signoff/pending` as the project's own items:

- Hand-off read-back (`make handoff`, which therefore fails): the top's stand-alone `func` SDC
  gives 76.5 ps of setup slack at SS where sign-off gives 77.7 ps, 1.27 ps apart against the
  1 ps allowed. A stand-alone SDC names one reference register for each port delay at both
  corners, while sign-off takes the one nearest each corner's own mean clock arrival.

- Slice budgets (`make slice-budget`, which therefore fails): slice 0's `out_valid` misses its
  400 ps output budget by 13.7 ps in `func`, because it feeds the enable of the top's
  datapath clock gate, whose clock arrives about 250 ps before the registers'. The scan inputs,
  and in `shift` also `core_rst_n`, come straight from the top's ports and miss by up to
  454.8 ps (`core_rst_n` in `shift`), and `scan_in[1]` misses the 20 ps
  minimum by up to 7.4 ps, because the top's own port budgets leave no room for the slice's; flat timing passes
  on all of them. `runs/slice_budgets.rst` gives the three attempts and the figures.

Open test weaknesses (`runs/mutants.rst`):

- Surviving mutants without a test: top 111 (the flip port's slot timer reset to 4; no port can
  see it within the specified clocks and reset length), top 11 and 12 (`out_valid` of slices 3
  and 1, which the top does not read; not proved), top 14 (the pointer table's read enable held
  on; not proved), top 101 (bit 26 of LOAD_COUNT, out of a short run's reach) and top 94.
- Top mutant 94 points at a design weakness: when a core reset lands during the core's
  acknowledge of a counter read, the RTL can end the read with OKAY and 0, where the interface
  says that an OKAY read returns the intact snapshot. The RTL is frozen and unchanged, and the
  bench still accepts either value.
- Slice mutants 94 and 104 (the root clock gate held open) show only in power. No bench run can
  see them; the idle-ratio check fails on the routed slice with that gate tied open (37.19% against the 15% limit on
  layout run 9, own case `idle_ratio_root`). Slice mutants 7 and 106 are proved to change `out_tag` only while
  `out_valid` is low (`make tag-proofs`).

Limits of this sign-off:

- The DRC deck runs on a sample of each die's windows; three draws of the slice covered 104 of 308
  windows and two of the top 480 of 1,525, not the whole die; the top's third draw did not finish. The banks and pointer memories are black boxes in DRC and LVS.
- The kit's SRAM models are typical-only, so slacks, power and IR figures through them are
  estimates.
- The clock-gate and reset-bypass cells are library cells instantiated in the RTL.
- The idle-ratio check and the own cases take about 20 minutes each and do not run in CI;
  `make tag-proofs` does not run in CI either.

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
- `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF, an SDC for each mode, the
  scan chains and the pin table of both levels into `build/handoff/`, then reads each SDC back
  against the sign-off reports (`doc/integration.rst` describes the views).
- `make signoff` rebuilds both levels and runs `signoff run` on the slice, then on the top, the
  hand-off read-back, and then the project's own checks (`make own-checks`: SLVT share, idle
  ratio, four-state reset check, scan shift simulation, flat timing and the slice budget check).

`build/` is a link to a folder under `/var/cache` on the team's machines; a plain folder works
as well. The documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review table.
