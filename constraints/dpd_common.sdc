# After the clock tree the flow sources the mode file again with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {drv_i[*] drv_q[*] drv_valid}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# timing bus
set_input_delay {*}$core_outside -max $budget(tbus_in) [get_ports {tbus_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {tbus_in[*]}]
set_output_delay {*}$core_outside -max $budget(tbus_out) [get_ports {tbus_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tbus_out[*]}]

# drive bus
set_output_delay {*}$core_outside -max $budget(drv) [get_ports {drv_i[*] drv_q[*] drv_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {drv_i[*] drv_q[*] drv_valid}]

# feedback bus
set_input_delay {*}$core_outside -max $budget(fb) [get_ports {fb_i[*] fb_q[*] fb_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fb_i[*] fb_q[*] fb_valid}]

# register ring
set_input_delay {*}$ring_outside -max $budget(ring_in) [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max $budget(ring_out) [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# scan controls
set_input_delay {*}$core_outside -max $budget(other) [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]

# scan chains: chain 7 shifts the ring domain, the others the core domain
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $budget(other) $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $budget(other) $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$ring_outside -max $budget(other) [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $budget(other) [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# Each reset pin is sampled as data by a two-flop synchronizer in its own domain, so it has no
# clock of its own. The pin is bounded to one core period and has no hold relation to either clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Assertion and release are both retimed by the synchronizers, so no hold check applies at the pin.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The instance number is strapped at the chip level and never changes while the clocks run.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {inst_id[*]}]
# A static strap has no hold relation to either clock.
set_false_path -hold -from [get_ports {inst_id[*]}]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous, so no path between them has a true setup relation. Each
# direction is bounded to one core period instead of being cut, which keeps the bits of a Gray pointer
# within one capture edge of each other and keeps a held word settled before the pointer or toggle that
# qualifies it is seen. The bound covers every path between the two clocks, so an unsynchronized path
# added by mistake would be timed to 8.68 ns rather than flagged here. The sign-off crossing check is
# what finds such a path: it requires every crossing to end in a synchronizer or in a word qualified by one.

# Ring to core: the write pointers of the register and memory queues, the flush request, the return of
# the core-reset flag and the queue words behind the pointers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core crossings land in synchronizers or in words held stable by the pointers, so hold does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the read pointers of both queues, the response toggle with its held word, the flush
# acknowledge and the core-reset flag.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring crossings land in synchronizers or in the held response word, so hold does not apply.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
