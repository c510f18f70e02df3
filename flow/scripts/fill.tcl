source flow/scripts/settings.tcl
set ::clock_tree_built 1
load_stage $build/8_fill_cells.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# METAL FILL
# Metal1 to Metal5 fill from flow/scripts/fill_shapes.py, as fill in the database: the sign-off routing
# trace checks it for shorts with every wire, pin and obstruction, and the GDS is streamed from it.
set channel [open $build/8_fill_metal.txt]
set counts {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
    utl::error FLW 9 "8_fill_metal.txt line $number is not 'LAYER x0 y0 x1 y1': $line"
  }
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    utl::error FLW 10 "8_fill_metal.txt line $number names layer $name"
  }
  odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
  dict incr counts $name
}
close $channel
if {[dict size $counts] != 5} {
  utl::error FLW 11 "metal fill on [dict size $counts] layers, expected Metal1 to Metal5"
}
dict for {name count} $counts {
  puts "$count $name fill rectangles"
}

# OUTPUTS
# The netlist leaves out the fill and decap cells, which have only supply pins.
write_db $build/8_fill.odb
write_def $build/8_fill.def
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_8 sg13g2_decap_4] $build/8_fill.v
write_sdc -no_timestamp $build/8_fill.sdc

read_corner_spef $build/8_fill.spef
report_clock_tree 8_fill
write_stage_report 8_fill
