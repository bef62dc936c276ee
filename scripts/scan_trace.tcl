# Scan chain trace of a layout, shared by the floorplan check and the scan shift check
#
# A chain runs from scan_in[c] through SI and QN pins of the SDFH flops, through buffers,
# inverters and the clamps, to scan_out[c]. trace_scan_chains gives the length of each chain,
# the faults found and the number of scan flops in the block.

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && $nets != {}} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin == "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match u_clamp.* [$inst getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# A spare flop is free while its data input hangs on its group's tie net
proc free_spare {inst} {
    if {![string match *u_spares.g* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    return [expr {$net == "NULL" || [string match *tie_low* [$net getName]]}]
}

# Free spare flops stay out of the chains and are counted apart; a spare that an ECO uses is a
# scan flop like any other
proc trace_scan_chains {block} {
    set all_scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[free_spare $inst]} {
                incr spare_flops
            } else {
                incr all_scan_flops
            }
        }
    }
    set chain_faults {}
    set lengths {}
    for {set c 0} {$c < 16} {incr c} {
        set port [$block findBTerm "scan_in\[$c\]"]
        if {$port == "NULL" || [$port getNet] == "NULL"} {
            lappend chain_faults "scan_in\[$c\] missing"
            continue
        }
        set net [$port getNet]
        set length 0
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                lappend chain_faults "chain $c breaks after $length flops ([llength $loads] next elements)"
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind == "port"} {
                if {$target != "scan_out\[$c\]"} {
                    lappend chain_faults "chain $c ends on $target"
                }
                break
            }
            if {[free_spare $target]} {
                lappend chain_faults "chain $c holds the free spare flop [$target getName]"
            }
            incr length
            set net [[$target findITerm QN] getNet]
            if {$net == "NULL" || $length > $all_scan_flops} {
                lappend chain_faults "chain $c loops or ends open at [$target getName]"
                break
            }
        }
        lappend lengths $length
    }
    return [list $lengths $chain_faults $all_scan_flops $spare_flops]
}
