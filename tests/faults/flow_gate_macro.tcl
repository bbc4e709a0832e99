# deliberate test bug: one motion field memory loses its placement and one of its supply pins

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *field* [$inst getName]]} break
}
$inst setPlacementStatus UNPLACED
foreach term [$inst getITerms] {
    if {[$term getSigType] eq "POWER"} {
        $term disconnect
        break
    }
}
puts "fault: [$inst getName] unplaced, its [[$term getMTerm] getName] pin unconnected"
