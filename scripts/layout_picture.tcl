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

# Spares put into use (LAYOUT_USED, a list of instances) and the nets
# routed again (LAYOUT_NETS) are drawn on TopVia2, which holds nothing
# either: a larger square around each used cell and a broad trace along
# each routed segment.
proc read_names {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $channel
    return $names
}

if {[info exists ::env(LAYOUT_USED)] && $::env(LAYOUT_USED) ne ""} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopVia2]
    set dbu   [$block getDbUnitsPerMicron]
    set half  [expr {14 * $dbu}]
    foreach name [read_names $::env(LAYOUT_USED)] {
        set box [[$block findInst $name] getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $half}] [expr {[$box yMin] - $half}] \
            [expr {[$box xMax] + $half}] [expr {[$box yMax] + $half}]
    }
    set half    [expr {5 * $dbu}]
    set decoder [odb::new_dbWireDecoder]
    set traced  0
    foreach name [read_names $::env(LAYOUT_NETS)] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set last {}
        for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
            if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
                || $code == $odb::dbWireDecoder_SHORT} {
                set last {}
            }
            if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last]} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    odb::dbObstruction_create $block $layer [expr {min($x0, $x1) - $half}] \
                        [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
                    incr traced
                }
                set last $point
            }
        }
    }
    puts "layout_picture: [llength [read_names $::env(LAYOUT_USED)]] used spares, $traced routed segments traced"
    lappend marked TopVia2
}

# Clock gates (LAYOUT_GATES, release 1.5): a square on TopVia2 around each
# sg13g2_slgcp_1, functional and spare alike
if {[info exists ::env(LAYOUT_GATES)] && $::env(LAYOUT_GATES) ne ""} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopVia2]
    set half  [expr {10 * [$block getDbUnitsPerMicron]}]
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $half}] [expr {[$box yMin] - $half}] \
            [expr {[$box xMax] + $half}] [expr {[$box yMax] + $half}]
        incr gates
    }
    puts "layout_picture: $gates clock gates marked"
    lappend marked TopVia2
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
