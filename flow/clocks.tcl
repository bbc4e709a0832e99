# Insertion delay of the AXI tree against the core tree

# Lag of the AXI tree's mean insertion behind the core tree's, at SS and FF, in ps
proc axi_lags {} {
    lmap corner {ss ff} { expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]} }
}

proc worse_lag {lags} {
    tcl::mathfunc::max {*}[lmap lag $lags { expr {abs($lag)} }]
}

# Add or remove delay buffers at the AXI tree's root until the worse corner is nearest zero.
# A buffer adds more at SS than at FF, so the chain stops where the worse corner would grow
# again. The estimate command runs after each change.
proc balance_axi_tree {estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[$block findBTerm axi_clk] getBBox]
    set location [list [expr {[$pin xMax] / double($dbu) + 4.0}] [expr {[$pin yMin] / double($dbu)}]]
    set step {24.0 14.0}
    set lags [axi_lags]
    for {set count 0} {$count < 40} {incr count} {
        puts [format "clocks: axi_clk arrives %.1f ps before clk at ss, %.1f ps at ff" {*}$lags]
        set chain [get_cells -quiet axi_clk_delay*]
        set later [lmap lag $lags delay $step { expr {$lag - $delay} }]
        set earlier [lmap lag $lags delay $step { expr {$lag + $delay} }]
        if {[lindex $lags 0] > 0.0 && [worse_lag $later] < [worse_lag $lags]} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports axi_clk]] \
                -location $location -buffer_name axi_clk_delay -net_name axi_clk_delayed
        } elseif {[lindex $lags 0] < 0.0 && [llength $chain] && [worse_lag $earlier] < [worse_lag $lags]} {
            remove_buffers [lindex $chain 0]
        } else {
            break
        }
        {*}$estimate
        set now [axi_lags]
        set step [lmap before $lags after $now { expr {abs($before - $after)} }]
        set lags $now
    }
    puts [format "clocks: %d delay buffers on axi_clk" [llength [get_cells -quiet axi_clk_delay*]]]
}

# Change the AXI tree's delay chain of a routed block by the number of buffers that brings the
# worse corner nearest zero, inside an incremental routing session. Returns the number added,
# negative where buffers were taken out.
proc rebalance_axi_chain {lags {step {24.0 14.0}}} {
    set best 0
    foreach count {-3 -2 -1 1 2 3} {
        set after [lmap lag $lags delay $step { expr {$lag - $count * $delay} }]
        set now [lmap lag $lags delay $step { expr {$lag - $best * $delay} }]
        if {[worse_lag $after] < [worse_lag $now]} { set best $count }
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[$block findBTerm axi_clk] getBBox]
    set location [list [expr {[$pin xMax] / double($dbu) + 4.0}] [expr {[$pin yMin] / double($dbu)}]]
    for {set count 0} {$count < abs($best)} {incr count} {
        if {$best > 0} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports axi_clk]] \
                -location $location -buffer_name axi_clk_delay -net_name axi_clk_delayed
        } else {
            remove_buffers [lindex [get_cells axi_clk_delay*] 0]
        }
    }
    return $best
}

# Memory write clocks a little later than the register tree. Every memory input path (address,
# write data, enables) misses setup by 35 to 170 ps at global routing, while the read data leave
# with 180 ps or more in hand and are registered next to the macro. Two buffers in front of the
# write clock pin (clk of the single-port memories, clk0 of the two-port ones) move the capture
# edge by about 90 ps at SS and 45 ps at FF; the read clock pin clk1 stays on the tree. A read
# of a word written in the same cycle returns the old record in the two-port memory's model,
# which the later write edge keeps. Hold repair pads the memory inputs afterwards.
proc delay_memory_clocks {{cell BUFx2_ASAP7_75t_R} {count 2}} {
    set added 0
    foreach pin [get_pins -quiet {*.u_macro/clk0 *.u_macro/clk}] {
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -buffer_name memory_clock_delay -net_name memory_clock_delayed
            incr added
        }
    }
    puts "clocks: $added delay buffers in front of [expr {$added / $count}] memory write clock pins"
    return $added
}

# Useful skew on the register tree. Many registers that miss setup launch paths with time in
# hand (the dispatch ring's head slot and the intake's entries, by 100 to 400 ps). Such a
# register takes its edge one or two buffers later, as far as its own outputs allow with a
# margin kept, and registers on one leaf net with the same delay share the buffers. Registers
# whose outputs miss too (the walk's loop) stay on the tree.
proc skew_late_registers {{cell BUFx2_ASAP7_75t_R} {step_ps 40.0} {kept_ps 30.0} {max_steps 2}} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        set need [expr {-[get_property $path slack]}]
        set room [expr {[vt_output_slack $register] - $kept_ps}]
        set steps [expr {min($max_steps, int(floor($room / $step_ps)), int(ceil($need / $step_ps)))}]
        if {$steps < 1} continue
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups [list $net $steps] $clock_pin
    }
    set added 0
    set moved 0
    dict for {key pins} $groups {
        lassign $key net steps
        for {set i 0} {$i < $steps} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name skew_delay -net_name skew_delayed
            incr added
        }
        incr moved [llength $pins]
    }
    puts "clocks: $moved registers take a later edge through $added delay buffers"
    return $added
}
