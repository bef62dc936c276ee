# After the clock tree: port budgets from the tree, then repair

# The port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
source $::env(SHIMMY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# A grade's heavier repair can fold a port's buffer into the logic behind it, and every port
# needs its buffer, so such a grade keeps the nets between ports and their buffers
if {[info exists ::env(KEEP_PORT_NETS)] && $::env(KEEP_PORT_NETS)} {
    set port_nets {}
    foreach port [get_ports *] {
        if {[get_name $port] ni {clk reg_clk VDD VDD_SW VSS}} {
            lappend port_nets [get_nets -of_objects $port]
        }
    }
    set_dont_touch $port_nets
    puts "port nets kept: [llength $port_nets]"
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
