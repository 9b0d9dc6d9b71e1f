r10: clock muxes beside the clock pins, rebuilt from synthesis
===============================================================

The build folder of r08 and r09 was lost with the machine, so r10 rebuilt
every stage from the committed files with ``make gds THREADS=10
PLACE_REPAIR_TIMING=1`` (frozen RTL of commit 4f0f0fd, flow of commit
0a3ebee). Run r09, started from the floorplan that puts the macros on the M4
tracks, had not passed placement and left no figures. The floorplan stage sized the
same outline as the specification gives (die 250.56 x 179.55 um).

Floorplan
---------

The six clock pins share a 6 um span of the south edge just east of the box
row, and the floorplan stage fixes the nine clock muxes in the three rows
above them::

   floorplan: u_clock_reset/gen_group\[0\].u_test_mux/u_mux at 157.464 1.080
   floorplan: u_clock_reset/gen_group\[0\].u_group_mux/u_mux at 157.464 1.350
   floorplan: u_clock_reset/u_pclk_mux/u_mux               at 158.382 1.620

The other test and group muxes stand beside these, 0.594 um apart.

Placement
---------

Placement with repair at the slow corner ended with setup at -4.5 ps (one
suppressor endpoint) and TNS -5.8 ps, hold -14.4 ps at FF; 94,806 cells,
12,296.9 um2, SLVT 4.0%.

Clock trees
-----------

With ``clk`` driving the four group muxes directly (18 buffers taken off it),
three rounds of chains behind the muxes brought the group means, on
placement parasitics, to::

   cts: group 0 mean 406.0 ps, 8.5 ps ahead of the slowest
   cts: group 1 mean 399.8 ps, 14.7 ps ahead of the slowest
   cts: group 2 mean 411.4 ps, 3.2 ps ahead of the slowest
   cts: group 3 mean 414.5 ps, 0.0 ps ahead of the slowest

that is 14.7 ps of spread at a mean insertion delay of about 410 ps, against
529 to 560 ps on r08. The pclk tree took 9 buffers behind its mux.

After setup repair (1,390 resized, 108 buffers) and hold repair (8,012 hold
buffers, against 4,215 on r08) the stage ended at setup -8.1 ps, TNS -8.2 ps,
hold +8.0 ps at FF. The test-mode hold stages added 10 buffers in shift
(hold +15.0 ps) and 407 in capture (hold +14.6 ps).

Global routing
--------------

With the layer adjustment at 0.10 on M4 and M6 and 0.25 elsewhere, 23 edges
overflowed (r08: 588), all within 7 um above the fourth box macro and the
heap queue logic next to it::

   M4   955664  199017  20.82%   1 / 0 /  5
   M6   802116  171045  21.32%   1 / 0 / 16
   Total 5240516 1252246 23.90%  3 / 1 / 23

Setup read -56.5 ps on the router's wires before repair. Repair brought it to
-16.5 ps, but the 65 hold buffers and the incremental route after them left
-39.1 ps, TNS -1,239 ps, on heap 2 paths (``right_q[8]``, ``walk_busy_q``)
whose logic carries several repair buffers; hold +10.1 ps.

Scan shift simulation
---------------------

On the stitched netlist the shift simulation passed. A copy of the chain
definition with positions 0 and 1 of chain 0 swapped also passed, because the
shift check reads only ``scan_out`` and the two flops were not clocked in
capture. The bench now compares each flop's state with the loaded pattern
after both loads; with that, the true definition passes and the swapped copy
fails::

   scan_shift: MISMATCH first load, chain 0 position 0: state 0, expected 1
   scan_shift: MISMATCH first load, chain 0 position 1: state 1, expected 0
   SCAN SHIFT FAIL: 4 mismatches

Detailed routing
----------------

The router started from 23 overflowed edges and -39 ps of estimated setup,
and finished clean in eight iterations (1 h 29 min on ten threads, 40.7 GB
at its peak)::

   iteration 0  33261    iteration 4  19
   iteration 1   6287    iteration 5   3
   iteration 2   4878    iteration 6   3
   iteration 3    177    iteration 7   0

730,879 um of wire and 1,153,671 vias, on M2 to M7 only.

Sign-off run 1: the final database straight from routing
---------------------------------------------------------

