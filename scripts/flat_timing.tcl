set libraries_only 1
source $::env(LANE_FLOW_DIR)/setup.tcl
source $::env(PNR_HOOKS)
set physical_cells {TAPCELL* FILLER* DECAP*}

# netlist of a final database, and the top's own parasitics
if {$::env(FLAT_STEP) eq "netlist"} {
  read_db $::env(FLAT_DB)
  if {![design_is_routed]} {
    error "flat timing: $::env(FLAT_DB) is not routed"
  }
  write_verilog -remove_cells $physical_cells $::env(FLAT_NETLIST)
  if {[info exists ::env(FLAT_SPEF)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }

  # the lane's outline and signal pins, from its own layout or from the abstract that the top was built on
  set block [ord::get_db_block]
  set lines {}
  if {[$block getName] eq $design} {
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    lappend lines "outline [$die dx] [$die dy]"
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend lines [list [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] \
            [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        }
      }
    }
  } else {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "flat timing: $::env(FLAT_DB) holds no $design"
    }
    lappend lines "outline [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend lines [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]]
        }
      }
    }
  }
  set stream [open $::env(FLAT_PINS) w]
  puts $stream [join [lsort $lines] \n]
  close $stream
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# libraries of one corner
# every lane is timed from its own netlist, so the lane's timing view is not read
foreach file [corner_libraries $corner] {
  read_liberty $file
}

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_timing_design $::env(FLAT_TOP)]} {
  error "flat timing: $::env(FLAT_TOP) has cells that no library describes"
}

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $design" *] { get_full_name $cell }]]
if {$lanes ne $::env(FLAT_LANES)} {
  error "flat timing: instances of $design are {$lanes}, not {$::env(FLAT_LANES)}"
}

# parasitics of every lane under its instance, then the top's own
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# a driver without parasitics fails the run, unless it drives nothing (the unused carry output of an adder)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: unreadable annotation report: $text"
}
set dangling 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set nets [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    error "flat timing: $name drives loads and has no parasitics"
  }
  incr dangling
}
if {$partial > 0 || $dangling != $unannotated} {
  error "flat timing: $unannotated unannotated and $partial partly annotated drivers, $dangling of them unloaded"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the lanes' SRAMs have a typical view only, and the lane's constraints derate them more than other cells; the top's
# constraints see each lane as one block and can't name them, so those lines are taken from the lane's file
set stream [open $::env(LANE_SDC)]
set lane_sdc [read $stream]
close $stream
set derates 0
foreach line [split $lane_sdc \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
if {$derates == 0} {
  error "flat timing: $::env(LANE_SDC) has no macro derate"
}

# the port loads take effect only once the parasitics are read again
read_spef $::env(FLAT_TOP_SPEF)

check_setup -verbose > $out_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.txt

# core clock of the mode, whose period shows the grade that the constraints were read at
set clock [get_property [get_ports core_clk] clocks]
if {[llength $clock] != 1} {
  error "flat timing: core_clk carries [llength $clock] clocks"
}
set clock_name [get_name $clock]

# worst slack and the worst paths
set stream [open $out_dir/summary.txt w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "period [get_property $clock period]"
puts $stream "setup_wns [worst_slack -max]"
puts $stream "setup_tns [total_negative_slack -max]"
puts $stream "hold_wns [worst_slack -min]"
puts $stream "hold_tns [total_negative_slack -min]"
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $out_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_ends.txt
report_checks -path_delay max -format json > $out_dir/worst.max.json
report_checks -path_delay min -format json > $out_dir/worst.min.json

# paths that end inside each lane and paths through its edge
# all data pins of the lane together, then each budgeted port group by direction
set groups {mac iq hub sym cap}
file mkdir $out_dir/boundary
foreach lane $lanes {
  set cells [get_cells $lane/*]
  set pins [get_pins -filter "is_clock == 0" $lane/*]
  foreach side {max min} {
    report_checks -path_delay $side -to $cells -format json > $out_dir/boundary/$lane.inside.any.$side.json
    report_checks -path_delay $side -through $pins -format json > $out_dir/boundary/$lane.all.any.$side.json
  }
  foreach group $groups {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $lane/${group}_*]
      if {![llength $pins]} {
        continue
      }
      foreach side {max min} {
        report_checks -path_delay $side -through $pins -format json > \
          $out_dir/boundary/$lane.$group.$direction.$side.json
      }
    }
  }
}

# clock arrival at the registers on each side of every budgeted lane pin, midway between early and late
set stream [open $out_dir/port_registers.tsv w]
puts $stream "clock\t$clock_name"
puts $stream "period\t[get_property $clock period]"
puts $stream "mean\t[mean_clock_arrival $clock_name]"
foreach lane $lanes {
  foreach group $groups {
    set clock_pins {}
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $lane/${group}_*]
      if {![llength $pins]} {
        continue
      }
      set ends [concat [get_fanout -from $pins -endpoints_only] [get_fanin -to $pins -startpoints_only]]
      foreach cell [get_cells -quiet -of_objects $ends] {
        set clock_outputs [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == output"]
        if {[get_property $cell is_macro] || [llength $clock_outputs]} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
          dict set clock_pins [get_full_name $pin] $pin
        }
      }
    }
    dict for {name pin} $clock_pins {
      set side [expr {[string match $lane/* $name] ? "inside" : "outside"}]
      puts $stream [join [list $lane $group $side $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]] \t]
    }
  }
}
close $stream
