# Timing ECO on the routed database: detailed routing of the changed nets
# It reads eco_placed.odb from flow/eco.tcl, where only the nets on new,
# resized or moved cells have lost their wires, and routes those nets in
# detail while every other net keeps its wires.

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Read the nets that the repair part changed
set channel [open $build/eco_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
if {[llength $changed] == 0} {
  puts "eco_route: no net changed, the database passes on as it is"
  return
}

# Destroy the wires of the nets on which an earlier attempt found a pin
# without an access point
# In its incremental mode the router takes a net that kept its wires as it
# is, and stops with DRT-1231 where such a net has a pin without an access
# point in a clip that holds its wires. A probe on r17's routed database
# stopped so 70% into the pass, and r20's trial in the first repair
# iteration, each on scan enable pins whose nets had not been touched.
# scripts/eco_route.sh writes each such pin, as the router names it, to
# eco_reroute_pins.txt and runs this part again; here the pin's net loses
# its wires and is routed like the changed ones.
set extra {}
if {[file exists $build/eco_reroute_pins.txt]} {
  set channel [open $build/eco_reroute_pins.txt]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach pin $pins {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net on the pin $pin"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $extra [$net getName]] < 0} {
      lappend extra [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_route: [llength $changed] changed nets, [llength $extra] more nets to route from earlier attempts ([join $extra {, }]), $unrouted nets without wires"

# Route step by step
# The stock schedule creates every worker of the die in its first
# iterations, even where no net is to be routed, and each worker holds its
# clip's pin shapes until its batch of up to 1,024 ends: a full route's
# memory (r14's trial: 37.8 GB 30% into the first iteration). The router
# also routes every clip in its iterations 0 and 1 whatever the violations
# (OpenROAD's FlexDRWorker::initMarkers gives every worker one marker
# there), and from iteration 1 on a clip's worker takes in every net with
# wires in it. r20's trial ran its first repair iteration as iteration 1:
# it walked the whole die, grew from 13.7 GB to 33.2 GB at four threads and
# was ended by the kernel's OOM killer, and the trial before it stopped
# there with DRT-1231 on scan enable pins far from any change. With at most
# 100 violations the router repairs in DRC mode only around the violations
# (its stubborn tiles flow), so the passes here are:
#  - iteration 0: the incremental pass on clips of 21 gcells (a ninth of
#    the workers), which takes in only the nets without wires and routes
#    them along their guides, with eight rounds of rip-up inside each clip
#    and the stock repair costs, so that it leaves few violations;
#  - iteration 1: one repair pass in DRC mode on clips of 21 gcells, around
#    the violations only if at most 100 are left, else over every clip;
#  - iterations 2 and on: the stock repair iterations 3 to 16, in which only
#    clips with violations are routed.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -single_step_dr -output_drc $reports/eco_route_drc.rpt -verbose 1
set shape 8
set marker 32
# Run one step of the router
# A stop on a pin without an access point comes back to Tcl as the bare
# message ID (r20's trial: "DRT-1231"); the pin's name is in the log, where
# scripts/eco_route.sh reads it.
proc route_step {args} {
  puts "eco_route: step [join $args { }]"
  drt::step_dr {*}$args
}

puts "eco_route: incremental pass on clips of 21 gcells"
route_step 21 0 8 $shape $marker [expr {2 * $shape}] 0.95 3 1
set drvs [drt::detailed_route_num_drvs]
if {$drvs > 100} {
  puts "eco_route: $drvs violations after the incremental pass, over the router's 100 for repair around violations only; iteration 1 routes every clip"
} else {
  puts "eco_route: $drvs violations after the incremental pass; iteration 1 repairs around them only"
}
if {$drvs > 0} {
  route_step 21 -10 8 $shape $marker [expr {2 * $shape}] 0.95 0 0
}
set steps {
  {7  0 8 1 1 2} {7 -1 8 1 1 2} {7 -2 8 1 1 2} {7 -3 8 1 1 2} {7 -4 8 1 1 2}
  {7 -5 8 1 1 2} {7 -6 8 1 1 2} {7  0 8 2 1 3} {7 -1 8 2 1 3} {7 -2 8 2 1 3}
  {7 -3 8 2 1 3} {7 -4 8 2 1 3} {7 -5 8 2 1 4} {7 -6 8 2 1 4}
}
set iteration 2
foreach step $steps {
  set drvs [drt::detailed_route_num_drvs]
  puts "eco_route: $drvs violations before iteration $iteration"
  if {$drvs == 0} break
  lassign $step size offset maze drc_factor marker_factor fixed_factor
  route_step $size $offset $maze [expr {$drc_factor * $shape}] [expr {$marker_factor * $marker}] \
    [expr {$fixed_factor * $shape}] 0.95 0 0
  incr iteration
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations left by the router"
if {$violations > 0} {
  error "eco_route: the router left $violations violations"
}
