# Mariestad-NMS

Mariestad-NMS is the 3D bird's-eye-view proposal engine of a lidar perception
accelerator. It takes the anchors of one sensor's detection heads on a 256-bit
AXI4-Stream, decodes them into 3D boxes, keeps the best 256 candidates of each
of four classes in hardware heaps, removes overlapping boxes class by class
with rotated intersection-over-union engines, and sends the kept boxes to the
tracker as one score-ordered list on a 128-bit AXI4-Stream. Configuration is
on APB. The block is flat, in ASAP7 at 1.0 GHz, with eleven SRAM macros, full
scan on four shift-clock groups, and clock gating.

![Layout of run r12](doc/images/layout.svg)

The final layout of run r12, drawn by `scripts/layout_svg.py` (`make
layout-picture`) from its final DEF: standard cells in 2 um tiles coloured by
unit, the SRAM macros by name, the keep-out for the thermal sensor and
process monitor, the soft placement blockage over the heap RAM channel, and
the pin groups on their edges.

The block is **not signed off**. Run r12 (RTL of commit 7f8b95d, flow stages
of commit 1977afa, `make gds THREADS=10 PLACE_REPAIR_TIMING=1 ECO=vt`) is the
closing layout on the locked outline: 245.38 x 175.23 um, routed with no
violation, its last setup misses removed by the threshold-voltage ECO stage.
`signoff run` ran on it in full twice: run 5 (`--record`) met every setup
and hold check and ended SIGNOFF FAIL only because `signoff/pending` still
listed slack, and run 6, with that row removed, ended **SIGNOFF OPEN**: 29
checks passed (drc, lvs, routing, ir, power, slack, goals and record among
them), clocks and electrical open, and frozen, antenna and levels not
applicable. Every remaining sign-off miss has a row with its figure in
`signoff/pending`. The table gives each target against the figure measured
on r12; timing comes from sign-off's own extraction at each corner, and every
figure that involves the SRAMs rests on their typical-only views and is an
estimate.

