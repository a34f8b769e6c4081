# sync_2ff and reset_sync call their first register stage1
set first_stage_pattern {*.stage1*}
set excluded_pattern {*reset_sync*}

# leaves under one clock net are walked nearest first among those whose clock comes at most this much later, in ps
set leaf_tolerance 2.0

proc replace_scan_flops {} {
  global excluded_pattern
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] || [string match $excluded_pattern $name]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced, [llength $kept] left out: [lsort $kept]"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan outputs come out of synthesis tied low, through a port buffer or straight from a tie cell
proc drive_scan_output {name net} {
  set block [ord::get_db_block]
  set out_net [port_net $name]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan: $name has no driver to replace"
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } elseif {[string match TIE* [[$driver_inst getMaster] getName]]} {
    set tie_net $out_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  } else {
    error "scan: $name is driven by [$driver_inst getName], not by a tie"
  }
  if {$tie_net ne $out_net && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

proc stitch_scan_chains {report} {
  global first_stage_pattern chain_count
  set placed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set stream [open $report w]
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $chain_count}]
    set strip [lrange $placed $start [expr {$end - 1}]]
    set start $end

    # north through the west half, back south through the east half
    set middle [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set chain [lmap entry [concat $west $east] { lindex $entry 2 }]

    # the crossing check rejects a chain that ends on a synchronizer's first stage, so such a flop moves up one place
    set tail [expr {[llength $chain] - 1}]
    while {$tail >= 0 && [string match $first_stage_pattern [[lindex $chain $tail] getName]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain $k holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    set previous [port_net scan_in\[$k\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      }
      set previous [$output getNet]
    }
    drive_scan_output scan_out\[$k\] $previous
    puts $stream "chain $k length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
  close $stream
  puts "scan: $total flops in $chain_count chains"
}

# scan order on the built clock tree
# net_driver comes from clock.tcl, which the tree stage reads first

# clock nets from the root down to a leaf net, through buffers, inverters and clock gates
proc clock_branch {net} {
  set branch [list [$net getName]]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan: clock driver [$inst getName] has no clock input"
    }
    set net [$input getNet]
    set branch [linsert $branch 0 [$net getName]]
  }
  return $branch
}

# a chain's own scan_in net, past the port buffer
proc chain_head_net {port} {
  set net [port_net $port]
  for {set step 0} {$step < 8} {incr step} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [net_driver $net]]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  error "scan: $port reaches no scan input through port buffers"
}

# the input that carries a chain's last flop out to scan_out, behind the buffers that serve it alone
# repair may drive a long tail through inverters, and may have tapped it off the complement of the flop's output.
# An even count keeps the chain's polarity. An odd one is taken out, back to the port's own buffer, whose input is
# returned, and repair buffers the new tail again.
proc chain_tail_input {port} {
  set net [port_net $port]
  set inverters 0
  set cells {}
  for {set step 0} {$step < 16} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
    set upstream [$input getNet]
    set upstream_driver [net_driver $upstream]
    if {$upstream_driver eq "NULL"} {
      break
    }
    set loads [expr {[llength [$upstream getITerms]] - 1 + [llength [$upstream getBTerms]]}]
    if {[string match SDFH* [[[$upstream_driver getInst] getMaster] getName]] || $loads > 1} {
      if {$inverters % 2 == 0} {
        return $input
      }
      if {[string match INV* [[[lindex $cells 0] getMaster] getName]]} {
        error "scan: $port is driven by an inverter"
      }
      foreach cell [lrange $cells 1 end] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {$output ne [[[lindex $cells 0] findITerm A] getNet]} {
          odb::dbNet_destroy $output
        }
      }
      puts "scan: the tail of $port through $inverters inverters is taken out"
      return [[lindex $cells 0] findITerm A]
    }
    set net $upstream
  }
  error "scan: $port is not driven from a scan flop through buffers and inverters"
}

# buffers and inverters left with no load once the chains move
proc remove_unloaded_drivers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# greedy walk through a group of flops from a starting point, nearest flop first
proc nearest_walk {flops x y} {
  set walk {}
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk $flop
    lassign [$flop getLocation] x y
  }
  return $walk
}

# leaf nets in tree order
# leaves under one net run from the latest clock to the earliest, so a link between them captures at most the
# tolerance later than it launches, and larger branches go west to east so that each chain keeps to one part of the lane
proc order_tree {node children leaf_arrival centroid} {
  if {![dict exists $children $node]} {
    return [list $node]
  }
  set leaves {}
  set branches {}
  foreach child [dict keys [dict get $children $node]] {
    if {[dict exists $children $child]} {
      lappend branches [list $child [lindex [dict get $centroid $child] 0]]
    } else {
      lappend leaves [list $child [dict get $leaf_arrival $child]]
    }
  }
  set order {}
  foreach entry [lsort -real -index 1 $branches] {
    lappend order {*}[order_tree [lindex $entry 0] $children $leaf_arrival $centroid]
  }
  lappend order {*}[order_leaves [lsort -real -decreasing -index 1 $leaves] $centroid]
  return $order
}

