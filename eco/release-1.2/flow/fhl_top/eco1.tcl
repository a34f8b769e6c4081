set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(LANE_FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set report_dir $::env(REPORT_DIR)
set rules_file $platform_dir/rcx_patterns.rules
set prefix eco1_
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/fhl_top"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]
set start_db $start_dir/final.odb
file mkdir $build_dir

# sign-off's parasitics
# the unchanged nets are timed on them, so they must come from the start layout itself
if {[catch {exec cmp -s $signoff_dir/layout/final.def $start_dir/final.def}]} {
  error "eco: $signoff_dir/layout/final.def differs from $start_dir/final.def, so its parasitics do not fit"
}

# timing sessions, one a mode and corner, each with its own corner's libraries alone
# the SDC picks the port budgets' reference register over all the corners of a session, and sign-off reads each
# corner alone. Parasitics are the flow's extraction (extract), sign-off's file (spef), or sign-off's file over the
# extraction (both), which times the nets that the ECO made or rewired on the flow's extraction.
set watch_file $build_dir/${prefix}watched_ends.txt
file delete $watch_file
set readings {}
proc read_timing {name db corner mode parasitics} {
  global report_dir threads signoff_dir watch_file readings build_dir prefix
  set label [dict get {slow SS fast FF} $corner]
  set spef ""
  if {$parasitics eq "spef"} {
    set spef $signoff_dir/parasitics/$label.spef
  } elseif {$parasitics eq "both"} {
    set spef $build_dir/${prefix}unchanged_$label.spef
  }
  set watch [expr {[file exists $watch_file] ? $watch_file : ""}]
  set settings [list TIMING_NAME=$name TIMING_DB=$db TIMING_CORNER=$corner SIGNOFF_MODE=$mode TIMING_SPEF=$spef \
    TIMING_EXTRACT=[expr {$parasitics ne "spef"}] TIMING_WATCH=$watch]
  if {[catch {run_session $::env(FLOW_DIR)/eco1_timing.tcl $report_dir/$name.log $threads $settings}]} {
    error "eco: timing session $name failed, see $name.log"
  }
  set stream [open $report_dir/$name.txt]
  set figures [dict create {*}[read $stream]]
  close $stream
  lappend readings [list $name $parasitics $mode $corner [dict get $figures setup] [dict get $figures hold]]
}

proc read_ends {name} {
  global report_dir
  set slacks {}
  set stream [open $report_dir/${name}_ends.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line slack pin
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  close $stream
  return $slacks
}

proc read_watched {name} {
  global report_dir
  set slacks {}
  set stream [open $report_dir/${name}_watched.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line pin hold setup
    dict set slacks $pin hold $hold
    dict set slacks $pin setup $setup
  }
  close $stream
  return $slacks
}

# ends under the hold target at FF, in either mode, on sign-off's parasitics
# this reading can take another reference register than sign-off does among those within 0.04 ps of the mean
# arrival, which put the MAC inputs of top-r10 0.24 ps higher than sign-off in func mode, so the ends are taken
# up to 0.3 ps above the target
set hold_target 5.0
set reading_guard 0.3
set modes {func shift}
set start_slacks {}
set ends {}
foreach mode $modes {
  set name ${prefix}before_signoff_${mode}_FF
  read_timing $name $start_db fast $mode spef
  dict set start_slacks $mode [read_ends $name]
  dict for {pin slack} [dict get $start_slacks $mode] {
    if {$slack < $hold_target + $reading_guard} {
      dict set ends $pin 1
    }
  }
}
set ends [lsort [dict keys $ends]]
foreach pin $ends {
  if {[string first / $pin] < 0} {
    error "eco: hold end $pin is a port, which this ECO does not repair"
  }
}
set stream [open $watch_file w]
puts $stream [join $ends \n]
close $stream
foreach mode $modes {
  read_timing ${prefix}before_signoff_${mode}_SS $start_db slow $mode spef
  foreach corner {fast slow} {
    read_timing ${prefix}before_flow_${mode}_[dict get {fast FF slow SS} $corner] $start_db $corner $mode extract
  }
}
set start_setup {}
foreach mode $modes {
  dict set start_setup $mode [read_watched ${prefix}before_signoff_${mode}_SS]
}
puts "eco: [llength $ends] ends under [expr {$hold_target + $reading_guard}] ps of hold at FF"

# the routed start
read_db $start_db
apply_stage_settings
apply_routing_layers
set_wire_rc -clock -layers {M4 M5}
use_extraction_rules $rules_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# held cells
# the tree and the repeaters keep their cells and places; the port buffers are not repeaters
set_dont_touch [clock_tree_instances]
set kept {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst] && ![$inst isDoNotTouch] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# hold at each end in the fast scene, on wires estimated from the placement
# this session holds both corners, so its reference register differs from sign-off's, and it only measures what a
# hold cell adds; that gain goes onto the end's slack in the sign-off reading
set ::parasitics {estimate_parasitics -placement}
proc fast_hold {pins} {
  global modes
  set found {}
  foreach mode $modes {
    load_constraints $mode
    foreach pin $pins {
      set paths [find_timing_paths -path_delay min -scenes fast -to [get_pins $pin] -endpoint_path_count 1]
      dict set found $pin $mode [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
  }
  return $found
}

proc predicted_hold {pin estimate} {
  global modes start_slacks placed_hold
  set least ""
  foreach mode $modes {
    if {![dict exists $start_slacks $mode $pin] || [dict get $estimate $pin $mode] eq ""} {
      continue
    }
    set gain [expr {[dict get $estimate $pin $mode] - [dict get $placed_hold $pin $mode]}]
    set slack [expr {[dict get $start_slacks $mode $pin] + $gain}]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}
set placed_hold [fast_hold $ends]

# incremental routing from here on
global_route -start_incremental

# fill out of the way while the hold cells are placed
# each fill cell that no hold cell covers goes back in its own place under its own name
set fill_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
    odb::dbInst_destroy $inst
  }
}

# one hold cell in front of each end, the smallest that lifts it past the aim
# the aim lies 3 ps past the target, because the new wires are estimated here, and sign-off extracts the rerouted
# nets and their neighbours anew
set hold_margin 3.0
set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set hold_cells {}
set touched_nets {}
foreach pin $ends {
  set iterm [$block findITerm $pin]
  dict set touched_nets [[$iterm getNet] getName] 1
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell [insert_buffer -buffer_cell [lindex $hold_sizes 0] -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name ${prefix}hold -net_name ${prefix}hold_net]
  dict set hold_cells $pin [get_full_name $cell]
}
for {set round 1} {1} {incr round} {
  set estimate [fast_hold $ends]
  set short {}
  foreach pin $ends {
    if {[predicted_hold $pin $estimate] < $hold_target + $hold_margin} {
      lappend short $pin
    }
  }
  puts "eco: round $round, [llength $short] ends short of [expr {$hold_target + $hold_margin}] ps"
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set name [dict get $hold_cells $pin]
    set size [lsearch $hold_sizes [get_property [get_cells $name] ref_name]]
    if {$size == [llength $hold_sizes] - 1} {
      error "eco: $pin is short of the aim behind [lindex $hold_sizes end]"
    }
    replace_cell [get_cells $name] [get_lib_cells */[lindex $hold_sizes $size+1]]
  }
}
set_dont_use $dont_use_cells

# legal places for the hold cells alone
# every other cell is locked, so that legalization can only use the sites that fill held
set new_names {}
dict for {pin name} $hold_cells {
  dict set new_names $name 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# fill back, except where a hold cell stands
set new_boxes [lmap name [dict keys $new_names] { inst_box [$block findInst $name] }]
set removed_fill {}
foreach entry $fill_cells {
  lassign $entry name master x y orient status source
  set fill_master [$db findMaster $master]
  set box [list $x $y [expr {$x + [$fill_master getWidth]}] [expr {$y + [$fill_master getHeight]}]]
  set covered 0
  foreach other $new_boxes {
    if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
        [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed_fill [list $name $master $x $y]
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
}
global_connect
set placed_estimate [fast_hold $ends]

# wires of the nets whose pins changed go, and the incremental route lays them again with the new nets
set rerouted {}
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
foreach name [dict values $hold_cells] {
  lappend rerouted [[[[$block findInst $name] findITerm Y] getNet] getName]
}
global_route -end_incremental

# detailed route of what changed
# antennas are cured with metal alone, so that the hold cells stay the only new cells
set route_time_limit 3600
set route_start [clock seconds]
detailed_route -output_drc $report_dir/${prefix}route_drc.rpt -droute_time_limit $route_time_limit -bridge_antennas \
  -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  save_stage ${prefix}failed
  error "eco: $violations routing violations left, see ${prefix}route_drc.rpt"
}

# the gaps beside the hold cells, each threshold voltage with its own fill
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ${prefix}fill_ $fillers
global_connect
check_placement
foreach inst $kept {
  $inst setDoNotTouch 0
}

# placement against the start
set moved {}
set missing {}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [dict get $start_places $name] master x y orient
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved or changed, first [lindex $moved 0]"
}
set removed_names [lmap entry $removed_fill { lindex $entry 0 }]
if {[lsort $missing] ne [lsort $removed_names]} {
  error "eco: [llength $missing] start cells are gone, not the [llength $removed_fill] fill cells under hold cells"
}
set gap_fill 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}fill_* [$inst getName]]} {
    incr gap_fill
  }
}
save_stage eco

