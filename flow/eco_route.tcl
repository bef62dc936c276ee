# Metal-only ECO routing of the listed nets, in a scratch session from the edited DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set max_layer $::env(MAX_LAYER)
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set start [clock milliseconds]

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Via of a wire shape, from the technology or the design's own list
proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via == "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

# Highest routing level that a net's wire reaches; a via counts by its top layer
proc wire_top_level {wire} {
    set top 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[shape_via $shape] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Nets to route, as the DEF or the netlist spells them
set route_nets {}
set list_file [open $::env(ROUTE_NETS)]
foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net == "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net == "NULL"} {
        error "net $name of $::env(ROUTE_NETS) is not in $::env(DEF_IN)"
    }
    if {[$net isSpecial]} {
        error "net $name is a special net"
    }
    dict set route_nets [$net getName] $net
}
close $list_file
puts "eco route: [dict size $route_nets] nets to route, top layer $max_layer"

# Old wire of the nets to route. Wire above the top layer would leave the upper masks changed.
foreach {name net} $route_nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        continue
    }
    if {[wire_top_level $wire] > $max_level} {
        error "net $name has wire above $max_layer, which rerouting would remove"
    }
    odb::dbWire_destroy $wire
}

# The router moves routed neighbours and clock trunks to make way, whatever their wire type or
# dont_touch. Every other signal net therefore becomes special, its shapes and vias copied into
# special wiring, so that it stays as fixed metal. The DEF written here is no layout: only the
# new wiring is taken from it (scripts/def_splice.py).
set held_nets 0
set held_shapes 0
set unrouted_held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted_held
        }
    } else {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire [shape_via $shape] $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "eco route: $held_nets nets held as special wiring ($held_shapes shapes), $unrouted_held of them\
    unrouted with two pins or more, after [elapsed]"

set cell_count [llength [$block getInsts]]

# Global and detailed routing of the listed nets only
set_routing_layers -signal M2-$max_layer
global_route -verbose
puts "eco route: global route done after [elapsed]"

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $max_layer -verbose 1
puts "eco route: detailed route done after [elapsed]"

# Checks: a clean report, every listed net wired within the layers, no cell added
if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
}
set report [open $drc_report]
set report_text [read $report]
close $report
if {[string trim $report_text] ne ""} {
    set violations [regexp -all -line {^\s*violation type} $report_text]
    error "the router left violations ($violations violation type lines) in $drc_report"
}
foreach {name net} $route_nets {
    set wire [$net getWire]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && $wire == "NULL"} {
        error "net $name has no wire after routing"
    }
    if {$wire != "NULL" && [wire_top_level $wire] > $max_level} {
        error "net $name was routed above $max_layer"
    }
}
if {[llength [$block getInsts]] != $cell_count} {
    error "the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
puts "eco route: no violations, [dict size $route_nets] nets routed within M2-$max_layer"

write_def $::env(DEF_OUT)
puts "eco route: wrote $::env(DEF_OUT) after [elapsed]"
