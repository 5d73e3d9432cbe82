SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

export NUM_CORES ?= 8
export TMPDIR := /tmp
export DESIGN_NAME := palila_rdm
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export MACRO_DIR := $(CURDIR)/build/flow/macros
export PNR_DIR := $(CURDIR)/build/pnr
export FLOW_SCRIPTS := $(CURDIR)/flow/scripts
export PIN_DIR := $(CURDIR)/flow/pins
export SDC_FUNC := $(CURDIR)/constraints/palila_rdm_func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/palila_rdm_shift.sdc
export REMOVE_ABC_BUFFERS := 1

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
STAMP := scripts/stamp.sh

# synthesis in ORFS
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_NAME)/base
export NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN_NAME)/base \
	REPORTS_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_NAME)/base \
	OBJECTS_DIR=$(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN_NAME)/base \
	NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" MACRO_DIR=$(MACRO_DIR)

.PHONY: src floorplan-trial ir-estimate cts-power grt-power all macros synth floorplan place cts grt route final gds picture check-floorplan check-macros check-chains test-checks bench mutants early unit model ci \
	check-floorplan-final check-floorplan-cases check-macros-final check-chains-final check-fill-final check-fill-cases fill-timing density check-density-cases scan-shift four-state four-state-synth views check-views check-lef check-lef-cases check-clock-latency check-sram-clock check-views-cases check-sim-cases reports signoff \
	deserializer-proof deserializer-proof-cases power-breakdown check-power-cases check-base-layers check-base-layers-cases check-spare-leaves check-spare-leaves-cases floorplan-reference compare-models compare-models-cases check-antenna check-antenna-cases FORCE

all: place

macros:
	scripts/derive_macros.sh $(KIT_SRAM) $(MACRO_DIR)

# synthesis reads only the top, the file list and the include folders of design.json, so bench edits leave the layout alone
SYNTH_SETTINGS = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(json.dumps([d["top"], d["files"], d.get("inc", [])]))')

$(FLOW_WORK)/synth.stamp: macros FORCE
	STAMP_SETTINGS='$(SYNTH_SETTINGS)' $(STAMP) $@ $(RTL_FILES) flow/config.mk $(SDC_FUNC) $(MACRO_DIR)/macros.txt

$(NETLIST): $(FLOW_WORK)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

synth: $(NETLIST)
	@cat $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_NAME)/base/synth_stat.txt | grep -E "cells$$|Chip area"

# own stages, each from the database of the one before
define stage
$(PNR_DIR)/$(1).stamp: $(2) FORCE
	$(STAMP) $$@ $(2) flow/scripts/$(3).tcl flow/scripts/load.tcl $(4)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	mkdir -p $(PNR_DIR)/logs
	start=$$$$(date +%s); \
	openroad -no_init -exit -threads $$(or $$(THREADS_$(1)),$$(NUM_CORES)) flow/scripts/$(3).tcl 2>&1 | grep -v ODB-0227 | tee $(PNR_DIR)/logs/$(1).log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_1_scan,$(NETLIST),scan,))
$(eval $(call stage,2_2_floorplan,$(PNR_DIR)/2_1_scan.odb,floorplan,$(PIN_DIR)/south.txt $(PIN_DIR)/west.txt flow/outline.tcl))
$(eval $(call stage,2_3_pdn,$(PNR_DIR)/2_2_floorplan.odb,pdn,))
$(eval $(call stage,3_1_gpl,$(PNR_DIR)/2_3_pdn.odb,global_place,flow/scripts/spares.tcl flow/scripts/constraints.tcl $(SDC_FUNC)))
$(eval $(call stage,3_2_resize,$(PNR_DIR)/3_1_gpl.odb,resize,flow/scripts/constraints.tcl $(SDC_FUNC)))
$(eval $(call stage,3_3_dpl,$(PNR_DIR)/3_2_resize.odb,detail_place,flow/scripts/macro_diodes.tcl))

