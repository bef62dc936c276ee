# Clock insertion delay and skew of the final layout at one corner
#
# The sinks of clk fall in two trees: the always-on one and the region's, behind the clock
# gate u_sw_clock_gate. Both are reported with reg_clk, from the clock arrival at every
# register and register file clock pin. Environment: CHECK_DEF, CHECK_SPEF, CORNER (SS, TT or
# FF), CHECK_SDC, PLATFORM_DIR

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL clock_skew: $name is not set or does not exist"
        exit 1
    }
}
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Clock pins of registers and register files
set sinks [all_registers -clock_pins]
foreach pin_name {wclk rclk} {
    set sinks [concat $sinks [get_pins -quiet *u_macro/$pin_name]]
}

# Free spare flops have their clocks tied off and are counted apart; a spare flop that an ECO
# uses is a sink like any other
set groups [dict create]
set unclocked {}
set spares 0
set seen [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    if {[string match *u_spares.g* $name] && [string match *tie_low* [get_full_name [get_nets -of_objects $pin]]]} {
        incr spares
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || ![string is double $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    set clocks [get_property $pin clocks]
    set clock_names {}
    foreach clock $clocks {
        lappend clock_names [get_full_name $clock]
    }
    if {$clock_names == {}} {
        lappend unclocked $name
        continue
    }
    if {[lsearch -exact $clock_names reg_clk] >= 0} {
        set group reg_clk
    } elseif {[string match u_banks_sw* $name]} {
        set group clk_region
    } else {
        set group clk_always_on
    }
    dict lappend groups $group $arrival
}

puts "clock tree of $::env(CHECK_DEF) at $corner, parasitics $::env(CHECK_SPEF)"
puts [format "  %-14s %6s %10s %10s %10s" tree sinks "min ps" "max ps" "skew ps"]
set figures {}
foreach group {clk_always_on clk_region reg_clk} {
    if {![dict exists $groups $group]} {
        lappend unclocked "no sinks in $group"
        continue
    }
    set values [lsort -real [dict get $groups $group]]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "  %-14s %6d %10.1f %10.1f %10.1f" $group [llength $values] $low $high [expr {$high - $low}]]
    lappend figures [format "%s insertion %.0f to %.0f ps, skew %.0f ps" $group $low $high [expr {$high - $low}]]
}
report_clock_skew -setup

if {$unclocked != {}} {
    puts "FAIL clock_skew $corner: [llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 2]"
    exit 1
}
if {$spares > 0} {
    lappend figures "$spares spare flops tied off"
}
puts "PASS clock_skew $corner: [join $figures {; }]"
