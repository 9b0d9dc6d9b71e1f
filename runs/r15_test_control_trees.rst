r15: scan enable and test mode trees with a fanout bound
========================================================

Run r15 answers the one check that failed sign-off on r14, electrical: 19
scan enable pins over the 0.32 ns slew limit at SS (0.331 ns) and 45 at FF
(0.348 ns), all on ``net1493``, 95 flop SE pins of the anchor decoder's
lane 1 driven by one BUFx24 that the placement stage's repair had put
there. It is also the release run: ``make signoff`` in one go from a clean
clone of commit 9ef5176 with an empty build folder (``scripts/signoff.sh``:
``THREADS=10``, ``PLACE_REPAIR_TIMING=1``), started at 05:54.

Diagnosis on r14
----------------

The scan enable tree of r14's final database, walked from the port: 211
nets, nearly all driven by a BUFx24 (a few BUFx16f) in chains up to 20
deep, each net with 50 to 103 loads. repair_design builds it so when the
case analysis on ``scan_en`` is lifted at placement: one long net with
10,200 SE pins, split by wire length and load into buffered segments.
Timed at SS and FF on the threshold-voltage stage's extraction, the pins
of ``net1493`` read 109 ps at the nearest and 348 ps at the farthest at FF,
with 90 to 115 fF on the net (pins 78 to 103 fF, wire 12 fF): the slew at
the far pins is the resistance of the M1 and M2 wiring between 95 pins, not
the driver's. The global routing stage's repair had timed the same net on
estimated wires inside a 30% margin (0.224 ns).

