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

# Split placed points {x y payload} by position into parts of near equal size
# Each cut runs across the longer side of the points' bounding box, and the
# sizes follow the number of parts on each side, so that no part holds more
# than ceil(points / parts).
proc split_by_position {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low_parts / $parts))}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
                 [split_by_position [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Put a buffer in front of each group of at most max_loads loads of a net
# The loads are split by position; each group's buffer stands at the group's
# centre and is driven from the net. Returns the number of buffers added.
proc buffer_load_groups {net max_loads master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "place: no master $master_name"
  }
  set points {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      error "place: load [[$pin getInst] getName] of [$net getName] has no position"
    }
    lappend points [list $x $y $pin]
  }
  if {[llength $points] <= $max_loads} {
    return 0
  }
  set parts [expr {int(ceil(double([llength $points]) / $max_loads))}]
  set index 0
  foreach group [split_by_position $points $parts] {
    set sx 0.0
    set sy 0.0
    foreach point $group {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach point $group {
      set pin [lindex $point 2]
      $pin disconnect
      $pin connect $group_net
    }
    $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Distribute a test control from its port buffer through a bounded tree
# On r14 repair_design built the scan enable tree as chains of BUFx24 that
# each drove up to 103 SE pins. After routing, the far pins of one such net
# (95 SE pins, 115 fF, anchor decoder lane 1) saw 0.331 ns of slew at SS and
# 0.348 ns at FF against the 0.32 ns limit, although the repair on the global
# routes had met a 30% margin: the estimate missed the resistance of the
# dense M1/M2 wiring between so many pins. Here every load of the control
# gets a buffer of the first level (BUFx4f, at most 32 loads each, as near
# 30 fF as pins go), those buffers one of the second level (BUFx8, at most
# 16 each), and repair_design then buffers the net from the port buffer to
# the second level like any other.
proc build_test_control_tree {port} {
  set block [ord::get_db_block]
  set port_buffer ""
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match port_buf_* [[$pin getInst] getName]]} {
      set port_buffer [$pin getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "place: $port has no port buffer to build its tree from"
  }
  set net [[$port_buffer findITerm Y] getNet]
  set leaves [buffer_load_groups $net 32 BUFx4f_ASAP7_75t_R tc_${port}_leaf]
  set mids [buffer_load_groups $net 16 BUFx8_ASAP7_75t_R tc_${port}_mid]
  puts "place: $port tree: $leaves first-level buffers (at most 32 loads), $mids second-level (at most 16)"
}

# Report the largest fanout in each test control tree
# Walks each tree from its port through buffers and inverters and writes one
# line per tree with its nets, the most loads on one of them and that net.
proc report_test_control_fanout {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel [format "%-10s %6s %9s  %s" Port Nets "Max loads" "Net with most"]
  foreach port {scan_en test_mode} {
    set pending [list [[$block findBTerm $port] getNet]]
    set nets 0
    set most 0
    set most_net ""
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      incr nets
      set loads 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        incr loads
        set master [[$pin getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set out [[$pin getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
      if {$loads > $most} {
        set most $loads
        set most_net [$net getName]
      }
    }
    puts $channel [format "%-10s %6d %9d  %s" $port $nets $most $most_net]
    puts "place: $port tree: $nets nets, at most $most loads ($most_net)"
  }
  close $channel
}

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
build_test_control_tree scan_en
build_test_control_tree test_mode
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_test_control_fanout $reports/place_test_controls.rpt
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
