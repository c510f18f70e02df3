# TIMING WITH FILL
# A study on the filled database, outside the stages: the extraction as the flow and sign-off run it, with
# the fill as the database holds it, and again with every fill rectangle turned into a wire of a ground
# net, which the extractor does count. Tied fill is the upper bound of the fill's capacitance; floating
# fill, as built, couples through the fill in series and adds less. Reports go to
# reports/8_fill_floating.txt and reports/8_fill_tied.txt, the net capacitances to fill_timing/.
source flow/scripts/settings.tcl
set ::clock_tree_built 1
load_stage $build/8_fill.odb
set block [ord::get_db_block]
set work $build/fill_timing
file mkdir $work

proc net_capacitances {file} {
  set scene [sta::find_scene slow]
  set channel [open $file w]
  foreach net [get_nets *] {
    puts $channel "[get_full_name $net] [format %.4f [expr {1e15 * [$net capacitance $scene max]}]]"
  }
  close $channel
}

read_corner_spef $work/floating.spef
write_stage_report 8_fill_floating
net_capacitances $work/floating_cap.txt

# Each fill rectangle becomes a special wire of a new ground net.
set ground [odb::dbNet_create $block FILL_TIED]
$ground setSpecial
$ground setSigType GROUND
set swire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
  incr count
}
puts "$count fill rectangles tied to ground"
read_corner_spef $work/tied.spef
write_stage_report 8_fill_tied
net_capacitances $work/tied_cap.txt
