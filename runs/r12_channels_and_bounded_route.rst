r12: open macro channels, pclk balanced on the global routes, bounded router
============================================================================

Run r12 starts from r11's synthesis, floorplan, scan and grid databases (RTL
of commit 7f8b95d, outline 245.38 x 175.23 um, 42,998 um2) and reruns every
stage from placement with ``make THREADS=10 PLACE_REPAIR_TIMING=1``. It
answers r11's detailed route, which was stopped in its fifteenth iteration
at 21 violations, all on M6 and M4 over heap 2's RAM at x 46 to 55 um,
y 135 to 139 um. The router's report at iteration 10 named the nets: 29 of
its 31 entries were shorts between nets of ``u_apb_regs``, which the placer
had put into the 4 um of rows between the two heap RAM columns, from where
their wires could leave only across the macros on M6::

   violation type: Short  srcs: net:u_apb_regs/_0065_ net:u_apb_regs/net10781  bbox = (45.8770, 138.6880) - (48.0350, 138.7200) on Layer M6
   violation type: Short  srcs: inst:g_heap\[2\].u_topk_heap/u_heap_ram/u_macro net:u_apb_regs/_0070_  bbox = (54.4690, 137.4720) - (54.4760, 137.4960) on Layer M4

Changes against r11:

- placement puts a soft blockage over the channel between the heap RAM
  columns, so that global placement leaves it to the buffers that serve the
  RAM pins;
- the ``pclk`` tree is delayed to the group trees' insertion delay once more
  on the global routes (``delay_apb_tree`` in ``flow/clock_balance.tcl``),
  after the group means are balanced there;
- detailed routing is bounded at 20 iterations (``ROUTE_END_ITER``), so
  that a route that does not converge still writes its database;
