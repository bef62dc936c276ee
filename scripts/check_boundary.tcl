# Boundary of the switched region PD_SW in a layout of shimmy_ilv
#
# A region cell is one under u_banks_sw or one placed inside the region box (the flow's buffers
# there). Every net that a region cell drives must stay inside the region, but for the clamp
# data pins it reaches outside. No region cell may lie outside the box, and the only other
# cells inside it may be buffers, inverters, tie and physical cells that the flow added.
#
# Environment: CHECK_DEF, PLATFORM_DIR

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL boundary: no layout at [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {CHECK_DEF}}]"
    exit 1
}
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] clamp_pins_db.tcl]

set block [ord::get_db_block]
set region [$block findRegion PD_SW]
if {$region == "NULL" || [llength [$region getBoundaries]] != 1} {
    puts "FAIL boundary: region PD_SW missing or not one box"
    exit 1
}
set box [lindex [$region getBoundaries] 0]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc placement {inst} {
    global box
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
        return inside
    }
    if {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax]
        && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]} {
        return across
    }
    return outside
}

# Cells
set region_cells [dict create]
set misplaced {}
set intruders {}
set flow_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set where [placement $inst]
    set master [$inst getMaster]
    if {[string match u_banks_sw.* $name]} {
        dict set region_cells $name 1
        if {$where != "inside"} {
            lappend misplaced "$name ($where)"
        }
    } elseif {$where == "across"} {
        lappend intruders "$name (across the boundary)"
    } elseif {$where == "inside"} {
        dict set region_cells $name 1
        set physical [expr {[$master getType] != "CORE" && ![$master isBlock]}]
        if {$physical || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
            incr flow_cells
        } else {
            lappend intruders "$name ([$master getName])"
        }
    }
}

# Nets driven in the region
set boundary_nets 0
set leaks {}
foreach net [$block getNets] {
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver == "" || ![dict exists $region_cells $driver]} {
        continue
    }
    set outside {}
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || [dict exists $region_cells $load]} {
            continue
        }
        if {![string match u_clamp.* $load] || [[$iterm getMTerm] getName] != [clamp_data_pin [$iterm getInst]]} {
            lappend outside "$load/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend outside "port [$bterm getName]"
    }
    set clamped 0
    foreach iterm [$net getITerms] {
        if {[string match u_clamp.* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] == [clamp_data_pin [$iterm getInst]]} {
            set clamped 1
        }
    }
    if {$clamped} {
        incr boundary_nets
    }
    if {$outside != {}} {
        lappend leaks "[$net getName] from $driver to [lrange $outside 0 2]"
    }
}

puts "boundary check of $::env(CHECK_DEF)"
puts [format "  region PD_SW (%.2f, %.2f) to (%.2f, %.2f) um, %d region cells (%d added by the flow)" \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
          [expr {[$box yMax] / $dbu}] [dict size $region_cells] $flow_cells]
foreach line [lrange $misplaced 0 9] {
    puts "  region cell outside: $line"
}
foreach line [lrange $intruders 0 9] {
    puts "  always-on cell inside: $line"
}
foreach line [lrange $leaks 0 9] {
    puts "  unclamped: $line"
}
set figures "$boundary_nets nets leave through clamps, [llength $leaks] unclamped,\
[llength $misplaced] region cells outside, [llength $intruders] always-on cells inside"
if {$misplaced == {} && $intruders == {} && $leaks == {} && $boundary_nets > 0} {
    puts "PASS boundary: $figures"
    exit 0
}
puts "FAIL boundary: $figures"
exit 1
