# Floorplan and scan checks of a placed or routed DEF
#
# CHECK_DEF=FILE CHECK_NETLIST=synth.v openroad -exit -no_splash scripts/check_floorplan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/sram_1r1w_128x64.lef
read_lef views/thermal_droop_sensor.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
    puts "check_floorplan: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

proc um {value} {
    expr {$value / $::dbu}
}

proc area_of {master} {
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

proc inside {x y box} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
puts [format "check_floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h [um [$die dx]] [um [$die dy]]]

# Outline: width to height 1.3
set aspect [expr {$core_w / $core_h}]
verdict [expr {abs($aspect - 1.3) <= 0.013}] [format "core aspect ratio %.3f (1.3 within 1%%)" $aspect]

# Starting utilization: synthesized cells and macros over the core, 56%
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set placed_area [expr {$placed_area + [area_of $master]}]
    }
}
set handle [open $::env(CHECK_NETLIST)]
set netlist [read $handle]
close $handle
set synth_area 0.0
foreach {match name} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(} $netlist] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        verdict 0 "netlist cell $name has no LEF"
        continue
    }
    set synth_area [expr {$synth_area + [area_of $master]}]
}
set core_area [expr {$core_w * $core_h}]
set start [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set now [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
verdict [expr {abs($start - 56.0) <= 1.0}] [format "starting utilization %.1f%% (56%% within 1 point)" $start]
puts [format "check_floorplan: utilization with this DEF's cells %.1f%%" $now]

# Sensor: centre at 40% of the width and 55% of the height, pins facing west
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    verdict 0 "sensor u_sensor is missing"
} else {
    set box [$sensor getBBox]
    set sensor_box $box
    set fx [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx]}]
    set fy [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy]}]
    verdict [expr {abs($fx - 0.40) * $core_w <= 0.5 && abs($fy - 0.55) * $core_h <= 0.5}] \
        [format "sensor centre at %.1f%% x %.1f%% (40%% x 55%% within 0.5 um)" [expr {100 * $fx}] [expr {100 * $fy}]]
    verdict [expr {[$sensor getOrient] eq "R0"}] "sensor orientation [$sensor getOrient] (R0, pins west)"

    # Keep-outs: a hard 2 um placement halo, M1 to M4 blocked over sensor and halo
    set halo [expr {round(2 * $dbu)}]
    lassign [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] left bottom right top
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} {
            set covered 1
        }
    }
    verdict $covered "hard placement blockage over the sensor and its 2 um halo"
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $sensor || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            lappend intruders [$inst getName]
        }
    }
    verdict [expr {![llength $intruders]}] "no cell within 2 um of the sensor ([llength $intruders] found [lrange $intruders 0 2])"

    # Find the window in front of the sensor's pins, where M4 stays open
    set pin_low [$box yMax]
    set pin_high [$box yMin]
    foreach term [$sensor getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set shape [$term getBBox]
        set pin_low [expr {min($pin_low, [$shape yMin])}]
        set pin_high [expr {max($pin_high, [$shape yMax])}]
    }
    set window [expr {round(0.2 * $dbu)}]
    set step [expr {round(0.1 * $dbu)}]
    foreach name {M1 M2 M3 M4} {
        set layer [$tech findLayer $name]
        set shapes {}
        foreach obstruction [$block getObstructions] {
            set area [$obstruction getBBox]
            if {[$area getTechLayer] eq $layer} { lappend shapes $area }
        }
        set open 0
        for {set x $left} {$x <= $right} {incr x $step} {
            for {set y $bottom} {$y <= $top} {incr y $step} {
                if {$name eq "M4" && (([inside $x $y $box]) || ($x <= [$box xMin] && $y >= $pin_low - $window && $y <= $pin_high + $window))} continue
                set hit 0
                foreach area $shapes {
                    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} { set hit 1; break }
                }
                if {!$hit} { incr open }
            }
        }
        verdict [expr {$open == 0}] "$name blocked over the sensor and halo ($open open points of a 0.1 um grid)"
    }

    # No clock buffer or clock gate within 5 um
    set reach [expr {round(5 * $dbu)}]
    set near {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {$inst eq $sensor || ![$term isOutputSignal]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
                [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
                lappend near [$inst getName]
            }
        }
    }
    verdict [expr {![llength $near]}] "no clock buffer within 5 um of the sensor ([llength $near] found [lrange $near 0 2])"
}

