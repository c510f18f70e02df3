source flow/scripts/settings.tcl
load_libraries
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/dpd_func.sdc

# TIE CELLS
# Synthesis shares one tie cell of each kind across the block; each load gets its own near it.
set library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 10 $library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 $library/sg13g2_tiehi/L_HI

# SYNTHESIS BUFFERS
# ABC's buffers are sized for a wire load it guessed; repair after placement buffers for the real wires.
remove_buffers
check_constraints

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace fails on IHP
# once the grid exists. The outline below counts the scan flops. Their scan inputs and enables are
# stitched after global placement.
scan_replace
set plain_flops 0
foreach flop [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $flop]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
    puts "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  utl::error FLW 4 "$plain_flops flops are not scan flops"
}

# AREA
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# OUTLINE
# The die is 1.5 wide by 1 tall. Its width is a whole number of sites (0.48 um), so its height is a
# whole multiple of 0.32 um, and abutted instances keep the vertical tracks in line.
# Rows start on the die's own row grid, so the core is inset by whole rows and sites: two rows
# (7.56 um) south and north and sixteen sites (7.68 um) west and east. That leaves the edge pins
# (under 1 um deep) their access on Metal2 to Metal4 ahead of the first cells, and 15 um between the
# cells and rails of abutted instances.
#
# The die is the smallest such outline that gives the netlist 53% over the core. Once a level's RTL
# is frozen its width in sites is kept in the level's settings, and the derivation is only printed,
# so that a later netlist shows what it would need.
set target_utilization 0.53
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
proc outline {sites} {
  global site_width row_height margin_x margin_y
  set die_width [expr {$sites * $site_width}]
  set die_height [expr {$sites * 0.32}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
  return [list $die_width $die_height $core_width $rows [expr {$rows * $row_height}]]
}
set sites [expr {int(ceil(sqrt($needed_area * 1.5) / $site_width))}]
while 1 {
  lassign [outline $sites] die_width die_height core_width rows core_height
  if {$core_width * $core_height >= $needed_area} {
    break
  }
  incr sites
}
if {$frozen_sites eq ""} {
  set die_sites $sites
  puts [format "53%% starting utilization needs %d sites (%.2f x %.2f um); $level has no frozen outline yet" \
    $sites $die_width $die_height]
} else {
  set die_sites $frozen_sites
  puts [format "53%% starting utilization would need %d sites (%.2f x %.2f um); the frozen outline has %d" \
    $sites $die_width $die_height $frozen_sites]
}
lassign [outline $die_sites] die_width die_height core_width rows core_height
set core_top [expr {$margin_y + $core_height}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]

# TRACKS
# The platform's tracks miss the cells' pin grid; these follow the site width and the row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

check_macros
write_db $build/2_floorplan.odb
