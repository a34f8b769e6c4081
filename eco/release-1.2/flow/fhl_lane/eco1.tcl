set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules
set prefix eco1_

read_db $::env(START_DIR)/final.odb
apply_stage_settings
apply_routing_layers
set_wire_rc -clock -layer M5
use_extraction_rules $rules_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start state, every cell with its place
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_places]


# registers of the frozen netlist by their RTL names
# the database escapes the brackets of register names, which are taken off here
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the routed lane"
  }
  return [dict get $registers $name]
}

proc register_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the change's own netlist, one instance a block: master and name, then a pin and its net on each line
set stream [open $::env(BUILD_DIR)/delta.v]
set delta_text [read $stream]
close $stream
set delta_cells {}
set current {}
foreach line [split $delta_text \n] {
  if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set current [list $master $name]
    set pins {}
  } elseif {$current ne "" && [regexp {^\s*\.([A-Z0-9]+)\((\S+)\),?$} $line -> pin net]} {
    lappend pins $pin $net
  } elseif {$current ne "" && [regexp {^\s*\);$} $line]} {
    lappend delta_cells [list {*}$current $pins]
    set current {}
  } elseif {$current ne ""} {
    error "eco: delta netlist line not read: $line"
  }
}
if {[llength $delta_cells] == 0} {
  error "eco: the delta netlist holds no cells"
}

# the change's inputs on the routed lane
set boundary [dict create \
  test_mode [[$block findBTerm test_mode] getNet] \
  reset_stage_qn [register_output u_reset_sync.stage2_n] \
  pending_qn [register_output u_downlink.u_cp_builder.strobe_pending] \
  walk_active_qn [register_output u_downlink.u_cp_builder.walk_active] \
  found_valid_qn [register_output u_downlink.u_cp_builder.found_valid] \
  msg_valid_qn [register_output u_downlink.u_cp_builder.msg_valid] \
  cp_enable_qn [register_output u_lane_regs.cfg_cp_enable] \
  cmd_valid_qn [register_output u_lane_regs.cmd_valid] \
  cmd_we_qn [register_output u_lane_regs.cmd_we]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set boundary "cmd_addr_qn\[$bit\]" [register_output "u_lane_regs.cmd_addr\[$bit\]"]
}
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_lane_regs.hub_rdata\[$bit\]"]
  lappend read_flops $flop
  dict set boundary "rdata_next\[$bit\]" [[$flop findITerm D] getNet]
}

# names of the new counter's bits in the patched RTL's synthesis
set stream [open $::env(SYNTH_NETLIST)]
set synth_text [read $stream]
close $stream
set counter_names {}
foreach {match name bit} [regexp -all -inline {\\(u_lane_regs\.count\[14\]\.value\[([0-9]+)\]\$_[A-Z0-9_]+) } $synth_text] {
  dict set counter_names $bit [escaped $name]
}
if {[dict size $counter_names] != 32} {
  error "eco: the patched synthesis names [dict size $counter_names] bits of the new counter, not 32"
}

# strobe fan-out
# strobe_q reaches the pending_number multiplexers through buffers and inverters, so every net of that tree is
# kept with its polarity against strobe_q, to tell the multiplexers' load and hold selects apart
proc passes_signal {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

set strobe_polarity [dict create [register_output strobe_q] 1]
set queue [dict keys $strobe_polarity]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![passes_signal $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $strobe_polarity [$output getNet]]} {
        set polarity [dict get $strobe_polarity $net]
        if {[string match INV* [[$inst getMaster] getName]]} {
          set polarity [expr {1 - $polarity}]
        }
        dict set strobe_polarity [$output getNet] $polarity
        lappend queue [$output getNet]
      }
    }
  }
}

# select pins of the pending_number multiplexers, behind any buffer on their D nets
set select_pins {}
for {set bit 0} {$bit < 22} {incr bit} {
  set driver [net_driver [[[register "u_downlink.u_cp_builder.pending_number\[$bit\]"] findITerm D] getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    error "eco: pending_number\[$bit\] has no logic driver"
  }
  set found {0 0}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $strobe_polarity [$iterm getNet]]} {
      set polarity [dict get $strobe_polarity [$iterm getNet]]
      lappend select_pins $iterm $polarity
      lset found $polarity [expr {[lindex $found $polarity] + 1}]
    }
  }
  if {[lindex $found 0] == 0 || [lindex $found 1] == 0} {
    error "eco: pending_number\[$bit\] multiplexer [[$driver getInst] getName] takes the strobe as $found (load, hold)"
  }
}

