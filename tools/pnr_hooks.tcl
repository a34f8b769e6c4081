# commands of the layout tool that plain OpenROAD lacks, under the names the flow scripts use

proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# timing repair on the routed database, extracting and rerouting between rounds
# misses_only leaves the ends that meet the hold margin without padding
proc repair_routed {rules_file route_time_limit {hold_margin 5} {misses_only 0} {setup_margin 0}} {
  set hold_args [expr {$misses_only ? {-hold_missed_only} : {}}]
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_args \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -droute_time_limit $route_time_limit]
}

# opens, shorts and dangling wires on the routed database
proc count_wiring_faults {} {
  return [check_wiring]
}

# a design linked from Liberty alone for timing, refused where a cell has no library
proc link_timing_design {top} {
  return [link_design -no_black_boxes $top]
}

# hold repair of the ends that miss the margin alone, without padding the ends that meet it
proc repair_hold_misses {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# nets whose routing the wiring check finds in a ring of metal are routed again from fresh guides;
# returns the count of nets
proc reroute_wiring_faults {route_time_limit} {
  with_output_to_variable text { check_wiring -verbose }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(Loop|Ring)\s+(\S+)\s} $line -> kind name]} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    return 0
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wiring: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
  puts "wiring: [llength $names] nets routed again: $names"
  return [llength $names]
}
