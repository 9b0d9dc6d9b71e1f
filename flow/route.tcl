# Detailed routing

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
# The iterations are bounded, so that a route that does not converge still
# writes its database for the ECO stage and the reports: r11's route ran
# 3 h 20 min into its fifteenth iteration at 21 violations and wrote nothing.
# What the router leaves is counted below and fails sign-off's DRC.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 20}]
# Clip size of the first three iterations, in gcells (ROUTE_FIRST_CLIP)
# The router holds every worker of a checkerboard group until the group's
# batch of up to 1,024 workers ends, and each worker holds its clip with a
# 2 um halo of pin shapes, edges and maze grid. With the stock clips of
# 7 gcells (4 um) the halo makes each worker four times its clip, and a
# group holds a quarter of the die: r20's route grew to 35.2 GB in its first
# iteration and peaked at 41,254 MB in its second and third, in which
# nearly every clip still had violations and was routed again. Iterations
# 0 to 2 rip up and route every net of a clip; from iteration 1 on only
# clips with violations are routed. At 14 gcells the halo makes each worker
# 2.25 times its clip (r17's route input, four threads: 40% less held at the
# same share of the first iteration). The stock schedule cannot be given
# another clip size, so with ROUTE_FIRST_CLIP other than 7 the route is run
# step by step: iterations 0 to 2 at that size, with the stock offsets
# scaled to it, then the stock repair iterations 3 and on at 7 gcells
# with the stock costs (OpenROAD's FlexDR strategy table). What the step
# schedule does not repeat is the stock run's clip growth of two gcells an
# iteration while a worker reports congestion.
set first_clip [expr {[info exists ::env(ROUTE_FIRST_CLIP)] ? $::env(ROUTE_FIRST_CLIP) : 7}]
if {$first_clip == 7} {
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $end_iter \
    -verbose 1
} else {
  detailed_route -single_step_dr -output_drc $reports/route_drc.rpt -verbose 1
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
    {7  0 8  8 32 16 0.95 0 0} {7 -1 8  8 32 16 0.95 0 0} {7 -2 8  8 32 16 0.95 0 0} \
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
    puts "route: iteration $iteration, clips of $size gcells at offset $offset"
    drt::step_dr $size $offset $maze $shape_cost $marker_cost $fixed_cost $decay $mode $guide
    incr iteration
  }
  drt::step_end
}

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $violations violations left by the router"
