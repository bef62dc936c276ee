# Worst path of one mode at one corner, for the run records: setup at SS, hold at FF

foreach name {FINAL_DEF RAM_LEF CHECK_SPEF MODE_SDC CORNER} {
    if {![info exists ::env($name)] || ($name ni {CORNER} && ![file exists $::env($name)])} {
        puts "FAIL worst_paths: $name is not set or does not exist"
        exit 1
    }
}
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# Layout and parasitics as sign-off reads them
source [file join [file dirname [info script]] .. flow view_libraries.tcl]
read_view_libraries $corner
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $::env(RAM_LEF)
read_def $::env(FINAL_DEF)
read_spef $::env(CHECK_SPEF)

# The port delays refer to clock pins inside the block only once the tree is built. The SPEF is
# read again after the constraints, because a net reduced for an arrival before that keeps its
# first model.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# PATH_FROM, PATH_THROUGH and PATH_TO narrow the search to the paths of one pin
set selection {}
foreach {name option} {PATH_FROM -from PATH_THROUGH -through PATH_TO -to} {
    if {[info exists ::env($name)] && $::env($name) != ""} {
        set pins [get_pins -quiet $::env($name)]
        if {$pins == ""} {
            puts "FAIL worst_paths: no pin $::env($name)"
            exit 1
        }
        lappend selection $option $pins
    }
}
set path_end [lindex [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack] 0]
if {$path_end == ""} {
    puts "FAIL worst_paths: no $check path in $mode at $corner"
    exit 1
}

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

# The report replaces the timer's path ends, so every figure of this one is taken first.
set start_pin [get_property $path_end startpoint]
set end_pin [$path_end pin]
set start [get_full_name $start_pin]
set end [get_full_name $end_pin]
set slack [ps [$path_end slack]]
set capture_arrival [ps [$path_end target_clk_delay]]
set margin [ps [$path_end margin]]
set arrival [ps [$path_end data_arrival_time]]
set required [ps [$path_end data_required_time]]

# The path as the timer reports it. Each line gives a driver pin's delay and arrival. The lines
# after the startpoint are the data path, and the last of them is the endpoint's own wire.
sta::redirect_string_begin
report_checks -path_delay $side -from $start_pin -to $end_pin -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
set report [sta::redirect_string_end]

set stages {}
set in_data 0
set start_arrival ""
set launch_clock {}
foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} {
        break
    }
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time pin cell]} {
        continue
    }
    if {$in_data} {
        lappend stages [list $pin $cell $delay]
    } elseif {$pin == $start} {
        set in_data 1
        set start_arrival $time
    } else {
        set launch_clock [list $pin $time]
    }
}
if {!$in_data || [llength $stages] == 0} {
    puts "FAIL worst_paths: no data path found in the report of $start to $end"
    exit 1
}
set stages [lrange $stages 0 end-1]

# Logic levels: cells other than the launching register, with buffers and inverters counted apart
set start_instance [file dirname $start]
set levels 0
set buffers 0
foreach stage $stages {
    lassign $stage pin cell
    if {[file dirname $pin] == $start_instance} {
        continue
    }
    incr levels
    if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
    }
}

# A path from an input port has no launching register. Its clock lines end at the reference
# register, whose clock pin the port's input delay counts from, so that pin is labelled as such.
set launch_label launch
if {[$start_pin is_top_level_port]} {
    set launch_label reference
}

puts "worst $check, $mode at $corner: slack $slack ps"
foreach {name option} {PATH_FROM from PATH_THROUGH through PATH_TO to} {
    if {[info exists ::env($name)] && $::env($name) != ""} {
        puts "  (paths $option $::env($name) only)"
    }
}
if {$launch_label == "reference"} {
    puts "  (reference: the register clock pin that the port's budget counts from)"
}
puts "  start     $start (arrival $start_arrival ps)"
puts "  end       $end"
puts "  levels    $levels cells, $buffers of them buffers or inverters"
puts "  [format %-9s $launch_label] [lindex $launch_clock 0] at [lindex $launch_clock 1] ps"
puts "  capture   clock arrival $capture_arrival ps, $check time $margin ps"
puts "  arrival   $arrival ps, required $required ps"
puts "  largest stages"
foreach stage [lrange [lsort -real -decreasing -index 2 $stages] 0 3] {
    lassign $stage pin cell delay
    puts "    $delay ps  $pin ($cell)"
}
puts ""
puts $report
