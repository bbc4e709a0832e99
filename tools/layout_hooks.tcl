# laypnr settings for the layout stages

# Bound the skew of the trees, which laypnr would otherwise spend on timing
set tree_options {-max_skew 30}

# Session settings, which the database does not keep; the stages call this after reading it.
# At high effort the setup repair of the tree's stage gained 40 to 55 ps of worst slack over
# the normal effort at the cost of about three times the stage's time (run record units-3).
#
# Repair's price of period against area stays at its default: priced higher
# (set_opt_config -area_per_period 20), the global route stage's repair took the SLVT share to
# 31%, the cap handed 5,910 cells back, and the late paths then got none (run record units-5).
proc layout_session {} {
    set_effort high
}

# Repair of the routed block on extracted wires, which the route stage calls before its own
# closing round when setup still misses. laypnr's repair_routed_timing repairs setup and hold,
# routes the changed nets again with the stage's options, extracts again and takes back a round
# that loses. Hold keeps the route stage's 12 ps in hand.
proc repair_routed_block {route_options rules} {
    repair_routed_timing -rounds 3 -hold_margin 12 \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}
