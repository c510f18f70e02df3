set project_root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dpd"}]
set limit_ns 0.050
set clock_names {core_clk ring_clk}
set corner_libraries {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES}
set corner_spef {slow *slow*.spef typical *typ*.spef fast *fast*.spef}

proc fail {message} {
  puts "FAIL $message"
  puts "LIBERTY FAIL"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

proc read_text {path} {
  set channel [open [require_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

proc corner_spef {corner} {
  set folder [optional_env SPEF_DIR ""]
  if {$folder eq ""} {
    return ""
  }
  if {![file isdirectory $folder]} {
    fail "SPEF_DIR $folder is not a folder"
  }
  set found [glob -nocomplain -directory $folder [dict get $::corner_spef $corner]]
  if {[llength $found] != 1} {
    fail "$folder holds [llength $found] SPEF files for the $corner corner, expected one"
  }
  return [lindex $found 0]
}

# Every driver whose net has a load must have parasitics from the SPEF.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "unparsed parasitic annotation report"
  }
  set block [ord::get_db_block]
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    # The database keeps the escapes of bus brackets in instance names, the report may not.
    set term NULL
    foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
      if {$term eq "NULL"} {
        set term [expr {[string first / $form] >= 0 ? [$block findITerm $form] : [$block findBTerm $form]}]
      }
    }
    if {$term eq "NULL"} {
      fail "unannotated driver $name is not in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loaded $name
        break
      }
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded nets have no parasitics in the SPEF, first [lindex $loaded 0]"
  }
  puts "parasitics: $count drivers without parasitics, none of them loaded"
}

# CHECK CONSTRAINTS
# Both sessions read the views SDC with ideal clocks, then time every port against zero port delays,
# with propagated clocks and no derates or uncertainty, as write_timing_model does.
proc apply_check_constraints {sdc} {
  read_sdc [require_file $sdc]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
}

proc data_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  return [list [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

# PORT FIGURES
# An input's setup is its data arrival plus the register's setup less the capture clock latency, its
# hold the latency plus the hold less the arrival, each the worst over every endpoint. The latency is
# taken from each path, so a set_max_delay -ignore_clock_latency on the port changes nothing. An
# output's figure is its arrival, the clock-to-output, late for max and early for min.
proc measure {path} {
  global clock_names
  lassign [data_ports] inputs outputs
  set channel [open $path w]
  puts $channel "PORTS [llength $inputs] [llength $outputs]"
  foreach clock $clock_names {
    if {[get_clocks -quiet $clock] eq ""} {
      fail "clock $clock is not defined"
    }
  }
  foreach clock $clock_names {
    foreach other $clock_names {
      unset_input_delay -clock $other [get_ports $inputs]
      unset_output_delay -clock $other [get_ports $outputs]
    }
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $inputs {
      foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
          set figure none
          foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            if {$check eq "setup"} {
              set value [expr {1e9 * ($arrival + $margin - $latency)}]
            } else {
              set value [expr {1e9 * ($latency + $margin - $arrival)}]
            }
            if {$figure eq "none" || $value > $figure} {
              set figure $value
            }
          }
          puts $channel "FIGURE $port $clock $check $edge $figure"
        }
      }
    }
    foreach port $outputs {
      foreach {check side} {max max min min} {
        foreach edge {rise fall} {
          set figure none
          foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
            -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set value [expr {1e9 * [$end data_arrival_time]}]
            if {$figure eq "none" || ($side eq "max" && $value > $figure) || ($side eq "min" && $value < $figure)} {
              set figure $value
            }
          }
          puts $channel "FIGURE $port $clock clock_to_output_$check $edge $figure"
        }
      }
    }
  }
  puts $channel "END"
  close $channel
}

# FLAT SESSION
proc flat_session {corner} {
  set platform [file join [required_env FLOW_HOME] platforms ihp-sg13g2]
  read_lef [require_file $platform/lef/sg13g2_tech.lef]
  read_lef [require_file $platform/lef/sg13g2_stdcell.lef]
  foreach lef [required_env ADDITIONAL_LEFS] {
    read_lef [require_file $lef]
  }
  foreach lib [required_env [dict get $::corner_libraries $corner]] {
    read_liberty [require_file $lib]
  }
  read_db [require_file [required_env ODB]]
  apply_check_constraints [required_env CHECK_SDC]
  set spef [corner_spef $corner]
  if {$spef ne ""} {
    read_spef $spef
    check_annotation
    puts "parasitics of the $corner corner from $spef"
  } else {
    source [require_file $platform/setRC.tcl]
    estimate_parasitics -placement
    puts "note: parasitics of the $corner corner estimated from placement, not extracted"
  }
  measure [required_env CHECK_FIGURES]
}

