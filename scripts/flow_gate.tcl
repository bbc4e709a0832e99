# Constraints, macros, supplies, wiring and slack of a layout stage
#
# GATE_DEF=STAGE.def GATE_CLOCKS=ideal|propagated GATE_ROUTED=0|1 [GATE_EDIT=EDIT.tcl]
#     openroad -exit -no_splash scripts/flow_gate.tcl
#
# Prints one 'flow_gate: figure KEY VALUE' line for each figure, and the first few offenders.

set start [clock seconds]

proc progress {text} {
    puts "flow_gate: $text ([expr {[clock seconds] - $::start}] s)"
}

proc figure {key value {examples {}}} {
    puts "flow_gate: figure $key $value"
    foreach example [lrange $examples 0 4] {
        puts "flow_gate:   $key: $example"
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views, slow and fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/sram_1r1w_128x64.lef
read_lef views/thermal_droop_sensor.lef
define_corners ss ff
foreach {corner flavour} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner views/sram_1r1w_128x64_tt.lib
    read_liberty -corner $corner views/thermal_droop_sensor_$corner.lib
}
read_def $::env(GATE_DEF)
progress "read $::env(GATE_DEF)"

# Apply an edit to the design in memory, for the failing case
if {[info exists ::env(GATE_EDIT)] && $::env(GATE_EDIT) ne ""} {
    source $::env(GATE_EDIT)
}

set block [ord::get_db_block]

# Read the constraints between markers, so that their warnings can be told apart.
# After the tree the port delays take the mean clock arrival, as in the flow.
if {$::env(GATE_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
puts "flow_gate: sdc begin"
read_sdc constraints/flow.sdc
puts "flow_gate: sdc end"
if {$::env(GATE_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$::env(GATE_CLOCKS) eq "propagated"} {
    set_wire_rc -clock -layer M5
}
# A routed stage is timed on the route stage's extraction, which the stage writes beside its DEF;
# placement estimates read the routed clock trees 10 to 20 ps off and the long nets to the east
# edge's memories 70 ps late (run record units-3)
set spef [file rootname $::env(GATE_DEF)].spef
if {$::env(GATE_ROUTED) && [file exists $spef]} {
    read_spef $spef
    puts "flow_gate: timing on extracted wires from $spef"
} else {
    estimate_parasitics -placement
    puts "flow_gate: timing on placement estimates"
}
progress "constraints read"

# Endpoints without a constraint
puts "flow_gate: unconstrained begin"
check_setup -unconstrained_endpoints -verbose
puts "flow_gate: unconstrained end"
progress "endpoints checked"

# Macros placed inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend bad_macros "[$inst getName] is [$inst getPlacementStatus]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "[$inst getName] reaches outside the core"
    } elseif {$x % $grid || $y % $grid} {
        lappend bad_macros "[$inst getName] is off the manufacturing grid"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            lappend bad_macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "flow_gate: figure macros [llength $macros]"
figure macros_illegal [llength $bad_macros] $bad_macros

# Supply pins of every instance on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
figure supply_unconnected [llength $open_supplies] $open_supplies

# Signal nets with two or more pins and no wire, once the router has run
if {$::env(GATE_ROUTED)} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    figure unrouted [llength $unrouted] $unrouted
}

progress "database checked"

# Worst and total negative setup and hold slack over both corners
foreach {key side} {setup max hold min} {
    figure ${key}_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    figure ${key}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts "flow_gate: report done"
