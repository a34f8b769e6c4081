source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
open_stage pdn
set report_dir $::env(REPORT_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] { lindex $entry 1 }]
set lane_bottom [[[lindex $lanes 0] getBBox] yMin]
set strip_bottom [[$block getCoreArea] yMin]
set strip_top $strip_bottom
foreach row [$block getRows] {
  set top [[$row getBBox] yMax]
  if {$top <= $lane_bottom && $top > $strip_top} {
    set strip_top $top
  }
}

# strip regions
# the IQ stations of lane n take the lower rows under that lane's IQ pins. The stations of the hub and timer chains
# that serve lane n, whether on the chain or on the lane's own branch, take the upper rows next to the lane's hub
# pins (its west end) and strobe pins (its east end), so that each lane's last station stands at its pins and the
# chains step one lane pitch a stage. The hub and the timer take the lower rows of the gap at the middle of the
# strip. The rest of the upper rows stay free for logic that joins two regions.
set station_rows 22
set row_height [expr {round(0.27 * $dbu)}]
set split [expr {$strip_top - $station_rows * $row_height}]
set station_width [expr {round(80.0 * $dbu)}]
set pin_margin [expr {round(4.0 * $dbu)}]
set core_west [[$block getCoreArea] xMin]
set core_east [[$block getCoreArea] xMax]

proc add_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no cell of $patterns"
  }
}

proc pin_span {lane pattern} {
  set low {}
  set high {}
  foreach iterm [$lane getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  return [list $low $high]
}

set iq_spans {}
for {set n 0} {$n < 8} {incr n} {
  set lane [lindex $lanes $n]
  lassign [pin_span $lane iq_*] low high
  lappend iq_spans $low $high
  add_region iq_lane$n [list [list $low $strip_bottom $high $split]] [list u_iq_in_station$n.* u_iq_out_station$n.*]

  if {$n < 4} {
    set chain west[expr {4 - $n}]
  } else {
    set chain east[expr {$n - 3}]
  }
  lassign [pin_span $lane hub_*] low high
  set west [expr {max($core_west, $low - $pin_margin)}]
  add_region hub_lane$n [list [list $west $split [expr {$west + $station_width}] $strip_top]] \
    [list u_hub_lane${n}_s* u_hub_$chain.*]
  lassign [pin_span $lane sym_*] low high
  set east [expr {min($core_east, $high + $pin_margin)}]
  add_region sym_lane$n [list [list [expr {$east - $station_width}] $split $east $strip_top]] \
    [list u_sym_lane${n}_s* u_sym_$chain.*]
}
add_region hub [list [list [lindex $iq_spans 7] $strip_bottom [lindex $iq_spans 8] $split]] {u_reg_hub.* u_sym_timer.*}

# station control registers
# each output station's in_ready drives its lane's iq_out_ready pin, and each station's valid or ready towards a top
# port drives that port, and little else in the station, so each stands at its pin through the timing-driven
# placement. Drawn by the station's data, lane 7's stood over 200 um from their pins.
set control_reach [expr {round(4.0 * $dbu)}]
proc port_span {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box xMax]]
}
for {set n 0} {$n < 8} {incr n} {
  set controls [list \
    u_iq_out_station$n.in_ready [pin_span [lindex $lanes $n] iq_out_ready] \
    u_iq_out_station$n.out_valid [port_span iq_out_valid\[$n\]] \
    u_iq_in_station$n.in_ready [port_span iq_in_ready\[$n\]]]
  foreach {prefix span} $controls {
    lassign $span low high
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend cells $inst
      }
    }
    if {[llength $cells] != 1} {
      error "[llength $cells] registers match $prefix"
    }
    set name [string map {u_iq_ {} . _} $prefix]_lane$n
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$low - $control_reach}] $strip_bottom [expr {$high + $control_reach}] $split
    set group [odb::dbGroup_create $region $name]
    set inst [lindex $cells 0]
    [$inst getGroup] removeInst $inst
    $group addInst $inst
  }
}

# the synthesized netlist names registers alone, so a gate joins the region of the cells that it meets when they
# all belong to one region, pass by pass along its logic cone; wide nets (clocks, resets, enables) are not followed
proc absorb_gates {passes widest} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set groups [$group getName] $group
          }
        }
      }
      if {[dict size $groups] == 1} {
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
      }
    }
    if {$joined == 0} {
      break
    }
  }
}
absorb_gates 6 16

set members {}
foreach group [$block getGroups] {
  dict set members [$group getName] [lmap inst [$group getInsts] { $inst getName }]
}

# first placement, for the scan order
set density 0.60
global_placement -density $density
stitch_strip_chains $report_dir/scan_chains.txt

