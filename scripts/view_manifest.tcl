# Manifest of the hand-off views; fails when a view is missing or empty
# Usage: tclsh view_manifest.tcl VIEWS_DIR MANIFEST SOURCE CELL_COUNTS FILE:VIEW:SCRIPT...

set entries [lassign $argv views_dir manifest source cell_counts]
if {$entries == {}} {
  puts "FAIL view_manifest: no views listed"
  exit 1
}

# Views
set rows {}
set faults {}
foreach entry $entries {
  lassign [split $entry :] name view script
  set path [file join $views_dir $name]
  if {![file exists $path]} {
    lappend faults "$name is missing"
  } elseif {[file size $path] == 0} {
    lappend faults "$name is empty"
  } else {
    lappend rows [list $name [file size $path] $view $script]
  }
}
if {$faults != {}} {
  foreach fault $faults {
    puts "FAIL view_manifest: $fault"
  }
  exit 1
}

# Cell counts of the supply netlist
set counts [dict create]
set input [open $cell_counts r]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    dict set counts {*}$line
  }
}
close $input
foreach key {cells region_cells} {
  if {![dict exists $counts $key]} {
    puts "FAIL view_manifest: $cell_counts gives no $key"
    exit 1
  }
}
set switched [dict get $counts region_cells]
set always_on [expr {[dict get $counts cells] - $switched}]

set output [open $manifest w]
puts $output "Hand-off views of shimmy_ilv, written by make views from $source"
puts $output ""
puts $output [format "%-26s %12s  %-8s %s" File Bytes View Script]
foreach row $rows {
  puts $output [format "%-26s %12d  %-8s %s" {*}$row]
}
puts $output ""
puts $output "Notes"
puts $output ""
puts $output "The register file cells (fakeregfile_128x64) in the GDS hold only their LEF abstract:
the outline, the pins on their metal as drawn and pin shapes with labels, and the
obstructions on each metal's blockage purpose (datatype 4). The real memory's layout must
replace them before the GDS is released."
puts $output ""
puts $output "The parasitics are one extraction (shimmy_ilv.spef) that serves SS, TT and FF alike,
because the kit has a single set of extraction rules. The corners differ in their cells only,
and both Liberty models were built from this SPEF."
puts $output ""
puts $output "The SPEF has no parasitics for the carry output (CON) of a full adder (FAx1) whose carry
is not used. Such a pin is unconnected or alone on its net, so it has no wire to extract and
no load. The cell forms its sum (SN) from CON inside, and a timer that lists unannotated
drivers will list these pins. The outputs of spare cells (u_spares, in a layout that has them)
drive nothing either and are listed for the same reason. make check-views counts both apart
from drivers with loads."
puts $output ""
if {[file exists [file join $views_dir shimmy_ilv_spares.csv]]} {
    puts $output "shimmy_ilv_spares.csv lists every spare cell with its group, cell, lower left corner (um),
orientation, supply and whether a metal-only ECO uses it (yes once its output drives a pin, tie
for the group's tie cell). The inputs of free spares, flop clocks included, hang on the group's
own tie cell (TIELOx1), and no free spare is in a scan chain."
    puts $output ""
}
puts $output "shimmy_ilv_scan_chains.csv lists the flops of each of the 16 scan chains in order from
scan_in, traced in the final DEF. Every SDFHx1 passes on its data inverted (QN), so the tester's
patterns must allow for the inversions along a chain. shimmy_ilv_pin_order.csv gives each pin's
edge and order, and is the committed doc/pin_order.csv, which the view is compared with."
puts $output ""
if {[file exists [file join $views_dir shimmy_ilv_changed_masks.txt]]} {
    puts $output "shimmy_ilv_changed_masks.txt is the layer-by-layer XOR of this GDS against the GDS of the
layout that the metal-only ECO started from. It lists the masks that changed, and the check
behind it fails on any other changed layer or on any cell added, removed or moved."
    puts $output ""
}
puts $output "The Liberty models (functional mode, SS and FF) and the mode constraints leave out the
driving cells at the ports, whose place the parent's own drivers take. The models leave out
the path exceptions that name -through or -to points, so they can be tighter than the
block's own timing. The register file has a typical model only, which the constraints derate
by 10% each way, so arcs through it are estimates. The mode constraints refer port delays to
clock pins inside the block, chosen on the routed clock tree with the SS parasitics."
puts $output ""
puts $output "The LEF supply pins are the M9 straps under the bump columns and the M9 straps that reach
the north or south edge, which the slices above and below share."
puts $output ""
puts $output "In the supply netlist, $switched cells sit inside PD_SW on VDD_SW and $always_on on VDD.
Fill, tap and decap cells are left out of both netlists."
close $output
puts "view_manifest: [llength $rows] views listed in $manifest"