$(PNR_DIR)/timing.stamp: $(PNR_DIR)/3_3_dpl.odb FORCE
	$(STAMP) $@ $< flow/scripts/timing.tcl flow/scripts/constraints.tcl flow/scripts/load.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(PNR_DIR)/reports/timing.txt: $(PNR_DIR)/timing.stamp
	mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	for mode in func shift; do \
		MODE=$$mode $(OPENROAD) flow/scripts/timing.tcl 2>&1 | grep -v ODB-0227 > $(PNR_DIR)/logs/3_timing_$$mode.log; \
		grep "^timing $$mode" $(PNR_DIR)/logs/3_timing_$$mode.log; \
	done > $@
	cat $@

# scan chains: the stitch script takes over the stage as soon as it is in the tree
STITCH_SCRIPT := $(wildcard flow/scripts/scan_stitch.tcl)
ifneq ($(STITCH_SCRIPT),)
$(eval $(call stage,3_4_stitch,$(PNR_DIR)/3_3_dpl.odb,scan_stitch,))
else
$(PNR_DIR)/3_4_stitch.stamp: $(PNR_DIR)/3_3_dpl.odb FORCE
	$(STAMP) $@ $<

$(PNR_DIR)/3_4_stitch.odb: $(PNR_DIR)/3_4_stitch.stamp
	mkdir -p $(PNR_DIR)/logs
	echo "3_4_stitch: no flow/scripts/scan_stitch.tcl, chains left open and 3_3_dpl.odb copied unchanged" | tee $(PNR_DIR)/logs/3_4_stitch.log
	cp $(PNR_DIR)/3_3_dpl.odb $@
endif

# clock trees, routing and fill on both corners
CORNER_SCRIPTS := flow/scripts/load_corners.tcl flow/scripts/constraints.tcl $(SDC_FUNC)

$(eval $(call stage,4_1_cts,$(PNR_DIR)/3_4_stitch.odb,cts,$(CORNER_SCRIPTS) flow/scripts/clock_balance.tcl))
$(eval $(call stage,5_1_grt,$(PNR_DIR)/4_1_cts.odb,global_route,$(CORNER_SCRIPTS) flow/scripts/macro_diodes.tcl))

# the router's result depends on its thread count, so routing stages run on a fixed eight
THREADS_5_2_route := 8
THREADS_6_2_eco := 8
$(eval $(call stage,5_2_route,$(PNR_DIR)/5_1_grt.odb,detail_route,))
$(eval $(call stage,6_1_fill,$(PNR_DIR)/5_2_route.odb,fill,))
$(eval $(call stage,6_2_eco,$(PNR_DIR)/6_1_fill.odb,eco,$(CORNER_SCRIPTS) $(PNR_DIR)/6_1_fill_max.spef $(PNR_DIR)/6_1_fill_min.spef flow/scripts/macro_diodes.tcl))
$(eval $(call stage,6_final,$(PNR_DIR)/6_2_eco.odb,final,flow/density_fill.json flow/scripts/macro_diodes.tcl))

# timing of the final layout in each mode, on its own extraction
$(PNR_DIR)/reports/final_timing.txt: $(PNR_DIR)/6_final.odb flow/scripts/final_timing.tcl $(CORNER_SCRIPTS) $(SDC_SHIFT)
	mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	for mode in func shift; do \
		MODE=$$mode $(OPENROAD) flow/scripts/final_timing.tcl 2>&1 | grep -v ODB-0227 > $(PNR_DIR)/logs/6_timing_$$mode.log; \
		grep "^final $$mode" $(PNR_DIR)/logs/6_timing_$$mode.log; \
	done > $@
	cat $@

# GDS from the DEF that the final stage writes beside its database, streamed from the DEF's own folder,
# where the technology's LEF paths start
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
STREAM_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# the DEF's metal fill is streamed into the top cell, and Activ fill follows in the GDS alone, where no cell lies
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb scripts/stream_gds.py scripts/fill_activ.py
	rm -f $@ $(PNR_DIR)/reports/6_activ_fill.txt
	cd $(PNR_DIR) && klayout -zz -r $(CURDIR)/scripts/stream_gds.py \
		-rd in_def=6_final.def -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd tech=$(KLAYOUT_TECH) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" 2>&1 | tee $(PNR_DIR)/logs/6_gds.log
	klayout -zz -r scripts/fill_activ.py -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd report=$(PNR_DIR)/reports/6_activ_fill.txt 2>&1 | tee -a $(PNR_DIR)/logs/6_gds.log
	test -s $@ && test -s $(PNR_DIR)/reports/6_activ_fill.txt

