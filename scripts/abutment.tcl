set project_root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set pair [file join $project_root tests cases dpd_pair.v]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dpd"}]

# ABUTTED EDGE
# West outputs and the nets that carry them to the east inputs
set links {
  tbus {tbus_between[0] tbus_between[1] tbus_between[2] tbus_between[3]
        tbus_between[4] tbus_between[5] tbus_between[6] tbus_between[7]}
  ring_data {ring_data_between[0] ring_data_between[1] ring_data_between[2] ring_data_between[3]
             ring_data_between[4] ring_data_between[5] ring_data_between[6] ring_data_between[7]}
  ring_frame {ring_frame_between}
}

proc fail {message} {
  puts "FAIL $message"
  puts "ABUTMENT FAIL"
  exit 1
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

# ONE CORNER, IN A SESSION OF ITS OWN
proc time_corner {corner} {
  global links level
  set lib [require_file [file join $::env(ABUTMENT_VIEWS) ${level}_$corner.lib]]
  read_liberty $lib
  read_verilog [require_file $::env(ABUTMENT_PAIR)]
  link_design dpd_pair
  foreach instance {u_west u_east} {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $level} {
      fail "$instance is not linked to the $level model of $lib"
    }
  }

  # CHIP CLOCKS AND MARGINS
  # Both instances hang on one tree with equal latency at their clock pins. The views hold each
  # instance's own insertion delay in their arcs.
  create_clock -name core_clk -period 8.68 [get_ports core_clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.26 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # SETUP AND HOLD ACROSS THE EDGE
  dict for {group nets} $links {
    foreach {check side} {setup max hold min} {
      set worst ""
      set where ""
      foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          fail "$corner: net $name is missing from the pair"
        }
        set ends [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          fail "$corner: no $check path through $name, so the views leave the edge untimed"
        }
        set end [lindex $ends 0]
        set slack [expr {1e9 * [$end slack]}]
        set from [get_full_name [[[$end path] start_path] pin]]
        set to [get_full_name [$end pin]]
        if {![string match u_west/* $from] || ![string match u_east/* $to]} {
          fail "$corner: the worst $check path through $name runs from $from to $to"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "$from to $to"
        }
      }
      puts [format "RESULT %s %s %s %.3f %s" $corner $group $check $worst $where]
    }
  }
}

proc main {} {
  global script
  if {[info exists ::env(ABUTMENT_CORNER)]} {
    time_corner $::env(ABUTMENT_CORNER)
    return
  }

  set ::env(ABUTMENT_VIEWS) [file normalize [optional_env VIEWS views]]
  foreach corner {slow fast} {
    require_file [file join $::env(ABUTMENT_VIEWS) ${::level}_$corner.lib]
  }
  set work [file normalize [optional_env WORK build/$::level/abutment]]
  file mkdir $work

  # PAIR OF THE LEVEL
  # The pair netlist places two dpd instances. Both levels share their ports, so another level's pair
  # is the same netlist with its own cell.
  set channel [open [require_file $::pair]]
  set text [read $channel]
  close $channel
  if {[regsub -all -line {^(\s*)dpd(\s+u_(west|east)\s*\()} $text "\\1$::level\\2" text] != 2} {
    fail "$::pair does not place u_west and u_east as dpd"
  }
  set ::env(ABUTMENT_PAIR) [file join $work pair.v]
  set channel [open $::env(ABUTMENT_PAIR) w]
  puts -nonewline $channel $text
  close $channel
  set failed 0
  foreach corner {slow fast} {
    set log [file join $work $corner.log]
    set ::env(ABUTMENT_CORNER) $corner
    set status [catch {exec timeout [optional_env TIMEOUT 600] sta -no_init -no_splash -exit $script >& $log} message]
    unset ::env(ABUTMENT_CORNER)
    set channel [open $log]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set results 0
    foreach line $lines {
      if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> where group check slack path]} {
        incr results
        set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
        puts [format "%s %s %s %s slack %.3f ns, %s" $verdict $where $group $check $slack $path]
        if {$slack < 0} {
          incr failed
        }
      }
    }
    if {$status != 0 || $results != 6} {
      foreach line [lrange $lines end-9 end] {
        puts "  $line"
      }
      fail "the $corner session gave $results of 6 results (log $log): $message"
    }
  }
  if {$failed > 0} {
    puts "ABUTMENT FAIL"
    exit 1
  }
  puts "ABUTMENT PASS"
}

if {[catch {main} message]} {
  fail "error: $message"
}
exit 0
