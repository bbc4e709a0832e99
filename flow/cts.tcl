# Clock trees of alphorn_mrg

source flow/setup.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time clock wires on M5, where the trees run
set_wire_rc -clock -layer M5

# Build the trees of LVT buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options
detailed_placement

# Time the ports against the trees from here on
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the AXI tree's insertion delay to the core tree's with buffers at its root
set pin [[$block findBTerm axi_clk] getBBox]
set location [list [expr {[$pin xMax] / double($dbu) + 4.0}] [expr {[$pin yMin] / double($dbu)}]]
for {set step 0} {$step < 40} {incr step} {
    set lag [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]}]
    puts [format "cts: axi_clk arrives %.1f ps before clk at ss" $lag]
    if {$lag < 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports axi_clk]] \
        -location $location -buffer_name axi_clk_delay -net_name axi_clk_delayed
    estimate_parasitics -placement
}
foreach corner {ss ff} {
    puts [format "cts: mean insertion at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded
report_design_area

save_stage 4_cts
