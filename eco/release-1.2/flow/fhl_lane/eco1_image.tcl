set libraries_only 1
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(IMAGE_DEF)
set image $::env(IMAGE_FILE)
set no_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# the cells that the change added, from the list that its stage writes
set stream [open $::env(NEW_CELLS)]
set names {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)} $line -> name]} {
    lappend names $name
  }
}
close $stream
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "image: no cell $name in $::env(IMAGE_DEF)"
  }
  gui::highlight_inst $name 1
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# the whole lane, and the part that holds the new cells
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {max(0.0, $value / double($dbu))}
}]
save_image -area $area -width 1600 {*}$no_supply -display_option {Nets/Signal false} [file rootname $image]_detail.png
save_image -area [list 0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
  -width 1600 {*}$no_supply $image
