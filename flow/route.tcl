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
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $end_iter \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $violations violations left by the router"
