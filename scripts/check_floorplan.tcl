# Floorplan and scan targets of a placed shimmy_ilv layout
#
# Environment: CHECK_DEF (placed DEF), FLOW_CONFIG (flow/config.mk), TOP_RTL (rtl/shimmy_ilv.v),
# PLATFORM_DIR. Every item prints one line, and the last line is PASS or FAIL.

set failures {}
set figures {}

proc item {ok name text} {
    global failures
    if {$ok} {
        puts "  ok    $name: $text"
    } else {
        puts "  FAIL  $name: $text"
        lappend failures $name
    }
}

proc finish {} {
    global failures figures
    if {$failures == {}} {
        puts "PASS floorplan: [join $figures {, }]"
        exit 0
    }
    puts "FAIL floorplan: [join $failures {, }] ([join $figures {, }])"
    exit 1
}

foreach name {CHECK_DEF FLOW_CONFIG TOP_RTL PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL floorplan: $name is not set or does not exist"
        exit 1
    }
}

# Layout
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "floorplan check of $::env(CHECK_DEF)"

# Outline
set aspect [expr {$die_width / $die_height}]
lappend figures [format "aspect %.3f" $aspect]
item [expr {$aspect >= 1.5 && $aspect <= 1.7}] outline \
    [format "%.2f x %.2f um, aspect %.3f (1.5 to 1.7, wider than tall)" $die_width $die_height $aspect]

# Cells: standard-cell area, macros, SLVT share, and the area of each core quadrant
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set macro_area 0.0
set standard_cells 0
set slvt_cells 0
set unplaced 0
set macros {}
set quadrant_area [dict create south_west 0.0 south_east 0.0 north_west 0.0 north_east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        if {[lsearch -exact $physical_types [$master getType]] >= 0
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr standard_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {$y < $core_middle_y ? "south" : "north"}]_[expr {$x < $core_middle_x ? "west" : "east"}]
    dict set quadrant_area $quadrant [expr {[dict get $quadrant_area $quadrant] + $area}]
}

item [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"

# The core is sized for 53% of the synthesized cells and macros. The scan swap and the repair
# buffers of placement add a few points, so the check allows 50 to 60%.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend figures [format "utilization %.1f%%" $utilization]
item [expr {$utilization >= 50.0 && $utilization <= 60.0}] utilization \
    [format "%.1f%% (%.0f um2 cells + %.0f um2 macros in %.0f um2 of core; 50 to 60%%)" \
         $utilization $cell_area $macro_area $core_area]
set crowded {}
set shares {}
foreach {quadrant area} $quadrant_area {
    set share [expr {400.0 * $area / $core_area}]
    lappend shares [format "%s %.0f%%" $quadrant $share]
    if {$share > 75.0} {
        lappend crowded $quadrant
    }
}
item [expr {$crowded == {}}] quadrants "[join $shares {, }] (each at most 75%)"

set slvt_share [expr {$standard_cells ? 100.0 * $slvt_cells / $standard_cells : 100.0}]
lappend figures [format "SLVT %.1f%%" $slvt_share]
item [expr {$slvt_share <= 28.0}] slvt [format "%d of %d standard cells, %.1f%% (at most 28%%)" \
                                           $slvt_cells $standard_cells $slvt_share]

# Switched region
set region [$block findRegion PD_SW]
if {$region == "NULL" || [llength [$region getBoundaries]] != 1} {
    item 0 region "PD_SW missing or not one box"
    set region_box ""
} else {
    set region_box [lindex [$region getBoundaries] 0]
    # The bottom may sit up to one row pair below the middle, where the bump rows need it.
    set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set north_east [expr {[$region_box xMin] >= $core_middle_x && [$region_box yMin] >= $core_middle_y - $row_pair
                          && [$region_box xMax] <= [$core xMax] && [$region_box yMax] <= [$core yMax]}]
    item $north_east region [format "PD_SW (%.2f, %.2f) to (%.2f, %.2f) um, in the north-east quadrant" \
                                 [um [$region_box xMin]] [um [$region_box yMin]] \
                                 [um [$region_box xMax]] [um [$region_box yMax]]]
}

# Macros: twelve, unrotated, inside the core, the region's four inside the region
proc inside {box outer} {
    return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax]
                  && [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}
set bad_macros {}
set region_macros 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
        lappend bad_macros "$name [$inst getOrient]"
    }
    if {![inside $box $core]} {
        lappend bad_macros "$name outside the core"
    }
    if {[string match u_banks_sw.* $name]} {
        incr region_macros
        if {$region_box == "" || ![inside $box $region_box]} {
            lappend bad_macros "$name outside PD_SW"
        }
    }
}
lappend figures "[llength $macros] macros"
item [expr {[llength $macros] == 12 && $region_macros == 4 && $bad_macros == {}}] macros \
    "[llength $macros] macros (12), $region_macros in PD_SW (4), R0 or MY only[expr {$bad_macros == {} ? {} : {: }}][join [lrange $bad_macros 0 5] {, }]"

