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
    "iq, lanes to stations" {-through {get_pins -filter "direction == output" u_lane*/iq_*}} \
    "iq, stations to lanes" {-through {get_pins -filter "direction == input" u_lane*/iq_*}} \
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
