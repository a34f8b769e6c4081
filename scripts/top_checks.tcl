read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(CHECK_OUT) w]

# standard cells by threshold voltage, without taps, fill and decaps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $stream [join [list cells [$block getName] $cells $slvt] \t]

# nets that bear an instance's name, which a parasitics file reads as that instance's pins
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
puts $stream [join [list names [$block getName] [llength $clashes] {*}[lrange $clashes 0 9]] \t]

# lane placements and the instances that reach into the space between neighbours
if {[info exists ::env(CHECK_LANE)]} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHECK_LANE)} {
      lappend lanes $inst
      set box [$inst getBBox]
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / $unit}]
      }]
      puts $stream [join [list lane [$inst getName] [$inst getOrient] {*}$corners] \t]
    }
  }
  # the buffers of the capture outputs, which the top's placement makes strong and keeps so
  set outputs 0
  set strong 0
  set weak {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match cap_* [$bterm getName]]} {
      continue
    }
    incr outputs
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match BUFx6f_* [$driver getName]]} {
      incr strong
    } else {
      lappend weak [$bterm getName]
    }
  }
  puts $stream [join [list outputs [$block getName] $outputs $strong {*}[lrange $weak 0 9]] \t]

  set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $lanes]
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
        lappend inside [$inst getName]
      }
    }
    puts $stream [join [list channel [$west getName] [$east getName] [format %.3f [expr {($right - $left) / $unit}]] \
      [llength $inside] {*}[lrange $inside 0 9]] \t]
  }
}
close $stream