# latest clock first, then the nearest leaf whose clock comes at most the tolerance later than the current one
proc order_leaves {leaves centroid} {
  global leaf_tolerance
  if {![llength $leaves]} {
    return {}
  }
  set entry [lindex $leaves 0]
  set leaves [lrange $leaves 1 end]
  set order [list [lindex $entry 0]]
  set arrival [lindex $entry 1]
  while {[llength $leaves]} {
    lassign [dict get $centroid [lindex $order end]] x y
    set best 0
    set best_distance {}
    set index 0
    foreach candidate $leaves {
      lassign $candidate name candidate_arrival
      lassign [dict get $centroid $name] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$candidate_arrival <= $arrival + $leaf_tolerance && ($best_distance eq "" || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $leaves $best]
    set leaves [lreplace $leaves $best $best]
    lappend order [lindex $entry 0]
    set arrival [lindex $entry 1]
  }
  return $order
}

proc restitch_scan_chains {report} {
  global first_stage_pattern chain_count
  set block [ord::get_db_block]

  # chain ends at the ports
  set heads {}
  set tails {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend heads [chain_head_net scan_in\[$k\]]
    lappend tails [chain_tail_input scan_out\[$k\]]
  }

  # flops by leaf net, with the hold-corner clock arrival of each leaf
  set flops [scan_flops]
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_arrival {}
  set children {}
  set centroid {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
    }
    dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
    set branch [clock_branch [$block findNet $leaf]]
    for {set i 0} {$i < [llength $branch] - 1} {incr i} {
      dict set children [lindex $branch $i] [lindex $branch [expr {$i + 1}]] 1
    }
    foreach inst $members {
      lassign [$inst getLocation] x y
      foreach node $branch {
        if {[dict exists $centroid $node]} {
          lassign [dict get $centroid $node] sum_x sum_y count
          dict set centroid $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        } else {
          dict set centroid $node [list $x $y 1]
        }
      }
    }
  }
  dict for {node entry} $centroid {
    lassign $entry sum_x sum_y count
    dict set centroid $node [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
  }
  set roots [lsort -unique [lmap leaf [dict keys $groups] { lindex [clock_branch [$block findNet $leaf]] 0 }]]
  if {[llength $roots] != 1} {
    error "scan: scan flops hang on [llength $roots] clock roots: $roots"
  }

  # one walk through every flop, cluster by cluster
  set sequence {}
  set x 0
  set y 0
  foreach leaf [order_tree [lindex $roots 0] $children $leaf_arrival $centroid] {
    set walk [nearest_walk [dict get $groups $leaf] $x $y]
    lappend sequence {*}$walk
    lassign [[lindex $walk end] getLocation] x y
  }
  set total [llength $sequence]
  if {$total != [llength $flops]} {
    error "scan: tree order holds $total of [llength $flops] scan flops"
  }

  # cut into chains, each on the port pair nearest its ends
  set pieces {}
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $chain_count}]
    lappend pieces [lrange $sequence $start [expr {$end - 1}]]
    set start $end
  }
  set chains [assign_chain_ports $pieces]

  # stitch
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  foreach tail $tails {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
  }
  set stream [open $report w]
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    # no chain may end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [string match $first_stage_pattern [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $k holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [lindex $heads $k]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
    }
    [lindex $tails $k] connect $previous
    puts $stream "chain $k length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
  close $stream
  set removed [remove_unloaded_drivers [lsort -unique $old_nets]]
  report_scan_links
  puts "scan: $total flops in $chain_count chains on [dict size $groups] clock leaves, $removed unloaded buffers removed"
}

# chain to port pair, by the shortest sum of distances from scan_in to the first flop and from the last flop to scan_out
proc assign_chain_ports {pieces} {
  global chain_count
  set block [ord::get_db_block]
  set cost {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set in_box [[lindex [[$block findBTerm scan_in\[$k\]] getBPins] 0] getBBox]
    set out_box [[lindex [[$block findBTerm scan_out\[$k\]] getBPins] 0] getBBox]
    for {set p 0} {$p < [llength $pieces]} {incr p} {
      lassign [[lindex $pieces $p 0] getLocation] first_x first_y
      lassign [[lindex $pieces $p end] getLocation] last_x last_y
      dict set cost $k $p [expr {abs([$in_box xMin] - $first_x) + abs([$in_box yMin] - $first_y) +
                                 abs([$out_box xMin] - $last_x) + abs([$out_box yMin] - $last_y)}]
    }
  }

  # every assignment is tried, which is cheap for eight chains
  set indices {}
  for {set p 0} {$p < [llength $pieces]} {incr p} {
    lappend indices $p
  }
  set best {}
  set best_cost {}
  foreach order [permutations $indices] {
    set sum 0
    for {set k 0} {$k < $chain_count} {incr k} {
      incr sum [dict get $cost $k [lindex $order $k]]
    }
    if {$best_cost eq "" || $sum < $best_cost} {
      set best $order
      set best_cost $sum
    }
  }
  return [lmap p $best { lindex $pieces $p }]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# links by the clock net that the two flops share
proc report_scan_links {} {
  set counts {}
  foreach inst [scan_flops] {
    set driver [net_driver [[$inst findITerm SI] getNet]]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      dict incr counts port
      continue
    }
    set launch [[[$driver getInst] findITerm CLK] getNet]
    set capture [[$inst findITerm CLK] getNet]
    if {$launch eq $capture} {
      dict incr counts "same leaf"
    } elseif {[lindex [clock_branch $launch] end-1] eq [lindex [clock_branch $capture] end-1]} {
      dict incr counts "sibling leaves"
    } else {
      dict incr counts "farther apart"
    }
  }
  puts "scan: links $counts"
}