# layout picture for the documents, from the final GDS
runs/layout.png: $(PNR_DIR)/6_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd width=1000

# the south-west corner of the lower west bank: its Metal4 pins, and the Metal4 and Activ fill round it
runs/fill_detail.png: $(PNR_DIR)/6_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd width=1000 \
		-rd window="0 576 150 676" -rd shown="Metal4.drawing Metal4.filler Activ.filler"

# spare group 51, folded over two rows in the strip west of the upper banks (gates below, flops above), on the
# base layers, Metal1 and Metal2
runs/spare_group.png: $(PNR_DIR)/6_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd width=1200 \
		-rd window="17 1041 70 1053" -rd shown="Activ.drawing GatPoly.drawing Metal1.drawing Metal2.drawing"

floorplan: $(PNR_DIR)/2_3_pdn.odb

cts: $(PNR_DIR)/4_1_cts.odb

grt: $(PNR_DIR)/5_1_grt.odb

route: $(PNR_DIR)/5_2_route.odb

final: $(PNR_DIR)/reports/final_timing.txt

gds: $(PNR_DIR)/6_final.gds

picture: runs/layout.png runs/fill_detail.png runs/spare_group.png

place: $(PNR_DIR)/reports/timing.txt

# project checks; the floorplan and the spare groups are held to flow/reference/floorplan_r31.txt
check-floorplan: $(PNR_DIR)/3_3_dpl.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check passes the placed database and refuses a moved bank, moved TopMetal1 and Metal5 straps, a
# shortened and a lengthened Metal5 strap, a missing spare group, one moved by a site and one by a row, an extra
# spare cell, a spare output, tie and diode on a net, and a missing reference, one with an unread line and ones
# without a record; with an edit's list of used spares it passes the listed ones and refuses an unlisted output
# and a missing, unread or unknown list
check-floorplan-cases: $(PNR_DIR)/3_3_dpl.odb
	tests/cases/floorplan/run.sh $< build/tests/floorplan

# release 3.1's floorplan reference: release 3.0's typed lines, then the bank straps of GRID_DB and the spare
# cells of the placed database, written again only on purpose
GRID_DB ?= $(PNR_DIR)/2_3_pdn.odb
GRID_COMMIT ?= $(shell git rev-parse --short HEAD)
SPARES_BUILD ?= the build of commit $(shell git rev-parse --short HEAD)

floorplan-reference: $(PNR_DIR)/3_3_dpl.odb
	GRID_DB=$(GRID_DB) GRID_COMMIT=$(GRID_COMMIT) SPARES_DB=$< SPARES_BUILD="$(SPARES_BUILD)" \
		$(OPENROAD) scripts/floorplan_reference_r31.tcl

check-macros: $(PNR_DIR)/3_3_dpl.odb
	tclsh scripts/check_macro_names.tcl $(NETLIST) $(PNR_DIR)/3_3_dpl.def

check-chains: $(PNR_DIR)/3_4_stitch.odb
	$(OPENROAD) scripts/check_chains.tcl

test-checks: macros $(PNR_DIR)/3_3_dpl.odb $(PNR_DIR)/3_4_stitch.odb
	scripts/test_checks.sh

# the deserializer's pair slots against release 1.2's shift register, by k-induction, and the proof refusing its bad inputs
deserializer-proof:
	tests/formal/deserializer/run.sh --work build/formal/deserializer

deserializer-proof-cases:
	tests/cases/deserializer_proof/run.sh build/tests/deserializer_proof

# the testbench and reference model are release 3.1's, which stay as they are, with the patches that bring them
# to the design's function; design.json and sign-off read the patched copies
SRC_DIR := build/src
BENCH_SOURCES := $(SRC_DIR)/tb/palila_rdm_tb.sv $(SRC_DIR)/model/palila_rdm_model.sv

$(SRC_DIR)/%.sv: %.sv %.patch
	mkdir -p $(@D)
	cp $< $@.tmp
	patch --fuzz=0 --no-backup-if-mismatch --quiet $@.tmp $*.patch
	mv $@.tmp $@

