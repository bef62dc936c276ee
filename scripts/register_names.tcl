# Register instance names of a flat gate-level netlist, one a line
#
# usage: tclsh scripts/register_names.tcl NETLIST

set handle [open [lindex $argv 0]]
set text [read $handle]
close $handle
foreach {-> name} [regexp -all -inline -line {^\s*(?:DFF|SDF)\w*\s+\\?(\S+)\s*\(} $text] {
    puts $name
}
