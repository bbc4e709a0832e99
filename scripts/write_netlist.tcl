# Netlist of a layout database
#
# NETLIST_DB=STAGE.odb NETLIST_OUT=FILE.v [NETLIST_EDIT=EDIT.tcl] $(LAYOUT) scripts/write_netlist.tcl

read_db $::env(NETLIST_DB)

# Apply an edit to the copy in memory, for the failing cases
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# Leave out taps, fillers and decaps, which have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set term
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB), [llength $physical] physical cell types left out"
