# Mariestad-NMS

Mariestad-NMS is the 3D bird's-eye-view proposal engine of a lidar perception
accelerator. It takes the anchors of one sensor's detection heads on a 256-bit
AXI4-Stream, decodes them into 3D boxes, keeps the best 256 candidates of each
of four classes in hardware heaps, removes overlapping boxes class by class
with rotated intersection-over-union engines, and sends the kept boxes to the
tracker as one score-ordered list on a 128-bit AXI4-Stream. Configuration is
on APB. The block is flat, in ASAP7 at 1.0 GHz, with eleven SRAM macros, full
scan on four shift-clock groups, and clock gating.

![Layout of run r13](doc/images/layout.svg)

The final layout of run r13, drawn by `scripts/layout_svg.py` (`make
layout-picture`) from its final DEF: standard cells in 2 um tiles coloured by
unit, the SRAM macros by name, the keep-out for the thermal sensor and
process monitor, the soft placement blockage over the heap RAM channel, and
the pin groups on their edges.

**Release 1.0: `signoff run --release` ends SIGNOFF PASS** on run r13, the
layout that commit f4483b6 builds (sign-off run 9, with the release bars:
31 checks passed; frozen, antenna and levels not applicable; sign-off run 8
without them gave the same): setup and hold are met in
func, shift and capture at SS, TT and FF, with no slew, capacitance or clock
slew miss and every goal met. The project's own register-skew target is
**not** met: skew inside clock groups 2 and 3 reaches 85.8 and 112.5 ps at SS
against 50 ps (`make clock-report`; see Status). Run r13 is the locked
outline (245.38 x 175.23 um) built by `make signoff` from a clean checkout of
commit 86f834e in one go (4 h 38 min, ending SIGNOFF FAIL on two hold
endpoints missed by 0.06 and 0.61 ps and on the rows for electrical and
clocks still in `signoff/pending` although both passed, sign-off run 7); the threshold-voltage
ECO stage's hold round of commit f4483b6 then closed those two endpoints on
the same routed database, and `make signoff` on that commit, with every stage
up to detailed routing unchanged, gave sign-off run 8. The table gives each
target against the figure of run r13 at commit f4483b6; timing comes from
sign-off's own extraction at each corner, and every figure that involves the
SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Measured on r13 | Source |
|---|---|---|---|
| Clock, func setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | SS: WNS +3.9 ps (+4.2 ps register to register; before the Vt ECO -18.4 ps on the stage's own extraction); TT +121.2 ps; FF +170.2 ps | sign-off run 8 |
| Hold, func | SS, TT and FF, 8 ps uncertainty | +12.7 ps SS, +11.4 ps TT, +4.8 ps FF (run 7, before the hold round: -0.06 ps SS, -0.61 ps FF) | sign-off runs 7 and 8 |
| Shift mode | setup and hold at SS, TT and FF | setup +1,374 ps; hold +12.7 ps SS, +11.4 ps TT, +4.8 ps FF | sign-off run 8 |
| Capture mode | setup and hold at SS, TT and FF | setup +1,398 ps; hold +10.8 ps SS, +11.4 ps TT, +4.8 ps FF | sign-off run 8 |
| Clock trees | four group trees of `clk` at one insertion delay, group means within 30 ps, register skew inside a group at most 50 ps at SS, clock slew at most 60 ps at TT | clock slew at most 52.5 ps at TT on every register clock pin (r12: 199 ps); group means 382.9 to 398.8 ps at SS in func, spread 16.0 ps (10.9 ps at FF); register skew inside groups 0 to 3: 44.4, 41.5, 85.8 and 112.5 ps at SS (two misses); sign-off: mean clk arrival at the port registers 392.0 ps at SS, port-register skew 20.5 ps (limit 50) | `make clock-report` (func), sign-off run 8 |
| Placed instances | about 50,000 (estimate), 100,000 planned ceiling | 93,432 cells synthesized, 106,084 standard cells placed after the tree, repair and hold buffers (85,493 without buffers and ties; 228,182 instances with fill, decap and taps) | sign-off (size), `scripts/check_vt.py` |
| Outline | at most 43,460 um2 (locked goal) | 42,997 um2, 245.38 x 175.23 um | sign-off (goals) |
| Utilization | 54 to 56% of the area outside macros, halos and keep-out on the final layout | 54.8% (13,813 um2 of cells in 25,220 um2) | `scripts/check_floorplan.py --final` |
| SLVT share | at most 32% of cells | 5.0% (96 cells swapped to SLVT by the Vt ECO) | `scripts/check_vt.py` |
| Routing | signals on M2 to M7, M8 and M9 power only | M2 to M7, 764,131 um of wire, no router violation; DRC clean beyond the stock blocks' rule classes (deck on 90 of 450 windows); LVS clean (SRAMs as LEF pins) | sign-off run 8 |
| Static IR, func | 2.4% at the workload's power | 0.75% VDD (5.26 mV), 0.80% VSS (5.62 mV) at 83.79 mW on the dense-scene workload (estimate: SRAM power as given, 4 and 2 mW); the project's map at 1.25 times 52.6 mW reads 0.93% and 0.97% | sign-off run 8 (power, ir), `make ir-estimate` |
| Static IR, shift | 3% at 1.25 times shift power | 0.73% VDD, 0.85% VSS at 1.25 times (39.98 mW at 1x: random scan data in all groups, 0.2 mW a macro), typical Liberty (an estimate, typical-only SRAM views) | `make ir-shift` in `make signoff` on f4483b6 |
| Electrical | Liberty's and the SDC's slew and capacitance limits, a buffer behind every port | no pin over a limit: worst slew 0.305 ns at SS, 0.317 ns at FF (limit 0.32; r12: 437 pins over, worst 0.578 ns); capacitance met; every port buffered | sign-off run 8 |
| Scan | 16 chains within 5%, no group over 27% | 16 chains of 635 to 636 flops, 3 lockup latches; chain check passes on the final netlist; the shift and capture simulation passes on the final netlist (0 mismatches; 2,552, 1,591, 1,362 and 1,476 flops clocked in capture by group) | `make check-final`, `make scan-shift-final` |
| Decoder rate | at least 1,990 anchors per 1,000 cycles | 2,000 | sign-off bench, workload run |
| Heap insertion | at most 16 cycles | 14.02 | sign-off bench, flood run |
| Coverage | 90% of lines and of branches | passes (6 of 6 items) | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 20 of 20 (one survivor, listed below) | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, levels | sign-off run 8 |

The RTL is frozen at commit 4f0f0fd (see the specification's RTL freeze
section). From then on an RTL change needs a reason from a report, a review
finding or a failing test.

## What you need

- `signoff`, the project's sign-off command, installed on the machine.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with the slang frontend, Verilator 5, Icarus Verilog 13, KLayout,
  Python 3.11.

## How to run

The test command, which CI runs on every landing:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutation
checks, the four-state reset check, synthesis through global placement with
the flow's own integration checks and the scan stitching and chain check, the
scan shift simulation on the stitched netlist and its failure on a chain
definition with two flops swapped, the early sign-off on the placed
database, and the floorplan, scan and Vt targets. Independent steps run side
by side within eight cores, each as soon as the steps it needs have passed,
and the run ends with a line of passed and failed steps. A clean clone took
13 minutes (778 s, 10 of 10 steps passed) beside a ten-thread layout run,
and a clean clone of commit 2a9a6d5 took 19 minutes (1,148 s, 10 of 10) on
an otherwise idle machine, with placement on three cores the longest step
(735 s); a clean clone of commit 8a636c4 took 1,238 s (10 of 10) with
`CI_CORES=4` beside a ten-thread detailed route, 38 s over the aim; a
clean clone of commit 0befefe took 1,122 s (10 of 10) at the default eight
cores beside a `signoff run --release` and `make views`, and a clean clone
of commit 4e0e420 took 868 s (10 of 10) on an otherwise idle machine.
`CI_CORES` sets the number of cores. The
stages can also be run one by one:

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, `build/flow/synth.v` |
| `make place` | floorplan, scan swap, power grid and global placement, each saved as a database under `build/flow/` |
| `make stitch` and `make check-scan` | scan chains stitched after placement, and the chain check |
| `make cts` | clock trees balanced by leaf and by group, with setup and hold repair in func |
| `make grt` | global route, the trees balanced again on the routes, repair in func |
| `make hold-shift`, `make hold-capture` | hold repair in the test modes on the global routes |
| `make route` | detailed route on M2 to M7 with decap and filler fill |
| `make eco-vt`, `make final` | the threshold-voltage ECO stage, the default (`ECO=vt`) (`flow/eco_vt.tcl`: cells of the failing setup paths swapped to SLVT; where that is not enough, the launching RAM's clock buffer one flavour faster and the capturing leaf's delay buffer one flavour slower; then the cells of the failing hold paths one flavour slower; on the extracted wires, no placement or routing change), then the final database and netlist from it; r13's closing database was made this way |
| `make eco`, `make final ECO=1` | the incremental ECO stage (`flow/eco.tcl`: slew and timing repair on the extracted wires, far clock leaves moved, incremental routing of the changed nets); `ECO=both` runs it after the threshold-voltage stage; it has not yet written a routed database (see Status); `ECO=0` takes the final database straight from routing |
| `make gds` | GDS streamed out with the kit's cell layouts |
| `make views` | hand-off views in `build/flow/views/`: GDS, LEF, Liberty per mode and corner, SPEF per corner, SDC per mode, netlists with and without physical cells, chain definition, IR maps; `scripts/check_views.py` fails on a missing or empty one |
| `make layout-picture` | the layout picture of this page, `doc/images/layout.svg` |
| `make signoff` | everything above from a clean checkout, the own checks, then `signoff run` |
| `make clock-report` | skew and insertion delay per group, every mode and corner |
| `make ir-estimate`, `make ir-shift` | static IR in func (vectorless estimate) and in shift |
| `make check-final` | floorplan, utilization, Vt and scan targets on the final layout |
| `make scan-shift-final` | shift and capture simulation through every chain of the final netlist |
| `make scan-shift-fail-once` | the same simulation on a chain definition with two flops swapped, which must fail |
| `scripts/reset_xcheck.sh rtl` | four-state reset check |
| `signoff run signoff/mariestad_nms.toml --only design,bench --out build/so-bench` | the testbench on the RTL |

Each stage saves its database and runs again only when the content of its
inputs changes. `make signoff` takes several hours and runs outside CI.

### Own checks

The project's scripts cover what `signoff` does not measure. Each has been
seen to fail on a bad input:

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/reset_xcheck.sh` | no control output unknown after reset (Icarus, four-state) | the patch `tests/faults/xcheck_unreset_tvalid.patch`, a `[[fault]]` of every sign-off run |
| `scripts/check_floorplan.py` | outline, utilization (54 to 56% on the final layout, `--final`), keep-out, pin edges, macro orientation, routing layers, scan groups | a DEF with one macro flipped to MX (`tests/cases/check_floorplan_bad.py`); r10's final layout at 51.0% |
| `scripts/check_vt.py` | SLVT share of cells | the r05 placement, 32.8% |
| `scripts/check_scan.py` | 16 chains within 5%, order, lockups, south pins | a chain definition with the instances of two positions swapped (`FAIL chain 0: netlist order differs from the definition`) |
| `scripts/scan_shift_sim.sh` | shift through every chain, each flop's state after each load, and a capture cycle | the same swapped definition (`MISMATCH first load, chain 0 position 0`), in CI and in `make signoff`; before the state check was added the swapped definition passed |
| `flow/ir_shift.tcl` | shift IR at 1.25 times shift power, random scan data, 0.2 mW a macro | `IR_SHIFT_LIMIT_PCT=0.5`, and a grid with its M8 straps removed |
| `flow/clock_report.tcl` | group means within 30 ps, register skew inside each group within 50 ps at SS, every sink clocked | r08's tree after hold repair, whose group means spread 31.2 ps at SS; r10's routed tree, whose register skew reached 55.1, 94.9 and 101.2 ps in groups 0, 1 and 3 |
| `scripts/check_views.py` | every hand-off view present and not empty | an emptied LEF and a missing capture-mode model (`make views-check-fail-once`) |
| `scripts/layout_svg.py` | draws the layout picture; stops on a DEF it cannot read | a DEF without its COMPONENTS section (`tests/cases/layout_svg_bad.py`) |
| `flow/ir_estimate.tcl` | func IR at 1.25 times the workload's power, activity from the suppression window | `IR_LIMIT_PCT=0.5` |
| `scripts/bump_sources.py` | feed points on the M9 straps under each bump | a DEF without M9 straps |

## Status

Records: `runs/r13_leaves_and_release_run.rst` for r13, the released
layout, `runs/r14_gate_clusters_and_detours.rst` and
`runs/r15_test_control_trees.rst` for the runs after it (and the runs
before it in `runs/`), the stage figures in `runs/runs.csv`, and sign-off's own
figures in `runs/signoff.csv` (written by sign-off run 10 on r13).

Closed:

- The specification, the interface and unit port descriptions, the review
  table, and the bit-exact reference model.
- The full RTL at full size, frozen at commit 4f0f0fd, with one change since
  (commit 7f8b95d): the suppressor's macro select in eight copies, for r10's
  worst setup paths (see the specification's RTL freeze section).
- The testbench passes under `signoff` on the RTL (eleven runs, 19 of 19
  items), coverage 1,907 of 1,907 lines and 1,136 of 1,136 branches, mutants
  29 of 30 and 20 of 20 in control logic; these run in CI.
- Sign-off: `signoff run` on r13 at commit f4483b6 (sign-off run 8) ended
  SIGNOFF PASS, 31 checks passed (slack, clocks, electrical, drc, lvs,
  routing, ir, power, equiv, gatesim, crossings and goals among them), with
  `signoff/pending` empty; `signoff run --release` (sign-off run 9, 44
  minutes at eight cores) ended SIGNOFF PASS with the release bars.
- The layout on the locked outline (r13): 245.38 x 175.23 um, 42,997 um2
  against at most 43,460 um2, 54.8% utilization; detailed routing with no
  violation in nine iterations (1 h 49 min at ten threads, peak 40.2 GB).
- Clock slew: at most 52.5 ps at TT on every register clock pin (r12: 199 ps
  on 62 pins). The tree stage now moves each leaf buffer that the tree
  builder put over a macro back onto its registers before every
  legalization (106 on r13's placement), and every clock gate that carries a
  subtree takes ICGx3.
- Slew and capacitance: no pin over a limit at any corner (r12: 437 pins over
  0.32 ns at SS). Repair on the global routes aims 30% inside the slew limit,
  in the global routing stage and again ahead of detailed routing.
- Setup and hold in func, shift and capture at SS, TT and FF on sign-off's
  extraction. The threshold-voltage ECO stage (`make eco-vt`) took func setup
  at SS from -18.4 to +3.7 ps on its own extraction (96 cells to SLVT) and,
  with its hold round, hold from -0.6 to +4.8 ps (two flops and one SRAM
  clock buffer one flavour slower), with no wire changed.
- Hold padding: 6,421 hold buffers after the test-mode stages (4,632 on
  shift links, 167 on macro inputs, 1,622 functional), against 7,839 on r12.
- `make signoff` from a clean checkout in one go: commit 86f834e, 4 h 38 min
  (layout through GDS 3 h 20 min), 7 of 9 steps passed; it failed the
  project's clock report (register skew) and the sign-off command (two hold
  endpoints, and the rows for electrical and clocks still pending although
  both passed). The stages of a clean checkout repeat exactly at ten
  threads: its placement, stitched chains and tree database were identical
  to the cached build's.
- The incremental ECO stage (`make eco`): its router explosion (1.5 million
  violations 30% into the first iteration) came from extracting in the
  session that routes, which drops the router's patch shapes; with the
  extraction in a session of its own the same change stood at 8,472
  violations at 30% (a full route: 8,783). The run was stopped at 80% of its
  first iteration to free the machine, so the stage has still not written a
  routed database.
- Hand-off views (`make views`) and IR maps of both modes with their
  pictures; integration notes in `doc/integration.rst`.
- CI within 20 minutes: a clean clone of commit c8976a1 passed 10 of 10 in
  855 s at the default eight cores on an idle machine, and a clean clone of
  commit 0befefe 10 of 10 in 1,122 s beside a sign-off run and `make views`;
  a clean clone of commit 4e0e420 10 of 10 in 868 s on an idle machine; a
  clean clone of commit 02e8672 (every file that CI runs as on main's last
  commit) 10 of 10 in 2,127 s with five cores beside the r14 layout run;
  a clean clone of commit 240c4e6 10 of 10 in 1,972 s with five cores
  beside r15's views, r15b's release run and a tree-stage run.

Run r14 (`runs/r14_gate_clusters_and_detours.rst`) is `make signoff` in one
go from a clean clone of commit 02e8672, which changes the tree and global
routing stages for the register skew: clock gates share a leaf buffer only
within 20 um, and the global routing stage delays the early leaves of a
group towards registers that detoured routes leave late. Its final layout
passes the project's clock report in every mode (register skew inside groups
0 to 3 at SS 44.0, 41.8, 44.3 and 44.3 ps in func; r13: 44.4, 41.5, 85.8
and 112.5), but `signoff run --release` on it fails electrical: 19 scan
enable pins of one net over the 0.32 ns slew limit at SS (0.331 ns; 45
pins, 0.348 ns, at FF), 95 SE pins behind one BUFx24 that the placement
stage's repair had put there.

Run r15 (`runs/r15_test_control_trees.rst`) is `make signoff` in one go
from a clean clone of commit 9ef5176, whose placement stage builds the
`scan_en` and `test_mode` trees itself with at most 32 loads a net (r14: up
to 103). Layout through GDS took 4 h 20 min (detailed routing 2 h 9 min,
peak 40.4 GB), 55.5% utilization, SLVT 5.1%. Its sign-off step passed
electrical (19 of 19; worst slew 298 ps on the stage's extraction) and
failed slack on one path (func setup -13.6 ps at SS, a kept-flag RAM read
whose cells were all SLVT) and clocks on one register clock pin (120.3 ps
of clock slew at TT against 60, heap 1's `entry_q[92]`, clocked from a leaf
35 um away across the heap 3 box macro). The project's clock report on it
fails too: register skew 43.4, 54.4, 77.1 and 60.4 ps in groups 0 to 3 at
SS, the latest registers below clock gates whose subtrees came out late
with r15's placement. The threshold-voltage stage of commit 2a40868 then
closed the setup path without a wire change (the RAM's clock buffer one
flavour faster, the capturing leaf's delay buffer one slower: -13.6 to
+3.3 ps on its own extraction), and `signoff run --release` on that
layout, r15b, ended SIGNOFF FAIL on clocks alone: 30 checks passed (slack
63 of 63 items, func setup +3.3 ps at SS, hold at least +1.4 ps; electrical
19 of 19; record within 2% of r13's figures), and the clock-slew item of
each mode failed on that one register. r15 and r15b are not released; every
other figure in this README is r13's.

Open:

- Register skew on the released layout: r13 (Release 1.0) has 85.8 and
  112.5 ps inside groups 2 and 3 at SS against the project's 50 ps. r14's
  layout met it but failed electrical; r15, which fixed electrical, misses
  it in groups 1 to 3. The gated subtrees are the late end in r15; the
  early-leaf raising on the global routes reaches them on one placement
  (r14) and not on another (r15). Not closed by the flow yet.
- Clock slew on r15: one leaf drove a register 35 um away, because the
  tree stage's pull of far leaves took the tree builder's dummy load under
  the leaf for the leaf's nearest load and never moved it. Commit 240c4e6
  leaves dummies out and moves them with their leaf (on r15b's final
  database it then finds 13 such leaves, up to 44.6 um). Run from the tree
  stage through global routing on r15's placement (r16, eight threads, not
  routed in detail): no far leaf left, register skew on the global routes
  37.2 to 40.7 ps in the four groups (r15: up to 86.8), no overflow (r15:
  50), setup -4.4 ps on one endpoint (r15: -36.4).
- `make signoff` in one go from a clean checkout of the released commit.
  The one-go run was made on commit 86f834e, whose layout missed hold on two
  endpoints; the released layout of f4483b6 reused that run's stages up to
  detailed routing (their stamps matched) and reran the ECO stage and
  everything after it (`make signoff`: 8 of 9 steps passed in 94.6 minutes,
  the clock report failing as above). The one-go runs of r14 and r15 ended
  on the misses above (r15: 7 of 9 steps passed in 5 h 57 min, GDS after
  4 h 20 min).
- The incremental ECO stage has not written a routed database. On r14's
  Vt-stage database (`ECO=both`, which runs it after the threshold-voltage
  stage) its repair closed all 45 slew misses with 70 buffers, but its
  detailed route of 284 nets stood at 1,270 violations and 37.8 GB 30% into
  the first iteration and was stopped.

Known weaknesses:

- The func and capture checks time the shift links (Q to SI), because the
  scan flop's check arc on SI has no condition that case analysis removes.
  Hold repair pads them in every mode: 4,632 of r13's 6,421 hold buffers end
  on an SI pin, and the thinnest hold path at FF (+4.8 ps) is such a link.
- Hold slack is thin: +4.8 ps at FF in every mode on r13, under the 4 to 6 ps
  by which a block's hold can read worse in flat timing at the top.
- Slew is close to its limit on r13: 0.317 ns at FF against 0.32 ns, on a
  scan enable pin in heap 2. The scan enable tree is now built with at most
  32 loads a net (r15: worst slew 298 ps, on a heap 3 queue data net).
- The hold round of the threshold-voltage ECO stage slowed heap 0's box RAM
  clock buffer to RVT, so that RAM is clocked about 13 ps later than the
  tree stage placed it; its read paths keep over 770 ps of setup slack and
  its write inputs over 20 ps of hold slack on the stage's own extraction.
- The incremental ECO stage (`ECO=1`, `ECO=both`) has not yet written a
  routed database (see Open). The threshold-voltage stage serves only where
  a Vt swap is enough.
- The router's memory: r13's detailed route peaked at 40.2 GB of the
  machine's 48 GB at ten threads (r12: 41.4 GB, r15: 40.4 GB). The memory
  grows with the share of the die that the first iteration has walked, not
  with the number of nets routed: the ECO stage's route of 284 nets at four
  threads reached 37.8 GB 30% into its first iteration, where r14's full
  route at ten threads stood at 28.0 GB. No cause inside the router has
  been found; a second routing run cannot share the machine.
- Global routing overflow: 41 edges on r13 (r12: 9) after the slew repair's
  985 buffers; detailed routing cleared them.
- `make clock-report` stops at its first failing report (func at SS), so
  `make signoff` wrote no shift or capture report for r13; `make -k
  clock-report` afterwards gave the same skew in shift, and in capture at SS
  also 50.0 ps in group 0, just over the bound, with the group means within
  16.5 ps.
- The box row's east end: the box macros' read data crosses the fourth box
  macro on M6, where global routing overflows first.
- The bench compared box-port beats while `test_mode` was high, which failed
  the gate-level crossing run from random starts; it now checks the box port
  in functional mode only, so nothing checks that port in test mode.
- One mutant survives: inverting bit 2 of the phase in heap 2's idle decode
  empties the heap and its queue in MERGE instead of IDLE. Every frame passes
  MERGE before IDLE and nothing reads heap 2 in MERGE, so no port changes
  (1.37 million port compares over the eleven runs, none different), while
  the heap's count reads 0 a phase early. The bench may not look inside the
  design, so no bench assertion can catch it.
- The bench's crossing run sweeps `presetn` across table reads at a 5 ns
  `clk`, outside the specified clock ratio, to reach the last crossing states.
- The overlap engine measures the intersection on an 8 x 8 lattice, so its
  area error is up to one lattice cell for each cell that the other box's edge
  crosses.
- The functional IR map counts each macro at the requirement's 4 and 2 mW,
  while sign-off's power figure also adds the macros' Liberty power.
- DRC ran on 90 of the die's 450 windows (sign-off's sample); the other
  windows have not been checked.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/tables/` generates the decoder's tables |
| `sim/` | the project's overwriting models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | vector generators, vectors (`tests/cases/`), unit benches, planted faults |
| `constraints/` | one SDC for each mode: `func`, `shift`, `capture` |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scan/` | the scan chain definition written by the stitching stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, unit ports, heap schedule, review table, integration notes |
| `runs/` | the run table and a record of each run that decided something |
