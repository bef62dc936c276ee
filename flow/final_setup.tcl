# Supplies of the routed layout, before the final database is written

source [file join [file dirname [info script]] supply.tcl]

# Filler cells and every cell added since placement take the supply of the rails they sit on.
# This runs ahead of the flow's own global_connect, which leaves joined pins alone.
connect_region_supply

check_slice_seams 1.0
foreach net_name {VDD VDD_SW VSS} {
    check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}


# A layout that asks for it swaps cells with setup slack back to slower threshold voltages
if {[info exists ::env(VT_RECOVERY_MARGIN)] && $::env(VT_RECOVERY_MARGIN) ne ""} {
    source [file join [file dirname [info script]] vt_recovery.tcl]
}
