# ======================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops
# ======================================================================

# Runs after the floorplan and before the power grid. Each scan input is
# tied to its own Q until scan_stitch.tcl builds the chains after the
# first global placement, so the placer is not pulled along a chain.

set scan_master_name sg13g2_sdfrbpq_1
set inverter_name    sg13g2_inv_1

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_master [$db findMaster $scan_master_name]
set inverter    [$db findMaster $inverter_name]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ----------------------------------------------------------------------
# Plain flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" \
      && [$master findMTerm SCE] eq "NULL"} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The master cannot be swapped in place because the pin sets differ, so
# each flop is rebuilt under its own name. A used Q_N gets an inverter
# from Q, since the scan flop has no complement output.
set inverted 0
foreach inst $flops {
  set name     [$inst getName]
  set origin   [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets     [dict create]
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$origin
    $flop setPlacementStatus $status
  }

  set q [dict get $nets Q]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_q"]
  }
  foreach pin {D CLK RESET_B} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm Q]   connect $q
  [$flop findITerm SCD] connect $q
  [$flop findITerm SCE] connect $scan_enable

  if {[dict get $nets Q_N] ne "NULL"} {
    set complement [odb::dbInst_create $block $inverter "${name}_inverted"]
    [$complement findITerm A] connect $q
    [$complement findITerm Y] connect [dict get $nets Q_N]
    if {$status ne "NONE"} {
      $complement setLocation {*}$origin
      $complement setPlacementStatus PLACED
    }
    incr inverted
  }
}

puts [format "scan_swap: %d flops now %s, %d inverters for Q_N" \
        [llength $flops] $scan_master_name $inverted]
