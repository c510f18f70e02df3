# LIMITS AND AIMS
set insertion_limit_ns 2.7
set skew_limit_ns 0.6
set insertion_aim_ns 2.4
set skew_aim_ns 0.4
set limit_corner slow
set clock_names {core_clk ring_clk}
set corner_libraries {slow SLOW_LIB_FILES typical TYP_LIB_FILES fast FAST_LIB_FILES}
set corner_files {slow {*slow* slow_*.spef} typical {*typ* typ_*.spef} fast {*fast* fast_*.spef}}
set project_root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc fail {message} {
  puts "FAIL $message"
  puts "CLOCK TREE FAIL"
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

proc sha256 {path} {
  return [lindex [exec sha256sum [require_file $path]] 0]
}

proc corner_spef {corner} {
  set folder [required_env SPEF_DIR]
  if {![file isdirectory $folder]} {
    fail "SPEF_DIR $folder is not a folder"
  }
  set found [glob -nocomplain -directory $folder [lindex [dict get $::corner_files $corner] 1]]
  if {[llength $found] != 1} {
    fail "$folder holds [llength $found] SPEF files for the $corner corner, expected one"
  }
  return [lindex $found 0]
}

# The header line KEY of a SPEF file, without its quotes.
proc spef_header {path key} {
  set channel [open [require_file $path]]
  set value ""
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp "^\\*$key\\s+(.*)\$" $line -> value]} {
      break
    }
  }
  close $channel
  if {$value eq ""} {
    fail "$path has no *$key line"
  }
  return [string trim $value "\" "]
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

# Rising arrival at a pin for each propagated clock whose rising edge reaches it, in ns, on the early
# (min) or late (max) side.
proc rising_arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
      continue
    }
    if {$kind ne "prop"} {
      fail "[get_full_name $pin]: clock $clock is ideal"
    }
    if {$edge ne "^"} {
      fail "[get_full_name $pin]: clock $clock arrives inverted"
    }
    set arrival [expr {1e9 * [$path arrival]}]
    if {![dict exists $found $clock] || [tcl::mathfunc::$side $arrival [dict get $found $clock]] != [dict get $found $clock]} {
      dict set found $clock $arrival
    }
  }
  $paths finish
  return $found
}

# CORNER SESSION
# One corner a session: with several corners loaded, a generated clock's latency mixes them.
proc corner_session {corner figures} {
  global project_root clock_names

  set platform [file join [required_env FLOW_HOME] platforms ihp-sg13g2]
  read_lef [require_file $platform/lef/sg13g2_tech.lef]
  read_lef [require_file $platform/lef/sg13g2_stdcell.lef]
  foreach lef [required_env ADDITIONAL_LEFS] {
    read_lef [require_file $lef]
  }
  set pattern [lindex [dict get $::corner_files $corner] 0]
  foreach lib [required_env [dict get $::corner_libraries $corner]] {
    if {![string match $pattern [file tail $lib]]} {
      fail "$lib is not a library of the $corner corner"
    }
    read_liberty [require_file $lib]
  }
  set odb [require_file [required_env ODB]]
  read_db $odb

  # The command may write a slash inside a flat name as its own divider.
  set spef [corner_spef $corner]
  sta::set_path_divider [spef_header $spef DIVIDER]
  read_spef $spef
  sta::set_path_divider /

  set ::clock_tree_built 1
  read_sdc [require_file [file join $project_root constraints dpd_func.sdc]]
  set_propagated_clock [all_clocks]

  # The tree's own latency is measured, so the analysis derates are taken off.
  unset_timing_derate
  check_annotation
  sta::worst_slack_cmd max

  # SINKS
  # Every register clock pin, memory clock pins included, is a sink of the tree.
  set block [ord::get_db_block]
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend memory_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $memory_pins] == 0} {
    fail "no memory clock pin found in $odb"
  }
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach name $memory_pins {
    if {![dict exists $sinks $name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "memory clock pin $name is unknown to the timer"
      }
      dict set sinks $name $pin
    }
  }

  # ARRIVALS
  # Arrivals count from the clock port, so the delay of the SDC's driving cell up to the port is taken off.
  foreach clock $clock_names {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      fail "clock $clock has [llength $sources] sources, expected its port"
    }
    set port [sta::find_pin [get_full_name [lindex $sources 0]]]
    foreach side {min max} {
      set port_arrival($clock,$side) [dict get [rising_arrivals $port $side] $clock]
    }
  }
  set channel [open $figures w]
  set unclocked {}
  dict for {name pin} $sinks {
    set early [rising_arrivals $pin min]
    set late [rising_arrivals $pin max]
    if {[dict size $late] == 0} {
      lappend unclocked $name
      continue
    }
    dict for {clock arrival} $late {
      if {$clock ni $clock_names} {
        fail "$name is clocked by $clock, which is not reported"
      }
      if {![dict exists $early $clock]} {
        fail "$name has a late arrival of $clock and no early one"
      }
      set kind [expr {$name in $memory_pins ? "memory" : "register"}]
      puts $channel [format "SINK %s %s %.4f %.4f %s" $clock $kind \
        [expr {[dict get $early $clock] - $port_arrival($clock,min)}] \
        [expr {$arrival - $port_arrival($clock,max)}] $name]
    }
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] clock pins have no propagated clock, first [lindex $unclocked 0]"
  }
  puts $channel "END"
  close $channel
  puts "$corner: [dict size $sinks] clock pins, [llength $memory_pins] of them on memories"
}

