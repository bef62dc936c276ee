# Probes of the clamp simulation, found in a flat netlist of shimmy_ilv
#
# Writes an include for the clamp bench: a force to X on the net at the data pin of every
# clamp gate u_clamp.u_and[i], random start contents for every register file model, and a
# vector of the outputs of every always-on flip-flop, that is every flop outside u_banks_sw.
# usage: tclsh scripts/clamp_probes.tcl NETLIST.v OUTPUT.svh

lassign $argv netlist output
set file [open $netlist]
set text [read $file]
close $file

source [file join [file dirname [info script]] clamp_pins.tcl]
if {[catch {clamp_pin_nets $text} clamp_pins]} {
    puts "clamp probes: $clamp_pins"
    exit 1
}

# An escaped name keeps its closing space in a hierarchical reference
proc reference {name} {
    set name [string trim $name]
    if {[string index $name 0] == "\\"} {
        return "dut.$name "
    }
    return "dut.$name"
}

set forces {}
set flops {}
set names {}
set memories {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement match master instance pins]} {
        continue
    }
    set bare [string trimleft $instance "\\"]
    if {[regexp {^u_clamp\.u_and\[(\d+)\]$} $bare match index]} {
        set net [lindex [dict get $clamp_pins $index] 2]
        lappend forces "        force [reference $net] = 1'bx;"
    } elseif {$master == "fakeregfile_128x64"} {
        lappend memories [reference $instance]
    } elseif {[regexp {^(SDF|DFF)} $master] && ![string match u_banks_sw.* $bare]} {
        lappend flops "        [reference $instance].QN"
        lappend names "        \"[string map {\\ \\\\} [string trim $instance]]\""
    }
}

if {$forces == {} || $flops == {} || [llength $memories] != 12} {
    puts "clamp probes: [llength $forces] clamp inputs, [llength $memories] register files and [llength $flops] always-on flops found in $netlist"
    exit 1
}

set out [open $output w]
puts $out "// Generated from $netlist: [llength $forces] clamp inputs, [llength $flops] always-on flops"
puts $out "    localparam int CLAMPS = [llength $forces];"
puts $out "    localparam int ALWAYS_ON_FLOPS = [llength $flops];"
puts $out "    initial begin"
puts $out [join $forces "\n"]
puts $out "    end"
puts $out "    initial begin"
foreach memory $memories {
    puts $out "        $memory.rdata_out = {\$urandom, \$urandom};"
    puts $out "        for (int word = 0; word < 128; word++) $memory.mem\[word\] = {\$urandom, \$urandom};"
}
puts $out "    end"
puts $out "    wire \[ALWAYS_ON_FLOPS-1:0\] always_on_flops = {"
puts $out [join $flops ",\n"]
puts $out "    };"
puts $out "    // Names in the order of the vector, most significant first"
puts $out "    string always_on_names \[ALWAYS_ON_FLOPS\] = '{"
puts $out [join $names ",\n"]
puts $out "    };"
close $out
puts "clamp probes: [llength $forces] clamp inputs forced to X, [llength $flops] always-on flops watched"
