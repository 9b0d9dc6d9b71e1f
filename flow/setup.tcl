# Libraries, corners and parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set vt_flavors {LVT RVT SLVT}

source $platform_dir/liberty_suppressions.tcl

# Load the slow corner for setup and the fast corner for hold, the typical
# corner alone for power, or the one corner that CORNER names
set corner_views {slow SS fast FF}
if {$::env(STAGE) in {ir_estimate ir_shift}} {
  set corner_views {typical TT}
} elseif {[info exists ::env(CORNER)]} {
  set corner_views [dict filter {slow SS fast FF typical TT} key $::env(CORNER)]
}
define_corners {*}[dict keys $corner_views]
file mkdir $build/lib
dict for {corner view} $corner_views {
  # Read the views that sign-off reads
  # The kit's RVT SIMPLE fast view of release 211120 is a link to release
  # 250407, the only fast view of that group. Its XOR, XNOR and half adder
  # cells add an unconditional arc that the slow view lacks (STA-1111), and
  # their conditional arcs map as usual.
  foreach vt $vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_${date}.lib*] 0]
    }
  }

  # Give each corner its own copy of the single-corner fakeram views
  # OpenSTA keeps one library of a name, so a second read of the same file
  # would leave the later corner without the macros (STA-1140).
  foreach master $sram_masters {
    set copy $build/lib/${master}_$corner.lib
    set source [open $lib_dir/$master.lib]
    set text [read $source]
    close $source
    regsub {^(\s*library\s*\(\s*)[^)\s]+} $text "\\1${master}_$corner" text
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_liberty -corner $corner $copy
  }
}

proc read_physical_views {} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Estimate clock wires on M5, where the tree is routed, not at the platform's average
  set_wire_rc -clock -layer M5
}

# Buffer every input port whose net reaches more than one buffer
# Sign-off wants a buffer behind each port that switches. buffer_ports leaves
# out the clock ports and every input under case analysis, and the scan
# inputs are connected only after placement, so this puts one buffer beside
# the pin of each port still without one. Returns the ports it buffered.
proc buffer_input_ports {ports master {sig_type SIGNAL}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$ports ne "*" && $name ni $ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set sinks [$net getITerms]
    if {[llength $sinks] == 0} continue
    if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -location [list $x $y] \
      -buffer_name port_buf_$tag -net_name port_buf_${tag}_net
    set inner [$block findNet port_buf_${tag}_net]
    if {$inner ne "NULL"} {
      $inner setSigType $sig_type
    }
    lappend buffered $name
  }
  return $buffered
}

# Repair slew, capacitance and fanout with the test controls as ordinary nets
# Each mode's constraints hold scan_en and test_mode constant, and repair
# leaves a constant net alone, so each stage lifts the case analysis around
# its repair and sets the mode's values again after (test_mode, scan_en:
# 0 and 0 in func, 1 and 1 in shift, 1 and 0 in capture). Further arguments
# go to repair_design.
proc repair_design_with_test_controls {args} {
  set values [dict get {func {0 0} shift {1 1} capture {1 0}} $::mode]
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design {*}$args
  set_case_analysis [lindex $values 0] [get_ports test_mode]
  set_case_analysis [lindex $values 1] [get_ports scan_en]
}

# Count the hold buffers by the pins that their chains end on
# A chain that ends on a scan flop's SI is a shift link, one that ends on an
# SRAM a macro input, and any other a functional path.
proc report_hold_buffers {path} {
  set block [ord::get_db_block]
  set counts [dict create shift 0 macro 0 functional 0]
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    incr total
    set kind functional
    set pending [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          set kind macro
        } elseif {[[$pin getMTerm] getName] eq "SI" && $kind ne "macro"} {
          set kind shift
        }
      }
    }
    dict incr counts $kind
  }
  set channel [open $path w]
  puts $channel [format "%-12s %8s" "Ends on" Buffers]
  foreach kind {shift macro functional} {
    puts $channel [format "%-12s %8d" $kind [dict get $counts $kind]]
  }
  puts $channel [format "%-12s %8d" total $total]
  close $channel
  puts "hold buffers: $total, shift links [dict get $counts shift], macro inputs [dict get $counts macro], functional [dict get $counts functional]"
}
