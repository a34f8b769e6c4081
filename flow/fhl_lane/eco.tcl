set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/report.tcl
open_stage route
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules

set_wire_rc -clock -layer M5
use_extraction_rules $rules_file

# repair on extracted parasitics
# each round extracts the routed lane, repairs setup, hold and limits in mission mode, routes the changed nets
# again and keeps the round only if it gained
set ::parasitics {estimate_parasitics -global_routing}
load_constraints func
# setup is repaired to 10 ps, since sign-off reads the capture inputs about 7 ps below this extraction at 0.833 ns
set route_time_limit 3600
repair_routed $rules_file $route_time_limit 5 0 10

# a net that the repair's routing left with a ring of metal is routed again
reroute_wiring_faults $route_time_limit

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

# reports on extracted parasitics
set ::parasitics [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
report_stage_timing eco

# SRAM clock lead on the routed lane
set macros [sram_instances]
set channel {}
foreach inst $macros {
  dict set channel [$inst getName] [channel_registers $inst]
}
set stream [open $report_dir/eco_macro_lead.txt w]
report_macro_lead $stream $macros $channel
close $stream

check_antennas -report_file $report_dir/eco_antenna.txt