``make final`` and ``make gds`` first took the routed database without the
ECO stage (what ``ECO=0`` gives), and ``signoff run -j 8 --record`` ran in
full on it (33 minutes): SIGNOFF FAIL. Routing, DRC (no violation beyond the
stock blocks' rule classes, on 94 of 468 windows), LVS, antenna, grid,
macros, placement, equivalence, RTL match, power (83.35 mW on the dense-scene
workload) and IR drop (0.79% on VDD and VSS, against 2.4%) passed, and failed
only on pending rows that no longer had a miss under them. What missed:

- slack: func setup -47.6 ps at SS, 63 endpoints, worst from the
  suppressor's ``read_macro`` select through a chain of eight buffers to
  ``mrd_data[154]``, whose clock gate branch reaches it 91 ps before the
  launching flop's clock; shift hold -11.3 ps and capture hold -2.9 ps at
  SS, both from ``scan_in[7]``, a port without a buffer.
- electrical: 359 pins over the 0.32 ns slew limit at SS. ``test_mode``
  stood unbuffered across the die (1.33 ns at the SRAM wrappers), since every
  repair after the clock tree stage saw it as a constant; the rest sat on
  heap queue nets up to 0.48 ns. ``clk``, ``scan_clk0``, ``scan_in[7]`` and
  ``scan_in[13]`` met logic with no buffer.
- clocks: 47 heap queue flops saw 107 ps of clock slew at TT (limit 60 ps),
  behind clock gates that drive their flops directly. Port-register skew
  40.8 ps at SS (limit 50).
- crossings: 601 crossings without a ``[[crossing]]`` entry; structure: the
  three lockup latches and 42 ignored inputs not listed; sdc: no port budget
  for the scan ports in func. The configuration gains those entries.
- gatesim: the crossing run failed from random starts on both netlists, at
  2.5 ns: the bench compared ``m_axis`` beats while ``test_mode`` was high
  and ``rst_n`` released, where the output register shows its random state.
  The bench now checks the box port in functional mode only.

Timing ECO on the routed database
---------------------------------

``flow/eco.tcl`` (``make final ECO=1``) was tried three times on r10's
routed database; none reached a database:

1. Extraction read setup -47.6 ps and hold -0.1 ps. ``repair_timing`` after
   ``global_route -start_incremental`` stopped with RSZ-0074 (no global
   route for a net), because nothing had been routed globally in the
   session.
2. With a global route of every net and estimates from it first, setup
   repair went from -39.1 ps to -16.5 ps on the router's estimate. That
   round was stopped to add the port buffers that sign-off run 1 asked for.
3. With the ten unbuffered input ports buffered and ``repair_design`` run on
   the extracted wires with the scan_en/test_mode case analysis lifted
   (120 slew misses, 172 buffers), the router's estimate read setup +32.2 ps
   and hold -73.5 ps, on heap queue shift links; hold repair with 2% of
   buffers left -24.7 ps (RSZ-0064). The hold loss is not yet traced. The
   detailed route then stood at 1,397,664 violations at 30% of its first
   iteration and was stopped.

The stage stays in the repository, off by default (``ECO ?= 0``), and the
sign-off figures are those of the database straight from routing.

Own checks on the final layout
------------------------------

Run on the final database and netlist while the sign-off runs went on:

- ``make check-final``: floorplan, utilization 51.0% (13,877 um2 of cells in
  27,211 um2), SLVT 5.0% of 107,475 cells, chain check: pass.
- ``make scan-shift-final``: pass, 0 mismatches; 2,288, 1,869, 1,362 and
  1,370 flops clocked in capture by group. ``make scan-shift-fail-once``:
  the swapped definition fails at chain 0 positions 0 and 1, as it must.
- ``make ir-shift``: 1.04% on VDD and 0.99% on VSS at 1.25 times
  39.58 mW, against 3%: pass.
- ``make clock-report`` on the slow extraction::

     func, SS:     g0 391.9  g1 395.8  g2 409.2  g3 412.7   spread 20.9 ps   PASS
     func, FF:     spread 19.0 ps   PASS
     capture, SS:  g0 422.9  g1 427.6  g2 443.7  g3 443.9   spread 21.0 ps   PASS
     capture, FF:  spread 18.7 ps   PASS

  The nine muxes beside the clock pins brought capture from 111.0 ps (r08)
  to 21.0 ps. Skew inside a group reaches 120 ps (g3), and the kept-list
  macro ``u_kept1`` is clocked 71.7 ps ahead of its group's mean.

Sign-off runs 2 and 3
---------------------

Run 2, with the entries and the bench correction that run 1 called for, gave
SIGNOFF FAIL with 26 checks passing, gatesim (22 of 22), structure, sdc,
mutants, coverage and bench among them. Crossings now passed in func but
failed in capture: in test mode each reset follows its pin past the
synchronizers, so ``rst_n`` and ``presetn`` reach 1,497 flops directly. A
capture-mode entry of scheme "other" lists that bypass, and crossings then
passed alone (``--only crossings``). Run 3 ran in full with that entry.

Run 3 ended::

   SIGNOFF OPEN mariestad_nms (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, record

What was not run: ``make views`` beyond the slow corner, ``make signoff``
from a clean checkout in one go, and the DRC deck on the windows outside
sign-off's sample of 94 of 468.