src: $(BENCH_SOURCES)

# sign-off
bench: src
	signoff run signoff/palila_rdm.toml --only lock,design,bench

mutants: src
	signoff run signoff/palila_rdm.toml --only coverage,mutants -j $(NUM_CORES) --out build/signoff/mutants

early: src $(PNR_DIR)/3_3_dpl.odb
	signoff run signoff/palila_rdm.toml --early $(PNR_DIR)/3_3_dpl.odb

# every unit bench runs, and a failure or a missing bench fails the target
unit:
	@shopt -s nullglob; scripts=(tests/unit/run*.sh); \
	if [ $${#scripts[@]} -eq 0 ]; then echo "unit: no tests/unit/run*.sh"; exit 1; fi; \
	failed=0; \
	for script in "$${scripts[@]}"; do \
		echo "== $$script"; \
		start=$$(date +%s); \
		bash $$script || { echo "unit: $$script failed"; failed=$$((failed + 1)); }; \
		echo "== $$script: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit: $$failed of $${#scripts[@]} failed"; exit 1; fi; \
	echo "unit: $${#scripts[@]} passed"

model:
	@if [ -f model/run.sh ]; then bash model/run.sh; else echo "model: no model/run.sh"; fi

ci: bench mutants unit deserializer-proof deserializer-proof-cases place check-floorplan check-macros check-chains test-checks four-state-synth check-lef-cases check-antenna-cases early model

VIEW_DIR := $(CURDIR)/build/views
VIEW_WORK := $(CURDIR)/build/views_work

# per corner, the input edges of the block's own drivers, then each mode's timing models; the abstract,
# netlist and pin-order files come with the slow functional session. Arguments: layout folder, its final
# stage, the views' folder and a work folder.
define write_views
	mkdir -p $(3) $(4)
	for corner in slow typ fast; do \
		for step in edges func shift; do \
			log=$(4)/views_$${corner}_$$step.log; \
			PNR_DIR=$(1) FINAL_STAGE=$(2) VIEW_DIR=$(3) VIEW_WORK=$(4) VIEW_CORNER=$$corner VIEW_STEP=$$step \
				$(OPENROAD) flow/scripts/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	cp $(1)/$(2).gds $(3)/palila_rdm.gds
	cp $(1)/$(2)_max.spef $(3)/palila_rdm_slow.spef
	cp $(1)/$(2).spef $(3)/palila_rdm_typ.spef
	cp $(1)/$(2)_min.spef $(3)/palila_rdm_fast.spef
	cp $(SDC_FUNC) $(SDC_SHIFT) $(3)/
	cp $(PNR_DIR)/3_4_stitch_chains.txt $(3)/palila_rdm_scan_chains.txt
	ls -l $(3)
endef

views: $(PNR_DIR)/6_final.gds
	$(call write_views,$(PNR_DIR),6_final,$(VIEW_DIR),$(VIEW_WORK))

# where the abstract is missing or older than the GDS, every view is written again, since the abstract comes
# from the slow functional session
$(VIEW_DIR)/palila_rdm.lef: $(PNR_DIR)/6_final.gds
	$(call write_views,$(PNR_DIR),6_final,$(VIEW_DIR),$(VIEW_WORK))

# the abstract against release 3.0's, byte for byte below the reference's first line, with its pins and its
# size against the slot in flow/outline.tcl
check-lef: $(VIEW_DIR)/palila_rdm.lef
	scripts/check_lef.sh $< flow/reference/palila_rdm_r30.lef flow/outline.tcl

# the LEF check passing release 3.0's abstract, and refusing one number changed, two swapped pins, a pin on the
# wrong edge, a wrong size, a missing pin, a supply on the wrong layer and unread inputs
check-lef-cases:
	tests/cases/lef/run.sh build/tests/lef

# clock insertion delay and skew at every corner in both modes, and the worst paths of each group,
# on the final database and the extraction of its corner
REPORT_DIR := $(CURDIR)/build/reports
CORNER_SPEF := case $$corner in slow) spef=$(PNR_DIR)/6_final_max.spef ;; typ) spef=$(PNR_DIR)/6_final.spef ;; \
	fast) spef=$(PNR_DIR)/6_final_min.spef ;; esac

