source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
open_stage place
set report_dir $::env(REPORT_DIR)

# wire values
# clock wires are priced on M5, where the tree is routed, and the extraction rules are read after that,
# because a later set_wire_rc would take estimates off the rules for every net
set_wire_rc -clock -layer M5
use_extraction_rules $platform_dir/rcx_patterns.rules
set ::parasitics {estimate_parasitics -placement}

# SRAM clock pins off the tree
# the tree builder would put the macros on a tree of their own, clocked well apart from their channel
# registers, so their clock pins are taken off before the tree and hung on the register tree after it
set macros [sram_instances]
set macro_nets {}
set channel {}
foreach inst $macros {
  set pin [$inst findITerm clk]
  dict set macro_nets [$inst getName] [$pin getNet]
  dict set channel [$inst getName] [channel_registers $inst]
  $pin disconnect
}

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew 30 -max_slew 60 -apply_ndr none

# SRAM clock pins on the tree
# every branch added loads the tree above the others, so the choice is made a second time with all in place
set macro_micron_cost 0.05
set macro_trunk_levels 2
set macro_source [add_macro_clock_source [[ord::get_db_block] findNet core_clk] $clock_buffer]
foreach inst [concat $macros $macros] {
  set name [$inst getName]
  hang_macro_clock $inst [dict get $macro_nets $name] [dict get $channel $name] \
    $macro_lead $macro_buffers $macro_feed_buffers $macro_micron_cost $macro_trunk_levels $macro_source
}
remove_idle_macro_clock_source $macro_source
detailed_placement

# propagated clocks and the port budgets against the built tree
set ::clock_tree_built 1
load_constraints func
set stream [open $report_dir/cts_macro_lead.txt w]
puts $stream "before repair"
report_macro_lead $stream $macros $channel
close $stream
report_cts -out_file $report_dir/cts_tree.txt

# scan order on the tree
# the chains are stitched again along the leaf nets before any hold repair, because a link between flops on
# different leaf nets misses the repair's hold margin by a few ps and takes a hold cell
restitch_scan_chains $report_dir/scan_chains.txt
{*}$::parasitics

# setup in mission mode
set setup_margin 25
set hold_margin 8
repair_timing -setup -setup_margin $setup_margin
set before_hold [instance_names]
set stream [open $report_dir/cts_macro_hold.txt w]
puts $stream "before hold repair"
report_macro_hold_slack $stream $macros
close $stream

# hold in both modes
# scan_en is under case analysis in both modes, so the chains' hold paths exist only in the shift reading of the
# constraints. At the fast corner an HB4xp67 gives 33 to 38 ps where a BUFx2 gives 12, so the kit's hold cells
# (lower threshold voltage only) replace chains of buffers here, where most hold cells go in.
set hold_setup_guard 30
repair_hold_with_hold_cells {func shift} $hold_margin $hold_setup_guard
load_constraints func

detailed_placement
check_placement
global_connect
save_stage cts

# reports
load_constraints func
set stream [open $report_dir/cts_macro_hold.txt a]
puts $stream "after hold repair"
report_macro_hold_slack $stream $macros
report_hold_cells $stream $macros $before_hold
close $stream
set stream [open $report_dir/cts_macro_lead.txt a]
puts $stream "after repair"
report_macro_lead $stream $macros $channel
close $stream
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency >> $report_dir/cts_skew.txt
set stream [open $report_dir/cts_port_registers.txt w]
report_port_registers $stream
close $stream
report_stage_timing cts
