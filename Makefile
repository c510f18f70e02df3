SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

BUILD ?= build/dpd
THREADS ?= 8
VIEWS = $(BUILD)/views
SIGNOFF_TIMING = $(BUILD)/signoff_parasitics
# The SPEF files are kept apart from the command's output folder, which copies of the build leave out.
SIGNOFF_SPEF = $(BUILD)/spef
export BUILD THREADS

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/dpd/base
OPENROAD = openroad -no_init -exit -threads $(THREADS)
PYTHON_ODB = openroad -python -exit
STAGE_SCRIPTS = flow/scripts/settings.tcl constraints/dpd_func.sdc constraints/dpd_common.sdc

# A stage redoes only when its inputs' content changes: where make finds them newer by date, the stamp
# beside the target (TARGET.inputs) is compared first, and an unchanged stage only touches its target.
STAMP = python3 scripts/stage_stamp.py
staged = $(STAMP) check $@ $^ || { $(1) && $(STAMP) write $@ $^; }

.PHONY: test own-checks check-four-state check-clock-tree views check-liberty check-abutment check-abutment-drc scan-sim spef handoff flow-env synth floorplan pdn place cts grt route final gds eco signoff ci-flow check-floorplan \
  check-floorplan-rejects early pin-order formal clean

# SYNTHESIS
# The RTL's assertions must not reach the netlist, where Yosys would keep them as check cells.
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(VERILOG_FILES) flow/config.mk
	mkdir -p $(BUILD)/logs
	$(STAMP) check $@ $^ || { \
	  rm -rf $(BUILD)/orfs; \
	  $(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD)/logs/1_synth.log; \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	  cp $(BUILD)/orfs/reports/ihp-sg13g2/dpd/base/synth_stat.txt $(BUILD)/1_synth_stat.txt; \
	  if grep -n -E '\$$(check|assert|assume|cover|print)\b|\bassert *\(' $@; then \
	    echo "$@ keeps assertions of the RTL"; rm -f $@; exit 1; fi; \
	  $(STAMP) write $@ $^; }

# FLOORPLAN, MACROS AND PINS
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/dpd.pins flow/scripts/floorplan.tcl flow/scripts/macros.tcl \
  flow/scripts/pins.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log)

pin-order: $(BUILD)/1_synth.v
	PIN_ORDER_ONLY=1 $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/pin_order.log

# POWER GRID
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/scripts/pdn.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log)

