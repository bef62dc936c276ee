# Scan chain list of a layout for the hand-off: each flop with its chain and place from scan_in

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_trace.tcl]

set out [open $::env(CHAINS_OUT) w]
puts $out "chain,position,flop,cell"
set total 0
for {set c 0} {$c < 16} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
        puts "FAIL scan_chains: scan_in\[$c\] missing"
        exit 1
    }
    set net [$port getNet]
    set position 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            puts "FAIL scan_chains: chain $c breaks after $position flops"
            exit 1
        }
        lassign [lindex $loads 0] kind target
        if {$kind == "port"} {
            break
        }
        puts $out "$c,$position,[$target getName],[[$target getMaster] getName]"
        incr position
        incr total
        set net [[$target findITerm QN] getNet]
        if {$net == "NULL" || $position > 20000} {
            puts "FAIL scan_chains: chain $c loops or ends open"
            exit 1
        }
    }
}
close $out
puts "PASS scan_chains: $total flops in 16 chains written to $::env(CHAINS_OUT)"
