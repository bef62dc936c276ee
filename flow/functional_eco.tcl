# Functional ECO on a routed database
#
# The patch description (scripts/eco_cones.py) lists the fan-in cones of the registers that the
# patched RTL adds or changes, as synthesized from it. This script copies those cones into the
# routed database, hangs the changed registers on them, sweeps the logic that nothing reads any
# more, and places only the new cells with every other cell held. New flip-flops are scan
# flip-flops on the nearest ungated leaf of their clock's tree (ECO_CLOCK, clk unless set),
# stitched into the always-on chain on that clock whose flip-flop is nearest. Hold on the new
# paths is mended with buffers on new nets only. Then the touched nets are routed again, fill
# goes back where the new cells left room, and the database is written for the flow's final
# stage.

source [file join [file dirname [info script]] supply.tcl]

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
define_corners slow fast

# Libraries by threshold voltage: a layout repaired with SLVT needs its views too
set vts [expr {[info exists ::env(ECO_VT)] ? $::env(ECO_VT) : "RVT LVT"}]
foreach {corner process} {slow SS fast FF} {
    foreach vt $vts {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(DB_IN)
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# New cells and nets are named after the ECO
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set eco_clock [expr {[info exists ::env(ECO_CLOCK)] ? $::env(ECO_CLOCK) : "clk"}]

set summary [open $::env(SUMMARY_OUT) w]
proc note {text} {
    puts "eco: $text"
    puts $::summary $text
    flush $::summary
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Start state: every cell's place and master, every net's pins
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Fill is taken out and put back later where the new cells leave room, under its own names
set fill_types {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend fill_types [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    }
}
note "fill cells taken out: [llength $fill_types]"
foreach entry $fill_types {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Nets of the patch: leaves map onto the database, the rest are new
set new_nets {}
proc patch_net {name} {
    global new_nets block
    if {[dict exists $::leaf_nets $name]} {
        return [dict get $::leaf_nets $name]
    }
    if {![dict exists $new_nets $name]} {
        set safe [string map {[ _ ] _ . _ $ _ / _} [string trim $name _]]
        set net [odb::dbNet_create $block "${::eco_name}_n$safe"]
        if {$net == "NULL"} {
            error "net ${::eco_name}_n$safe exists already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

# New registers first, so that cones may read them
set scan_masters {}
set leaf_nets {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master is_new d_net qn_net
    if {!$is_new} {
        continue
    }
    if {[find_inst $name] != "NULL"} {
        error "register $name is listed as added but the layout has it"
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive threshold]} {
        error "added register $name is a $master, which has no scan twin here"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    # the database keeps a flattened name's brackets escaped, as the start's registers have them
    set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
    set qn [odb::dbNet_create $block "${eco_name}_q[string map {[ _ ] _ . _ $ _} $name]"]
    [$inst findITerm QN] connect $qn
    dict set leaf_nets $qn_net $qn
    lappend new_flops $inst
}

foreach entry $eco_leaves {
    lassign $entry net kind inst_name pin
    if {[dict exists $leaf_nets $net]} {
        continue
    }
    switch $kind {
        register - cell {
            set inst [find_inst $inst_name]
            if {$inst == "NULL"} {
                error "leaf $inst_name of net $net is not in the layout"
            }
            set mapped [output_net $inst $pin]
        }
        port {
            set bterm [$block findBTerm $inst_name]
            if {$bterm == "NULL"} {
                error "port $inst_name is not in the layout"
            }
            set mapped [$bterm getNet]
            # A port net that the layout holds keeps its one buffer at the pin, and the cone
            # reads that buffer's output
            set loads [$mapped getITerms]
            if {[$mapped isDoNotTouch] && [llength $loads] == 1
                && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set mapped [output_net [[lindex $loads 0] getInst] Y]
            }
        }
        default {
            error "leaf kind $kind"
        }
    }
    if {$mapped == "NULL"} {
        error "leaf $inst_name/$pin drives no net in the layout"
    }
    dict set leaf_nets $net $mapped
}

# Cone cells
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${eco_name}[string map {[ _ ] _ . _ $ _} $name]"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
}

# Registers onto their new cones; the old cones' nets are swept below
set old_d_nets {}
set changed_flops {}
foreach entry $eco_registers {
    lassign $entry name master is_new d_net qn_net
    set inst [find_inst $name]
    set d [$inst findITerm D]
    if {!$is_new} {
        lappend old_d_nets [$d getNet]
        $d disconnect
        lappend changed_flops $inst
    }
    $d connect [patch_net $d_net]
}

# Dead logic: cells whose outputs no longer reach a load, from the old cones' nets back
set removed {}
set pending {}
foreach net $old_d_nets {
    lappend pending [$net getName]
}
while {$pending != {}} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net == "NULL" || [$net getBTerms] != {} || [$net getSigType] != "SIGNAL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    # registers, macros and kit cells that the RTL places by name (u_...) stay
    if {[regexp {^(SDF|DFF|ICG|fakeregfile|TAP)} $master_name] || [string match u_* [lindex [split [$inst getName] .] end]]} {
        continue
    }
    set others 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
            incr others
        }
    }
    if {$others} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
note "cells removed: [llength $removed]"
foreach cell $removed {
    puts $summary "  removed $cell"
}

# Clock: the ungated leaves of the clock's tree, each at the centre of its sinks
proc ungated_clk {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] == $::eco_clock}]
        }
        set driver [driver_iterm $net]
        if {$driver == "NULL"} {
            return 0
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            return 0
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net == "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![ungated_clk $net]} {
        continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] sx sy
            set x [expr {$x + $sx}]
            set y [expr {$y + $sy}]
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves [list $net [expr {$x / $sinks}] [expr {$y / $sinks}]]
    }
}
note "ungated leaves of $eco_clock: [llength $leaves]"
if {$leaves == {}} {
    error "no ungated leaf of $eco_clock found"
}

