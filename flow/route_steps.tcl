# Detailed routing step by step, with larger clips in the first iterations
# A probe for the router's memory, run by `make route-steps` from the
# test-mode hold stage's database; the route stage (flow/route.tcl) keeps
# the stock schedule. It writes route_steps.odb and is not part of the flow
# that `make signoff` runs.

set reports $build/reports
file mkdir $reports

# Fill the rows with decaps, then fillers
# They go in ahead of the router, so that it sees their shapes. Each gap
# takes the Vt flavour of its neighbours, so every flavour is offered.
set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Route on M2 to M7 along the global guides
set_routing_layers -signal M2-M7 -clock M4-M7
# The iterations are bounded by ROUTE_END_ITER as in the route stage.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 20}]
# Clip size of the first four iterations, in gcells (ROUTE_FIRST_CLIP)
# The router holds every worker of a checkerboard group until the group's
# batch of up to 1,024 workers ends, and each worker holds its clip with a
# 2 um halo of pin shapes, edges and maze grid. With the stock clips of
# 7 gcells (4 um) the halo makes each worker four times its clip, and a
# group holds a quarter of the die: r20's route grew to 35.2 GB in its first
# iteration and peaked at 41,254 MB in its third. The router routes every
# clip in its iterations 0 and 1 (OpenROAD's FlexDRWorker::initMarkers
# gives every worker one marker there), and in iterations 2 and 3 r20 still
# had 8,053 and 6,119 violations spread over the die. At 14 gcells the halo
# makes each worker 2.25 times its clip. The stock schedule cannot be given
# another clip size, so this script runs the router step by step:
# iterations 0 to 2 at that size with the stock offsets scaled to it, the
# first repair iteration (stock iteration 3) at that size too, then the
# stock repair iterations 4 and on at 7 gcells, all with the stock costs
# (OpenROAD's FlexDR strategy table). What the step schedule does not repeat
# is the stock run's clip growth of two gcells an iteration while a worker
# reports congestion.
set first_clip [expr {[info exists ::env(ROUTE_FIRST_CLIP)] ? $::env(ROUTE_FIRST_CLIP) : 14}]
detailed_route -single_step_dr -output_drc $reports/route_steps_drc.rpt -verbose 1
# Rows: clip size, offset, maze iterations, shape, marker and fixed shape
# costs, marker decay, rip-up mode (0 clips with violations, 1 every net
# of the clip), follow the guides. The costs are the stock ones for a
# shape cost of 8 and a marker cost of 32.
set s1 [expr {-round(2.0 * $first_clip / 7)}]
set s2 [expr {-round(5.0 * $first_clip / 7)}]
set steps [list \
  [list $first_clip 0   3 8 0 8 0.95 1 1] \
  [list $first_clip $s1 3 8 8 8 0.95 1 1] \
  [list $first_clip $s2 3 8 8 8 0.95 1 1] \
  [list $first_clip 0 8 8 32 16 0.95 0 0] {7 -1 8  8 32 16 0.95 0 0} {7 -2 8  8 32 16 0.95 0 0} \
  {7 -3 8  8 32 16 0.95 0 0} {7 -4 8  8 32 16 0.95 0 0} {7 -5 8  8 32 16 0.95 0 0} \
  {7 -6 8  8 32 16 0.95 0 0} {7  0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0} \
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0} \
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7 -3 8  8 32 32 0.95 1 0} \
  {7  0 8 32 32 32 0.95 0 0} {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0} \
]
set iteration 0
foreach step $steps {
  if {$iteration > $end_iter} break
  if {$iteration > 0 && [drt::detailed_route_num_drvs] == 0} break
  lassign $step size offset maze shape_cost marker_cost fixed_cost decay mode guide
  puts "route_steps: iteration $iteration, clips of $size gcells at offset $offset"
  drt::step_dr $size $offset $maze $shape_cost $marker_cost $fixed_cost $decay $mode $guide
  incr iteration
}
drt::step_end

# Count what the router left
set violations 0
if {[file exists $reports/route_steps_drc.rpt]} {
  set channel [open $reports/route_steps_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route_steps: $violations violations left by the router"
