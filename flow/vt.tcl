# Threshold-voltage share: the specification allows SLVT on at most 28% of the cells, LVT freely.
# Repairs may choose SLVT cells; after each repair, cap_slvt hands the SLVT cells with the most
# setup slack back to LVT (same footprint and pins, so placement and wires stay) until the share
# is under the cap. Taps, fillers and decaps are physical cells and do not count, as in the
# project's share check (scripts/slvt_share.tcl).

# Logic cells of the block, and those of them that are SLVT
proc vt_logic_cells {} {
    set total 0
    set slvt {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr total
        if {$flavour eq "SL"} {
            lappend slvt $cell
        }
    }
    return [list $total $slvt]
}

# Worst setup slack at a cell's output pins; cells without a timed output rank first
proc vt_output_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cap_slvt {share_pct} {
    lassign [vt_logic_cells] total slvt
    set allowed [expr {int(floor($total * $share_pct / 100.0))}]
    set excess [expr {[llength $slvt] - $allowed}]
    puts [format "vt: %d SLVT of %d logic cells (%.1f%%), cap %.1f%% = %d" \
        [llength $slvt] $total [expr {100.0 * [llength $slvt] / max($total, 1)}] $share_pct $allowed]
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach cell $slvt {
        if {[drives_clock_net $cell]} continue
        lappend ranked [list $cell [vt_output_slack $cell]]
    }
    set swapped 0
    set least 1e9
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {$swapped >= $excess} break
        lassign $entry cell slack
        set lvt [get_lib_cells -quiet */[regsub {_SL$} [get_property $cell ref_name] _L]]
        if {$lvt eq ""} continue
        replace_cell $cell [lindex $lvt 0]
        incr swapped
        set least [expr {min($least, $slack)}]
    }
    puts [format "vt: %d SLVT cells made LVT, down to a setup slack of %.1f ps" $swapped $least]
    if {$swapped < $excess} {
        puts "vt: FAIL [expr {$excess - $swapped}] SLVT cells over the cap have no LVT twin"
        exit 1
    }
}

# The clock trees are built of SLVT buffers and keep them: a tree cell is never handed back
proc drives_clock_net {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Faster thresholds on the late paths. Setup repair leaves RVT and LVT cells on paths that still
# miss (on one global routing 5,578 RVT and 9,313 LVT cells of 21,531 on failing paths), since it
# prices their leakage. This takes every RVT cell on a failing path to LVT, then LVT cells to SLVT,
# the latest paths first, as far as the cap allows. Footprints and pins stay, so nothing moves.
# The estimate command of the stage runs after each round; hold is repaired by the caller.
proc vt_late_cells {} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {![dict exists $cells $name]} {
                dict set cells $name [list $cell $slack]
            }
        }
    }
    return [dict values $cells]
}

proc vt_twin {cell flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base]} {
        return ""
    }
    lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour] 0
}

proc upgrade_late_cells {share_pct estimate {rounds 2}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set late [lsort -real -index 1 [vt_late_cells]]
        if {![llength $late]} break
        lassign [vt_logic_cells] total slvt
        set budget [expr {int(floor($total * $share_pct / 100.0)) - [llength $slvt]}]
        set to_lvt 0
        set to_slvt 0
        foreach entry $late {
            set cell [lindex $entry 0]
            if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
                set twin [vt_twin $cell L]
                if {$twin ne ""} {
                    replace_cell $cell $twin
                    incr to_lvt
                }
            }
        }
        foreach entry $late {
            if {$to_slvt >= $budget} break
            set cell [lindex $entry 0]
            if {[string match *_ASAP7_75t_L [get_property $cell ref_name]]} {
                set twin [vt_twin $cell SL]
                if {$twin ne ""} {
                    replace_cell $cell $twin
                    incr to_slvt
                }
            }
        }
        {*}$estimate
        puts [format "vt: round %d, %d cells on failing paths: %d RVT to LVT, %d LVT to SLVT; worst slack %.1f ps" \
            $round [llength $late] $to_lvt $to_slvt [worst_slack_value max]]
    }
}
