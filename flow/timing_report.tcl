# Timing of a saved stage in one mode, at the slow and fast corners, with estimated wires

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(DB_IN)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail $::env(MODE_SDC)]]
puts "mode $mode"
puts "setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