- the malloc arena cap on the routing stage is gone (it did not lower the
  router's memory on r11).

Attempt a: every narrow macro channel blocked
---------------------------------------------

The first placement blocked every channel of at most 12 um between two
macros: the heap RAM channel, the anchor table's channel and the three
channels of the candidate box row (10 blockages, 3,895 um2 with halos).
Placement ended at setup -34.5 ps, TNS -167.4 ps (r11: -10.4 ps, -22.7 ps),
95,563 cells. The tree stage ended at setup -5.8 ps and hold +11.2 ps, with
7,720 hold buffers (4,851 on shift links, 620 on macro inputs, 2,249
functional; r11: 6,204 = 4,510 / 277 / 1,417).

Global routing then ran round after round of extra iterations, dropping the
non-default rule of one clock net in each (13 rounds in 45 minutes), and was
stopped. A two-iteration global route of the tree database in a session of
its own showed why::

   M4              978941        236939           24.20%             4 /  0 / 990
   M6              768763        183684           23.89%             3 /  0 / 1778
   Total          5034034       1323840           26.30%            12 /  7 / 3007

Of the 1,966 overflowed edges in its report, nearly all lay at x 130 to
160 um, y 0 to 80 um, and 4,659 of the net names in it were
``g_heap[*].u_topk_heap/box_rdata[*]``: with the box row's channels blocked,
the box macros' read logic moved east of the row, and the read data crossed
the fourth box macro, which blocks M4, on M6. The box row's and the anchor
table's channels hold the read logic of the macros whose pins face them, so
attempt b blocks only the channel between the heap RAMs. Attempt a ran
``flow/place.tcl`` of commit 8a636c4 without its filter to heap RAMs; its
rows in ``runs/runs.csv`` carry that commit, and their overflow figures, like
the placement row of attempt b, come from the two-iteration diagnostic
routes, not from the global routing stage.

Attempt b: the heap RAM channel alone
-------------------------------------

With four soft blockages over the channel between the heap RAM columns and
the 1.2 um gaps of their stacks (860 um2 with halos), placement ended at
setup -12.9 ps, TNS -122.0 ps, hold -14.5 ps at FF; 95,268 cells,
12,393.6 um2, SLVT 4.0%. A two-iteration global route of the stitched
placement in a session of its own left 396 overflowed edges (M4 315, M6 78),
again in the box row's east end (x 130 to 160 um, y 10 to 60 um): the
crossing of the fourth box macro that r11's global routing met too, where
its ten iterations left 27 edges.

The tree stage, on placement estimates, ended at setup -0.8 ps, TNS -2.2 ps,
hold +11.5 ps, with register skew per group of 38.8, 37.2, 27.1 and 34.1 ps
at SS (r11: 37.7, 39.6, 23.5 and 37.5 ps) and group means of 384.8, 384.1,
393.0 and 395.7 ps after the delays behind the muxes; the ``pclk`` tree took
7 delay buffers (128.7 ps short). Hold repair added 5,608 buffers: 4,426 on
shift links, 159 on macro inputs, 1,023 functional (r11: 6,204 = 4,510 /
277 / 1,417).

Global routing (attempt b)
--------------------------

The first global route left 9 overflowed edges, all over the fourth box
macro near x 150 um, y 47 um (r11: 27, in the heap RAM channel and the same
place)::

   M4              978941        208197           21.27%             1 /  0 /  3
   M6              768763        164768           21.43%             1 /  0 /  3
   Total          5034044       1300369           25.83%             2 /  2 /  9

On the global routes the group trees read later than on placement, as on
r11. After the leaves were balanced (212 and then 129 early leaves delayed,
one delay buffer of heap 2's record gate taken out) and the group means
aligned behind the muxes (2 + 2 + 2 and then 3 buffers), the stage's own
measure gave register skew per group of 47.5, 43.3, 69.4 and 111.4 ps at SS
(group means 431.6 to 445.3 ps); the latest group 3 registers (up to
539.3 ps) sit behind the suppressor's candidate clock gate, whose ICGx1
drives its subtree's root buffer (67.8 ps from clock to gated clock at FF in
the worst hold path). The ``pclk`` tree was then 51.5 ps short and took 2
delay buffers (17.3 ps short afterwards). A diagnostic global route of the
written database in a session of its own found no register more than 35 ps
after its group's mean except one group 0 leaf (+36.1 ps).

Repair: setup from -119.6 ps (453 endpoints) to +3.5 ps, TNS 0; slew repair
resized 90 cells and added 71 buffers; func hold repair added 1,253 buffers,
and the stage ended at hold -11.0 ps at FF
(``u_suppressor/mrd_data[254]`` to ``u_suppressor/eng_cand[3]/SI``, the
capture clock late behind the candidate gate).

Test-mode hold
--------------

Shift hold repair added 84 buffers and ended at +15.0 ps. Capture found 819
endpoints under its 15 ps margin, the worst at -18.1 ps on
``u_config_sync/core_thresh[19]`` (r11: 1,303 buffers from -46.1 ps), and
added 894 buffers, ending at +12.6 ps. Hold buffers in all: 7,839, of which
5,158 on shift links, 160 on macro inputs and 2,521 functional (r11: 8,186 =
5,141 / 303 / 2,742).

Detailed routing
----------------

The route converged in its ninth iteration, 1 h 19 min at ten threads, with
no violation left (r11: 21 left in its fifteenth iteration after 3 h 20 min).
Violations after each iteration: 37,765, 7,724, 6,137, 410, 50, 35, 10, 7,
7, 0. The router's own line::

   [INFO DRT-0267] cpu time = 11:53:46, elapsed time = 01:19:07, memory = 36509.66 (MB), peak = 41426.65 (MB)
   route: 0 violations left by the router

Wire on M2 to M7: 152,485, 247,705, 153,660, 92,627, 97,198 and 23,616 um.

Timing ECO, first attempt
-------------------------

On its own extraction the routed database read setup -12.2 ps and hold
+1.8 ps in func. Repair took both to +5.4 ps with 9 cells new or resized,
and 19 nets lost their wires::

   eco: func before, extracted: setup WNS -12.2 ps, hold WNS 1.8 ps
   eco: func after repair: setup WNS 5.4 ps, hold WNS 5.4 ps
   eco: 9 cells new, resized or moved, 19 nets to route again

The detailed router then routed every net again on top of the existing
wires and was stopped 40% into its first iteration at 1,541,156 violations
and 45.9 GB (r10's earlier ECO met the same wall). The routed database holds
a guide on each of its 107,577 routed nets, and the router routes every net
that has one. In a session of its own, the routed database with one net's
wires destroyed and the guides of the other 107,576 nets cleared went
through track assignment with 14 wires and stood at 0 violations 10% into
the first iteration. ``flow/eco.tcl`` now clears the guides of every net
that it does not route again.

Sign-off on the routed database
-------------------------------

With the final database straight from routing (``make gds ECO=0``), the
project's checks gave: utilization 54.8% (13,833 um2 of cells in 25,220 um2
outside macros, halos and keep-out), SLVT 5.1% of 107,100 cells, 16 chains
of 635 to 636 flops with 3 lockup latches, the shift and capture simulation
through every chain of the final netlist with 0 mismatches (2,552, 1,591,
1,362 and 1,476 flops clocked in capture by group), and the four-state reset
check over 400 cycles. ``make clock-report`` failed in func at SS on skew
inside groups 2 and 3::

   g0    u_clock_reset/gen_group[0].u_group_mux     clk          2606    391.3    403.1    435.2     43.9      43.8
   g1    u_clock_reset/gen_group[1].u_group_mux     clk          2679    379.7    416.9    441.8     62.1      43.3
   g2    u_clock_reset/gen_group[2].u_group_mux     clk          2147    385.1    425.0    485.0     99.9      72.4
   g3    u_clock_reset/gen_group[3].u_group_mux     clk          2504    298.4    422.7    516.3    217.9     120.5
   spread of the group means      21.9 ps (bound 30.0 ps)

``signoff run`` (-j 8, 32 minutes) ended::

   SIGNOFF FAIL mariestad_nms (not signed off): 26 passed; failed: goals, record; open: slack, clocks, electrical; not applicable: frozen, antenna, levels

- goals failed only because the outline now meets its bound (die
  42,997 um2, at most 43,460) while ``signoff/pending`` still listed it;
- record failed on five figures against the r10 values in
  ``runs/signoff.csv`` (die and core area, excepted endpoints, setup slack,
  wire length);
- slack: func setup -12.2 ps at SS on 9 of 21,740 endpoints; every hold
  check in func, shift and capture met at every corner;
- electrical: 437 pins over 0.32 ns at SS, worst 0.578 ns on ``rec_b[88]``,
  one BUFx2 of the candidate router driving 16 gates in the four heap queues;
- clocks: clock slew up to 199 ps at TT on 62 register clock pins (heap 1
  and heap 3 queues, heap 3's record gate, the configuration read data).

DRC, LVS, routing, IR, power, equivalence, gate-level simulation and the
crossing checks passed on this layout.

The slow clock pins hang on leaf buffers far from their registers. Of the
leaf buffers of the routed database, 112 stand more than 15 um from the
centre of their loads, piled on the halo edges of the box macros (x 56.4,
80.4 and 156.5 um) and in the heap RAM channel (x 39 to 42 um), while their
registers lie on the macros' other side, up to 72 um away; the tree builder
puts a leaf buffer at the centre of its cluster, which can fall on a macro,
and the legalizer takes the nearest free site.

Timing ECO, second and third attempts
-------------------------------------

The ECO stage gained three changes, each run in a build folder of its own on
r12's routed database: the guides of every net that it does not route again
are cleared; ``repair_design`` (with the test controls free) runs on the
extracted wires when any slew or capacitance limit is missed; and clock leaf
buffers more than 15 um from the centre of their loads move onto the load
nearest that centre.

Second attempt (repair only, before the leaf moves were written)::

   eco: func before, extracted: setup WNS -12.2 ps, hold WNS 1.8 ps, 519 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 148 buffers in 119 nets.
   eco: func after repair: setup WNS 5.4 ps, hold WNS 5.4 ps, 72 slew and 0 capacitance misses
   [INFO DPL-0035]  u_suppressor/wire10448
   [ERROR DPL-0036] Detailed placement failed.

With every unchanged cell locked, five of the new suppressor buffers found
no free site within reach. The stage now legalizes once more with every cell
free when that happens.

Third attempt (leaf moves, repair, fallback legalization): 112 leaf buffers
moved, the same repair, the locked legalization failed on the same five
buffers, and the free one moved 2,119 cells in all, so that 3,603 nets lost
their wires. Track assignment laid 70,318 wires; the router stood at 0
violations 20% into its first iteration, then at 1,451,671 violations and
45.0 GB at 30%, and was stopped. The markers near that point lie on single
nets in the anchor decoder (x 33 um, y 36 um) and on ``net1516`` (x 75 um,
y 92 um), away from the box row where the leaves moved; their cause has not
been found. The ECO stage stays off by default (``ECO=0``), and the closing
database of r12 is the one straight from routing.

A second sign-off run on the routed database, with ``--record``, was
stopped 15 minutes in, once the threshold-voltage stage below had removed
the setup misses; its figures were not recorded.

Timing ECO by threshold-voltage swap
------------------------------------

The kit's LVT, RVT and SLVT twins of a cell share footprint, pins and wiring
layers, so a swap needs no placement or routing. ``flow/eco_vt.tcl`` (``make
eco-vt``, ``ECO=vt``) extracts the routed database in a session of its own,
swaps the cells of the paths under 3 ps of setup slack to SLVT and takes back
any swap on a hold path that then falls under its floor::

   eco_vt: func before, extracted: setup WNS -12.2 ps, hold WNS 1.8 ps, SLVT 5490 of 107100 cells
   eco_vt: round 0 swapped 119 cells to SLVT, took back 0; setup WNS 1.6 ps, hold WNS 1.8 ps
   eco_vt: func after: 119 cells swapped, setup WNS 1.6 ps, hold WNS 1.8 ps, SLVT 5609 of 107100 cells

Its first version extracted in the stage's own session, and the database it
wrote had lost the router's patch shapes: the final DEF's nets section held
no RECT entry against 181,645 in the routed DEF, and the GDS shrank from 180
to 165 MB. It was caught before sign-off judged it (that run was stopped at
its start); the stage now extracts in a session of its own, and the final
DEF again holds all 181,645 patches.

On the final database from this stage the project's checks gave utilization
54.8%, SLVT 5.2% of 107,100 cells, and the scan chain check passing.

Sign-off run 5: the closing layout
----------------------------------

``signoff run --record`` on the final database from the threshold-voltage
stage (commit 1977afa, -j 8, 34 minutes) ended::

   SIGNOFF FAIL mariestad_nms (not signed off): 27 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, levels, record

Slack failed only because ``signoff/pending`` still held its row (``nothing
fails under the pending row mariestad_nms:slack: remove the row``): every
setup and hold check in func, shift and capture met at SS, TT and FF. The
worst figures by mode and corner (setup / hold, ps):

======= ================== ================== ==================
Mode    SS                 TT                 FF
======= ================== ================== ==================
func    +1.6 / +8.3        +115.3 / +10.4     +166.2 / +1.8
shift   +1,315.1 / +2.5    +1,504.9 / +6.8    +1,610.2 / +1.8
capture +1,423.5 / +5.8    +1,562.2 / +9.4    +1,639.8 / +1.8
======= ================== ================== ==================

Electrical (437 slew pins at SS) and clocks (clock slew 199 ps at TT on 62
pins) stay open as before the swap. The figures line::

   figures: ... die_area_um2=42997 core_area_um2=42093 cell_area_um2=13632 wire_length_um=7.6729e+05 power_mw=83.994 period_ns=1 setup_slack_ns=0.001626 hold_slack_ns=0.001793 timed_endpoints=55540 exceptions=20 excepted_endpoints=812 max_delays_ns=11

IR at sign-off: 0.75% on VDD (5.26 mV) and 0.80% on VSS (5.63 mV) at
83.99 mW, limit 2.4%. DRC: 0 violations on 90 of 450 windows beyond 178,385
markers in the 18 rule classes that stock blocks break too.

On the same final layout, ``make views`` wrote the IR maps of both modes:
func 52.7 mW at 1x, 0.93% VDD at x 22.1, y 172.5 um and 0.97% VSS at
x 40.5, y 130.1 um at 1.25 times; shift 40.18 mW, 0.74% VDD and 0.86% VSS
at x 183.5, y 171 um at 1.25 times. ``make clock-report`` gave the same
figures as on the routed database (the swap touched no clock cell), and the
shift and capture simulation through every chain of the final netlist passed
with 0 mismatches.

Sign-off run 6
--------------

The sign-off runs of r12 are numbered after r10's runs 1 to 3: run 4 on the
database straight from routing, a stopped second run, run 5 after the
threshold-voltage swap, and run 6 on the same database with the slack row
taken out of ``signoff/pending`` (own ``--out`` folder, -j 8, 33 minutes)::

   SIGNOFF OPEN mariestad_nms (not signed off): 29 passed; open: clocks, electrical; not applicable: frozen, antenna, levels

Its record check compared its figures with run 5's in ``runs/signoff.csv``
and passed 19 of 19. ``make views`` on the same final layout (three threads,
36 minutes) wrote 28 views, and ``make views-check`` passed on them.
