# Detailed routing of alphorn_mrg

source flow/setup.tcl
source flow/report.tcl
source flow/clocks.tcl
set ::clock_tree_built 1
load_stage 5_grt
set_propagated_clock [all_clocks]

set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_route_drc.rpt}
detailed_route {*}[subst $route_options]

# The router can stall on a few violations where the scheduler's slot table crowds the wires.
# Take the wires of every net in them off and route again, up to three rounds.
proc nets_in_violations {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set file [open $report]
    foreach {- list} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $file]] {
        foreach item $list {
            if {[regexp {^net:(.+)$} $item -> name]} {
                lappend names $name
            }
        }
    }
    close $file
    lsort -unique $names
}
for {set round 1} {$round <= 3} {incr round} {
    set names [nets_in_violations $build/5_route_drc.rpt]
    if {![llength $names]} break
    puts "route: round $round takes the wires of [llength $names] nets off and routes them again"
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}[subst $route_options]
}
save_stage 5_route

# Give each data input a buffer of its own again where repair has hung logic or a second
# buffer on the port's net, since sign-off wants a buffer between every port and its logic
proc buffer_bare_inputs {} {
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1 &&
            [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} continue
        if {[llength $loads] == 0} continue
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -buffer_name port_buffer -net_name port_buffered
        puts "route: buffer at input [get_full_name $port]"
    }
}

# Time the block on its extracted wires
# The port budgets count from the mean clock arrival of a reference register, which the
# constraints choose from the arrivals they see. Read them again on the extracted wires, so
# that the budgets start where sign-off starts them.
proc read_extraction {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/5_route.spef
    read_spef $::build/5_route.spef
    read_sdc constraints/flow.sdc
    set_propagated_clock [all_clocks]
}
read_extraction
set lags [axi_lags]
puts [format "route: axi_clk arrives %.1f ps before clk at ss, %.1f ps at ff, on extracted wires" {*}$lags]
report_worst_slack -min

# The late paths' cells take faster thresholds on the extracted wires first (flow/vt.tcl). Where
# setup still misses, a closing round on the routed block repairs it on the extracted wires and
# routes the changed nets again; a second and third round gained nothing on one run. The
# estimates that balanced the two trees miss the extracted insertion by about 15 ps, so the AXI
# tree's delay chain is set again on the extracted wires. Hold is repaired in the same round with
# 12 ps in hand, since the flow's gate, which times the routed design on estimated wires, read
# hold 10 ps worse than this extraction on one endpoint.
upgrade_late_cells $slvt_cap_pct {}
if {[worst_slack_value max] < 0.0 && [llength [info procs repair_routed_block]]} {
    # The layout tool's own repair of a routed block, where the hook file gives one; the cap on
    # the SLVT share holds after it, and the wires are extracted again
    repair_routed_block [subst $route_options] $::platform/rcx_patterns.rules
    cap_slvt $slvt_cap_pct
    save_stage 5_route
    read_extraction
    report_worst_slack -max
    report_worst_slack -min
}
set hold [worst_slack_value min]
set setup [worst_slack_value max]
if {[worse_lag $lags] > 10.0 || $hold < 12.0 || $setup < 0.0} {
    global_route -start_incremental

    # Repair setup on the extracted wires, then take faster thresholds again
    repair_timing -setup
    upgrade_late_cells $slvt_cap_pct {}
    report_worst_slack -max
    set added [rebalance_axi_chain $lags]
    puts "route: $added delay buffers added to the AXI tree"
    repair_timing -hold -hold_margin 12
    cap_slvt $slvt_cap_pct

    # Repair leaves a few scan inputs short of the margin where their driver also starts late
    # paths. Pad each with a buffer of its own in front of the pin.
    with_output_to_variable text {report_checks -path_delay min -slack_max 12.0 -group_path_count 200 \
        -endpoint_path_count 1 -format end}
    foreach {line pin} [regexp -all -inline -line {^(\S+/SI) } $text] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name hold_pad -net_name hold_pad
        puts "route: buffer in front of $pin"
    }
    buffer_bare_inputs
    detailed_placement
    global_route -end_incremental
    detailed_route {*}[subst $route_options]
    save_stage 5_route
    read_extraction
}

# Report
foreach corner {ss ff} {
    puts [format "route: mean insertion at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
report_memory_clocks
report_clock_skew
report_stage_timing
report_design_area
