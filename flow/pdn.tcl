# Power grid

# Connect the supplies
# The SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows, TopMetal1 stripes over the whole core and
# TopMetal2 straps, which are the block's supply pins for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# The SRAM supply pins run upright on Metal4 over the full macro, so Metal5
# stripes cross them and meet the TopMetal1 stripes above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
if {![llength $sram_masters]} {
  error "pdn: the design has no SRAM macro"
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -orient {R0 MX}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