reports: $(PNR_DIR)/6_final.odb scripts/clock_report.tcl scripts/worst_paths.tcl
	mkdir -p $(REPORT_DIR)
	for corner in slow typ fast; do \
		$(CORNER_SPEF); \
		for mode in func shift; do \
			CORNER=$$corner MODE=$$mode DATABASE=$(PNR_DIR)/6_final.odb SPEF=$$spef \
				REPORT=$(REPORT_DIR)/clock_$${corner}_$$mode.csv $(OPENROAD) scripts/clock_report.tcl \
				> $(REPORT_DIR)/clock_$${corner}_$$mode.log 2>&1 || { tail -5 $(REPORT_DIR)/clock_$${corner}_$$mode.log; exit 1; }; \
		done; \
	done
	for check in slow:max fast:min; do \
		corner=$${check%:*}; delay=$${check#*:}; \
		$(CORNER_SPEF); \
		CORNER=$$corner MODE=func DELAY=$$delay DATABASE=$(PNR_DIR)/6_final.odb SPEF=$$spef \
			REPORT=$(REPORT_DIR)/paths_$${corner}_$$delay.txt $(OPENROAD) scripts/worst_paths.tcl \
			> $(REPORT_DIR)/paths_$${corner}_$$delay.log 2>&1 || { tail -5 $(REPORT_DIR)/paths_$${corner}_$$delay.log; exit 1; }; \
	done
	grep -h "^clk" $(REPORT_DIR)/clock_*.csv | cut -d, -f1-7

# each functional clock report is made alone where the final database is newer
$(REPORT_DIR)/clock_%_func.csv: $(PNR_DIR)/6_final.odb scripts/clock_report.tcl $(SDC_FUNC)
	mkdir -p $(REPORT_DIR)
	corner=$*; $(CORNER_SPEF); \
	CORNER=$$corner MODE=func DATABASE=$< SPEF=$$spef REPORT=$@ $(OPENROAD) scripts/clock_report.tcl \
		> $(REPORT_DIR)/clock_$*_func.log 2>&1 || { tail -5 $(REPORT_DIR)/clock_$*_func.log; exit 1; }

# clk's mean latency to its registers and SRAMs against release 3.0's at slow and fast, within 0.1 ns, because
# the chip's clock tree is balanced against release 3.0 and a later release must drop in at its place
check-clock-latency: $(REPORT_DIR)/clock_slow_func.csv $(REPORT_DIR)/clock_fast_func.csv
	python3 scripts/check_clock_latency.py $(REPORT_DIR)

# the bank data registers' clock against their SRAMs' at slow, held to flow/reference/sram_clock_target.csv
# because the SRAM read path is the tightest of the block
check-sram-clock: $(REPORT_DIR)/clock_slow_func.csv
	python3 scripts/check_sram_clock.py $(REPORT_DIR)

# clock and total power of the tree and global-route databases on a recorded workload activity, by sign-off's
# groups, to judge a tree before it is routed; ACTIVITY is a sign-off run's per-pin activity of the same netlist
ACTIVITY ?= $(CURDIR)/build/signoff/palila_rdm/activity/activity.tcl

cts-power: $(PNR_DIR)/4_1_cts.odb
	mkdir -p $(REPORT_DIR)
	DATABASE=$< PARASITICS=placement ACTIVITY=$(ACTIVITY) REPORT=$(REPORT_DIR)/power_4_1_cts.txt \
		$(OPENROAD) scripts/clock_power_estimate.tcl > $(REPORT_DIR)/power_4_1_cts.log 2>&1 || { tail -5 $(REPORT_DIR)/power_4_1_cts.log; exit 1; }
	cat $(REPORT_DIR)/power_4_1_cts.txt

grt-power: $(PNR_DIR)/5_1_grt.odb
	mkdir -p $(REPORT_DIR)
	DATABASE=$< PARASITICS=global_routing ACTIVITY=$(ACTIVITY) REPORT=$(REPORT_DIR)/power_5_1_grt.txt \
		$(OPENROAD) scripts/clock_power_estimate.tcl > $(REPORT_DIR)/power_5_1_grt.log 2>&1 || { tail -5 $(REPORT_DIR)/power_5_1_grt.log; exit 1; }
	cat $(REPORT_DIR)/power_5_1_grt.txt

# figures to judge a floorplan by at placement and at global route: band densities, pin-to-bank distances,
# overflow by layer and region, and the congestion picture; then the static drop of the grid on the tree database
floorplan-trial: $(PNR_DIR)/3_3_dpl.odb $(PNR_DIR)/5_1_grt.odb
	mkdir -p $(REPORT_DIR)
	DATABASE=$(PNR_DIR)/3_3_dpl.odb REPORT=$(REPORT_DIR)/floorplan_trial_dpl.txt \
		openroad -no_init -python -exit scripts/floorplan_trial.py > $(REPORT_DIR)/floorplan_trial_dpl.log 2>&1 \
		|| { tail -5 $(REPORT_DIR)/floorplan_trial_dpl.log; exit 1; }
	DATABASE=$(PNR_DIR)/5_1_grt.odb REPORT=$(REPORT_DIR)/floorplan_trial_grt.txt PICTURE=$(REPORT_DIR)/congestion.png \
		openroad -no_init -python -exit scripts/floorplan_trial.py > $(REPORT_DIR)/floorplan_trial_grt.log 2>&1 \
		|| { tail -5 $(REPORT_DIR)/floorplan_trial_grt.log; exit 1; }
	cat $(REPORT_DIR)/floorplan_trial_dpl.txt $(REPORT_DIR)/floorplan_trial_grt.txt

ir-estimate: $(PNR_DIR)/4_1_cts.odb
	mkdir -p $(REPORT_DIR)
	DATABASE=$< REPORT=$(REPORT_DIR)/ir_estimate.txt $(OPENROAD) scripts/ir_estimate.tcl > $(REPORT_DIR)/ir_estimate.log 2>&1 \
		|| { tail -5 $(REPORT_DIR)/ir_estimate.log; exit 1; }
	cat $(REPORT_DIR)/ir_estimate.txt

# sign-off's power of a layout by clock tree, unit and clock gate, with the ungated flops that load in few cycles.
# The database and sign-off folder are read as they stand, so that no layout is built for it.
POWER_DATABASE ?= $(PNR_DIR)/6_final.odb
POWER_SIGNOFF ?= $(CURDIR)/build/signoff/palila_rdm
POWER_WORK ?= $(REPORT_DIR)/power_breakdown
POWER_REPORT ?= $(REPORT_DIR)/power_breakdown.txt

power-breakdown:
	mkdir -p $(POWER_WORK)
	DATABASE=$(POWER_DATABASE) SIGNOFF_DIR=$(POWER_SIGNOFF) WORK=$(POWER_WORK) \
		$(OPENROAD) scripts/power_breakdown.tcl > $(POWER_WORK)/power_breakdown.log 2>&1 \
		|| { tail -5 $(POWER_WORK)/power_breakdown.log; exit 1; }
	scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --work $(POWER_WORK) --report $(POWER_REPORT)

# the breakdown refuses a truncated power table, an unmatched instance and missing inputs
check-power-cases:
	tests/cases/power_breakdown/run.sh $(POWER_SIGNOFF) $(POWER_WORK) build/tests/power_breakdown

# each view in build/views against the final layout and flat timing, without writing them again
check-views:
	scripts/check_views.sh --views $(VIEW_DIR) --out $(CURDIR)/build/views_check --def $(PNR_DIR)/6_final.def

# the scan shift and four-state simulations refuse their bad inputs
check-sim-cases: $(PNR_DIR)/3_4_stitch.odb $(NETLIST) $(PNR_DIR)/6_final.odb
	tests/cases/sim_cases.sh build/tests/sim_cases

# the view checks refuse an edited copy of each view
check-views-cases:
	tests/cases/views/run.sh $(VIEW_DIR) build/tests/views

# every arc of the twelve timing models against those of another release, with the largest difference of each
# model and of each pin group; arcs in one model only fail, and so does any difference over MODELS_LIMIT (ns)
MODELS_REFERENCE ?=
MODELS_NEW ?= $(VIEW_DIR)
MODELS_LIMIT ?=
REPORT ?= $(REPORT_DIR)/compare_models.txt

compare-models:
	test -n "$(MODELS_REFERENCE)" || { echo "compare-models: no MODELS_REFERENCE, the reference release's views folder"; exit 1; }
	rm -f $(REPORT)
	status=0; \
	python3 scripts/compare_models.py --reference $(MODELS_REFERENCE) --new $(MODELS_NEW) --report $(REPORT) \
		$(if $(MODELS_LIMIT),--limit $(MODELS_LIMIT)) || status=$$?; \
	if [ ! -s $(REPORT) ]; then echo "compare-models: no report"; exit 1; fi; \
	cat $(REPORT); \
	exit $$status

# the model comparison refuses a missing arc, a truncated model, an unread table, a table on another index, a missing
# model and a difference over its limit, and passes a good pair
compare-models-cases:
	tests/cases/compare_models/run.sh build/tests/compare_models

# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=

# the whole sign-off run on the final layout, then the project's own checks; each check runs, and any failure fails
# the target. The checks are called as plain make, since make -n runs every line that names $(MAKE).
SIGNOFF_CHECKS := check-floorplan-final check-macros-final check-chains-final check-fill-final check-fill-cases fill-timing \
	test-checks scan-shift four-state check-lef check-clock-latency check-sram-clock check-spare-leaves check-antenna-cases check-antenna

scan-shift: $(PNR_DIR)/6_final.odb
	scripts/scan_shift_sim.sh $(PNR_DIR)/6_final.odb $(PNR_DIR)/3_4_stitch_chains.txt build/checks/scan_shift

# the four-state simulation of the RTL and the synthesized netlist, which CI runs, then of the final netlist,
# with every cell of the layout, spare cells included
four-state-synth: $(NETLIST)
	scripts/four_state_sim.sh --work build/checks/four_state/rtl
	scripts/four_state_sim.sh --netlist $(NETLIST) --work build/checks/four_state/synth

FINAL_NETLIST := $(PNR_DIR)/6_final.v

$(FINAL_NETLIST): $(PNR_DIR)/6_final.odb scripts/final_netlist.tcl
	mkdir -p $(PNR_DIR)/logs
	DATABASE=$< VERILOG=$@ $(OPENROAD) scripts/final_netlist.tcl > $(PNR_DIR)/logs/6_final_netlist.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/logs/6_final_netlist.log; exit 1; }
	test -s $@

