r13: clock leaves on their registers, slew margins, one go from a clean checkout
================================================================================

Run r13 is the first ``make signoff`` from a clean checkout in one go: a
clone of commit 86f834e with an empty build folder, ``make signoff``
(``scripts/signoff.sh``: ``THREADS=10``, ``PLACE_REPAIR_TIMING=1``),
started at 14:30 and run through synthesis, every layout stage, the own
checks, ``signoff run`` and the hand-off views. It answers the two classes
that sign-off runs 5 and 6 left open on r12, and the project's register
skew check:

- clock slew up to 199 ps at TT on 62 register clock pins (limit 60 ps),
  and register skew of 72.4 and 120.5 ps at SS inside groups 2 and 3
  (limit 50 ps): 113 leaf buffers stood more than 15 um from the centre of
  their registers after the tree stage of r12, up to 72 um away, on the far
  side of a box or heap macro or in the heap RAM channel;
- 437 pins over the 0.32 ns slew limit at SS, on 87 nets: 48 driven by the
  INVx1 that restores Q after a scan flop's QN, over 70 to 100 um, and the
  ``rec_b`` nets of the candidate router (``rec_b[88]``: one BUFx2 for 16
  gates in four heap queues). The global routing stage's repair had left no
  miss on its estimate: ``rec_b[88]`` read 0.315 ns on a global route of
  r12's last database before detailed routing and 0.578 ns extracted.

Changes against r12 (commit 86f834e; the RTL and every stage up to the
stitched placement unchanged):

- the tree stage moves every leaf buffer that stands more than 15 um from
  the centre of its registers onto the register nearest that centre before
  each legalization, in the tree, global routing and test-mode hold stages
  (``pull_far_leaves`` and ``legalize_near_leaves`` in
  ``flow/clock_balance.tcl``);
- clock gates that carry a subtree (every one of the 43) take ICGx3 in
  place of ICGx1 once the tree is built (``upsize_tree_gates``);
- slew and capacitance repair on the global routes aims 30% inside the slew
  limit and 10% inside the capacitance limit, in the global routing stage
  and once more at the start of the capture hold stage, the last ahead of
  detailed routing;
- the repair with the test controls as ordinary nets sets each mode's own
  constant values again afterwards (it used to set 0 and 0, the func values,
  in every mode).

The placement and the stitched chains of the clean checkout were identical
to r12's (same SHA-256 of ``place.def`` and ``scan_stitch.def``), and a tree
stage run of the same commit in the cached build folder gave a ``cts.def``
identical to the clean checkout's: the stages repeat exactly at ten threads.

Stage figures
-------------

