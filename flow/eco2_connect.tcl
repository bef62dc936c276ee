# Metal-only ECO: spare cells reconnected on a routed database, touched nets unrouted

read_db $::env(DB_IN)
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst == "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net == "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# New nets are created once, existing ones are found by name
array set touched {}
proc eco_net {name} {
    set net [find_net $name]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        puts "eco2: new net $name"
    }
    set ::touched([$net getName]) $net
    return $net
}

proc attach {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old != "NULL"} {
        set ::touched([$old getName]) $old
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
}

set spares 0
foreach operation $eco2_operations {
    set kind [lindex $operation 0]
    if {$kind == "rewire"} {
        lassign $operation kind inst_name pin net_name
        set inst [find_inst $inst_name]
        if {[$inst isDoNotTouch]} {
            error "$inst_name is dont_touch"
        }
        attach $inst $pin $net_name
    } else {
        set inst [find_inst [lindex $operation 1]]
        if {![string match *u_spares.g* [$inst getName]]} {
            error "[$inst getName] is not a spare cell"
        }
        # The spares' dont_touch only keeps repair away from them; it goes while they are joined
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach {pin net_name} [lrange $operation 3 end] {
            attach $inst $pin $net_name
        }
        $inst setDoNotTouch $keep
        incr spares
    }
}
puts "eco2: $spares spare cells joined, [array size touched] nets touched"

# A touched net loses its wires and is routed again on M1 to M5, so it must have had none above
set tech [ord::get_db_tech]
set frozen_levels [[$tech findLayer M6] getRoutingLevel]
set route_list [open $::env(ROUTE_NETS) w]
foreach name [lsort [array names touched]] {
    set net $touched($name)
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "touched net $name is a supply net"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] >= $frozen_levels} {
                error "touched net $name has wiring on [$layer getName], a frozen mask"
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $route_list $name
}
close $route_list

write_def $::env(DEF_OUT)