# Pins by edge and layer
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set sides {
    east {hyp0_* hyp1_* cmt_* lst0_* lst1_*}
    west {clk axi_clk sns_clk rst_n axi_rst_n s_axi_* col_* droop_alarm scan_en test_mode scan_in* scan_out*}
    north {pix_n_* pix_rst_n}
    south {pix_s_*}
}
set layers {east {M4 M6} west {M4 M6} north {M5 M7} south {M5 M7}}
set wrong {}
set off_layer {}
set unplaced {}
set supplies_off {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M9"} { lappend supplies_off $name }
            }
        }
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set side [side_of $bterm]
    if {$side ne $expected} { lappend wrong "$name ($side)" }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$expected ne "" && $layer ni [dict get $layers $expected]} { lappend off_layer "$name ($layer)" }
        }
    }
}
verdict [expr {![llength $unplaced]}] "every port has a pin ([llength $unplaced] without [lrange $unplaced 0 2])"
verdict [expr {![llength $wrong]}] "ports on their edges ([llength $wrong] wrong [lrange $wrong 0 2])"
verdict [expr {![llength $off_layer]}] "pins on the edge's layers, M4 and M6 west and east, M5 and M7 north and south ([llength $off_layer] off [lrange $off_layer 0 2])"
verdict [expr {![llength $supplies_off]}] "supply pins on M9 only ([llength $supplies_off] off)"

# The pass-through at about 62% of the width, the droop alarm at the sensor's height
set far {}
foreach bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]] || [$bterm getName] eq "pix_rst_n" || ![llength [$bterm getBPins]]} continue
    set box [$bterm getBBox]
    set fx [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
    if {abs($fx - 0.62) > 0.06} { lappend far [$bterm getName] }
}
verdict [expr {![llength $far]}] "pass-through pins within 6% of 62% of the width ([llength $far] beyond)"
set droop [$block findBTerm droop_alarm]
if {$sensor ne "NULL" && $droop ne "NULL" && [llength [$droop getBPins]]} {
    set offset [expr {abs(([[$droop getBBox] yMin] + [[$droop getBBox] yMax]) / 2.0 - ([$sensor_box yMin] + [$sensor_box yMax]) / 2.0) / $dbu}]
    verdict [expr {$offset <= 5.0}] [format "droop_alarm %.1f um from the sensor's height (5 um at most)" $offset]
}

