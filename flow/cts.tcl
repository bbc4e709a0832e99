# Clock trees of alphorn_mrg

source flow/setup.tcl
source flow/report.tcl
source flow/clocks.tcl
load_stage 3_place

# Time clock wires on M5, where the trees run
set_wire_rc -clock -layer M5

# Build the trees of SLVT buffers. A port path shares no clock path with its virtual clock, so
# the 5% derates on both sides cost it a tenth of the insertion delay; SLVT buffers took the
# core tree's mean insertion at SS from 397 to 315 ps (run record units-5). The memories' clock
# pins are sinks of the register tree, and the placement blockage around the sensor keeps every
# tree cell 5 um from it.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options
detailed_placement

# Time the ports against the trees from here on
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the AXI tree at its root until its insertion delay is nearest the core tree's at both corners
balance_axi_tree {estimate_parasitics -placement}
foreach corner {ss ff} {
    puts [format "cts: mean insertion at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
detailed_placement

# Read the port delays again against the trees as they now stand
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_memory_clocks

# Take the memories' write clocks later than the registers (flow/clocks.tcl gives the reason)
delay_memory_clocks
detailed_placement
estimate_parasitics -placement
report_memory_clocks

# Repair setup, then hold with a margin at both corners, then hold the SLVT share
repair_timing -setup
upgrade_late_cells $slvt_cap_pct {estimate_parasitics -placement}

# Move the edges of the registers still late whose outputs have time in hand, within the port
# budgets for registers on port paths, and the edges of registers that launch late paths while
# their inputs have time in hand ahead; then read the port budgets again against the moved
# registers and repair setup once more
skew_late_registers
skew_port_registers
pull_early_launchers
detailed_placement
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup
upgrade_late_cells $slvt_cap_pct {estimate_parasitics -placement}
repair_timing -hold -hold_margin 10
cap_slvt $slvt_cap_pct
detailed_placement
check_placement

# Report
estimate_parasitics -placement
foreach corner {ss ff} {
    puts [format "cts: after repair, mean insertion at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
report_memory_clocks
report_clock_skew
report_stage_timing
report_design_area

save_stage 4_cts
