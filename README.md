# Rhone-CST coupling streamer

The coupling streamer keeps the 512 local fields of one annealing replica up to date. Each
accepted flip of a spin reads that spin's row of the coupling matrix and adds plus or minus twice
each coupling to every field, at one flip every 8 cycles of a 1.125 GHz core clock. The top
level, `streamer`, holds the flip port, the pointer table, the AXI4-Stream load port, the
AHB-Lite control registers and the field stream output. It places one hardened partition,
`slice`, four times; each slice owns 128 fields and its share of the couplings in eight SRAM
banks. The design is implemented on ASAP7.

![The routed top level with its four slices](doc/images/streamer_route.png)

**Release 1.1** is commit f950d69, layout run 11. `make signoff` in a fresh clone of that commit,
with `build/` linked to an empty folder and the locked limits beside it, passed end to end:
`SIGNOFF PASS` for the slice (29 checks) and the top (30 checks, the record compared), the hand-off
read-back with all 16 figures within 1 ps, and every own check. `signoff run CONFIG --release`
then passed at both levels (`runs/release.rst`). By the specification's definition (one such run
with `SIGNOFF PASS` at every level and the project's scripts passing) release 1.1 is signed off.
Layout run 11 rebuilt run 10 exactly, and `signoff/pending` holds no row.

**Release 1.2** is commit ada1b66: release 1.1 with the counter-read ECO on its routed top,
described under its own heading below. `make signoff` in a fresh clone of that commit (layout run
12 and ECO run 2) passed end to end with the ECO included, and `signoff run --release` passed on
the ECO's configuration and on the slice (`runs/release.rst`). By the specification's definition
release 1.2 is signed off. `signoff/pending` holds no row.

**RTL freeze** is at commit 1f51206. The only RTL change since is the lockstep assertion of the top
(8317dc9), which synthesis drops: the netlists are unchanged. Release 1.2's RTL is the committed
RTL with `eco/rtl.patch`, which `make eco` applies to a copy.

## Targets and results

