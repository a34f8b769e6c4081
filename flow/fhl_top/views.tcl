# hand-off views of the routed top: abstract, netlist and constraints in one session, then parasitics and a
# timing view for each corner in a session of its own
set libraries_only 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $threads
set view_dir $::env(VIEW_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $view_dir

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  file copy -force $sdc_file $view_dir/$design.sdc
} else {
  # with several corners loaded every timing view takes the slow clock-to-output, which hides hold outside
  set corner $::env(VIEW_CORNER)
  set ::SIGNOFF_MODE func
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $build_dir/final.odb

  # constraints without the driving cell of the inputs, which write_timing_model would count into every arc
  set stream [open $sdc_file]
  set sdc_text [read $stream]
  close $stream
  set view_sdc $build_dir/views_$corner.sdc
  set stream [open $view_sdc w]
  foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $stream $line
    }
  }
  close $stream
  read_sdc $view_sdc

  set name ${design}_[string tolower $corner]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -exact
  write_spef $view_dir/$name.spef
  read_spef $view_dir/$name.spef
  write_timing_model -library_name $name $view_dir/$name.lib
}
