# Netlist copy without scan outputs

lassign $argv source copy
set channel [open $source r]
set text [read $channel]
close $channel

# drop the port from the header and keep its bits as a wire
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
regsub {,\s*scan_out\M} $header "" header
regsub {\mscan_out,\s*} $header "" header
regsub {\moutput\s+(\[[^\]]*\]\s*)scan_out;} $body {wire \1scan_out;} body

set channel [open $copy w]
puts -nonewline $channel $header$body
close $channel
