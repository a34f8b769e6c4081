set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/report.tcl
open_stage cts
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules

# wire values, clock first, since a later set_wire_rc would take estimates off the rules
set_wire_rc -clock -layer M5
use_extraction_rules $rules_file

# global route
# without -allow_congestion the route stops where an edge is short of real tracks
set ::parasitics {estimate_parasitics -placement}
load_constraints func
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
write_guides $build_dir/route.guide
set stream [open $report_dir/route_macro_row.txt w]
report_macro_row_usage $stream $build_dir/route.guide M6 0.25
close $stream

# SRAM clock buffers sized again on the global routes
set ::parasitics {estimate_parasitics -global_routing}
load_constraints func
set macros [sram_instances]
set channel {}
foreach inst $macros {
  dict set channel [$inst getName] [channel_registers $inst]
  resize_macro_clock $inst [dict get $channel [$inst getName]] $macro_lead $macro_buffers $macro_feed_buffers
}
{*}$::parasitics
set stream [open $report_dir/route_macro_lead.txt w]
report_macro_lead $stream $macros $channel
close $stream

# repair on global routes, hold in both modes
# slew and capacitance first, since a long global route can leave a gate past its slew limit
set ::parasitics {estimate_parasitics -global_routing}
load_constraints func

# scan_en and test_mode are constants under case analysis, which repair skips, so their nets are
# repaired with the case lifted; sign-off still holds them to the slew limit
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
load_constraints func
repair_timing -setup -setup_margin 20

# the repair's own padding of ends that already meet the margin took 2,900 cells here for one end that missed
repair_hold_misses 5
load_constraints shift
repair_hold_misses 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_stage_timing global_route
set stream [open $report_dir/global_route_classes.txt w]
report_path_classes $stream [lane_path_classes]
close $stream
save_stage global_route

# trials stop here
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global_route"} {
  exit
}

# detailed routing starts only near timing closure
set setup_limit -20
set worst_setup [worst_slack -max -scene slow]
if {$worst_setup < $setup_limit} {
  error "global route: setup slack $worst_setup ps is below $setup_limit ps, detailed routing is not started"
}

# antennas
# the kit's LEF has no antenna rules, so the check is kept as a guard and has nothing to repair
set antenna_count [check_antennas -report_file $report_dir/route_antenna_global.txt]
if {$antenna_count > 0} {
  error "global route: $antenna_count antenna violations"
}

# detailed route
# the time limit ends a route that does not converge, and the count left then stops the flow
set route_time_limit 3600
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  save_stage route_failed
  error "detailed route: $violations violations left, see route_drc.rpt"
}

save_stage route
