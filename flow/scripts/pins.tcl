# PIN ORDER
# The level's pin file holds one line a pin, in order along each edge: pin, edge, layer and the offset
# of its centre in um, from the die's west edge (south and north) or its south edge (west and east).
set pin_file flow/$level.pins
set die [$block getDieArea]
set die_width [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# Pins on the south and north edges use vertical Metal4 and those on the west and east edges horizontal
# Metal3, both clear of the Metal5 straps and of the Metal2 cell pins.
set edge_layer {south Metal4 north Metal4 west Metal3 east Metal3}

if {[info exists ::env(PIN_ORDER_ONLY)]} {
  proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
      lappend names "$name\[$i\]"
    }
    return $names
  }

  # South channel: clocks and resets nearest the die's centre line, then strap, scan and drive bus.
  set south [concat {core_clk core_rst_n ring_clk ring_rst_n} [bits inst_id 2] {scan_en scan_mode} \
    [bits scan_in 8] [bits scan_out 8] drv_valid [bits drv_i 16] [bits drv_q 16]]
  set north [concat fb_valid [bits fb_i 16] [bits fb_q 16]]
  set west [concat [bits tbus_in 8] ring_in_frame [bits ring_in_data 8]]
  set east [concat [bits tbus_out 8] ring_out_frame [bits ring_out_data 8]]

  # Each channel's pins sit three tracks apart, centred in the channel between the macro halos.
  set lines {}
  foreach edge {south north} {
    lassign $pin_channel($edge) left right
    set names [set $edge]
    set pitch [expr {3 * $vertical_pitch}]
    set span [expr {($right - $left) - 2 * $channel_halo}]
    if {[llength $names] * $pitch > $span} {
      utl::error FLW 20 "[llength $names] pins do not fit the $edge channel of $span um"
    }
    set start [expr {round(($left + $right) / 2 / $vertical_pitch - ([llength $names] - 1) * 1.5) * $vertical_pitch}]
    foreach name $names {
      lappend lines [format "%-18s %-6s %s %.2f" $name $edge [dict get $edge_layer $edge] $start]
      set start [expr {$start + $pitch}]
    }
  }

  # West and east pins face each other at mid height, four tracks apart, so abutted instances meet.
  set pitch [expr {4 * $horizontal_pitch}]
  set start [expr {round($die_height / 2 / $horizontal_pitch - ([llength $west] - 1) * 2) * $horizontal_pitch}]
  foreach in_name $west out_name $east {
    lappend lines [format "%-18s %-6s %s %.2f" $in_name west Metal3 $start]
    lappend lines [format "%-18s %-6s %s %.2f" $out_name east Metal3 $start]
    set start [expr {$start + $pitch}]
  }

  set channel [open $pin_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "wrote [llength $lines] pins to $pin_file"
  exit
}

# PLACEMENT FROM THE ORDER FILE
set ports [lmap term [$block getBTerms] {$term getName}]
set placed {}
set channel [open $pin_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line name edge layer offset
  if {$name ni $ports} {
    utl::error FLW 21 "$pin_file line $number: $name is no port of $level"
  }
  if {$name in $placed} {
    utl::error FLW 22 "$pin_file line $number: $name is placed twice"
  }
  if {![dict exists $edge_layer $edge] || [dict get $edge_layer $edge] ne $layer} {
    utl::error FLW 23 "$pin_file line $number: $name on $edge $layer"
  }
  switch $edge {
    south { set location [list $offset 0] }
    north { set location [list $offset $die_height] }
    west { set location [list 0 $offset] }
    east { set location [list $die_width $offset] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  lappend placed $name
}
close $channel

foreach name $ports {
  if {$name ni $placed} {
    utl::error FLW 24 "$pin_file leaves out $name"
  }
}

# Pins of the south and north edges must stay in their channels, clear of the macro halos.
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      continue
    }
    lassign $pin_channel($edge) left right
    if {[to_microns [$box xMin]] < $left + $channel_halo || [to_microns [$box xMax]] > $right - $channel_halo} {
      utl::error FLW 25 "[$term getName] lies outside the $edge pin channel"
    }
  }
}
