design = "designs/dpd32.json"

[vars]
layout = "8_fill"

[files]
synth = "build/dpd32/1_synth.v"
odb = "build/dpd32/$layout.odb"
gds = "build/dpd32/$layout.gds"

# MACROS
# The models are the kit's functional ones, wrapped to record the pins for the bench's check of every
# bank access. The table banks are the two-port 512x32.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/dpd_tb_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/dpd_sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/dpd_tb_pkg.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/dpd_sram_2p_512x32_model.sv"]

# BENCH RUN BEYOND THE TWELVE
# The older workload runs as an extra bench of the same top, as at 8 bins.
[[extra_bench]]
top = "dpd_tb"
files = ["tb/dpd_tb_pkg.sv", "tb/dpd_tb.sv"]
defines = ["DPD32"]
plusargs = ["+test=workload"]

# OUTLINE, fixed at RTL freeze and never grown
[[goal]]
figure = "die_area_um2"
max = 3311225                       # 2,228.64 x 1,485.76 um: 1.5 wide by 1 tall at 53% starting utilization

# HAND-OFF VIEWS
# The committed abstract, timing views and pin order must equal those that the run's build just wrote.
[[rebuilt]]
committed = "views/dpd32.lef"
built = "build/dpd32/views/dpd32.lef"

[[rebuilt]]
committed = "views/dpd32_*.lib"
built = "build/dpd32/views/dpd32_*.lib"

[[rebuilt]]
committed = "views/dpd32_pin_order.txt"
built = "build/dpd32/views/dpd32_pin_order.txt"

# FAULTS
# Each is planted in a copy of the built project and must turn one of the project's own checks from a
# pass into a fail, as at 8 bins. The commands call the check scripts directly with the level named, so
# that no stage is rebuilt in the copy; those that need the flow's settings run under make flow-env.
[[fault]]
name = "four_state_reset"
build = "python3 tests/faults/four_state_reset.py build/dpd32/8_fill.v"
command = "python3 scripts/four_state_sim.py --top dpd32 --netlist build/dpd32/8_fill.v --work build/dpd32/four_state"
says = "FAIL drv_valid unknown"
needs = ["build/dpd32/8_fill.v"]

[[fault]]
name = "late_register_clock"
build = "python3 tests/faults/clock_tree_delay.py build/dpd32/spef/slow_1p08V_125C.spef"
command = "make -s flow-env LEVEL=dpd32 CMD='ODB=build/dpd32/8_fill.odb SPEF_DIR=build/dpd32/spef PARASITICS_REPORT=build/dpd32/signoff_parasitics/report.json WORK=build/dpd32/clock_tree THREADS=4 openroad -no_init -exit -threads 4 scripts/clock_tree_report.tcl'"
says = "FAIL core_clk skew"
needs = ["build/dpd32/8_fill.odb", "build/dpd32/signoff_parasitics/report.json", "build/dpd32/spef/slow_1p08V_125C.spef", "build/dpd32/spef/typ_1p20V_25C.spef", "build/dpd32/spef/fast_1p32V_m40C.spef"]

[[fault]]
name = "moved_liberty_arc"
build = "python3 tests/faults/liberty_arc.py views/dpd32_slow.lib tbus_in[3] setup_rising 0.2"
command = "make -s flow-env LEVEL=dpd32 CMD='ODB=$(FINAL_ODB) VIEWS=views VIEWS_SDC=$(VIEWS)/sdc SPEF_DIR=$(SIGNOFF_SPEF) WORK=$(BUILD)/check_liberty openroad -no_init -exit -threads 4 scripts/check_liberty.tcl'"
says = "FAIL slow tbus_in[3]"
needs = ["build/dpd32/8_fill.odb", "build/dpd32/spef/slow_1p08V_125C.spef", "build/dpd32/spef/typ_1p20V_25C.spef", "build/dpd32/spef/fast_1p32V_m40C.spef"]

[[fault]]
name = "abutment_hold"
build = "python3 tests/faults/liberty_arc.py views/dpd32_fast.lib tbus_in[2] hold_rising 5.0"
command = "LEVEL=dpd32 VIEWS=views WORK=build/dpd32/abutment sta -no_init -no_splash -exit scripts/abutment.tcl"
says = "FAIL fast tbus hold"

[[fault]]
name = "seam_spacing"
build = "python3 tests/faults/seam_spacing.py build/dpd32/8_fill.gds"
command = "python3 scripts/abutment_drc.py --gds build/dpd32/8_fill.gds --work build/dpd32/abutment_drc --threads 4"
says = "FAIL M2.b at"
needs = ["build/dpd32/8_fill.gds"]

[[fault]]
name = "seam_fill_gap"
build = "python3 tests/faults/seam_fill_gap.py build/dpd32/8_fill.gds"
command = "python3 scripts/abutment_density.py --gds build/dpd32/8_fill.gds --work build/dpd32/abutment_density --threads 4"
says = "straddles the seam"
needs = ["build/dpd32/8_fill.gds"]

[[fault]]
name = "scan_chain_skip"
build = "python3 tests/faults/scan_chain_skip.py build/dpd32/8_fill.v"
command = "python3 scripts/scan_shift_sim.py --top dpd32 --odb build/dpd32/8_fill.odb --netlist build/dpd32/8_fill.v --work build/dpd32/scan_sim --jobs 4"
says = "emerges after 1130 edges, FAIL"
needs = ["build/dpd32/8_fill.odb", "build/dpd32/8_fill.v"]

[[fault]]
name = "chip_layer_shape"
build = "python3 tests/faults/chip_layer_shape.py build/dpd32/8_fill.gds"
command = "make -s flow-env LEVEL=dpd32 CMD='$(CHECK_LEF)'"
says = "FAIL chip layer"
needs = ["build/dpd32/8_fill.odb", "build/dpd32/8_fill.gds"]

[[fault]]
name = "shifted_lef_pin"
build = "python3 tests/faults/lef_pin_shift.py views/dpd32.lef tbus_out[3] 0.42"
command = "make -s flow-env LEVEL=dpd32 CMD='$(CHECK_LEF)'"
says = "FAIL signal pins"
needs = ["build/dpd32/8_fill.odb", "build/dpd32/8_fill.gds"]
