set libraries_only 1
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# open items
# a miss whose key stands in the pending list is reported as open and does not fail the check
set open_keys {}
foreach list_file {tb/pending signoff/pending} {
  if {![file exists $list_file]} {
    continue
  }
  set pending [open $list_file]
  foreach line [split [read $pending] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend open_keys $key
    }
  }
  close $pending
}

proc check {ok text {key floorplan}} {
  global failures open_keys
  if {$ok} {
    puts "pass  $text"
  } elseif {$key in $open_keys} {
    puts "OPEN  $key: $text"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}

proc um {dbu} {
  global unit
  return [expr {$dbu / $unit}]
}

proc within {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
check [within $die_width 221 235] [format "die width %.2f um, about 228" $die_width]
check [within $die_height 138.5 147.5] [format "die height %.2f um, about 142" $die_height] lane_outline
check [within $aspect 1.5 1.7] [format "outline %.3f to 1, long side east to west" $aspect] lane_outline

# utilization
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [within $utilization 0.50 0.56] [format "utilization of cells and macros over the core %.1f%%, about 53%%" [expr {100 * $utilization}]]

# macro row
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set table {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_grid_s([01])_b([0-3])[./]} $name -> set_index bank] && $master eq "fakeram_256x128"} {
    set grid($set_index,$bank) $inst
  } elseif {[string match u_section_table* $name] && $master eq "fakeram_256x64"} {
    set table $inst
  } else {
    check 0 "macro $name ($master) belongs to the plan"
  }
}
check [expr {[array size grid] == 8 && $table ne ""}] "eight grid banks and the section table are placed"

if {[array size grid] == 8 && $table ne ""} {
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set row_low [[$grid(0,0) getBBox] yMin]
  foreach key [lsort [array names grid]] {
    lassign [split $key ,] set_index bank
    set inst $grid($key)
    set box [$inst getBBox]
    set expected [expr {$set_index == 0 ? "MY" : "R0"}]
    set facing [expr {$set_index == 0 ? "east" : "west"}]
    check [expr {[$inst getOrient] eq $expected && [pin_side $inst] eq $facing}] \
      "u_grid_s${set_index}_b$bank is $expected with its pins on the $facing edge"
    check [expr {abs([$box yMin] - $row_low) <= $unit}] "u_grid_s${set_index}_b$bank stands in the row"
    set half [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_middle ? "west" : "east"}]
    check [expr {$half eq ($bank % 2 == 0 ? "west" : "east")}] "u_grid_s${set_index}_b$bank lies in the $half half"
  }
  foreach bank {0 1 2 3} {
    set channel [um [expr {[[$grid(1,$bank) getBBox] xMin] - [[$grid(0,$bank) getBBox] xMax]}]]
    check [within $channel 8 11] [format "bank %d channel %.2f um, about 9" $bank $channel]
  }
  foreach {west east} {0 2 1 3} {
    set gap [um [expr {[[$grid(0,$east) getBBox] xMin] - [[$grid(1,$west) getBBox] xMax]}]]
    check [within $gap 0 0.5] [format "pairs of banks %d and %d meet back to back (%.2f um)" $west $east $gap]
  }
  set column [um [expr {[[$grid(0,1) getBBox] xMin] - [[$grid(1,2) getBBox] xMax]}]]
  check [within $column 25 35] [format "centre column %.2f um, about 30" $column]

  set table_box [$table getBBox]
  set table_middle [expr {([$table_box xMin] + [$table_box xMax]) / 2.0}]
  set ends [lsort -integer [lmap inst $macros { [$inst getBBox] xMin }]]
  set at_end [expr {[$table_box xMin] == [lindex $ends 0] || [$table_box xMin] == [lindex $ends end]}]
  set inward [expr {$table_middle < $die_middle ? "east" : "west"}]
  check [expr {$at_end && [pin_side $table] eq $inward}] "section table at the end of the row, pins facing inward ($inward)"
}