# MODEL SESSION
# One instance of the model under a top level with the same ports, so the same constraints apply.
proc model_session {corner} {
  set lib [require_file [required_env CHECK_LIB]]
  read_liberty $lib
  set widths {}
  set directions {}
  foreach line [split [read_text [required_env CHECK_FIGURES_FLAT]] "\n"] {
    if {[regexp {^FIGURE (\w+)(?:\[(\d+)\])? } $line -> name bit]} {
      if {$bit eq ""} {
        set bit -1
      }
      if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
        dict set widths $name $bit
      }
    }
  }
  foreach {name bit} {core_clk -1 ring_clk -1} {
    dict set widths $name $bit
  }
  set top [file join [file dirname [required_env CHECK_FIGURES]] model_top_$corner.v]
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $widths]] {
    set pin [get_lib_pins -quiet */$::level/$name]
    if {$pin eq ""} {
      fail "$lib has no port $name"
    }
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    set bit [dict get $widths $name]
    set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $top w]
  puts $channel "module model_top ([join [lsort [dict keys $widths]] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $::level u_model (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design model_top
  foreach name [dict keys $widths] {
    if {[llength [get_pins -quiet u_model/$name*]] == 0} {
      fail "the model instance has no pin $name"
    }
  }
  apply_check_constraints [required_env CHECK_SDC]
  measure [required_env CHECK_FIGURES]
}

proc read_figures {path} {
  set figures {}
  set ended 0
  foreach line [split [string trim [read_text $path]] "\n"] {
    if {[regexp {^FIGURE (\S+ \S+ \S+ \S+) (none|-?[0-9.e+-]+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {$line eq "END"} {
      set ended 1
    } elseif {![regexp {^PORTS \d+ \d+$} $line]} {
      fail "$path: unparsed line: $line"
    }
  }
  if {!$ended} {
    fail "$path ends early"
  }
  return $figures
}

proc run_session {role corner work} {
  set log [file join $work ${corner}_$role.log]
  set ::env(CHECK_ROLE) $role
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_FIGURES) [file join $work ${corner}_$role.txt]
  file delete $::env(CHECK_FIGURES)
  # The model session needs no database, so it runs in OpenSTA alone.
  set program [expr {$role eq "flat" ? "openroad" : "sta"}]
  set status [catch {exec timeout [optional_env TIMEOUT 3600] $program -no_init -exit \
    -threads [optional_env THREADS 4] $::script >& $log} message]
  set text [read_text $log]
  if {$status != 0 || ![file isfile $::env(CHECK_FIGURES)]} {
    foreach line [lrange [split [string trim $text] "\n"] end-9 end] {
      puts "  $line"
    }
    fail "the $role session of the $corner corner failed (log $log): $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(note:|parasitics)} $line]} {
      puts $line
    }
  }
  return $::env(CHECK_FIGURES)
}

proc main {} {
  global limit_ns
  if {[info exists ::env(CHECK_ROLE)]} {
    if {$::env(CHECK_ROLE) eq "flat"} {
      flat_session $::env(CHECK_CORNER)
    } else {
      model_session $::env(CHECK_CORNER)
    }
    return
  }

  require_file [required_env ODB]
  set views [file normalize [optional_env VIEWS views]]
  set ::env(CHECK_SDC) [require_file [file join [optional_env VIEWS_SDC build/$::level/views/sdc] dpd_func.sdc]]
  # LIBERTY_CORNERS, not CORNERS: the flow exports CORNERS = slow fast for its own repair.
  set corners [optional_env LIBERTY_CORNERS {slow typical fast}]
  foreach corner $corners {
    if {![dict exists $::corner_libraries $corner]} {
      fail "unknown corner $corner"
    }
    require_file [file join $views ${::level}_$corner.lib]
  }
  set work [file normalize [optional_env WORK build/$::level/check_liberty]]
  file mkdir $work
  set failed 0
  foreach corner $corners {
    set ::env(CHECK_LIB) [file join $views ${::level}_$corner.lib]
    set flat [read_figures [run_session flat $corner $work]]
    set ::env(CHECK_FIGURES_FLAT) [file join $work ${corner}_flat.txt]
    set model [read_figures [run_session model $corner $work]]

    # COMPARISON
    set compared 0
    set untimed 0
    set worst 0.0
    set worst_key ""
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
      if {![dict exists $flat $key] || ![dict exists $model $key]} {
        puts "FAIL $corner $key is measured on one side only"
        incr failed
        continue
      }
      set a [dict get $flat $key]
      set b [dict get $model $key]
      if {$a eq "none" && $b eq "none"} {
        incr untimed
        continue
      }
      if {$a eq "none" || $b eq "none"} {
        puts "FAIL $corner $key: flat $a, model $b"
        incr failed
        continue
      }
      incr compared
      set difference [expr {abs($a - $b)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_key $key
      }
      if {$difference > $limit_ns} {
        puts [format "FAIL %s %s: flat %.3f ns, model %.3f ns, %.0f ps apart" $corner $key $a $b [expr {1e3 * $difference}]]
        incr failed
      }
    }
    if {$compared == 0} {
      fail "$corner: no port figure was compared"
    }
    puts [format "%s: %d port figures compared, %d untimed on both sides, worst difference %.1f ps (%s)" \
      $corner $compared $untimed [expr {1e3 * $worst}] $worst_key]
  }
  if {$failed > 0} {
    puts "LIBERTY FAIL"
    exit 1
  }
  puts "LIBERTY PASS"
}

if {[catch {main} message]} {
  fail "error: $message"
}
exit 0
