# Scan chains stitched by location after global placement
#
# Chains 0 to 10 hold the always-on flops of clk, 11 to 14 the region's flops and 15 the flops
# of reg_clk. Each class is cut into horizontal bands of equal count, one band a chain, and each
# band runs east along its lower half and back west along its upper half, so that every chain
# starts and ends near the west edge or the region's west side. A synchronizer's second stage
# follows its first, so no chain ends on a first stage. Every chain ends on a flop with a
# synchronous reset, so that its scan output is known once the reset has been clocked in
# functional mode. The region's chains end on the clamp inputs that carry u_banks_sw's scan_out,
# the others on their scan_out ports, each port behind a buffer of its own.
#
# SDFH has only an inverting output, so every link inverts: the shift simulation reads this
# record, in which position 0 is the flop next to scan_in.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Clock source port of a flop, through buffers, inverters and clock gates
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {$ports != {}} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver == "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[input_of $inst] getNet]
        }
    }
    return ""
}

# Walking back from a port through buffers: the first other driver, and the pin or port that
# it feeds on the way to this port
proc source_behind_buffers {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set load $port
    set net [$port getNet]
    set driver [driver_of $net]
    while {$driver != "NULL" && [is_buffer [$driver getInst]]} {
        set load [input_of [$driver getInst]]
        set net [$load getNet]
        set driver [driver_of $net]
    }
    return [list $driver $load]
}

