r14: clock gates on near buffers, early leaves raised past detours
=================================================================

Run r14 answers the one check that r13 left failing, the project's register
skew inside a clock group (``make clock-report``, at most 50 ps at SS): on
r13's final database groups 2 and 3 read 85.8 and 112.5 ps. It is also the
release run: ``make signoff`` in one go from a clean clone of commit
02e8672 with an empty build folder (``scripts/signoff.sh``: ``THREADS=10``,
``PLACE_REPAIR_TIMING=1``), started at 23:28.

Diagnosis on r13
----------------

Each register clock pin of the four groups was timed at SS on r13's final
database with the extracted wires (``mariestad_nms_slow.spef``) and grouped
by the clock gate above it and by its leaf buffer. Two causes account for
every register more than 25 ps from its group's mean:

- Group 3: the 128 heap 0 record registers arrived 443 to 483 ps against a
  group mean of 396 ps, and the suppressor's candidate registers 412 to
  432 ps. Their gates, and the gates of the suppressor's ``box[1]`` and heap
  1's record, hung with other gates on one leaf buffer of the group tree:
  ``clkbuf_leaf_2_clk_group[3]`` (BUFx8 at 156.5, 61.6 um) drove four gate
  clock pins up to 160 um apart, the heap 0 record gate at 56.3, 25.9 um
  across three box macros. Its clock pin saw 255.7 ps of slew and the gate
  took 147.7 ps. The tree builder counts clock gates among the macro sinks
  of a group's tree, and clustered them in fours over up to 168 um
  (``CTS-0029 Macro sinks will be clustered in groups of up to 4 and with
  maximum cluster diameter of 168.0 um``).
- Group 2: the heap 3 record and queue leaves in the channel west of the
  heap 3 box macro (x 130 to 132 um) arrived 425 to 462 ps against a mean
  of 390 ps. They were fed from tree buffers east of that macro (x 156.5
  um), and their nets went round the north end of the box row: the routed
  ``clknet_3_4_0`` of the heap 3 record tree, 32 um between its pins, held
  161 um of wire, with its horizontal runs at y 87 to 90 um, just above the
  box macros (top edge 86.2 um), and 177 ps of slew at its loads. M6, the
  only horizontal layer over the macros, is where the box read data cross
  the row: every overflowed edge of r13's global routes lay on it over the
  heap 3 box, at a capacity of one or two tracks a cell edge. Nets of the
  same tree that did cross on M6 arrived in time (40 ps of slew).

Changes against r13 (commits 4452250 and 02e8672; RTL and every stage up
to the stitched placement unchanged):

- the tree stage passes ``-macro_clustering_max_diameter 20`` to the tree
  builder, so that clock gates share a leaf buffer only within 20 um;
- the global routing stage, after balancing each leaf against its group's
  mean, delays every leaf whose earliest register arrives more than 36 ps
  before the group's latest one, in up to two rounds on the global routes
  (``raise_early_leaves`` in ``flow/clock_balance.tcl``). No buffer takes a
  detour out, so the rest of the group is brought towards the detoured
  registers; the group means are balanced behind the muxes afterwards, as
  before;
- the global routing stage's setup repair keeps its last gasp, at a 10 ps
  margin: on the first global routes of these trees (commit 4452250, 5 ps,
  last gasp skipped) it fixed 426 of 427 endpoints and left one at
  -11.1 ps, a kept-list RAM read into ``u_suppressor/s2_over[1]`` whose
  cells were already SLVT.

Stage figures
-------------

The clean checkout's placement and stitched chains were identical to r13's
(same SHA-256 of ``place.def`` and ``scan_stitch.def``), and its tree and
global-routing databases identical to those of the same commits run in a
cached build folder beforehand (``cts.def``, ``grt.def``): the stages repeat
exactly at ten threads.

