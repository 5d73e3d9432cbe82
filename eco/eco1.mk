# ECO 1 on release 1.1: lane map 5 frames from the spare lane, and the output parity is odd.
# The release's sources and stages stay as they are; the patched sources live in a copy under build/eco1.

ECO_WORK := $(CURDIR)/build/eco1
ECO_SRC := $(ECO_WORK)/src
ECO_PNR := $(ECO_WORK)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl tb model tests/scan -type f | sort)

.PHONY: eco-src eco-synth eco eco-gds eco-bench

# patched copy of the RTL, testbench and reference model
$(ECO_WORK)/src.stamp: FORCE
	$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched.txt: $(ECO_WORK)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/scan $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "== $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done > $@.log
	mv $@.log $@

eco-src: $(ECO_SRC)/patched.txt

# the patched RTL synthesised alone, as the release's was: the reference for equivalence
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_FLOW := $(ECO_WORK)/flow
ECO_FLOW_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
ECO_NETLIST := $(ECO_FLOW_RESULTS)/1_2_yosys.v
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(ECO_FLOW_RESULTS) \
	LOG_DIR=$(ECO_FLOW)/logs/ihp-sg13g2/$(DESIGN_NAME)/base \
	REPORTS_DIR=$(ECO_FLOW)/reports/ihp-sg13g2/$(DESIGN_NAME)/base \
	OBJECTS_DIR=$(ECO_FLOW)/objects/ihp-sg13g2/$(DESIGN_NAME)/base \
	NUM_CORES=$(NUM_CORES) RTL_FILES="$(ECO_RTL_FILES)" MACRO_DIR=$(MACRO_DIR)

$(ECO_FLOW)/synth.stamp: $(ECO_SRC)/patched.txt macros FORCE
	STAMP_SETTINGS='$(SYNTH_SETTINGS)' $(STAMP) $@ $(filter $(ECO_SRC)/rtl/%,$(ECO_RTL_FILES)) flow/config.mk $(SDC_FUNC) $(MACRO_DIR)/macros.txt

$(ECO_NETLIST): $(ECO_FLOW)/synth.stamp
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	touch $@

eco-synth: $(ECO_NETLIST)
	@grep -E "cells$$|Chip area" $(ECO_FLOW)/reports/ihp-sg13g2/$(DESIGN_NAME)/base/synth_stat.txt

# ECO steps on release 1.1's final database, each saving its own
define eco_step
$(ECO_PNR)/$(1).stamp: $(2) $(4) FORCE
	$(STAMP) $$@ $(2) eco/$(3).tcl eco/common.tcl flow/scripts/load.tcl $(4)

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).stamp
	mkdir -p $(ECO_PNR)/logs
	start=$$$$(date +%s); \
	ECO_PNR=$(ECO_PNR) BASE_PNR=$(PNR_DIR) openroad -no_init -exit -threads $$(or $$(THREADS_$(1)),$$(NUM_CORES)) eco/$(3).tcl 2>&1 \
		| grep -v ODB-0227 | tee $(ECO_PNR)/logs/$(1).log; \
	test $$$${PIPESTATUS[0]} -eq 0; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_PNR)/logs/$(1).log
endef

$(eval $(call eco_step,7_1_strip,$(PNR_DIR)/6_final.odb,strip,))
$(eval $(call eco_step,7_2_edit,$(ECO_PNR)/7_1_strip.odb,edit,))
$(eval $(call eco_step,7_3_place,$(ECO_PNR)/7_2_edit.odb,place,))

# the router's result depends on its thread count, so routing steps run on a fixed eight
THREADS_7_4_route := 8
$(eval $(call eco_step,7_4_route,$(ECO_PNR)/7_3_place.odb,route,))

# release 1.1's hold slack per endpoint, which the hold step compares with
$(ECO_PNR)/base_hold.stamp: $(PNR_DIR)/6_final.odb FORCE
	$(STAMP) $@ $< $(PNR_DIR)/6_final_max.spef $(PNR_DIR)/6_final_min.spef eco/base_hold.tcl eco/common.tcl $(CORNER_SCRIPTS)

$(ECO_PNR)/base_hold.txt: $(ECO_PNR)/base_hold.stamp
	mkdir -p $(ECO_PNR)/logs
	ECO_PNR=$(ECO_PNR) BASE_PNR=$(PNR_DIR) $(OPENROAD) eco/base_hold.tcl 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/base_hold.log
	grep "^eco:\|^release" $(ECO_PNR)/logs/base_hold.log

$(ECO_PNR)/7_4_route_max.spef: $(ECO_PNR)/7_4_route.odb eco/extract.tcl
	ECO_PNR=$(ECO_PNR) $(OPENROAD) eco/extract.tcl 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/7_4_extract.log

THREADS_7_5_hold := 8
$(eval $(call eco_step,7_5_hold,$(ECO_PNR)/7_4_route.odb,hold,$(ECO_PNR)/base_hold.txt $(ECO_PNR)/7_4_route_max.spef $(CORNER_SCRIPTS)))

