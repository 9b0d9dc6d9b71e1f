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