| Target | Limit | Measured on r12 | Source |
|---|---|---|---|
| Clock, func setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | SS: WNS +1.6 ps (r12 straight from routing: -12.2 ps on 9 endpoints); TT +115.3 ps; FF +166.2 ps | sign-off run 5 |
| Hold, func | SS, TT and FF, 8 ps uncertainty | +8.3 ps SS, +10.4 ps TT, +1.8 ps FF | sign-off run 5 |
| Shift mode | setup and hold at SS, TT and FF | setup +1,315 ps; hold +2.5 ps SS, +6.8 ps TT, +1.8 ps FF | sign-off run 5 |
| Capture mode | setup and hold at SS, TT and FF | setup +1,424 ps; hold +5.8 ps SS, +9.4 ps TT, +1.8 ps FF | sign-off run 5 |
| Clock trees | four group trees of `clk` at one insertion delay, group means within 30 ps, register skew inside a group at most 50 ps at SS, clock slew at most 60 ps at TT | group means 403.1 to 425.0 ps at SS in func, spread 21.9 ps (13.9 ps at FF; 25.6 ps at SS in capture); register skew inside groups 0 to 3: 43.8, 43.3, 72.4 and 120.5 ps at SS (two misses); sign-off: mean clk arrival at the port registers 416.6 ps at SS, port-register skew 29.1 ps (limit 50), clock slew up to 199 ps at TT on 62 register clock pins (a miss) | `make clock-report` on r12's final database, sign-off run 5 |
| Placed instances | about 50,000 (estimate), 100,000 planned ceiling | 93,432 cells synthesized, 107,100 standard cells placed after the tree, repair and hold buffers (228,961 instances with fill, decap and taps) | sign-off (size), `scripts/check_vt.py` |
| Outline | at most 43,460 um2 (locked goal) | 42,997 um2, 245.38 x 175.23 um | sign-off (goals) |
| Utilization | 54 to 56% of the area outside macros, halos and keep-out on the final layout | 54.8% (13,833 um2 of cells in 25,220 um2) | `scripts/check_floorplan.py --final` |
| SLVT share | at most 32% of cells | 5.2% (after the Vt swap of 119 cells) | `scripts/check_vt.py` |
| Routing | signals on M2 to M7, M8 and M9 power only | M2 to M7, 767,293 um of wire, no router violation; DRC clean beyond the stock blocks' rule classes (deck on 90 of 450 windows); LVS clean (SRAMs as LEF pins) | sign-off run 5 |
| Static IR, func | 2.4% at the workload's power | 0.75% VDD (5.26 mV), 0.80% VSS (5.63 mV) at 83.99 mW on the dense-scene workload (estimate: SRAM power as given, 4 and 2 mW); the project's map at 1.25 times 52.7 mW reads 0.93% and 0.97% | sign-off run 5 (power, ir), `make ir-estimate` |
| Static IR, shift | 3% at 1.25 times shift power | 0.74% VDD, 0.86% VSS at 1.25 times (40.18 mW at 1x: random scan data in all groups, 0.2 mW a macro), on r12's final layout, typical Liberty (an estimate, typical-only SRAM views) | `make ir-shift` |
| Electrical | Liberty's and the SDC's slew and capacitance limits, a buffer behind every port | 437 pins over 0.32 ns at SS (164 at TT, 223 at FF), the worst 0.578 ns on `rec_b[88]`, one BUFx2 of the candidate router driving 16 gates in the four heap queues (a miss); capacitance met; every port buffered | sign-off run 5 |
| Scan | 16 chains within 5%, no group over 27% | 16 chains of 635 to 636 flops, 3 lockup latches; chain check passes on the final netlist; the shift and capture simulation passes on the final netlist (0 mismatches; 2,552, 1,591, 1,362 and 1,476 flops clocked in capture by group) | `make check-final`, `make scan-shift-final` |
| Decoder rate | at least 1,990 anchors per 1,000 cycles | 2,000 | sign-off bench, workload run |
| Heap insertion | at most 16 cycles | 14.02 | sign-off bench, flood run |
| Coverage | 90% of lines and of branches | passes (6 of 6 items) | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 20 of 20 (one survivor, listed below) | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 passed; open: clocks, electrical; not applicable: frozen, antenna, levels (a miss) | sign-off run 6 |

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
`CI_CORES=4` beside a ten-thread detailed route, 38 s over the aim.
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
| `make eco-vt`, `make final` | the threshold-voltage ECO stage, the default (`ECO=vt`) (`flow/eco_vt.tcl`: cells of the failing setup paths swapped to SLVT on the extracted wires, no placement or routing change), then the final database and netlist from it; r12's closing database was made this way |
| `make eco`, `make final ECO=1` | the incremental ECO stage (`flow/eco.tcl`: slew and timing repair on the extracted wires, far clock leaves moved, incremental routing of the changed nets); not yet finished on a routed database (see Status); `ECO=0` takes the final database straight from routing |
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

Records: `runs/r12_channels_and_bounded_route.rst` for r12 (and the runs
before it in `runs/`), the stage figures in `runs/runs.csv`, and sign-off's
own figures in `runs/signoff.csv`.

Closed:

- The specification, the interface and unit port descriptions, the review
  table, and the bit-exact reference model.