# First places: each new cell at the mean of the placed cells it connects to, repeated so that
# cells between new cells follow
proc neighbours_center {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer == $inst || [$peer getPlacementStatus] == "NONE"} {
                continue
            }
            lassign [inst_center $peer] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set added [concat $new_flops $new_cells]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set center [neighbours_center $inst]
        if {$center != {}} {
            lassign $center x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] == "NONE"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# Clock and scan of the new flip-flops
set scan_enable_net NULL
set always_on_chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set group [$inst getGroup]
    if {$group != "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net == "NULL" || ![ungated_clk $clock_net]} {
        continue
    }
    # a link inside a chain: its scan input comes from another flip-flop, perhaps through buffers
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net == "NULL" || [$si_net getBTerms] != {}} {
        continue
    }
    if {[string match *u_stage* [$inst getName]] || [string match *sync* [$inst getName]]} {
        continue
    }
    lappend always_on_chain_flops $inst
}
note "always-on chain flip-flops on ungated $eco_clock: [llength $always_on_chain_flops]"

# Groups of new flip-flops by their register's module, each inserted as one segment of a chain
set groups {}
foreach inst $new_flops {
    regexp {^(.*)\.[^.]+$} [$inst getName] -> module
    dict lappend groups $module $inst
}
set touched_nets {}
foreach {module flops} $groups {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
    }}} $flops]
    lassign [inst_center [lindex $flops 0]] gx gy
    set best NULL
    set best_distance 1e18
    foreach inst $always_on_chain_flops {
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set next_si [$best findITerm SI]
    set incoming [$next_si getNet]
    $next_si disconnect
    set enable [[$best findITerm SE] getNet]
    dict set touched_nets [$incoming getName] $incoming
    dict set touched_nets [$enable getName] $enable
    foreach inst $flops {
        [$inst findITerm SI] connect $incoming
        [$inst findITerm SE] connect $enable
        set incoming [[$inst findITerm QN] getNet]
    }
    $next_si connect $incoming
    note "scan: $module, [llength $flops] flip-flops inserted ahead of [$best getName]"
    set always_on_chain_flops [lsearch -all -inline -not -exact $always_on_chain_flops $best]
}

foreach inst $new_flops {
    lassign [inst_center $inst] fx fy
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    dict set touched_nets [$best getName] $best
}

# Supplies of the new cells
connect_region_supply
global_connect

# Place: every start cell held
set held {}
set added_names {}
foreach inst $added {
    dict set added_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] != [$inst getLocation]} {
        incr moved
    }
}
note "start cells moved by placement: $moved"
if {$moved} {
    error "placement moved $moved start cells"
}

# Hold on the new paths at the fast corner, mended on new nets only
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set frozen_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend frozen_insts [$inst getName]
    }
}
set new_net_names {}
foreach net [dict values $new_nets] {
    dict set new_net_names [$net getName] 1
}
foreach inst $new_flops {
    dict set new_net_names [[[$inst findITerm QN] getNet] getName] 1
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![dict exists $new_net_names [$net getName]] && [$net getSigType] == "SIGNAL"} {
        lappend frozen_nets [$net getName]
    }
}
foreach name $frozen_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $frozen_nets {
    [$block findNet $name] setDoNotTouch 1
}
set before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach name $frozen_insts {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $frozen_nets {
    [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend added $inst
        dict set new_names [$inst getName] 1
    }
}
note "hold buffers added: [expr {[llength [$block getInsts]] - $before_repair}]"
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
connect_region_supply
global_connect

# Fill back in place wherever the new cells left room, then new fill in the gaps
set restored 0
set occupied {}
foreach inst $added {
    lappend occupied [$inst getBBox]
}
proc overlaps {box boxes} {
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set dropped_fill {}
foreach entry $fill_types {
    lassign $entry name master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $occupied]} {
        lappend dropped_fill $name
        odb::dbInst_destroy $inst
    } else {
        incr restored
    }
}
note "fill restored: $restored, given way to new cells: [llength $dropped_fill]"

# Wires of every net whose pins were added or changed
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach inst $changed_flops {
    set net [[$inst findITerm D] getNet]
    dict set touched_nets [$net getName] $net
}
set rerouted 0
foreach net [dict values $touched_nets] {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "nets whose wires were taken up: $rerouted of [dict size $touched_nets] touched"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement -prefix [string toupper $eco_name]FILL_ $::env(FILL_CELLS)
connect_region_supply
global_connect

set final_cells 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] != [[$inst getMaster] getName]} {
        incr resized
    }
}
note "new cells: [llength $added] ([llength $new_flops] flip-flops, [llength $new_cells] cone cells, [expr {[llength $added] - [llength $new_flops] - [llength $new_cells]}] hold buffers)"
note "start cells resized: $resized"
close $summary
write_db $::env(DB_OUT)
