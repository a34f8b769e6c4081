source $::env(FLOW_DIR)/setup.tcl
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set first_lane [[lindex $lanes 0] getBBox]
set second_lane [[lindex $lanes 1] getBBox]
set lane_pitch [expr {([$second_lane xMin] - [$first_lane xMin]) / double($dbu)}]
set channel_x [expr {[$first_lane xMax] / double($dbu)}]
set channel [expr {[$second_lane xMin] / double($dbu) - $channel_x}]
set lane_top [expr {[$first_lane yMax] / double($dbu)}]

# strip, columns, band and mesh
# M5 and M6 pairs every 5.4 um over the rows as in the lane, the M6 ones in phase with a pair that fits the band
# of rows above the lanes. M7 pairs repeat 24 times a lane pitch, so that one pair stands in every channel and end
# column and ties the M6 pieces there, and the rest land on the lanes' M6 pins. M8 and M9 form the mesh, and the
# M9 straps are the array's supply pins. The drop analysis draws a lane's whole current from its M6 pins at the
# lane's middle, so the mesh there carries it all. The M7 pairs are drawn tight, and the pair centred in each
# channel puts one pair astride the middle of every lane, half a lane pitch away. M8 and M9 pairs every 5.4 um keep
# the 1.0 um that straps wider than 1 um need between them.
set band_y {}
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$y >= $lane_top && ($band_y eq "" || $y < $band_y)} {
    set band_y $y
  }
}
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset [expr {fmod($band_y + 0.1 - $core_y, $m6_pitch)}]
set m7_width 0.544
set m7_pitch [expr {round($lane_pitch / 24 * $dbu) / double($dbu)}]
set m7_spacing 0.6
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset [expr {fmod($channel_x + ($channel - $m7_pair) / 2 - $core_x, $m7_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 1.25
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.4 -offset 1.25
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# vias above M6 keep the deck's cut spacing only at these pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# the M7 straps land on each lane's M6 supply pins
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# each rail has a bump every 50 um in both directions, VSS offset from VDD by half a pitch each way; a bump feeds
# the M9 straps of its net under its 16 um pad, at the pad's height, with the typical corner's supply, where the
# drop is judged
set bump_pitch 50.0
set pad_size 16.0
set supply {VDD 0.70 VSS 0.0}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set report_dir $::env(REPORT_DIR)
foreach net_name {VDD VSS} start [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set stream [open $report_dir/bumps_$net_name.vsrc w]
  set count 0
  for {set y $start} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) <= $pad_size / 2} {
          puts $stream [format "%.3f, %.3f, 1.600, %.2f" $strap $y [dict get $supply $net_name]]
          incr count
        }
      }
    }
  }
  close $stream
  puts "bumps: $count source points on $net_name"
}

save_stage pdn