# the IQ and hub regions have set the strip's order and are taken off now, because repair would put a new buffer
# into its driver's region and the legalizer would then pull it back there from the far end of a long net. The
# station regions stay through the timing-driven placement, since the chains' wires alone pull each lane's last
# station towards the middle of the strip and away from the lane's pins, and go before repair.
proc remove_regions {pattern} {
  foreach group [[ord::get_db_block] getGroups] {
    if {[string match $pattern [$group getName]]} {
      set region [$group getRegion]
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
  }
}
remove_regions iq_lane*
remove_regions hub

# timing-driven placement with the chains in
global_placement -timing_driven -density $density -skip_initial_place
remove_regions *_lane*

# core reset trunk
# the synchronized core reset runs from its driver along the middle of the strip to the west and to the east,
# through strong buffers one at each lane's rst_n pin, which drives that pin and the next stage, and repeaters
# where a stage would run longer than the segment. Repair leaves the trunk as built. Its cells are LVT, since with
# the lanes' synchronizers at their pins recovery keeps about 300 ps at SS, and SLVT cells left removal at FF 4.8 ps.
set reset_cell BUFx12f_ASAP7_75t_L
set reset_segment 120.0
set reset_y [expr {($strip_bottom + $split) / 2 / double($dbu)}]
# placement may already have buffered the net, so each lane pin is traced back through buffers to the source
proc reset_source {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the lanes' reset net [$net getName] has no driver"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}
lassign [reset_source [[[lindex $lanes 0] findITerm rst_n] getNet]] reset_net reset_driver
foreach lane $lanes {
  if {[lindex [reset_source [[$lane findITerm rst_n] getNet]] 0] ne $reset_net} {
    error "the lanes' rst_n pins come from more than one source"
  }
}

proc add_reset_buffer {name x y input} {
  global reset_cell
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $reset_cell]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron]) - [$cell getWidth] / 2}] \
    [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  return $net
}

proc add_reset_chain {side net x lane_pins} {
  global reset_segment reset_y
  foreach {lane pin_x} $lane_pins {
    set steps [expr {max(1, int(ceil(abs($pin_x - $x) / $reset_segment - 1e-6)))}]
    for {set i 1} {$i < $steps} {incr i} {
      set net [add_reset_buffer reset_${side}_[$lane getName]_repeater$i \
        [expr {$x + ($pin_x - $x) * $i / $steps}] $reset_y $net]
    }
    set net [add_reset_buffer reset_[$lane getName] $pin_x $reset_y $net]
    set pin [$lane findITerm rst_n]
    $pin disconnect
    $pin connect $net
    set x $pin_x
  }
}

lassign [$reset_driver getLocation] driver_x driver_y
set root_x [expr {$driver_x / double($dbu)}]
set root_net [add_reset_buffer reset_root $root_x $reset_y $reset_net]
set west {}
set east {}
foreach lane $lanes {
  set box [[$lane findITerm rst_n] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$pin_x < $root_x} {
    set west [linsert $west 0 $lane $pin_x]
  } else {
    lappend east $lane $pin_x
  }
}
add_reset_chain west $root_net $root_x $west
add_reset_chain east $root_net $root_x $east

# buffers that served the lane pins alone are left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match reset_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}
set reset_cells {}
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match reset_* [$inst getName]]} {
    lappend reset_cells [$inst getName]
    lappend reset_nets [[[$inst findITerm Y] getNet] getName]
  }
}
lappend reset_nets [$reset_net getName]
set_dont_touch $reset_cells
set_dont_touch $reset_nets
puts "place: core reset trunk of [llength $reset_cells] buffers"

estimate_parasitics -placement
buffer_ports

