r19: one-go release run of commit 29df47e
=========================================

Run r19 is ``make signoff`` in one go from a clean clone of commit 29df47e
with an empty build folder (``scripts/signoff.sh``: ``THREADS=10``,
``PLACE_REPAIR_TIMING=1``), started at 20:11. Against r17 (commit aea0676)
it carries the global routing stage's end-of-stage reports (a563239) and
its last round on the final global routes against late leaves (08dff2e).
RTL, synthesis, floorplan, scan insertion, placement, tree, routing and
threshold-voltage stages are those of r17.

Repeatability
-------------

Synthesis, placement and chains have r17's input hashes (``6c0739760f79``,
``bf203cd5be20``, ``55067143b640``), and the placement, stitched and tree
databases are identical byte for byte to r17's (``cmp``); the tree stage's
hash changed (``e4870a40ca84``) only because ``flow/clock_balance.tcl``, one
of its inputs, gained the new round. The global routing stage's figures
equal r18c's, the same stage run on r17's tree database with a hand copy of
the flow: overflow 0, setup -4.4 ps, hold +10.0 ps, register skew 41.0,
43.8, 44.2 and 37.2 ps on the final routes. Its database is not identical
byte for byte to r18c's, which was not compared further.

Stage figures
-------------

From the stage logs of the run:

