source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan.tcl
open_stage place
set report_dir $::env(REPORT_DIR)

# wire values
# the strip's clock wires run mostly east to west on M4, and the rules are read after the clock value, because a
# later set_wire_rc would take estimates off the rules for every net
set_wire_rc -clock -layers {M4 M5}
use_extraction_rules $platform_dir/rcx_patterns.rules
set ::parasitics {estimate_parasitics -placement}

set block [ord::get_db_block]
set lanes [lane_instances]
set lane_x [lmap lane $lanes { pin_x [$lane findITerm core_clk] }]
set core_net [[$block findBTerm core_clk] getNet]
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set row_height 0.27
set strip_bottom [microns [[$block getCoreArea] yMin]]
set lane_bottom [microns [[[lindex $lanes 0] getBBox] yMin]]
set lane_box [[lindex $lanes 0] getBBox]
set strip_top $strip_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$lane_box xMax] && [$box xMax] > [$lane_box xMin] && [microns [$box yMax]] <= $lane_bottom} {
    set strip_top [expr {max($strip_top, [microns [$box yMax]])}]
  }
}
set strip_y [expr {($strip_bottom + $strip_top) / 2}]

# strip branches
# each unit of the strip (an instance of the top, its registers named by its path) goes whole to the branch of
# the lane whose clock pin stands nearest the unit's mean x, so that no unit's own paths run between branches
set units {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    set unit [$inst getName]
  }
  dict lappend units $unit $iterm
}
set branch_pins {}
dict for {unit iterms} $units {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [microns [lindex [[$iterm getInst] getLocation] 0]]}]
  }
  set mean [expr {$sum / [llength $iterms]}]
  set nearest 0
  for {set n 1} {$n < 8} {incr n} {
    if {abs([lindex $lane_x $n] - $mean) < abs([lindex $lane_x $nearest] - $mean)} {
      set nearest $n
    }
  }
  foreach iterm $iterms {
    dict lappend branch_pins $nearest[strip_branch_kind [[$iterm getInst] getName]] $iterm
  }
}
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}

# core clock trunk
# a balanced binary tree from the core_clk pin at the middle of the south edge to a tap under each lane's clock
# pin, with a repeater wherever a branch runs longer than the segment, so that every lane pin and every branch
# root lies the same number of equal stages from the pin. Each level keeps a row band of its own.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_segment 120.0
set trunk_y [expr {$strip_bottom + 4 * $row_height}]
set trunk_rise [expr {6 * $row_height}]
set leaf_y [expr {$strip_top - 2 * $row_height}]
set root_x [bterm_x core_clk]
set root_net [add_clock_buffer clock_root $trunk_cell $root_x [expr {$strip_bottom + $row_height}] $core_net]
set leaves {}
for {set n 0} {$n < 8} {incr n} {
  lappend leaves [list [lindex $lane_x $n] $n]
}
set taps [build_trunk $root_net $root_x $leaves 1]

# each tap drives its lane's clock pin and the roots of the strip branches below it, one for the IQ input
# station, one for the IQ output station and one for the rest of the lane's units
set branch_cell BUFx12f_ASAP7_75t_L
for {set n 0} {$n < 8} {incr n} {
  set tap [dict get $taps $n]
  [[lindex $lanes $n] findITerm core_clk] connect $tap
  foreach kind [dict keys $::strip_branch_kinds] {
    if {![dict exists $branch_pins $n$kind]} {
      continue
    }
    set iterms [dict get $branch_pins $n$kind]
    set x [lindex $lane_x $n]
    if {$kind ne ""} {
      set sum 0.0
      foreach iterm $iterms {
        set sum [expr {$sum + [microns [lindex [[$iterm getInst] getLocation] 0]]}]
      }
      set x [expr {$sum / [llength $iterms]}]
    }
    set branch [add_clock_buffer clock_strip$n$kind $branch_cell $x $strip_y $tap]
    foreach iterm $iterms {
      $iterm connect $branch
    }
  }
}

# control clock
# ctrl_clk runs a copy of the core trunk's way to a lane tap, eight segments of the same buffers and length out
# along the strip and back, and then keeps a local tree at the hub's port side. The two clocks are one in shift
# mode, where the hub's crossings are timed between the trees. A chain of small buffers alone scales with the cells
# and not with the trunk's wires, and after routing it stood 48 ps ahead of the core registers at FF.
set ctrl_sinks [$ctrl_net getITerms]
foreach iterm $ctrl_sinks {
  $iterm disconnect
}
set ctrl_x [bterm_x ctrl_clk]
set ctrl_segment [expr {([lindex $lane_x 1] - [lindex $lane_x 0]) / 2}]
set ctrl_segments 8
set net [add_clock_buffer clock_ctrl_trunk0 $trunk_cell $ctrl_x [expr {$strip_bottom + $row_height}] $ctrl_net]
for {set i 1} {$i <= $ctrl_segments} {incr i} {
  set out [expr {$i <= $ctrl_segments / 2}]
  set step [expr {$out ? $i : $ctrl_segments - $i}]
  set y [expr {$trunk_y + ($out ? 3 : 4) * $trunk_rise}]
  set net [add_clock_buffer clock_ctrl_trunk$i $trunk_cell [expr {$ctrl_x + $step * $ctrl_segment}] $y $net]
}
set ctrl_branch [add_clock_buffer clock_ctrl $branch_cell $ctrl_x $strip_y $net]
foreach iterm $ctrl_sinks {
  $iterm connect $ctrl_branch
}
detailed_placement

# trunk held in place
set trunk_names {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk|lane|ctrl_trunk)} [$inst getName]]} {
    lappend trunk_names [$inst getName]
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch $trunk_names

# leaf trees
set branch_roots {}
for {set n 0} {$n < 8} {incr n} {
  lappend branch_roots {*}[dict keys [strip_roots $n]]
}
set branch_nets [lmap name [concat $branch_roots clock_ctrl] {
  [output_net $name] getName
}]
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $branch_nets -buf_list $tree_cells -max_skew 20 -max_slew 60 -apply_ndr none \
  -no_tree_balance
set ::clock_tree_built 1
load_constraints func

# branch delays
set stream [open $report_dir/cts_branch_delays.txt w]
balance_branches $stream
close $stream

# the tree stays as built and balanced
set_dont_touch [clock_tree_instances]
detailed_placement
load_constraints func

# setup and hold in mission mode
set setup_margin 10
set hold_margin 10

# the ready inputs' shared nets stay as built from here on, since setup repair pads hold misses too
set ready_trunks {}
foreach port [get_ports -filter "direction == input" iq_out_ready*] {
  lappend ready_trunks {*}[port_trunk_nets $port]
}
set_dont_touch $ready_trunks
repair_timing -setup -setup_margin $setup_margin
delay_input_ports [get_ports -filter "direction == input" iq_in_*] $hold_margin $setup_margin
repair_hold_with_delay_cells $hold_margin -max_buffer_percent 30

detailed_placement
check_placement
global_connect
save_stage cts
