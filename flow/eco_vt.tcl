# Timing ECO by threshold-voltage swap on the routed database
#
# The kit's LVT, RVT and SLVT twins of a cell share their footprint, pins and
# wiring layers, so a swap changes no wire and needs no placement or routing.
# On r12's routed database sign-off read func setup -12.2 ps at SS on 9 of
# 21,740 endpoints, with every hold check met; the incremental ECO stage
# (flow/eco.tcl) could not route its changes there. This stage swaps the
# cells of the failing setup paths to SLVT, round by round, and takes back
# any swap that sits on a hold path which then falls under its floor. It
# then moves the cells of the failing hold paths one flavour slower where
# their setup slack allows (see below).

set reports $build/reports
file mkdir $reports
set setup_target 3.0
set hold_floor 1.5
set hold_target 2.0
set hold_swap_setup 25.0
set slvt_cap 0.32

# Extract the routed wires in a session of its own and read them for both corners
# Extraction rewrites each net's wires in an ordered form that drops the
# router's patch shapes (181,645 RECT patches of r12's routed DEF were gone
# from a database written after an in-session extraction), so the database
# that this stage writes must never have been extracted.
set script [open $build/eco_vt_extract.tcl w]
puts $script "read_db $build/$::env(INPUT).odb"
puts $script "define_process_corner -ext_model_index 0 routed"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $build/eco_vt.spef"
close $script
file delete $build/eco_vt.spef
exec openroad -no_init -no_splash -exit -threads 4 $build/eco_vt_extract.tcl >@ stdout 2>@ stderr
if {![file exists $build/eco_vt.spef]} {
  error "eco_vt: the extraction session wrote no SPEF"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/eco_vt.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc setup_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}
proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Cells on the data paths of the given path ends, by name
proc path_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

set block [ord::get_db_block]
set std_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  incr std_cells
  if {$tag eq "SL"} {
    incr slvt
  }
}
set setup [setup_wns]
set hold [hold_wns]
puts [format "eco_vt: %s before, extracted: setup WNS %.1f ps, hold WNS %.1f ps, SLVT %d of %d cells" \
  $mode $setup $hold $slvt $std_cells]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_vt_setup_before.rpt
set floor [expr {min($hold, $hold_floor)}]

set swapped [dict create]
for {set round 0} {$round < 8 && [setup_wns] < $setup_target} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 -slack_max $setup_target]
  set changed {}
  dict for {name cell} [path_cells $ends] {
    if {[dict exists $swapped $name] || [regexp {(^|/)hold[0-9]+$} $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} continue
    if {$slvt >= $slvt_cap * $std_cells} {
      error "eco_vt: the SLVT share would pass [expr {100 * $slvt_cap}]%"
    }
    replace_cell $cell ${base}_ASAP7_75t_SL
    dict set swapped $name $master
    lappend changed $name
    incr slvt
  }
  if {![llength $changed]} {
    puts "eco_vt: round $round found no cell left to swap"
    break
  }

  # Take back the swaps on hold paths under the floor
  set taken_back 0
  if {[hold_wns] < $floor} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 3 -slack_max $floor]
    dict for {name cell} [path_cells $ends] {
      if {$name in $changed} {
        replace_cell $cell [dict get $swapped $name]
        dict unset swapped $name
        incr slvt -1
        incr taken_back
      }
    }
  }
  puts [format "eco_vt: round %d swapped %d cells to SLVT, took back %d; setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $changed] $taken_back [setup_wns] [hold_wns]]
  if {$taken_back == [llength $changed]} break
}

