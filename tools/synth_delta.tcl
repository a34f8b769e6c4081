set libraries_only 1
source $::env(FLOW_DIR)/setup.tcl

set_thread_count $threads

# the change alone, with the lane's libraries and policies
foreach file $slow_libs {
  read_liberty $file
}
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}

read_rtl -top $::env(SYNTH_TOP) {*}$::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

set report_dir $::env(REPORT_DIR)
report_results > $report_dir/delta_results.txt
report_cell_usage > $report_dir/delta_cells.txt
report_checks -path_count 5 > $report_dir/delta_paths.txt
write_netlist $::env(SYNTH_NETLIST)
