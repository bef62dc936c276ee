# Cell and register file Liberty of one process corner (SS, TT or FF), as the layout used them

proc read_view_libraries {process} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Every cell with signal pins must have a timing model, or its arcs drop out of the views
proc check_view_libraries {} {
  set missing {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {$signal && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend missing [$master getName]
      }
    }
  }
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $missing && $name ni $used} {
      lappend used $name
    }
  }
  if {$used != {}} {
    error "no Liberty for [llength $used] cells of the layout: [lrange $used 0 9]"
  }
}
