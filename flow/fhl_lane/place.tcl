source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
open_stage pdn
set report_dir $::env(REPORT_DIR)

# first placement, for the scan order
set density 0.60
global_placement -density $density
stitch_scan_chains $report_dir/scan_chains.txt

# timing-driven placement with the chains in
global_placement -timing_driven -density $density -skip_initial_place

# the capture region is taken off before repair, which would put the bus's new buffers into it
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in either mode, so port buffering and repair leave its net alone
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer
repair_design
save_stage global_place

detailed_placement
check_placement
global_connect

# placement checks
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$macro getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$macro getName] overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.txt
set stream [open $report_dir/place_unconstrained.txt]
if {[regexp {(\d+) unconstrained endpoint} [read $stream] -> count]} {
  lappend faults "$count unconstrained endpoints"
}
close $stream
if {[llength $faults]} {
  error "placement: [llength $faults] faults: [lrange $faults 0 9]"
}

save_stage place

estimate_parasitics -placement
report_design_area > $report_dir/place_area.txt
report_wns > $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_wns -min >> $report_dir/place_timing.txt
report_tns -min >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/place_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/place_electrical.txt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