THREADS_7_final := 8
$(eval $(call eco_step,7_final,$(ECO_PNR)/7_5_hold.odb,final,flow/density_fill.json))

$(ECO_PNR)/7_final.gds: $(ECO_PNR)/7_final.odb scripts/stream_gds.py scripts/fill_activ.py
	cd $(ECO_PNR) && klayout -zz -r $(CURDIR)/scripts/stream_gds.py \
		-rd in_def=7_final.def -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd tech=$(KLAYOUT_TECH) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" 2>&1 | tee $(ECO_PNR)/logs/7_gds.log
	klayout -zz -r scripts/fill_activ.py -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd report=$(ECO_PNR)/reports/7_activ_fill.txt 2>&1 | tee -a $(ECO_PNR)/logs/7_gds.log
	test -s $(ECO_PNR)/reports/7_activ_fill.txt

eco: $(ECO_PNR)/7_final.gds $(ECO_NETLIST)
	cat $(ECO_PNR)/reports/7_*.txt | grep "^7_"

# the project's own checks on the ECO's layout, as on release 1.1's
ECO_CHECKS := eco-check-floorplan eco-check-macros eco-check-chains eco-check-fill eco-check-fill-cases eco-fill-timing \
	eco-scan-shift eco-four-state
.PHONY: $(ECO_CHECKS) eco-views eco-check-views eco-check-views-cases eco-density eco-signoff

eco-check-floorplan: $(ECO_PNR)/7_final.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

eco-check-macros: $(ECO_PNR)/7_final.gds $(ECO_NETLIST)
	tclsh scripts/check_macro_names.tcl $(ECO_NETLIST) $(ECO_PNR)/7_final.def $(ECO_PNR)/7_final.gds

eco-check-chains: $(ECO_PNR)/7_final.odb
	STITCHED_DB=$< $(OPENROAD) scripts/check_chains.tcl

eco-check-fill: $(ECO_PNR)/7_final.odb
	FILL_DB=$< $(OPENROAD) scripts/check_fill.tcl

eco-check-fill-cases: $(ECO_PNR)/7_final.odb
	tests/cases/fill/run.sh $< build/eco1/tests/fill

eco-fill-timing: $(ECO_PNR)/7_final.odb
	scripts/fill_timing.sh $< $(ECO_PNR)/7_final_max.spef $(ECO_PNR)/7_final_min.spef build/eco1/reports/fill_timing
	cp build/eco1/reports/fill_timing/fill_timing.txt build/eco1/reports/fill_timing.txt

eco-scan-shift: $(ECO_PNR)/7_final.odb $(ECO_SRC)/patched.txt
	SCAN_SHIFT_BENCH=$(ECO_SRC)/tests/scan/scan_shift_tb.sv \
		scripts/scan_shift_sim.sh $< $(PNR_DIR)/3_4_stitch_chains.txt build/eco1/checks/scan_shift

eco-four-state: $(ECO_NETLIST)
	scripts/four_state_sim.sh --rtl $(ECO_SRC)/rtl --work build/eco1/checks/four_state/rtl
	scripts/four_state_sim.sh --netlist $(ECO_NETLIST) --work build/eco1/checks/four_state/synth

# hand-off views of the ECO; its abstract must equal release 1.1's
ECO_VIEW_DIR := $(ECO_WORK)/views

eco-views: $(ECO_PNR)/7_final.gds
	$(call write_views,$(ECO_PNR),7_final,$(ECO_VIEW_DIR),$(ECO_WORK)/views_work)

eco-check-views:
	test -s $(VIEW_DIR)/palila_rdm.lef || { echo "eco-check-views: no release 1.1 abstract, run make views first"; exit 1; }
	cmp $(VIEW_DIR)/palila_rdm.lef $(ECO_VIEW_DIR)/palila_rdm.lef
	scripts/check_views.sh --views $(ECO_VIEW_DIR) --out $(ECO_WORK)/views_check --def $(ECO_PNR)/7_final.def

eco-check-views-cases:
	FINAL_DEF=$(ECO_PNR)/7_final.def tests/cases/views/run.sh $(ECO_VIEW_DIR) build/eco1/tests/views

eco-density: $(ECO_PNR)/7_final.gds
	mkdir -p $(ECO_WORK)/reports
	klayout -zz -r scripts/density_report.py -rd gds=$< -rd top=$(DESIGN_NAME) -rd report=$(ECO_WORK)/reports/density.txt \
		-rd threads=$(NUM_CORES) > $(ECO_WORK)/reports/density.log 2>&1 || { tail -5 $(ECO_WORK)/reports/density.log; exit 1; }
	cat $(ECO_WORK)/reports/density.txt

# sign-off of the ECO and its own checks, each of which runs, and any failure fails the target
eco-signoff: eco
	status=0; \
	signoff run signoff/palila_rdm_eco1.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_CHECKS); do \
		make --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