# clock leaves with their arrival at both corners, before any edit
# the port budgets count from the register nearest the mean clock arrival, so the new flops go on leaves near
# that mean, and the lane's mean and its views' budgets stay as they were
set ::parasitics {estimate_parasitics -placement}
load_constraints func
set leaf_members {}
foreach inst [scan_flops] {
  dict lappend leaf_members [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaf_arrival {}
set mean_slow 0.0
set mean_fast 0.0
set register_count 0
dict for {leaf members} $leaf_members {
  set pin "[[lindex $members 0] getName]/CLK"
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  dict set leaf_arrival $leaf [list $slow $fast]
  set mean_slow [expr {$mean_slow + $slow * [llength $members]}]
  set mean_fast [expr {$mean_fast + $fast * [llength $members]}]
  incr register_count [llength $members]
}
set mean_slow [expr {$mean_slow / $register_count}]
set mean_fast [expr {$mean_fast / $register_count}]

# incremental routing from here on
global_route -start_incremental

# fill out of the way while the new cells are placed
# each fill cell that no new cell covers goes back later in its own place under its own name
set fill_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# new cells and nets
# synthesis numbers both cells and nets, so each gets a prefix of its own kind
proc new_net {name} {
  global block prefix
  set name $prefix[string map {[ _ ] {}} [string trim $name _]]
  if {[regexp {^[0-9]+$} [string range $name [string length $prefix] end]]} {
    set name ${prefix}net[string range $name [string length $prefix] end]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set new_cells {}
set new_names {}
set counter_flops {}
set cells_by_kind {}
foreach cell $delta_cells {
  lassign $cell master name pins
  dict incr cells_by_kind $master
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    if {![regexp {value\[([0-9]+)\]} $name -> bit]} {
      error "eco: delta register $name is not a bit of the counter"
    }
    set inst_name [dict get $counter_names $bit]
    set master SDFHx${drive}_ASAP7_75t_$vt
  } else {
    set inst_name ${prefix}cell[string trim $name _]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name ($master) could not be made"
  }
  if {[string match SDFH* $master]} {
    lappend counter_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $boundary $net_name]} {
      set net [dict get $boundary $net_name]
    } else {
      set net [new_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  dict set new_names $inst_name 1
}

# outputs of the change
set touched_nets {}
foreach flop $read_flops {
  regexp {\[([0-9]+)\\?\]} [$flop getName] -> bit
  set d_pin [$flop findITerm D]
  dict set touched_nets [[$d_pin getNet] getName] 1
  $d_pin disconnect
  $d_pin connect [new_net "rdata_d\[$bit\]"]
}
set taken [new_net strobe_taken]
set taken_n [new_net strobe_taken_n]
foreach {iterm polarity} $select_pins {
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [expr {$polarity ? $taken_n : $taken}]
}
foreach net [dict values $boundary] {
  dict set touched_nets [$net getName] 1
}

# starting places
# each new cell goes to the mean place of the other pins on its nets, a few rounds over; nets with many pins,
# such as test_mode or the strobe's own, pull no cell
set anchor_x 0.0
set anchor_y 0.0
foreach inst $read_flops {
  lassign [centre $inst] x y
  set anchor_x [expr {$anchor_x + $x / [llength $read_flops]}]
  set anchor_y [expr {$anchor_y + $y / [llength $read_flops]}]
}
foreach inst $new_cells {
  $inst setLocation [expr {int($anchor_x)}] [expr {int($anchor_y)}]
  $inst setPlacementStatus PLACED
}

set pull_limit 24
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pull_limit} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set master [$inst getMaster]
      $inst setLocation [expr {int($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {int($sum_y / $count - [$master getHeight] / 2)}]
    }
  }
}

# strobe taps
# each strobe input of the change takes the net of strobe_q's tree with its polarity that ends nearest the cells
# that read it; a net whose loads all went to the new selects comes first, so that its buffer keeps a load
proc tap_strobe {port want} {
  global strobe_polarity touched_nets
  set port_net [new_net $port]
  set sum_x 0.0
  set sum_y 0.0
  set readers [lmap iterm [$port_net getITerms] { $iterm getInst }]
  foreach inst $readers {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set readers_centre [list [expr {$sum_x / [llength $readers]}] [expr {$sum_y / [llength $readers]}]]
  set tap NULL
  set best_distance 1e12
  dict for {net polarity} $strobe_polarity {
    if {$polarity != $want} {
      continue
    }
    set gap [distance [centre [[net_driver $net] getInst]] $readers_centre]
    if {[llength [$net getITerms]] == 1} {
      set gap [expr {$gap - 1e9}]
    }
    if {$gap < $best_distance} {
      set best_distance $gap
      set tap $net
    }
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tap
  }
  odb::dbNet_destroy $port_net
  dict set touched_nets [$tap getName] 1
  return $tap
}

set strobe_taps [list [tap_strobe strobe 0] [tap_strobe strobe_qn 1]]

# no strobe buffer may be left without a load
dict for {net polarity} $strobe_polarity {
  if {[llength [$net getITerms]] < 2} {
    error "eco: [$net getName] of the strobe's tree is left without a load"
  }
}

# legal places for the new cells alone
# every other cell is locked, so that legalisation can only use the sites that fill held
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# no existing cell may have moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      error "eco: legalisation moved $name"
    }
  }
}

