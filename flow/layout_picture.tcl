# Picture of a layout from its DEF with its region, without supply nets, and signal nets only if
# IMAGE_NETS is 1. IMAGE_HIGHLIGHT names instance patterns (such as an ECO's cells) drawn
# highlighted.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_IN)

# The viewer draws only inside its own event loop, so the drawing runs as its start script.
set show_nets [expr {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) == 1 ? "true" : "false"}]
set drawing [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/*} visible $show_nets" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "gui::set_display_controls {Misc/Regions} visible true" \
    "gui::set_display_controls {Misc/Detailed view} visible true"]
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
        lappend drawing "select -type Inst -name {$pattern} -highlight 3"
    }
}
lappend drawing \
    "save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)"
gui::show [join $drawing "; "] false