four-state: four-state-synth $(FINAL_NETLIST)
	scripts/four_state_sim.sh --netlist $(FINAL_NETLIST) --work build/checks/four_state/final

check-floorplan-final: $(PNR_DIR)/6_final.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-chains-final: $(PNR_DIR)/6_final.odb
	STITCHED_DB=$< $(OPENROAD) scripts/check_chains.tcl

# each spare flop's clock pin on its group's tie, and the leaf that it left still in place with a free place
check-spare-leaves: $(PNR_DIR)/6_final.odb
	SPARE_DB=$< $(OPENROAD) scripts/check_spare_leaves.tcl

# the leaf check refusing a flop without its property, a full leaf, a flop back on its leaf, a group with one
# flop and a missing or truncated database, and passing the final database; with an edit's list, a register on
# its leaf passes, and one off its leaf, behind a clock gate, on a leaf over 8 sinks or of another clock fails
check-spare-leaves-cases: $(PNR_DIR)/6_final.odb
	tests/cases/spare_leaves/run.sh $< build/tests/spare_leaves

# the metal fill's layers and keep-outs, and the check refusing a database with fill in the wrong places
check-fill-final: $(PNR_DIR)/6_final.odb
	FILL_DB=$< $(OPENROAD) scripts/check_fill.tcl

