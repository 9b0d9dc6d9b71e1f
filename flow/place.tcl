# Placement

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Keep the small and plain flops and the platform's barred sizes out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN*}

# Keep global placement out of the channel between the heap RAM columns
# On r11 the placer filled the 4 um of rows between the two heap columns with
# register-file logic whose nets could leave only across the macros on M6.
# Global routing overflowed there, and detailed routing still left 21 shorts
# on M6 over heap 2's macro after fifteen iterations. A soft blockage over
# each channel of at most 12 um between two heap RAMs keeps global placement
# out of it; the legalizer may still put tree, repair and hold buffers there,
# next to the macro pins that they serve. The channels of the anchor table
# and of the candidate box row stay open: they hold the read logic of the
# macros whose pins face them. Blocking them too (r12's first placement)
# drove that logic east of the box row, and the box read data then crossed
# the fourth box macro on M6: 3,007 overflowed edges after two rounds of
# global routing, nearly all at x 130 to 160 um, y 0 to 80 um.
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_limit [expr {12 * $dbu}]
set channel_area 0.0
set channels 0
set heap_rams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}}]
foreach first $heap_rams {
  foreach second $heap_rams {
    set a [$first getBBox]
    set b [$second getBBox]
    set boxes {}
    # The second macro east of the first, facing it over a vertical channel
    set gap [expr {[$b xMin] - [$a xMax]}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $high > $low} {
      lappend boxes [list [$a xMax] $low [$b xMin] $high]
    }
    # The second macro north of the first, over a horizontal channel
    set gap [expr {[$b yMin] - [$a yMax]}]
    set low [expr {max([$a xMin], [$b xMin])}]
    set high [expr {min([$a xMax], [$b xMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $high > $low} {
      lappend boxes [list $low [$a yMax] $high [$b yMin]]
    }
    foreach box $boxes {
      set blockage [odb::dbBlockage_create $block {*}$box]
      $blockage setSoft
      incr channels
      lassign $box x0 y0 x1 y1
      set channel_area [expr {$channel_area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
      puts [format "place: soft blockage between %s and %s, %.2f %.2f to %.2f %.2f" \
        [$first getName] [$second getName] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}
if {$channels == 0} {
  error "place: no channel between heap RAMs found for a soft blockage; the floorplan has changed"
}
puts [format "place: %d soft blockages over %.0f um2 of macro channels, halos included" $channels $channel_area]

# Place globally with routability driving the spreading
# Timing-driven spreading rebuffers every net on each of its passes, which
# takes most of an hour at this size, so it is left to a closing run.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN)} {
  global_placement -density 0.62 -timing_driven -routability_driven
} else {
  global_placement -density 0.62 -routability_driven
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, and buffer the ports
# buffer_ports leaves out the inputs under case analysis, scan_en and
# test_mode, and every later repair sees them as constants; on r10 test_mode
# crossed the die unbuffered (1.33 ns of slew at the SRAM wrappers). They get
# their port buffers here, and the case analysis is lifted while repair_design
# builds their trees as for any other net. The clock ports are buffered once
# the trees are built.
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]
set port_buffers [buffer_input_ports {scan_en test_mode} BUFx4f_ASAP7_75t_L]
puts "place: port buffers on [llength $port_buffers] inputs under case analysis: $port_buffers"
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner when asked, then legalize again
# A round took about 20 minutes at this size, so CI runs without it.
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
  set repair_tns [expr {[info exists ::env(PLACE_REPAIR_TNS)] ? $::env(PLACE_REPAIR_TNS) : 100}]
  repair_timing -setup -setup_margin 20 -skip_last_gasp -repair_tns $repair_tns

  # Take SLVT back to LVT where slack allows
  # Repair does not bound the SLVT share, so while it is over the cap the
  # SLVT cells with the most slack, and at least 60 ps, go back to LVT, which
  # has the same footprint.
  set slvt_cap 0.315
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set slvt [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]
  set excess [expr {[llength $slvt] - int($slvt_cap * $cells)}]
  puts "place: [llength $slvt] SLVT of $cells cells after repair, [expr {max($excess, 0)}] over the cap"
  if {$excess > 0} {
    set ranked {}
    foreach cell $slvt {
      set slack 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
      lappend ranked [list $slack $cell]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry slack cell
      if {$swapped >= $excess || $slack < 60} break
      replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] {_L}]
      incr swapped
    }
    puts "place: $swapped SLVT cells swapped to LVT"
  }
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Connect the supplies of the port and repair buffers
global_connect

# Timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/place_hold.rpt

# Sum the failing setup endpoints by the units at their ends
set by_units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set units {}
  foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set name [get_full_name $point]
    lappend units [expr {[string first / $name] < 0 ? "ports" : [lindex [split $name /] 0]}]
  }
  set key [join $units " -> "]
  if {![dict exists $by_units $key]} {
    dict set by_units $key [list $slack 0]
  }
  lassign [dict get $by_units $key] worst count
  dict set by_units $key [list [expr {min($worst, $slack)}] [incr count]]
}
set unit_report [open $reports/place_units.rpt w]
puts $unit_report [format "%-80s %10s %9s" "start unit -> end unit" "worst ps" endpoints]
foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $by_units]] {
  puts $unit_report [format "%-80s %10.1f %9d" $key {*}$value]
}
close $unit_report
puts "place: failing endpoints by unit in $reports/place_units.rpt"
exec head -n 12 $reports/place_units.rpt >@ stdout

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]

# Cell area and Vt mix
set cell_area 0.0
set cells 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    incr vt_count($tag)
  }
}
puts [format "place: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
  $vt_count(L) $vt_count(R) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cells}]]

# Summary for the run table
set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\ncell_area_um2 %.1f\nslvt_pct %.1f" \
  $wns $tns $hold $cells $cell_area [expr {100.0 * $vt_count(SL) / $cells}]]
close $summary
