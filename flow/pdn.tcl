# ======================================================================
# pdn.tcl
# Supply grid of the block and its SRAMs
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The SRAM array supply is joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------

# Static drop, VDD and VSS alike, against 36 mV (3% of 1.2 V):
#  - Rails: 0.44 um Metal1 is 0.31 ohm/um. At 0.2 W/mm2, about five times
#    the block mean at full rate (some 100 mW over 2.8 mm2), a rail carries
#    0.63 uA/um, and between TopMetal1 straps 100.8 um apart it drops
#    i*r*L^2/8 = 0.25 mV.
#  - Via stacks: 20 ohm a cut from Metal1 to Metal5 in the technology LEF,
#    about 10 ohm for a stack under a 4 um strap, carrying 64 uA: 0.6 mV.
#  - SRAMs: a bank at full rate takes 91 uW/MHz * 117.5 MHz = 10.7 mW, or
#    9 mA, over some 30 Metal4 supply columns and three Metal5 straps. The
#    drop in Metal5 between TopMetal1 straps is under 0.1 mV.
# The grid is therefore set by current density and routing rather than by
# drop, and most of the 3% is left to the supply above the block.
set rail_width         0.44
set top_width          4.0
set top_pitch          100.8
set sram_strap_width   2.0
set sram_strap_pitch   30.24

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty
# for the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width \
  -pitch $top_pitch -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {$top_pitch / 4}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4: VSS! over the full height,
# VDD! over the lower 38.8 um and VDDARRAY! over the rest (the upper band
# when mirrored). Metal5 straps no more than 30.24 um apart put at least
# one VDD strap across each band.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

# No halo on this grid. A halo removes the via stacks of the rails along
# the keep-outs, which are then fed only from their far ends.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0}

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
  -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
