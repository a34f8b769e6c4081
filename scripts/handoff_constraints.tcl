set libraries_only 1
source $::env(FLOW_DIR)/setup.tcl
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_OUT)

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# constraints as the timer holds them, one command a line and without the writer's comments
proc written_constraints {file} {
  write_sdc -no_timestamp $file
  set text [string map [list "\\\n" ""] [read_text $file]]
  set lines {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# one corner, with the final layout and its parasitics
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef $spef

# parasitics of another layout leave drivers without wires, which fails the session unless a driver has no load
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff: unreadable annotation report: $text"
}
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $nets] || [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    incr loaded
  }
}
if {$partial > 0 || $loaded > 0} {
  error "handoff: $spef leaves $loaded drivers with loads and $partial partly without parasitics"
}

# the committed constraints in one mode on the built clock tree, or a file that must need neither
if {$step eq "committed"} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
} elseif {$step eq "standalone"} {
  unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE ::clock_tree_built
} else {
  error "handoff: HANDOFF_STEP is committed or standalone, not $step"
}
read_sdc $sdc

# the committed constraints fall back to the 1.0 GHz grade where the grade's variables are missing, so the core
# period that the session holds is checked against the grade's
if {$step eq "committed" && $mode eq "func"} {
  set grade_period $::env(HANDOFF_CORE_PERIOD)
  set held_period [get_property [get_clocks core_clk] period]
  if {abs($held_period - $grade_period) > 0.5} {
    error "handoff: core_clk has a period of $held_period ps with $sdc, and the grade's is $grade_period ps"
  }
}

# a port load set after the wires is timed wrongly until they are read again
read_spef $spef
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff: clock [get_name $clock] is ideal with $sdc"
  }
}

# worst slack of the level and through each port
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "setup [worst_slack -max]"
puts $stream "hold [worst_slack -min]"
foreach port [get_ports *] {
  puts $stream "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
set lines [written_constraints $out.written]
write_text $out.constraints [join $lines \n]\n
if {$step eq "standalone"} {
  exit
}

# stand-alone constraints
# the timer writes the budgets against the register that the helper picked at this corner, and one
# command is kept for each set of options, with its ports together
set groups {}
foreach line $lines {
  if {[regexp {^(.*) \[get_ports \{([^\{\}]+)\}\]$} $line -> head port] && [llength $port] == 1} {
    dict lappend groups $head $port
  } else {
    dict set groups $line {}
  }
}

# a whole bus is named by its wildcard
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}
proc bus_names {ports} {
  global bus_widths
  set bits {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict incr bits $bus
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus] && [dict get $bits $bus] == [dict get $bus_widths $bus]} {
      set port "$bus\[*\]"
    }
    if {$port ni $names} {
      lappend names $port
    }
  }
  return $names
}

proc constraint_text {groups} {
  set text ""
  dict for {head ports} $groups {
    if {[llength $ports]} {
      append text "$head \[get_ports {[join [bus_names $ports]]}\]\n"
    } else {
      append text "$head\n"
    }
  }
  return $text
}
write_text $::env(HANDOFF_SDC_OUT) [constraint_text $groups]
puts "handoff: [llength $lines] constraints of $mode at $corner in [dict size $groups] commands"

# the budgets as plain numbers instead, which timers without -reference_pin can read
# an input's longest delay takes the reference register's late clock arrival and its shortest the early one, and
# an output the other way round, so that only the credit for the clock path shared with the reference is lost
if {[info exists ::env(HANDOFF_NUMBERS_OUT)]} {
  set plain {}
  dict for {head ports} $groups {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -(min|max) -add_delay -reference_pin \[get_pins \{([^\{\}]+)\}\]$} \
      $head -> command delay options side pin]} {
      set late [get_property [get_pins $pin] arrival_max_rise]
      set early [get_property [get_pins $pin] arrival_min_rise]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      set head "$command [format %.4f $delay] $options -$side -add_delay"
    }
    dict lappend plain $head {*}$ports
  }
  write_text $::env(HANDOFF_NUMBERS_OUT) [constraint_text $plain]
}
