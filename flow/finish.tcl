# Finishing of alphorn_mrg

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# Fill every row so that each n-well reaches a tap; decaps are left out after routing,
# where they can break the spacing to wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 6_final
