# tclsh tools/eqcheck_tile.tcl NETLIST COPY
# The copy of the netlist loses its scan outputs, as the reference does, and keeps their drivers.
lassign $argv netlist copy
set in [open $netlist]
set text [read $in]
close $in
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {,\s*scan_out\s*([,)])} $header {\1} header]} {
  error "no scan_out port in $netlist"
}
if {![regsub {\n\s*output\s+\[3:0\]\s*scan_out\s*;} $body "\n  wire \[3:0\] scan_out;" body]} {
  error "no scan_out declaration in $netlist"
}
set out [open $copy w]
puts -nonewline $out "$header$body"
close $out
