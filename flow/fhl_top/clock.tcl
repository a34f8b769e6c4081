proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc lane_instances {} {
  global lane_master
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
}

proc output_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm Y] getNet]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc bterm_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# a buffer centred on a point, fed from a net, driving a clock net named after it
# a net that bore its driver's own name would read in a parasitics file as that instance's pins
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {[to_dbu $x] - [$cell getWidth] / 2}] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# x of a tree node, midway between the nodes of its two halves
proc node_x {leaves} {
  if {[llength $leaves] == 1} {
    return [lindex $leaves 0 0]
  }
  set half [expr {[llength $leaves] / 2}]
  return [expr {([node_x [lrange $leaves 0 $half-1]] + [node_x [lrange $leaves $half end]]) / 2.0}]
}

# balanced binary tree from a net at x to the leaves, each {x index}, with a repeater wherever a branch runs
# longer than the segment; returns the leaf nets by index
proc build_trunk {net x leaves depth} {
  global trunk_cell trunk_segment trunk_y trunk_rise leaf_y
  if {[llength $leaves] == 1} {
    return [dict create [lindex $leaves 0 1] $net]
  }
  set half [expr {[llength $leaves] / 2}]
  set taps {}
  foreach part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
    set child_x [node_x $part]
    if {[llength $part] == 1} {
      set name clock_lane[lindex $part 0 1]
      set child_y $leaf_y
    } else {
      set name clock_trunk[lindex $part 0 1]_[lindex $part end 1]
      set child_y [expr {$trunk_y + $depth * $trunk_rise}]
    }
    set steps [expr {max(1, int(ceil(abs($child_x - $x) / $trunk_segment - 1e-6)))}]
    set input $net
    for {set i 1} {$i < $steps} {incr i} {
      set repeater_x [expr {$x + ($child_x - $x) * $i / $steps}]
      set input [add_clock_buffer ${name}_repeater$i $trunk_cell $repeater_x \
        [expr {$trunk_y + $depth * $trunk_rise}] $input]
    }
    set child [add_clock_buffer $name $trunk_cell $child_x $child_y $input]
    set taps [dict merge $taps [build_trunk $child $child_x $part [expr {$depth + 1}]]]
  }
  return $taps
}

# delay buffers between a source net and a branch root, replacing any that are there
proc set_delay_chain {root_name source cells} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  $root setDoNotTouch 0
  set input [$root findITerm A]
  set old [$input getNet]
  $input disconnect
  while {$old ne $source} {
    set driver [[net_driver $old] getInst]
    set next [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    $old setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  lassign [$root getLocation] x y
  set net $source
  set i 0
  foreach cell $cells {
    incr i
    set net [add_clock_buffer ${root_name}_delay$i $cell [microns [expr {$x - $i * 1500}]] [microns $y] $net]
  }
  $input connect $net
}

# the net that feeds a branch root's delay chain
proc chain_source {root_name} {
  set net [[[[ord::get_db_block] findInst $root_name] findITerm A] getNet]
  while {[string match ${root_name}_delay* [[[net_driver $net] getInst] getName]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

# the lane's own clock insertion at a corner: the mean clock arrival at its registers, which the session of its view
# measured from a sharp edge at the pin, moved by as much as the view's clock paths move at the slew given
proc lane_insertion {scene slew} {
  global lane_views lane_master
  set corner [dict get {slow ss fast ff} $scene]
  set stream [open $lane_views/${lane_master}_$corner.lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("core_clk")} $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set pin [string range $text $start $end]
  set shift 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $pin -> template values]} {
      error "no ${kind}_clock_tree_path on core_clk in the $corner view of $lane_master"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"} $text -> index]} {
      error "no table template $template in the $corner view of $lane_master"
    }
    set index [split $index ,]
    set values [split $values ,]
    set shift [expr {$shift + ([interpolate $index $values $slew] - [interpolate $index $values 0.0]) / 2}]
  }
  set stream [open $lane_views/${lane_master}_${corner}_clock.txt]
  set mean [string trim [read $stream]]
  close $stream
  if {![string is double -strict $mean]} {
    error "no mean clock arrival in the $corner clock file of $lane_master"
  }
  return [expr {$mean + $shift}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc rise_slew {pin_name scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 [get_pins $pin_name] }
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> least greatest]} {
    error "no rising slew at $pin_name: $text"
  }
  return $greatest
}

