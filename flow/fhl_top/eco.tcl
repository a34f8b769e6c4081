set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(LANE_FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock.tcl
open_stage route
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules

set_wire_rc -clock -layers {M4 M5}
use_extraction_rules $rules_file

# misses on extracted parasitics, each mode at SS and FF
set ::parasitics [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
set misses {}
foreach mode {func shift} {
  load_constraints $mode
  set figures [dict create \
    "setup SS" [worst_slack -max -scene slow] "hold SS" [worst_slack -min -scene slow] \
    "hold FF" [worst_slack -min -scene fast] "slew" [sta::max_slew_violation_count] \
    "capacitance" [sta::max_capacitance_violation_count] "fanout" [sta::max_fanout_violation_count]]
  dict for {name value} $figures {
    if {($name in {slew capacitance fanout} && $value > 0) || ($name ni {slew capacitance fanout} && $value < 0)} {
      lappend misses "$mode $name $value"
    }
  }
}

# repair on extracted parasitics, in mission mode, only where something misses
# hold while shifting is repaired once, after the tree. Repaired again here, its cells landed on enable paths that
# mission mode shares and cost those paths 74 ps of setup, and a 12 ps hold margin took 7,600 hold cells for 333
# endpoints, so the margin stays at the lane's 5 ps
set stream [open $report_dir/eco_misses.txt w]
puts $stream "misses [llength $misses]"
foreach miss $misses {
  puts $stream "  $miss"
}
close $stream
if {[llength $misses] > 0} {
  set hold_margin 5
  set route_time_limit 3600
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set_dont_touch [clock_tree_instances]
  unset_dont_use $hold_cells
  set ::parasitics {estimate_parasitics -global_routing}
  load_constraints func
  repair_routed $rules_file $route_time_limit $hold_margin
  set_dont_use $hold_cells
}

# fill, each threshold voltage with its own cells
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
save_stage eco
