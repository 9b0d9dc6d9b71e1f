r20: one-go repeat of r19 on a replaced machine, and the ECO stage's route trial
===============================================================================

r19's build did not survive the shutdown that cut off its views step, and
the machine was replaced. Run r20 is the same command on the same commit:
``make signoff PLACE_REPAIR_TIMING=1 THREADS=10`` in a clean clone of commit
29df47e with an empty build folder, started at 00:36. Beside it, the
rewritten ECO stage (repair, incremental global route, and a detailed route
of the changed nets only) was tried on r20's routed database.

Repeatability
-------------

Every stage input hash equals r19's (placement ``bf203cd5be20``, chains
``55067143b640``, tree ``e4870a40ca84``), and every stage figure that both
runs report is equal:

- Global routing: overflow 0, setup -4.4 ps, hold +10.0 ps; register skew
  on the final routes 41.0, 43.8, 44.2 and 37.2 ps; 8 of 3,136 clock nets
  detoured.
- Test-mode hold stages: 6,790 hold buffers (4,868 shift links, 204 macro
  inputs, 1,718 functional).
- Detailed routing: 38,286 violations after the first iteration, 8,053
  after the second, 0 at the end.
- Threshold-voltage stage: setup -47.6 to +9.1 ps with 74 cells to SLVT,
  hold -3.0 to +3.4 ps with 2 cells slowed.
- Clock report at SS in func: register skew 37.6, 39.4, 49.9 and 38.4 ps,
  group means 382.5 to 403.8 ps (spread 21.3 ps); the same in shift; 43.2,
  39.4, 49.9 and 38.4 ps in capture (spread 21.5 ps); FF func spread
  6.6 ps.

The replaced machine is slower: layout through GDS took 12,753 s (r19:
10,448 s), the detailed route 1 h 46 min (r19: 1 h 35 min), with a peak of
41,254 MB as the router prints it. No database of r19 is left to compare
byte for byte.

Verdict of the one-go run
-------------------------

All 9 steps passed, in 18,451 s (5 h 8 min) at ten threads::

   signoff: layout through GDS passed in 12753 s
   signoff: bump feed points passed in 4 s
   signoff: floorplan, Vt and scan targets on the final layout passed in 30 s
   signoff: clock skew and insertion delay passed in 658 s
   signoff: scan shift and capture simulation on the final netlist passed in 239 s
   signoff: scan shift simulation fails on a swapped chain passed in 232 s
   signoff: four-state reset check passed in 1 s
   signoff: sign-off command passed in 2506 s
   signoff: hand-off views and IR maps of both modes passed in 2028 s
   9 passed, 0 failed

The run's sign-off command, from the clone (where no lock is compared),
ended ``SIGNOFF PASS mariestad_nms: 30 passed; not applicable: lock,
frozen, antenna, levels``. The views check passed on 28 views. The IR
pictures of both modes and the layout picture drawn from r20's final DEF
are identical, file for file, to r19's. The IR maps at 1.25 times shift
power (40.58 mW at 1x) read 0.74% on VDD and 0.90% on VSS, as r19's.

Release run
-----------

``signoff run --release`` from the main checkout on r20's build (``--out
build/signoff/release20``, four cores, beside the one-go run's sign-off
step and the ECO trial) ended::

   SIGNOFF PASS mariestad_nms: 31 passed; not applicable: frozen, antenna, levels

Its figures equal r19's release run: func setup +9.1 ps at SS (+131.2 ps
TT, +180.8 ps FF); hold +6.6, +11.6 and +3.4 ps in func; shift setup
+1,404 ps, hold +9.3, +11.6 and +3.4 ps; capture setup +1,384 ps, hold
+3.0, +10.8 and +3.4 ps; clock slew at most 23.2 ps; port-register skew
36.4 ps; IR 0.802% at 84.46 mW (an estimate: typical-only SRAM views);
wire 760,412 um. Its record check compared these with r17's figures, which
``runs/signoff.csv`` then held, and passed 19 of 19. A record run on r20's
build followed (``--out build/signoff/record20``: SIGNOFF PASS, 30 passed,
commit 3b4a5c4), and ``runs/signoff.csv`` now holds r20's figures: setup
+9.1 ps, hold +3.0 ps, wire 760,412 um (see r21's record).

ECO stage: route trial
----------------------

The ECO stage now runs in two parts. ``flow/eco.tcl`` extracts the routed
wires in a session of its own, repairs on them with the clock nets set
dont-touch, legalizes only the new and resized cells, destroys the wires of
the nets on them and gives those nets new guides by incremental global
routing; it keeps every other net's guide (clearing them had left r14's
trial at 1,270 violations 30% into the first iteration) and writes
``eco_placed.odb`` with the list of changed nets. ``flow/eco_route.tcl``,
run by ``scripts/eco_route.sh``, routes step by step: one pass in the
router's incremental mode on clips of 21 gcells, which keeps the wires of
every net that has them and routes the others along their guides, then the
stock repair iterations 3 to 16, which route only clips with violations.
Where the router stops with ``DRT-1231`` on a net that kept its wires, the
trial's version of the part meant to name that net, and the script to
destroy its wires and run again (at most six attempts); see the end of this
record for what changed after the trial.

