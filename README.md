# Mariestad-NMS

Mariestad-NMS is the 3D bird's-eye-view proposal engine of a lidar perception
accelerator. It takes the anchors of one sensor's detection heads on a 256-bit
AXI4-Stream, decodes them into 3D boxes, keeps the best 256 candidates of each
of four classes in hardware heaps, removes overlapping boxes class by class
with rotated intersection-over-union engines, and sends the kept boxes to the
tracker as one score-ordered list on a 128-bit AXI4-Stream. Configuration is
on APB. The block is flat, in ASAP7 at 1.0 GHz, with eleven SRAM macros, full
scan on four shift-clock groups, and clock gating.

![Layout of run r20](doc/images/layout.svg)

The final layout of run r20 (identical, file for file, to the picture of
run r19), drawn by `scripts/layout_svg.py` (the script that `make
layout-picture` runs) from its final DEF: standard cells in 2 um
tiles coloured by unit, the SRAM macros by name, the keep-out for the
thermal sensor and process monitor, the soft placement blockage over the
heap RAM channel, and the pin groups on their edges.

**Release 1.2: `signoff run --release` ends SIGNOFF PASS** on run r20, the
layout that `make signoff` builds in one go from a clean checkout of commit
29df47e. r20 passed all 9 steps of the one-go run in 18,451 s at ten
threads (layout through GDS 12,753 s), the project's own clock report
among them: register skew inside every clock group is at most 49.9 ps at
SS against 50 ps (group 2, by 0.1 ps; see Known weaknesses). The release
run (`--out build/signoff/release20`) passed 31 checks, with frozen,
antenna and levels not applicable: setup and hold are met in func, shift
and capture at SS, TT and FF, with no slew, capacitance or clock-slew miss
and every goal met. r20 repeats run r19, the same command on the same
commit, whose build was lost in a machine shutdown during its views step
after its own release run had passed; every stage input and every figure
that both runs report are equal. Release 1.2 supersedes Release 1.1 (run
r17, commit aea0676), whose layout missed the skew target in group 2
(73.5 ps). The flow files that build the layout have not changed since
29df47e. The table gives each target against the figure of run r20;
timing comes from sign-off's own extraction at each corner, and every
figure that involves the SRAMs rests on their typical-only views and is an
estimate.

