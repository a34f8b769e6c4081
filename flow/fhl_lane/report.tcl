proc instance_names {} {
  set names {}
  foreach cell [get_cells *] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# cells that hold repair put in front of the macros' inputs, counted in the fan-in of each pin back to the registers
proc report_hold_cells {stream macros before} {
  set pins 0
  set cells {}
  foreach inst $macros {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      set added 0
      foreach cell [get_fanin -to $pin -only_cells] {
        set cell_name [get_full_name $cell]
        if {$cell_name ne "" && ![dict exists $before $cell_name]} {
          dict set cells $cell_name 1
          incr added
        }
      }
      if {$added} {
        incr pins
      }
    }
  }
  puts $stream "macro input pins behind new hold cells: $pins"
  puts $stream "new hold cells in their fan-in: [dict size $cells]"
}

# worst hold slack over each macro's data inputs at the fast corner
proc report_macro_hold_slack {stream macros} {
  foreach inst $macros {
    set name [$inst getName]
    set worst {}
    set failing 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    puts $stream [format "%-28s worst hold %7.1f ps, %4d pins failing" $name $worst $failing]
  }
}

# wires of the global route that cross the middle of each macro on one layer, against the tracks over it
# that the supply straps leave free, and against the share of those that the layer adjustment leaves
proc report_macro_row_usage {stream guide_file layer_name adjustment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set tracks [[$block findTrackGrid $layer] getGridY]

  set boxes {}
  set input [open $guide_file]
  while {[gets $input line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] eq $layer_name} {
      lappend boxes [lrange $line 0 3]
    }
  }
  close $input

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  puts $stream [format "%-28s %8s %8s %8s %8s %9s" macro wires tracks free usage adjusted]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [$box yMin]
    set high [$box yMax]
    set wires 0
    foreach guide $boxes {
      lassign $guide x1 y1 x2 y2
      if {$x1 < $x && $x < $x2 && $y1 >= $low && $y2 <= $high} {
        incr wires
      }
    }
    set total 0
    set free 0
    foreach y $tracks {
      if {$y < $low || $y > $high} {
        continue
      }
      incr total
      set blocked 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x1 <= $x && $x <= $x2 && $y > $y1 - $pitch && $y < $y2 + $pitch} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr free
      }
    }
    puts $stream [format "%-28s %8d %8d %8d %7.1f%% %8.1f%%" [$inst getName] $wires $total $free \
      [expr {100.0 * $wires / $free}] [expr {100.0 * $wires / ($free * (1 - $adjustment))}]]
  }
}

# clock arrival of the registers on port paths against the mean of all registers, at each corner
proc report_port_registers {stream} {
  set pins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk" || [string match *_n $name] || [string match scan_* $name] || $name eq "test_mode"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro]} {
          dict set pins [get_full_name $cell]/CLK 1
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    set worst 0.0
    set worst_pin {}
    dict for {pin_name flag} $pins {
      if {[catch {clock_arrival $pin_name $scene} arrival]} {
        continue
      }
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_pin $pin_name
      }
    }
    puts $stream [format "%-5s mean %7.1f ps, %d port registers, farthest %+6.1f ps at %s" $scene $mean [dict size $pins] $worst $worst_pin]
  }
}

# standard cells without taps and fill
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

# setup at the slow corner and hold at both, in each mode
proc report_stage_timing {stage} {
  global report_dir
  set stream [open $report_dir/${stage}_timing.txt w]
  puts $stream [format "%-6s %12s %12s %12s %12s" mode "setup SS" "setup TNS" "hold SS" "hold FF"]
  foreach mode {func shift} {
    load_constraints $mode
    puts $stream [format "%-6s %12.1f %12.1f %12.1f %12.1f" $mode \
      [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
      [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
  }
  load_constraints func
  puts $stream "cells [cell_count]"
  with_output_to_variable area { report_design_area }
  puts $stream [string trim $area]
  close $stream
  report_checks -path_delay max -scene slow -group_path_count 5 > $report_dir/${stage}_setup_paths.txt
  report_checks -path_delay min -scene fast -group_path_count 5 > $report_dir/${stage}_hold_paths.txt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_electrical.txt
}

# worst slack of each path class, setup at the slow corner or hold at the fast one
# a class is a name and pairs of an option (-from, -through, -to) and the command that finds its objects
proc report_path_classes {stream classes {delay max} {paths_file ""}} {
  set scene [dict get {max slow min fast} $delay]
  puts $stream [format "%-24s %10s  %s" class [dict get {max "setup SS" min "hold FF"} $delay] "worst path"]
  foreach {name selection} $classes {
    set options {}
    foreach {option command} $selection {
      set objects [uplevel #0 $command]
      if {[llength $objects] == 0} {
        error "path class $name: $command finds nothing"
      }
      lappend options $option $objects
    }
    set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
      puts $stream [format "%-24s %10s  %s" $name none "no path timed"]
      continue
    }
    set path [lindex $paths 0]
    puts $stream [format "%-24s %10.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    if {$paths_file ne ""} {
      set detail [open $paths_file a]
      puts $detail "path class $name"
      close $detail
      report_checks -path_delay $delay -scene $scene -fields {fanout cap slew} {*}$options >> $paths_file
    }
  }
}

# path classes of the lane
proc lane_path_classes {} {
  set macros [list get_cells [lmap inst [sram_instances] { $inst getName }]]
  return [list \
    "capture in" {-from {get_ports cap_in*}} \
    "capture out" {-to {get_ports cap_out*}} \
    "mac in" {-from {get_ports -filter "direction == input" mac_*}} \
    "mac out" {-to {get_ports -filter "direction == output" mac_*}} \
    "iq in" {-from {get_ports -filter "direction == input" iq_*}} \
    "iq out" {-to {get_ports -filter "direction == output" iq_*}} \
    "hub in" {-from {get_ports -filter "direction == input" hub_*}} \
    "hub out" {-to {get_ports -filter "direction == output" hub_*}} \
    "sym in" {-from {get_ports -filter "direction == input" sym_*}} \
    "grid read gather" {-to {get_cells u_uplink.u_grid_read.*}} \
    "grid write queue" {-to {get_cells u_uplink.u_grid_write.*}} \
    "compressor" {-to {get_cells u_downlink.u_compress.*}} \
    "uplink parser" {-to {get_cells u_uplink.u_parser.*}} \
    "prb buffer" {-to {get_cells u_downlink.u_buffer.*}} \
    "sram inputs" [list -to $macros] \
    "sram outputs" [list -from $macros] \
    "registers" {-to {get_cells u_lane_regs.*}} \
    "scan out, func mode" {-to {get_ports scan_out*}} \
    "any" {}]
}