# registers below a net of the tree, through buffers
proc registers_below {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend names {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend names [iterm_name $iterm]
    }
  }
  return $names
}

proc arrival_spread {pin_names scene} {
  set times [lmap name $pin_names { clock_arrival $name $scene }]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# how far a chain ahead of a branch root moves the root's output from its aims, the worse of the two corners
proc chain_miss {root_name source chain base aims} {
  set_delay_chain $root_name $source $chain
  {*}$::parasitics
  set miss 0.0
  foreach scene {slow fast} {
    set shift [expr {[clock_arrival $root_name/Y $scene] - [dict get $base $scene]}]
    set miss [expr {max($miss, abs([dict get $aims $scene] - $shift))}]
  }
  return $miss
}

# a delay chain ahead of a branch root, chosen by trial so that the root's output moves by the aim at both corners;
# the chain moves every register below the root alike, so only that output is timed. A short trial chain of the
# first cell gives the delay of a stage, and chains around the count that it suggests are tried in each cell. The
# cells' delays scale apart between the corners, so the best of these then gets one or two of its cells swapped for
# another size, which brings both corners nearer their aims.
proc trim_branch {root_name source aims cells} {
  set_delay_chain $root_name $source {}
  {*}$::parasitics
  set base {}
  foreach scene {slow fast} {
    dict set base $scene [clock_arrival $root_name/Y $scene]
  }
  set trial 4
  set_delay_chain $root_name $source [lrepeat $trial [lindex $cells 0]]
  {*}$::parasitics
  set stage [expr {([clock_arrival $root_name/Y slow] - [dict get $base slow]) / $trial}]
  set guess [expr {max(0, round([dict get $aims slow] / $stage))}]

  set best {}
  for {set count [expr {max(0, $guess - 2)}]} {$count <= $guess + 2} {incr count} {
    foreach cell $cells {
      set chain [lrepeat $count $cell]
      set miss [chain_miss $root_name $source $chain $base $aims]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $chain]
      }
      if {$count == 0} {
        break
      }
    }
  }

  set uniform [lindex $best 1]
  if {[llength $uniform]} {
    set cell [lindex $uniform 0]
    for {set count [expr {max(1, [llength $uniform] - 1)}]} {$count <= [llength $uniform] + 1} {incr count} {
      foreach other $cells {
        if {$other eq $cell} {
          continue
        }
        for {set swapped 1} {$swapped <= min(2, $count)} {incr swapped} {
          set chain [concat [lrepeat [expr {$count - $swapped}] $cell] [lrepeat $swapped $other]]
          set miss [chain_miss $root_name $source $chain $base $aims]
          if {$miss < [lindex $best 0]} {
            set best [list $miss $chain]
          }
        }
      }
    }
  }
  set_delay_chain $root_name $source [lindex $best 1]
  return $best
}

# strip branch offsets from the lanes' registers, in ps
# a root's output net is named after the root with _out, so no kind may end in _out: a net that bore another
# cell's name read in sign-off's parasitics as that cell's pins and lost its wire
# the IQ stations' registers face the IQ ports, whose hold budgets count from the register nearest the mean. The
# input stations are clocked early, so that the IQ inputs need less delay from hold cells, and the output stations
# late, so that flat timing, which counts the output budgets from a lane register, still meets hold at the IQ
# outputs. The two offsets cancel in the mean, which keeps the top's reference register level with the lanes'
# registers, and every branch stays well inside the port registers' window of 50 ps around the mean.
set ::strip_branch_kinds [dict create {} 0 _iqin -15 _iqout 15]

# the strip branch roots below a lane's tap that exist, with their offsets from the lane's registers
proc strip_roots {n} {
  global strip_branch_kinds
  set block [ord::get_db_block]
  set roots {}
  dict for {kind offset} $strip_branch_kinds {
    if {[$block findInst clock_strip$n$kind] ne "NULL"} {
      dict set roots clock_strip$n$kind $offset
    }
  }
  return $roots
}

