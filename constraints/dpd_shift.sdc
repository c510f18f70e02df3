# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Scan shift holds the shift enable and the test mode high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# In scan mode each reset pin reaches every flop's reset through the synchronizer bypass. The tester
# holds both pins high for the whole shift, so no reset edge meets the shift clock and no recovery or
# removal check applies in this mode.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# PORT BUDGETS
set budget(tbus_in) 16.0
set budget(tbus_out) 16.0
set budget(drv) 16.0
set budget(fb) 16.0
set budget(ring_in) 16.0
set budget(ring_out) 16.0
set budget(other) 16.0

source [file join [file dirname [info script]] dpd_common.sdc]
