# Placement of alphorn_mrg

source flow/setup.tcl
load_stage 2_pdn
source flow/scan.tcl

# Pad the wide complex gates, whose many pins crowd the low layers where they cluster
set_placement_padding -masters [get_lib_cells {*/OA33* */AO33* */OA222* */AO222* */AOI33* */OAI33* */AND4* */OR4* */AOI222* */OAI222*}] -left 3 -right 3

# Spread the scheduler's slot table, whose 2,048 flops and their update logic congest the routes
set_placement_padding -instances [get_cells {u_sched.live_word* u_sched.pend_word*}] -left 10 -right 10

# Spread the cells once without timing, to order the scan chains by place
global_placement -skip_io -density 0.62
stitch_scan_chains
# The chains' scan_out gates are new cells: join their supply pins to the grid's nets
global_connect

# Place again with timing, the chains in
global_placement -skip_io -timing_driven -density 0.62 -incremental

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis, and the constraints hold test_mode at 0.
# Give it a buffer of its own at the pin, as every other input has.
set pin [[[ord::get_db_block] findBTerm test_mode] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports test_mode]] \
    -location [list [expr {[$pin xMax] / double($dbu) + 2.0}] [expr {[$pin yMin] / double($dbu)}]] \
    -buffer_name test_mode_input -net_name test_mode_buffered
repair_design
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded
report_design_area

save_stage 3_place
