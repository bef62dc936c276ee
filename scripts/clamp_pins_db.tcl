# Data pin of a clamp gate u_clamp.u_and[i] in a layout database
#
# Layout repair may swap the clamp's two inputs. The enable pin is the one whose net, followed
# back through buffers and inverters, comes from the gate that joins the scan_en port and the
# clamp register u_csr.clamp_open, each reached the same way (as scripts/clamp_pins.tcl does
# for a netlist's text).

proc clamp_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net == "NULL"} {
            return [list none {}]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL"} {
            return [list none {}]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master] || [$driver findITerm A] == "NULL"} {
            return [list cell $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none {}]
}

proc clamp_data_pin {inst} {
    set enables {}
    foreach pin {A B} {
        set source [clamp_source [[$inst findITerm $pin] getNet]]
        if {[lindex $source 0] != "cell"} {
            continue
        }
        set from_scan_en 0
        set from_clamp_register 0
        foreach iterm [[lindex $source 1] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set upstream [clamp_source [$iterm getNet]]
            if {[lindex $upstream 0] == "port" && [lindex $upstream 1] == "scan_en"} {
                set from_scan_en 1
            }
            if {[lindex $upstream 0] == "cell" && [string first u_csr.clamp_open [[lindex $upstream 1] getName]] >= 0} {
                set from_clamp_register 1
            }
        }
        if {$from_scan_en && $from_clamp_register} {
            lappend enables $pin
        }
    }
    if {[llength $enables] != 1} {
        error "clamp gate [$inst getName]: [llength $enables] of its pins come from the clamp enable"
    }
    return [expr {$enables == "A" ? "B" : "A"}]
}
