# ======================================================================
# pre_cts.tcl
# Clock gates moved to their registers
# ======================================================================

# Global placement leaves each clock gate by its enable logic, up to 900 um
# from the registers that it clocks, and every gated branch then runs that
# far behind the gate. The gate is moved to the median of its registers,
# where the branch is shortest, and legalized.
set gate_master sg13g2_slgcp_1

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }

  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "pre_cts: %s with %d registers moved %.0f um" [$inst getName] [llength $xs] \
          [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}

detailed_placement