| Target | Limit | Measured on r20 | Source |
|---|---|---|---|
| Clock, func setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | SS: WNS +9.1 ps (before the Vt ECO -47.6 ps on the stage's own extraction); TT +131.2 ps; FF +180.8 ps | release run |
| Hold, func | SS, TT and FF, 8 ps uncertainty | +6.6 ps SS, +11.6 ps TT, +3.4 ps FF | release run |
| Shift mode | setup and hold at SS, TT and FF | setup +1,404 ps; hold +9.3 ps SS, +11.6 ps TT, +3.4 ps FF | release run |
| Capture mode | setup and hold at SS, TT and FF | setup +1,384 ps; hold +3.0 ps SS, +10.8 ps TT, +3.4 ps FF | release run |
| Clock trees | four group trees of `clk` at one insertion delay, group means within 30 ps, register skew inside a group at most 50 ps at SS, clock slew at most 60 ps at TT | clock slew at most 23.2 ps at TT on every register clock pin; group means 382.5 to 403.8 ps at SS in func, spread 21.3 ps (6.6 ps at FF); register skew inside groups 0 to 3: 37.6, 39.4, 49.9 and 38.4 ps at SS in func, the same in shift, and 43.2, 39.4, 49.9 and 38.4 ps in capture; sign-off: mean clk arrival at the port registers 394.3 ps at SS, port-register skew at most 36.4 ps (FF; limit 50) | `make clock-report`, release run |
| Placed instances | about 50,000 (estimate), 100,000 planned ceiling | 93,432 cells synthesized, 107,460 standard cells on the final layout with the tree, repair and hold buffers (85,493 without buffers and ties; 229,386 instances in the final DEF with fill, decap and taps) | sign-off (size), `scripts/check_vt.py`, `scripts/check_floorplan.py` |
| Outline | at most 43,460 um2 (locked goal) | 42,997 um2, 245.38 x 175.23 um | sign-off (goals) |
| Utilization | 54 to 56% of the area outside macros, halos and keep-out on the final layout | 55.1% (13,887 um2 of cells in 25,220 um2) | `scripts/check_floorplan.py --final` |
| SLVT share | at most 32% of cells | 5.1% (74 cells swapped to SLVT by the Vt ECO) | `scripts/check_vt.py` |
| Routing | signals on M2 to M7, M8 and M9 power only | M2 to M7, 760,412 um of wire, no router violation; DRC clean beyond the stock blocks' rule classes (deck on 90 of 450 windows); LVS clean (SRAMs as LEF pins) | release run |
| Static IR, func | 2.4% at the workload's power | 0.75% VDD (5.25 mV), 0.80% VSS (5.61 mV) at 84.46 mW on the dense-scene workload (estimate: SRAM power as given, 4 and 2 mW); the project's map at 1.25 times 53.3 mW reads 0.93% and 0.97% | release run (power, ir), `make ir-estimate` |
| Static IR, shift | 3% at 1.25 times shift power | 0.74% VDD, 0.90% VSS at 1.25 times (40.58 mW at 1x: random scan data in all groups, 0.2 mW a macro), typical Liberty (an estimate, typical-only SRAM views) | `make ir-shift` in the one-go run |
| Electrical | Liberty's and the SDC's slew and capacitance limits, a buffer behind every port | no pin over a limit: worst slew 0.298 ns at SS, 0.270 ns at TT, 0.268 ns at FF (limit 0.32); capacitance met; every port buffered | release run |
| Scan | 16 chains within 5%, no group over 27% | 16 chains of 635 to 636 flops, 3 lockup latches; chain check passes on the final netlist; the shift and capture simulation passes on the final netlist (0 mismatches; 2,552, 1,591, 1,362 and 1,476 flops clocked in capture by group) | `make check-final`, `make scan-shift-final` |
| Decoder rate | at least 1,990 anchors per 1,000 cycles | 2,000 | sign-off bench, workload run |
| Heap insertion | at most 16 cycles | 14.02 | sign-off bench, flood run |
| Coverage | 90% of lines and of branches | 1,907 of 1,907 lines, 1,136 of 1,136 branches | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 20 of 20 (one survivor, listed below) | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, levels | release run |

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
| `make grt` | global route, the trees balanced again on the routes, repair in func, a last round against late leaves on the final routes, and their register skew and detoured clock nets (`reports/grt_clock_detours.rpt`) |
| `make hold-shift`, `make hold-capture` | hold repair in the test modes on the global routes |
| `make route` | detailed route on M2 to M7 with decap and filler fill |
| `make route-steps` | a probe of the router's memory, not part of `make signoff`: the detailed route step by step with its first four iterations on clips of `ROUTE_FIRST_CLIP` gcells (14 by default), written to `route_steps.odb`; see Known weaknesses |
| `make eco-vt`, `make final` | the threshold-voltage ECO stage, the default (`ECO=vt`) (`flow/eco_vt.tcl`: cells of the failing setup paths swapped to SLVT; where that is not enough, the launching RAM's clock buffer one flavour faster and the capturing leaf's delay buffer one flavour slower; then the cells of the failing hold paths one flavour slower; on the extracted wires, no placement or routing change), then the final database and netlist from it; r17's closing database was made this way |
| `make eco`, `make final ECO=1` | the incremental ECO stage in two parts: `flow/eco.tcl` repairs slew and timing on the extracted wires with the clock nets dont-touch, legalizes only the new and resized cells and gives the changed nets new guides by incremental global routing (`eco_placed.odb`); `flow/eco_route.tcl`, run by `scripts/eco_route.sh`, routes only those nets: one incremental pass on clips of 21 gcells, one repair pass on clips of 21 gcells (the router routes every clip in that iteration), then the stock repair iterations, which route only clips with violations; it runs again with a net's wires destroyed where the router stops on a pin without access point (`DRT-1231`); `ECO=both` runs it after the threshold-voltage stage; `ECO=0` takes the final database straight from routing; see Status for its state |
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

Records: `runs/r21_eco_route_and_router_memory.rst` for the ECO stage's
clean route on r20's routed database and the router memory probe;
`runs/r20_one_go_repeat.rst` for r20, the released layout, with the ECO
stage's first route trial; `runs/r19_one_go_release.rst` for r19, of
which r20 is a repeat, with the router memory and incremental routing
probes;
`runs/r17_one_go_release.rst` for r17 (Release 1.1) and the global routing
trials r18 and r18c; `runs/r13_leaves_and_release_run.rst`,
`runs/r14_gate_clusters_and_detours.rst` and
`runs/r15_test_control_trees.rst` for the runs before them (and the earlier
runs in `runs/`); the stage figures in `runs/runs.csv`; and sign-off's own
figures in `runs/signoff.csv`, written by `signoff run --record` on r20's
build (`--out build/signoff/record20`: SIGNOFF PASS, 30 passed, the record
itself not compared in a run that writes it).

Closed:

- The specification, the interface and unit port descriptions, the review
  table, and the bit-exact reference model.
- The full RTL at full size, frozen at commit 4f0f0fd, with one change since
  (commit 7f8b95d): the suppressor's macro select in eight copies, for r10's
  worst setup paths (see the specification's RTL freeze section).
- The testbench passes under `signoff` on the RTL (eleven runs, 19 of 19
  items), coverage 1,907 of 1,907 lines and 1,136 of 1,136 branches, mutants
  29 of 30 and 20 of 20 in control logic; these run in CI.
- `make signoff` in one go from a clean checkout (r20, commit 29df47e):
  9 of 9 steps passed in 18,451 s at ten threads; its sign-off command
  ended SIGNOFF PASS (30 passed; the lock is not compared in a clone), and
  `signoff run --release` from the main checkout on the same build ended
  SIGNOFF PASS with 31 passed, `signoff/pending` empty. Its stages repeat:
  r20 ran on a replaced machine with the input hashes of r19 at every
  stage and gave r19's figures at every stage, the same final layout
  picture and the same IR maps; r19's placement, chains and tree database
  had been identical byte for byte to those of r17 (and so of r15 and r16).
- The layout on the locked outline (r20): 245.38 x 175.23 um, 42,997 um2
  against at most 43,460 um2, 55.1% utilization; detailed routing with no
  violation (1 h 46 min at ten threads, peak 41,254 MB as the router prints
  it; r19: 1 h 35 min on the machine before).
- Register skew inside each clock group at most 50 ps at SS in every mode
  (r20, as r19: 37.6, 39.4, 49.9 and 38.4 ps in func; r17: 73.5 ps in group 2, r13:
  85.8 and 112.5 ps in groups 2 and 3). The cause of r17's miss was one gate
  net of heap 3's queue that crosses heap 3's box RAM: its global route went
  round the macro's north end, so ten registers arrived late, while the
  global routing stage's balance had been read before its last repairs'
  incremental routes. The stage now reports register skew and the detoured
  clock nets on its final routes (commit a563239), and ends with a round on
  those routes that takes the raising rounds' delay buffers out ahead of
  leaves more than 24 ps late (commit 08dff2e): group 2 reads 44.2 ps there
  and 49.9 ps on the detailed routes. The margin is thin (see Known
  weaknesses).
- Clock slew: at most 23.2 ps at TT on every register clock pin (r15: one
  pin at 120.3 ps, r12: 199 ps on 62 pins). The tree stage moves each leaf
  buffer that the tree builder put over a macro back onto its registers
  before every legalization, with the tree builder's dummy loads left out of
  the leaf's centre and moved with it (commit 240c4e6), and every clock gate
  that carries a subtree takes ICGx3.
- Slew and capacitance: no pin over a limit at any corner (worst 0.298 ns at
  SS; r12: 437 pins over 0.32 ns). The placement stage builds the `scan_en`
  and `test_mode` trees with at most 32 loads a net (r14: one net of 95 SE
  pins at 0.348 ns at FF), and repair on the global routes aims 30% inside
  the slew limit.
- Setup and hold in func, shift and capture at SS, TT and FF on sign-off's
  extraction. The threshold-voltage ECO stage (`make eco-vt`) took func setup
  at SS from -47.6 to +9.1 ps on its own extraction (74 cells to SLVT) and,
  with its hold round, hold from -3.0 to +3.4 ps (two cells one flavour
  slower), with no wire changed.
- Hold padding: 6,790 hold buffers after the test-mode stages (4,868 on
  shift links, 204 on macro inputs, 1,718 functional), against 7,839 on r12.
- Hand-off views (`make views`, 28 views, its check passed in the one-go
  run) and IR maps of both modes with their pictures, from r20;
  integration notes in `doc/integration.rst` with r19's figures, which r20
  repeats.
- CI within 20 minutes: on this machine a clean clone of commit c34ce24
  passed 10 of 10 in 626 s, one of commit 40b1688 in 801 s and one of
  commit bdee723 in 840 s, each at the default eight cores on an idle
  machine; the landing CI of commit e0aad09 passed in 753 s and that of
  commit 29df47e in 686 s;
  on the replaced machine a clean clone of commit e6074ca passed 10 of 10
  in 858 s at the default eight cores on an idle machine, and one of commit
  84d4fec in 1,774 s with four cores beside r20's detailed route;
  a clean clone of commit c8976a1 passed 10 of 10 in 855 s at the default
  eight cores on an idle machine, and a clean clone of commit 4e0e420 10 of
  10 in 868 s on an idle machine; under load a clean
  clone of commit 240c4e6 took 1,972 s with five cores beside a layout run,
  views and a release run.

Open:

- The incremental ECO stage (`make eco`, `ECO=1`) has routed clean but
  has no sign-off result. On r20's routed database (the
  threshold-voltage stage's input) its repair part took setup from -47.6
  to +6.7 ps and hold from -3.0 to +8.0 ps on its own extraction, with 13
  cells new, resized or moved and 34 nets to route again. Its route part
  (commit bdee723) routed them with no violation in its first attempt at
  four threads: 483 violations after the incremental pass, 8 after one
  repair pass on clips of 21 gcells, 0 after the next iteration, at a peak
  of 16,734 MB against a full route's 41,254 MB. `make gds ECO=1` of
  commit bdee723 on r20's build gave the same placement, changed nets and
  routed DEF byte for byte as the trial before it, and the project's final
  check passed on that layout (55.1% utilization, 5.0% SLVT, scan check).
  The sign-off run and the clock report on the ECO layout were cut off
  before they wrote a result (see `runs/r21_eco_route_and_router_memory.rst`).
  The threshold-voltage stage, which changes no wire, closed every timing
  miss of r17, r19 and r20, and it makes the released layout.
- The router's memory (see Known weaknesses).

Known weaknesses:

- The func and capture checks time the shift links (Q to SI), because the
  scan flop's check arc on SI has no condition that case analysis removes.
  Hold repair pads them in every mode: 4,868 of r20's 6,790 hold buffers end
  on an SI pin.
- Hold slack is thin: +3.4 ps at FF in every mode on r20 (a Q to SI link
  inside the suppressor) and +3.0 ps at SS in capture (from `scan_in[6]`),
  under the 4 to 6 ps by which a block's hold can read worse in flat timing
  at the top.
- Setup slack is thin: +9.1 ps at SS in func on r20, reached by the
  threshold-voltage stage from -47.6 ps on the routed wires.
- Register skew in clock group 2 is 49.9 ps at SS against the project's
  50 ps on r20 (and r19): the detailed routes added 5.7 ps to the 44.2 ps of the final
  global routes. The other groups stay within 43.2 ps.
- The router's memory: r20's detailed route peaked at 41,254 MB (r19: 40.7 GB) of the
  machine's 48 GB at ten threads (r17: 40.7 GB, r13: 40.2 GB), so a second
  routing run cannot share the machine. A heap profile of the first
  iteration (jemalloc's profiler, r17's route input, four threads) found
  the cause: live memory grew from 3.8 GiB at the start of the iteration to
  19.1 GiB at 20% of it, of which 14.0 GiB in the routing workers' DRC
  engines (pin polygons, their edges and corners) and 2.7 GiB in their maze
  grids, while the router's own design data stayed at 1.1 GiB. In the
  router's source (OpenROAD's `FlexDR::optimizationFlow`, read, not run in
  a debugger) a finished worker is freed only when its batch of up to 1,024
  workers ends, and with the global
  router's 430 x 307 gcells each of the first iteration's four checkerboard
  groups (about 682 of 2,728 workers) is one batch, so a quarter of the
  die's clips, each with its 2 um halo, is held at once. The allocator is
  not the cause (glibc with two arenas or a fixed mmap threshold, and
  jemalloc, give the same figures). A first iteration on clips of 14
  gcells held 40% less at the same share (8.1 GB at 10%, 12.1 GB at 20%,
  against 12.1 and 20.0 GB); the stock schedule cannot be given another
  clip size. r21's route run step by step, with its first three
  iterations on clips of 14 gcells, peaked at 24,812 MB through them
  (r20: 41,254 MB) and left 5,949 violations (r20: 6,119), then reached
  27,652 MB 40% into the first iteration on the stock clips, where it was
  cut off. `make route-steps`, which puts that iteration on the larger
  clips too, has not been run, so no route on larger clips has been run to
  its end or signed off.
- `make clock-report` stops at its first failing report, so on a failing
  layout `make signoff` writes no report after it (r17's capture and fast
  shift reports were run by hand; r19's and r20's reports all pass).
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