# sign-off's parasitics of the unchanged nets
# a rewired net keeps its old pins in sign-off's file and would be timed on wires that are gone, so it is left out
# and keeps the flow's extraction, as the new nets do
set rewired {}
foreach name $rerouted {
  dict set rewired $name 1
}
foreach label {FF SS} {
  set source [open $signoff_dir/parasitics/$label.spef]
  set copy [open $build_dir/${prefix}unchanged_$label.spef w]
  set left_out {}
  set skipping 0
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key net_name] &&
        [dict exists $rewired [string map {\\ {}} $net_name]]} {
      dict set left_out $key 1
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set skipping [expr {[dict exists $left_out $key] || [dict exists $rewired [string map {\\ {}} $key]]}]
    }
    if {!$skipping} {
      puts $copy $line
    } elseif {$line eq "*END"} {
      set skipping 0
    }
  }
  close $source
  close $copy
}

# readings of the result
foreach mode $modes {
  foreach corner {fast slow} {
    set label [dict get {fast FF slow SS} $corner]
    read_timing ${prefix}after_flow_${mode}_$label $build_dir/eco.odb $corner $mode extract
    read_timing ${prefix}after_signoff_${mode}_$label $build_dir/eco.odb $corner $mode both
  }
}

# reports
proc signoff_figure {key} {
  global signoff_dir
  set stream [open $signoff_dir/report.json]
  set text [read $stream]
  close $stream
  if {![regexp "\"$key\": (-?\[0-9.e-\]+)" $text -> value]} {
    return -
  }
  return [format %.2f [expr {$value * 1000}]]
}

