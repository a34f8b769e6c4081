set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
open_stage eco
set report_dir $::env(REPORT_DIR)

# layout checks
# the fill went in after routing, so the rules are checked again on the whole lane
check_placement
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $report_dir/final_drc.rpt
set stream [open $report_dir/final_drc.rpt]
set drc_text [read $stream]
close $stream
set markers [regexp -all {violation type} $drc_text]
if {$markers == 0 && [string trim $drc_text] ne ""} {
  error "finish: final_drc.rpt holds text that is not a list of violations"
}
set stream [open $report_dir/final_checks.txt w]
puts $stream "routed [design_is_routed]"
puts $stream "wiring faults $wiring_faults"
puts $stream "rule violations $markers"
close $stream
if {$wiring_faults > 0 || $markers > 0 || ![design_is_routed]} {
  error "finish: $wiring_faults wiring faults and $markers rule violations"
}

save_stage final

# GDS
# the kit ships no layout for the fakeram macros, so they stay empty cells, as in the stock flow
set cell_gds [lmap vt {L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/gds.py \
  --def $build_dir/final.def \
  --top $design \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds \
  --allow-empty {fakeram_.*} \
  --report $report_dir/final_gds.txt \
  --out $build_dir/final.gds >@ stdout 2>@ stderr
