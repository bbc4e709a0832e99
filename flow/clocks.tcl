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
# again. The chain is of SLVT buffers like the trees, whose delays scale alike from SS to FF
# (with LVT buffers behind SLVT trees the corners parted: -4.8 ps at SS, 21.0 ps at FF). The
# estimate command runs after each change.
proc balance_axi_tree {estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[$block findBTerm axi_clk] getBBox]
    set location [list [expr {[$pin xMax] / double($dbu) + 4.0}] [expr {[$pin yMin] / double($dbu)}]]
    set step {20.0 13.0}
    set lags [axi_lags]
    for {set count 0} {$count < 40} {incr count} {
        puts [format "clocks: axi_clk arrives %.1f ps before clk at ss, %.1f ps at ff" {*}$lags]
        set chain [get_cells -quiet axi_clk_delay*]
        set later [lmap lag $lags delay $step { expr {$lag - $delay} }]
        set earlier [lmap lag $lags delay $step { expr {$lag + $delay} }]
        if {[lindex $lags 0] > 0.0 && [worse_lag $later] < [worse_lag $lags]} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects [get_ports axi_clk]] \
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
proc rebalance_axi_chain {lags {step {20.0 13.0}}} {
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
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects [get_ports axi_clk]] \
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

# Registers on port paths: those that an input port's delay reaches and those that drive an
# output port. Sign-off holds their clock arrivals within 5% of the period of their mean, since
# the port budgets count from that mean, so the useful skew leaves them on the tree. The test
# pins, which both signed-off modes hold by case analysis, are not counted.
proc port_registers {} {
    set registers [dict create]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $registers
}

# Useful skew on the register tree. Many registers that miss setup launch paths with time in
# hand (the dispatch ring's head slot and the intake's entries, by 100 to 400 ps). Such a
# register takes its edge one or two buffers later, as far as its own outputs allow with a
# margin kept, and registers on one leaf net with the same delay share the buffers, at most
# max_pins of them behind one chain, so that the clock slew at the pins stays under sign-off's
# 60 ps at TT (a BUFx2 that drove 24 pins gave 78 ps, and one that drove 8 gave 58 ps).
# Registers whose outputs miss too (the walk's loop) and registers on port paths stay on the
# tree.
proc skew_late_registers {{cell BUFx2_ASAP7_75t_R} {step_ps 40.0} {kept_ps 30.0} {max_steps 2} {max_pins 6}} {
    set on_ports [port_registers]
    set kept 0
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        if {[dict exists $on_ports [get_full_name $register]]} {
            incr kept
            continue
        }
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
        for {set first 0} {$first < [llength $pins]} {incr first $max_pins} {
            set share [lrange $pins $first [expr {$first + $max_pins - 1}]]
            for {set i 0} {$i < $steps} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins $share -buffer_name skew_delay -net_name skew_delayed
                incr added
            }
            incr moved [llength $share]
        }
    }
    puts "clocks: [dict size $on_ports] registers on port paths, $kept of them late, stay on the tree"
    puts "clocks: $moved registers take a later edge through $added delay buffers"
    return $added
}

# Clock arrival of a register clock pin at a corner: midway between its early and late rising edge
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Offset of a clock pin from the mean arrival of the core clock's registers (a dict by corner),
# the later of SS and FF
proc clock_pin_offset {pin means} {
    set worst -1e9
    dict for {corner mean} $means {
        set time [clock_pin_arrival $pin $corner]
        if {$time eq ""} {
            return 1e9
        }
        set worst [expr {max($worst, $time - $mean)}]
    }
    return $worst
}

# Offset of a clock pin from the mean arrival (a dict by corner), the earlier of SS and FF
proc clock_pin_earliest {pin means} {
    set low 1e9
    dict for {corner mean} $means {
        set time [clock_pin_arrival $pin $corner]
        if {$time eq ""} {
            return -1e9
        }
        set low [expr {min($low, $time - $mean)}]
    }
    return $low
}

