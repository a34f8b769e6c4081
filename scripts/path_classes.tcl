set ::clock_tree_built 1
set level $::env(CLASS_LEVEL)
source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(LANE_FLOW_DIR)/report.tcl
if {$level eq "top"} {
  source $::env(FLOW_DIR)/clock.tcl
  source $::env(FLOW_DIR)/classes.tcl
}
read_db $::env(CLASS_DB)
apply_stage_settings

# one corner a session: setup at SS, or hold at FF
set delay [expr {[info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max"}]

# sign-off's extraction of that corner where given, else wires from global routes
set_wire_rc -clock -layer M5
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef -corner [dict get {max slow min fast} $delay] $::env(CLASS_SPEF)
  set ::parasitics {}
} else {
  use_extraction_rules $platform_dir/rcx_patterns.rules
  apply_routing_layers
  global_route
  set ::parasitics {estimate_parasitics -global_routing}
}
load_constraints func

# the table, and the worst path of each class in full
set paths_file [file rootname $::env(CLASS_REPORT)]_paths.txt
file delete -force $paths_file
set stream [open $::env(CLASS_REPORT) w]
report_path_classes $stream [${level}_path_classes] $delay $paths_file
close $stream
