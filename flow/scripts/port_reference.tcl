source flow/scripts/settings.tcl
set ::clock_tree_built 1
set corners fast
load_libraries
read_db $::env(ODB)
set_corner_rc
read_spef -corner fast $::env(SPEF)

# REFERENCE REGISTERS AT FAST
# The constraints read on the extracted clock wires with the fast corner alone, as sign-off times hold,
# pick each clock's register at the mean arrival for the port budgets.
read_sdc constraints/dpd_func.sdc
set channel [open $::env(OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $channel "$clock $pin"
}
close $channel
puts [exec cat $::env(OUT)]
