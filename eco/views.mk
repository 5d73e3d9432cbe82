# views and reports of the ECO database

# another layout can stand in for the ECO's, for example release 3.1's with
# ECO_PNR=build/pnr ECO_STAGE=6_final ECO_CHAINS=build/pnr/3_4_stitch_chains.txt
ECO_STAGE ?= 7_final
ECO_DATABASE = $(ECO_PNR)/$(ECO_STAGE).odb
ECO_GDS = $(ECO_PNR)/$(ECO_STAGE).gds
ECO_DEF = $(ECO_PNR)/$(ECO_STAGE).def
ECO_SLOW_SPEF = $(ECO_PNR)/$(ECO_STAGE)_max.spef
ECO_TYP_SPEF = $(ECO_PNR)/$(ECO_STAGE).spef
ECO_FAST_SPEF = $(ECO_PNR)/$(ECO_STAGE)_min.spef
ECO_CORNER_SPEF = case $$corner in slow) spef=$(ECO_SLOW_SPEF) ;; typ) spef=$(ECO_TYP_SPEF) ;; fast) spef=$(ECO_FAST_SPEF) ;; esac
ECO_CHAINS ?= $(ECO_PNR)/$(ECO_STAGE)_chains.txt
ECO_VIEW_DIR ?= $(ECO_WORK)/views
ECO_VIEW_WORK ?= $(ECO_WORK)/views_work
ECO_REPORT_DIR ?= $(ECO_WORK)/reports
ECO_SIGNOFF ?= $(CURDIR)/build/signoff/palila_rdm_eco2
R31_VIEW_DIR ?= $(VIEW_DIR)
R31_GDS ?= $(PNR_DIR)/6_final.gds

.PHONY: eco-views eco-check-lef eco-check-views eco-check-views-cases eco-reports eco-check-clock-latency eco-check-sram-clock \
	eco-density eco-fill-timing eco-power-breakdown eco-compare-models eco-mask-list eco-mask-list-cases clock-latency-reference

# The ECO's layout files are checked here rather than named as prerequisites, so that pointing ECO_PNR at
# release 3.1's build does not start release 3.1's stages.
define eco_inputs
	for input in $(1); do \
		test -s $$input || { echo "$@: $$input missing or empty"; exit 1; }; \
	done
endef

# each functional clock report is written again where it is missing or older than the ECO database
define eco_clock_reports
	mkdir -p $(ECO_REPORT_DIR)
	for corner in $(1); do \
		report=$(ECO_REPORT_DIR)/clock_$${corner}_func.csv; \
		[ -s $$report ] && [ $$report -nt $(ECO_DATABASE) ] && continue; \
		$(ECO_CORNER_SPEF); \
		log=$(ECO_REPORT_DIR)/clock_$${corner}_func.log; \
		CORNER=$$corner MODE=func DATABASE=$(ECO_DATABASE) SPEF=$$spef REPORT=$$report $(OPENROAD) scripts/clock_report.tcl \
			> $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
endef

# hand-off views. write_views copies release 3.1's chain list, which the ECO's own then replaces, because the
# new register joins a clk chain in metal.
eco-views:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_GDS) $(ECO_SLOW_SPEF) $(ECO_TYP_SPEF) $(ECO_FAST_SPEF) $(ECO_CHAINS))
	$(call write_views,$(ECO_PNR),$(ECO_STAGE),$(ECO_VIEW_DIR),$(ECO_VIEW_WORK))
	cp $(ECO_CHAINS) $(ECO_VIEW_DIR)/palila_rdm_scan_chains.txt

# the abstract equal to release 3.1's below the first line, then held to release 3.0's as release 3.1's is.
# Where the abstract is missing or older than the ECO's GDS, every view is written again first.
eco-check-lef:
	if [ ! -s $(ECO_VIEW_DIR)/palila_rdm.lef ] || [ $(ECO_VIEW_DIR)/palila_rdm.lef -ot $(ECO_GDS) ]; then \
		$(MAKE) --no-print-directory eco-views; \
	fi
	$(call eco_inputs,$(ECO_VIEW_DIR)/palila_rdm.lef $(R31_VIEW_DIR)/palila_rdm.lef)
	status=0; \
	if cmp -s <(tail -n +2 $(R31_VIEW_DIR)/palila_rdm.lef) <(tail -n +2 $(ECO_VIEW_DIR)/palila_rdm.lef); then \
		echo "ok   lef_release_3.1 $(ECO_VIEW_DIR)/palila_rdm.lef equals $(R31_VIEW_DIR)/palila_rdm.lef below the first line"; \
	else \
		diff <(tail -n +2 $(R31_VIEW_DIR)/palila_rdm.lef) <(tail -n +2 $(ECO_VIEW_DIR)/palila_rdm.lef) | head -10 || true; \
		echo "FAIL lef_release_3.1 $(ECO_VIEW_DIR)/palila_rdm.lef differs from $(R31_VIEW_DIR)/palila_rdm.lef"; \
		status=1; \
	fi; \
	scripts/check_lef.sh $(ECO_VIEW_DIR)/palila_rdm.lef flow/reference/palila_rdm_r30.lef flow/outline.tcl || status=1; \
	exit $$status

# each view against the ECO's DEF and flat timing, and the view checks refusing edited copies of the ECO's views
eco-check-views:
	$(call eco_inputs,$(ECO_VIEW_DIR) $(ECO_DEF))
	scripts/check_views.sh --views $(ECO_VIEW_DIR) --out $(ECO_WORK)/views_check --def $(ECO_DEF)

eco-check-views-cases:
	$(call eco_inputs,$(ECO_VIEW_DIR) $(ECO_DEF))
	FINAL_DEF=$(ECO_DEF) tests/cases/views/run.sh $(ECO_VIEW_DIR) $(ECO_WORK)/tests/views

