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

# Clusters of cells whose names start with LAYOUT_MARK (spare_NNN_*, the
# spare cells of release 1.3) are marked by a square drawn on TopMetal2,
# which the block leaves to the chip and which holds nothing else. The
# squares live in this session only.
set marked {}
if {[info exists ::env(LAYOUT_MARK)] && $::env(LAYOUT_MARK) ne ""} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp "^($::env(LAYOUT_MARK)\\d+)_" [$inst getName] -> cluster]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend boxes $cluster $x $y
    }
    set half [expr {12 * [$block getDbUnitsPerMicron]}]
    dict for {cluster points} $boxes {
        set xs {}
        set ys {}
        foreach {x y} $points {
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    puts "layout_picture: [dict size $boxes] clusters marked"
    set marked TopMetal2
}

# Macros, signal wiring and the TopMetal1 straps, without rails and vias,
# so the floorplan and the bank hub read at a small size
set hidden {}
foreach layer {Metal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {$layer ni $marked} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
save_image -width $::env(LAYOUT_WIDTH) {*}$hidden $::env(LAYOUT_PNG)
exit