# a lane's registers see its clock pin's edge after the lane's own insertion, so each strip branch is delayed by a
# chain ahead of its root until its registers' mean meets them, plus the branch's offset, at both corners. The
# ctrl_clk tree then gets a chain that brings its registers to the core registers' mean: in shift mode both pins
# carry the scan clock, and the hub's crossings are timed between the two trees.
proc balance_branches {stream} {
  set block [ord::get_db_block]
  set lanes [lane_instances]
  set chain_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  set ctrl_source [chain_source clock_ctrl]
  set sources {}
  for {set n 0} {$n < 8} {incr n} {
    dict set sources $n [output_net clock_lane$n]
    foreach root [dict keys [strip_roots $n]] {
      set_delay_chain $root [dict get $sources $n] {}
    }
  }
  set_delay_chain clock_ctrl $ctrl_source {}
  {*}$::parasitics

  set core_registers {}
  for {set n 0} {$n < 8} {incr n} {
    set pin [[lindex $lanes $n] getName]/core_clk
    set lane_registers {}
    foreach scene {slow fast} {
      dict set lane_registers $scene [expr {[clock_arrival $pin $scene] + [lane_insertion $scene [rise_slew $pin $scene]]}]
    }
    dict for {root offset} [strip_roots $n] {
      set registers [registers_below [output_net $root]]
      lappend core_registers {*}$registers
      set aims {}
      foreach scene {slow fast} {
        dict set aims $scene [expr {[dict get $lane_registers $scene] + $offset - \
          [lindex [arrival_spread $registers $scene] 0]}]
      }
      lassign [trim_branch $root [dict get $sources $n] $aims $chain_cells] miss chain
      puts $stream [format "%s aim %.1f / %.1f ps, chain of %d: %s, miss %.1f ps" [string range $root 6 end] \
        [dict get $aims slow] [dict get $aims fast] [llength $chain] [chain_summary $chain] $miss]
    }
  }

  set ctrl_registers [registers_below [output_net clock_ctrl]]
  set aims {}
  foreach scene {slow fast} {
    dict set aims $scene [expr {[lindex [arrival_spread $core_registers $scene] 0] - \
      [lindex [arrival_spread $ctrl_registers $scene] 0]}]
  }
  lassign [trim_branch clock_ctrl $ctrl_source $aims $chain_cells] miss chain
  puts $stream [format "ctrl aim %.1f / %.1f ps, chain of %d: %s, miss %.1f ps" [dict get $aims slow] \
    [dict get $aims fast] [llength $chain] [chain_summary $chain] $miss]
}

# hold delay at input ports
# an IQ input reaches up to 200 registers through its fan-out, and repair puts a hold cell in front of each group of
# them, where one chain of delay cells at the port serves them all. Each round adds a cell at every port still short
# of the hold margin whose setup slack covers the cell's delay at SS.
proc delay_input_ports {ports hold_margin setup_margin} {
  set cell HB4xp67_ASAP7_75t_L
  set slow_delay 80.0
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    {*}$::parasitics
    set short {}
    foreach port $ports {
      set hold [get_property $port slack_min]
      set setup [get_property $port slack_max]
      if {$hold < $hold_margin && $setup - $slow_delay > $setup_margin} {
        lappend short $port
      }
    }
    if {![llength $short]} {
      break
    }
    unset_dont_use [get_lib_cells */$cell]
    foreach port $short {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -buffer_name hold_port -net_name hold_port_net
      incr added
    }
    set_dont_use $::dont_use_cells
  }
  detailed_placement
  puts "hold: $added delay cells at [llength $ports] input ports"
}

# a chain's cells, counted by kind
proc chain_summary {chain} {
  set counts {}
  foreach cell $chain {
    dict incr counts [lindex [split $cell _] 0]
  }
  set words {}
  dict for {cell count} $counts {
    lappend words "$count $cell"
  }
  return [join $words {, }]
}