# clock and path reports
eco-reports:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_SLOW_SPEF) $(ECO_TYP_SPEF) $(ECO_FAST_SPEF))
	mkdir -p $(ECO_REPORT_DIR)
	for corner in slow typ fast; do \
		$(ECO_CORNER_SPEF); \
		for mode in func shift; do \
			log=$(ECO_REPORT_DIR)/clock_$${corner}_$$mode.log; \
			CORNER=$$corner MODE=$$mode DATABASE=$(ECO_DATABASE) SPEF=$$spef \
				REPORT=$(ECO_REPORT_DIR)/clock_$${corner}_$$mode.csv $(OPENROAD) scripts/clock_report.tcl \
				> $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		done; \
	done
	for check in slow:max fast:min; do \
		corner=$${check%:*}; delay=$${check#*:}; \
		$(ECO_CORNER_SPEF); \
		log=$(ECO_REPORT_DIR)/paths_$${corner}_$$delay.log; \
		CORNER=$$corner MODE=func DELAY=$$delay DATABASE=$(ECO_DATABASE) SPEF=$$spef \
			REPORT=$(ECO_REPORT_DIR)/paths_$${corner}_$$delay.txt $(OPENROAD) scripts/worst_paths.tcl \
			> $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	grep -h "^clk" $(ECO_REPORT_DIR)/clock_*.csv | cut -d, -f1-7

# clk's mean latency within 0.1 ns of release 3.1's at slow and fast, and the bank data registers' clock against
# their SRAMs' at slow
eco-check-clock-latency:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF))
	$(call eco_clock_reports,slow fast)
	python3 scripts/check_clock_latency.py $(ECO_REPORT_DIR) flow/reference/clock_latency_r31.csv

eco-check-sram-clock:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_SLOW_SPEF))
	$(call eco_clock_reports,slow)
	python3 scripts/check_sram_clock.py $(ECO_REPORT_DIR)

# release 3.1's clk latency, from its release build's reports in REPORT_DIR, written again only on purpose
LATENCY_BUILD ?= release 3.1's build, commit 59271a3

clock-latency-reference:
	python3 scripts/clock_latency_reference.py $(REPORT_DIR) 3.1 "$(LATENCY_BUILD)" flow/reference/clock_latency_r31.csv

# densities of the ECO's GDS against the kit's limits, as make density gives them
eco-density:
	$(call eco_inputs,$(ECO_GDS))
	mkdir -p $(ECO_REPORT_DIR)
	rm -f $(ECO_REPORT_DIR)/density.txt
	status=0; \
	klayout -zz -r scripts/density_report.py -rd gds=$(ECO_GDS) -rd top=$(DESIGN_NAME) -rd report=$(ECO_REPORT_DIR)/density.txt \
		-rd threads=$(NUM_CORES) > $(ECO_REPORT_DIR)/density.log 2>&1 || status=$$?; \
	if [ ! -s $(ECO_REPORT_DIR)/density.txt ]; then tail -5 $(ECO_REPORT_DIR)/density.log; echo "eco-density: no report"; exit 1; fi; \
	cat $(ECO_REPORT_DIR)/density.txt; \
	exit $$status

# worst paths without and with the fill tied to ground
eco-fill-timing:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF))
	rm -f $(ECO_REPORT_DIR)/fill_timing.txt
	scripts/fill_timing.sh $(ECO_DATABASE) $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_REPORT_DIR)/fill_timing
	cp $(ECO_REPORT_DIR)/fill_timing/fill_timing.txt $(ECO_REPORT_DIR)/fill_timing.txt

# sign-off's power of the ECO level by clock tree, unit and clock gate
eco-power-breakdown:
	$(call eco_inputs,$(ECO_DATABASE) $(ECO_SIGNOFF))
	$(MAKE) --no-print-directory power-breakdown POWER_DATABASE=$(ECO_DATABASE) POWER_SIGNOFF=$(ECO_SIGNOFF) \
		POWER_WORK=$(ECO_REPORT_DIR)/power_breakdown POWER_REPORT=$(ECO_REPORT_DIR)/power_breakdown.txt

# every arc of the ECO's timing models against release 3.1's
eco-compare-models:
	mkdir -p $(ECO_REPORT_DIR)
	$(MAKE) --no-print-directory compare-models MODELS_REFERENCE=$(R31_VIEW_DIR) MODELS_NEW=$(ECO_VIEW_DIR) \
		REPORT=$(ECO_REPORT_DIR)/compare_models.txt

# every GDS layer that differs from release 3.1's, with its XOR area, and the masks that they make up
eco-mask-list:
	mkdir -p $(ECO_REPORT_DIR)
	rm -f $(ECO_REPORT_DIR)/mask_list.txt
	klayout -zz -r scripts/mask_list.py -rd reference=$(R31_GDS) -rd gds=$(ECO_GDS) -rd top=$(DESIGN_NAME) \
		-rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd report=$(ECO_REPORT_DIR)/mask_list.txt -rd threads=$(NUM_CORES) \
		> $(ECO_REPORT_DIR)/mask_list.log 2>&1 || { tail -5 $(ECO_REPORT_DIR)/mask_list.log; exit 1; }
	cat $(ECO_REPORT_DIR)/mask_list.txt

# the mask list on small layouts: equal ones, a flattened copy, an added Metal2 box, changes on one mask's
# purposes and a new layer, a moved cell, and a missing top cell, an unreadable and a missing GDS and unread
# layer properties, which it refuses
eco-mask-list-cases:
	tests/cases/mask_list/run.sh $(ECO_WORK)/tests/mask_list