proc run_session {corner work} {
  set log [file join $work $corner.log]
  set figures [file join $work $corner.txt]
  file delete $figures
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_FIGURES) $figures
  set status [catch {exec timeout [optional_env TIMEOUT 1800] openroad -no_init -exit \
    -threads [optional_env THREADS 4] $::script >& $log} message]
  set text [read_text $log]
  if {$status != 0 || ![file isfile $figures]} {
    foreach line [lrange [split [string trim $text] "\n"] end-9 end] {
      puts "  $line"
    }
    fail "the $corner session failed (log $log): $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(note:|parasitics|\w+: \d+ clock pins)} $line]} {
      puts $line
    }
  }

  set sinks {}
  set ended 0
  foreach line [split [string trim [read_text $figures]] "\n"] {
    if {[regexp {^SINK (\S+) (register|memory) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> clock kind early late name]} {
      dict lappend sinks $clock [list $early $late $kind $name]
    } elseif {$line eq "END"} {
      set ended 1
    } else {
      fail "$figures: unparsed line: $line"
    }
  }
  if {!$ended} {
    fail "$figures ends early"
  }
  return $sinks
}

proc main {} {
  global clock_names limit_corner
  if {[info exists ::env(CLOCK_CORNER)]} {
    corner_session $::env(CLOCK_CORNER) $::env(CLOCK_FIGURES)
    return
  }

  # SOURCES
  # The SPEF must come from the command's extraction of this very database, whose digest its report holds.
  set odb [require_file [required_env ODB]]
  set report [require_file [required_env PARASITICS_REPORT]]
  set digest [sha256 $odb]
  if {[string first "\"$digest\"" [read_text $report]] < 0} {
    fail "$report names no database with the digest of $odb ($digest): its SPEF is of another layout"
  }
  if {![regexp {"parasitics":\s*\{\s*"status":\s*"pass"} [read_text $report]]} {
    fail "$report has no passed parasitics check"
  }
  puts "database $odb, sha256 [string range $digest 0 15], extracted by the command's parasitics run ([file dirname $report])"
  set corners [optional_env CLOCK_CORNERS {slow typical fast}]
  if {$limit_corner ni $corners} {
    fail "the corners $corners leave out $limit_corner, where the limits apply"
  }
  foreach corner $corners {
    if {![dict exists $::corner_files $corner]} {
      fail "unknown corner $corner"
    }
    set spef [corner_spef $corner]
    puts "$corner: parasitics $spef, sha256 [string range [sha256 $spef] 0 15], written [spef_header $spef DATE],\
      divider [spef_header $spef DIVIDER], capacitance unit [spef_header $spef C_UNIT]"
  }
  set work [file normalize [optional_env WORK build/[optional_env LEVEL dpd]/clock_tree]]
  file mkdir $work

  # MEASUREMENT
  set failed 0
  set rows {}
  foreach corner $corners {
    set sinks [run_session $corner $work]
    foreach clock $clock_names {
      if {![dict exists $sinks $clock]} {
        fail "$corner: no clock pin is reached by $clock"
      }
      set list [dict get $sinks $clock]
      set by_early [lsort -real -index 0 $list]
      set by_late [lsort -real -index 1 $list]
      lassign [lindex $by_early 0] earliest - - earliest_pin
      lassign [lindex $by_late end] - latest - latest_pin
      set total 0.0
      set memories {}
      foreach entry $list {
        lassign $entry early late kind name
        set total [expr {$total + ($early + $late) / 2}]
        if {$kind eq "memory"} {
          lappend memories [list $late $name]
        }
      }
      set count [llength $list]
      set mean [expr {$total / $count}]
      set skew [expr {$latest - $earliest}]
      lappend rows [list $clock $corner $count [llength $memories] $earliest $mean $latest $skew]
      puts [format "%s %s: %d pins (%d memory), insertion min %.3f ns, mean %.3f ns, max %.3f ns, skew %.3f ns" \
        $clock $corner $count [llength $memories] $earliest $mean $latest $skew]
      puts "  latest   [format %.3f $latest] ns  $latest_pin"
      puts "  earliest [format %.3f $earliest] ns  $earliest_pin"
      foreach entry [lsort -real -index 0 $memories] {
        puts [format "  memory   %.3f ns  %s" {*}$entry]
      }

      # LIMITS AT SLOW
      if {$corner ne $limit_corner} {
        continue
      }
      if {$latest > $::insertion_limit_ns} {
        puts [format "FAIL %s insertion %.3f ns over the %.1f ns limit" $clock $latest $::insertion_limit_ns]
        incr failed
      } elseif {$latest > $::insertion_aim_ns} {
        puts [format "note: %s insertion %.3f ns is over the %.1f ns aim" $clock $latest $::insertion_aim_ns]
      }
      if {$skew > $::skew_limit_ns} {
        puts [format "FAIL %s skew %.3f ns over the %.1f ns limit" $clock $skew $::skew_limit_ns]
        incr failed
      } elseif {$skew > $::skew_aim_ns} {
        puts [format "note: %s skew %.3f ns is over the %.1f ns aim" $clock $skew $::skew_aim_ns]
      }
    }
  }

  # SUMMARY
  puts "insertion from the clock port, propagated clocks, no derates; limits at $limit_corner only"
  puts [format "%-9s %-8s %6s %4s %7s %7s %7s %7s" clock corner pins mem min mean max skew]
  foreach row $rows {
    puts [format "%-9s %-8s %6d %4d %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
  if {$failed > 0} {
    puts "CLOCK TREE FAIL"
    exit 1
  }
  puts "CLOCK TREE PASS"
}

if {[catch {main} message]} {
  fail "error: $message"
}
exit 0
