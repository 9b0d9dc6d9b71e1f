# Timing ECO on the detailed-routed database
#
# Extracts the routed wires, and where func setup or hold is still negative
# at the slow or fast corner, repairs it on the routed layout: the fillers
# come out, repair_timing adds or resizes cells, only the new and resized
# cells are legalized, the wires of every net whose pins changed or moved are
# destroyed and routed again along incremental global guides, and the rows
# are filled again. With nothing negative the database passes unchanged.
#
# Not yet in the default flow (make final ECO=1 runs it). On r10, extraction
# read setup -47.6 ps and hold -0.1 ps. After the port buffers and the slew
# repair the global-route estimate read setup +32.2 ps but hold -73.5 ps
# (not yet traced; buffers on gated clock nets are the first suspect), and
# hold repair with 2% of buffers left -24.7 ps. The detailed route after it
# stood at 1,397,664 violations at 30% of its first iteration and was
# stopped. Its cause is not yet known either; the stage's global route of
# every net, with the old wires kept, is the first suspect.

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN*}
set setup_margin 15
set hold_margin 5

# Extract the routed wires and read them for both corners
# The kit's rules hold one process model, so both corners get the same values.
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 routed
extract_routed $build/eco_before.spef

# The database holds the built trees, so the port budgets count from them
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [slacks] setup hold
puts [format "eco: before, extracted: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/eco_hold_before.rpt

# Find the input ports that meet logic with no buffer between
# Sign-off wants a buffer behind every digital port. Placement buffers the
# ports, but not the clock ports, whose nets CTS and the clock mux placement
# take over, nor the scan inputs that the scan stage connects later.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set sinks [$net getITerms]
  if {[llength $sinks] == 0} continue
  set first_master [[[lindex $sinks 0] getInst] getMaster]
  if {[llength $sinks] == 1 && [string match BUF* [$first_master getName]]} continue
  lappend unbuffered $bterm
}
puts "eco: [llength $unbuffered] input ports without a buffer: [lmap b $unbuffered {$b getName}]"

if {$setup >= 0 && $hold >= 0 && [llength $unbuffered] == 0} {
  puts "eco: nothing to repair"
  return
}

# Note every placed cell's master and location before the repair
set before [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer those ports, each with one buffer beside its pin
foreach bterm $unbuffered {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name eco_port_$name -net_name eco_port_${name}_net
}

# Repair slew and capacitance on the extracted wires
# The func constraints hold scan_en and test_mode constant, and repair leaves
# a constant net alone, so on r10 test_mode stood unbuffered across the die
# (1.3 ns of slew at the SRAM wrappers). The case analysis is lifted for this
# repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_design} message]} {
  puts "eco: WARNING repair_design on the extracted wires stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair on the global router's wires
# The resizer estimates the nets that it changes from global routes, and on
# the routed database read alone it found none (RSZ-0074 on r10), so the
# design is routed globally again with the settings of the global-route stage
# and every net is estimated from those routes. On r10 they read setup 8 ps
# better than extraction after detailed routing, which the setup margin covers.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
lassign [slacks] setup hold
puts [format "eco: before, global routes: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# Legalize only the new and resized cells
# The cells that kept their master and place are locked around detailed
# placement and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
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
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
global_connect

# Fill the rows again and route
set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations violations left by the router"

# The routed result is timed by sign-off on its own extraction, and by the
# hand-off views (make views), so the stage does not extract it again.
