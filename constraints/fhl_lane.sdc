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

# core clock
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they carry twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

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
set outside [at_mean_arrival core_clk]

proc port_budget {pattern input_delay output_delay} {
  upvar outside outside
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "no port matches $pattern"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# second set of budgets, from flat timing of the array with extracted
# parasitics at both levels (plan, section Port budgets): the worst time that
# the top took outside any of the eight lanes, plus 10 ps, rounded up to 10 ps
#           group  input  output
port_budget mac_*  560    490
port_budget iq_*   200    640
port_budget hub_*  320    160
port_budget sym_*  240    240
port_budget cap_*  710    640

# scan ports
# in mission mode the scan pins keep the first budget of the other south-edge ports
set scan_budget [dict get {func 350 shift 2000} $mode]
port_budget scan_* $scan_budget $scan_budget

# reset
# rst_n is asynchronous and enters only the reset synchronizer, so its wire is bounded to 1 ns instead of a budget
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# the synchronizer absorbs a release near the clock edge, so rst_n keeps no hold or removal check
set_false_path -hold -from [get_ports rst_n]
