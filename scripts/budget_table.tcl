set libraries_only 1
source $::env(LANE_FLOW_DIR)/setup.tcl
source $::env(PNR_HOOKS)
set out_dir $::env(BUDGET_OUT)
file mkdir $out_dir

# the lane alone, in mission mode, against its own budgets
foreach file [corner_libraries $::env(BUDGET_CORNER)] {
  read_liberty $file
}
read_verilog $::env(BUDGET_LANE_NETLIST)
if {![link_timing_design $design]} {
  error "budget table: $design has cells that no library describes"
}
read_spef $::env(BUDGET_LANE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LANE_SDC)

# the port loads take effect only once the parasitics are read again
read_spef $::env(BUDGET_LANE_SPEF)

# budgets as the timer holds them, from the constraints written back, one line for each port and bound
# every port of a group must carry the same maximum delay, so the table can give the group a single budget
set groups {mac iq hub sym cap}
write_sdc $out_dir/applied.sdc
set stream [open $out_dir/applied.sdc]
set applied {}
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^\}]+)\}\]$} $line -> direction delay port] &&
      [regexp {^([a-z]+)_} $port -> group] && $group in $groups} {
    dict lappend applied "$group $direction" [list $port [expr {double($delay)}]]
  }
}
close $stream

set lines [list "period\t[get_property [get_clocks core_clk] period]"]
foreach group $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    if {![llength $ports]} {
      continue
    }
    set delays {}
    if {[dict exists $applied "$group $direction"]} {
      set delays [dict get $applied "$group $direction"]
    }
    set bounded [lsort -unique [lmap pair $delays { lindex $pair 0 }]]
    if {[llength $bounded] != [llength $ports]} {
      error "budget table: [llength $bounded] of [llength $ports] ${group}_* ${direction}s have a maximum delay"
    }
    set values [lsort -unique -real [lmap pair $delays { lindex $pair 1 }]]
    if {[llength $values] != 1} {
      error "budget table: the ${group}_* ${direction}s have maximum delays $values"
    }
    lappend lines [join [list $group $direction $values] \t]
  }
}
set stream [open $out_dir/budgets.tsv w]
puts $stream [join $lines \n]
close $stream

# worst path from the inputs and to the outputs of each port group
foreach group $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    if {![llength $ports]} {
      continue
    }
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks -path_delay $side $ends $ports -format json > $out_dir/$group.$direction.$side.json
    }
  }
}
