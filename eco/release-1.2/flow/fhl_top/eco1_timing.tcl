set ::clock_tree_built 1
set ::libraries_only 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(PNR_HOOKS)
source $::env(LANE_FLOW_DIR)/clock.tcl
set sdc_file $::env(SDC_FILE)
set corner $::env(TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
set name $::env(TIMING_NAME)
set report_dir $::env(REPORT_DIR)
set_thread_count $threads

# one corner alone
# the SDC picks the port budgets' reference register over every corner of the session, so each corner is read in a
# session of its own, as sign-off reads it
define_corners $corner
foreach file [corner_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(TIMING_DB)

# parasitics
# the flow's extraction, a parasitics file, or both, where the file's nets replace the extracted ones and the nets
# that the file lacks keep the extraction
set rules_file $platform_dir/rcx_patterns.rules
use_extraction_rules $rules_file
set steps {}
if {$::env(TIMING_EXTRACT)} {
  lappend steps [list extract_parasitics -ext_model_file $rules_file -exact -for_timing]
}
if {$::env(TIMING_SPEF) ne ""} {
  lappend steps [list read_spef $::env(TIMING_SPEF)]
}
set ::parasitics [list apply {{steps} { foreach step $steps { {*}$step } }} $steps]
load_constraints $mode
report_parasitic_annotation > $report_dir/${name}_annotation.txt

# worst slacks
set stream [open $report_dir/$name.txt w]
puts $stream [format "setup %.3f" [worst_slack -max]]
puts $stream [format "hold %.3f" [worst_slack -min]]
close $stream

# ends near the hold target, and the ends asked for at both sides
set side [dict get {slow max fast min} $corner]
set stream [open $report_dir/${name}_ends.txt w]
foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 40] {
  puts $stream [format "%.3f %s %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]]
}
close $stream
if {$::env(TIMING_WATCH) ne ""} {
  set stream [open $::env(TIMING_WATCH)]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  set stream [open $report_dir/${name}_watched.txt w]
  foreach pin $pins {
    set line [list $pin]
    foreach delay {min max} {
      set ends [find_timing_paths -path_delay $delay -to [get_pins $pin] -endpoint_path_count 1]
      lappend line [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    puts $stream [join $line]
  }
  close $stream
}

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $report_dir/${name}_paths.txt
