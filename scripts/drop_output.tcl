# Netlist copy without an output port
#
# tclsh scripts/drop_output.tcl NETLIST COPY PORT

lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# Take the port off the top module's list
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set removed [regsub -all "\[ \t\n\]*\\m$port\\M\[ \t\n\]*," $header "" header]
if {!$removed} {
    set removed [regsub "\[ \t\n\]*,\[ \t\n\]*\\m$port\\M(\[ \t\n\]*)\\)$" $header {\1)} header]
}
if {!$removed} {
    puts stderr "drop_output: $port is not a port of the top module in $source"
    exit 1
}

# Keep its nets as plain wires, so that the drivers stay connected
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "(\n\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?\\m$port\\M\[ \t\]*;)" $body {\1wire\2} body]} {
    puts stderr "drop_output: no output declaration of $port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file "$header$body"
close $file
puts "drop_output: $port taken off the ports of $target"
