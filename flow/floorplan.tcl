# ======================================================================
# floorplan.tcl
# Block outline, frozen at RTL freeze
# ======================================================================

# The outline is redrawn here from the netlist, so any outline the flow
# made before this script is replaced, rows and tracks included.

set utilization  0.52
set aspect_ratio 1.4
set scan_master  sg13g2_sdfrbpq_1
set inverter     sg13g2_inv_1
set site_name    CoreSite

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set site  NULL
foreach library [$db getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
if {$site eq "NULL"} {
  error "floorplan.tcl: no site $site_name"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Six rows (22.68 um) of margin keep room for a supply ring, which on this
# kit needs 20 um inside the die
set core_margin [expr {6 * $row_height}]

# ----------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------

# Counted as the cells will stand after the scan swap and the tie split:
# every plain flop at the scan flop's area (an inverter more where its Q_N
# is used) and every tie cell once per load.
proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set scan_area     [master_area [$db findMaster $scan_master] $dbu]
set inverter_area [master_area [$db findMaster $inverter] $dbu]

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  set is_flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" \
                     && [$master findMTerm SCE] eq "NULL"}]
  if {$is_flop} {
    incr flop_count
    set area $scan_area
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
      set area [expr {$area + $inverter_area}]
    }
  } elseif {[string match *tie* [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is aspect_ratio wide for one high with the same margin all
# round, so core_width = aspect_ratio * core_height + 2 * margin * (aspect_ratio - 1).
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear      [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_target)) \
                       / (2.0 * $aspect_ratio)}]
set core_width  [expr {$core_target / $core_height}]

set rows        [expr {round($core_height / $row_height)}]
set sites       [expr {round($core_width / $site_width)}]
puts "floorplan: the netlist asks for $rows rows of $sites sites"

# Frozen at RTL freeze from the scan-inserted netlist of that commit, the
# outline no longer follows the netlist. The figure above and the check of
# utilization show how far a later netlist has drifted from it.
set rows        370
set sites       4117
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

set die_height  [expr {$core_height + 2.0 * $core_margin}]
set side_margin [expr {round(($aspect_ratio * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $side_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin \
                   [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
  source $::env(MAKE_TRACKS)
} elseif {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/make_tracks.tcl]} {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
} else {
  make_tracks
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: %d flops, cells %.0f um2 after scan, macros %.0f um2" \
        $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, ratio %.4f, utilization %.2f%%" \
        $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
