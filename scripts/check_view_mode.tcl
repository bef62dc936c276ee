# One mode's hand-off constraints, timed on the netlist and SS parasitics of the views

source [file join [file dirname [info script]] .. flow view_libraries.tcl]

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_view_libraries SS
read_verilog $views/shimmy_ilv.v
link_design shimmy_ilv
read_spef $views/shimmy_ilv.spef
sta::redirect_string_begin
read_sdc $views/shimmy_ilv_$mode.sdc
set messages [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $messages]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "sdc $mode: clocks $clocks, setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps at SS,\
      $warnings warnings"
if {$clocks != {clk reg_clk}} {
  puts "FAIL views: shimmy_ilv_$mode.sdc defines the clocks {$clocks}, not clk and reg_clk"
  exit 1
}
if {$warnings > 0} {
  puts $messages
  puts "FAIL views: shimmy_ilv_$mode.sdc gives $warnings warnings on the netlist of the views"
  exit 1
}
puts "PASS views: shimmy_ilv_$mode.sdc read"
