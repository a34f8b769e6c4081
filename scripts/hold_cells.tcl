set libraries_only 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $threads
set out_dir $::env(HOLD_OUT)
set corner $::env(HOLD_CORNER)
file delete -force $out_dir/paths
file mkdir $out_dir/paths

# one corner in mission mode, on the top's extracted parasitics and the lane's timing view
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(HOLD_DB)

# hold cells, as hold repair names them
set block [ord::get_db_block]
set hold_names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
if {![llength $hold_names]} {
  error "hold cells: $::env(HOLD_DB) holds no instance named hold*"
}

set ::SIGNOFF_MODE func

# the budgets' reference register is picked when the constraints are read, so the parasitics come first, and
# the port loads take effect only once they are read again
read_spef $::env(HOLD_SPEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(HOLD_SPEF)

set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_master" *] {
  dict set lanes [get_full_name $cell] 1
}
if {![dict size $lanes]} {
  error "hold cells: no instance of $lane_master"
}

# a pin is a top port, a lane pin or a pin inside the top
proc pin_owner {pin} {
  global lanes
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set at [string last / $name]
  if {$at > 0 && [dict exists $lanes [string range $name 0 $at-1]]} {
    return lane
  }
  return top
}

proc pin_group {pin} {
  set name [get_full_name $pin]
  set at [string last / $name]
  set name [string range $name [expr {$at + 1}] end]
  return [lindex [split $name _] 0]
}

# every port and lane pin, so that bits without a hold cell count too
set stream [open $out_dir/bits.tsv w]
foreach port [get_ports *] {
  puts $stream [join [list port [pin_group $port] [get_property $port direction] [get_full_name $port]] \t]
}
foreach lane [dict keys $lanes] {
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    puts $stream [join [list lane [pin_group $pin] [get_property $pin direction] [get_full_name $pin]] \t]
  }
}
close $stream

# the port or lane pin that each hold cell serves
# a cell is given to the worst hold path through it: a path from or to a port first, then one into or out of a
# lane, and the rest stay inside the top. A cell with no timed hold path is traced along the netlist instead.
set stream [open $out_dir/cells.tsv w]
set group_cells {}
foreach name $hold_names {
  set input [get_pins $name/A]
  set path_end [lindex [find_timing_paths -path_delay min -through $input] 0]
  if {$path_end ne ""} {
    set starts [list [get_property $path_end startpoint]]
    set ends [list [get_property $path_end endpoint]]
    set slack [format %.2f [get_property $path_end slack]]
  } else {
    set starts [get_fanin -to $input -startpoints_only -flat]
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
    set slack -
  }
  set class top
  set bit -
  set direction -
  foreach {side pins wanted} [list in $starts port out $ends port in $ends lane out $starts lane] {
    foreach pin $pins {
      if {[pin_owner $pin] eq $wanted} {
        set class $wanted
        set bit $pin
        set direction $side
        break
      }
    }
    if {$class ne "top"} {
      break
    }
  }
  if {$class eq "top"} {
    set group top
    set key top
  } else {
    set group [pin_group $bit]
    set key "$class $group $direction"
    set bit [get_full_name $bit]
  }
  dict lappend group_cells $key $name
  set master [get_property [get_cells $name] ref_name]
  set start_names [join [lmap pin $starts { get_full_name $pin }] " "]
  set end_names [join [lmap pin $ends { get_full_name $pin }] " "]
  puts $stream [join [list $name $master $class $group $direction $bit $slack $start_names $end_names] \t]
}
close $stream

# where each group's hold requirement comes from
# the worst path through the group's hold cells, once as signed off and once with the derates at 1, which gives
# each clock arrival without its derate
proc path_report {file start hold_pin end} {
  report_checks -path_delay min -from $start -through $hold_pin -to $end -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 > $file
}

set group_paths {}
set stream [open $out_dir/paths.tsv w]
dict for {key names} $group_cells {
  set pins [get_pins [lmap name $names { string cat $name /A }]]
  set path_end [lindex [find_timing_paths -path_delay min -through $pins] 0]
  set file_name [string map {" " _} $key]
  if {$path_end eq ""} {
    puts $stream [join [list $key $file_name - - -] \t]
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set hold_pin ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string match hold*/A [get_full_name $pin]]} {
      set hold_pin $pin
      break
    }
  }
  if {$hold_pin eq ""} {
    error "hold cells: the worst path of $key passes no hold cell"
  }
  path_report $out_dir/paths/$file_name.derated.txt $start $hold_pin $end
  lappend group_paths [list $file_name $start $hold_pin $end]
  puts $stream [join [list $key $file_name [get_full_name $start] [get_full_name $hold_pin] [get_full_name $end]] \t]
}
close $stream

set stream [open $out_dir/session.txt w]
puts $stream "corner\t$corner"
puts $stream "worst_hold\t[format %.2f [sta::worst_slack -min]]"
puts $stream "hold_cells\t[llength $hold_names]"
close $stream

# clock arrivals without derate
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach group_path $group_paths {
  lassign $group_path file_name start hold_pin end
  path_report $out_dir/paths/$file_name.nominal.txt $start $hold_pin $end
}