- The full RTL at full size, frozen at commit 4f0f0fd, with one change since
  (commit 7f8b95d): the suppressor's macro select in eight copies, for r10's
  worst setup paths (see the specification's RTL freeze section).
- The testbench passes under `signoff` on the RTL (eleven runs, 19 of 19
  items), coverage 1,907 of 1,907 lines and 1,136 of 1,136 branches, mutants
  29 of 30 and 20 of 20 in control logic; these run in CI.
- The layout on the locked outline (r12): 245.38 x 175.23 um, 42,997 um2
  against at most 43,460 um2, 54.8% utilization; port buffers on every input
  and the test controls' trees built before the clock tree; detailed routing
  with no violation in nine iterations (1 h 19 min at ten threads), after a
  soft placement blockage over the heap RAM channel removed the M6 shorts that
  stopped r11's route; DRC, LVS, routing, IR and power pass at sign-off.
- Setup and hold in func, shift and capture at SS, TT and FF on sign-off's
  extraction, after the threshold-voltage ECO stage (`make eco-vt`: 119 cells
  to SLVT, no wire changed) took func setup at SS from -12.2 to +1.6 ps on
  its own extraction. Sign-off run 5 met every setup and hold check, the
  thinnest being +1.6 ps (func setup, SS) and +1.8 ps (hold, FF, every mode).
- Hold padding by class: 7,839 hold buffers after the test-mode stages
  (5,158 on shift links, 160 on macro inputs, 2,521 functional), against
  8,186 on r11 and 8,012 after r10's tree stage alone; capture mode added 894
  from a worst of -18.1 ps once the `pclk` tree was balanced again on the
  global routes (r11: 1,303 from -46.1 ps).
- Hand-off views (`make views`), checked by `scripts/check_views.py`, and IR
  maps of both modes with their pictures (`doc/images/ir_func.png`,
  `doc/images/ir_shift.png`), on r12's closing layout: func 0.93% and 0.97%,
  shift 0.74% and 0.86% at 1.25 times the power, against 3%. The integration
  notes (`doc/integration.rst`) give r12's outline, pins, keep-out, insertion
  delay, chains, lockup latches and IR figures.
- CI within 20 minutes on an idle machine: a clean clone of commit c8976a1
  passed 10 of 10 in 855 s at the default eight cores (2a9a6d5: 1,148 s); a
  clean clone of commit 8a636c4 passed 10 of 10 in 1,238 s with
  `CI_CORES=4` beside a ten-thread detailed route.

Open:

- Clock slew and skew inside groups. 112 leaf buffers of the tree stand more
  than 15 um from the centre of their registers, on the far side of a box
  macro or in the heap RAM channel, where the legalizer put them after the
  tree builder had placed them on a macro; the worst see 199 ps of clock
  slew at TT against 60 ps (62 register clock pins), and register skew at SS
  reaches 72.4 ps in group 2 and 120.5 ps in group 3 against the project's
  50 ps (`make clock-report`). The incremental ECO stage that moves those
  leaves onto their registers was stopped at 1.45 million router violations
  (see the record); the fix belongs in the tree stage.
- Slew: 437 pins over the 0.32 ns limit at SS, the worst on nets that cross
  the four heaps from the candidate router (`rec_b[88]`: one BUFx2 driving
  16 gates, 0.578 ns). The ECO stage's slew repair on extracted wires took its
  own count from 519 to 72 pins, but its changes could not be routed.
- `make signoff` from a clean checkout in one go, and the release. The
  hand-off views and IR maps of r12 were written by `make views` on the
  closing layout, stage by stage rather than from a clean checkout.

Known weaknesses:

- The func and capture checks time the shift links (Q to SI), because the
  scan flop's check arc on SI has no condition that case analysis removes.
  Hold repair pads them in every mode: 5,158 of r12's 7,839 hold buffers end
  on an SI pin.
- Hold slack is thin: +1.8 ps at FF in every mode on r12.
- The incremental ECO stage (`ECO=1`) has not yet finished on a routed
  database: with changes spread by a legalization of every cell, its router
  stood at 1,451,671 violations 30% into its first iteration. The
  threshold-voltage stage serves only where a Vt swap is enough.
- The router's memory: r12's detailed route peaked at 41.4 GB of the
  machine's 48 GB at ten threads (r11: 39.8 GB, r10: 40.7 GB). Capping
  glibc's malloc arenas did not lower it, and no cause inside the router has
  been found; a second routing run cannot share the machine.
- The box row's east end: the box macros' read data crosses the fourth box
  macro on M6, where global routing overflows first (9 edges on r12).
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
