# ----------------------------------------------------------------------------
# layout_picture.tcl
# Picture of a layout from its DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x64 256x16 512x32} {
    read_lef $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Macros, signal wiring and the TopMetal1 straps, without rails and vias,
# so the floorplan and the bank hub read at a small size
set hidden {}
foreach layer {Metal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$hidden $::env(LAYOUT_PNG)
exit
