# Timing ECO on the routed database: repair and incremental global route
# This part repairs on the extracted wires, legalizes only the new and
# resized cells, destroys the wires of the nets on them and gives those nets
# new guides by incremental global routing. It writes eco_placed.odb;
# flow/eco_route.tcl routes those nets in detail (scripts/eco_route.sh).

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN*}
set setup_margin 5
set hold_margin 5

# Extract the routed wires in a session of its own and read them for both corners
# The kit's rules hold one process model, so both corners get the same
# values. The resizer then times the unchanged nets on their extracted wires.
# Extraction rewrites each net's wires in an ordered form that drops the
# router's patch shapes (181,645 RECT patches on r12). This stage used to
# extract in the session that routes, and its detailed route on r12 stood at
# 1.5 million violations 30% into its first iteration, with 19 nets to route
# as with 3,603. With the extraction in a session of its own, the same
# 3,603 nets stood at 8,472 violations at 30% and 21,181 at 80% of that
# iteration (r12's full route: 8,783 at 30%, 37,765 at its end). The
# database that this stage routes and writes is never extracted.
set script [open $build/eco_extract.tcl w]
puts $script "read_db $build/$::env(INPUT).odb"
puts $script "define_process_corner -ext_model_index 0 routed"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $build/eco_${mode}_before.spef"
close $script
file delete $build/eco_${mode}_before.spef
exec openroad -no_init -no_splash -exit -threads 4 $build/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $build/eco_${mode}_before.spef]} {
  error "eco: the extraction session wrote no SPEF"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/eco_${mode}_before.spef
}

# Read the constraints again on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

proc slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
# Slew and capacitance misses on the extracted wires
# Sign-off on r12's routed database found 437 pins over the 0.32 ns slew
# limit at SS, most on nets that cross all four heaps (rec_b[88]: one BUFx2
# of the candidate router driving 16 gates in four heap queues, 0.578 ns),
# which the global routing stage's repair had seen on estimated wires only.
proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Clock nets are not repaired
# The tree and its balance are fixed at the tree and global routing stages;
# a repair here would move arrivals that those stages balanced. Far leaf
# buffers are reported, not moved.
source flow/clock_balance.tcl
set far [pull_far_leaves eco 15.0 0]

lassign [slacks] setup hold
lassign [electrical_misses] slews caps
puts [format "eco: %s before, extracted: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
  $mode $setup $hold $slews $caps]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_${mode}_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_${mode}_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${mode}_electrical_before.rpt
if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0 && $caps == 0} {
  puts "eco: nothing to repair"
  close [open $build/eco_nets.txt w]
  return
}

# Note every placed cell's master and location
set before [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair along the routes
# Global routing starts in incremental mode from the routes in the database,
# so that only the nets that the repair touches get new guides. Clock nets
# are left alone, since repair_timing works on data paths only.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "eco: [llength $clock_nets] clock nets set dont-touch for the repair"
remove_fillers
global_route -start_incremental
# The repair keeps a margin, since the nets that it buffers are timed on
# global-route estimates until they are routed, and those fell short of the
# routed slew by a third on r14's scan enable nets.
if {$slews > 0 || $caps > 0} {
  repair_design_with_test_controls -slew_margin 20 -cap_margin 10
}
lassign [slacks] setup hold
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -max_buffer_percent 1
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
}
lassign [slacks] setup hold
lassign [electrical_misses] slews caps
puts [format "eco: %s after repair: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
  $mode $setup $hold $slews $caps]

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# On r12 five of 188 new and resized cells found no free site within reach
# among the locked cells (DPL-0036, repair buffers of the suppressor); the
# legalizer then runs once more with every cell free, and the cells it moves
# count as changed below.
if {[catch {detailed_placement} message]} {
  puts "eco: legalizing the changed cells alone failed ($message), legalizing again with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of each net on a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_${mode}_congestion.rpt
global_connect

# Keep the guides of the unchanged nets
# The routed database holds a guide for every net. The detailed router's
# incremental pass (flow/eco_route.tcl) keeps the wires of every net that
# still has them and routes only the others along their guides. Clearing
# the unchanged nets' guides, as this stage did before, left r14's trial at
# 1,270 violations 30% into the first iteration.

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# List the nets to route for the route part
set channel [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "eco: wrote $build/eco_nets.txt"
