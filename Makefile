SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

# LEVEL=dpd32 selects the 32-bin level (flow/config.mk): its top, design file, pin file, settings, views
# and sign-off configuration all carry the level's name.
include flow/config.mk

BUILD ?= build/$(LEVEL)
THREADS ?= 8
# The database that sign-off judges and the hand-off views come from: the ECO round's result with its fill.
LAYOUT ?= 8_fill
VIEWS = $(BUILD)/views
SIGNOFF_TIMING = $(BUILD)/signoff_parasitics
# The SPEF files are kept apart from the command's output folder, which copies of the build leave out.
SIGNOFF_SPEF = $(BUILD)/spef
PIN_FILE = flow/$(LEVEL).pins
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_RUN = build/signoff/$(LEVEL)
export BUILD THREADS

# SIGNED-OFF DATABASE
# The views, the hand-off and the own checks follow these. The sign-off configuration's layout names the
# same stage, which the extraction below is given.
FINAL_ODB ?= $(BUILD)/$(LAYOUT).odb
FINAL_GDS ?= $(BUILD)/$(LAYOUT).gds
FINAL_NETLIST ?= $(BUILD)/$(LAYOUT).v
FINAL_LAYOUT = $(basename $(notdir $(FINAL_ODB)))

# HAND-OFF VIEWS
# Each view names the commit of its sources: the last one that changed the RTL, the constraints, the flow
# or the view scripts, marked when these hold uncommitted changes. A rebuild at a later commit so
# writes the same files, which the committed copies in views/ are compared with.
VIEW_SOURCES = rtl designs constraints flow scripts/write_views.tcl scripts/write_pin_order.py
VIEWS_COMMIT := $(shell git log -1 --format=%H -- $(VIEW_SOURCES))$(if $(shell git status --porcelain -- $(VIEW_SOURCES)),+changes)
VIEW_FILES = $(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_typical.lib $(LEVEL)_fast.lib $(LEVEL)_pin_order.txt

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(LEVEL)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/$(LEVEL)/base
OPENROAD = openroad -no_init -exit -threads $(THREADS)
PYTHON_ODB = openroad -python -exit
STAGE_SCRIPTS = flow/scripts/settings.tcl flow/levels/$(LEVEL).tcl constraints/dpd_func.sdc constraints/dpd_common.sdc

# A stage redoes only when its inputs' content changes: where make finds them newer by date, the stamp
# beside the target (TARGET.inputs) is compared first, and an unchanged stage only touches its target.
STAMP = python3 scripts/stage_stamp.py
staged = $(STAMP) check $@ $^ || { $(1) && $(STAMP) write $@ $^; }

.PHONY: check-released-netlist test test-level power-cases strap-currents own-checks check-four-state check-clock-tree views check-liberty check-abutment check-abutment-drc check-abutment-density scan-sim spef handoff flow-env synth floorplan pdn place cts grt route final gds eco fill fill-timing signoff ci-flow check-floorplan \
  check-floorplan-rejects early pin-order pin-file committed-views check-lef formal clean

# SYNTHESIS
# The RTL's assertions must not reach the netlist, where Yosys would keep them as check cells.
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(VERILOG_FILES) $(VERILOG_HEADERS) designs/$(LEVEL).json flow/config.mk
	mkdir -p $(BUILD)/logs
	$(STAMP) check $@ $^ || { \
	  rm -rf $(BUILD)/orfs; \
	  $(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD)/logs/1_synth.log; \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt; \
	  if grep -n -E '\$$(check|assert|assume|cover|print)\b|\bassert *\(' $@; then \
	    echo "$@ keeps assertions of the RTL"; rm -f $@; exit 1; fi; \
	  $(STAMP) write $@ $^; }

# FLOORPLAN, MACROS AND PINS
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(PIN_FILE) flow/scripts/floorplan.tcl flow/scripts/macros.tcl \
  flow/scripts/pins.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log)

