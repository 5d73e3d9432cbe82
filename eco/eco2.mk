# ECO 2 on release 3.1: ten credits, and out_credit captured in a register before the count, in metal and vias only.
# Release 3.1's sources and stages stay as they are; the patched sources live in a copy under build/eco2.

ECO_WORK := $(CURDIR)/build/eco2
ECO_SRC := $(ECO_WORK)/src
ECO_PNR := $(ECO_WORK)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl tb model tests/scan tests/reset tests/unit -type f | sort)

.PHONY: eco-src eco-synth eco-bench eco-mutants eco-model eco-unit

# patched copy of the RTL, testbench, reference model, credit-link model and benches
$(ECO_WORK)/src.stamp: FORCE
	$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/patched.txt: $(ECO_WORK)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/scan tests/reset tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "== $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done > $@.log
	mv $@.log $@

eco-src: $(ECO_SRC)/patched.txt

# the patched RTL synthesised alone, as release 3.1's was: the reference for equivalence and the source of the edit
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

# the ECO level's bench, coverage and mutants on the patched RTL
eco-bench: $(ECO_SRC)/patched.txt
	signoff run signoff/palila_rdm_eco2.toml --only lock,design,bench --out build/signoff/eco2_bench

eco-mutants: $(ECO_SRC)/patched.txt
	signoff run signoff/palila_rdm_eco2.toml --only coverage,mutants -j $(NUM_CORES) --out build/signoff/eco2_mutants

eco-model: $(ECO_SRC)/patched.txt
	BUILD_DIR=$(ECO_WORK)/model bash $(ECO_SRC)/model/run.sh

eco-unit: $(ECO_SRC)/patched.txt
	cd $(ECO_SRC) && failed=0; \
	for script in tests/unit/run*.sh; do \
		bash $$script || { echo "eco-unit: $$script failed"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# earliest arrivals on the out_credit path and the candidate leaves' clock, fast corner, on release 3.1's final
# extraction: the report that chose the register's group and tap
.PHONY: eco-arrival eco eco-netlist
ECO_ARRIVAL := $(ECO_PNR)/reports/arrival_fast.txt

$(ECO_ARRIVAL): $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final_min.spef eco/arrival.tcl $(SDC_FUNC)
	mkdir -p $(ECO_PNR)/reports $(ECO_PNR)/logs
	ECO_PNR=$(ECO_PNR) $(OPENROAD) eco/arrival.tcl > $(ECO_PNR)/logs/arrival.log 2>&1 || { tail -5 $(ECO_PNR)/logs/arrival.log; exit 1; }
	test -s $@

eco-arrival: $(ECO_ARRIVAL)
	@sed -n '/^# clock arrival/,/^# the worst/p' $<

# ECO steps on release 3.1's final database, each saving its own
$(ECO_PNR)/7_1_edit.stamp: $(PNR_DIR)/6_final.odb FORCE
	$(STAMP) $@ $(PNR_DIR)/6_final.odb $(PNR_DIR)/3_4_stitch_chains.txt eco/reconnect.tcl eco/edit.tcl

$(ECO_PNR)/7_1_edit.odb: $(ECO_PNR)/7_1_edit.stamp
	mkdir -p $(ECO_PNR)/logs
	ECO_PNR=$(ECO_PNR) $(OPENROAD) eco/reconnect.tcl 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/7_1_edit.log; \
		status=$${PIPESTATUS[0]}; grep "^reconnect: [0-9]" $(ECO_PNR)/logs/7_1_edit.log; exit $$status

# the router's result depends on its thread count, so the scratch route runs on a fixed eight
$(ECO_PNR)/7_2_route.stamp: $(ECO_PNR)/7_1_edit.odb FORCE
	$(STAMP) $@ $(ECO_PNR)/7_1_edit.odb eco/route.py eco/splice.py

$(ECO_PNR)/7_2_route.odb: $(ECO_PNR)/7_2_route.stamp
	ECO_PNR=$(ECO_PNR) openroad -no_init -python -exit -threads 8 eco/route.py 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/7_2_route.log; \
		status=$${PIPESTATUS[0]}; grep "^route:" $(ECO_PNR)/logs/7_2_route.log; test $$status -eq 0
	ECO_PNR=$(ECO_PNR) openroad -no_init -python -exit eco/splice.py 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/7_2_splice.log; \
		status=$${PIPESTATUS[0]}; grep "^splice: [0-9]" $(ECO_PNR)/logs/7_2_splice.log; test $$status -eq 0

# the fill rules of the layers that the edit changes
ECO_FILL_RULES := $(ECO_PNR)/density_fill_metal1_4.json

$(ECO_FILL_RULES): flow/density_fill.json
	mkdir -p $(ECO_PNR)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in ("Metal1", "Metal2", "Metal3", "Metal4")}; \
		json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@

$(ECO_PNR)/7_final.stamp: $(ECO_PNR)/7_2_route.odb $(ECO_FILL_RULES) FORCE
	$(STAMP) $@ $(ECO_PNR)/7_2_route.odb $(ECO_FILL_RULES) eco/final.tcl flow/scripts/load.tcl

$(ECO_PNR)/7_final.odb: $(ECO_PNR)/7_final.stamp
	ECO_PNR=$(ECO_PNR) ECO_FILL_RULES=$(ECO_FILL_RULES) $(OPENROAD) eco/final.tcl 2>&1 | grep -v ODB-0227 > $(ECO_PNR)/logs/7_final.log; \
		status=$${PIPESTATUS[0]}; grep "^final:" $(ECO_PNR)/logs/7_final.log; exit $$status

