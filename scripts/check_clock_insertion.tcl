# Insertion delay of the core and AXI clock trees, and their keep-out at the sensor
#
# CHECK_DEF=4_cts.def CHECK_CORNER=ss|ff [CHECK_SPEF=WIRES.spef] [CHECK_EDIT=EDIT.tcl] openroad -exit -no_splash scripts/check_clock_insertion.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set flavour [string toupper $corner]
set limit 20.0

# Read the views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/sram_1r1w_128x64.lef
read_lef views/thermal_droop_sensor.lef
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty views/sram_1r1w_128x64_tt.lib
read_liberty views/thermal_droop_sensor_$corner.lib

puts "check_clock_insertion: reading $::env(CHECK_DEF) at $flavour"
read_def $::env(CHECK_DEF)

# Apply an edit to the design in memory, for the failing case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# Read the constraints before the clocks are propagated. The port delays then take no
# reference pin, whose search costs a full timing pass and changes no clock arrival.
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Time the trees on extracted wires when a SPEF is given, else as the clock tree stage
# does, with clock wires on M5
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "check_clock_insertion: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Mean arrival at each tree's registers, midway between early and late, without macros and
# clock gates
set means {}
foreach clock {clk axi_clk} {
    set total 0.0
    set count 0
    set low Inf
    set high -Inf
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell in {fakeram_256x64 sram_1r1w_128x64}} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        set total [expr {$total + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        incr count
    }
    if {$count == 0 || $total == 0.0} {
        puts "check_clock_insertion: FAIL $clock has no propagated tree to its registers"
        exit 1
    }
    set mean [expr {$total / $count}]
    dict set means $clock $mean
    puts [format "check_clock_insertion: %s %s insertion %.1f ps mean, %.1f to %.1f ps, over %d registers" \
        $flavour $clock $mean $low $high $count]
}

set failures 0
set difference [expr {[dict get $means clk] - [dict get $means axi_clk]}]
set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
puts [format "check_clock_insertion: %s %s clk minus axi_clk %.1f ps (%.0f ps at most either way)" \
    $verdict $flavour $difference $limit]
if {$verdict ne "PASS"} { incr failures }

# Collect the trees' cells from the clock ports through buffers, inverters and clock gates,
# whatever type the nets were given
set block [ord::get_db_block]
set tree {}
set waiting {}
foreach port {clk axi_clk sns_clk} {
    lappend waiting [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        dict set tree [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend waiting [$output getNet] }
        }
    }
}

# Keep clock cells 5 um from the sensor
set sensor [$block findInst u_sensor]
set reach [expr {round(5 * [$block getDbUnitsPerMicron])}]
set box [$sensor getBBox]
set near {}
dict for {name inst} $tree {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
        [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
        lappend near $name
    }
}
set verdict [expr {[llength $near] ? "FAIL" : "PASS"}]
puts "check_clock_insertion: $verdict [llength $near] of [dict size $tree] clock buffers and gates within 5 um of the sensor [lrange $near 0 4]"
if {$verdict ne "PASS"} { incr failures }

if {$failures} {
    exit 1
}
