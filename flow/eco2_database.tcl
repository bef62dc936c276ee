# Routed database of a metal-only ECO, from its spliced DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(REGISTER_FILE_LEF)
read_def $::env(DEF_IN)

# The spare cells keep their dont_touch, which the DEF does not carry
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_spares.g* [$inst getName]] && [[$inst getMaster] getName] != "SDFHx1_ASAP7_75t_R"} {
        $inst setDoNotTouch 1
    }
}
write_db $::env(DB_OUT)