# Keep-outs: no standard cell within the row halo of a macro
set halo_x 0.0
set halo_y 0.0
set config [open $::env(FLOW_CONFIG)]
set config_text [read $config]
close $config
regexp -line {^export\s+MACRO_ROWS_HALO_X\s*\??=\s*(\S+)} $config_text -> halo_x
regexp -line {^export\s+MACRO_ROWS_HALO_Y\s*\??=\s*(\S+)} $config_text -> halo_y
set cell_boxes {}
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        lappend cell_boxes [list [$cell getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach entry $cell_boxes {
        lassign $entry name cell_x0 cell_y0 cell_x1 cell_y1
        if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
            lappend intruders $name
        }
    }
}
item [expr {$intruders == {}}] keep_outs \
    "[llength $intruders] standard cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 3]"

# Pins: expected counts per edge from the top's port declarations
set rtl [open $::env(TOP_RTL)]
set rtl_text [read $rtl]
close $rtl
set header [string range $rtl_text [string first "module shimmy_ilv" $rtl_text] [string first ");" $rtl_text]]
set expected_west 0
set expected_east 0
set port_bits [dict create]
foreach {match direction range msb name} [regexp -all -inline {(input|output)\s*(\[\s*([^:\]]+):\s*0\s*\])?\s*(\w+)} $header] {
    set width [expr {$range == "" ? 1 : [expr $msb] + 1}]
    dict set port_bits $name $width
    if {[string match mem_* $name]} {
        incr expected_east $width
    } else {
        incr expected_west $width
    }
}

set die_y_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set west 0
set east 0
set wrong_edge {}
set wrong_layer {}
set wrong_half {}
set channel_span [dict create]
set layers_used [dict create]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend wrong_edge "$name ([llength $pins] pins)"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    dict incr layers_used $layer
    if {[lsearch -exact {M4 M6} $layer] < 0} {
        lappend wrong_layer "$name $layer"
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] <= [$die xMin]} {
        set edge west
        incr west
    } elseif {[$shape xMax] >= [$die xMax]} {
        set edge east
        incr east
    } else {
        set edge none
    }
    set base [regsub {\[\d+\]$} $name {}]
    set wanted [expr {[string match mem_* $base] ? "east" : "west"}]
    if {$edge != $wanted} {
        lappend wrong_edge "$name $edge"
    }
    if {$wanted == "east" && [regexp {\[(\d+)\]$} $name -> bit] && [dict exists $port_bits $base]} {
        set channel [expr {$bit / ([dict get $port_bits $base] / 8)}]
        if {($channel < 4) != ($y < $die_y_middle)} {
            lappend wrong_half "$name (channel $channel)"
        }
        if {[dict exists $channel_span $channel]} {
            lassign [dict get $channel_span $channel] low high
            dict set channel_span $channel [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
            dict set channel_span $channel [list $y $y]
        }
    }
}
for {set channel 1} {$channel < 8} {incr channel} {
    if {![dict exists $channel_span $channel] || ![dict exists $channel_span [expr {$channel - 1}]]} {
        lappend wrong_half "channel $channel has no pins"
    } elseif {[lindex [dict get $channel_span $channel] 0] <= [lindex [dict get $channel_span [expr {$channel - 1}]] 1]} {
        lappend wrong_half "channel $channel overlaps channel [expr {$channel - 1}]"
    }
}
lappend figures "pins west $west east $east"
item [expr {$west == $expected_west && $east == $expected_east && $wrong_edge == {}}] pin_edges \
    "west $west (ports give $expected_west), east $east (ports give $expected_east), none on north or south [lrange $wrong_edge 0 3]"
item [expr {$wrong_layer == {}}] pin_layers "[dict get $layers_used] (M4 and M6 only) [lrange $wrong_layer 0 3]"
item [expr {$wrong_half == {}}] channel_order \
    "channels 0 to 3 on the south half, 4 to 7 on the north half, in order [lrange $wrong_half 0 3]"

# Scan chains
source [file join [file dirname [info script]] scan_trace.tcl]
lassign [trace_scan_chains $block] lengths chain_faults all_scan_flops spare_flops
set chained [expr [join [concat 0 $lengths] +]]
lappend figures "[expr {16 - [llength $chain_faults]}] chains"
item [expr {$chain_faults == {} && $chained == $all_scan_flops && $all_scan_flops > 0}] scan_chains \
    "16 chains of $lengths flops, $chained of $all_scan_flops scan flops chained, $spare_flops spare flops outside [lrange $chain_faults 0 3]"

# Routing layers of the flow
set layers {M1 M2 M3 M4 M5 M6 M7}
set minimum ""
set maximum ""
regexp -line {^export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> minimum
regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> maximum
set low [lsearch -exact $layers $minimum]
set high [lsearch -exact $layers $maximum]
item [expr {$low >= 0 && $high >= $low}] routing_layers \
    "MIN_ROUTING_LAYER '$minimum', MAX_ROUTING_LAYER '$maximum' (signals on M1 to M7)"

finish