Change against r14 (commit 9ef5176; RTL, floorplan and scan insertion
unchanged): the placement stage builds the distribution of ``scan_en`` and
``test_mode`` itself before repair_design runs. Every load of each control
goes into a group of at most 32 by recursive bisection of the loads'
positions (the cut across the longer side of each group's bounding box),
each group behind a BUFx4f at its centre; those buffers again into groups
of at most 16 behind a BUFx8; repair_design then buffers only the net from
the port buffer to the second level. ``reports/place_test_controls.rpt``
gives the largest fanout of each tree after the repair.

Stage figures
-------------

From the stage logs of the one-go run (``build/flow/*.log``):

- Placement: the scan enable tree got 320 first-level buffers and 20
  second-level ones; after repair_design it has 350 nets with at most 32
  loads each (r14: 211 nets with up to 103). ``test_mode`` needed two
  second-level buffers only (22 nets, at most 11 loads). Cell area after
  placement 12,378.8 um2 (r14: 12,393.6); setup after placement -12.9 ps,
  TNS -42.5 ps (r14: -12.9, -122.0).
- Chains: 16 chains of 635 to 636 flops, 3 lockup latches, 34,013 um of
  flop-to-flop distance (r14: 33,995). The new placement gives new chains;
  ``scan/mariestad_nms.chains.csv`` is the one this run wrote.
- Tree stage: setup +8.7 ps, hold +14.2 ps (r14: +8.6, +9.3); 5,623 hold
  buffers (r14: 5,335).
- Global routing: 202 and 74 early leaves balanced to the group means, then
  raise_early_leaves delayed 585 and 79 leaves in its two rounds. The
  stage ended at::

     grt: overflow 50, setup WNS -36.4 ps, TNS -78.0 ps, hold WNS 4.6 ps

  (r14: overflow 6, setup +2.7 ps). The setup miss is one path, the first
  kept-flag RAM's read data ``rd_out[87]`` through an AO21x2 that took
  164.6 ps into ``u_suppressor/s2_over[0]``, every cell SLVT; the same class
  as r14's worst path at this point (+2.7 ps there). The project's rule is
  to start detailed routing only with timing nearly met; the one-go run does
  not stop, and it went on.
- Register skew on the global routes at the end of the stage (the stage's
  own ``clock_balance`` lines): 39.6, 86.8, 36.0 and 35.8 ps for groups 0
  to 3 (r14: 41.5, 38.5, 45.2, 33.6). Group 1's latest register rose from
  430.5 ps before the group means were balanced to 479.5 ps after.
- Test-mode hold stages: shift hold +15.0 ps, capture hold +13.8 ps; 6,966
  hold buffers in all, 5,146 on shift links, 209 on macro inputs, 1,611
  functional (r14: 6,647).
- Detailed routing: 0 violations after 17 iterations (38,406, 7,774, 5,697,
  239, 21, then 15 down to 1 for nine iterations), 2 h 9 min at ten
  threads, peak 40.4 GB; 773,010 um of wire (r14: 768,321 um, 3 h 4 min,
  41.9 GB).
- Threshold-voltage stage::

     eco_vt: func before, extracted: setup WNS -16.7 ps, hold WNS -1.7 ps, SLVT 5469 of 108295 cells
     eco_vt: round 0 swapped 56 cells to SLVT, took back 0; setup WNS -13.6 ps, hold WNS -1.7 ps
     eco_vt: round 1 found no cell left to swap
     eco_vt: hold round 0 slowed 1 cells, took back 0; setup WNS -13.6 ps, hold WNS 2.9 ps

  One endpoint stays at -13.6 ps, the path above, whose cells are all SLVT.
- Final layout: 55.5% utilization (13,986 um2 of cells in 25,220 um2), SLVT
  5.1%, scan check passes; ``make gds`` passed 15,627 s after the start.
- Slew on the stage's extraction, every mode's worst at SS and FF: no pin
  over the limit, worst 298.3 ps on a heap 3 queue data net (r14: 0.348 ns
  on the scan enable net).

The project's clock report on r15's final layout fails (func, SS)::

   g0   clk  2606  361.8  369.9  405.2   43.4   43.4
   g1   clk  2679  318.9  378.2  417.9   99.0   54.4
   g2   clk  2147  317.5  396.5  436.3  118.9   77.1
   g3   clk  2504  296.3  386.5  422.4  126.1   60.4
   clock_report: group g1: the registers' skew is 54.4 ps, over 50.0 ps
   clock_report: group g2: the registers' skew is 77.1 ps, over 50.0 ps
   clock_report: group g3: the registers' skew is 60.4 ps, over 50.0 ps

with the group means within 26.6 ps (bound 30). Every register clock pin
was timed at SS on the final database with the views' extraction and
grouped by its leaf buffer: the latest registers of each failing group sit
below clock gates whose subtrees the tree builder built four levels deep
(``clkbuf_4_*__f_*``): heap 1's queue enable gate in group 1 (up to
417.9 ps against a mean of 378.2), heap 3's queue and heap 2's record
gates in group 2 (434 to 436 ps against 396.5), the suppressor's
``gclk_last`` gate in group 3 (422 ps against 386.5), while the earliest
registers stand on plain leaves at 359 to 363 ps. On r14 the same change
of tree and raising had left every group within 44.3 ps; with r15's
placement the gated subtrees came out later, and raising the early leaves
on the global routes did not reach them. The register skew of r14 is
therefore not a property of the flow yet.

One-go verdict
--------------

The run ended ``7 passed, 2 failed`` after 21,393 s (5 h 57 min), the
failed steps being the clock report and the sign-off command. Its views
step passed in 2,360 s (28 views; the project's IR maps of r15 at 1.25
times: func 0.93% VDD and 0.97% VSS at 53.80 mW, shift 0.74% and 0.90% at
41.08 mW, limit 3%). Step by step:

``make signoff`` of commit 9ef5176 from a clean clone: layout through GDS
passed in 15,627 s (4 h 20 min; r14: 18,296 s), bump feed points, floorplan,
Vt and scan targets passed, the clock report failed (above), the scan shift
and capture simulation on the final netlist, its failure on a swapped
chain, and the four-state reset check passed. Its sign-off step (``signoff
run`` from the clone, where no lock is compared; 2,540 s) ended::

   SIGNOFF FAIL mariestad_nms (not signed off): 28 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels

with electrical 19 of 19 items (r14: failed), slack 62 of 63 (the func
setup at SS of the path above, -13.56 ps) and clocks 24 of 27 (the
clock-slew item of each mode, on one register; see the sign-off of r15b
below).

The threshold-voltage stage on r15 (commit 2a40868)
---------------------------------------------------

The path that the Vt stage could not close has every cell SLVT. Two levers
are left that change no wire, and the stage now has a round for each, after
its swap rounds and before its hold round: the launching SRAM's own clock
buffer one flavour faster, and the capturing register's leaf one flavour
slower through the delay buffer that the global routing stage put ahead of
it (then the leaf buffer itself, if that is not enough). Each round is taken
back whole unless the worst and the total setup slack both improve with hold
above its floor. On r14's routed database with a 40 ps target the SRAM
clock round sped up one buffer, did not improve the worst slack, and was
taken back, as it should. Run again on r15's routed database (a copy of the
one-go run's build, so that every stage up to detailed routing was up to
date and only the Vt stage, the final database and the GDS ran)::

   eco_vt: round 0 swapped 56 cells to SLVT, took back 0; setup WNS -13.6 ps, hold WNS -1.7 ps
   eco_vt: round 1 found no cell left to swap
   eco_vt: SRAM clock round 0 sped up 1 clock buffers (clkbuf_macro_u_suppressor_u_kept0_u_macro); setup WNS -5.3 ps, hold WNS -1.7 ps
   eco_vt: SRAM clock round 1 found no SRAM clock buffer to speed up
   eco_vt: capture clock round 0 slowed 1 clock buffers (clkbuf_leaf_2_u_suppressor\/gclk_read_delay_0); setup WNS 3.3 ps, hold WNS -1.7 ps
   eco_vt: hold round 0 slowed 1 cells, took back 0; setup WNS 3.3 ps, hold WNS 2.9 ps

The SRAM clock buffer went from BUFx8 LVT to SLVT, the delay buffer from
BUFx4f LVT to RVT, and one heap 0 flop from LVT to RVT for hold; this
layout is called r15b below.

Sign-off of r15b
----------------

``signoff run --release`` on r15b (from the project's checkout at commit
2a40868, with its own ``--out``, five cores, beside the one-go run's own
sign-off step and views; 67 minutes)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   FAIL  clocks       24 of 27 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL mariestad_nms (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, levels

   fail slew/func/TT | 120.29 ps (at most 60), g_heap[1].u_topk_heap/u_queue/entry_q[92]$_DFF_P_/CLK; 1 of 10173 pins over
   pass setup/func/SS | 0.003273 ns (at least 0), u_suppressor/u_kept0/u_macro/rd_out[87] to u_suppressor/s2_over[0]$_DFF_P_/D
   pass hold/capture/FF | 0.001444 ns (at least 0), scan_in[9] to g_heap[2].u_topk_heap/u_queue/entry_q[419]$_DFF_P_/SI
   electrical slew/func/SS: 0 pins over; worst g_heap[3].u_topk_heap/u_queue/_3556_/Y 0.2983 ns (at most 0.32)

The same clock-slew item fails in shift and capture. Power 85.04 mW on the
workload at TT (an estimate: typical-only SRAM views), IR 0.751% VDD and
0.806% VSS, routing and DRC clean, goals met.

The one register: heap 1's ``entry_q[92]`` hangs on the leaf
``clkbuf_4_2__f_`` of the queue entry gate, a BUFx12f at (159.7, 65.6) um
that drives it at (132.2, 72.9) um, across the heap 3 box macro, and one
``clkload`` dummy under itself. The tree stage's pull of far leaves
(``pull_far_leaves``) measures a leaf against the centre of its loads and
moves it onto the load nearest that centre: with one register and one
dummy the centre lay halfway, the dummy was as near as the register, and
the leaf stayed where it was in every round (the log's "4 leaf buffers more
than 15 um from the centre of their registers, moved onto them (farthest
22.2 um)", unchanged from the tree stage to the global routing stage).
Commit 240c4e6 leaves the dummies out of the centre and moves them with
their leaf; on r15b's final database the procedure then finds 13 far
leaves, up to 44.6 um, and puts this one onto its register. It has not been
through a flow run: that needs the tree stage again, and the run did not fit
in the session. No wire-free change reaches a clock slew of 120 ps against
60, and the incremental ECO stage can't yet route.

r16 to global routing: the dummy-load fix
-----------------------------------------

Commit 240c4e6 was run from the tree stage through global routing on r15's
placement and chains (a copy of the build, so that every stage up to the
stitched placement was up to date; eight threads, not the closing runs'
ten, so its figures are not those that a ten-thread run would give)::

   cts: 0 leaf buffers more than 15 um from the centre of their registers, moved onto them (farthest 0.0 um)
   cts: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 14.6 ps
   clock_balance: group g0 mean 409.4 ps, min 401.2, max 441.8, skew 40.7 ps over 2605 sinks
   clock_balance: group g1 mean 419.2 ps, min 407.8, max 445.6, skew 37.8 ps over 2677 sinks
   clock_balance: group g2 mean 417.6 ps, min 406.5, max 446.4, skew 39.9 ps over 2143 sinks
   clock_balance: group g3 mean 411.5 ps, min 398.7, max 435.9, skew 37.2 ps over 2500 sinks
   grt: overflow 0, setup WNS -4.4 ps, TNS -4.4 ps, hold WNS 8.8 ps

Against r15 at the same point: no far leaf left (r15: the same four in
every round), register skew on the global routes 37.2 to 40.7 ps (r15: up
to 86.8 ps in group 1), the group means within 10 ps, setup before the
stage's repair -52.3 ps on 528 endpoints (r15: -162.2 ps on 610) and after
it -4.4 ps on one endpoint (r15: -36.4 ps), no overflow (r15: 50), 5,489
hold buffers after the tree stage (r15: 5,623). It was not routed in
detail: the session ended first. This is the state from which the next
run should start detailed routing.
