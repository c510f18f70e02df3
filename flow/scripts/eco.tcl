source flow/scripts/settings.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS
# The round repairs on sign-off's own extraction of the routed database (make spef writes it). Nets that
# the repair adds or changes are timed from their incremental global routes, with the corner factors
# that sign-off applies, and every other net keeps its extracted parasitics.
remove_fillers
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental

# The repair of the global route stage works before its incremental route starts, so the stored routes of
# the nets that it changed can miss a pin, and a timing repair that builds its trees from global routes
# stops on such a net (RSZ-0074 on dpd32's net23078, whose guides reach 7 of its 8 loads; routing
# globally again here did not mend them). The 32-bin level times the nets that the round changes from
# placement trees instead. dpd keeps the round that it was released with.
proc read_parasitics {} {
  if {$::level eq "dpd32"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 5 "no single sign-off SPEF of the $corner corner in $::env(ECO_SPEF_DIR)"
    }
    # Sign-off's files name a slash inside a flat name with their own divider.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [lindex $spef 0]] 1]
    read_spef -corner $corner [lindex $spef 0]
    sta::set_path_divider /
  }
}
read_parasitics
write_stage_report 7_eco_start

# REPAIR
# Setup is repaired to 0.1 ns and hold to 0.05 ns on these parasitics, so the margins stand at sign-off.
# Only new and resized cells may move: every other cell is locked while the placement is legalised.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# CLOCK NETS OVER THE FANOUT OR SLEW LIMIT
# The tree builder can leave a clock buffer over the library's fanout limit of 8: on dpd32 the root of
# u_cap0's H-tree drove its 16 branch buffers, since the tree's levels were too short for buffers of
# their own. A sparse leaf net of the free registers can also carry about 200 fF, and its far pins' slew
# at typical then passed the 150 ps limit (151.7 ps on two pins of a 196 fF net). Each such net's driver
# gets a twin of the same cell: the loads are split at their median along the longer side of their
# spread, the driver moves to the centre of one half and the twin to that of the other. A sink slew over
# 0.17 ns at slow marks a net; the marked nets' pins read 1.24 to 1.30 times their typical slew there.
# Neither case occurs on dpd, whose round is unchanged by this step.
# Antenna diodes count as no load, and stay on the net where they are.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The clock nets that a buffer drives, each with the reason that marks it.
proc clock_nets_to_split {} {
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set count [llength [input_loads $net]]
    if {$count > 8} {
      dict set marked [$net getName] [list $net "fanout $count"]
    }
  }
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.17} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && ![dict exists $marked [$net getName]]} {
        dict set marked [$net getName] [list $net [format "slew %.3f ns at %s" $slew [get_full_name $pin]]]
      }
    }
  }
  dict for {name entry} $marked {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock net $name ([lindex $entry 1]) has no buffer as its driver and is left as it is"
      dict unset marked $name
    }
  }
  return $marked
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set clock_twins 0
dict for {name entry} [clock_nets_to_split] {
  lassign $entry net reason
  set buffer [[$net getFirstOutput] getInst]
  set loads [input_loads $net]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set half [expr {([llength $loads] + 1) / 2}]
  set kept [lrange $loads 0 [expr {$half - 1}]]
  set moved [lrange $loads $half end]
  incr clock_twins
  set twin [odb::dbInst_create $block [$buffer getMaster] "clock_twin_$clock_twins"]
  set twin_net [odb::dbNet_create $block "clock_twin_net_$clock_twins"]
  $twin_net setSigType CLOCK
  $twin_net setNonDefaultRule [$net getNonDefaultRule]
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $buffer setLocation {*}[centre $kept]
  $buffer setPlacementStatus PLACED
  $twin setLocation {*}[centre $moved]
  $twin setPlacementStatus PLACED
  dict unset before [$buffer getName]
  puts "[$buffer getName] ($reason): [llength $kept] loads kept, [llength $moved] to clock_twin_$clock_twins"
}
# The changed nets are estimated anew with the rest, and the extraction is read again over them.
if {$clock_twins > 0} {
  global_connect
  read_parasitics
}
puts "$clock_twins clock buffers twinned"

repair_design

