set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(INPUT_DEF)

# Cells, macros, halos and pins, and on the routed layout its signal and clock wires too. The supply
# grid would hide the rows. Standard cells are drawn only above about a pixel, so the picture is drawn
# at 1 um a pixel and scaled down after.
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] $::env(IMAGE)
