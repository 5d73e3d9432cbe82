# ECO 1 on release 1.1: lane map 5 frames from the spare lane, and the output parity is odd.
# The release's sources and stages stay as they are; the patched sources live in a copy under build/eco1.

ECO_WORK := $(CURDIR)/build/eco1
ECO_SRC := $(ECO_WORK)/src
ECO_PNR := $(ECO_WORK)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl tb model -type f | sort)

.PHONY: eco-src eco-synth eco eco-gds eco-bench

# patched copy of the RTL, testbench and reference model
$(ECO_WORK)/src.stamp: FORCE
	$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched.txt: $(ECO_WORK)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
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
$(ECO_PNR)/$(1).stamp: $(2) FORCE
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