Tree stage: the builder now clusters the gates within 20 um (``CTS-0029
... maximum cluster diameter of 20.0 um``). Register skew on placement
parasitics after the stage's balancing: 40.1, 46.3, 35.0 and 30.3 ps in
groups 0 to 3. Setup +8.6 ps, hold +9.3 ps (r13: +9.2 and +12.7 ps); 5,335
hold buffers (4,073 on shift links, 186 on macro inputs, 1,076 functional;
r13: 5,197).

Global routing: balancing each leaf against its group's mean left the
registers of groups 1 to 3 spread over 67.8, 72.5 and 51.3 ps on the global
routes. The first round of ``raise_early_leaves`` delayed 9, 295, 278 and
119 leaves (1,076 BUFx4f), the second 0, 33, 43 and 333 (481 BUFx4f; in
group 3 the latest register had moved from 435.9 to 457.0 ps with the
first round's incremental routes). After the group means were balanced
behind the muxes the stage's own balance report read, on the global routes::

   clock_balance: group g0 mean 414.9 ps, min 405.6, max 447.1, skew 41.5 ps over 2605 sinks
   clock_balance: group g1 mean 423.5 ps, min 414.9, max 453.5, skew 38.5 ps over 2677 sinks
   clock_balance: group g2 mean 421.2 ps, min 411.1, max 456.3, skew 45.2 ps over 2143 sinks
   clock_balance: group g3 mean 426.8 ps, min 406.2, max 439.7, skew 33.6 ps over 2500 sinks

against 45.0, 45.3, 76.5 and 89.4 ps at the same point of r13. The repair
found 791 slew misses (959 buffers on 520 nets). Setup: with commit 4452250
(5 ps margin, last gasp skipped) -11.1 ps on one endpoint; with 02e8672 (10
ps margin, last gasp) the repair took 516 endpoints to +2.7 ps. Hold -7.5 ps
before the test-mode stages. Overflow 6 edges (r13: 41), 4 of them on M6::

   Total          5034042       1301749           25.86%             1 /  1 /  6

Test-mode hold: shift hold +15.0 ps (200 hold buffers); capture's repair
found 46 slew misses (66 buffers) and added 828 hold buffers, capture hold
+13.6 ps. 6,647 hold buffers in all (4,997 on shift links, 202 on macro
inputs, 1,448 functional; r13: 6,421).

Detailed routing converged with no violation in its twelfth iteration
(counts 38,486, 7,980, 6,774, 365, 145, 113, 93, 44, 44, 1, 1, 0), in
3 h 4 min at ten threads, peak 41.9 GB (r13: nine iterations, 1 h 49 min,
40.2 GB), 768,321 um of wire. The first three iterations took 31, 34 and 28
minutes (r13: 22, 28 and 20; a CI run shared the first minutes of
iteration 0 here), and iterations 7 and 8 of the guides tiles each held at
44 violations for about 20 minutes::

   [INFO DRT-0267] cpu time = 22:04:37, elapsed time = 03:03:59, memory = 38522.83 (MB), peak = 41946.50 (MB)

Threshold-voltage ECO: setup -21.9 ps on its own extraction before,
+5.1 ps after 199 cells to SLVT; hold +5.6 ps, nothing slowed::

   eco_vt: func after: 199 cells swapped to SLVT, 0 slowed for hold, setup WNS 5.1 ps, hold WNS 5.6 ps, SLVT 5196 of 108080 cells

``make gds`` ended 18,296 s (5 h 5 min) after the start (r13: 12,024 s), the
difference being detailed routing. Final layout: 55.7% utilization (14,036
um2 of cells in 25,220 um2; r13 54.8%), SLVT 4.8% of 108,080 cells.

Clock report on the final database (``make clock-report``, six sessions,
extracted wires at SS): PASS in every mode. Register skew inside groups 0
to 3 at SS::

   func     44.0  41.8  44.3  44.3 ps   group means 385.3 to 407.5 ps, spread 22.2 ps
   shift    49.5  43.5  46.0  44.3 ps   spread 24.3 ps (not judged)
   capture  49.6  41.8  44.3  44.3 ps   spread 25.8 ps

against r13's 44.4, 41.5, 85.8 and 112.5 ps in func. Group 0 in shift and
capture is within 0.5 ps of the bound, and the capture means within 4.2 ps
of theirs: the project's check passes with little to spare. The SRAM clock
pins stay ahead of their groups on purpose (kept list 1 at 262.6 ps in
group 3, whose mean is 394.8 ps).

Sign-off
--------

``signoff run --release`` on r14's final layout (from the project's
checkout at commit 8b1221c, whose flow files are those of 02e8672, with its
own ``--out``; started beside the one-go run's own sign-off step) fails
electrical: slack passed all 63 items (setup, hold, recovery, removal and
pulse width in func, shift and capture at SS, TT and FF), as did lock,
placement, size, design, structure, grid, equiv, lvs, crossings,
parasitics, corners, bench, coverage, macros, power, gatesim and ir by the
time of writing (51 minutes in; drc, routing, mutants, goals and record had
not reported). The miss::

   fail slew/func/SS: 19 pins over; worst u_anchor_decoder/g_lane[1].u_lane/delta_s2[47]$_DFFE_PP_/SE 0.3309 ns (at most 0.32)
   fail slew/func/FF: 45 pins over; worst u_anchor_decoder/g_lane[1].u_lane/delta_s2[47]$_DFFE_PP_/SE 0.3479 ns (at most 0.32)

The same pins fail in shift and capture. They are scan enable pins of one
net, ``net1493``: 95 flop SE pins of the anchor decoder's lane 1 over
11 x 15 um, driven by one BUFx24 (``wire1493``) that the repair put there.
The repair with the test controls as ordinary nets aims 30% inside the slew
limit on the global routes, which it met; the extracted wires of 95 pins
read 3% over at SS. r13's worst slew was already 0.317 ns at FF on a scan
enable pin of heap 2. The fix belongs where the test-control trees are
built: a fanout bound on the scan enable and test mode trees, so that no
buffer drives more pins than the estimate can be trusted for. It has not
been made: this run ended the session.

r14 is therefore not signed off, and Release 1.0 stays on r13.

The incremental ECO stage on r14
--------------------------------

The ECO stage (``flow/eco.tcl``, run by hand with ``STAGE=eco
INPUT=eco_vt`` at four threads, the input being r14's threshold-voltage
stage database) was tried as a repair of the electrical miss on the routed
database, with its slew repair now aiming 20% inside the limit. Its lines::

   eco: func before, extracted: setup WNS 5.1 ps, hold WNS 5.6 ps, 45 slew and 0 capacitance misses
   eco: 5 leaf buffers more than 15 um from the centre of their registers, moved onto them (farthest 22.7 um)
   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 46 nets.
   eco: func after repair: setup WNS 5.1 ps, hold WNS 5.6 ps, 0 slew and 0 capacitance misses
   eco: legalizing the changed cells alone failed (DPL-0036), legalizing again with every cell free
   eco: 154 cells new, resized or moved, 284 nets to route again
   eco: guides cleared on 108342 unchanged nets, kept on 284

The repair closed every slew miss on the extracted wires, and the free
legalization moved few cells (154 changed in all; r12's moved 2,119). The
detailed route of the 284 nets then stood at::

   Completing 10% with 0 violations.     elapsed time = 00:03:57, memory = 17675.39 (MB).
   Completing 20% with 0 violations.     elapsed time = 00:11:23, memory = 29162.06 (MB).
   Completing 30% with 1270 violations.  elapsed time = 00:16:23, memory = 37830.55 (MB).

and was stopped there, because the machine had 3 GB left and run r15 was
about to start its own global routing. Two findings: the router's memory
grows with the share of the die that its first iteration has walked, not
with the nets it routes (284 nets at four threads reached 37.8 GB at 30%,
while the full route of every net at ten threads peaked at 41.9 GB), and
the violations appear in the regions of the changed nets as on r12. The
stage has still not written a routed database.
