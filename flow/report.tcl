# Reports shared by the stages after placement

# Report the slack of a stage: setup at SS and hold at FF, then the worst setup path into each unit
proc report_stage_timing {} {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -scenes ss -format end
    report_checks -path_delay min -scenes ff -format end
    puts "crossing paths between clk and axi_clk"
    foreach {from to} {clk axi_clk axi_clk clk} {
        report_checks -path_delay min -scenes ff -from [get_clocks $from] -to [get_clocks $to] -format end
    }
    foreach unit {gen_lane u_list_out u_sched u_hyp_in u_commit u_hub u_col_in u_scale u_csr u_sensor_if
                  u_relay_n u_relay_s u_rst} {
        puts "unit $unit"
        report_checks -path_delay max -scenes ss -to [get_cells "${unit}*"] -format summary
    }
    puts "unit output ports"
    report_checks -path_delay max -scenes ss -to [all_outputs] -format summary
    report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded
}

# Report the clock arrival at the memories' clock pins against the register tree's mean
proc report_memory_clocks {} {
    foreach corner {ss ff} {
        set times {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_sensor"} continue
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
                set pin "[$inst getName]/[[$term getMTerm] getName]"
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
        }
        if {![llength $times]} {
            puts "report: no clock arrival found at the memories at $corner"
            continue
        }
        puts [format "report: memory clock pins at %s: %d pins from %.1f to %.1f ps, registers' mean %.1f ps" $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_clock_arrival clk $corner]]
    }
}

# Worst slack over the corners as a number, setup (max) or hold (min)
proc worst_slack_value {side} {
    with_output_to_variable text [list report_worst_slack -$side]
    regexp {worst slack\s+\S*\s*(-?[0-9.]+)} $text -> slack
    return $slack
}
