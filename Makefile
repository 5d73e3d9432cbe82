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

.PHONY: all macros synth floorplan place check-floorplan check-macros test-checks bench early unit model ci FORCE

all: place

macros:
	scripts/derive_macros.sh $(KIT_SRAM) $(MACRO_DIR)

$(FLOW_WORK)/synth.stamp: macros FORCE
	$(STAMP) $@ $(RTL_FILES) design.json flow/config.mk $(SDC_FUNC) $(MACRO_DIR)/macros.txt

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
	$(OPENROAD) flow/scripts/$(3).tcl 2>&1 | grep -v ODB-0227 | tee $(PNR_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_1_scan,$(NETLIST),scan,))
$(eval $(call stage,2_2_floorplan,$(PNR_DIR)/2_1_scan.odb,floorplan,$(PIN_DIR)/south.txt $(PIN_DIR)/west.txt))
$(eval $(call stage,2_3_pdn,$(PNR_DIR)/2_2_floorplan.odb,pdn,))
$(eval $(call stage,3_1_gpl,$(PNR_DIR)/2_3_pdn.odb,global_place,flow/scripts/constraints.tcl $(SDC_FUNC)))
$(eval $(call stage,3_2_resize,$(PNR_DIR)/3_1_gpl.odb,resize,flow/scripts/constraints.tcl $(SDC_FUNC)))
$(eval $(call stage,3_3_dpl,$(PNR_DIR)/3_2_resize.odb,detail_place,))

$(PNR_DIR)/timing.stamp: $(PNR_DIR)/3_3_dpl.odb FORCE
	$(STAMP) $@ $< flow/scripts/timing.tcl flow/scripts/constraints.tcl flow/scripts/load.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(PNR_DIR)/reports/timing.txt: $(PNR_DIR)/timing.stamp
	mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	for mode in func shift; do \
		MODE=$$mode $(OPENROAD) flow/scripts/timing.tcl 2>&1 | grep -v ODB-0227 > $(PNR_DIR)/logs/3_4_timing_$$mode.log; \
		grep "^timing $$mode" $(PNR_DIR)/logs/3_4_timing_$$mode.log; \
	done > $@
	cat $@

floorplan: $(PNR_DIR)/2_3_pdn.odb

place: $(PNR_DIR)/reports/timing.txt

# project checks
check-floorplan: $(PNR_DIR)/3_3_dpl.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-macros: $(PNR_DIR)/3_3_dpl.odb
	tclsh scripts/check_macro_names.tcl $(NETLIST) $(PNR_DIR)/3_3_dpl.def

test-checks: macros $(PNR_DIR)/3_3_dpl.odb
	scripts/test_checks.sh

# sign-off
bench:
	signoff run signoff/palila_rdm.toml --only lock,design,bench

early: $(PNR_DIR)/3_3_dpl.odb
	signoff run signoff/palila_rdm.toml --early $(PNR_DIR)/3_3_dpl.odb

unit:
	@shopt -s nullglob; scripts=(tests/unit/run*.sh); \
	if [ $${#scripts[@]} -eq 0 ]; then echo "unit: no tests/unit/run*.sh"; fi; \
	for script in "$${scripts[@]}"; do echo "== $$script"; bash $$script; done

model:
	@if [ -f model/run.sh ]; then bash model/run.sh; else echo "model: no model/run.sh"; fi

ci: bench place check-floorplan check-macros test-checks early
