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
# the mode's variable CORE_PERIOD_PS gives the core period in mission mode, as a Tcl or environment variable:
# 1000 for the 1.0 GHz grade (the default), 833 for the 1,200 MHz grade. The port budgets below follow it.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
}
if {$core_period ni {1000 833}} {
  error "CORE_PERIOD_PS must be 1000 or 833, not $core_period"
}

# core clock
set period [dict get [list func $core_period shift 10000] $mode]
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

# 1.0 GHz grade: second set of budgets, from flat timing of the array with
# extracted parasitics at both levels (plan, section Port budgets): the worst
# time that the top took outside any of the eight lanes, plus 10 ps, rounded
# up to 10 ps
# 1,200 MHz grade: second set, from flat timing of the grade's first complete
# layouts, in the same way (plan, section Speed grade of 1,200 MHz)
#                      group  input  output
set budgets [dict create \
  1000 {mac_*  560  490
        iq_*   200  640
        hub_*  320  160
        sym_*  240  240
        cap_*  710  640} \
  833  {mac_*  460  430
        iq_*   260  450
        hub_*  210  50
        sym_*  190  190
        cap_*  610  550}]

# the layout serves both grades, so the flow reads LANE_BUDGETS=both at 833 ps: each group keeps the time inside
# the lane of whichever grade leaves less, which is the 1.0 GHz grade's for the IQ outputs alone
set budget_set $core_period
if {[info exists ::env(LANE_BUDGETS)] && $::env(LANE_BUDGETS) eq "both"} {
  if {$core_period != 833} {
    error "LANE_BUDGETS=both needs CORE_PERIOD_PS 833, not $core_period"
  }
  set budget_set both
  set shift [expr {1000 - 833}]
  set envelope {}
  foreach {group input_1000 output_1000} [dict get $budgets 1000] {group_833 input_833 output_833} [dict get $budgets 833] {
    if {$group ne $group_833} {
      error "the budget sets list $group and $group_833 in one place"
    }
    lappend envelope $group [expr {max($input_833, $input_1000 - $shift)}] \
      [expr {max($output_833, $output_1000 - $shift)}]
  }
  dict set budgets both $envelope
}
foreach {group input_delay output_delay} [dict get $budgets $budget_set] {
  port_budget $group $input_delay $output_delay
}

# scan ports
# in mission mode the scan pins keep the first budget of the other south-edge ports
set scan_budget [dict get {func 350 shift 2000} $mode]
port_budget scan_* $scan_budget $scan_budget

# reset
# rst_n is asynchronous and enters only the reset synchronizer, so its wire is bounded to one core period instead
# of a budget
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# the synchronizer absorbs a release near the clock edge, so rst_n keeps no hold or removal check
set_false_path -hold -from [get_ports rst_n]
