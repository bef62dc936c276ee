# Hand-off views opened by the timer: LEF abstract, Liberty models, netlist and parasitics

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set faults 0

proc fail {message} {
  global faults
  puts "FAIL views: $message"
  incr faults
}

# LEF abstract
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef} {
  read_lef $platform/lef/$lef
}
read_lef $::env(RAM_LEF)
read_lef $views/shimmy_ilv.lef
set master [[ord::get_db] findMaster shimmy_ilv]
if {$master == "NULL"} {
  puts "FAIL views: shimmy_ilv.lef holds no macro shimmy_ilv"
  exit 1
}
set height [$master getHeight]

# VDD and VSS straps run through both edges into the neighbouring slices, and VDD_SW stops short
# of both, since the slices above and below have VDD there
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  set name [$mterm getName]
  lappend supply_pins $name
  set shapes 0
  set north 0
  set south 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$box yMax] >= $height} {
        incr north
      }
      if {[$box yMin] <= 0} {
        incr south
      }
    }
  }
  puts "lef: $name [$mterm getSigType], $shapes shapes, $north at the north edge, $south at the south edge"
  if {$shapes == 0} {
    fail "supply pin $name has no shapes"
  } elseif {$name == "VDD_SW" && $north + $south > 0} {
    fail "supply pin VDD_SW reaches a slice edge"
  } elseif {$name != "VDD_SW" && ($north == 0 || $south == 0)} {
    fail "supply pin $name has no strap through both slice edges"
  }
}
foreach name {VDD VDD_SW VSS} {
  if {$name ni $supply_pins} {
    fail "supply pin $name is missing from the LEF"
  }
}
puts "lef: [expr {[$master getWidth] / 1000.0}] x [expr {$height / 1000.0}] um, $signal_pins signal pins"

# Liberty models, one a corner
set arc_sets {}
foreach corner {slow fast} {
  read_liberty $views/shimmy_ilv_$corner.lib
  set cell [get_lib_cells -quiet shimmy_ilv_$corner/shimmy_ilv]
  if {$cell == ""} {
    fail "shimmy_ilv_$corner.lib holds no cell shimmy_ilv"
    continue
  }
  set count [llength [$cell timing_arc_sets]]
  lappend arc_sets $count
  puts "liberty $corner: $count timing arc sets"
  if {$count == 0} {
    fail "shimmy_ilv_$corner.lib has no timing arcs"
  }
}
if {[llength $arc_sets] == 2 && [lindex $arc_sets 0] != [lindex $arc_sets 1]} {
  fail "the slow and fast models have different arcs ([join $arc_sets { and }])"
}
if {$faults > 0} {
  exit 1
}

# Netlist, on the slow corner's cells
source [file join [file dirname [info script]] .. flow view_libraries.tcl]
read_view_libraries SS
read_verilog $views/shimmy_ilv.v
link_design shimmy_ilv
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]
puts "netlist: $cells cells, $ports ports"
if {$ports != $signal_pins} {
  fail "the netlist has $ports ports and the LEF $signal_pins signal pins"
}

# Parasitics, timed in the functional mode. There is one SPEF for every corner, since the kit
# has one set of extraction rules. Every driver with a load must have its parasitics.
read_sdc $views/shimmy_ilv_func.sdc
read_spef $views/shimmy_ilv.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> total listed]} {
  fail "no annotation report for shimmy_ilv.spef"
} else {
  # The timer lists every output pin, also one that drives no net or a net of its own pin alone.
  # The full adders whose carry is dropped (FAx1 CON) are such pins. They have no wire to
  # extract, so they are counted apart and only drivers with a load are held to the limit.
  set unannotated 0
  set unloaded {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    set loads 1
    if {$pin != "" && $net == ""} {
      set loads 0
    } elseif {$net != ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      lappend unloaded "$name ([get_property [get_cells -of_objects $pin] ref_name])"
    } else {
      incr unannotated
    }
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "spef: $unannotated unannotated drivers with loads, functional setup slack [format %.1f $setup] ps on SS cells"
  if {$unloaded != {}} {
    puts "spef: [llength $unloaded] drivers without loads and without wire: [join [lrange $unloaded 0 9] {, }]"
  }
  if {$unannotated > 0} {
    fail "shimmy_ilv.spef leaves $unannotated drivers with loads without parasitics"
  }
}

if {$faults > 0} {
  exit 1
}
puts "PASS views: LEF, Liberty, netlist and parasitics read"