- Placement: 95,495 cells, 12,378.8 um2, SLVT 4.3%; setup -12.9 ps, TNS
  -42.5 ps (r17's figures).
- Tree stage: setup +9.1 ps, hold +14.6 ps; 5,489 hold buffers (r17's).
- Global routing::

     grt: group g2 register skew 44.2 ps (min 407.1, mean 418.5, max 451.3) over 2143 registers, final routes
     grt: 8 of 3136 clock nets with guides stray more than 15 um past their pins (build/flow/reports/grt_clock_detours.rpt)
     grt: overflow 0, setup WNS -4.4 ps, TNS -4.4 ps, hold WNS 10.0 ps

- Test-mode hold stages: 6,790 hold buffers (4,868 shift links, 204 macro
  inputs, 1,718 functional; r17: 6,795), shift hold +13.8 ps, capture hold
  +13.4 ps.
- Detailed routing: 0 violations, 1 h 35 min (r17: 1 h 21 min), peak
  40.7 GB; violations after the first three iterations 38,286, 8,053 and
  6,119 (r17: 31,035 after the first).
- Threshold-voltage stage::

     eco_vt: func before, extracted: setup WNS -47.6 ps, hold WNS -3.0 ps, SLVT 5370 of 107460 cells
     eco_vt: round 0 swapped 74 cells to SLVT, took back 0; setup WNS 9.1 ps, hold WNS -3.0 ps
     eco_vt: hold round 0 slowed 2 cells, took back 0; setup WNS 9.1 ps, hold WNS 3.4 ps

Verdict of the one-go run
-------------------------

Layout through GDS 10,448 s (2 h 54 min). The steps up to and including
the run's own sign-off command passed (8 of 9); the machine was shut down
while the ninth, ``make views``, was running, so the run wrote no closing
line, and its build did not survive the shutdown. The record run
(``signoff run --record``) started on the same build was cut off too.

The floorplan, Vt and scan targets pass (utilization 55.1%, 13,887 um2 of
cells in 25,220 um2; SLVT 5.1% of 107,460 cells; 16 chains of 635 to 636
flops, 3 lockup latches), the clock report passes in every mode and corner,
the shift and capture simulation of the final netlist passes, its fail-once
on a swapped chain fails as it must, the four-state reset check passes, and
the run's sign-off command, run from the clone (where no lock is compared),
ended ``SIGNOFF PASS mariestad_nms: 30 passed; not applicable: lock, frozen,
antenna, levels`` in 2,204 s.

The clock report at SS in func (``reports/clock_func_slow.rpt``)::

   g0    u_clock_reset/gen_group[0].u_group_mux     clk          2606    368.8    382.5    413.2     44.4      37.6
   g1    u_clock_reset/gen_group[1].u_group_mux     clk          2679    346.5    403.8    428.1     81.7      39.4
   g2    u_clock_reset/gen_group[2].u_group_mux     clk          2147    358.0    398.9    440.6     82.6      49.9
   g3    u_clock_reset/gen_group[3].u_group_mux     clk          2504    300.4    392.3    411.2    110.8      38.4
     spread of the group means      21.3 ps (bound 30.0 ps)
   clock_report: PASS

Register skew at SS: 37.6, 39.4, 49.9 and 38.4 ps in func (r17: 38.4, 38.9,
73.5, 38.3), the same in shift, and 43.2, 39.4, 49.9 and 38.4 ps in capture.
Group 2 passes by 0.1 ps: the detailed routes added 5.7 ps to the 44.2 ps
of the final global routes. The fast corner is reported only (group 2:
49.5 ps in func).

Release run
-----------

``signoff run --release`` from the main checkout on r19's build
(``--out build/signoff/release19``, four cores, beside the one-go run's
last steps) ended::

   SIGNOFF PASS mariestad_nms: 31 passed; not applicable: frozen, antenna, levels

Figures from its report: func setup +9.1 ps at SS (+131.2 ps TT, +180.8 ps
FF); hold +6.6 ps SS, +11.6 ps TT, +3.4 ps FF in func; shift setup
+1,404 ps, hold +9.3, +11.6 and +3.4 ps; capture setup +1,384 ps (an
output path; +1,569 ps between registers), hold +3.0, +10.8 and +3.4 ps;
clock slew at most 23.2 ps at TT; port-register skew at most 36.4 ps (FF);
worst slew 0.298 ns at SS (limit 0.32); IR 0.750% VDD, 0.802% VSS at
84.46 mW (estimate: typical-only SRAM views); wire 760,412 um, 0 router
violations; DRC clean beyond the stock blocks' rule classes on 90 of 450
windows.

A slip during the run
---------------------

While the sign-off steps ran, ``make layout-picture`` was started in the
main checkout, whose ``build`` links to this run's build, without
``PLACE_REPAIR_TIMING=1``. Its stage checks found the placement settings
changed and ran the placement and stitch stages again into the shared
build (and the chains file of the main checkout) before the command was
stopped. The chains file was restored from git, and ``make stitch
PLACE_REPAIR_TIMING=1 THREADS=10`` in the run's clone wrote placement and
stitched databases identical byte for byte to r17's (``cmp``), so the
later stages' stamps stand. The final database, netlist and GDS (written
before the slip) were not touched; the release run's placement check had
finished before the slip, and the sign-off configuration does not read the
chains file. The picture was then drawn with ``scripts/layout_svg.py``
directly.

Router memory
-------------

Where the memory goes. The detailed route of r17's route input
(``hold_capture.odb``) was run again at four threads up to 20% of its first
iteration under jemalloc's heap profiler (``LD_PRELOAD`` of the machine's
``libjemalloc.so.2``, ``MALLOC_CONF=prof:true,lg_prof_sample:19``), and the
sampled live bytes were grouped by the router class in each allocation's
call chain (symbols from the binary's dynamic symbol table). Live memory::

   start of iteration 0    3.78 GiB  (DRC engine of the workers 0.60, maze grids 0.79, router design 1.10, rest 1.28)
   20% of iteration 0     19.14 GiB  (DRC engine of the workers 13.98, maze grids 2.72, router design 1.10, rest 1.28)

The growth is the routing workers' own copies of their clips: each worker's
DRC engine (``FlexGCWorker``: pin polygons, their edges and corners, maximal
rectangles) and its maze grid. The router's design data does not grow.
The router (OpenROAD 26Q2, ``FlexDR::optimizationFlow``) creates the
workers of an iteration in four checkerboard groups and runs each group in
batches of up to 1,024 workers (``BATCHSIZE``, not settable from Tcl), and a
finished worker is freed only when its batch ends. With the global router's
430 x 307 gcells and clips of 7 gcells, iteration 0 has 62 x 44 = 2,728
workers, so each group of about 682 is one batch, and a quarter of the
die's clips, each with its 2 um halo, is held at once.

What was measured against it (same input, first iteration only, stopped
early; the router's own memory line at each point):

=============================================  =========  =========  ==========
Probe                                          threads    at 10%     at 20%
=============================================  =========  =========  ==========
stock (glibc)                                  3          12.1 GB    stopped
``MALLOC_MMAP_THRESHOLD_=131072`` (glibc)      3          12.1 GB    stopped
jemalloc, profiled                             4          11.9 GB    20.0 GB
gcell grid at half the step (285 dbu)          4          over 20 GB before 10%
first iteration on clips of 14 gcells          4          8.1 GB     12.1 GB
=============================================  =========  =========  ==========

The allocator is not the cause (glibc's arenas earlier, its mmap threshold
and jemalloc give the same figures). A finer gcell grid makes it worse,
since each of four times as many workers carries the same 2 um halo. Clips
of 14 gcells hold 40% less at the same share of the die, the halo being a
smaller part of each. The router's stock schedule cannot be given another
clip size; running it step by step (``detailed_route -single_step_dr`` and
``drt::detailed_route_step_drt``) can, but loses the stock run's own clip
growth on congested iterations, so such a route needs a full run and
sign-off of its own before the route stage can use it. Not done.

Incremental routing probe
-------------------------

The ECO stage's detailed route had met the same wall (r14: 37.8 GB at 30%
of its first iteration). In the router's source, a database that already
holds wires puts the first three iterations into its incremental mode: a
net that kept its wires is not routed again, and only the others are. Yet
the iteration still creates every worker of the die. A probe on r17's
routed database (``route.odb``) destroyed the wires of 200 signal nets of
2 to 8 pins (every 482nd by name) and ran the router step by step at four
threads: ``detailed_route -single_step_dr``, one incremental pass with the
stock first iteration's costs on clips of 21 gcells
(``drt::detailed_route_step_drt 21 0 3 8 0 8 0.95 3 1``), then the stock
repair iterations 3 to 16. Setup (pin access, track assignment) took
701 s. The incremental pass stood at::

   Completing 60% with 184 violations.   elapsed time = 00:10:58, memory = 14961.53 (MB).
   [ERROR DRT-1231] Pin g_heap\[1\].u_topk_heap/u_queue/entry_q\[95\]$_DFF_P_/SE does not have access point
   Completing 70% with 184 violations.   elapsed time = 00:13:33, memory = 15869.22 (MB).

and then stopped on that error. The scan enable net of that flop has more
than 8 pins, so its wires were not destroyed: the router found no access
point on a pin of a net it was not asked to route. The fix that is known
for this error is to destroy that net's wires too and run again, which
needs a loop around the router with a fresh pin access each time (about
12 minutes here). Not done; the ECO stage is unchanged.
