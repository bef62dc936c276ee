# Power of a routed layout by group, by unit and by register group, from the same netlist,
# parasitics, libraries and activity as sign-off's power run in SIGNOFF_OUT

set signoff_out $::env(SIGNOFF_OUT)
set report_dir $::env(REPORT_DIR)
set period_ns $::env(PERIOD_NS)
file mkdir $report_dir

# Inputs of sign-off's power run
set power_script [open $signoff_out/power/power.tcl]
set libraries {}
while {[gets $power_script line] >= 0} {
    if {[string match {set ::so::libs *} $line]} {
        foreach {match path} [regexp -all -inline {"([^"]+)"} $line] { lappend libraries $path }
    }
}
close $power_script
if {[llength $libraries] == 0} {
    puts "FAIL power split: no library list in $signoff_out/power/power.tcl"
    exit 1
}
# Another corner's cells (LIBRARY_CORNER=SS) give that corner's leakage; the activity stays the
# workload's at TT
if {[info exists ::env(LIBRARY_CORNER)] && $::env(LIBRARY_CORNER) ne "TT"} {
    set libraries [string map [list _TT_ _$::env(LIBRARY_CORNER)_] $libraries]
}
foreach library $libraries { read_liberty $library }
read_db $signoff_out/layout/final.odb
set spef $signoff_out/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_out/power/ports.sdc
namespace eval ::so {}
source $signoff_out/activity/activity.tcl

# Cell classes
proc cell_class {name cell} {
    if {$cell eq "fakeregfile_128x64"} { return sram }
    if {[string match ICG* $cell]} { return clock_gate }
    if {[string match clkbuf* $name] || [string match clkload* $name]} { return clock_buffer }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} { return register }
    if {[string match TAPCELL* $cell] || [string match FILLER* $name] || [string match DECAP* $cell]} { return fill }
    if {[string match hold* $name]} { return hold_buffer }
    if {[regexp {^(rebuffer|input|output|split|wire|max_cap|max_length|remap)[0-9]} $name]} { return repair_buffer }
    return logic
}

proc threshold {cell} {
    if {[string match *_SL $cell]} { return SLVT }
    if {[string match *_L $cell]} { return LVT }
    if {[string match *_R $cell]} { return RVT }
    return other
}

# The unit of a cell: its first level of hierarchy, or for the bank groups the bank's queue or
# return buffer. Repair and hold buffers carry no hierarchy and take the unit of their driver.
proc unit_of_name {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} plain
    set parts [split $plain .]
    if {[llength $parts] < 2} { return {} }
    if {[string match u_banks_* [lindex $parts 0]] && [llength $parts] > 4} {
        return [join [lrange $parts 0 3] .]
    }
    return [lindex $parts 0]
}

proc driver_unit {inst depth} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
            set driver_inst [$driver instance]
            set driver_name [string map {\\ {}} [get_full_name $driver_inst]]
            set unit [unit_of_name $driver_name]
            if {$unit ne ""} { return $unit }
            if {$depth < 12} {
                set unit [driver_unit $driver_inst [expr {$depth + 1}]]
                if {$unit ne ""} { return $unit }
            }
        }
        break
    }
    return {}
}

# Pass 1: every instance with the workload's activity
set scene [sta::cmd_scene]
array set group_w {}
array set unit_w {}
array set vt_leakage {}
array set vt_count {}
array set register_w {}
array set register_count {}
array set register_changes {}
set total_w 0.0
set cell_count 0
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set class [cell_class $name $cell]
    set total_w [expr {$total_w + $total}]
    if {$class eq "fill"} continue
    incr cell_count
    set vt [threshold $cell]
    foreach key [list ${class}.internal ${class}.switching ${class}.leakage] value [list $internal $switching $leakage] {
        if {![info exists group_w($key)]} { set group_w($key) 0.0 }
        set group_w($key) [expr {$group_w($key) + $value}]
    }
    if {![info exists vt_leakage($vt)]} { set vt_leakage($vt) 0.0; set vt_count($vt) 0 }
    set vt_leakage($vt) [expr {$vt_leakage($vt) + $leakage}]
    incr vt_count($vt)
    if {![info exists vt_total($vt)]} { set vt_total($vt) 0.0 }
    set vt_total($vt) [expr {$vt_total($vt) + $total}]

    set unit [unit_of_name $name]
    if {$unit eq ""} { set unit [driver_unit $inst 0] }
    if {$unit eq ""} { set unit "(top)" }
    if {![info exists unit_w($unit)]} { set unit_w($unit) 0.0 }
    set unit_w($unit) [expr {$unit_w($unit) + $total}]

    if {$class eq "register"} {
        lappend registers $inst
        regsub {\$.*$} $name {} base
        regsub {\[[0-9]+\]$} $base {} base
        regsub -all {\[[0-9]+\]} $base {[*]} key
        set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
        set density [lindex [get_property $output activity] 0]
        if {![info exists register_w($key)]} { set register_w($key) 0.0; set register_count($key) 0; set register_changes($key) 0.0 }
        set register_w($key) [expr {$register_w($key) + $total}]
        incr register_count($key)
        set register_changes($key) [expr {$register_changes($key) + $density * $period_ns * 1e-9}]
    }
}

