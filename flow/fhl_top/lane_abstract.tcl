set libraries_only 1
source $::env(LANE_FLOW_DIR)/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set view_dir $::env(LANE_VIEW_DIR)

# one corner a session, or every view gets the slow corner's clock to output
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_db $::env(LANE_DB)

# the lane's constraints without set_driving_cell, since the timing model would count the clock port's driver into
# every arc
set stream [open $::env(LANE_SDC)]
set lines [split [read $stream] \n]
close $stream
set view_sdc $view_dir/fhl_lane_views.sdc
set stream [open $view_sdc w]
puts $stream [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $stream
# an abstract of a lane past its clock tree carries the tree's own latency, and its wires come from global routes
set clock_tree [expr {[info exists ::env(LANE_CLOCK_TREE)] && $::env(LANE_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform_dir/setRC.tcl
if {$clock_tree} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name fhl_lane_$corner -cell_name fhl_lane $view_dir/fhl_lane_$corner.lib
set stream [open $view_dir/fhl_lane_${corner}_clock.txt w]
puts $stream [format "%.3f" [mean_clock_arrival core_clk]]
close $stream
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fhl_lane.lef
}
