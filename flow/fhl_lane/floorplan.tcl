source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_verilog $build_dir/synth.v
link_design $design
apply_stage_settings

set block [ord::get_db_block]
proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# scan flops
source $::env(FLOW_DIR)/scan.tcl
replace_scan_flops

# macros by role
set table {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_grid_s([01])_b([0-3])[./]} $name -> set_index bank_index]} {
    set grid($set_index,$bank_index) $inst
  } elseif {[string match u_section_table* $name]} {
    set table $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[array size grid] != 8 || $table eq ""} {
  error "expected eight grid banks and the section table, found [array size grid] and [llength $table]"
}

set grid_width [um [[$grid(0,0) getMaster] getWidth]]
set table_width [um [[$table getMaster] getWidth]]

# macro row, west to east from the core edge
# the table faces its pins east into its own channel, and bank k of set 0 (MY) and of set 1 (R0) face theirs
# into the channel between them, even banks in the west half and odd banks in the east half
set channel 9.0
set column 30.0
set site_width 0.054
proc snap_up {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}
set row {}
lappend row [list $table MY 0.0]
set x [snap_up [expr {$table_width + $channel}]]
foreach half {{0 2} {1 3}} gap [list $column 0] {
  foreach bank $half {
    lappend row [list $grid(0,$bank) MY $x]
    set x [snap_up [expr {$x + $grid_width + $channel}]]
    lappend row [list $grid(1,$bank) R0 $x]
    set x [expr {$x + $grid_width}]
  }
  if {$gap > 0} {
    set column_west $x
  }
  set x [snap_up [expr {$x + $gap}]]
  if {$gap > 0} {
    set column_east $x
  }
}

# outline
# the core height is the one that the RTL freeze's netlist gave at 53% utilization of cells and macros, in whole
# rows, and stays fixed since, so that later RTL changes move the utilization and not the lane's abstract
set core_margin 1.08
set row_height 0.27
set core_rows 536
set core_width $x
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# macros centred on the row's axis
# a y on 2.16 um keeps the rows and the M4 pin tracks of every macro in step
set macro_y_step 2.16
foreach entry $row {
  lassign $entry inst orient x
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {round(($die_height - $height) / 2 / $macro_y_step) * $macro_y_step}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $x}] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs
# tapcell cuts the rows this far from every macro edge, so no cell can stand against a macro
set halo 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# capture pins
# cap_in and cap_out bit n share one height, so that neighbouring lanes join with a straight wire
set cap_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^cap_in_(.*)$} [$bterm getName] -> field]} {
    lappend cap_ports $field
  }
}
set cap_ports [lsort -dictionary $cap_ports]
set m6_pitch 0.064
set m6_offset 0.016
set cap_pitch [expr {floor(($die_height - 4.0) / [llength $cap_ports] / $m6_pitch) * $m6_pitch}]
set y [expr {$m6_offset + round(($die_height - $cap_pitch * ([llength $cap_ports] - 1)) / 2 / $m6_pitch) * $m6_pitch}]
foreach field $cap_ports {
  place_pin -pin_name cap_in_$field -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name cap_out_$field -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $cap_pitch}]
}

# capture register
# the register of the capture bus stands in the column between the two halves of the macro row, level with its
# pins, so that each half of the lane is crossed once on the way in and once on the way out. The wire in from
# the west edge then gives most of the hold time that cap_in needs at FF, which delay cells would give at
# about 2.5 times the cost in setup at SS. The region holds through timing-driven placement.
set capture_cells {}
foreach inst [$block getInsts] {
  if {[string match u_cap_stage.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend capture_cells $inst
  }
}
if {[llength $capture_cells] < [llength $cap_ports]} {
  error "found [llength $capture_cells] capture registers for [llength $cap_ports] capture bits"
}
set region_margin 2.0
set capture_region [odb::dbRegion_create $block capture]
$capture_region setRegionType INCLUSIVE
odb::dbBox_create $capture_region \
  [expr {round(($core_margin + $column_west + $region_margin) * [$block getDbUnitsPerMicron])}] \
  [expr {round($core_margin * [$block getDbUnitsPerMicron])}] \
  [expr {round(($core_margin + $column_east - $region_margin) * [$block getDbUnitsPerMicron])}] \
  [expr {round(($die_height - $core_margin) * [$block getDbUnitsPerMicron])}]
set capture_group [odb::dbGroup_create $capture_region capture]
foreach inst $capture_cells {
  $capture_group addInst $inst
}
puts [format "floorplan: %d capture registers between x %.1f and %.1f um" [llength $capture_cells] \
  [expr {$core_margin + $column_west + $region_margin}] [expr {$core_margin + $column_east - $region_margin}]]

# clock pin at the middle of the south edge
set m5_pitch 0.048
set m5_offset 0.012
proc m5_track {x} {
  global m5_pitch m5_offset
  return [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
}
place_pin -pin_name core_clk -layer M5 -location [list [m5_track [expr {$die_width / 2}]] 0] -force_to_die_boundary

# scan pins
# chain k runs north through the west half of the k-th strip of the lane and back south through its east half
for {set k 0} {$k < $chain_count} {incr k} {
  set strip_x [expr {$core_margin + $core_width * $k / $chain_count}]
  set strip_width [expr {$core_width / $chain_count}]
  place_pin -pin_name scan_in\[$k\] -layer M5 -location [list [m5_track [expr {$strip_x + $strip_width / 4}]] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$k\] -layer M5 -location [list [m5_track [expr {$strip_x + 3 * $strip_width / 4}]] 0] -force_to_die_boundary
}

# streams north and south
# each edge takes its groups west to east in the order given, spread evenly over the free M5 tracks
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]] == 0} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
proc spread_pins {names y} {
  global die_width m5_pitch m5_offset
  set corner 2.0
  set taken {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {abs([um [$box yMin]] - $y) < 1.0 || abs([um [$box yMax]] - $y) < 1.0} {
        lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set free {}
  for {set x [m5_track $corner]} {$x < $die_width - $corner} {set x [expr {$x + $m5_pitch}]} {
    set clear 1
    foreach other $taken {
      if {abs($x - $other) < 4 * $m5_pitch} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  set count [llength $names]
  if {$count > [llength $free] / 2} {
    error "[llength $free] free tracks cannot take $count pins at $y"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $free [expr {int(($i + 0.5) * [llength $free] / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

# the hub port lands at the section table's end, the IQ streams take the middle and the timing inputs the east end
spread_pins [port_names {mac_tx_* mac_rx_*}] $die_height
spread_pins [port_names {hub_* iq_in_* iq_out_* sym_* rst_n test_mode scan_en}] 0

# reset synchronizer
# its two flops stand at the rst_n pin, so that the top's reset trunk ends at them and the synchronized reset
# spreads from there; placed by their fan-out alone they stood up to 300 um from the pin
set reset_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set reset_x [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
if {![llength $reset_cells]} {
  error "no cell of the reset synchronizer"
}
set dbu [$block getDbUnitsPerMicron]
set reset_region [odb::dbRegion_create $block reset]
$reset_region setRegionType INCLUSIVE
odb::dbBox_create $reset_region \
  [expr {max(round($core_margin * $dbu), $reset_x - round(8.0 * $dbu))}] [expr {round($core_margin * $dbu)}] \
  [expr {min(round(($die_width - $core_margin) * $dbu), $reset_x + round(8.0 * $dbu))}] \
  [expr {round(($core_margin + 3.0) * $dbu)}]
set reset_group [odb::dbGroup_create $reset_region reset]
foreach inst $reset_cells {
  $reset_group addInst $inst
}

save_stage floorplan