# MACRO OUTPUTS
# repair_design leaves a net that an SRAM drives. The SRAM views limit read data to 64 fF, and routing the
# changed nets again can add a few percent, so every macro output above 57.6 fF at the slow corner gets a
# buffer at its pin, which takes the long wire off the macro.
set slow_scene [sta::find_scene slow]
set macro_buffers 0
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set net [get_nets -of_objects [get_pins [$inst getName]/$pin_name]]
    if {[$net capacitance $slow_scene max] < 57.6e-15} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set name [regsub -all {[\[\].]} "[$inst getName]_$pin_name" _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    incr macro_buffers
  }
}
puts "$macro_buffers macro outputs buffered"

repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
write_stage_report 7_eco_repaired

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $moving] new or resized cells"

# Nets whose pins were added, moved or resized lose their detailed wires and are routed again.
# So do the clock nets: a trial that kept their wires left 174 nets without full parasitics at sign-off
# extraction, every one found open a clock net, though the router reported no violation.
set rerouted {}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $rerouted] nets routed again, clock nets included"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt
detailed_route \
  -output_drc $build/reports/7_eco_drc.rpt \
  -verbose 1
set rounds 0
while {[check_antennas -report_file $build/reports/7_eco_antennas.txt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -verbose 1
  incr rounds
}

# HOLD ON THE FINAL CLOCK WIRES
# Routing the clock nets again moves their arrivals by a few picoseconds: in the release 1.0 round the
# fast corner's hold fell from the 0.05 ns that the repair set to 0.038 ns at sign-off. Hold is repaired
# once more on the extraction of the routed round, with the clock wires final. Its buffers go on data
# nets, and only the nets whose pins they add or move are routed again; a clock net among them stops
# the round.
set routed_spef $build/7_eco_routed.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $routed_spef
set channel [open $routed_spef]
set routed_text [read $channel]
close $channel
global_route -start_incremental
if {$level eq "dpd32"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
dict for {corner scale} $::capacitance_scale {
  if {[regsub {\*C_UNIT 1 PF} $routed_text "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 6 "$routed_spef has no capacitance unit of 1 PF"
  }
  set channel [open [file rootname $routed_spef]_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner [file rootname $routed_spef]_$corner.spef
}
unset routed_text
write_stage_report 7_eco_routed

# PORT REFERENCE AT FAST
# The port budgets count from the register at the mean clock arrival. This session holds both corners
# and picks one register for both, while sign-off picks one at each corner alone; in release 1.1 the
# round's register (u_regfile.adapt_en) reached the fast corner 19 ps later than sign-off's
# (partial_sum[20]), so the fb_q paths that the round left at 0.05 ns came out at 0.042 ns. A session of
# the fast corner alone names sign-off's register on this extraction, and the hold margin grows by the
# amount that this session's register is later at fast.
set round_odb $build/7_eco_reference.odb
write_db $round_odb
set reference_file $build/reports/7_eco_reference.txt
exec env ODB=$round_odb SPEF=[file rootname $routed_spef]_fast.spef OUT=$reference_file \
  openroad -no_init -exit -threads $::env(THREADS) flow/scripts/port_reference.tcl >@ stdout 2>@ stderr
file delete $round_odb
proc fast_arrival {clock pin} {
  sta::worst_slack_cmd min
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock fast
}
set hold_margin 0.05
set channel [open $reference_file]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line clock signoff_pin
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set own_pin [lindex [split $key ,] 1]
    set other [get_pins [string map {[ \\[ ] \\]} $signoff_pin]]
    set lead [expr {1e9 * ([fast_arrival $clock $::clock_arrival::chosen($key)] - [fast_arrival $clock $other])}]
    puts [format "%s ports: this session's reference %s, sign-off's at fast %s, %.3f ns later here" \
      $clock $own_pin $signoff_pin $lead]
    set hold_margin [expr {max($hold_margin, 0.05 + $lead)}]
  }
}
close $channel
puts [format "second hold repair to %.3f ns" $hold_margin]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $hold_margin
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set rerouted {}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 7 "the second hold repair changed clock net [$net getName]"
      }
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "second hold repair: [llength $moving] new or resized cells, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_hold_congestion.rpt
if {[dict size $rerouted] > 0} {
  detailed_route \
    -output_drc $build/reports/7_eco_hold_drc.rpt \
    -verbose 1
  set rounds 0
  while {[check_antennas -report_file $build/reports/7_eco_hold_antennas.txt] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -verbose 1
    incr rounds
  }
}

# FILL AND SUPPLIES
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
set_case_analysis 0 [get_ports scan_en]

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells $fill_cells $build/7_eco.v
write_sdc -no_timestamp $build/7_eco.sdc

read_corner_spef $build/7_eco.spef
report_clock_tree 7_eco
write_stage_report 7_eco
