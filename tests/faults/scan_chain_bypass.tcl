# deliberate test bug: the second flop of scan chain 5 takes its scan input from the chain's
# port, so the first flop drops out of the chain and the chain is one flop short

set block [ord::get_db_block]

# Find the scan input that a net reaches, through buffers and inverters
proc reached_scan_input {net} {
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} { return $term }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend waiting [$out getNet] }
                }
            }
        }
    }
    return NULL
}

set first [reached_scan_input [[$block findBTerm {scan_in[5]}] getNet]]
set second [reached_scan_input [[[$first getInst] findITerm QN] getNet]]
set source [$first getNet]
$second disconnect
$second connect $source
puts "fault: [[$second getInst] getName] now shifts from [$source getName], past [[$first getInst] getName]"
