set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $mode"
}

# speed grade
# the mode's variables give the core period and the delays outside the core-clock ports, as Tcl or environment
# variables; the defaults are the 1.0 GHz grade, and the 1,200 MHz grade sets 833, 333, 417 and 458 ps
proc grade_value {name default} {
  set value $default
  if {[info exists ::env($name)]} {
    set value $::env($name)
  }
  if {[info exists ::$name]} {
    set value [set ::$name]
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "$name must be a time in ps, not $value"
  }
  return $value
}
set core_period [grade_value CORE_PERIOD_PS 1000]
set mac_delay [grade_value MAC_DELAY_PS 400]
set iq_delay [grade_value IQ_DELAY_PS 500]
set cap_delay [grade_value CAP_DELAY_PS 550]

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ctrl_clk -period 4000 [get_ports ctrl_clk]
  set core_clock core_clk
  set ctrl_clock ctrl_clk
} else {
  # the tester drives both clock pins from one clock while shifting, so a chain that passes between the two trees
  # is timed as an ordinary synchronous path
  create_clock -name scan_clk -period 10000 [get_ports {core_clk ctrl_clk}]
  set core_clock scan_clk
  set ctrl_clock scan_clk
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
set test_level [dict get {func 0 shift 1} $mode]

# the tester holds scan_en low in mission mode and high while shifting
set_case_analysis $test_level [get_ports scan_en]
# test_mode is static, low in mission mode and high in every test mode
set_case_analysis $test_level [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

proc port_budget {outside pattern delay} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "no port matches $pattern"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# streams on the core clock
set core_outside [at_mean_arrival $core_clock]
port_budget $core_outside mac_* $mac_delay
port_budget $core_outside iq_* $iq_delay
port_budget $core_outside cap_* $cap_delay

# register port
port_budget [at_mean_arrival $ctrl_clock] reg_* 2000

# scan ports
# in mission mode the scan pins get a token 100 ps outside, for their hold checks
port_budget $core_outside scan_* [dict get {func 100 shift 2000} $mode]
if {$mode eq "func"} {
  # scan_en low selects every scan flop's functional input, so scan_in reaches no register's state in mission
  # mode, and scan_out carries no defined value there (Interfaces of the lane array, Scan); their setup is timed
  # in shift mode alone, and their hold checks stay in both modes
  set_false_path -setup -from [get_ports scan_in*]
  # likewise for the outputs
  set_false_path -setup -to [get_ports scan_out*]
}

# resets
# rst_n and ctrl_rst_n are asynchronous and enter only reset synchronizers, so their wires are bounded to one core
# period instead of a budget
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}] $core_period
# a synchronizer absorbs a release near its clock edge, so the resets keep no hold or removal check
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# register hub crossing
if {$mode eq "func"} {
  # the hub's request and acknowledge cross through two-flop synchronizers, and the request fields and read data
  # stay still while the other side samples them, so paths from ctrl_clk are bounded to one core period
  set_max_delay -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk] $core_period
  # the same bound holds for the acknowledge, the read data and the core reset on their way back
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk] $core_period
  # the two clocks have no phase relation, so a crossing has no hold check
  set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
  # likewise in the other direction
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
}
