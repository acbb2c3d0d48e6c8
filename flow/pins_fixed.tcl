# ======================================================================
# pins_fixed.tcl
# Signal pins copied from release 1.1
# ======================================================================

# A grade is a drop-in for release 1.1, so every signal pin takes the
# layer and rectangle it has there, in the order of that DEF, and is
# fixed so that the pin placer leaves it.
set table_file $::env(BITPLANE_PIN_TABLE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set channel [open $table_file]
set pins {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend pins $line
}
close $channel

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set listed [lmap pin $pins {lindex $pin 0}]
foreach name $signal_ports {
  if {$name ni $listed} {
    error "pins_fixed.tcl: port $name is not in $table_file"
  }
}
if {[llength $listed] != [llength $signal_ports]} {
  error "pins_fixed.tcl: $table_file lists [llength $listed] pins for [llength $signal_ports] signal ports"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

foreach pin $pins {
  lassign $pin name layer_name llx lly urx ury
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins_fixed.tcl: $table_file names $name, which is no port"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins_fixed.tcl: no layer $layer_name for $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  $bpin setPlacementStatus FIRM
}
puts "pins_fixed: [llength $pins] signal pins placed from $table_file"
