source $::env(FLOW_DIR)/setup.tcl
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6, and the M6 straps are the supply pins that the top's M7 lands on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# clock root
# the tree's root buffer and the SRAM clock source stand above the core_clk pin, where the lane draws its largest
# local current, so the M5 straps there come at half the pitch, level with the pin and 12 um to either side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0 / $dbu}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set root_window 12.0
set first [expr {int(ceil(($clock_x - $root_window - $core_x - 0.3 - 2.7) / 5.4))}]
set last [expr {int(floor(($clock_x + $root_window - $core_x - 0.3 - 2.7) / 5.4))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {0.3 + 2.7 + $first * 5.4}] -number_of_straps [expr {$last - $first + 1}]
puts [format "pdn: %d more M5 strap pairs around the clock pin at x %.1f um" [expr {$last - $first + 1}] $clock_x]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# M5 straps across each SRAM land on all of its M4 supply bars and meet the M6 straps above
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply net must be one connected piece that reaches its pins, macros included
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