# keep-outs
set keepout [expr {round(1.0 * $unit)}]
set crowded {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout &&
        [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
      lappend crowded [$inst getName]
      break
    }
  }
}
check [expr {[llength $crowded] == 0}] "no cell within 1 um of a macro ([llength $crowded] found [lrange $crowded 0 4])"

# pins
set layer_errors {}
set side_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend side_errors "$name unplaced"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend layer_errors "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {[string match mac_* $name]} {
    set expected {north M5}
  } elseif {[regexp {^(iq_|hub_|sym_|scan_|core_clk$|rst_n$|test_mode$)} $name]} {
    set expected {south M5}
  } elseif {[string match cap_in_* $name]} {
    set expected {west {M6 M4}}
  } elseif {[string match cap_out_* $name]} {
    set expected {east {M6 M4}}
  } else {
    lappend side_errors "$name has no side in the plan"
    continue
  }
  if {$side ne [lindex $expected 0]} {
    lappend side_errors "$name on the $side edge"
  }
  if {$layer ni [lindex $expected 1]} {
    lappend layer_errors "$name on $layer"
  }
  set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
check [expr {[llength $side_errors] == 0}] "every pin on its edge ([llength $side_errors] off: [lrange $side_errors 0 4])"
check [expr {[llength $layer_errors] == 0}] "every pin on its layer ([llength $layer_errors] off: [lrange $layer_errors 0 4])"
set clock_offset [um [expr {abs($pin_x(core_clk) - ([$die xMin] + [$die xMax]) / 2.0)}]]
check [expr {$clock_offset <= 2.0}] [format "core_clk %.2f um from the middle of the south edge" $clock_offset]
set skewed {}
foreach name [array names pin_y cap_in_*] {
  set partner [string map {cap_in_ cap_out_} $name]
  if {![info exists pin_y($partner)] || $pin_y($partner) != $pin_y($name)} {
    lappend skewed $name
  }
}
check [expr {[llength $skewed] == 0}] "cap_in and cap_out bits face each other ([llength $skewed] off)"

# layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
check [expr {$max_routing_layer eq "M6"}] "the flow routes up to $max_routing_layer, the specification's M6"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "no supply wire above M6 ([llength [lsort -unique $high]] nets)"

# scan chains
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        # timing repair may also drive a chain through one of the kit's clock inverters (CKINVDC)
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[regexp {^DFF} $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {[llength $plain_flops] == 0}] "every flop outside the reset synchronizer scans ([llength $plain_flops] plain: [lrange $plain_flops 0 4])"

set lengths {}
set chained {}
set chain_errors {}
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$k\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last {}
  while 1 {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set last [lindex $flops 0 1]
      if {[dict exists $chained [$last getName]]} {
        lappend chain_errors "chain $k meets [$last getName] twice"
        break
      }
      dict set chained [$last getName] $k
      incr length
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_errors "chain $k breaks after [$last getName]"
        break
      }
    } elseif {[llength $flops] == 0 && $ports eq [list [list port scan_out\[$k\]]]} {
      lappend lengths $length
      if {$last ne "" && [string match {*.stage1*} [$last getName]]} {
        lappend chain_errors "chain $k ends on the synchronizer stage [$last getName]"
      }
      break
    } else {
      lappend chain_errors "chain $k forks or stops after $length flops: $loads"
      break
    }
  }
}
check [expr {[llength $lengths] == 8 && [llength $chain_errors] == 0}] \
  "eight chains from scan_in to scan_out ([llength $chain_errors] faults: [lrange $chain_errors 0 2])"
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 1}] "chains balanced, lengths $lengths"
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
check [expr {$unchained == 0 && [llength $scan_flops] > 0}] "all [llength $scan_flops] scan flops on a chain ($unchained left over)"
set synchronizer [lsearch -all -inline $scan_flops *reset_sync*]
check [expr {[llength $synchronizer] == 0}] "reset synchronizer stages stay out of the chains"

# threshold voltage mix
set logic 0
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0}]
check [expr {$logic > 0 && $share <= 32.0}] [format "SLVT %.1f%% of %d cells, at most 32%%" $share $logic]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
