set build $::env(BUILD)
set level $::env(LEVEL)
source flow/levels/$level.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# CONSTRAINT NAMES
# OpenSTA only warns when a pattern matches nothing. In this flow such a constraint stops the run.
proc ::sta::sta_warn {id msg} {
  if {[string match "*not found*" $msg]} {
    utl::error STA $id $msg
  }
  utl::warn STA $id $msg
}

# FLOORPLAN RULES
set site_width 0.48
set row_height 3.78
set horizontal_pitch 0.42
set vertical_pitch 0.48
set macro_channel 30.0
set macro_halo 10.0
set channel_halo 15.0

# CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LIBRARIES
# A session loads both corners unless it names one.
set corners {slow fast}

proc load_libraries {} {
  global platform_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# WIRE PARASITICS BY CORNER
# The platform's layer values are nominal. Sign-off extracts with the kit's nominal rules and then scales
# every capacitance by the spread of the kit's other rule sets, 1.12 at the slow corner and 0.88 at the
# fast one, which alone took 0.36 ns of setup slack from the routed block. The estimates at each corner
# carry the same factors, so repair sees the parasitics that sign-off times.
set capacitance_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  source $::platform_dir/setRC.tcl
  set channel [open $::platform_dir/setRC.tcl]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line - command arguments]} {
      continue
    }
    foreach corner $::corners {
      set scale [dict get $::capacitance_scale $corner]
      set scaled {}
      set previous ""
      foreach word $arguments {
        if {$previous in {-capacitance -h_capacitance -v_capacitance}} {
          set word [expr {$word * $scale}]
        }
        lappend scaled $word
        set previous $word
      }
      $command {*}$scaled -corner $corner
    }
  }
}

# DATABASE OF AN EARLIER STAGE
proc load_stage {odb} {
  load_libraries
  read_db $odb
  read_sdc constraints/dpd_func.sdc
  set_corner_rc
}

# EXTRACTED PARASITICS BY CORNER
# One extraction with the kit's nominal rules, written once as is and once for each corner with its
# capacitance unit scaled as sign-off scales it.
proc read_corner_spef {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach corner $::corners {
    set scale [dict get $::capacitance_scale $corner]
    set corner_spef [file rootname $spef]_$corner.spef
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 4 "$spef has no capacitance unit of 1 PF"
    }
    set channel [open $corner_spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $corner_spef
  }
}

# SUPPLY PINS
# Every supply pin of every cell and macro must sit on VDD or VSS.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 1 "$open supply pins are not on a supply net"
  }
}

# MACROS
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Macros inside the core, clear of each other by the channel width.
proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macros [block_instances]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName] leaves the core"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "macro [$inst getName] is turned to [$inst getOrient]"
      incr faults
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      puts "macro [$inst getName] is not fixed"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < $::macro_channel * $dbu} {
        puts "macros [$first getName] and [$second getName] are [expr {max($gap_x, $gap_y) / double($dbu)}] um apart"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 2 "$faults macro placement faults"
  }
}

# CONSTRAINED ENDPOINTS
# Inputs without a port delay are asynchronous (resets and the instance strap). Every path from them
# must carry a set_max_delay, and an endpoint that only they reach counts as constrained by it.
proc check_constraints {} {
  set clean [check_setup -verbose -multiple_clock -no_clock -no_output_delay -loops -generated_clocks]
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      set bounded 0
      foreach end [find_timing_paths -to [sta::find_pin $name] -path_delay max -unconstrained] {
        if {[$end is_path_delay]} {
          set bounded 1
        }
      }
      if {!$bounded} {
        puts "unconstrained endpoint $name"
        set clean 0
      }
    }
  }
  foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach name [lrange $error 1 end] {
      foreach end [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained] {
        if {![$end is_path_delay]} {
          puts "asynchronous input $name reaches [get_full_name [[$end vertex] pin]] with no set_max_delay"
          set clean 0
        }
      }
    }
  }
  if {!$clean} {
    utl::error FLW 3 "unconstrained endpoints or unbounded paths"
  }
}

# STAGE REPORT
# Area, slack at each corner, and the worst paths of a stage, in the build folder's reports.
proc write_stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

  set report $::build/reports/$stage.txt
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.2f%%" \
    $cells $cell_area $macro_area $core_area $utilization]
  foreach {corner side check} {slow max setup slow min hold fast min hold} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s %s: worst %.3f ns, total %.3f ns" $corner $check \
      [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  close $channel
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $report
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [exec head -4 $report]
}

# CLOCK TREE FIGURES
# Insertion delay and skew at the slow corner over every register and memory clock pin of each clock,
# from the mean of its early and late arrival, and the spread of each clock gate's group. Clock gates
# are no sinks.
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[$source findITerm GCLK] ne "NULL"} {
      return [$source getName]
    }
    set iterm [$source findITerm A]
  }
  return ""
}

proc report_clock_tree {stage} {
  set report $::build/reports/${stage}_clock.txt
  set channel [open $report w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    set memory_times {}
    set groups {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set time [expr {1e9 * [dict get $corners slow]}]
      lappend times [list $time [sta::get_full_name $pin]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend memory_times $time
      } else {
        dict lappend groups [clock_gate_of $inst] $time
      }
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    puts $channel [format "%s at slow: %d sinks, insertion %.3f ns, skew %.3f ns (earliest %.3f at %s, latest at %s)" \
      $clock [llength $times] $latest [expr {$latest - $earliest}] $earliest $first $last]
    if {[llength $memory_times] > 0} {
      puts $channel [format "%s memory clock pins: %s ns" $clock \
        [join [lmap time [lsort -real $memory_times] {format %.3f $time}] ", "]]
    }
    dict for {gate group} $groups {
      set group [lsort -real $group]
      puts $channel [format "  %-40s %5d registers, %.3f to %.3f ns, median %.3f" \
        [expr {$gate eq "" ? "no clock gate" : $gate}] [llength $group] [lindex $group 0] [lindex $group end] \
        [lindex $group [expr {[llength $group] / 2}]]]
    }
  }
  close $channel
  puts [exec cat $report]
}