# GDS as release 3.1's recipe: DEF streamed from its own folder, Activ fill from the base layers alone
$(ECO_PNR)/7_final.gds: $(ECO_PNR)/7_final.odb scripts/stream_gds.py scripts/fill_activ.py
	rm -f $@ $(ECO_PNR)/reports/7_activ_fill.txt
	cd $(ECO_PNR) && klayout -zz -r $(CURDIR)/scripts/stream_gds.py \
		-rd in_def=7_final.def -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd tech=$(KLAYOUT_TECH) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" 2>&1 | tee $(ECO_PNR)/logs/7_gds.log
	klayout -zz -r scripts/fill_activ.py -rd gds=$@ -rd top=$(DESIGN_NAME) \
		-rd report=$(ECO_PNR)/reports/7_activ_fill.txt 2>&1 | tee -a $(ECO_PNR)/logs/7_gds.log
	test -s $@ && test -s $(ECO_PNR)/reports/7_activ_fill.txt

ECO_FINAL_NETLIST := $(ECO_PNR)/7_final.v

$(ECO_FINAL_NETLIST): $(ECO_PNR)/7_final.odb scripts/final_netlist.tcl
	DATABASE=$< VERILOG=$@ $(OPENROAD) scripts/final_netlist.tcl > $(ECO_PNR)/logs/7_final_netlist.log 2>&1 \
		|| { tail -5 $(ECO_PNR)/logs/7_final_netlist.log; exit 1; }
	test -s $@

eco-netlist: $(ECO_FINAL_NETLIST)

eco: $(ECO_ARRIVAL) $(ECO_PNR)/7_final.gds $(ECO_FINAL_NETLIST) $(ECO_NETLIST)
	@grep -h "^reconnect: [0-9]\|^route:\|^splice: [0-9]\|^final:" $(ECO_PNR)/logs/7_1_edit.log $(ECO_PNR)/logs/7_2_route.log \
		$(ECO_PNR)/logs/7_2_splice.log $(ECO_PNR)/logs/7_final.log


# the project's checks of release 3.1 that read the layout, on the ECO's
.PHONY: eco-check-macros eco-check-fill eco-check-fill-cases eco-new-paths eco-signoff eco-picture eco-edit-nets

eco-check-macros: $(ECO_PNR)/7_final.gds $(ECO_NETLIST)
	tclsh scripts/check_macro_names.tcl $(ECO_NETLIST) $(ECO_PNR)/7_final.def $(ECO_PNR)/7_final.gds

eco-check-fill: $(ECO_PNR)/7_final.odb
	FILL_DB=$< $(OPENROAD) scripts/check_fill.tcl

eco-check-fill-cases: $(ECO_PNR)/7_final.odb
	tests/cases/fill/run.sh $< $(ECO_WORK)/tests/fill

# slack of the new paths (pin to register, register to count, shift into and out of the register) at slow and fast
eco-new-paths: $(ECO_PNR)/7_final.odb eco/new_paths.tcl
	mkdir -p $(ECO_WORK)/reports
	for check in slow:max fast:min; do \
		corner=$${check%:*}; rc=$${check#*:}; \
		for mode in func shift; do \
			CORNER=$$corner MODE=$$mode DATABASE=$< SPEF=$(ECO_PNR)/7_final_$$rc.spef \
				REPORT=$(ECO_WORK)/reports/new_paths_$${corner}_$$mode.txt $(OPENROAD) eco/new_paths.tcl \
				> $(ECO_WORK)/reports/new_paths_$${corner}_$$mode.log 2>&1 || { tail -5 $(ECO_WORK)/reports/new_paths_$${corner}_$$mode.log; exit 1; }; \
		done; \
	done
	cat $(ECO_WORK)/reports/new_paths_*.txt | tee $(ECO_WORK)/reports/new_paths.txt

include eco/checks.mk
include eco/views.mk

ECO_CHECKS := eco-check-floorplan eco-check-macros eco-check-chains eco-check-fill eco-check-fill-cases eco-fill-timing \
	eco-scan-shift eco-four-state eco-check-lef eco-check-clock-latency eco-check-sram-clock eco-check-spare-leaves \
	eco-mask-list eco-new-paths

# sign-off of the ECO and its own checks, each of which runs, and any failure fails the target
eco-signoff: eco
	status=0; \
	signoff run signoff/palila_rdm_eco2.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_CHECKS); do \
		make --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the wiring that the edit added around the register, group 43 in the channel row and the credit logic below it,
# on Metal1 to Metal4 and their vias, over the cells' Activ
runs/eco2_edit.png: $(PNR_DIR)/6_final.gds $(ECO_PNR)/7_final.gds scripts/edit_picture.py
	klayout -zz -r scripts/edit_picture.py -rd before=$(PNR_DIR)/6_final.gds -rd after=$(ECO_PNR)/7_final.gds \
		-rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd width=1400 -rd window="615 835 760 900"
	rm -f $@.gds

eco-picture: runs/eco2_edit.png

# the edit nets' wiring by layer, for the run record
eco-edit-nets: $(ECO_PNR)/7_final.odb scripts/edit_nets.py
	mkdir -p $(ECO_WORK)/reports
	python3 scripts/edit_nets.py $(ECO_PNR)/7_final.def $(ECO_PNR)/7_1_edit_nets.txt $(ECO_WORK)/reports/edit_nets.csv
	cat $(ECO_WORK)/reports/edit_nets.csv