The trial ran on r20's ``route.odb`` (the threshold-voltage stage's input),
by hand at four threads with the stage's own commands, in a clone of its
own. The repair part::

   eco: func before, extracted: setup WNS -47.6 ps, hold WNS -3.0 ps, 0 slew and 0 capacitance misses
   eco: 3158 clock nets set dont-touch for the repair
   eco: func after repair: setup WNS 6.7 ps, hold WNS 8.0 ps, 0 slew and 0 capacitance misses
   eco: 13 cells new, resized or moved, 34 nets to route again

took 6 min 33 s. The route part's first attempt spent 984 s in the
router's setup steps for the whole die (pin access, track assignment and
data preparation, as the router's own time lines give them), and its
incremental pass stood at::

   Completing 10% with 0 violations.   elapsed time = 00:01:43, memory = 8166.36 (MB).
   Completing 20% with 0 violations.   elapsed time = 00:05:14, memory = 11887.18 (MB).

when the kernel's OOM killer ended it (14.8 GB resident) while two sign-off
runs on r20's build shared the machine. The script failed the stage, as it
must, since the attempt named no net to route again.

The second attempt, started once the one-go run's sign-off step had
passed, ran the same part again (beside the one-go run's views step and
the release run). The router's setup steps took 856 s.
The incremental pass then routed the 34 nets without stopping::

   Completing 100% with 376 violations.   elapsed time = 00:21:43, memory = 13389.77 (MB).
   [INFO DRT-0267] cpu time = 01:23:44, elapsed time = 00:21:43, memory = 13389.78 (MB), peak = 16015.23 (MB)
   eco_route: 437 violations before iteration 3

at a peak of 16,015 MB against the full route's 41,254 MB, and with no
``DRT-1231``. The 437 violations are those of the changed nets against
their neighbours' kept wires, left to the stock repair iterations. The
first of them (iteration 3 of the stock schedule, clips of 7 gcells,
ripping up only near violations) then met the stop that the route part is
written for, on a pin of a net that had kept its wires::

   Completing 30% with 316 violations.
   [ERROR DRT-1231] Pin g_heap\[1\].u_topk_heap/right_q\[4\]$_DFF_P_/SE does not have access point
   Completing 40% with 316 violations.

A second pin stopped the same iteration, and the session ended with
``Error: run_stage.tcl, 26 DRT-1231``: the router hands Tcl only the
message ID, so the part's catch, which read the pin from the message, and
which wrapped only the incremental pass, could name neither, and the script
failed the stage, as it must::

   [ERROR DRT-1231] Pin u_suppressor/g_box\[1\].box_q\[106\]$_DFF_P_/SE does not have access point
   eco_route.sh: FAIL, attempt 1 stopped without naming a net to route again

Both pins are scan enable pins whose nets are leaves of the placement
stage's scan enable tree (``tc_scan_en_leaf_140_net`` and
``tc_scan_en_leaf_226_net``, 33 pins each, wires kept), as read from
``eco_placed.odb`` by a short OpenROAD session. r17's probe had stopped on
a scan enable pin too. Why these pins have no access point in a clip that
holds their nets' wires has not been traced.

Changed since: ``scripts/eco_route.sh`` now reads every ``DRT-1231`` pin
from the attempt's log into ``eco_reroute_pins.txt``, and
``flow/eco_route.tcl`` destroys the wires of those pins' nets before the
next attempt (the name lookup was tried on the two pins above, in that
short session). The rerun, about 15 minutes of setup and 22 of incremental
pass before the repair iterations, was not made; the ECO
stage has still not written a routed database.