# station enables
# a station's 190 data registers load together, so one net, the enable, reaches a select pin of each register's
# input mux. Repair built such fan-outs as chains of buffers, where the registers at the tail of the chain came up to
# 360 ps after the lane pin and took 10 ps more than the lane's IQ output budget leaves the top. Each enable is
# rebuilt as a tree: the root drives one BUFx6f for every 24 registers, in order along the strip, placed among them.
proc enable_root {pins} {
  set roots {}
  foreach pin $pins {
    set net [$pin getNet]
    while {1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend roots [$net getName] $pin
  }
  set best {}
  dict for {root members} $roots {
    if {$best eq "" || [llength $members] > [llength [lindex $best 1]]} {
      set best [list $root $members]
    }
  }
  return $best
}

proc rebuild_enable {station group_size cell} {
  set block [ord::get_db_block]
  set select_pins {}
  foreach inst [$block getInsts] {
    if {![string match $station.out_data* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set mux {}
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    if {$mux eq ""} {
      error "$station: [$inst getName] has no driver"
    }
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend select_pins $iterm
      }
    }
  }
  lassign [enable_root $select_pins] root_name leaves
  if {[llength $leaves] < 100} {
    error "$station: no net reaches its data registers' muxes, the widest reaches [llength $leaves]"
  }
  set root [$block findNet $root_name]

  # the buffers between the root and the muxes go, and every mux hangs on the root
  set old {}
  foreach leaf $leaves {
    set net [$leaf getNet]
    while {$net ne $root} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      dict set old [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
    $leaf disconnect
    $leaf connect $root
  }
  # buffers left without a load go; those that serve other logic too stay
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $old] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }

  # one buffer for each run of registers along the strip
  set ordered [lsort -integer -index 0 [lmap leaf $leaves { list [lindex [[$leaf getInst] getLocation] 0] $leaf }]]
  set buffers {}
  for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
    set group [lmap entry [lrange $ordered $start [expr {$start + $group_size - 1}]] { lindex $entry 1 }]
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign [[$leaf getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set unit [$block getDbUnitsPerMicron]
    set names [lmap leaf $group { string cat [[$leaf getInst] getName] / [[$leaf getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
      -location [list [expr {$sum_x / $count / double($unit)}] [expr {$sum_y / $count / double($unit)}]] \
      -buffer_name ${station}_enable -net_name ${station}_enable]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }
    lappend buffers $name
  }
  set_dont_touch $buffers
  return [list $root_name [llength $leaves] [llength $buffers] $removed]
}

for {set n 0} {$n < 8} {incr n} {
  foreach station [list u_iq_in_station$n u_iq_out_station$n] {
    lassign [rebuild_enable $station 24 BUFx6f_ASAP7_75t_L] root leaves buffers removed
    puts "place: $station enable $root to $leaves muxes through $buffers buffers, $removed buffers taken out"
  }
}

# capture outputs
# the capture outputs at the east edge end the array's slowest path, so their port buffers take a strong cell that
# repair keeps; left to repair, a BUFx2 took 48 ps there. The MAC outputs keep repair's cells, since the same
# change there left flat hold at FF 3.9 ps at a lane's MAC output.
set output_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strong_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match cap_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^output[0-9]+$} [$inst getName]]} {
      $inst swapMaster $output_buffer
      lappend strong_outputs [$inst getName]
    }
  }
}
set_dont_touch $strong_outputs
puts "place: [llength $strong_outputs] capture output buffers are BUFx6f"

# scan_en and test_mode are held by case analysis in either mode, so port buffering and repair leave their nets alone
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer
repair_design

# the strip's long wires (chains between lane pitches, scan and reset nets to the end lanes) need repeaters sized
# for timing, which repair_design alone does not give them
repair_timing -setup
save_stage global_place

detailed_placement
check_placement
global_connect

# placement checks
set faults {}
foreach lane $lanes {
  if {![$lane isFixed]} {
    lappend faults "lane [$lane getName] is not fixed"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    if {[$box xMin] < [$lane_box xMax] && [$lane_box xMin] < [$box xMax] &&
        [$box yMin] < [$lane_box yMax] && [$lane_box yMin] < [$box yMax]} {
      lappend faults "row [$row getName] runs under [$lane getName]"
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.txt
set stream [open $report_dir/place_unconstrained.txt]
if {[regexp {(\d+) unconstrained endpoint} [read $stream] -> count]} {
  lappend faults "$count unconstrained endpoints"
}
close $stream
if {[llength $faults]} {
  error "placement: [llength $faults] faults: [lrange $faults 0 9]"
}

save_stage place

estimate_parasitics -placement
report_design_area > $report_dir/place_area.txt
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts lanes
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts registers
    }
  }
}
set stream [open $report_dir/place_area.txt a]
dict for {kind count} $counts {
  puts $stream "$kind $count"
}
close $stream
report_worst_slack -max > $report_dir/place_timing.txt
report_wns >> $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_worst_slack -min >> $report_dir/place_timing.txt
report_wns -min >> $report_dir/place_timing.txt
report_tns -min >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/place_electrical.txt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

# where each region's cells ended, as the span of their x; repair may have removed or rebuilt some of them
set stream [open $report_dir/place_regions.txt w]
puts $stream [format "%-16s %6s %9s %9s %9s" region cells west mean east]
dict for {name names} $members {
  set xs {}
  foreach inst_name $names {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      lappend xs [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  puts $stream [format "%-16s %6d %9.1f %9.1f %9.1f" $name [llength $xs] [tcl::mathfunc::min {*}$xs] $mean \
    [tcl::mathfunc::max {*}$xs]]
}
close $stream
