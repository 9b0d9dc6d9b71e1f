# Clock trees

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN*}

# Buffer the ports and repair the test controls
# Placement buffered the data ports and the two test controls; the scan
# inputs were connected by the stitching after it, so those still without a
# buffer get one here. scan_en and test_mode hold a constant in every mode,
# so the case analysis is lifted while repair works on their trees.
source flow/clock_balance.tcl
set data_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|pclk|scan_clk[0-3])$} [$bterm getName]]} {
    lappend data_inputs [$bterm getName]
  }
}
set port_buffers [buffer_input_ports $data_inputs BUFx4f_ASAP7_75t_L]
puts "cts: port buffers on [llength $port_buffers] inputs: $port_buffers"
repair_design_with_test_controls
detailed_placement

# Take the SRAM clock pins off the group nets
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops, so each macro is hung on a leaf of its group's register
# tree once that is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# Build the trees
# Every group tree and the APB tree start at their clock mux. LVT buffers
# and wires estimated on M5 keep the insertion delay near 300 ps.
# The builder counts clock gates among the macro sinks of a group's tree
# and clustered them in fours over up to 168 um on r13, where one BUFx8
# drove the clock pins of four gates up to 160 um apart (the heap 0 record
# gate 136 um from it, across three box macros), and the gates saw 80 to
# 256 ps of clock slew at SS, which put the heap 0 record registers 88 ps
# after group 3's mean. Gate clusters are held to 20 um.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 20 \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Clock gates that carry a subtree take a stronger cell, and leaf buffers
# that the builder put over a macro are taken back to their registers
# before anything is legalized (upsize_tree_gates and pull_far_leaves in
# flow/clock_balance.tcl give the reasons).
upsize_tree_gates cts

# Find the leaf nets below a group net
# A leaf net is driven by a tree buffer and loads a register clock pin.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads_register 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set loads_register 1
      }
    }
    if {$loads_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each macro a buffer of its own beside its clock pin
# The buffer takes the tree net three levels above the nearest leaf, so the
# macro is clocked a little ahead of its flops. That favours the read paths
# out of the macro, the critical ones, and the hold of its inputs. Fed from
# the leaf's own parent, the kept-list macros were clocked 127 ps after the
# flops that their reads reach, and those paths missed setup by 65 ps.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $macro_clocks {
  lassign $entry inst group_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $group_net] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net below [$group_net getName] for [$inst getName]"
  }
  set parent $best
  for {set level 0} {$level < 3} {incr level} {
    set driver [[$parent getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? [$macro_box xMax] + 4000 : [$macro_box xMin] - 4000 - [$macro_buffer getWidth]}]
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: [$inst getName] buffered from [$parent getName], nearest leaf driver %.1f um away" \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Take the buffers off clk ahead of the group muxes
# The tree builder balances the groups partly on clk's own branches ahead of
# the muxes, which the scan clocks skip, so capture saw the group means 111 ps
# apart on r08 where func saw 31 ps. The muxes stand together beside the clock
# pin, so clk drives them directly, and the groups are balanced by chains of
# buffers behind their muxes instead.
set clk_net [[$block findBTerm clk] getNet]
set pending [list $clk_net]
set removed {}
set mux_pins {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend removed $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend mux_pins $pin
    }
  }
}
foreach pin $mux_pins {
  $pin disconnect
  $pin connect $clk_net
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "cts: [llength $removed] buffers taken off clk ahead of [llength $mux_pins] mux pins"
estimate_parasitics -placement

# Buffer the clock ports
# Each of the six clock pins drives its muxes through one buffer beside the
# pin, the same master for all, so func and the test modes see the same
# delay ahead of the muxes.
set clock_ports {clk pclk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set buffered [buffer_input_ports $clock_ports BUFx12f_ASAP7_75t_L CLOCK]
puts "cts: port buffers on [llength $buffered] clock inputs: $buffered"
legalize_near_leaves cts
estimate_parasitics -placement

# Split wide leaves and give stray registers leaves of their own
# Leaves that spread over more than 30 um are cut into clusters of about
# 20 um, and registers on nets that also feed buffers move to a new leaf.
set group_roots [dict create]
for {set group 0} {$group < 4} {incr group} {
  set mux [$block findInst "u_clock_reset/gen_group\\\[$group\\\].u_group_mux/u_mux"]
  dict set group_roots g$group [[$mux findITerm Y] getNet]
}
split_wide_leaves 30.0 20.0
isolate_mixed_registers $group_roots [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
legalize_near_leaves cts
estimate_parasitics -placement

# Balance the registers inside each group
# The builder's delay chains that leave their registers late are shortened,
# leaves over 24 ps late are fed from one level higher in the first round,
# and early leaves get delay buffers until each is within 12 ps of its
# group's mean, on placement parasitics.
for {set round 0} {$round < 3} {incr round} {
  if {[shorten_delay_chains $group_roots 12.0 15.0] == 0} break
  estimate_parasitics -placement
}
set leaf_delay [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
for {set round 0} {$round < 3} {incr round} {
  if {[balance_leaves $group_roots 12.0 18.0 $leaf_delay [expr {$round == 0}]] == 0} break
  legalize_near_leaves cts
  estimate_parasitics -placement
}
report_late_leaves $group_roots 3

# Insert a chain of buffers behind a clock mux
proc delay_behind {mux count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set root [[$mux findITerm Y] getNet]
  set loads {}
  foreach load [$root getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  lassign [$mux getLocation] x y
  set feed $root
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
}

# Find the register clock pins below a clock mux, through buffers and clock gates
proc mux_sinks {mux} {
  set sinks {}
  set pending [list [[$mux findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean slow-corner latency of each group's registers, in ps
proc group_means {muxes} {
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set latency [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  set means [dict create]
  dict for {group mux} $muxes {
    set sum 0.0
    set count 0
    foreach sink [mux_sinks $mux] {
      if {[dict exists $latency $sink]} {
        set sum [expr {$sum + [dict get $latency $sink]}]
        incr count
      }
    }
    dict set means $group [expr {$sum / $count * 1e12}]
  }
  return $means
}

# Balance the groups behind their muxes
set group_muxes [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set group_muxes $group [$block findInst "u_clock_reset/gen_group\\\[$group\\\].u_group_mux/u_mux"]
}
for {set round 0} {$round < 3} {incr round} {
  set means [group_means $group_muxes]
  set slowest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {group mean} $means {
    set count [expr {int(($slowest - $mean) / 18.0)}]
    puts [format "cts: group %d mean %.1f ps, %.1f ps ahead of the slowest, adding %d buffers" $group $mean [expr {$slowest - $mean}] $count]
    if {$count > 0} {
      delay_behind [dict get $group_muxes $group] $count clkbuf_group${group}_delay_$round
      incr added $count
    }
  }
  if {!$added} break
  legalize_near_leaves cts
  estimate_parasitics -placement
}

# Delay the pclk tree to the insertion delay of the group trees
# (delay_apb_tree in flow/clock_balance.tcl gives the reason)
delay_apb_tree cts 0

report_clock_skew > $reports/cts_skew_before_repair.rpt
legalize_near_leaves cts
estimate_parasitics -placement

# Repair slew and capacitance
# The chains were stitched after placement's repair, so scan outputs that
# reach far neighbours are seen here first.
repair_design_with_test_controls
legalize_near_leaves cts
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
legalize_near_leaves cts
check_placement -verbose
global_connect
estimate_parasitics -placement
pull_far_leaves cts 15.0 0

# Reports
report_hold_buffers $reports/cts_hold_buffers.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/cts_hold.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
