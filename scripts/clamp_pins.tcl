# Data and enable pins of the clamp gates u_clamp.u_and[i] in a flat netlist's text
#
# A clamp is an AND2, and layout repair may swap its two inputs. The enable pin is the one
# whose net, followed back through buffers and inverters, comes from the gate that joins the
# scan_en port and the clamp register u_csr.clamp_open, each reached the same way. The other
# pin is the data pin. A clamp where neither or both pins qualify stops the caller.

proc clamp_pin_nets {text} {
    set drivers [dict create]
    set clamps [dict create]
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement match master instance pins]} {
            continue
        }
        set connections [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
            dict set connections $pin $net
        }
        foreach output {Y QN Q GCLK H L} {
            if {[dict exists $connections $output]} {
                dict set drivers [dict get $connections $output] [list $master $instance $connections]
            }
        }
        set bare [string trimleft $instance "\\"]
        if {[regexp {^u_clamp\.u_and\[(\d+)\]$} $bare match index]} {
            dict set clamps $index [list $instance $connections]
        }
    }

    # Source of a net behind buffers and inverters: a port or a driving instance
    set source_of {{drivers net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            if {![dict exists $drivers $net]} {
                return [list port $net]
            }
            lassign [dict get $drivers $net] master instance connections
            if {![regexp {^(BUF|INV|HB|CKINV)} $master] || ![dict exists $connections A]} {
                return [list cell $instance $connections]
            }
            set net [dict get $connections A]
        }
        return [list loop $net]
    }}
    set result [dict create]
    dict for {index entry} $clamps {
        lassign $entry instance connections
        set enables {}
        foreach pin {A B} {
            if {![dict exists $connections $pin]} {
                error "clamp gate $instance has no pin $pin"
            }
            set source [apply $source_of $drivers [dict get $connections $pin]]
            if {[lindex $source 0] != "cell"} {
                continue
            }
            set from_scan_en 0
            set from_clamp_register 0
            dict for {input net} [lindex $source 2] {
                if {$input in {Y QN Q GCLK H L}} {
                    continue
                }
                set upstream [apply $source_of $drivers $net]
                if {[lindex $upstream 0] == "port" && [string trim [lindex $upstream 1]] == "scan_en"} {
                    set from_scan_en 1
                }
                if {[lindex $upstream 0] == "cell" && [string first u_csr.clamp_open [lindex $upstream 1]] >= 0} {
                    set from_clamp_register 1
                }
            }
            if {$from_scan_en && $from_clamp_register} {
                lappend enables $pin
            }
        }
        if {[llength $enables] != 1} {
            error "clamp gate $instance: [llength $enables] of its pins come from the clamp enable"
        }
        set data_pin [expr {$enables == "A" ? "B" : "A"}]
        dict set result $index [list $instance $data_pin [dict get $connections $data_pin] [dict get $connections $enables]]
    }
    return $result
}
