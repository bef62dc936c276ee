# ECO round on the routed database: setup and hold repair against sign-off's parasitics, then
# only the changed cells are placed and their nets routed again

source [file join [file dirname [info script]] region_cells.tcl]

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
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
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

# Cells as they stand before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins were added, moved or changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
connect_region_supply
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
