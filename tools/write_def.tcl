# DEF of a saved stage, for sign-off's early check and for pictures in OpenROAD

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
