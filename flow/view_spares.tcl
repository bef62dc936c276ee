# Spare cell list of the routed block

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {u_spares\.g(\d+)_} $name -> group]} {
        continue
    }
    # A spare is in use once its output drives a pin
    set supply ""
    set used no
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "POWER" && [$iterm getNet] != "NULL"} {
            set supply [[$iterm getNet] getName]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used yes
        }
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set used tie
    }
    set box [$inst getBBox]
    lappend rows [list [scan $group %d] $name [[$inst getMaster] getName] \
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [$inst getOrient] $supply $used]
}
if {[llength $rows] == 0} {
    error "no spare cells in the database"
}

set out [open $::env(SPARES_OUT) w]
puts $out "group,instance,cell,x_um,y_um,orientation,supply,used"
foreach row [lsort -index 1 [lsort -integer -index 0 $rows]] {
    puts $out [join $row ,]
}
close $out
puts "view spares: [llength $rows] spare cells in [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] groups,\
    [llength [lsearch -all -index end $rows yes]] in use"
