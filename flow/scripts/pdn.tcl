source flow/scripts/settings.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY CONNECTIONS
# The block has one supply, so the SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps run the full core width, over the SRAMs too. Each SRAM has its VDD! pins alone in a
# band 38.8 um (single-port) or 47.0 um (two-port) deep along its pin edge, and VDDARRAY! above it,
# so a strap pair every 30.24 um (eight rows) crosses both on every bank.
# Each strap runs along the middle of a row, clear of the via stacks from Metal1 to TopMetal1 on the
# rails either side. Offsets here give a strap's centre.
set metal5_width 1.6
set metal5_pitch [expr {8 * $row_height}]
set metal5_offset [expr {2.5 * $row_height}]

# TopMetal1 straps are the block's supply pins. They alternate VDD and VSS every 20 um, an odd number
# of them centred on the die, so the pattern is its own mirror image about the vertical centre line
# and abutted instances meet at equal spacing. The Metal1 rails take their supply only where these
# straps cross them: at a 40 um step the placed block's rails dropped 1.5% of VDD at the slow corner,
# at 20 um 0.5%.
set top_width 4.0
set top_step 20.0
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set top_count [expr {int(floor(($core_width - $top_width) / $top_step)) + 1}]
if {$top_count % 2 == 0} {
  incr top_count -1
}
set top_offset [expr {($core_width - ($top_count - 1) * $top_step) / 2}]
set top_offset [expr {round($top_offset / 0.005) * 0.005}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$metal5_pitch / 2 - $metal5_width}] \
  -pitch $metal5_pitch -offset $metal5_offset -starts_with POWER
# Each net's straps are counted out. As one VDD and VSS pattern, pdngen adds a VSS strap at the east end
# wherever the centred pattern leaves it room inside the core, which breaks the mirror image.
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch [expr {2 * $top_step}] -offset $top_offset \
  -nets VDD -number_of_straps [expr {($top_count + 1) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch [expr {2 * $top_step}] \
  -offset [expr {$top_offset + $top_step}] -nets VSS -number_of_straps [expr {($top_count - 1) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' upright Metal4 supply pins take vias up to the core grid's Metal5 straps above them.
define_pdn_grid -name sram -macro -cells [lsort -unique [lmap inst [block_instances] {[$inst getMaster] getName}]] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/3_pdn.odb