# clock and scan enable of each new flop from the nearest scan flop of the lane on an ungated leaf
# the counter runs every cycle, and a leaf takes at most a few new sinks so that its arrival barely moves
proc gated_leaf {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "eco: clock driver [$inst getName] has no clock input"
    }
    set net [$input getNet]
  }
  return 0
}

set leaf_extra 4
set lane_flops {}
set leaf_gated {}
foreach inst [scan_flops] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_gated [$leaf getName]]} {
    dict set leaf_gated [$leaf getName] [gated_leaf $leaf]
  }
  if {![dict get $leaf_gated [$leaf getName]]} {
    lappend lane_flops [list $inst [centre $inst]]
  }
}

# among the ungated leaves that end within leaf_reach of the nearest one, the leaf nearest the mean arrival
set leaf_reach [expr {15 * $dbu}]
set leaf_added {}
foreach flop $counter_flops {
  set point [centre $flop]
  set nearest 1e12
  foreach entry $lane_flops {
    set nearest [expr {min($nearest, [distance [lindex $entry 1] $point])}]
  }
  set best {}
  set best_cost 1e12
  foreach entry $lane_flops {
    lassign $entry inst place
    if {[distance $place $point] > $nearest + $leaf_reach} {
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_extra} {
      continue
    }
    lassign [dict get $leaf_arrival $leaf] slow fast
    set cost [expr {abs($slow - $mean_slow) + abs($fast - $mean_fast) + [distance $place $point] / double($dbu) * 1e-3}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  dict incr leaf_added [[[$best findITerm CLK] getNet] getName]
}

# scan chains as stitched, each from its scan_in port through buffers, hold cells and the inverter pairs of repair
proc link_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "eco: scan net [$net getName] has neither a driver nor one port"
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![passes_signal $inst]} {
      error "eco: scan net [$net getName] comes from [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc read_chains {} {
  global chain_count
  set next {}
  set heads {}
  foreach inst [scan_flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    set source [link_source [[$inst findITerm SI] getNet]]
    if {[string match scan_in* $source]} {
      regexp {\[([0-9]+)\]} $source -> k
      dict set heads $k $inst
    } else {
      dict set next $source $inst
    }
  }
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [list [dict get $heads $k]]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# new flops into the chains, four to each so that the chains stay equal, each group at the chain's link whose
# two ends lie nearest
set groups_per_chain 1
# the four go between a flop and its scan input's net, so a hold cell ahead of that flop stays ahead of the first
set ordered {}
foreach flop $counter_flops {
  lappend ordered [list $flop {*}[centre $flop]]
}
set ordered [lsort -real -index 2 [lsort -real -index 1 $ordered]]
set chains [read_chains]
set chain_used {}
set insertions {}
set group_size [expr {[llength $counter_flops] / $chain_count}]
for {set group 0} {$group < $chain_count} {incr group} {
  set members [lmap entry [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] { lindex $entry 0 }]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set best_distance 1e12
  for {set k 0} {$k < $chain_count} {incr k} {
    if {[dict exists $chain_used $k] && [dict get $chain_used $k] >= $groups_per_chain} {
      continue
    }
    set chain [lindex $chains $k]
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set inst [lindex $chain $index]
      set gap [expr {[distance [centre $inst] $group_centre] + [distance [centre [lindex $chain [expr {$index - 1}]]] $group_centre]}]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best [list $k $inst]
      }
    }
  }
  lassign $best k after
  dict incr chain_used $k

  # nearest first from the flop that the four go ahead of
  set walk {}
  set point [centre $after]
  while {[llength $members]} {
    set nearest_index 0
    set nearest_distance 1e12
    for {set index 0} {$index < [llength $members]} {incr index} {
      set gap [distance [centre [lindex $members $index]] $point]
      if {$gap < $nearest_distance} {
        set nearest_distance $gap
        set nearest_index $index
      }
    }
    set flop [lindex $members $nearest_index]
    set walk [linsert $walk 0 $flop]
    set point [centre $flop]
    set members [lreplace $members $nearest_index $nearest_index]
  }

  set scan_input [$after findITerm SI]
  set previous [$scan_input getNet]
  dict set touched_nets [$previous getName] 1
  foreach flop $walk {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_input disconnect
  $scan_input connect $previous
  lappend insertions [list $k [$after getName] [lmap flop $walk { $flop getName }]]
}
global_connect

# wires of the nets whose pins changed go, and the incremental route lays them again
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

# repair of the new and touched nets alone
# every other net and cell is held, and hold is repaired at its misses only, in both modes
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![string match $prefix* [$net getName]] && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair [llength [$block getInsts]]
global_route -start_incremental
set ::parasitics {estimate_parasitics -global_routing}
load_constraints func
report_stage_timing eco1_placed
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold_misses 5
load_constraints shift
repair_hold_misses 5
load_constraints func
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [[$inst getMaster] getName]} {
    error "eco: repair changed $name from [lindex [dict get $start_places $name] 0] to [[$inst getMaster] getName]"
  }
}

