# Synthesis of shimmy_ilv at the slow corner, for layout and the equivalence checker

set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries at SS, RVT first unless the run names others; the register file last, since the
# first file sets the units
foreach vt $::env(SYNTH_VT) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Cells barred in layout, plus DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Sources
read_rtl -top shimmy_ilv {*}$::env(SYNTH_PARAMETERS) $::env(SYNTH_FILES)

# The bank groups stay whole, with the ports of the text, because one of them is the switched
# region and nothing may cross its border but through the clamps. The reset synchronizers keep
# their test-mode bypass apart from the logic around them, so that case analysis on test_mode
# cuts the bypass in the functional modes.
set_keep_hierarchy -ports {ilv_bank_group ilv_reset_sync}

# Registers pair by name with the RTL, and each stores its own value, not the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A grade's constraints source the block's from the folder above their own
read_sdc -read_dir /opt/signoff -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Kit cells placed in the RTL stay as they are: clamps, the region's clock gate and the reset
# synchronizers. The clamp on a tied scan output would otherwise go as constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_R"]

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/shimmy_ilv.v
write_reference $out_dir/reference.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell counts: all cells, flip-flops, macros and the SLVT share
set cells [get_cells *]
set flops [get_cells * -filter "ref_name =~ DFF*"]
set macros [get_cells * -filter "ref_name == fakeregfile_128x64"]
set slvt [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "flip_flops [llength $flops]"
puts $counts "macros [llength $macros]"
puts $counts "slvt_cells [llength $slvt]"
puts $counts [format "slvt_share_pct %.1f" [expr {100.0 * [llength $slvt] / [llength $cells]}]]
close $counts