# PLACEMENT
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/scripts/place.tcl $(STAGE_SCRIPTS)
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
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/layout.png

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
$(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=dpd -rd in_def=$< -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/$*_gds.log

$(BUILD)/layout.png: $(BUILD)/6_final.gds flow/scripts/layout_image.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd image=$@ -r flow/scripts/layout_image.py

# ECO
# One repair round on the routed database, for what the first sign-off run still finds.
eco: $(BUILD)/7_eco.odb $(BUILD)/7_eco.gds

$(BUILD)/7_eco.odb: $(BUILD)/6_final.odb flow/scripts/eco.tcl $(STAGE_SCRIPTS)
	$(call staged,$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco.log)

$(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.sdc: $(BUILD)/7_eco.odb

# SIGN-OFF
# The sign-off command's own extraction, run alone into a folder of the build, gives the parasitics that
# the views and the own checks read; the whole run then plants the project's faults in copies of the
# build, views included, and the own checks follow on the clean build.
spef: $(SIGNOFF_TIMING)/report.json

$(SIGNOFF_TIMING)/report.json: $(BUILD)/6_final.odb $(BUILD)/6_final.gds signoff/dpd.toml signoff/dpd.limits.toml
	signoff run signoff/dpd.toml -j $(THREADS) --only parasitics --out $(SIGNOFF_TIMING) 2>&1 | tee $(BUILD)/logs/signoff_parasitics.log
	rm -rf $(SIGNOFF_SPEF)
	mkdir -p $(SIGNOFF_SPEF)
	cp $(SIGNOFF_TIMING)/parasitics/*.spef $(SIGNOFF_SPEF)/

signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(VIEWS)/dpd_slow.lib
	signoff run signoff/dpd.toml -j $(THREADS) 2>&1 | tee $(BUILD)/logs/signoff.log
	$(MAKE) own-checks

# CHECKS
check-floorplan: $(BUILD)/4_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --odb $(BUILD)/4_place.odb --floorplan $(BUILD)/2_floorplan.odb \
	  --pins flow/dpd.pins 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The check must reject a database with one macro turned, one east pin moved and two chains crossed.
check-floorplan-rejects: $(BUILD)/4_place.odb
	mkdir -p $(BUILD)/rejects
	$(PYTHON_ODB) scripts/check_floorplan.py --spoil $(BUILD)/4_place.odb $(BUILD)/rejects/spoiled.odb
	if $(PYTHON_ODB) scripts/check_floorplan.py --odb $(BUILD)/rejects/spoiled.odb --floorplan $(BUILD)/2_floorplan.odb \
	  --pins flow/dpd.pins > $(BUILD)/logs/check_floorplan_rejects.log 2>&1; then \
	  echo "check_floorplan.py passed a spoiled database"; exit 1; fi
	grep '^FAIL macro orientation' $(BUILD)/logs/check_floorplan_rejects.log
	grep '^FAIL west and east partners' $(BUILD)/logs/check_floorplan_rejects.log
	grep '^FAIL scan chains' $(BUILD)/logs/check_floorplan_rejects.log

early: $(BUILD)/4_place.odb
	test -f signoff/dpd.toml || { echo "signoff/dpd.toml is missing, so the early sign-off cannot run"; exit 1; }
	signoff run signoff/dpd.toml -j $(THREADS) --early $(BUILD)/4_place.odb --out $(BUILD)/early 2>&1 | tee $(BUILD)/logs/early.log

ci-flow: place check-floorplan check-floorplan-rejects early

# OWN CHECKS ON THE FINAL DATABASE
FINAL_ODB ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
FINAL_NETLIST ?= $(BUILD)/6_final.v

check-four-state: $(FINAL_NETLIST)
	python3 scripts/four_state_sim.py --netlist $(FINAL_NETLIST) --work $(BUILD)/four_state 2>&1 | tee $(BUILD)/logs/four_state.log

check-clock-tree: $(FINAL_ODB)
	ODB=$(FINAL_ODB) $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/logs/clock_tree.log

views: $(VIEWS)/dpd_slow.lib

$(VIEWS)/dpd_slow.lib: $(FINAL_ODB) $(SIGNOFF_TIMING)/report.json scripts/write_views.tcl constraints/dpd_func.sdc constraints/dpd_common.sdc
	ODB=$(FINAL_ODB) OUT=$(VIEWS) SPEF_DIR=$(SIGNOFF_SPEF) $(OPENROAD) scripts/write_views.tcl 2>&1 | tee $(BUILD)/logs/views.log

# HAND-OFF
# What chip integration takes: the abstract, the three timing views, the GDS and the final netlist.
HANDOFF = $(BUILD)/handoff
handoff: $(VIEWS)/dpd_slow.lib $(FINAL_GDS) $(FINAL_NETLIST)
	mkdir -p $(HANDOFF)
	cp $(VIEWS)/dpd.lef $(VIEWS)/dpd_slow.lib $(VIEWS)/dpd_typical.lib $(VIEWS)/dpd_fast.lib $(HANDOFF)/
	cp $(FINAL_GDS) $(HANDOFF)/dpd.gds
	cp $(FINAL_NETLIST) $(HANDOFF)/dpd.v
	cd $(HANDOFF) && sha256sum dpd.lef dpd_slow.lib dpd_typical.lib dpd_fast.lib dpd.gds dpd.v > SHA256SUMS

check-liberty: $(VIEWS)/dpd_slow.lib
	ODB=$(FINAL_ODB) VIEWS=$(VIEWS) SPEF_DIR=$(SIGNOFF_SPEF) WORK=$(BUILD)/check_liberty $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(BUILD)/logs/check_liberty.log

check-abutment: $(VIEWS)/dpd_slow.lib
	VIEWS=$(VIEWS) WORK=$(BUILD)/abutment sta -no_init -no_splash -exit scripts/abutment.tcl 2>&1 | tee $(BUILD)/logs/abutment.log

check-abutment-drc: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/abutment_drc.py --gds $(FINAL_GDS) --work $(BUILD)/abutment_drc --threads $(THREADS) 2>&1 | tee $(BUILD)/logs/abutment_drc.log

# Every chain shifts a pattern through the final netlist, against lengths traced in the database.
scan-sim: $(FINAL_ODB) $(FINAL_NETLIST)
	python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --netlist $(FINAL_NETLIST) \
	  --work $(BUILD)/scan_sim --jobs $(THREADS) 2>&1 | tee $(BUILD)/logs/scan_sim.log

# A command with the flow's exported settings (libraries, LEFs, corners) and no prerequisites, so that a
# copied build is not remade around it: make flow-env CMD='...'
flow-env:
	$(CMD)

own-checks: check-floorplan check-four-state check-clock-tree check-liberty check-abutment check-abutment-drc scan-sim

# FORMAL PROOFS
# Mutants that change no port, memory pin or register in simulation are proved equal to the RTL here,
# outside CI. Each proof has a second task that must fail, which shows that the mutant does differ inside.
FORMAL = build/formal
FORMAL_PROOFS = reset_sync:functional reset_sync:scan droop_count:equal droop_count:differs flush_clear:equal \
  flush_clear:differs flush_readers:ring flush_readers:regfile flush_readers:access flush_readers:loose_ring \
  flush_readers:loose_access

formal:
	mkdir -p $(FORMAL)
	python3 formal/mutate.py --out $(FORMAL)/src 2>&1 | tee $(FORMAL)/mutate.log
	for proof in $(FORMAL_PROOFS); do \
	  name=$${proof%%:*}; task=$${proof##*:}; \
	  status=0; sby -f -d $(FORMAL)/$${name}_$$task formal/$$name.sby $$task > $(FORMAL)/$${name}_$$task.log 2>&1 \
	    || status=$$?; \
	  grep -E 'summary|DONE' $(FORMAL)/$${name}_$$task.log || true; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$name $$task"; exit 1; fi; \
	done

# TEST
# What CI runs: the model's tests, the bench with coverage and mutants, and the flow through placement.
test:
	mkdir -p $(BUILD)/logs
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/dpd.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) ci-flow
	$(MAKE) check-four-state FINAL_NETLIST=$(BUILD)/1_synth.v

clean:
	rm -rf $(BUILD)
