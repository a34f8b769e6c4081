set ::clock_tree_built 1
set level $::env(CLASS_LEVEL)
source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(LANE_FLOW_DIR)/report.tcl
if {$level eq "top"} {
  source $::env(FLOW_DIR)/clock.tcl
}
# path classes of the top, across the lanes' pins
proc top_path_classes {} {
  set hop_from [lmap lane {0 1 2 3 4 5 6} { string cat u_lane$lane/cap_out* }]
  set hop_to [lmap lane {1 2 3 4 5 6 7} { string cat u_lane$lane/cap_in* }]
  return [list \
    "capture in u_lane0" {-from {get_ports cap_in*}} \
    "capture out u_lane7" {-to {get_ports cap_out*}} \
    "capture hop" [list -through [list get_pins $hop_from] -through [list get_pins $hop_to]] \
    "mac in" {-from {get_ports -filter "direction == input" mac_*}} \
    "mac out" {-to {get_ports -filter "direction == output" mac_*}} \
    "iq in" {-from {get_ports -filter "direction == input" iq_*}} \
    "iq out" {-to {get_ports -filter "direction == output" iq_*}} \
    "hub, end lanes" {-through {get_pins {u_lane0/hub_* u_lane7/hub_*}}} \
    "hub, all lanes" {-through {get_pins u_lane*/hub_*}} \
    "strobe, end lanes" {-through {get_pins {u_lane0/sym_* u_lane7/sym_*}}} \
    "strobe, all lanes" {-through {get_pins u_lane*/sym_*}} \
    "register port in" {-from {get_ports -filter "direction == input" reg_*}} \
    "register port out" {-to {get_ports -filter "direction == output" reg_*}} \
    "hub crossing" {-from {get_clocks ctrl_clk} -to {get_clocks core_clk}} \
    "scan in, func mode" {-from {get_ports scan_in*}} \
    "scan out, func mode" {-to {get_ports scan_out*}} \
    "core reset to lanes" {-from {get_cells u_core_reset_sync.*} -to {get_cells u_lane*}} \
    "any" {}]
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

set stream [open $::env(CLASS_REPORT) w]
report_path_classes $stream [${level}_path_classes] $delay
close $stream
report_checks -path_delay $delay -scene [dict get {max slow min fast} $delay] -group_path_count 40 \
  -endpoint_path_count 1 -fields {fanout cap slew} > [file rootname $::env(CLASS_REPORT)]_paths.txt
