r21: the ECO stage routes clean, and a step-by-step route probe for the router's memory
=======================================================================================

All runs below start from r20's build (commit 29df47e, the released layout
of Release 1.2): its ``route.odb`` for the ECO stage and its
``hold_capture.odb`` for the route probe. Times are on the replaced
machine (15 cores, 47 GB).

Record run on r20
-----------------

``signoff run signoff/mariestad_nms.toml --record -j 4 --out
build/signoff/record20`` on r20's build, beside the ECO trial below, ended
``SIGNOFF PASS mariestad_nms: 30 passed; not applicable: frozen, antenna,
levels, record`` after 4,656 s (mutants last), and wrote r20's figures to
``runs/signoff.csv`` in place of r17's: setup +9.1 ps, hold +3.0 ps, cell
area 13,686.2 um2, wire 760,412 um, 84.46 mW (commit 3b4a5c4).

ECO stage: why the route part walked the whole die
--------------------------------------------------

The route part of r20's trial (``flow/eco_route.tcl`` of commit e6074ca:
an incremental pass on clips of 21 gcells, then the stock repair
iterations on clips of 7) was run again on the same ``eco_placed.odb`` (13
cells changed, 34 nets without wires), at four threads. The incremental
pass gave the same 437 violations as in r20's trial. The first repair
iteration then grew as a full route does::

   Start 1st optimization iteration.
       Completing 10% with 437 violations.
       elapsed time = 00:03:51, memory = 15265.73 (MB).
       Completing 20% with 437 violations.
       elapsed time = 00:10:11, memory = 26069.29 (MB).

and the kernel's OOM killer ended it at 33.2 GB resident, while a record
run shared the machine. The cause is in the router (OpenROAD 26Q2, its
source read, not run in a debugger): ``FlexDRWorker::initMarkers`` gives
every worker of iterations 0 and 1 one marker even where its clip has
none, so every clip of the die is routed in iteration 1, and from
iteration 1 on a worker takes in every net with wires in its clip. The
step schedule made the first repair iteration the router's iteration 1,
on 2,728 clips of 7 gcells: a full route's memory, and every routed pin of
the die read again, which is where r20's trial and the r17 probe stopped
with ``DRT-1231`` on scan enable pins far from any change. Below 100
violations the router repairs in DRC mode only around the violations
(``FlexDRFlow``: its stubborn and guide tiles flows).

The route part now runs (commit bdee723):

- iteration 0, the incremental pass on clips of 21 gcells, with eight
  rip-up rounds inside each clip and the repair costs (shape 8, marker 32,
  fixed shape 16);
- iteration 1, one repair pass in DRC mode on clips of 21 gcells, offset
  -10, which routes every clip while over 100 violations are left;
- iterations 2 and on, the stock repair iterations 3 to 16 on 7 gcells,
  which route only clips with violations.

On the same ``eco_placed.odb``, four threads, it routed clean in its
first attempt, in 57 minutes with the router's setup::

   eco_route: incremental pass on clips of 21 gcells
   Number of violations = 483.   elapsed time = 00:25:09, peak = 16360.17 (MB)
   eco_route: step 21 -10 8 8 32 16 0.95 0 0
   Number of violations = 8.     elapsed time = 00:22:06, peak = 16733.89 (MB)
   Start 2nd guides tiles iteration.
   Number of violations = 0.     elapsed time = 00:00:25
   eco_route: 0 violations left by the router

The 483 violations after the incremental pass were metal spacing 309 (M1
69, M2 234), recheck markers 72, shorts 51, EOL keep-out 36, cut spacing
9 and EOL 6: the unchanged wires beside the new and resized cells, which
the incremental mode does not touch. Eight rip-up rounds in place of three
left more (483 against 437), so the pass does not bring the count under
the router's 100; the repair pass on 21-gcell clips does, at the
incremental pass's memory, and no pin lost its access point in it.

ECO stage through make
----------------------

``make gds ECO=1 PLACE_REPAIR_TIMING=1 THREADS=4`` in a clean clone of
commit bdee723, with r20's build copied in (its ``route.odb`` and route
stamp kept), ended with rc 0 after 1 h 05 min 20 s. Every stage up to
the detailed route was up to date. The repair part took setup from -47.6
to +6.7 ps and hold from -3.0 to +8.0 ps, with 13 cells and 34 nets
changed. Its ``eco_placed.def``, its list of changed nets and the routed
``eco.def`` were identical byte for byte to those of the trial above, so
the stage repeats exactly at four threads. The project's check on the
final database of the ECO layout gave 55.1% utilization (PASS), 5.0% SLVT
(5,376 cells) and SCAN CHECK PASS.

``signoff run`` on that layout (``--out build/signoff/eco21``) and ``make
clock-report ECO=1`` were started. Both were cut off, and their build folder
was lost, before either wrote a result, so the ECO layout has no sign-off
result and no clock report. The released layout stays the one of the
threshold-voltage stage (``ECO=vt``).

Route probe on larger clips (router memory)
-------------------------------------------

``flow/route.tcl`` was given a step schedule with the first three
iterations on clips of 14 gcells (commit c5284b8) and run at ten threads
from r20's ``hold_capture.odb``. Against r20's stock route of the same
input::

   iteration   clips   violations after     time           peak (router's line)
   0           14      24,943  (38,286)     24:29 (26:04)  22,157 MB (37,352)
   1           14       5,969   (8,053)     27:34 (29:08)  24,812 MB (40,586)
   2           14       5,949   (6,119)     22:57 (24:21)  24,812 MB (41,254)
   3            7      -                    -              27,652 MB at 40% (r20: 40,075 MB)

The third column's figures in brackets are r20's. Iterations 0 to 2 held
40% less than the stock schedule's, were faster and left fewer
violations. Iteration 3, the first repair iteration, ran on the stock
clips of 7 gcells with 5,949 violations over the die and grew again. The
run was ended at 09:23, 40% into iteration 3, by the memory guard set on
the ECO trial: the guard ended the whole shell session of the process that
it watched, and that session also held the route probe. No route
database was written, so the probe has no final violation count, timing
or sign-off.

Since the route stage's inputs must stay those of r20's routed database
for the ECO stage, ``flow/route.tcl`` went back to the stock call (commit
6c09114), and the step schedule became a probe stage of its own, ``make
route-steps`` (``flow/route_steps.tcl``, ``route_steps.odb``), with the
first repair iteration on the larger clips too. It has not been run.
