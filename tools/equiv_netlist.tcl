# Copy of a netlist with some output ports turned into plain wires, for an equivalence job that leaves them out
#
# tclsh tools/equiv_netlist.tcl IN.v OUT.v PORT..

set ports [lassign $argv source target]

set in [open $source r]
set text [read $in]
close $in

# Port list of the first module
set open [string first ( $text]
set close [string first ")" $text $open]
set names [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,]
set kept {}
foreach name $names {
    if {[string trim $name] ni $ports} {
        lappend kept $name
    }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
    puts stderr "equiv_netlist: not every port of '$ports' is in the port list of $source"
    exit 1
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ,]]

# Declarations
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
        puts stderr "equiv_netlist: no output declaration of $port in $source"
        exit 1
    }
}

set out [open $target w]
puts -nonewline $out $text
close $out
