# Copies a flat netlist with one output port turned into an inner wire, so that the equivalence
# check can leave out outputs that only the layout drives (scan_out).
# usage: tclsh drop_port.tcl NETLIST PORT OUTPUT

lassign $argv source port target
set in [open $source]
set text [read $in]
close $in

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set rest [string range $text [expr {$header_end + 1}] end]
set pattern "(\[(,\\s\])[string map {\\ \\\\} $port](\\s*\[,)\])"
if {![regsub $pattern $header {\1\2} header]} {
    puts stderr "drop_port: $port is not in the port list of $source"
    exit 1
}
regsub -all {,(\s*),} $header {,\1} header
regsub {,(\s*)\)} $header {\1)} header
regsub {\((\s*),} $header {(\1} header
set declaration "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
if {![regsub $declaration $rest "\\1wire\\2$port;" rest]} {
    puts stderr "drop_port: no output declaration of $port in $source"
    exit 1
}

set out [open $target w]
puts -nonewline $out $header$rest
close $out
