# Faults for the netlist checks

# take the fault, the file to copy and the faulty copy
lassign $argv fault input output

set channel [open $input]
set text [read $channel]
close $channel

# find the flop that drives qout_valid
if {$fault in {scan_enable reset}} {
    if {![regexp -indices {\\u_quad_output\.qout_valid\S*\s*\([^;]*\);} $text span]} {
        puts "netlist_fault: no qout_valid flop in $input"
        exit 1
    }
    set statement [string range $text {*}$span]
}

switch $fault {
    scan_enable {
        # load D in shift, since SE is tied low
        set changed [regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} statement]
        set text [string replace $text {*}$span $statement]
    }
    reset {
        # never reset, since D is the flop's own QN and it toggles
        set changed [regexp {\.QN\(([^)]*)\)} $statement -> qn]
        incr changed [regsub {\.D\([^)]*\)} $statement ".D($qn)" statement]
        set changed [expr {$changed == 2}]
        set text [string replace $text {*}$span $statement]
    }
    stuck_bit {
        # hold bit 45 of memory word 77 at 1
        set stuck "  // stuck cell\n  always @(memory\[77\]) begin\n    memory\[77\]\[45\] = 1'b1;\n  end\n\nendmodule"
        set changed [regsub {endmodule\s*$} $text $stuck text]
    }
    default {
        puts "netlist_fault: unknown fault $fault"
        exit 1
    }
}

if {!$changed} {
    puts "netlist_fault: $fault could not be placed in $input"
    exit 1
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "netlist_fault: $fault placed in $output"