# Macros: orientation by store, so that pins face their logic
set orientations {
    {^u_hub\..*(?:u_|gen_)col(?:_|\\?\[)\d+} MY
    {^u_hub\..*(?:u_|gen_)above(?:_|\\?\[)\d+} R0
    {^u_hub\..*(?:u_|gen_)field(?:_|\\?\[)\d+} MY
    {^(?:u_lane_|gen_lane\\?\[)\d+\D.*snapshot} MY
    {^u_sched\..*(?:u_|gen_)desc(?:_|\\?\[)\d+} MY
}
set counts [dict create]
set turned {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $sensor} continue
    lappend macros $inst
    set matched 0
    foreach {pattern orient} $orientations {
        if {[regexp $pattern [$inst getName]]} {
            set matched 1
            dict incr counts $pattern
            if {[$inst getOrient] ne $orient} { lappend turned "[$inst getName] [$inst getOrient]" }
        }
    }
    if {!$matched} { lappend turned "[$inst getName] (no rule)" }
}
# Twenty shared memories and one snapshot memory for each of 8 to 16 lanes
set lanes [expr {[llength $macros] - 20}]
set snapshots 0
foreach inst $macros {
    if {[regexp {^(?:u_lane_|gen_lane\\?\[)\d+\D.*snapshot} [$inst getName]]} { incr snapshots }
}
verdict [expr {$snapshots == $lanes && $lanes >= 8 && $lanes <= 16 && $lanes % 2 == 0}] \
    "[llength $macros] memories, $snapshots of them snapshots (20 shared and one for each of 8 to 16 lanes)"
verdict [expr {![llength $turned]}] "memory orientations ([llength $turned] wrong [lrange $turned 0 2])"

# No pin edge faces another macro across less than 6 um
set gap [expr {round(6 * $dbu)}]
set facing {}
foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] in {R0 MX}}]
    foreach other [concat $macros [list $sensor]] {
        if {$other eq $inst || $other eq "NULL"} continue
        set near [$other getBBox]
        if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
        set distance [expr {$west ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $gap} { lappend facing "[$inst getName] to [$other getName]" }
    }
}
verdict [expr {![llength $facing]}] "memory pin edges at least 6 um from other macros ([llength $facing] closer [lrange $facing 0 1])"

# Scan chains: 32, each from scan_in[k] to scan_out[k], one clock domain, not ending on a first
# synchronizer stage; every scan flop on exactly one chain. A chain may reach its scan_out through
# an AND with scan_en, which holds the port low in functional mode.

# The net is the port's, or driven from it through buffers
proc driven_from_port {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
            set next [[$driver findITerm A] getNet]
        }
        set net $next
    }
    return 0
}

proc through_buffers {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend waiting [$out getNet] }
                }
            } elseif {[regexp {^AND2} $master]} {
                set enabled 0
                foreach other [$inst getITerms] {
                    if {$other ne $term && [$other isInputSignal] && [driven_from_port [$other getNet] scan_en]} {
                        set enabled 1
                    }
                }
                if {$enabled} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend waiting [$out getNet] }
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            set next [$driver findITerm CLK]
            if {$next eq "NULL"} { set next [$driver findITerm A] }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops $inst 0 }
}
set broken {}
set mixed {}
set bad_ends {}
for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend broken "$chain (no scan_in)"
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    set last ""
    set ended 0
    while {!$ended} {
        set next [through_buffers $net]
        set step [lsearch -index 0 -inline $next flop]
        if {$step eq ""} {
            if {[list port "scan_out\[$chain\]"] in $next && $length > 0} {
                set ended 1
            } else {
                lappend broken "$chain (stops after $length flops)"
                break
            }
            continue
        }
        set inst [lindex $step 1]
        if {![dict exists $flops $inst] || [dict get $flops $inst]} {
            lappend broken "$chain (loops or meets a flop twice)"
            break
        }
        dict set flops $inst 1
        dict set roots [clock_root $inst] 1
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict size $roots] > 1} { lappend mixed "$chain ([dict keys $roots])" }
    if {$last ne "" && [regexp {sync_reg\\?\[0\\?\]} [$last getName]]} { lappend bad_ends "$chain ([$last getName])" }
    puts [format "check_floorplan: chain %2d: %5d flops on %s" $chain $length [join [dict keys $roots] ,]]
}
set off_chain [llength [lmap {inst on} $flops { if {$on} continue; set inst }]]
verdict [expr {![llength $broken]}] "32 chains from scan_in to scan_out ([llength $broken] broken [lrange $broken 0 2])"
verdict [expr {$off_chain == 0}] "every scan flop on a chain ($off_chain off)"
verdict [expr {![llength $mixed]}] "each chain in one clock domain ([llength $mixed] mixed)"
verdict [expr {![llength $bad_ends]}] "no chain ends on a first synchronizer stage ([llength $bad_ends] do)"

if {$failures} {
    puts "check_floorplan: FAIL ($failures checks)"
    exit 1
}
puts "check_floorplan: PASS"