# Setup by an earlier SRAM clock
# A read path from an SRAM whose cells are SLVT already has one lever left
# that changes no wire: the macro's own clock buffer (clkbuf_macro_*, which
# the tree stage gives each macro to clock it ahead of its flops) one
# flavour faster, RVT to LVT or LVT to SLVT, which launches the read
# earlier. On r15's global routes the worst setup path ran from the first
# suppressor kept-flag RAM's read data to s2_over[0] through SLVT cells only
# (-36.4 ps). A round is taken back whole where the worst setup slack gets
# worse, the total negative slack no better, or hold falls under its floor.
set hastened [dict create]
set faster {R L L SL}
proc read_extraction {} {
  global build
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/eco_vt.spef
  }
}
for {set round 0} {$round < 2 && [setup_wns] < $setup_target} {incr round} {
  set before [setup_wns]
  set before_tns [setup_tns]
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 -slack_max $setup_target]
  set changed {}
  foreach path_end $ends {
    set points [get_property $path_end points]
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    if {![[$start getMaster] isBlock]} continue
    set clock_net [[$start findITerm clk] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} continue
    set buffer [[$clock_net getFirstOutput] getInst]
    set name [$buffer getName]
    if {![string match clkbuf_macro_* $name] || [dict exists $hastened $name] || [dict exists $swapped $name]} continue
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    set target ${base}_ASAP7_75t_[dict get $faster $flavour]
    if {[get_lib_cells -quiet */$target] eq ""} continue
    replace_cell [get_cells $name] $target
    dict set hastened $name $master
    lappend changed $name
    if {$flavour eq "L"} {
      incr slvt
    }
  }
  if {![llength $changed]} {
    puts "eco_vt: SRAM clock round $round found no SRAM clock buffer to speed up"
    break
  }
  # A swapped clock buffer's net loses its extracted parasitics in the timer
  # (see the hold round below), so the extraction is read again.
  read_extraction
  if {[setup_wns] < $before || [setup_tns] <= $before_tns || [hold_wns] < $floor} {
    puts [format "eco_vt: SRAM clock round %d sped up %d clock buffers: setup WNS %.1f ps, hold WNS %.1f ps; taken back" \
      $round [llength $changed] [setup_wns] [hold_wns]]
    foreach name $changed {
      set master [dict get $hastened $name]
      if {[string match *_L $master]} {
        incr slvt -1
      }
      replace_cell [get_cells $name] $master
      dict unset hastened $name
    }
    read_extraction
    break
  }
  puts [format "eco_vt: SRAM clock round %d sped up %d clock buffers (%s); setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $changed] [join $changed {, }] [setup_wns] [hold_wns]]
}