Tree stage: 106 leaf buffers moved onto their registers before the first
legalization (farthest 69.6 um from its registers' centre); after the stage
5 leaves stand more than 15 um from the centre of their registers, each on
its register nearest that centre (farthest 22.2 um, leaves whose registers
lie in two clusters). Setup +9.2 ps (r12: -0.8 ps), hold +12.7 ps, 5,197 hold
buffers (4,129 on shift links, 163 on macro inputs, 905 functional; r12:
5,608 = 4,426 / 159 / 1,023).

Global routing: the repair with its margins found 796 slew misses, inserted
985 buffers on 532 nets and resized 472 cells (r12: 239 misses, 455 buffers);
354 hold buffers (r12: 1,253). Overflow 41 edges (r12: 9), setup +4.2 ps,
hold -11.0 ps before the test-mode stages::

   Total          5034041       1305713           25.94%             2 /  2 / 41

Test-mode hold: shift hold +15.0 ps; capture's repair found 36 slew misses
(52 buffers, 6 resized) and then added 753 hold buffers, capture hold
+6.9 ps. 6,421 hold buffers in all (4,632 on shift links, 167 on macro
inputs, 1,622 functional), against 7,839 on r12.

Detailed routing converged with no violation in its ninth iteration (counts
38,139, 7,940, 6,361, 444, 126, 71, 19, 7, 7, 0), in 1 h 49 min at ten
threads, peak 40.2 GB (r12: 1 h 19 min, 41.4 GB), 767,745 um of wire::

   [INFO DRT-0267] cpu time = 14:08:24, elapsed time = 01:49:22, memory = 36124.74 (MB), peak = 40219.81 (MB)

Threshold-voltage ECO (the stage of 86f834e): setup -18.4 ps on its own
extraction before, +3.7 ps after 96 cells to SLVT; hold -0.6 ps, which that
version of the stage did not repair. ``make gds`` ended 12,024 s (3 h 20 min)
after the start.

Own checks on the final layout of the clean checkout
----------------------------------------------------

- ``make check-final``: utilization 54.8% (13,813 um2 of cells in 25,220 um2),
  SLVT 5.0% of 106,084 cells, scan check pass (16 chains of 635 to 636 flops,
  3 lockup latches).
- ``make clock-report``: FAIL. Register skew inside groups 0 to 3 at SS:
  44.4, 41.5, 85.8 and 112.5 ps (r12: 43.8, 43.3, 72.4, 120.5), group means
  382.9 to 398.8 ps, spread 16.0 ps (r12: 21.9 ps); at FF 10.9 ps.
- ``make scan-shift-final``: pass (flops clocked in capture by group 2,552,
  1,591, 1,362 and 1,476); ``make scan-shift-fail-once`` on the final
  netlist: the swapped chain fails, as it must; ``make xcheck``: pass.

Sign-off of the clean checkout
------------------------------

``signoff run`` (the step of ``scripts/signoff.sh``, sign-off run 7)
ended::

   FAIL  electrical   19 of 20 items passed, 636 s
           fail pending/*: nothing fails under the pending row mariestad_nms:electrical: remove the row
   FAIL  slack        58 of 63 items passed, 644 s
           fail hold/func/SS: -6.1e-05 ns (at least 0), g_heap[0].u_topk_heap/u_box_ram/u_macro/rd_out[110] to g_heap[0].u_topk_heap/cand_record[110]$_DFF_P_/D; 1 of 21546 endpoints miss, by 6.1e-05 ns in all
           fail hold/func/FF: -0.000614 ns (at least 0), g_heap[0].u_topk_heap/right_less_q[111]$_DFFE_PP_/QN to u_suppressor/s3_rs_sq[38]$_DFF_P_/SI; 1 of 21546 endpoints miss, by 0.000614 ns in all
   FAIL  clocks       27 of 28 items passed, 1715 s
           fail pending/*: nothing fails under the pending row mariestad_nms:clocks: remove the row
   SIGNOFF FAIL mariestad_nms (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels

Electrical and clocks now pass; they failed only because their rows were
still in ``signoff/pending``. The worst slew is 0.3049 ns at SS and 0.317 ns
at FF (limit 0.32), the worst clock slew 52.5 ps at TT (limit 60), port
skew 20.5 ps at SS (limit 50). Setup is met in every mode and corner (func
+3.9 ps at SS, +121.2 ps at TT, +170.2 ps at FF). Hold misses on two
endpoints, the same that the ECO stage's own extraction had named: a shift
link timed in func, from heap 0's ``right_less_q[111]`` QN straight to an
SI pin of the suppressor (-0.61 ps at FF, in func, shift and capture), and a
read of heap 0's box RAM through a hold buffer into ``cand_record[110]``
behind heap 0's record gate (-0.06 ps at SS, in func and capture). The
``lock`` check was not applicable because the clone had no lock folder
beside it. Power 83.79 mW at TT on the dense-scene workload, IR 0.75% VDD and
0.80% VSS (estimates: typical-only SRAM views).

The one-go run then wrote every hand-off view and both IR maps (``make
views``: views check passed) and ended after 278 minutes::

   signoff: failed: clock skew and insertion delay
   signoff: failed: sign-off command
   7 passed, 2 failed

Hold round of the threshold-voltage ECO stage (commit f4483b6)
--------------------------------------------------------------

The two hold endpoints have no cell that a setup-only Vt swap could slow:
the shift link is a flop's QN straight into an SI pin, and the RAM read
goes through a hold buffer that is already RVT. The stage now slows, round
by round, the cells of each failing hold path one flavour (SLVT to LVT,
LVT to RVT), the launching register included and the capturing register
left out, where the setup slack through the cell is at least 25 ps, and,
for a path that starts at an SRAM read, the SRAM's own clock buffer. Its
first version judged each round in the session that swapped, and read setup
-935.6 ps after the SRAM clock buffer's swap, where a session of its own on
the written database read +3.7 ps: the swapped clock buffer's net had lost
its extracted parasitics in the timer. The stage now reads the extraction
again before it judges a round. On r13's routed database::

   eco_vt: round 0 swapped 96 cells to SLVT, took back 0; setup WNS 3.7 ps, hold WNS -0.6 ps
   eco_vt: hold round 0 slowed 3 cells, took back 0; setup WNS 3.7 ps, hold WNS 4.8 ps

It slowed ``g_heap[0].u_topk_heap/right_less_q[111]`` and
``g_heap[0].u_topk_heap/u_queue/entry_q[400]`` (SDFHx1 LVT to RVT) and
``clkbuf_macro_g_heap_0_u_topk_heap_u_box_ram_u_macro`` (BUFx8 LVT to RVT).
With the stages up to detailed routing unchanged (the cached build of the
clean checkout, whose stamps matched), ``make signoff`` on f4483b6 reran the
ECO stage, the final database, GDS, the own checks, the sign-off command and
the views. Sign-off run 8::

   PASS  electrical   19 of 19 items passed, 850 s
   PASS  slack        63 of 63 items passed, 857 s
   PASS  clocks       27 of 27 items passed, 2213 s
   SIGNOFF PASS mariestad_nms: 31 passed; not applicable: frozen, antenna, levels

Hold is now +12.7 ps at SS, +11.4 ps at TT and +4.8 ps at FF in func (the
FF path is another shift link of heap 0, ``right_less_q[68]`` into the
suppressor), +12.7 / +11.4 / +4.8 ps in shift and +10.8 / +11.4 / +4.8 ps
in capture; setup is unchanged (+3.9 ps at SS). ``make clock-report`` still
fails, as on the clean checkout (the clock trees are unchanged).

Cause of the remaining register skew
------------------------------------

A timing session on the final database of the clean checkout with the
slow-corner extraction read the slew at each clock gate's CLK pin. Most of
the 43 gates see 9 to 38 ps; four see far more, and their registers are the
latest of their groups::

   ICG g_heap[0].u_topk_heap/u_record_gate/u_icg   at  56.3  25.9 um  CLK slew 255.7 ps
   ICG u_suppressor/u_gate_cand/u_icg              at 162.4  74.0 um  CLK slew 135.2 ps
   ICG u_suppressor/g_box[1].u_gate_box/u_icg      at 218.7  83.2 um  CLK slew 124.9 ps
   ICG g_heap[1].u_topk_heap/u_record_gate/u_icg   at  81.6  25.4 um  CLK slew  79.7 ps

Heap 0's record gate then takes 147.7 ps at SS, and the registers behind it
are clocked at 518 ps, against a group mean of 396 ps. The buffers that
drive these gates are not leaf buffers in the sense of ``pull_far_leaves``
(a load of theirs drives a clock net), so the tree stage leaves them where
the legalizer put them, and the gates stand on the edges of the heap and box
macros' halos. The next tree stage should move the drivers of clock gates
like leaves, and each gate to the centre of its subtree, before
legalizing.

ECO stage: the router explosion
-------------------------------

The incremental ECO stage (``flow/eco.tcl``) had stood at 1.5 million
violations 30% into its router's first iteration on r12, with 3,603 nets to
route as with 19. It extracted in the session that routes, and extraction
drops the router's patch shapes from every net's wires. With the extraction
moved to a session of its own (commit 7e0df33), the same run on r12's
routed database (2,119 cells moved by the fallback legalization, 3,603 nets
to route) stood at 8,472 violations at 30% and 21,181 at 80% of that
iteration (r12's full route: 8,783 at 30%, 37,765 at its end), and was
stopped there so that the clean checkout's detailed route had the machine's
memory. The stage has not yet written a routed database.

Rows in ``runs/runs.csv``: the route row holds the ECO stage's own
extraction before its swaps; the eco_vt rows hold sign-off's figures (runs 7
and 8).

Release run
-----------

``make signoff`` on f4483b6 ended after 94.6 minutes with 8 of 9 steps
passed (``make clock-report`` failed, as above; the views and both IR maps
were written and checked). ``signoff run --release -j 8`` then ran on the
same layout (sign-off run 9, 44 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1340 s
   PASS  clocks       27 of 27 items passed, 2457 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mariestad_nms: 31 passed; not applicable: frozen, antenna, levels

Not done: a ``make signoff`` in one go from a clean checkout of f4483b6
itself; its stages up to detailed routing are those of the one-go run of
86f834e, whose inputs have the same content.

``make -k -j 3 clock-report`` on the released layout then wrote all six
reports (``make signoff`` stops at the first failing one): at SS the
register skew of groups 2 and 3 is 85.8 and 112.5 ps in every mode, and in
capture group 0 also reaches 50.0 ps, just over the bound; the group means
lie within 16.0 ps in func, 14.5 ps in shift and 16.5 ps in capture at SS.

Sign-off run 10 (``--record``, 38 minutes) on the same layout ended SIGNOFF
PASS (30 passed; record not applicable in a recording run) and wrote r13's
figures to ``runs/signoff.csv`` (setup 3.9 ps, hold 4.8 ps, 83.79 mW,
764,131 um of wire, 13,612 um2 of cells).