check-fill-cases: $(PNR_DIR)/6_final.odb
	tests/cases/fill/run.sh $< build/tests/fill

# metal-only changes on copies of the final database, streamed and filled as the GDS recipe does, whose base
# layers and Activ and GatPoly fill must equal the final GDS's while their metal differs. The fill change redraws
# the metal fill from a shifted start; the wire change adds a Via1 stub at BASE_WIRE_AT (um) to the signal wire
# of the nearest pin, an empty spot of the south margin, and redraws the fill with the flow's rules.
BASE_CHANGES ?= fill wire
BASE_WIRE_AT ?= 335.5 8.8
BASE_WORK := $(CURDIR)/build/checks/base_layers

check-base-layers: $(PNR_DIR)/6_final.gds
	for change in $(BASE_CHANGES); do \
		FLOW_SCRIPTS=$(FLOW_SCRIPTS) KLAYOUT_TECH=$(KLAYOUT_TECH) LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
			STREAM_LEFS="$(STREAM_LEFS)" STREAM_CELLS="$(STREAM_CELLS)" BASE_WIRE_AT="$(BASE_WIRE_AT)" \
			scripts/check_base_layers.sh $$change $(PNR_DIR)/6_final.odb $< $(BASE_WORK)/$$change; \
	done

# the comparison refuses a moved Activ fill shape, a moved cell, an unchanged metal fill and a missing GDS, on
# the GDS that make check-base-layers wrote
check-base-layers-cases: $(PNR_DIR)/6_final.gds
	tests/cases/base_layers/run.sh $< $(BASE_WORK)/fill/6_final.gds build/tests/base_layers