set stream [open $report_dir/${prefix}timing.txt w]
puts $stream [format "%-32s %-10s %-6s %-6s %9s %9s %15s %15s" reading parasitics mode corner setup hold \
  "sign-off setup" "sign-off hold"]
foreach reading $readings {
  lassign $reading name parasitics mode corner setup hold
  set signoff_setup -
  set signoff_hold -
  if {[string match *before_signoff* $name]} {
    set label [dict get {fast FF slow SS} $corner]
    set signoff_setup [signoff_figure setup_slack_${mode}_${label}_ns]
    set signoff_hold [signoff_figure hold_slack_${mode}_${label}_ns]
  }
  puts $stream [format "%-32s %-10s %-6s %-6s %9.2f %9.2f %15s %15s" $name $parasitics $mode $corner $setup $hold \
    $signoff_setup $signoff_hold]
}
close $stream

set after_hold {}
set after_setup {}
foreach mode $modes {
  foreach kind {flow signoff} {
    dict set after_hold $kind $mode [read_watched ${prefix}after_${kind}_${mode}_FF]
    dict set after_setup $kind $mode [read_watched ${prefix}after_${kind}_${mode}_SS]
  }
}
proc slack_or_dash {slacks args} {
  if {![dict exists $slacks {*}$args] || ![string is double -strict [dict get $slacks {*}$args]]} {
    return -
  }
  return [format %.2f [dict get $slacks {*}$args]]
}
set stream [open $report_dir/${prefix}ends.txt w]
puts $stream "hold at FF / setup at SS of each repaired end in ps, before on sign-off's parasitics, after on"
puts $stream "sign-off's parasitics with the new and rewired nets extracted (signoff) and on the flow's extraction (flow)"
puts $stream [format "%-46s %-20s %14s %14s %8s %14s %14s %14s %14s" end cell "before func" "before shift" \
  aim "after func" "after shift" "flow func" "flow shift"]
foreach pin $ends {
  set name [dict get $hold_cells $pin]
  set cell [get_property [get_cells $name] ref_name]
  set columns {}
  foreach mode $modes {
    lappend columns "[slack_or_dash $start_slacks $mode $pin]/[slack_or_dash $start_setup $mode $pin setup]"
  }
  lappend columns [format %.2f [predicted_hold $pin $placed_estimate]]
  foreach kind {signoff flow} {
    foreach mode $modes {
      set hold [slack_or_dash $after_hold $kind $mode $pin hold]
      lappend columns "$hold/[slack_or_dash $after_setup $kind $mode $pin setup]"
    }
  }
  puts $stream [format "%-46s %-20s %14s %14s %8s %14s %14s %14s %14s" $pin $cell {*}$columns]
}
close $stream

set stream [open $report_dir/${prefix}cells.txt w]
set kinds {}
dict for {pin name} $hold_cells {
  dict incr kinds [get_property [get_cells $name] ref_name]
}
puts $stream "hold cells [dict size $hold_cells] at [llength $ends] ends"
dict for {master count} $kinds {
  puts $stream [format "  %-22s %4d" $master $count]
}
puts $stream "start cells moved [llength $moved]"
puts $stream "fill removed [llength $removed_fill], gap fill added $gap_fill"
puts $stream "nets routed again [llength $rerouted]"
puts $stream "detailed route violations $violations, $route_seconds s"
dict for {pin name} $hold_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $stream [format "%-20s %-22s %9.3f %9.3f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $pin]
}
close $stream

set stream [open $report_dir/${prefix}fill_removed.txt w]
foreach entry $removed_fill {
  lassign $entry name master x y
  puts $stream [format "%-28s %-24s %9.3f %9.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream

set stream [open $report_dir/${prefix}nets.txt w]
puts $stream [join $rerouted \n]
close $stream
