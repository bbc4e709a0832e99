# deliberate test bug: eight buffers ahead of the AXI clock tree's root make axi_clk arrive
# later than clk by far more than the 20 ps that the check allows

set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
set root [$port getNet]
set loads [$root getITerms]
set first [[lindex $loads 0] getInst]
lassign [$first getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set source $root
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master axi_clk_fault_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block axi_clk_fault_$index]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
}
foreach term $loads {
    $term disconnect
    $term connect $source
}
puts "fault: axi_clk passes 8 added buffers before its [llength $loads] loads"