"Slice sign-off" and "top sign-off" are the runs of layout run 11 inside `make signoff`, whose
figures are in `runs/signoff.csv`; "own checks" is `make own-checks` on the same build, as
`make signoff` runs it. Layout run 12, the release build of release 1.2, rebuilt run 11 and gave
the same figures. The runs table is `runs/runs.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Flip interval, sustained workload | 8 cycles | 8 | bench `+test=workload`, top sign-off |
| Flip latency, accept to first fields | at most 11 cycles | 9 | bench, largest over all runs, top sign-off |
| Latency spread between slices | 0 | 0 | bench, top sign-off |
| Slice setup slack at SS, extracted, 5% OCV | at least 0 | +39.3 ps | slice sign-off |
| Slice hold slack, all corners | at least 0 | +16.8 ps | slice sign-off |
| Top setup slack (slices by their views) | at least 0 | +58.7 ps | top sign-off |
| Top hold slack, all corners | at least 0 | +17.4 ps | top sign-off |
| Flat setup, func, SS | at least 0 | +39.3 ps | own checks, flat timing |
| Flat hold, func, SS and FF | at least 0 | +45.0 / +16.8 ps | own checks, flat timing |
| Flat shift, setup SS, hold SS and FF | at least 0 | +606.7 / +45.0 / +16.8 ps | own checks, flat timing |
| Slice port budgets, four placements, func and shift | one set, `doc/integration.rst` | met; worst margins +48.7 ps input setup, +90.1 ps output setup, +22.8 ps input hold, +50.9 ps output hold | own checks, slice budget check |
| Top port budgets | the interface's | met | top sign-off, timing of the ports |
| Clock insertion at the registers, SS, func | report | top 440.8 ps, slices 444.1 to 451.8 ps | own checks, flat timing |
| Top hold buffers | report | 3,575 (run 9: 3,634); cause and two attempts in `runs/slice_budgets.rst` | flow report |
| Slice static IR drop | 1.0% | VDD 0.13%, VSS 0.12% | slice sign-off |
| Top static IR drop, slices at their own power | 2.0% | VDD 1.20%, VSS 1.01% | top sign-off |
| IR drop of both levels added up, per rail | 3.0% | VDD 1.33%, VSS 1.14% | slice and top sign-off |
| Idle standard-cell power against sustained | at most 15% | 2.03% (1.116 mW idle, 54.85 mW sustained) | own checks, idle ratio |
| SLVT share of cells | at most 25% | slice 3.41%, top 10.96% routed | own checks, SLVT share |
| Slice cells, synthesized / routed | about 17,000 / 20,000 | 16,058 / 19,359 | slice sign-off / flow report |
| Top cells, synthesized / routed | about 4,400 / 12,000 | 4,390 / 11,884 | top sign-off / flow report |
| Cells and SRAMs as placed | about 92,000 and 34 | 89,320 cells, 32 banks and 2 pointer memories | flow reports |
| Power, sustained workload, TT | | slice 36.86 mW, top with its slices 163.2 mW | slice and top sign-off |
| Slice die, from 52% utilization | at most 28,030 um2 | 130.896 x 214.110 um = 28,026 um2, 54.0% used | slice sign-off |
| Top die | at most 148,890 um2, aspect about 2.5:1 | 609.984 x 244.080 um = 148,885 um2, 2.499:1 | top sign-off |
| Channels between slices | at most 12 um | 11.664 um | flow report of the floorplan |
| Scan chains, flushed in simulation | at most 1,000 flops a chain | slice 6 of at most 852, top 28 | own checks, scan shift |
| Control outputs unknown after reset, four-state | 0 | 0 of 1,368 samples | own checks, reset check |
| Hand-off read-back against sign-off | within 1 ps | 16 of 16 figures, at most 0.62 ps apart | make handoff |
| Mutants caught, default draws | sign-off's bars | slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (survivors below) | slice and top sign-off |
| DRC on drawn windows | 0 markers | 0 in slice 103 of 308 windows (3 draws), top 625 of 1,525 (3 draws) | sign-off and `--only drc --seed` runs |

### Open items and limits of this sign-off

Nothing is open in `signoff/pending`. These weaknesses stay listed:

- Surviving mutants of sign-off's draws without a test that catches them: top 111 (the flip
  port's slot timer reset to 4; no port can see it within the specified clocks and reset
  length) and top 94 (the counter data loads while no read completes, which returns the same
  held value). Top 11 and 12 (`out_valid` of slices 3 and 1) are caught by the own check
  `make lockstep`, top 101 (bit 26 of LOAD_COUNT) by `make count-wrap`, and top 14 (the pointer
  table's read enable held on, seen only in the memories' idle power) by `make pointer-idle`;
  sign-off's own mutant runs cannot see them (`runs/mutants.rst`).
- Slice mutants 94 and 104 (the root clock gate held open) show only in power, and the idle-ratio
  check fails on the routed slice with that gate tied open (own case `idle_ratio_root`). Slice
  mutants 7 and 106 are proved to change `out_tag` only while `out_valid` is low
  (`make tag-proofs`).
- The top's hold buffers mostly pad paths from the slices' outputs into the field merge
  registers that the real slice would meet without them, because the budget view lets an output
  change 15 ps after the slice's clock where the slice gives about 48 ps (`runs/slice_budgets.rst`).

Limits of this sign-off:

- The DRC deck runs on a sample of each die's windows, not the whole die. The banks and pointer
  memories are black boxes in DRC and LVS.
- The kit's SRAM models are typical-only, so slacks, power and IR figures through them are
  estimates.
- The clock-gate and reset-bypass cells are library cells instantiated in the RTL.
- The idle-ratio check, the own cases and `make tag-proofs` do not run in CI.

## Release 1.2: counter-read ECO

The ECO fixes the counter-read weakness of release 1.1 on its routed top, as a block owner fixes a
bug found after a release: `eco/rtl.patch` stops the core from taking a snapshot while it is in
reset, and `eco/streamer_tb.patch` adds the bench check that follows the interface (a sweep of the
core reset across the acknowledge of 74 counter reads). The check fails on the RTL of release 1.1
(13 reads end with OKAY and 0) and passes with the patch. The committed RTL, bench and scripts
stay as released, and `make eco` applies the patches to copies under `build/eco/src`, synthesizes
the patched top, plans the change from the function of every net (`scripts/eco_cones.py`) and
applies it to the routed database with every other cell locked (`flow/common/eco.tcl`).
`runs/eco.rst` records the run.

| Item | Figure | Run |
| --- | --- | --- |
| Cells added, removed, resized, moved | 78, 75, 0, 0 (goals: at most 100, 100 and 0 moved) | ECO sign-off, frozen and goals |
| Nets routed again | 296 by sign-off's count | ECO sign-off |
| Setup, hold | +33.8 ps, +17.9 ps (release 1.1: +58.7, +17.4) | ECO sign-off |
| Equivalence with the patched RTL | EQUIVALENT; NOT-EQUIVALENT against the released RTL | `make eco-equivalence` |
| The fault that takes the fix out again | caught by the patched bench | ECO sign-off, faults |
| Sign-off | `SIGNOFF PASS streamer_eco`, 31 checks, the release's routed top frozen | `signoff run signoff/streamer_eco.toml --record` |
| Hand-off read-back, own checks | own checks pass (flat setup +33.8 ps, hold +16.8 ps; budgets met; idle 2.04%); read-back 8 of 8 figures equal to sign-off's (the SDCs are written in sign-off's timer; before, func FF setup was 1.19 ps apart) | `make eco-handoff`, `make eco-own-checks` |
| Release build | `make signoff` in a fresh clone of ada1b66 passed end to end in 2 h 15 min, ECO included; the ECO's DEF equals ECO run 1's byte for byte | layout run 12, ECO run 2 |
| Release runs | `SIGNOFF PASS` with `--release` on `signoff/streamer_eco.toml` (32 checks) and `signoff/slice.toml` | same clone |

Release 1.2 is commit ada1b66 and is signed off by the specification's definition. It fixes the
design weakness of release 1.1: when a core reset lands during the core's acknowledge of a
counter read, release 1.1's RTL can end the read with OKAY and 0, where the interface says that
an OKAY read returns the intact snapshot; its committed bench accepts either value. With the
ECO's patched bench the sweep passes on the patched RTL and fails on release 1.1's. Sign-off's
top mutant 94 (the counter data loads while no read completes) still survives on the patched
RTL and bench, because with the snapshot held stable a load that comes early returns the same
value; it is listed above. The hand-off views of the ECO'd top are written to `build/eco/handoff/`
by `make eco`, beside the slice's of release 1.1.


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
  `make pointer-idle`, and the ECO's
  bench check, which must fail on the released RTL and pass with `eco/rtl.patch`).
- `make slice-gds`, `make streamer-gds` build a level to GDS; every stage saves its database in
  `build/flow/LEVEL/` and reruns only when the content of its inputs changes.
- `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF, an SDC for each mode and
  corner, the scan chains and the pin table of both levels into `build/handoff/`, then reads each
  SDC back against the sign-off reports (`doc/integration.rst` describes the views).
- `make eco` builds the ECO'd top in `build/eco/` from the release's routed top;
  `make eco-equivalence`, `make eco-handoff` and `make eco-own-checks` check it.
- `make signoff` rebuilds both levels and runs `signoff run` on the slice, then on the top, the
  hand-off read-back and the project's own checks (`make own-checks`: SLVT share, idle ratio,
  four-state reset check, scan shift simulation, flat timing, the slice budget check, the counter
  carry and wrap, and the slices' lockstep); then the ECO with its equivalence, its sign-off
  (`signoff run signoff/streamer_eco.toml`), read-back and own checks.

`build/` is a link to a folder under `/var/cache` on the team's machines; a plain folder works
as well. The documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review table.
