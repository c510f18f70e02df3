source flow/scripts/settings.tcl
load_stage $build/4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK TREE
# Non-leaf clock nets, the trunk, are routed on Metal4 and Metal5; leaf nets use every signal layer.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK GATES
# Each clock gate stands at the centre of the registers it drives, so its own tree starts in the
# middle of its group. The gates themselves are sinks of the main tree.
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
detailed_placement

# The kit's Liberty limits every net to a fanout of 8, clocks too, so each leaf buffer takes 8 sinks
# at most. Buffers repeat every 200 um along the trunk from the south pin. The memories' clock pins
# are sinks of the same tree as the flops. Leaf buffers are sg13g2_buf_8: left to itself the tool
# takes the root buffer for every leaf, and in release 1.1 the 333 sg13g2_buf_16 of the free branch
# drew 8.6 mW of the 19.5 mW workload power. sg13g2_buf_4 leaves put the trial tree at 2.58 ns of
# insertion at slow, too near the 2.7 ns limit.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none

# STRAY SINKS
# The tree builder can hang a lone register on a branch net, hundreds of um from the buffer that drives
# it, where its clock edge is slow. Each scan flop more than 100 um from its driver moves to the nearest
# leaf net under the same gate or port that drives fewer than 8 pins, the tree's dummy loads included.
proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach term [$net getBTerms] {
        return [$term getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set leaves {}
set strays {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || \
      ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set branches 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[$load findITerm SCD] ne "NULL"} {
      lappend sinks $iterm
    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] && [[$load findITerm X] getNet] ne "NULL"} {
      incr branches
    }
  }
  if {$branches == 0} {
    dict set leaves $net [list [tree_root $net] [$driver getInst] $loads]
  }
  foreach iterm $sinks {
    if {[distance [$iterm getInst] [$driver getInst]] > 100 * $dbu} {
      lappend strays $iterm
    }
  }
}
set moved 0
foreach iterm $strays {
  set root [tree_root [$iterm getNet]]
  set best ""
  set best_distance [expr {100 * $dbu}]
  dict for {net leaf} $leaves {
    lassign $leaf leaf_root driver count
    set gap [distance [$iterm getInst] $driver]
    if {$leaf_root eq $root && $count < 8 && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne ""} {
    puts "[[$iterm getInst] getName] moves from [[$iterm getNet] getName] to [$best getName]"
    $iterm disconnect
    $iterm connect $best
    set leaf [dict get $leaves $best]
    lset leaf 2 [expr {[lindex $leaf 2] + 1}]
    dict set leaves $best $leaf
    incr moved
  }
}
puts "[llength $strays] registers lie over 100 um from their clock buffer, $moved moved to a leaf net"

# TRUNK RULE
# Every clock net that drives only tree buffers gets double width and double spacing.
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $buffers == $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock_trunk rule on $trunk_nets nets"

# GROUP BALANCE
# The tree builder balances the clock gates' groups against the free registers with wires estimated
# from placement, and on global routes the gated groups come out early. Each group whose median
# arrival at slow leads the free registers' median by more than half a buffer delay gets one more
# buffer at its gate's output, judged on a trial global route.
proc group_medians {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && [dict exists $corners slow]} {
        dict lappend groups [list $clock [clock_gate_of $inst]] [dict get $corners slow]
      }
    }
  }
  return [dict map {key times} $groups {lindex [lsort -real $times] [expr {[llength $times] / 2}]}]
}

set_propagated_clock [all_clocks]
set balance_master [[ord::get_db] findMaster sg13g2_buf_4]
set balance_buffers 0
for {set round 0} {$round < 3} {incr round} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set medians [group_medians]
  set early {}
  dict for {key median} $medians {
    lassign $key clock gate
    set free [list $clock ""]
    if {$gate ne "" && [dict exists $medians $free] && [dict get $medians $free] - $median > 0.06e-9} {
      puts [format "%s leads the free %s registers by %.3f ns" $gate $clock \
        [expr {1e9 * ([dict get $medians $free] - $median)}]]
      lappend early $gate
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach name $early {
    set gate [$block findInst $name]
    set net [[$gate findITerm GCLK] getNet]
    incr balance_buffers
    set buffer [odb::dbInst_create $block $balance_master "clock_balance_$balance_buffers"]
    set balanced [odb::dbNet_create $block "clock_balance_net_$balance_buffers"]
    $balanced setSigType CLOCK
    $balanced setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $balanced
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $balanced
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
}
global_connect
puts "$balance_buffers buffers balance the gated groups"

# EARLY FREE REGISTERS
# Almost every register is behind a clock gate, so the tree builder pads the short free branch with
# delay buffers up to the gated groups' arrival, and it leaves a few free registers on nets partway
# along that padding, up to 0.9 ns early. Each free register that leads the median of all registers by
# more than 0.2 ns moves to the nearest free leaf net within 0.1 ns of that median that drives fewer
# than 8 pins.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict lappend arrivals $clock [list [dict get $corners slow] $pin]
    }
  }
}
set early_moved 0
dict for {clock list} $arrivals {
  set times [lsort -real [lmap item $list {lindex $item 0}]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set targets {}
  set nets {}
  foreach item $list {
    lassign $item time pin
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [[$iterm getNet] getName] $time
  }
  dict for {name times} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] ne "NULL"} {
      continue
    }
    set times [lsort -real $times]
    set net_median [lindex $times [expr {[llength $times] / 2}]]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {abs($net_median - $median) < 0.1e-9 && $loads < 8 && [tree_root $net] eq $clock} {
      dict set targets $name [list $net [$driver getInst] $loads]
    }
  }
  foreach item $list {
    lassign $item time pin
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$median - $time < 0.2e-9 || [[$inst getMaster] isBlock] || [clock_gate_of $inst] ne ""} {
      continue
    }
    set best ""
    set best_distance 1e12
    dict for {name target} $targets {
      lassign $target net driver loads
      set gap [distance $inst $driver]
      if {$loads < 8 && $gap < $best_distance} {
        set best $name
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    puts [format "%s at %.3f ns against the median %.3f ns moves from %s to %s" [$inst getName] \
      [expr {1e9 * $time}] [expr {1e9 * $median}] [[$iterm getNet] getName] $best]
    $iterm disconnect
    $iterm connect [lindex [dict get $targets $best] 0]
    dict set targets $best [lreplace [dict get $targets $best] 2 2 [expr {[lindex [dict get $targets $best] 2] + 1}]]
    incr early_moved
  }
}
puts "$early_moved early free registers moved to a leaf net at the median"

# TIMING AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the constraints are read again. The shift
# enable stays free during repair, so that shift paths get hold repair too. The test mode stays held
# at 0, because its only paths, through the reset bypass, are static in every mode.
set ::clock_tree_built 1
read_sdc constraints/dpd_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree 5_cts_tree

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree 5_cts
write_stage_report 5_cts
write_db $build/5_cts.odb
