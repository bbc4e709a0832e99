# Global routing of alphorn_mrg

source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clocks from M4; M8 and M9 carry the supply alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route; the router stops with an error only where wires outnumber the free tracks
global_route -congestion_report_file $build/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, and route the nets that the repair changed
global_route -start_incremental
repair_timing -setup
upgrade_late_cells $slvt_cap_pct {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin 5
cap_slvt $slvt_cap_pct
detailed_placement
global_route -end_incremental
check_placement

# Report
estimate_parasitics -global_routing
report_stage_timing
report_design_area

save_stage 5_grt
