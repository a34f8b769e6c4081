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

# repair on extracted parasitics, mission mode first, then hold while shifting
# sign-off's extraction reads hold on the port paths into the east lanes about 6 ps lower than this flow's, and the
# margin covers it with some to spare
set hold_margin 12
set route_time_limit 3600
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_dont_touch [clock_tree_instances]
unset_dont_use $hold_cells
set ::parasitics {estimate_parasitics -global_routing}
foreach mode {func shift} {
  load_constraints $mode
  repair_routed $rules_file $route_time_limit $hold_margin
}
set_dont_use $hold_cells
load_constraints func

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
