# SLVT share of the standard cells in a netlist or DEF
#
# tclsh scripts/slvt_share.tcl FILE [LIMIT_PCT]

set limit 28.0
lassign $argv path given
if {$given ne ""} { set limit $given }

set handle [open $path]
set text [read $handle]
close $handle

# Take cell names from DEF components or Verilog instances
if {[string match *.def $path]} {
    set masters [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+_ASAP7_75t_(?:R|L|SL))\M} $text]
} else {
    set masters [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(} $text]
}

# Count logic cells only; taps, fillers and decaps are physical
set counts [dict create R 0 L 0 SL 0]
foreach {match master} $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt_share: FAIL no standard cells found in $path"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.1f%%)" \
    $path $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
