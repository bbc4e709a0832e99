# Floorplan of alphorn_mrg

source flow/setup.tcl

# Read the technology, the cells of three thresholds and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/sram_1r1w_128x64.lef
read_lef views/thermal_droop_sensor.lef

read_verilog $build/synth.v
link_design $top
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized area: 56% utilization, width to height 1.3
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / 0.56}]
set rows [expr {int(round(sqrt($core_area / 1.3) / 0.27))}]
set sites [expr {int(round($core_area / ($rows * 0.27) / 0.054))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %d rows of %d sites" $cell_area $macro_area $rows $sites]
set core_w [expr {$sites * 0.054}]
set core_h [expr {$rows * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$core_w + 2.16}] [expr {$core_h + 2.16}]] \
    -core_area [list 1.08 1.08 [expr {$core_w + 1.08}] [expr {$core_h + 1.08}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $core_w $core_h $core_x $core_y]

# Put a macro's corner on the M4 track grid in y and the site grid in x
proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Memories of one store in bank or lane order, found by a pattern whose group is the index;
# the index stands in a wrapper's name (u_field_3) or in its generate block (gen_field[3])
proc macros_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index [$inst getName]]
        }
    }
    if {![llength $found]} {
        error "no memory matches $pattern"
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
    [$::block findInst $name] setPlacementStatus FIRM
}

# Stack macros upwards from a bottom edge, or downwards from a top edge, on multiples of 2.16 um
# with at least 1 um between them, so that wires to the pins next to a corner keep their spacing
proc place_column {names x y side orientation} {
    set pitches {}
    foreach name $names {
        set master [[$::block findInst $name] getMaster]
        lappend pitches [expr {ceil(([$master getHeight] / double($::dbu) + 1.0) / 2.16) * 2.16}]
    }
    if {$side eq "down"} {
        set y [expr {floor(($y - [tcl::mathop::+ {*}$pitches]) / 2.16) * 2.16}]
    } else {
        set y [expr {ceil($y / 2.16) * 2.16}]
    }
    foreach name $names pitch $pitches {
        place_fixed $name $x $y $orientation
        set y [expr {$y + $pitch}]
    }
}

# Zones from west to east: hub to 29%, lane array to 78%, descriptor store to the east edge
set hub_end [expr {$core_x + 0.29 * $core_w}]
set lanes_end [expr {$core_x + 0.78 * $core_w}]
set memory_width 16.72