# Take a delay buffer out again: its loads go back to the net that feeds it
proc remove_clock_buffer {inst} {
    set input ""
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set input [$term getNet]
        } elseif {[$term isOutputSignal]} {
            set output [$term getNet]
        }
    }
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Useful skew within the port budgets. Sign-off holds the registers on port paths within 5% of
# the period (33.3 ps) of the mean arrival at every corner, and the tree leaves many of them early
# of it, so that a port path into them loses that gap on top of the derates. A late one whose
# outputs have room takes one delay buffer, shared by at most max_pins registers of one leaf
# net, if it stays limit_ps after the mean at SS and FF; a buffer that takes a register further
# comes out again. The limit keeps 11 ps for routing and the typical corner.
proc skew_port_registers {{cell BUFx2_ASAP7_75t_SL} {limit_ps 22.0} {kept_ps 30.0} {max_pins 4}} {
    set on_ports [port_registers]
    set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        if {![dict exists $on_ports [get_full_name $register]]} continue
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        if {[vt_output_slack $register] < $kept_ps} continue
        if {[clock_pin_offset $clock_pin $means] > $limit_ps - 8.0} continue
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $net $clock_pin
    }
    set added 0
    set taken_back 0
    set moved 0
    set block [ord::get_db_block]
    dict for {net pins} $groups {
        for {set first 0} {$first < [llength $pins]} {incr first $max_pins} {
            set share [lrange $pins $first [expr {$first + $max_pins - 1}]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $share \
                -buffer_name port_skew_delay -net_name port_skew_delayed]
            set worst [tcl::mathfunc::max {*}[lmap pin $share {clock_pin_offset $pin $means}]]
            if {$worst > $limit_ps} {
                remove_clock_buffer [$block findInst [get_full_name $buffer]]
                incr taken_back
            } else {
                incr added
                incr moved [llength $share]
            }
        }
    }
    puts "clocks: $moved registers on port paths take a later edge through $added delay buffers,\
        $taken_back buffers taken back for going past $limit_ps ps after the mean"
    return $added
}

# Useful skew the other way: an earlier edge for a register that launches late paths while its
# own inputs have time in hand. The walk's start register (u_commit.search_start), for one, sits
# on a leaf net of 19 pins whose buffer adds 43 ps, and launches the walk's longest paths. Its
# clock pin moves from the leaf net to the net that feeds the leaf buffer, which takes that
# buffer's delay off its edge, if its data inputs keep kept_ps after the move. A register on a
# port path moves only if it stays within limit_ps of the mean at SS and FF, as sign-off holds
# such registers within 5% of the period (33.3 ps) of it: one that would not takes a buffer of
# its own on the feeding net, and goes back to its leaf if it is still too early.
proc pull_early_launchers {{cell BUFx2_ASAP7_75t_SL} {kept_ps 60.0} {limit_ps 22.0} {max_moves 32}} {
    set on_ports [port_registers]
    set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
    set starts [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$register eq ""} continue
        set name [get_full_name $register]
        set slack [get_property $path slack]
        if {![dict exists $starts $name] || $slack < [lindex [dict get $starts $name] 1]} {
            dict set starts $name [list $register $slack]
        }
    }
    set block [ord::get_db_block]
    set moved 0
    set taken_back 0
    foreach entry [lsort -real -index 1 [dict values $starts]] {
        if {$moved >= $max_moves} break
        lassign $entry register slack
        set name [get_full_name $register]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        set room 1e9
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && ![string match */CLK [get_full_name $pin]]} {
                set room [expr {min($room, $pin_slack)}]
            }
        }
        if {$room < $kept_ps} continue
        set inst [$block findInst $name]
        set clock_term [$inst findITerm CLK]
        set leaf [$clock_term getNet]
        if {$leaf eq "NULL"} continue
        set driver ""
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set feed [[$driver findITerm A] getNet]
        if {$feed eq "NULL"} continue
        $clock_term disconnect
        $clock_term connect $feed
        if {[dict exists $on_ports $name]} {
            # A port register that comes too far ahead takes a buffer of its own on the feeding
            # net instead, which is quicker than the shared leaf buffer; if that is still too
            # early, it goes back to its leaf
            set pin [get_pins [get_full_name $register]/CLK]
            if {[clock_pin_earliest $pin $means] < -$limit_ps} {
                set own [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                    -buffer_name early_clock -net_name early_clock]
                if {[clock_pin_earliest $pin $means] < -$limit_ps} {
                    remove_clock_buffer [$block findInst [get_full_name $own]]
                    $clock_term disconnect
                    $clock_term connect $leaf
                    incr taken_back
                    continue
                }
            }
        }
        puts [format "clocks: %s takes the edge ahead of its leaf buffer (late paths at %.1f ps, inputs keep %.1f ps)" \
            $name $slack $room]
        incr moved
    }
    puts "clocks: $moved registers take an earlier edge, $taken_back put back for going too far ahead of the mean"
    return $moved
}