# The flow's own pin order, flow/LEVEL.pins, rewritten from the floorplan rules. The hand-off's pin order
# (pin-order) is read back from the signed-off database.
pin-file: $(BUILD)/1_synth.v flow/levels/$(LEVEL).tcl
	mkdir -p $(BUILD)/logs
	PIN_ORDER_ONLY=1 $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/pin_file.log

# POWER GRID
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/scripts/pdn.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log)

# PLACEMENT
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log)

# CLOCK TREE
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/scripts/cts.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log)

# GLOBAL ROUTE
grt: $(BUILD)/6_grt.odb

$(BUILD)/6_grt.odb: $(BUILD)/5_cts.odb flow/scripts/global_route.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD)/logs/6_grt.log)

# DETAILED ROUTE
route: $(BUILD)/6_route.odb

$(BUILD)/6_route.odb: $(BUILD)/6_grt.odb flow/scripts/route.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log)

# FILL, NETLIST AND CONSTRAINTS
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(BUILD)/6_route.odb flow/scripts/final.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc: $(BUILD)/6_final.odb

# GDS
# The layer map and LEF paths come from the platform's KLayout technology, with LEF paths counted from
# the build folder, where the DEF is.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt flow/config.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(realpath $(BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM libraries hold empty placeholder cells, which the merge may leave empty.
stream = GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(1) -rd in_files="$(GDS_FILES)" -rd seal_file="" \
  -rd out_file=$(2) -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $(2)))_gds.log

$(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

$(BUILD)/layout.png: $(BUILD)/$(LAYOUT).gds flow/scripts/layout_image.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd image=$@ -r flow/scripts/layout_image.py

# The placed database in a picture of its own, for a level that is not routed yet.
$(BUILD)/4_place.def: $(BUILD)/4_place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) 2>&1 | tee $(BUILD)/logs/4_place_def.log

$(BUILD)/place.png: $(BUILD)/4_place.gds flow/scripts/layout_image.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd image=$@ -r flow/scripts/layout_image.py

# ECO
# One repair round on the routed database, timed on the sign-off command's own extraction of it.
ECO_TIMING = $(BUILD)/eco_parasitics
ECO_SPEF = $(BUILD)/eco_spef
eco: $(BUILD)/7_eco.odb

