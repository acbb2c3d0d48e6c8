# ----------------------------------------------------------------------
# eqcheck_netlist.tcl
# Placed netlist for the equivalence check
# ----------------------------------------------------------------------

read_db $::env(EQCHECK_DATABASE)

# Ports off the copy
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  set port [lindex [split [$bterm getName] {[}] 0]
  if {$port in $::env(EQCHECK_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "eqcheck_netlist.tcl: none of $::env(EQCHECK_REMOVED_PORTS) found"
}
puts "eqcheck_netlist: $removed port bits removed"

write_verilog $::env(EQCHECK_NETLIST)
