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
