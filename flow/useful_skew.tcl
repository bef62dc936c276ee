# Useful skew: later clocks for the registers that a grade names

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_master [[ord::get_db] findMaster $::env(USEFUL_SKEW_BUFFER)]
set region_group [$block findGroup PD_SW]

# Registers of each pattern, by the leaf net that clocks them
set leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(USEFUL_SKEW_REGISTERS) {
        if {[string match $pattern $name]} {
            set clock [$inst findITerm CLK]
            if {$clock != "NULL" && [$clock getNet] != "NULL"} {
                dict lappend leaves [[$clock getNet] getName] $inst
            }
            break
        }
    }
}

# One buffer per leaf between the leaf net and those registers, at their centre
set index 0
set registers 0
dict for {leaf_name insts} $leaves {
    set leaf [$block findNet $leaf_name]
    set buffer [odb::dbInst_create $block $skew_master clkbuf_skew_$index]
    set net [odb::dbNet_create $block clknet_skew_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set xs 0
    set ys 0
    foreach inst $insts {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
        set box [$inst getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    set group [[lindex $insts 0] getGroup]
    if {$group != "NULL" && [$group getName] == "PD_SW"} {
        $region_group addInst $buffer
    }
    incr registers [llength $insts]
    incr index
}
puts "useful skew: $registers registers on $index skew buffers ($::env(USEFUL_SKEW_BUFFER))"
