# Bump feed points of the stacked slices, and the static drop at each row offset

# Slices stack at the die height, which is no multiple of the 40 um bump
# pitch, so the bump rows fall at a different height in each of the sixteen
# slices. A bump feeds a net only where its 16 um pad lies wholly on that
# net's M9 straps. Straps that reach the die edge go on into the next slice
# with the same net, which the slice seam check ensures, so a pad may hang
# over the edge there. On the split column, a pad across the VDD_SW end or
# across the gap below it stays unconnected.
#
# Each bump becomes eight feed points 2 um apart along every strap under its
# pad. The drop of each net is taken at the offset that is worst for it.

# The layout and the typical corner's cells
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(DB_IN)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_height [expr {$die_y1 - $die_y0}]

set bump_pitch 40.0
set pad_half 8.0
set point_steps {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0}
set slices 16
set supply_volts 0.70

# The specification takes 1.5 mW for each SRAM and allows 3% at 1.25 times the workload's
# power, which is 2.4% at the workload's own power. A speed grade scales the SRAMs' figure with
# its clock (RAM_MW=1.64 at 1.2 GHz). RAM_MW sets another figure for a trial,
# and RAM_MW=liberty takes each SRAM's Liberty power at the workload's activity, as sign-off does.
set ram_mw [expr {[info exists ::env(RAM_MW)] ? $::env(RAM_MW) : 1.5}]
set ram_label [expr {$ram_mw == "liberty" ? "at their Liberty power" : "[format %g $ram_mw] mW"}]
set drop_limit_pct 2.4
set bump_dir [expr {[info exists ::env(BUMP_DIR)] ? $::env(BUMP_DIR) : "build/pdn"}]
file mkdir $bump_dir

# Cell power
# With the workload's VCD or SAIF file (ACTIVITY_FILE, scope ACTIVITY_SCOPE)
# the cells take its activity. Without it every data input toggles at 0.2.
# Either is scaled by 1.2 on a database that has no clock tree yet, for the
# tree's buffers. The region's clock gate is held enabled, as in eight-bank
# mode. Vectorless activity still reaches the region's logic more
# weakly than banks 0 to 3, so every cell on VDD_SW is scaled to the power of
# banks 0 to 3, because the strided workload spreads evenly over all eight
# banks. Only cells named after their hierarchy give that ratio.
set clock_period_ns [expr {[info exists ::env(CLOCK_PERIOD_NS)] ? $::env(CLOCK_PERIOD_NS) : 0.909}]
create_clock -name clk -period [expr {$clock_period_ns * 1000.0}] [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
set_case_analysis 1 [get_pins u_sw_clock_gate.u_icg/ENA]

# Without a tree the clocks stay ideal, or every register would see the slew
# of one driver loaded with thousands of clock pins.
set tree_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
}
set scale [expr {$tree_buffers > 0 ? 1.0 : 1.2}]
if {[info exists ::env(ACTIVITY_FILE)]} {
  if {[file extension $::env(ACTIVITY_FILE)] == ".vcd"} {
    read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
  } else {
    read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
  }
  report_activity_annotation
} else {
  set_power_activity -input -activity 0.2
  set_power_activity -input_ports [get_ports scan_in*] -activity 0
}

# A clock gate on a database without a tree is given one buffer's power,
# since the tree's buffers will carry that load inside the region.
set gate_cap 3.4e-5
set cell_power {}
set bank_power {u_banks_on 0.0 u_banks_sw 0.0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set watts [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_corner]] 3]
  if {$watts <= 0} {
    continue
  }
  # without a tree a clock gate drives all its registers alone
  if {$tree_buffers == 0 && [string match ICG* [[$inst getMaster] getName]]} {
    set watts [expr {min($watts, $gate_cap)}]
  }
  dict set cell_power $name $watts
  set group [lindex [split $name .] 0]
  if {[dict exists $bank_power $group]} {
    dict set bank_power $group [expr {[dict get $bank_power $group] + $watts}]
  }
}
set region_factor 1.0
if {![info exists ::env(ACTIVITY_FILE)]} {
  set region_factor [expr {[dict get $bank_power u_banks_on] / [dict get $bank_power u_banks_sw]}]
}

set vdd_sw [$block findNet VDD_SW]
set total {VDD 0.0 VDD_SW 0.0}
dict for {name watts} $cell_power {
  set inst [$block findInst $name]
  set rail VDD
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == $vdd_sw} {
      set rail VDD_SW
    }
  }
  if {$rail == "VDD_SW"} {
    set watts [expr {$watts * $region_factor}]
  }
  set watts [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst $name -power $watts
  dict set total $rail [expr {[dict get $total $rail] + $watts}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {$ram_mw == "liberty"} {
      set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]
    } else {
      set watts [expr {$ram_mw * 1e-3}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}
puts [format "bumps: cells draw %.2f mW on VDD and %.2f mW on VDD_SW (scale %.2f, region %.2f, %d tree buffers),\
              SRAMs %s each" [expr {[dict get $total VDD] * 1e3}] [expr {[dict get $total VDD_SW] * 1e3}] \
        $scale $region_factor $tree_buffers $ram_label]

# M9 straps by column
# Bumps land only on the block's supply pins. A column is the set of pin
# straps within one pad width of its first strap. Other M9 straps, such as
# the VDD straps that cross the region, carry current but take no bump.
set straps {}
foreach net_name {VDD VDD_SW VSS} {
  set term [$block findBTerm $net_name]
  if {$term == "NULL"} {
    error "bumps: $net_name has no block pin"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] != "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $net_name]
    }
  }
}
if {$straps == {}} {
  error "bumps: no M9 supply pins found"
}
set columns {}
set column_left {}
foreach strap [lsort -real -index 0 $straps] {
  if {$column_left == {} || [lindex $strap 1] - $column_left > 2 * $pad_half} {
    set column_left [lindex $strap 0]
    lappend columns {}
  }
  lset columns end [concat [lindex $columns end] [list $strap]]
}

