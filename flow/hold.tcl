# Test-mode hold repair

set reports $build/reports
file mkdir $reports
set mode $::env(MODE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN*}

# Repair hold in this mode on the global routes
# The functional stages see the scan inputs of the flops only with scan_en
# held low, so the shift paths between neighbouring flops and across the
# staggered group edges get their hold buffers here. The stage follows global
# routing, whose stage balances the clock trees again on the routed lengths,
# and routes the new buffers' nets incrementally.
source flow/clock_balance.tcl
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/hold_${mode}_before.rpt
global_route -start_incremental
# The last stage ahead of detailed routing repairs slew and capacitance once
# more, with the margins of the global routing stage, since the hold buffers
# of both test modes stand on nets that stage repaired (on r12, a fresh global
# route of this stage's output read 444 slew misses).
if {$mode eq "capture"} {
  repair_design_with_test_controls -slew_margin 30 -cap_margin 10
}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
legalize_near_leaves hold_$mode
global_route -end_incremental -allow_congestion -congestion_report_file $reports/hold_${mode}_congestion.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
pull_far_leaves hold_$mode 15.0 0

# Reports
report_hold_buffers $reports/hold_${mode}_buffers.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/hold_$mode.rpt
report_checks -path_delay max -group_path_count 5 > $reports/hold_${mode}_setup.rpt
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "hold: %s hold WNS %.1f ps, setup WNS %.1f ps" $mode $hold $wns]
