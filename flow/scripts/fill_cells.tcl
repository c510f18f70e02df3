source flow/scripts/settings.tcl
set ::clock_tree_built 1
load_stage $build/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DECAP CELLS IN PLACE OF FILL CELLS
# The rows hold cells from end to end, so the kit's Activ density comes from the cells themselves: a fill
# cell is 37% Activ, the kit's decap cells about 50%. Every run of fill cells six sites or longer gets
# decap cells inside it, eight-site cells first and then four-site ones. One fill cell stays at each end
# of a run, so a decap cell never abuts a logic cell: beside some of them the decap cell's Metal1 breaks
# the kit's spacing (M1.b). The router keeps signals off Metal1, so no wire lies under a new cell; its
# Metal1 obstruction is judged again by the sign-off routing check and the kit's deck.
set site [expr {round($site_width * $dbu)}]
set decaps {sg13g2_decap_8 sg13g2_decap_4}
set runs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend runs "$y [$inst getOrient]" [list $x [expr {$x + [$master getWidth]}] $inst]
}
set placed {}
set count 0
dict for {row cells} $runs {
  lassign $row y orient
  set cells [lsort -integer -index 0 $cells]
  set groups {}
  set group {}
  set end ""
  foreach cell $cells {
    lassign $cell left right
    if {$end ne "" && $left != $end} {
      lappend groups $group
      set group {}
    }
    lappend group $cell
    set end $right
  }
  lappend groups $group
  foreach group $groups {
    set left [lindex $group 0 0]
    set right [lindex $group end 1]
    set x [expr {$left + $site}]
    set last [expr {$right - $site}]
    set slots {}
    foreach name $decaps {
      set width [[$db findMaster $name] getWidth]
      while {$x + $width <= $last} {
        lappend slots [list $name $x]
        incr x $width
      }
    }
    if {[llength $slots] == 0} {
      continue
    }
    foreach cell $group {
      odb::dbInst_destroy [lindex $cell 2]
    }
    foreach slot $slots {
      lassign $slot name x
      set inst [odb::dbInst_create $block [$db findMaster $name] DECAP_$count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict incr placed $name
      incr count
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
dict for {name number} $placed {
  puts "$number $name cells placed"
}

# CLOCK WIRES
# The fill keeps further from the clock wires than from other metal. Their shapes go to the fill step.
set channel [open $build/8_fill_clock.txt w]
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $channel "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr shapes
    }
  }
}
close $channel
if {$shapes == 0} {
  utl::error FLW 8 "no clock wire found"
}
puts "$shapes clock wire shapes written"

write_db $build/8_fill_cells.odb
write_def $build/8_fill_cells.def