# row offsets of the stacked slices
set offsets {}
for {set slice 0} {$slice < $slices} {incr slice} {
  lappend offsets [format %.3f [expr {fmod($slice * $die_height, $bump_pitch)}]]
}
set offsets [lsort -real -unique $offsets]

proc feed_points {offset} {
  global columns die_y0 die_y1 bump_pitch pad_half point_steps
  set points {VDD {} VDD_SW {} VSS {}}
  foreach column $columns {
    set left [lindex [lindex $column 0] 0]
    set right [lindex [lindex $column end] 1]
    set centre [expr {($left + $right) / 2.0}]
    for {set y [expr {$die_y0 + $offset}]} {$y < $die_y1} {set y [expr {$y + $bump_pitch}]} {
      set bump_points {}
      set bump_net {}
      foreach strap $column {
        lassign $strap x0 x1 y0 y1 net
        if {$x0 < $centre - $pad_half || $x1 > $centre + $pad_half} {
          continue
        }
        set reach_low [expr {$y0 <= $die_y0 ? -1e9 : $y0}]
        set reach_high [expr {$y1 >= $die_y1 ? 1e9 : $y1}]
        if {$y - $pad_half < $reach_low || $y + $pad_half > $reach_high} {
          continue
        }
        set bump_net $net
        foreach step $point_steps {
          set point_y [expr {$y + $step}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend bump_points [list [expr {($x0 + $x1) / 2.0}] $point_y]
          }
        }
      }
      if {$bump_net != {}} {
        dict lappend points $bump_net {*}$bump_points
      }
    }
  }
  return $points
}

# feed point files
# A net without a bump at some offset is unfed in that slice. The other
# offsets are still analysed, and the script fails at the end.
set unfed {}
foreach offset $offsets {
  set points [feed_points $offset]
  foreach net_name {VDD VDD_SW VSS} {
    set count [llength [dict get $points $net_name]]
    if {$count == 0} {
      puts "bumps: no $net_name bump lands on its straps at row offset $offset um"
      lappend unfed "$net_name at $offset um"
      continue
    }
    set volts [expr {$net_name == "VSS" ? 0.0 : $supply_volts}]
    set file [open [file join $bump_dir "feed_${offset}_$net_name.vsrc"] w]
    foreach point [dict get $points $net_name] {
      puts $file [format "%.3f, %.3f, 1.6, %.3f" {*}$point $volts]
    }
    close $file
  }
}

# static drop at each offset
# The platform gives M8 and M9 no resistance. Sign-off takes them as M7,
# about 0.4 ohm a square, which is 10 ohm/um at their 0.04 um minimum width,
# so the analysis here uses the same.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10
proc worst_drop {net_name voltage_file} {
  global supply_volts
  set file [open $voltage_file r]
  set worst {0.0 0 0}
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net_name == "VSS" ? $volts : $supply_volts - $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  return [list [expr {[lindex $worst 0] * 1000.0}] {*}[lrange $worst 1 2]]
}

set worst {VDD {0 {} {}} VDD_SW {0 {} {}} VSS {0 {} {}}}
puts [format "%-10s %12s %12s %12s" "offset um" "VDD mV" "VDD_SW mV" "VSS mV"]
foreach offset $offsets {
  set row {}
  foreach net_name {VDD VDD_SW VSS} {
    if {"$net_name at $offset um" in $unfed} {
      lappend row "no bump"
      continue
    }
    set voltage_file [file join $bump_dir "voltage_${offset}_$net_name.csv"]
    analyze_power_grid -net $net_name -vsrc [file join $bump_dir "feed_${offset}_$net_name.vsrc"] \
      -voltage_file $voltage_file
    lassign [worst_drop $net_name $voltage_file] drop x y
    lappend row $drop
    if {$drop > [lindex [dict get $worst $net_name] 0]} {
      dict set worst $net_name [list $drop $offset "$x, $y"]
    }
  }
  puts [format "%-10s %12s %12s %12s" $offset {*}[lmap drop $row {
    expr {[string is double $drop] ? [format %.2f $drop] : $drop}}]]
}

# sign-off's feed points, at each net's worst offset
set failed {}
set file [open [file join $bump_dir power_sources.toml] w]
puts $file "# Generated by flow/bumps.tcl from the final layout: the worst row offset's feed points"
puts $file "\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  lassign [dict get $worst $net_name] drop offset place
  set percent [expr {0.1 * $drop / $supply_volts}]
  set verdict [expr {$percent <= $drop_limit_pct ? "PASS" : "FAIL"}]
  if {$verdict == "FAIL"} {
    lappend failed $net_name
  }
  puts [format "%s ir %s: %.2f mV (%.2f %%, limit %.1f %%) at row offset %s um, at (%s) um, SRAMs %s" \
          $verdict $net_name $drop $percent $drop_limit_pct $offset $place $ram_label]
  puts $file "# $net_name at row offset $offset um"
  set entries {}
  foreach point [dict get [feed_points $offset] $net_name] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $file "sources.$net_name = \[[join $entries {, }]\]"
}
close $file

if {$unfed != {}} {
  error "bumps: no bump at [join $unfed {, }]"
}
if {$failed != {}} {
  error "bumps: drop above $drop_limit_pct % on [join $failed {, }]"
}