# a net and the nets behind the buffers and hold cells that it drives
proc buffered_nets {net} {
  set nets [list $net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      lappend nets {*}[buffered_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $nets
}

# hold repair with the kit's hold buffers alone
# with ordinary buffers free, repair strings BUFx2 cells of 14 ps at FF where one HB4xp67 gives 38 ps. The MAC and
# capture inputs run straight into the lanes, where the budget rows keep the least setup margin, and the IQ outputs'
# ready fans out to a whole station through its select, with the least setup on the top, so their nets are held out
# of the first pass and get the smaller hold buffers in a second. The nets into the output stations' data registers
# are held in both, so that the hold delay of the lanes' IQ outputs goes ahead of the station's select, off the path
# of the port's ready. The repeaters in place are held too: repair turned some into hold cells, and one of those on
# a long net read 344 ps of slew in sign-off. Port buffers may still become hold cells, on their short nets.
# the single-load nets from an input port to its first net that fans out
# iq_out_ready reaches its output station's registers through a chain of fan-out buffers, so registers near the
# head of the chain need hold delay and those at its tail need none. A delay cell on the shared part would delay
# every register and took 153 ps of setup at SS, so these nets are kept from every repair after the clock tree.
proc port_trunk_nets {port} {
  set nets {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    lappend nets $net
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $outputs]
    if {$net eq ""} {
      break
    }
  }
  return $nets
}

proc repair_hold_with_delay_cells {margin args} {
  set buffers [get_lib_cells */BUF*]
  set large [get_lib_cells */HB4xp67_ASAP7_75t_L]
  set small [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
  set tight_inputs {}
  foreach port [get_ports -filter "direction == input" {mac_* cap_*}] {
    lappend tight_inputs {*}[buffered_nets [get_nets -of_objects $port]]
  }
  set station_nets [get_nets -of_objects [get_pins u_iq_out_station*.out_data*/D]]
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_buffer $inst] && ![$inst isDoNotTouch] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  set_dont_use $buffers
  set_dont_touch $station_nets
  set_dont_touch $tight_inputs
  unset_dont_use $large
  repair_hold_misses $margin {*}$args
  unset_dont_touch $tight_inputs
  set_dont_use $large
  unset_dont_use $small
  repair_hold_misses $margin {*}$args
  unset_dont_touch $station_nets
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  unset_dont_use $buffers
  set_dont_use $::dont_use_cells
}

# every buffer of the core and control trees
proc clock_tree_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk|lane|strip|ctrl)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set roots {}
  for {set n 0} {$n < 8} {incr n} {
    lappend roots {*}[dict keys [strip_roots $n]]
  }
  foreach root_name [concat $roots clock_ctrl] {
    lappend names {*}[clock_buffers_below [output_net $root_name]]
  }
  return [lsort -unique $names]
}

# buffers of the tree below a net
proc clock_buffers_below {net} {
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend names [$inst getName] {*}[clock_buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $names
}

# the lane clock pins and the registers of each branch at both corners, as midway arrivals, with the lanes'
# registers placed at the pin plus the insertion of the lane's timing view; a branch's miss counts from its aim
proc report_clock_balance {stream} {
  set block [ord::get_db_block]
  set lanes [lane_instances]
  puts $stream [format "%-12s %-6s %8s %6s %9s %9s %7s %9s %9s %9s %7s %6s" \
    branch corner "lane pin" slew insertion "lane regs" offset "mean" "least" "greatest" "miss" count]
  foreach scene {slow fast} {
    set all {}
    set lane_times {}
    set n 0
    foreach lane $lanes {
      set pin [$lane getName]/core_clk
      set arrival [clock_arrival $pin $scene]
      set slew [rise_slew $pin $scene]
      set insertion [lane_insertion $scene $slew]
      set internal [expr {$arrival + $insertion}]
      lappend lane_times $internal
      dict for {root offset} [strip_roots $n] {
        set registers [registers_below [output_net $root]]
        lappend all {*}$registers
        lassign [arrival_spread $registers $scene] mean least greatest
        puts $stream [format "%-12s %-6s %8.1f %6.1f %9.1f %9.1f %+7.1f %9.1f %9.1f %9.1f %+7.1f %6d" \
          [string range $root 6 end] $scene $arrival $slew $insertion $internal $offset $mean $least $greatest \
          [expr {$mean - $internal - $offset}] [llength $registers]]
      }
      incr n
    }
    lassign [arrival_spread $all $scene] core_mean core_least core_greatest
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
    set registers [registers_below [output_net clock_ctrl]]
    lassign [arrival_spread $registers $scene] mean least greatest
    puts $stream [format "%-12s %-6s %8s %6s %9s %9s %7s %9.1f %9.1f %9.1f %+7.1f %6d" \
      ctrl $scene - - - - - $mean $least $greatest [expr {$mean - $core_mean}] [llength $registers]]
    puts $stream [format "%-6s strip registers %.1f to %.1f ps (skew %.1f), mean %.1f; lane registers %.1f to %.1f,\
      mean %.1f" $scene $core_least $core_greatest [expr {$core_greatest - $core_least}] $core_mean \
      [tcl::mathfunc::min {*}$lane_times] \
      [tcl::mathfunc::max {*}$lane_times] $lane_mean]
  }
}