# repair buffers into free sites, the rest locked again
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repair_cells $inst
    dict set new_names [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ni {FIXED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
global_connect
global_route -end_incremental

# detailed route of what changed
set route_time_limit 3600
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  save_stage eco1_failed
  error "eco: $violations routing violations left, see eco1_route_drc.rpt"
}

# fill back, except where a new cell stands
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    lappend new_boxes [inst_box $inst]
  }
}
set removed_fill {}
foreach entry $fill_cells {
  lassign $entry name master x y orient
  set fill_master [$db findMaster $master]
  set box [list $x $y [expr {$x + [$fill_master getWidth]}] [expr {$y + [$fill_master getHeight]}]]
  set covered 0
  foreach other $new_boxes {
    if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
        [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed_fill [list $name $master $x $y]
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the gaps that new cells left, each threshold voltage with its own fill
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ${prefix}fill_ $fillers
global_connect
check_placement -verbose -report_file $report_dir/eco1_placement.rpt

# placement against the start
set moved {}
set missing {}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [dict get $start_places $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells moved, first [lindex $moved 0]"
}
set removed_names [lmap entry $removed_fill { lindex $entry 0 }]
if {[lsort $missing] ne [lsort $removed_names]} {
  error "eco: [llength $missing] start cells are gone, not the [llength $removed_fill] fill cells that new cells cover"
}
# the clock root and the SRAM clock source carry the lane's worst IR drop, so no new cell may stand near them
set root_keepout [expr {20 * $dbu}]
set nearest_root 1e12
set nearest_name {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  lassign [centre [$iterm getInst]] root_x root_y
  foreach name [dict keys $new_names] {
    lassign [centre [$block findInst $name]] x y
    set gap [expr {hypot($x - $root_x, $y - $root_y)}]
    if {$gap < $nearest_root} {
      set nearest_root $gap
      set nearest_name $name
    }
  }
}
if {$nearest_root < $root_keepout} {
  error [format "eco: %s stands %.1f um from the clock root" $nearest_name [expr {$nearest_root / $dbu}]]
}
save_stage eco

# reports
set stream [open $report_dir/eco1_cells.txt w]
puts $stream "delta cells [llength $delta_cells]"
dict for {master count} $cells_by_kind {
  puts $stream [format "  %-26s %4d" $master $count]
}
set repair_kinds {}
foreach inst $repair_cells {
  dict incr repair_kinds [[$inst getMaster] getName]
}
puts $stream "repair cells [llength $repair_cells]"
dict for {master count} $repair_kinds {
  puts $stream [format "  %-26s %4d" $master $count]
}
puts $stream "cells added [expr {[llength $delta_cells] + [llength $repair_cells]}]"
puts $stream "cells moved [llength $moved]"
puts $stream "select pins rewired [expr {[llength $select_pins] / 2}]"
puts $stream "strobe taps [lmap net $strobe_taps { $net getName }]"
puts $stream [format "mean clock arrival before the change %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
dict for {leaf count} $leaf_added {
  lassign [dict get $leaf_arrival $leaf] slow fast
  puts $stream [format "clock leaf %s takes %d new flops, arrival %.1f ps at SS, %.1f ps at FF" $leaf $count $slow $fast]
}
puts $stream "nets with wires removed and routed again $rerouted"
puts $stream "fill removed [llength $removed_fill]"
puts $stream [format "nearest new cell to the clock root %.1f um" [expr {$nearest_root / $dbu}]]
close $stream

set stream [open $report_dir/eco1_new_cells.txt w]
foreach name [lsort [dict keys $new_names]] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $stream [format "%-44s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $stream

set stream [open $report_dir/eco1_fill_removed.txt w]
foreach entry $removed_fill {
  lassign $entry name master x y
  puts $stream [format "%-24s %-24s %8.3f %8.3f a new cell stands here" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream

set stream [open $report_dir/scan_chains.txt w]
set k 0
foreach chain [read_chains] {
  puts $stream "chain $k length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr k
}
close $stream
set stream [open $report_dir/eco1_scan.txt w]
foreach entry $insertions {
  lassign $entry k after walk
  puts $stream "chain $k: [join $walk { }] ahead of $after"
}
close $stream

set ::parasitics [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
report_stage_timing eco1
