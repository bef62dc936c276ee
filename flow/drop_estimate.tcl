# Static drop of one supply net on a placed or routed database, from the sign-off feed points,
# with each SRAM at a given power and the cells' power spread by area. For comparing floorplans
# and grids before routing; sign-off's own figures come from the workload's activity.

set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(DB_IN)
source $::env(FEED_POINTS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(NET)

# Sheet and cut resistances in ohms, as the kit's extraction gives them, M8 and M9 as M7
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VDD_SW -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Power
set vdd_sw [$block findNet VDD_SW]
proc rail_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == $::vdd_sw} {
      return VDD_SW
    }
  }
  return VDD
}
set area {VDD 0.0 VDD_SW 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  dict set area [rail_of $inst] [expr {[dict get $area [rail_of $inst]] + [$master getWidth] * [$master getHeight]}]
}
set cell_mw [dict create VDD $::env(CELL_MW) VDD_SW $::env(SW_CELL_MW)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set mw [expr {[string match g_rob* $name] ? $::env(ROB_MW) : $::env(BANK_MW)}]
    set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
  } elseif {[$inst isPlaced]} {
    set rail [rail_of $inst]
    set share [expr {[$master getWidth] * [$master getHeight] / [dict get $area $rail]}]
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $cell_mw $rail] * 1e-3 * $share}]
  }
}

# Feed points replace the net's pins, 1.8 um squares on M9
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set m9 [$tech findLayer M9]
set half [expr {int(0.9 * $dbu)}]
foreach point [dict get $feed_points $net_name] {
  lassign $point x y
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(VOLTAGE_OUT)