# Setup by a later capture clock
# Where a failing path's cells are SLVT and its launch can't move, the
# capturing register's leaf can come later: the global routing stage puts
# delay buffers (BUFx4f, named *_delay_*) ahead of the leaves that it raises
# towards their group's latest registers, and one flavour slower (LVT to
# RVT) such a buffer adds delay to that leaf alone, with no wire changed. On
# r15's routed database the one failing endpoint, u_suppressor/s2_over[0]
# (-13.6 ps at SS), is captured behind such a buffer. The next round slows
# the leaf buffer itself where that is not enough. A round is taken back
# whole where the worst setup slack gets no better, the total negative slack
# no better, or hold falls under its floor.
set delayed [dict create]
set slower_once {SL L L R}
for {set round 0} {$round < 2 && [setup_wns] < 0.0} {incr round} {
  set before [setup_wns]
  set before_tns [setup_tns]
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
  set changed {}
  foreach path_end $ends {
    set end [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
    if {[[$end getMaster] isBlock]} continue
    set clock_pin [$end findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || [[$clock_pin getNet] getSigType] ne "CLOCK"} continue
    set targets {}
    if {$round == 0} {
      set feed [[$leaf findITerm A] getNet]
      while {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
        set buffer [[$feed getFirstOutput] getInst]
        if {![string match *_delay_* [$buffer getName]]} break
        lappend targets $buffer
        set feed [[$buffer findITerm A] getNet]
      }
    } else {
      set targets [list $leaf]
    }
    foreach buffer $targets {
      set name [$buffer getName]
      if {[dict exists $delayed $name] || [dict exists $hastened $name] || [dict exists $swapped $name]} continue
      set master [[$buffer getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
      set target ${base}_ASAP7_75t_[dict get $slower_once $flavour]
      if {[get_lib_cells -quiet */$target] eq ""} continue
      replace_cell [get_cells $name] $target
      dict set delayed $name $master
      lappend changed $name
      if {$flavour eq "SL"} {
        incr slvt -1
      }
    }
  }
  if {![llength $changed]} {
    puts "eco_vt: capture clock round $round found no clock buffer to slow"
    continue
  }
  read_extraction
  if {[setup_wns] <= $before || [setup_tns] <= $before_tns || [hold_wns] < $floor} {
    puts [format "eco_vt: capture clock round %d slowed %d clock buffers: setup WNS %.1f ps, hold WNS %.1f ps; taken back" \
      $round [llength $changed] [setup_wns] [hold_wns]]
    foreach name $changed {
      set master [dict get $delayed $name]
      if {[string match *_SL $master]} {
        incr slvt
      }
      replace_cell [get_cells $name] $master
      dict unset delayed $name
    }
    read_extraction
    continue
  }
  puts [format "eco_vt: capture clock round %d slowed %d clock buffers (%s); setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $changed] [join $changed {, }] [setup_wns] [hold_wns]]
}

# Hold by a slower flavour
# On r13's routed database this stage's extraction read hold -0.6 ps at FF
# on a shift link timed in func (heap 0's right_less_q[111] QN straight to
# an SI pin of the suppressor) and -0.06 ps at SS from a heap RAM read
# through a hold buffer, where the tree stage had left +12.7 ps and the
# test-mode stages +6.9 ps on the global routes. The cells of each failing
# hold path, its launching register included and its capturing register
# left out, move one flavour slower (SLVT to LVT, LVT to RVT), which lengthens
# the path with no change of footprint, wherever the worst setup slack
# through the cell is at least hold_swap_setup ps. A round after which setup
# falls under its target takes its swaps back on the failing setup paths.
set slowed [dict create]
set clock_buffers [dict create]
set slower {SL L L R}
for {set round 0} {$round < 6 && [hold_wns] < $hold_target} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 3 -slack_max $hold_target]
  set candidates [dict create]
  foreach path_end $ends {
    set points [get_property $path_end points]
    foreach point [lrange $points 0 end-1] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set candidates [get_full_name $cell] $cell
      }
    }
    # A path from an SRAM read has no register to slow: the macro's own
    # clock buffer, which the tree stage gave each macro to clock it ahead of
    # its flops, is slowed instead, and the setup check after the round
    # takes it back where the macro's paths can't afford it.
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    if {[[$start getMaster] isBlock]} {
      set clock_net [[$start findITerm clk] getNet]
      if {$clock_net ne "NULL" && [$clock_net getFirstOutput] ne "NULL"} {
        set buffer [[$clock_net getFirstOutput] getInst]
        if {[string match clkbuf_macro_* [$buffer getName]]} {
          dict set candidates [$buffer getName] [get_cells [$buffer getName]]
          dict set clock_buffers [$buffer getName] 1
        }
      }
    }
  }
  set changed {}
  dict for {name cell} $candidates {
    if {[dict exists $slowed $name] || [dict exists $swapped $name] || [dict exists $hastened $name] || [dict exists $delayed $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
    set target ${base}_ASAP7_75t_[dict get $slower $flavour]
    if {[get_lib_cells -quiet */$target] eq ""} continue
    set setup_slack 1e30
    foreach pin [expr {[dict exists $clock_buffers $name] ? {} : [get_pins -quiet -of_objects $cell -filter "direction==output"]}] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $setup_slack} {
        set setup_slack $slack
      }
    }
    if {$setup_slack < $hold_swap_setup} continue
    replace_cell $cell $target
    dict set slowed $name $master
    lappend changed $name
    if {$flavour eq "SL"} {
      incr slvt -1
    }
  }
  if {![llength $changed]} {
    puts "eco_vt: hold round $round found no cell left to slow"
    break
  }
  # A swapped clock buffer's net loses its extracted parasitics in the
  # timer, which then read setup -935.6 ps on r13 where a session of its own
  # on the written database read +3.7 ps; the swaps change no wire, so the
  # extraction is read again before the round is judged.
  if {[llength [lmap name $changed {expr {[dict exists $clock_buffers $name] ? $name : [continue]}}]]} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $build/eco_vt.spef
    }
  }
  set taken_back 0
  if {[setup_wns] < $setup_target} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 -slack_max $setup_target]
    set failing [path_cells $ends]
    foreach name $changed {
      if {[dict exists $clock_buffers $name]} {
        dict set failing $name [get_cells $name]
      }
    }
    dict for {name cell} $failing {
      if {$name in $changed} {
        set master [dict get $slowed $name]
        replace_cell $cell $master
        dict unset slowed $name
        if {[string match *_SL $master]} {
          incr slvt
        }
        incr taken_back
      }
    }
  }
  puts [format "eco_vt: hold round %d slowed %d cells, took back %d; setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $changed] $taken_back [setup_wns] [hold_wns]]
  if {$taken_back == [llength $changed]} break
}

# Write the swapped cells down
set channel [open $reports/eco_vt_swaps.txt w]
dict for {name master} $swapped {
  puts $channel "$name $master [get_property [get_cells $name] ref_name]"
}
dict for {name master} $hastened {
  puts $channel "$name $master [get_property [get_cells $name] ref_name]"
}
dict for {name master} $delayed {
  puts $channel "$name $master [get_property [get_cells $name] ref_name]"
}
dict for {name master} $slowed {
  puts $channel "$name $master [get_property [get_cells $name] ref_name]"
}
close $channel

set setup [setup_wns]
set hold [hold_wns]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_vt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_vt_hold.rpt
puts [format "eco_vt: %s after: %d cells swapped to SLVT, %d SRAM clock buffers sped up, %d capture clock buffers slowed, %d slowed for hold, setup WNS %.1f ps, hold WNS %.1f ps, SLVT %d of %d cells" \
  $mode [dict size $swapped] [dict size $hastened] [dict size $delayed] [dict size $slowed] $setup $hold $slvt $std_cells]
