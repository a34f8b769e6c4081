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

# misses on extracted parasitics, each mode at SS and FF
# hold under the lane's margin of 5 ps counts as a miss, since the extraction of the routed top reads some port paths
# up to 7 ps lower than global routes did. Setup under 15 ps counts too, since flat timing of the array read a top
# output path 8.7 ps lower than this extraction did.
set ::parasitics [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
set setup_margin 15
set misses {}
set repair_modes {}
foreach mode {func shift} {
  load_constraints $mode
  set figures [dict create \
    "setup SS" [worst_slack -max -scene slow] "hold SS" [worst_slack -min -scene slow] \
    "hold FF" [worst_slack -min -scene fast] "slew" [sta::max_slew_violation_count] \
    "capacitance" [sta::max_capacitance_violation_count] "fanout" [sta::max_fanout_violation_count]]
  dict for {name value} $figures {
    set limit [dict get [list "setup SS" $setup_margin "hold SS" 5 "hold FF" 5 slew 0 capacitance 0 fanout 0] $name]
    if {($name in {slew capacitance fanout} && $value > $limit) || ($name ni {slew capacitance fanout} && $value < $limit)} {
      lappend misses "$mode $name $value"
      if {$mode ni $repair_modes} {
        lappend repair_modes $mode
      }
    }
  }
}
set stream [open $report_dir/eco_misses.txt w]
puts $stream "misses [llength $misses]"
foreach miss $misses {
  puts $stream "  $miss"
}
close $stream

# repair on extracted parasitics, in each mode that misses, with the lane's margin
# hold while shifting is repaired after the tree. Repaired here with a 12 ps margin, its cells landed on enable paths
# that mission mode shares and cost those paths 74 ps of setup, and took 7,600 hold cells for 333 endpoints, so only
# the ends under the margin are repaired, where the repair's own padding took 3,628 cells for one end. The margin is
# aimed on the repair's own extraction, which read the IQ inputs' worst end 2 ps higher than the exact one, and
# sign-off read the top's hold 1.4 ps lower than the exact extraction here did in release 1.0. After routing, the ctrl_clk tree has come 8 to 18 ps later against the strip than its
# balance on global routes gave, and the hub's crossings lose that in shift mode, where both clock pins carry the
# scan clock.
set hold_margin 11
set route_time_limit 3600
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_dont_touch [clock_tree_instances]

# repeaters keep their cells, since repair turned some into hold cells, and one of those on a long net read 344 ps of
# slew in sign-off where this extraction read it under the limit
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_buffer $inst] && ![$inst isDoNotTouch] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# the ready inputs' fan-out to the output stations stays as routed
# hold and setup of those paths share a window of about 18 ps at 0.833 ns, and this repair's hold margin took 25 ps
# of their setup on top-r18's first ECO (+11.3 ps after routing, -13.8 ps after the repair)
proc ready_fanout {} {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match iq_out_ready* [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [dict keys $seen] [dict values $cells]]
}
lassign [ready_fanout] ready_names ready_cells
set ready_nets [get_nets $ready_names]
set_dont_touch $ready_nets
set ready_kept {}
foreach inst $ready_cells {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ready_kept $inst
  }
}
puts "eco: [llength $ready_nets] nets and [llength $ready_cells] cells of the ready inputs' fan-out kept as routed"

