# Scan insertion by odb: flop swap after the floorplan, chains after a first placement

set scan_chains 32

# The AXI domain's registers form the last chain; the constraints time its ports on axi_clk.
set scan_axi_chain 31

# The sensor's trim and enable registers hold their values while test_mode is high, so
# they stay plain flops outside the chains.
set scan_excluded {^u_sensor_if\.(trim|enable)_reg}

# A synchronizer's first stage may sit inside a chain but never at its end, where it would
# drive a port besides its second stage.
set scan_first_stage {sync_reg\\?\[0\\?\]}

proc scan_excluded {name} {
    regexp $::scan_excluded $name
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $enable
    }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
        if {[scan_excluded [$inst getName]]} {
            incr kept
            continue
        }
        # The scan twin has two more pins, so the flop is made anew under its own name
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                lappend nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept left plain"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Order cells along a snake over rows of the given height
proc scan_snake {insts pitch} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $pitch)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flops by clock domain
    set domains [dict create clk {} axi_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "scan: [$inst getName] is clocked from '$root', which has no chain"
        }
        dict lappend domains $root $inst
    }

    # Cut each domain's snake into equal chains
    set core_chains [expr {$::scan_chains - 1}]
    set chains {}
    dict for {domain members} $domains {
        set ordered [scan_snake $members [expr {10 * $dbu}]]
        set count [expr {$domain eq "axi_clk" ? 1 : $core_chains}]
        set first [expr {$domain eq "axi_clk" ? $::scan_axi_chain : 0}]
        set size [expr {int(ceil([llength $ordered] / double($count)))}]
        for {set index 0} {$index < $count} {incr index} {
            dict set chains [expr {$first + $index}] [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        }
    }

    dict for {chain members} $chains {
        # Keep a first synchronizer stage off the chain's end
        set last [lindex $members end]
        if {[regexp $::scan_first_stage [$last getName]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        # Connect scan_in, then each flop's output to the next flop's scan input
        set source [$block findNet "scan_in\[$chain\]"]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $source
        }
        foreach inst $members {
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $source
            }
        }

        # Hand scan_out over from its tie cell to the chain's last flop, through an AND with
        # scan_en placed at the pin: in functional mode the port stays low, as the RTL ties it,
        # and no functional path runs to it (the last flops lie anywhere in the chain's band,
        # up to 200 um from the west edge's pins, and missed the functional output budget)
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect [$block findNet scan_en]
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm Y] connect $gated
        $port connect $gated
        set pin [$port getBBox]
        $gate setLocation [expr {[$pin xMax] + 2 * $dbu}] [$pin yMin]
        $gate setPlacementStatus PLACED
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach term [$old getITerms] {
                set inst [$term getInst]
                if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
        puts [format "scan: chain %2d has %5d flops" $chain [llength $members]]
    }
}
