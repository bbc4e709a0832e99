# laypnr settings for the layout stages

# Bound the skew of the trees, which laypnr would otherwise spend on timing
set tree_options {-max_skew 30}

# Session settings, which the database does not keep; the stages call this after reading it.
# At high effort the setup repair of the tree's stage gained 40 to 55 ps of worst slack over
# the normal effort at the cost of about three times the stage's time (run record units-3).
proc layout_session {} {
    set_effort high
}
