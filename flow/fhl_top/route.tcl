set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(LANE_FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/classes.tcl
open_stage cts
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# wire values, clock first, since a later set_wire_rc would take estimates off the rules
set_wire_rc -clock -layers {M4 M5}
use_extraction_rules $rules_file

# strap ends under the lanes
# the lanes' south pins stand on M5 tracks along the whole edge. Where the M6 straps' phase puts one just below the
# lanes, the strip's M5 straps run up to it, and a wire to a pin beside a strap end has no room. Under each lane the
# straps then stop just above the strip's top rail, which leaves an M4 band to reach every pin from the side.
set lanes [lane_instances]
set lane_box [[lindex $lanes 0] getBBox]
set lane_bottom [$lane_box yMin]
set strip_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$lane_box xMax] && [$box xMax] > [$lane_box xMin] && [$box yMax] <= $lane_bottom} {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}
set strap_top [expr {$strip_top + round(0.1 * [$block getDbUnitsPerMicron])}]
set m5 [[$block getTech] findLayer M5]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] <= $strap_top || [$box yMin] >= $lane_bottom} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set under_lane 0
      foreach lane $lanes {
        if {$x > [[$lane getBBox] xMin] && $x < [[$lane getBBox] xMax]} {
          set under_lane 1
        }
      }
      if {!$under_lane} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] eq $m5} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m5} {
        odb::dbSBox_create $swire $m5 [$box xMin] [$box yMin] [$box xMax] $strap_top [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
puts "route: $trimmed M5 straps end [expr {($lane_bottom - $strap_top) / double([$block getDbUnitsPerMicron])}] um below the lanes"

# global route
# without -allow_congestion the route stops where an edge is short of real tracks, and the report file is written
# only for edges still over the capacity that the layer adjustment leaves
set ::parasitics {estimate_parasitics -placement}
load_constraints func
set congestion_file $report_dir/route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -verbose
if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
  error "global route: overflow left, see route_congestion.rpt"
}

# branch delays again and repair, on global routes
# the routes' layers move the lane pins and the trunk copy of ctrl_clk from their placement estimates, so the strip
# and ctrl_clk chains are chosen again before the repair
set ::parasitics {estimate_parasitics -global_routing}
global_route -start_incremental
load_constraints func
set stream [open $report_dir/route_branch_delays.txt w]
balance_branches $stream
close $stream
set_dont_touch [clock_tree_instances]
load_constraints func
repair_timing -setup -setup_margin 5

# the hold margin covers sign-off's own extraction, which read the hold slack at the lanes' MAC inputs 7 ps lower
# than this flow's did
set hold_margin 10
repair_hold_with_delay_cells $hold_margin

detailed_placement
global_route -end_incremental
load_constraints func

set stream [open $report_dir/global_route_timing.txt w]
puts $stream [format "%-6s %10s %12s %10s %10s %10s" mode "setup SS" "setup TNS" "hold SS" "hold FF" cells]
puts $stream [format "%-6s %10.1f %12.1f %10.1f %10.1f %10d" func [worst_slack -max -scene slow] \
  [total_negative_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
  [cell_count]]
close $stream

set stream [open $report_dir/global_route_classes.txt w]
report_path_classes $stream [top_path_classes]
close $stream
set stream [open $report_dir/global_route_classes_hold.txt w]
report_path_classes $stream [top_path_classes] min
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

# detailed route
# the thread count is pinned, and the time limit ends a route that does not converge, whose count then stops the
# flow
set_thread_count $threads
set route_time_limit 3600
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  save_stage route_failed
  error "detailed route: $violations violations left, see route_drc.rpt"
}

save_stage route