# The extraction follows the layout alone. The round takes it as an order-only input, since its report
# and SPEF files carry dates and would otherwise count as changed inputs.
$(ECO_TIMING)/report.json: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D layout=6_final -j $(THREADS) --only parasitics --out $(ECO_TIMING) 2>&1 | tee $(BUILD)/logs/eco_parasitics.log
	rm -rf $(ECO_SPEF)
	mkdir -p $(ECO_SPEF)
	cp $(ECO_TIMING)/parasitics/*.spef $(ECO_SPEF)/

$(BUILD)/7_eco.odb: $(BUILD)/6_final.odb flow/scripts/eco.tcl flow/scripts/port_reference.tcl $(STAGE_SCRIPTS) | $(ECO_TIMING)/report.json
	$(call staged,ECO_SPEF_DIR=$(ECO_SPEF) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco.log)

$(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.sdc: $(BUILD)/7_eco.odb

# FILL
# On the ECO round's database: decap cells in long runs of fill cells, then Metal1 to Metal5 fill in the
# database, and Activ and GatPoly fill in the GDS alone, since the database has no such layers. The fill
# shapes are drawn on a GDS of the database with its decap cells, which holds the cells' own layers.
fill: $(BUILD)/8_fill.odb $(BUILD)/8_fill.gds $(BUILD)/layout.png

$(BUILD)/8_fill_cells.odb: $(BUILD)/7_eco.odb flow/scripts/fill_cells.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/fill_cells.tcl 2>&1 | tee $(BUILD)/logs/8_fill_cells.log)

$(BUILD)/8_fill_cells.def $(BUILD)/8_fill_clock.txt: $(BUILD)/8_fill_cells.odb

$(BUILD)/8_fill_metal.txt: $(BUILD)/8_fill_cells.gds $(BUILD)/8_fill_clock.txt flow/scripts/fill_shapes.py
	$(call staged,$(PYTHON_EXE) -u flow/scripts/fill_shapes.py --gds $(BUILD)/8_fill_cells.gds \
	  --clock $(BUILD)/8_fill_clock.txt --metal $@ --device $(BUILD)/8_fill_device.gds \
	  --report $(BUILD)/reports/8_fill_density.txt 2>&1 | tee $(BUILD)/logs/8_fill_shapes.log)

$(BUILD)/8_fill_device.gds: $(BUILD)/8_fill_metal.txt

$(BUILD)/8_fill.odb: $(BUILD)/8_fill_cells.odb $(BUILD)/8_fill_metal.txt flow/scripts/fill.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/fill.tcl 2>&1 | tee $(BUILD)/logs/8_fill.log)

$(BUILD)/8_fill.def $(BUILD)/8_fill.v $(BUILD)/8_fill.sdc: $(BUILD)/8_fill.odb

$(BUILD)/8_fill.gds: $(BUILD)/8_fill.def $(BUILD)/8_fill_device.gds $(BUILD)/klayout.lyt flow/scripts/merge_fill.py
	$(call stream,$<,$(BUILD)/8_fill_streamed.gds)
	$(PYTHON_EXE) flow/scripts/merge_fill.py --gds $(BUILD)/8_fill_streamed.gds --fill $(BUILD)/8_fill_device.gds \
	  --out $@ 2>&1 | tee $(BUILD)/logs/8_fill_merge.log

# Timing of the filled layout with the fill floating, as built, and tied to ground: a study, outside the
# stages (runs/fill.rst).
fill-timing: $(BUILD)/8_fill.odb
	$(OPENROAD) flow/scripts/fill_timing.tcl 2>&1 | tee $(BUILD)/logs/fill_timing.log

# SIGN-OFF
# The sign-off command's own extraction, run alone into a folder of the build, gives the parasitics that
# the views and the own checks read; the whole run then plants the project's faults in copies of the
# build, views included, and the own checks follow on the clean build.
spef: $(SIGNOFF_TIMING)/report.json

$(SIGNOFF_TIMING)/report.json: $(FINAL_ODB) $(FINAL_GDS)
	test "$(FINAL_ODB) $(FINAL_GDS)" = "build/$(LEVEL)/$(FINAL_LAYOUT).odb build/$(LEVEL)/$(FINAL_LAYOUT).gds" || \
	  { echo "the sign-off configuration reads build/$(LEVEL)/LAYOUT.odb and .gds, not $(FINAL_ODB) and $(FINAL_GDS)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D layout=$(FINAL_LAYOUT) --only parasitics --out $(SIGNOFF_TIMING) 2>&1 | tee $(BUILD)/logs/signoff_parasitics.log
	rm -rf $(SIGNOFF_SPEF)
	mkdir -p $(SIGNOFF_SPEF)
	cp $(SIGNOFF_TIMING)/parasitics/*.spef $(SIGNOFF_SPEF)/

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv where they moved.
signoff: $(FINAL_ODB) $(FINAL_GDS) $(BUILD)/layout.png $(addprefix $(VIEWS)/,$(VIEW_FILES))
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FINAL_LAYOUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/logs/signoff.log
	$(MAKE) own-checks
	$(MAKE) power-cases
	python3 scripts/power_parts.py --odb $(FINAL_ODB) --run $(SIGNOFF_RUN) 2>&1 | tee $(BUILD)/logs/power_parts_pulse_train.log
	$(MAKE) strap-currents

# The current in each TopMetal1 strap at the pulse train's power, from the whole run's IR solution.
strap-currents:
	python3 scripts/strap_currents.py --run $(SIGNOFF_RUN) 2>&1 | tee $(BUILD)/logs/strap_currents.log

# POWER IN EACH CASE
# The sign-off run measures the pulse train; idle and the older workload are measured alone, each with
# its own configuration and output folder. power_parts.py splits each run's clock power by gate, unit
# and kind, and gives the share of cycles that each gate is closed.
POWER_CASES = idle workload
power-cases: $(FINAL_ODB) $(FINAL_GDS)
	for name in $(POWER_CASES); do \
	  signoff run signoff/$(LEVEL)_$$name.toml -D layout=$(FINAL_LAYOUT) -j $(THREADS) --only power --out $(BUILD)/power_$$name \
	    2>&1 | tee $(BUILD)/logs/power_$$name.log; \
	  python3 scripts/power_parts.py --odb $(FINAL_ODB) --run $(BUILD)/power_$$name 2>&1 | tee $(BUILD)/logs/power_parts_$$name.log; \
	done

# CHECKS
check-floorplan: $(BUILD)/4_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --odb $(BUILD)/4_place.odb --floorplan $(BUILD)/2_floorplan.odb \
	  --pins $(PIN_FILE) 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The check must reject a database with one macro turned, one east pin moved and two chains crossed.
check-floorplan-rejects: $(BUILD)/4_place.odb
	mkdir -p $(BUILD)/rejects
	$(PYTHON_ODB) scripts/check_floorplan.py --spoil $(BUILD)/4_place.odb $(BUILD)/rejects/spoiled.odb
	if $(PYTHON_ODB) scripts/check_floorplan.py --odb $(BUILD)/rejects/spoiled.odb --floorplan $(BUILD)/2_floorplan.odb \
	  --pins $(PIN_FILE) > $(BUILD)/logs/check_floorplan_rejects.log 2>&1; then \
	  echo "check_floorplan.py passed a spoiled database"; exit 1; fi
	grep '^FAIL macro orientation' $(BUILD)/logs/check_floorplan_rejects.log
	grep '^FAIL west and east partners' $(BUILD)/logs/check_floorplan_rejects.log
	grep '^FAIL scan chains' $(BUILD)/logs/check_floorplan_rejects.log

early: $(BUILD)/4_place.odb
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing, so the early sign-off cannot run"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/4_place.odb --out $(BUILD)/early 2>&1 | tee $(BUILD)/logs/early.log

ci-flow: place check-floorplan check-floorplan-rejects early

# OWN CHECKS ON THE FINAL DATABASE
check-four-state: $(FINAL_NETLIST)
	python3 scripts/four_state_sim.py --netlist $(FINAL_NETLIST) --top $(LEVEL) --work $(BUILD)/four_state 2>&1 | tee $(BUILD)/logs/four_state.log

# Insertion and skew on the command's SPEF at slow, typical and fast, one corner a session.
check-clock-tree: $(FINAL_ODB) $(SIGNOFF_TIMING)/report.json
	ODB=$(FINAL_ODB) SPEF_DIR=$(SIGNOFF_SPEF) PARASITICS_REPORT=$(SIGNOFF_TIMING)/report.json WORK=$(BUILD)/clock_tree \
	  $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/logs/clock_tree.log

# VIEWS
views: $(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL)_pin_order.txt

$(VIEWS)/$(LEVEL)_slow.lib: $(FINAL_ODB) $(SIGNOFF_TIMING)/report.json scripts/write_views.tcl constraints/dpd_func.sdc constraints/dpd_common.sdc
	ODB=$(FINAL_ODB) OUT=$(VIEWS) SPEF_DIR=$(SIGNOFF_SPEF) VIEWS_COMMIT=$(VIEWS_COMMIT) $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(BUILD)/logs/views.log

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_typical.lib $(VIEWS)/$(LEVEL)_fast.lib: $(VIEWS)/$(LEVEL)_slow.lib

pin-order: $(VIEWS)/$(LEVEL)_pin_order.txt

$(VIEWS)/$(LEVEL)_pin_order.txt: $(FINAL_ODB) scripts/write_pin_order.py
	mkdir -p $(VIEWS)
	$(PYTHON_ODB) scripts/write_pin_order.py --odb $(FINAL_ODB) --commit "$(VIEWS_COMMIT)" --out $@ 2>&1 | tee $(BUILD)/logs/pin_order.log

# The abstract, the timing views and the pin order are kept in views/ as built, for the own checks and
# the rebuilt check of every whole run.
committed-views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	mkdir -p views
	cp $^ views/

# HAND-OFF
# What chip integration takes, from the signed-off database: GDS, abstract, timing views, netlist and
# pin order, with the command's own SPEF and the SDC of each mode and corner as the command timed it.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
handoff: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(FINAL_GDS) $(FINAL_NETLIST) $(SIGNOFF_TIMING)/report.json
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(HANDOFF)/
	cp $(FINAL_GDS) $(HANDOFF)/$(LEVEL).gds
	cp $(FINAL_NETLIST) $(HANDOFF)/$(LEVEL).v
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  cp $(SIGNOFF_SPEF)/$$name.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; \
	  for mode in func shift; do cp $(SIGNOFF_TIMING)/timing/$$mode/$$name/effective.sdc $(HANDOFF)/$(LEVEL)_$${mode}_$$corner.sdc; done; \
	done
	cd $(HANDOFF) && sha256sum $$(ls | sort) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# The Liberty comparison and the abutment read the committed views; the comparison takes its constraints
# from the build, as the views were written.
check-liberty: $(VIEWS)/$(LEVEL)_slow.lib
	ODB=$(FINAL_ODB) VIEWS=views VIEWS_SDC=$(VIEWS)/sdc SPEF_DIR=$(SIGNOFF_SPEF) WORK=$(BUILD)/check_liberty $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(BUILD)/logs/check_liberty.log

check-abutment:
	VIEWS=views WORK=$(BUILD)/abutment sta -no_init -no_splash -exit scripts/abutment.tcl 2>&1 | tee $(BUILD)/logs/abutment.log

# The committed abstract against the GDS and the database; the fault shifted_lef_pin runs the same command.
CHECK_LEF = $(PYTHON_EXE) scripts/check_lef.py --lef views/$(LEVEL).lef --gds $(FINAL_GDS) --odb $(FINAL_ODB) --map $(PLATFORM_DIR)/sg13g2.map
check-lef: $(FINAL_ODB) $(FINAL_GDS)
	$(CHECK_LEF) 2>&1 | tee $(BUILD)/logs/check_lef.log

# The kit's density deck on two abutted copies; the fault seam_fill_gap runs the same command.
check-abutment-density: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/abutment_density.py --gds $(FINAL_GDS) --work $(BUILD)/abutment_density --threads $(THREADS) 2>&1 | tee $(BUILD)/logs/abutment_density.log

check-abutment-drc: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/abutment_drc.py --gds $(FINAL_GDS) --work $(BUILD)/abutment_drc --threads $(THREADS) 2>&1 | tee $(BUILD)/logs/abutment_drc.log

# Every chain shifts a pattern through the final netlist, against lengths traced in the database.
scan-sim: $(FINAL_ODB) $(FINAL_NETLIST)
	python3 scripts/scan_shift_sim.py --top $(LEVEL) --odb $(FINAL_ODB) --netlist $(FINAL_NETLIST) \
	  --work $(BUILD)/scan_sim --jobs $(THREADS) 2>&1 | tee $(BUILD)/logs/scan_sim.log

# A command with the flow's exported settings (libraries, LEFs, corners) and no prerequisites, so that a
# copied build is not remade around it: make flow-env CMD='...'
flow-env:
	$(CMD)

own-checks: check-floorplan check-four-state check-clock-tree check-liberty check-abutment check-abutment-drc \
  check-abutment-density scan-sim check-lef

# EQUIVALENCE WITH THE RELEASED NETLIST
# dpd's netlist from the current RTL against the one that release 1.2's database was built from, which is
# synthesized again from its commit in a detached worktree.
RELEASED_COMMIT = db01e63
RELEASED = build/released
check-released-netlist: build/dpd/1_synth.v
	rm -rf $(RELEASED)
	git worktree prune
	git worktree add --detach $(RELEASED)/tree $(RELEASED_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASED)/tree synth THREADS=$(THREADS) 2>&1 | tail -n 3
	python3 scripts/netlist_equivalence.py --reference $(RELEASED)/tree/build/dpd/1_synth.v --netlist build/dpd/1_synth.v \
	  --top dpd --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --models formal/sg13g2_slgcp_1.v \
	  --blackbox $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib 2>&1 | tee build/dpd/logs/released_netlist.log
	git worktree remove --force $(RELEASED)/tree

# FORMAL PROOFS
# Mutants that change no port, memory pin or register in simulation are proved equal to the RTL here,
# outside CI. Each proof has a second task that must fail, which shows that the mutant does differ inside.
FORMAL = build/formal
# Longest first, so that the two jobs end close together. A proof task runs its base case and its
# induction at once, so two jobs take four threads.
FORMAL_JOBS = 2
FORMAL_PROOFS = droop_count:equal32 droop_select:equal flush_whole:whole32 flush_whole:whole droop_count:equal \
  reset_sync:functional reset_sync:scan reset_sync:shift reset_sync:shift_entry reset_sync:shift_resets_free \
  droop_count:differs droop_count:differs32 droop_select:free_input droop_select:test_enable \
  droop_select:assertion flush_whole:inside flush_whole:inside32 flush_clear:equal flush_clear:differs \
  flush_readers:ring flush_readers:regfile flush_readers:access flush_readers:loose_ring flush_readers:loose_access

formal:
	mkdir -p $(FORMAL)
	rm -f $(FORMAL)/*.rc
	python3 formal/mutate.py --out $(FORMAL)/src > $(FORMAL)/mutate.log 2>&1; status=$$?; \
	  cat $(FORMAL)/mutate.log; exit $$status
	python3 formal/registers.py --out $(FORMAL)/src/dpd_registers.svh > $(FORMAL)/registers.log 2>&1; status=$$?; \
	  cat $(FORMAL)/registers.log; exit $$status
	python3 formal/registers.py --design designs/dpd32.json --out $(FORMAL)/src/dpd32_registers.svh \
	  > $(FORMAL)/registers32.log 2>&1; status=$$?; cat $(FORMAL)/registers32.log; exit $$status
	printf '%s\n' $(FORMAL_PROOFS) | xargs -P $(FORMAL_JOBS) -I PROOF sh -c 'name=$${1%%:*}; task=$${1##*:}; \
	  sby -f -d $(FORMAL)/$${name}_$$task formal/$$name.sby $$task > $(FORMAL)/$${name}_$$task.log 2>&1; \
	  echo $$? > $(FORMAL)/$${name}_$$task.rc' sh PROOF
	failed=0; for proof in $(FORMAL_PROOFS); do \
	  name=$${proof%%:*}; task=$${proof##*:}; \
	  grep -E 'summary|DONE' $(FORMAL)/$${name}_$$task.log || true; \
	  if [ "$$(cat $(FORMAL)/$${name}_$$task.rc 2>/dev/null)" != 0 ]; then echo "FAIL $$name $$task"; failed=1; fi; \
	done; exit $$failed

# TEST
# What CI runs: the model's tests and the strap current script's, then for each level the bench with
# coverage and mutants, and the flow through placement.
test:
	python3 -m pytest -q tests/test_model.py tests/test_strap_currents.py
	$(MAKE) test-level LEVEL=dpd BUILD=build/dpd
	$(MAKE) test-level LEVEL=dpd32 BUILD=build/dpd32

test-level:
	mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/$(LEVEL)
	$(MAKE) ci-flow
	$(MAKE) check-four-state FINAL_NETLIST=$(BUILD)/1_synth.v

clean:
	rm -rf $(BUILD)