# the worst path of each group at slow (setup) and fast (hold), on the final extraction and on one that sees
# the fill tied to ground, since sign-off's extraction leaves fill out
fill-timing: $(PNR_DIR)/6_final.odb
	scripts/fill_timing.sh $< $(PNR_DIR)/6_final_max.spef $(PNR_DIR)/6_final_min.spef build/reports/fill_timing
	cp build/reports/fill_timing/fill_timing.txt build/reports/fill_timing.txt

# each layer's global density and its lowest and highest window, without and with fill, beside the kit's limits.
# It fails where a layer with fill is less than one point above the kit's global minimum (GatPoly: at it), or a
# window is outside the kit's limits; TopMetal2 is the chip's and only reported. DENSITY_GDS measures another GDS.
DENSITY_GDS ?= $(PNR_DIR)/6_final.gds

density: $(DENSITY_GDS)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/density.txt
	status=0; \
	klayout -zz -r scripts/density_report.py -rd gds=$< -rd top=$(DESIGN_NAME) -rd report=$(REPORT_DIR)/density.txt \
		-rd threads=$(NUM_CORES) > $(REPORT_DIR)/density.log 2>&1 || status=$$?; \
	if [ ! -s $(REPORT_DIR)/density.txt ]; then tail -5 $(REPORT_DIR)/density.log; echo "density: no report"; exit 1; fi; \
	cat $(REPORT_DIR)/density.txt; \
	exit $$status

# the density report refuses a layer between the kit's minimum and one point above, a window under the kit's
# minimum and a missing layer, and passes a layout within every limit
check-density-cases:
	tests/cases/density/run.sh build/tests/density

# the kit's antenna rule on the final GDS with the SRAMs' own metal and gates, a diffusion protecting a gate only
# from the layer that joins it (scripts/check_antenna_strict.sh). ANTENNA_GDS checks another GDS; ANTENNA_THREADS
# sets the deck's threads (eight, as make signoff runs its checks one after another).
ANTENNA_GDS ?= $(PNR_DIR)/6_final.gds
ANTENNA_THREADS ?= 8

check-antenna: $(ANTENNA_GDS)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/antenna.txt
	scripts/check_antenna_strict.sh $< $(DESIGN_NAME) build/checks/antenna $(ANTENNA_THREADS)
	cp build/checks/antenna/antenna.txt $(REPORT_DIR)/antenna.txt

# the strict check on an inverter with a long wire, alone, with a diode joined low and high, at a ratio that
# stands and with a work folder given relative; and its refusal of a missing layout, a wrong top cell and five
# broken reports
check-antenna-cases:
	tests/cases/antenna/run.sh build/tests/antenna

check-macros-final: $(PNR_DIR)/6_final.gds
	tclsh scripts/check_macro_names.tcl $(NETLIST) $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds

signoff: src $(PNR_DIR)/6_final.gds $(PNR_DIR)/reports/final_timing.txt
	status=0; \
	signoff run signoff/palila_rdm.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		make --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

