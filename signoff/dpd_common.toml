design = "designs/dpd.json"

[vars]
layout = "8_fill"                   # -D layout=7_eco judges the database before fill, 6_final before the ECO round

[files]
synth = "build/dpd/1_synth.v"
odb = "build/dpd/$layout.odb"
gds = "build/dpd/$layout.gds"

# MACROS
# The models are the kit's functional ones, wrapped to record the pins for the bench's check of every
# bank access.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/dpd_tb_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/dpd_sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/dpd_tb_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/dpd_sram_2p_model.sv"]

# BENCH RUN BEYOND THE TWELVE
# The older workload, back-to-back pulses each started just after the update before it ends, runs as an
# extra bench of the same top, since the bench takes twelve runs and the pulse train replaces it there.
[[extra_bench]]
top = "dpd_tb"
files = ["tb/dpd_tb_pkg.sv", "tb/dpd_tb.sv"]
plusargs = ["+test=workload"]

# HAND-OFF VIEWS
# The committed abstract, timing views and pin order must equal those that the run's build just wrote.
[[rebuilt]]
committed = "views/dpd.lef"
built = "build/dpd/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_*.lib"
built = "build/dpd/views/dpd_*.lib"

[[rebuilt]]
committed = "views/dpd_pin_order.txt"
built = "build/dpd/views/dpd_pin_order.txt"

# FAULTS
# Each is planted in a copy of the built project and must turn one of the project's own checks from a
# pass into a fail. The commands call the check scripts directly, as the make targets do, so that no
# stage is rebuilt in the copy; those that need the flow's settings run under make flow-env.
[[fault]]
name = "four_state_reset"
build = "python3 tests/faults/four_state_reset.py build/dpd/8_fill.v"
command = "python3 scripts/four_state_sim.py --netlist build/dpd/8_fill.v --work build/dpd/four_state"
says = "FAIL drv_valid unknown"
needs = ["build/dpd/8_fill.v"]

[[fault]]
name = "late_register_clock"
build = "python3 tests/faults/clock_tree_delay.py build/dpd/spef/slow_1p08V_125C.spef"
command = "make -s flow-env CMD='ODB=build/dpd/8_fill.odb SPEF_DIR=build/dpd/spef PARASITICS_REPORT=build/dpd/signoff_parasitics/report.json WORK=build/dpd/clock_tree THREADS=4 openroad -no_init -exit -threads 4 scripts/clock_tree_report.tcl'"
says = "FAIL core_clk skew"
needs = ["build/dpd/8_fill.odb", "build/dpd/signoff_parasitics/report.json", "build/dpd/spef/slow_1p08V_125C.spef", "build/dpd/spef/typ_1p20V_25C.spef", "build/dpd/spef/fast_1p32V_m40C.spef"]

[[fault]]
name = "moved_liberty_arc"
build = "python3 tests/faults/liberty_arc.py views/dpd_slow.lib tbus_in[3] setup_rising 0.2"
command = "make -s flow-env CMD='ODB=$(FINAL_ODB) VIEWS=views VIEWS_SDC=$(VIEWS)/sdc SPEF_DIR=$(SIGNOFF_SPEF) WORK=$(BUILD)/check_liberty openroad -no_init -exit -threads 4 scripts/check_liberty.tcl'"
says = "FAIL slow tbus_in[3]"
needs = ["build/dpd/8_fill.odb", "build/dpd/spef/slow_1p08V_125C.spef", "build/dpd/spef/typ_1p20V_25C.spef", "build/dpd/spef/fast_1p32V_m40C.spef"]

[[fault]]
name = "abutment_hold"
build = "python3 tests/faults/liberty_arc.py views/dpd_fast.lib tbus_in[2] hold_rising 5.0"
command = "VIEWS=views WORK=build/dpd/abutment sta -no_init -no_splash -exit scripts/abutment.tcl"
says = "FAIL fast tbus hold"

[[fault]]
name = "seam_spacing"
build = "python3 tests/faults/seam_spacing.py build/dpd/8_fill.gds"
command = "python3 scripts/abutment_drc.py --gds build/dpd/8_fill.gds --work build/dpd/abutment_drc --threads 4"
says = "FAIL M2.b at"
needs = ["build/dpd/8_fill.gds"]

[[fault]]
name = "seam_fill_gap"
build = "python3 tests/faults/seam_fill_gap.py build/dpd/8_fill.gds"
command = "python3 scripts/abutment_density.py --gds build/dpd/8_fill.gds --work build/dpd/abutment_density --threads 4"
says = "straddles the seam"
needs = ["build/dpd/8_fill.gds"]

[[fault]]
name = "scan_chain_skip"
build = "python3 tests/faults/scan_chain_skip.py build/dpd/8_fill.v"
command = "python3 scripts/scan_shift_sim.py --odb build/dpd/8_fill.odb --netlist build/dpd/8_fill.v --work build/dpd/scan_sim --jobs 4"
says = "emerges after 731 edges, FAIL"
needs = ["build/dpd/8_fill.odb", "build/dpd/8_fill.v"]

[[fault]]
name = "chip_layer_shape"
build = "python3 tests/faults/chip_layer_shape.py build/dpd/8_fill.gds"
command = "make -s flow-env CMD='$(CHECK_LEF)'"
says = "FAIL chip layer"
needs = ["build/dpd/8_fill.odb", "build/dpd/8_fill.gds"]

[[fault]]
name = "shifted_lef_pin"
build = "python3 tests/faults/lef_pin_shift.py views/dpd.lef tbus_out[3] 0.42"
command = "make -s flow-env CMD='$(CHECK_LEF)'"
says = "FAIL signal pins"
needs = ["build/dpd/8_fill.odb", "build/dpd/8_fill.gds"]