foreach mode $repair_modes {
  unset_dont_use $hold_cells
  set ::parasitics {estimate_parasitics -global_routing}
  load_constraints $mode
  repair_routed $rules_file $route_time_limit $hold_margin 1 $setup_margin
  set_dont_use $hold_cells
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
unset_dont_touch $ready_nets
foreach inst $ready_kept {
  $inst setDoNotTouch 0
}

# MAC and IQ inputs
# sign-off read hold at u_lane7's MAC inputs 8 ps lower than this extraction did (top-r15: -0.4 ps there, +7.6 ps
# here) and at u_lane7's IQ inputs 7 ps lower (top-r16), so each such input under 14 ps at FF here, in either mode,
# gets a hold cell at its port and is routed again
set ::parasitics [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
set mac_margin 14
set mac_short {}
foreach mode {func shift} {
  load_constraints $mode
  foreach port [get_ports -filter "direction == input" {mac_* iq_in_*}] {
    if {[get_property $port slack_min] < $mac_margin} {
      dict set mac_short [get_full_name $port] 1
    }
  }
}
if {[dict size $mac_short]} {
  set mac_cell [get_lib_cells */HB1xp67_ASAP7_75t_L]
  unset_dont_use $mac_cell
  global_route -start_incremental
  foreach name [dict keys $mac_short] {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name mac_hold -net_name mac_hold
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
  set_dont_use $mac_cell
}
puts "eco: [dict size $mac_short] MAC and IQ inputs under $mac_margin ps of hold at FF get a hold cell"

# register ends
# sign-off read the hub's crossing into reg_rdata in shift mode 6.7 ps lower than this extraction did, and the
# earliest registers of the ready inputs' output stations about 5 ps lower (top-r18), so each register data input
# under 14 ps at FF here, in either mode, gets a hold cell where its setup at SS leaves 40 ps for it
set end_margin 14
set end_room 40
set end_short {}
set block [ord::get_db_block]
foreach mode {func shift} {
  load_constraints $mode
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $end_margin] {
    set name [get_full_name [$path_end pin]]
    if {![regexp {^(.*)/D$} $name -> inst_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set end_short $name 1
    }
  }
}
load_constraints func
set end_pins {}
foreach name [dict keys $end_short] {
  if {[get_property [get_pins $name] slack_max] > $end_room} {
    lappend end_pins $name
  }
}
if {[llength $end_pins]} {
  set end_cell [get_lib_cells */HB1xp67_ASAP7_75t_L]
  unset_dont_use $end_cell
  global_route -start_incremental
  foreach name $end_pins {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $name] -buffer_name end_hold \
      -net_name end_hold
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
  set_dont_use $end_cell
}
puts "eco: [llength $end_pins] of [dict size $end_short] register ends under $end_margin ps of hold at FF get a hold cell"

# MAC port budgets
# the tree's hold cells on the MAC inputs and repair's BUFx2 at the MAC outputs took more than the top's share of
# a lane's MAC budget (top-r18: -5.1 ps at 0.833 ns from mac_tx_ready[4], +7.4 ps at 1.0 GHz to mac_tx_last[0]
# against the 10 ps asked), so a MAC port whose hold at FF here leaves 20 ps in both modes has its hold cell taken
# one size down, or its output buffer one size up. An input's hold cell is looked for past any hold cell that this
# stage put at its port.
set budget_margin 20
set budget_ports {}
foreach mode {func shift} {
  load_constraints $mode
  foreach port [get_ports mac_*] {
    set name [get_full_name $port]
    set slack [get_property $port slack_min]
    if {![dict exists $budget_ports $name] || $slack < [dict get $budget_ports $name]} {
      dict set budget_ports $name $slack
    }
  }
}
set smaller [dict create HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 BUFx2 BUFx3]
set swapped {}
foreach {name slack} $budget_ports {
  if {$slack < $budget_margin} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set input [expr {[[$block findBTerm $name] getIoType] eq "INPUT"}]
  # the cell after an input's port buffer, or the buffer driving an output
  set inst NULL
  if {$input} {
    # past a hold cell at the port
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match mac_hold* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^HB[234]xp67} [[[$load getInst] getMaster] getName]]} {
          set inst [$load getInst]
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUFx2_} [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$inst eq "NULL"} {
    continue
  }
  regexp {^([A-Za-z0-9]+)_(.*)$} [[$inst getMaster] getName] -> base suffix
  $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $base]_$suffix]
  lappend swapped $inst
}
if {[llength $swapped]} {
  global_route -start_incremental
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
}
puts "eco: [llength $swapped] MAC port cells resized where hold at FF leaves $budget_margin ps"
load_constraints func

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
