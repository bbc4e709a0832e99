# Power grid of alphorn_mrg

source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 straps whose M9 shapes are the pins. M6
# and M8 run the same way, so M7 joins them where it crosses each; a via stack from M6 straight
# to M8 would leave M7 plates far wider than the layer allows.
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.2 -pitch 21.6 -offset 16.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 5.4

# Add an M7 pair under the outermost M9 pair at each side, each strap centred on its M9 strap.
# The regular M7 straps start 16 to 18 um in from the core's edges, and without these the cells
# at the edges draw their current over that length of M6.
set last_pair [expr {int(floor(($core_w - 5.4 - 3.6) / 21.6))}]
foreach offset [list 5.4 [expr {5.4 + $last_pair * 21.6}]] {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.256 -pitch 21.6 -offset $offset -number_of_straps 1
}

# Halve the M5 pitch over the lane array, which holds the sensor too
set first [expr {int(ceil((0.29 * $core_w - 3.24) / 4.32))}]
set last [expr {int(floor((0.78 * $core_w - 3.24) / 4.32))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 \
    -offset [expr {3.24 + $first * 4.32}] -number_of_straps [expr {$last - $first + 1}]

# Halve the M6 pitch across the sensor's height
set sensor_box [[$block findInst u_sensor] getBBox]
set low [expr {[$sensor_box yMin] / double($dbu) - $core_y - 10.0}]
set high [expr {[$sensor_box yMax] / double($dbu) - $core_y + 10.0}]
set first [expr {int(ceil(($low - 3.24) / 4.32))}]
set last [expr {int(floor(($high - 3.24) / 4.32))}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 \
    -offset [expr {3.24 + $first * 4.32}] -number_of_straps [expr {$last - $first + 1}]

# Vias between the layers; the cut pitches above M5 keep the V6 and V8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories and sensor: their M4 supply pins strapped on M5, densest over the sensor
define_pdn_grid -name memories -macro -cells {fakeram_256x64 sram_1r1w_128x64} -voltage_domains Core -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

define_pdn_grid -name sensor -macro -cells {thermal_droop_sensor} -voltage_domains Core -halo 1.0
add_pdn_stripe -grid sensor -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.27
add_pdn_connect -grid sensor -layers {M4 M5}
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
