# Routing of alphorn_mrg

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clocks from M4; M8 and M9 carry the supply alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_route_drc.rpt

# Report on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage 5_route
