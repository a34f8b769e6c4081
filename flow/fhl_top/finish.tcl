set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
open_stage eco
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# layout checks
# the fill went in after routing, so the rules are checked again on the whole top
check_placement
drt::check_drc -output_file $report_dir/final_drc.rpt
set stream [open $report_dir/final_drc.rpt]
set drc_text [read $stream]
close $stream
set markers [regexp -all {violation type} $drc_text]
if {$markers == 0 && [string trim $drc_text] ne ""} {
  error "finish: final_drc.rpt holds text that is not a list of violations"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

set stream [open $report_dir/final_checks.txt w]
puts $stream "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
puts $stream "rule violations $markers"
close $stream
if {[llength $unrouted] > 0 || $markers > 0} {
  error "finish: [llength $unrouted] unrouted nets and $markers rule violations"
}

save_stage final

# GDS
# the cells come from the kit's layouts and each lane from the lane's own GDS; the kit ships no layout for the
# fakeram macros inside the lane, so they stay empty cells, as in the stock flow
set cell_gds [lmap vt {L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/gds.py \
  --def $build_dir/final.def \
  --top $design \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds \
  --block $lane_master=$::env(LANE_GDS) \
  --allow-empty {fakeram_.*} \
  --report $report_dir/final_gds.txt \
  --out $build_dir/final.gds >@ stdout 2>@ stderr