# The net that a scan input port drives, behind its port buffer. A port that drove nothing
# before the stitch has none yet, so it gets one here, next to its pin.
proc scan_input_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name [string map {[ _ ] {}} $port_name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set driven [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [[$block getCoreArea] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    return $driven
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Classes
set core_flops {}
set region_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port $inst]
    set group [$inst getGroup]
    if {$port == "reg_clk"} {
        lappend register_flops $inst
    } elseif {$group != "NULL" && [$group getName] == "PD_SW"} {
        lappend region_flops $inst
    } elseif {$port == "clk"} {
        lappend core_flops $inst
    } else {
        error "scan stitch: no clock port found for [$inst getName]"
    }
}

# Order of one class in bands
proc band_chains {flops count} {
    set placed {}
    foreach flop $flops {
        lassign [location $flop] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set per_chain [expr {int(ceil([llength $placed] / double($count)))}]
    set chains {}
    for {set c 0} {$c < $count} {incr c} {
        set band [lrange $placed [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set chain {}
        foreach entry [concat $lower $upper] {
            lappend chain [lindex $entry 0]
        }
        lappend chains $chain
    }
    return $chains
}

# Each synchronizer's second stage directly behind its first
proc pair_synchronizers {chain} {
    set names {}
    foreach flop $chain {
        dict set names [$flop getName] $flop
    }
    set seconds {}
    foreach flop $chain {
        set name [$flop getName]
        if {[string first stage1_q $name] >= 0} {
            set partner [string map {stage1_q stage2_q} $name]
            if {[dict exists $names $partner]} {
                dict set seconds $name [dict get $names $partner]
            }
        }
    }
    set partners [dict values $seconds]
    set ordered {}
    foreach flop $chain {
        if {[lsearch -exact $partners $flop] >= 0} {
            continue
        }
        lappend ordered $flop
        if {[dict exists $seconds [$flop getName]]} {
            lappend ordered [dict get $seconds [$flop getName]]
        }
    }
    if {[string first stage1_q [[lindex $ordered end] getName]] >= 0} {
        error "scan stitch: chain ends on the first stage [[lindex $ordered end] getName]"
    }
    return $ordered
}

# Each chain of a class then ends on the flop with a synchronous reset nearest its end, taken
# from whichever chain of the class holds it, since some bands have none. Synthesis keeps the
# register's kind in its name: $_SDFF_ and $_SDFFE_ reset ahead of any enable.
proc end_on_reset_flops {chains} {
    set ends {}
    for {set c 0} {$c < [llength $chains]} {incr c} {
        lassign [location [lindex $chains $c end]] end_x end_y
        set best {}
        set best_distance {}
        for {set other 0} {$other < [llength $chains]} {incr other} {
            set index 0
            foreach flop [lindex $chains $other] {
                if {[regexp {\$_SDFFE?_} [$flop getName]] && [lsearch -exact $ends $flop] < 0} {
                    lassign [location $flop] x y
                    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                    if {$best == {} || $distance < $best_distance} {
                        set best [list $other $index]
                        set best_distance $distance
                    }
                }
                incr index
            }
        }
        if {$best == {}} {
            error "scan stitch: no flop with a synchronous reset left for the chain ending on [[lindex $chains $c end] getName]"
        }
        lassign $best other index
        set flop [lindex $chains $other $index]
        lset chains $other [lreplace [lindex $chains $other] $index $index]
        lset chains $c [concat [lindex $chains $c] [list $flop]]
        lappend ends $flop
    }
    return $chains
}

set chains {}
foreach {flops count} [list $core_flops 11 $region_flops 4 $register_flops 1] {
    set class {}
    foreach chain [band_chains $flops $count] {
        lappend class [pair_synchronizers $chain]
    }
    lappend chains {*}[end_on_reset_flops $class]
}

# Links
set chain_ends {}
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
for {set c 0} {$c < 16} {incr c} {
    set chain [lindex $chains $c]
    set previous [scan_input_net "scan_in\[$c\]"]
    set position 0
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $record "$c\t$position\t[$flop getName]"
        incr position
    }

    # Chain end: the clamp input for the region's chains, else the tied pin on the port's path
    lassign [source_behind_buffers "scan_out\[$c\]"] end load
    if {$end == "NULL"} {
        error "scan stitch: scan_out\[$c\] has no driver"
    }
    set end_inst [$end getInst]
    if {$c >= 11 && $c <= 14} {
        if {![string match u_clamp.* [$end_inst getName]]} {
            error "scan stitch: scan_out\[$c\] is not driven through a clamp"
        }
        set load [$end_inst findITerm A]
        $load disconnect
        $load connect $previous
    } elseif {![string match TIE* [[$end_inst getMaster] getName]]} {
        error "scan stitch: scan_out\[$c\] is driven by [$end_inst getName], not a tie cell"
    } elseif {[string match *dbBTerm $load]} {
        # The port leaves the tie's net for one of its own, which its buffer will drive
        $load disconnect
        set tie_net [$end getNet]
        if {[$tie_net getName] == "scan_out\[$c\]"} {
            $tie_net rename "scan_out${c}_tie"
        }
        $load connect [odb::dbNet_create $block "scan_out\[$c\]"]
    } else {
        $load disconnect
        $load connect $previous
    }
    dict set chain_ends $c $previous
}
close $record

# Every scan output gets a buffer of its own next to its pin, since the port buffering before
# placement passed over the tied ports and the clamps. Region chains have theirs behind the
# clamp, on the always-on side. The port keeps its net, and whatever was on it moves to the
# buffer's input: a net named after a port that no longer carries it would become that port in
# the netlist, and close a loop through the buffer.
set port_buffers 0
for {set c 0} {$c < 16} {incr c} {
    set port [$block findBTerm "scan_out\[$c\]"]
    set net [$port getNet]
    set driver [driver_of $net]
    if {$driver != "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
        continue
    }
    if {$driver == "NULL"} {
        set source [dict get $chain_ends $c]
    } else {
        set source [odb::dbNet_create $block scan_out${c}_chain]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $source
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out${c}_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [[$block getCoreArea] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}

# Each scan output now has exactly one driver, a buffer that feeds nothing else
for {set c 0} {$c < 16} {incr c} {
    set net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
        error "scan stitch: scan_out\[$c\] has $drivers drivers and [llength [$net getITerms]] cell pins"
    }
}

# Tie cells left without loads: those of the chain ends, and the unread tie of u_banks_on's own
# scan_out
set removed_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach output [signal_outputs $inst] {
        set net [$output getNet]
        if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net != "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed_ties
        }
    }
}

set lengths {}
foreach chain $chains {
    lappend lengths [llength $chain]
}
puts "scan stitch: 16 chains of $lengths flops ([llength $core_flops] core, [llength $region_flops]\
      region, [llength $register_flops] register port), $removed_ties tie cells removed,\
      $port_buffers port buffers added"

# Spare cells join no chain, so a grade that asks for them places them after the stitch
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    source [file join $::env(FLOW_DIR) spare_cells.tcl]
}