# Clock pin share of the registers' internal power: a register whose data and output pins are
# quiet draws internal power only at its clock pin, which gives each cell its energy per clock
# transition, and every register of that cell is charged at its own clock pin's rate
array set quiet_energy {}
array set quiet_count {}
foreach inst $registers {
    set cell [get_property $inst ref_name]
    set clock_density 0.0
    set quiet 1
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set density [lindex [get_property $pin activity] 0]
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_density $density
        } elseif {$density > 0} {
            set quiet 0
        }
    }
    set clock_rate($inst) $clock_density
    if {$quiet && $clock_density > 0} {
        set internal [lindex [sta::instance_power $inst $scene] 0]
        if {![info exists quiet_energy($cell)]} { set quiet_energy($cell) 0.0; set quiet_count($cell) 0 }
        set quiet_energy($cell) [expr {$quiet_energy($cell) + $internal / $clock_density}]
        incr quiet_count($cell)
    }
}
set clock_pin_w 0.0
set uncharged 0
foreach inst $registers {
    set cell [get_property $inst ref_name]
    if {[info exists quiet_count($cell)] && $quiet_count($cell) > 0} {
        set clock_pin_w [expr {$clock_pin_w + $quiet_energy($cell) / $quiet_count($cell) * $clock_rate($inst)}]
    } else {
        incr uncharged
    }
}
puts "clock pins: [array size quiet_count] register cells with a quiet instance, $uncharged registers of other cells not charged"


# Reports
set groups [open $report_dir/groups.tsv w]
puts $groups "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach class {sram clock_buffer clock_gate register hold_buffer repair_buffer logic} {
    set values {}
    set sum 0.0
    foreach part {internal switching leakage} {
        set value [expr {[info exists group_w($class.$part)] ? $group_w($class.$part) * 1e3 : 0.0}]
        lappend values [format %.3f $value]
        set sum [expr {$sum + $value}]
    }
    puts $groups "$class\t[join $values \t]\t[format %.3f $sum]"
}
puts $groups "register_clock_pins\t[format %.3f [expr {$clock_pin_w * 1e3}]]\t\t\t"
puts $groups "all\t\t\t\t[format %.3f [expr {$total_w * 1e3}]]"
close $groups

set thresholds [open $report_dir/thresholds.tsv w]
puts $thresholds "threshold\tcells\ttotal_mw\tleakage_mw"
foreach vt [lsort [array names vt_count]] {
    puts $thresholds "$vt\t$vt_count($vt)\t[format %.3f [expr {$vt_total($vt) * 1e3}]]\t[format %.4f [expr {$vt_leakage($vt) * 1e3}]]"
}
close $thresholds

set units [open $report_dir/units.tsv w]
puts $units "unit\ttotal_mw"
foreach unit [lsort [array names unit_w]] {
    puts $units "$unit\t[format %.3f [expr {$unit_w($unit) * 1e3}]]"
}
close $units

set register_table [open $report_dir/registers.tsv w]
puts $register_table "register\tflops\ttotal_mw\tchanges_per_cycle\thold_share"
foreach key [lsort [array names register_count]] {
    set changes [expr {$register_changes($key) / $register_count($key)}]
    puts $register_table "$key\t$register_count($key)\t[format %.3f [expr {$register_w($key) * 1e3}]]\t[format %.4f $changes]\t[format %.4f [expr {1.0 - $changes}]]"
}
close $register_table

puts "power split: [format %.3f [expr {$total_w * 1e3}]] mW over $cell_count cells, reports in $report_dir"
