source flow/scripts/settings.tcl
set ::clock_tree_built 1
load_stage $build/6_route.odb
set block [ord::get_db_block]

# FILL CELLS
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# TOPMETAL1 FILL
# The supply straps cover a fifth of the die on TopMetal1, below the kit's minimum density of 25%.
# Fill squares of at most 10 um, 3 um clear of the straps and of each other, stand in the gaps
# between straps, so the block passes the density rule on its own.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
        lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set clearance [expr {3 * $dbu}]
set fill_size [expr {10 * $dbu}]
set grid [expr {round(0.005 * $dbu)}]
set fills 0
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lassign $left - left_edge bottom top
  set gap [expr {[lindex $right 0] - $left_edge}]
  set width [expr {min($fill_size, $gap - 2 * $clearance)}]
  if {$width < 5 * $dbu} {
    continue
  }
  set x [expr {($left_edge + ($gap - $width) / 2) / $grid * $grid}]
  for {set y $bottom} {$y + $fill_size <= $top} {incr y [expr {$fill_size + $clearance}]} {
    odb::dbFill_create $block 0 0 $top_layer $x $y [expr {$x + $width}] [expr {$y + $fill_size}]
    incr fills
  }
}
puts "$fills TopMetal1 fill squares"

# OUTPUTS
# The database, DEF and netlist are written before extraction. The netlist leaves out the fill.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# EXTRACTED TIMING
read_corner_spef $build/6_final.spef
report_clock_tree 6_final
write_stage_report 6_final