# Hub: collocated store (pins east) and above line (pins west) face the hub logic between
# them; the motion field stands back to back with the above line, its pins facing the lanes.
set spare [expr {0.29 * $core_w - 6.0 - 3 * $memory_width - 1.0}]
set collocated_x [expr {$core_x + 6.0}]
set above_x [expr {$collocated_x + $memory_width + 0.6 * $spare}]
set field_x [expr {$above_x + $memory_width + 1.0}]
place_column [macros_matching {^u_hub\..*(?:u_|gen_)col(?:_|\\?\[)(\d+)}] $collocated_x $core_y up MY
place_column [macros_matching {^u_hub\..*(?:u_|gen_)above(?:_|\\?\[)(\d+)}] $above_x $core_y up R0
place_column [macros_matching {^u_hub\..*(?:u_|gen_)field(?:_|\\?\[)(\d+)}] $field_x $core_y up MY

# Lane array: rows of four tiles, lane i in row i/4 from the north and column i%4;
# each snapshot memory stands at its tile's north-west corner with pins facing the lane logic.
set snapshots [macros_matching {^(?:u_lane_|gen_lane\\?\[)(\d+)\D.*snapshot}]
set lane_rows [expr {[llength $snapshots] / 4}]
set tile_w [expr {($lanes_end - $hub_end) / 4.0}]
set tile_h [expr {$core_h / $lane_rows}]
set lane 0
foreach name $snapshots {
    set x [expr {$hub_end + ($lane % 4) * $tile_w + 2.0}]
    set top [expr {$core_y + $core_h - ($lane / 4) * $tile_h - 1.0}]
    place_column [list $name] $x $top down MY
    incr lane
}

# East: descriptor banks in pairs at the north and south ends, pins facing the scheduler,
# with the hypothesis and commit logic between the pairs.
set descriptors [macros_matching {^u_sched\..*(?:u_|gen_)desc(?:_|\\?\[)(\d+)}]
set desc_x [expr {$lanes_end + 3.0}]
place_column [lrange $descriptors 0 1] $desc_x [expr {$core_y + $core_h}] down MY
place_column [lrange $descriptors 2 3] $desc_x $core_y up MY

# Sensor: centre at 40% of the width and 55% of the height, pins facing west
set sensor [$block findInst u_sensor]
set sensor_w [expr {[[$sensor getMaster] getWidth] / double($dbu)}]
set sensor_h [expr {[[$sensor getMaster] getHeight] / double($dbu)}]
set sensor_x [expr {$core_x + 0.40 * $core_w - $sensor_w / 2}]
set sensor_y [expr {$core_y + 0.55 * $core_h - $sensor_h / 2}]
place_macro -macro_name u_sensor -location [list [snap $sensor_x 0.432] [snap $sensor_y 0.048]] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# Keep standard cells 5 um clear of the sensor. This holds the 2 um halo, and keeps clock
# buffers at their 5 um however later repairs move them. The halo also cuts the rows there,
# so that no tap lies under the blockage.
set box [$sensor getBBox]
set reach [expr {5 * $dbu}]
odb::dbBox_create $sensor $reach $reach $reach $reach
odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
set halo [expr {2 * $dbu}]
set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

# Block M1 to M3 over the sensor and its halo
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$halo_box
}

# Block M4 over the halo but for a window in front of the pins; the sensor's own
# obstructions cover its body, and its supply pins there are strapped from M5.
set pin_low [$box yMax]
set pin_high [$box yMin]
foreach term [[$sensor getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            set pin_low [expr {min($pin_low, [$box yMin] + [$shape yMin])}]
            set pin_high [expr {max($pin_high, [$box yMin] + [$shape yMax])}]
        }
    }
}
set window [expr {$dbu / 5}]
set m4 [$tech findLayer M4]
lassign $halo_box left bottom right top
odb::dbObstruction_create $block $m4 $left $bottom $right [$box yMin]
odb::dbObstruction_create $block $m4 $left [$box yMax] $right $top
odb::dbObstruction_create $block $m4 [$box xMax] [$box yMin] $right [$box yMax]
odb::dbObstruction_create $block $m4 $left [$box yMin] [$box xMin] [expr {$pin_low - $window}]
odb::dbObstruction_create $block $m4 $left [expr {$pin_high + $window}] [$box xMin] [$box yMax]

# Fence each relay station on the pass-through, a quarter of the height in from its edge,
# east of the snapshot memories of tile column 2
set fence_x [expr {$hub_end + 2 * $tile_w + 2.0 + $memory_width + 1.0}]
set fence_w [expr {$hub_end + 3 * $tile_w - $fence_x}]
foreach {station centre} [list u_relay_n 0.75 u_relay_s 0.25] {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match ${station}?* [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set fence_h [expr {$area / 0.55 / $fence_w}]
    set y [expr {$core_y + $centre * $core_h - $fence_h / 2}]
    set region [odb::dbRegion_create $block $station]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($fence_x + $fence_w) * $dbu)}] [expr {round(($y + $fence_h) * $dbu)}]
    set group [odb::dbGroup_create $region $station]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %s fenced in %.1f x %.1f um with %d cells" $station $fence_w $fence_h [llength $members]]
}

# Pins by edge, in microns along the die
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc edge_span {edge low high} {
    set length [expr {$edge in {left right} ? $::die_h : $::die_w}]
    format "%s:%.2f-%.2f" $edge [expr {$low * $length}] [expr {$high * $length}]
}

# West, north to south: AXI4-Lite, clocks and resets, the droop alarm at the sensor's height,
# collocated port, test ports
set_io_pin_constraint -region [edge_span left 0.78 0.98] -pin_names [ports_named s_axi_*]
set_io_pin_constraint -region [edge_span left 0.60 0.70] -pin_names [ports_named {clk axi_clk sns_clk rst_n axi_rst_n}]
set_io_pin_constraint -region [edge_span left 0.26 0.48] -pin_names [ports_named col_*]
set_io_pin_constraint -region [edge_span left 0.02 0.22] -pin_names [ports_named {scan_en test_mode scan_in* scan_out*}]
place_pin -pin_name droop_alarm -layer M4 -location [list 0 [expr {[$box yMin] / double($dbu) + $sensor_h / 2}]] -force_to_die_boundary

# East: list ports on the north and south halves, hypothesis and commit ports between them
set_io_pin_constraint -region [edge_span right 0.57 0.98] -pin_names [ports_named lst0_*]
set_io_pin_constraint -region [edge_span right 0.43 0.57] -pin_names [ports_named {hyp0_* hyp1_* cmt_*}]
set_io_pin_constraint -region [edge_span right 0.02 0.43] -pin_names [ports_named lst1_*]

# North and south: the pass-through at 62% of the width
set pass_low [expr {0.62 - 12.0 / $die_w}]
set pass_high [expr {0.62 + 12.0 / $die_w}]
set_io_pin_constraint -region [edge_span top $pass_low $pass_high] -pin_names [ports_named {pix_n_* pix_rst_n}]
set_io_pin_constraint -region [edge_span bottom $pass_low $pass_high] -pin_names [ports_named pix_s_*]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Taps, with rows cut 2 um from every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Scan flops in place of plain ones
source flow/scan.tcl
swap_scan_flops

save_stage 1_floorplan
