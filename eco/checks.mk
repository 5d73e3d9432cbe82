# project checks of the ECO database

ECO_EDIT_LIST := $(ECO_PNR)/edit_spares.txt
ECO_CHAIN_LIST := $(ECO_PNR)/7_final_chains.txt
ECO_CHECK_WORK := $(ECO_WORK)/checks

.PHONY: eco-check-floorplan eco-check-spare-leaves eco-check-chains eco-scan-shift eco-four-state

# The checks read the ECO's files as they are and name none of them as prerequisites, so that they never start
# a stage, even with ECO_PNR pointed at another layout. A missing input fails the check instead.
define eco_check_inputs
	for input in $(1); do \
		test -f $$input || { echo "$@: no $$input"; exit 1; }; \
	done
endef

# floorplan with the edit's spare cells
eco-check-floorplan:
	$(call eco_check_inputs,$(ECO_PNR)/7_final.odb $(ECO_EDIT_LIST))
	PLACED_DB=$(ECO_PNR)/7_final.odb SPARES_USED=$(ECO_EDIT_LIST) $(OPENROAD) scripts/check_floorplan.tcl

# register on its ungated leaf
eco-check-spare-leaves:
	$(call eco_check_inputs,$(ECO_PNR)/7_final.odb $(ECO_EDIT_LIST))
	SPARE_DB=$(ECO_PNR)/7_final.odb SPARES_USED=$(ECO_EDIT_LIST) $(OPENROAD) scripts/check_spare_leaves.tcl

# register on a chain
eco-check-chains:
	$(call eco_check_inputs,$(ECO_PNR)/7_final.odb $(ECO_CHAIN_LIST) $(ECO_EDIT_LIST))
	STITCHED_DB=$(ECO_PNR)/7_final.odb CHAIN_LIST=$(ECO_CHAIN_LIST) SPARES_USED=$(ECO_EDIT_LIST) \
		$(OPENROAD) scripts/check_chains.tcl

eco-scan-shift:
	$(call eco_check_inputs,$(ECO_PNR)/7_final.odb $(ECO_CHAIN_LIST))
	scripts/scan_shift_sim.sh $(ECO_PNR)/7_final.odb $(ECO_CHAIN_LIST) $(ECO_CHECK_WORK)/scan_shift

# patched RTL, its synthesis and the final netlist
eco-four-state:
	$(call eco_check_inputs,$(ECO_SRC)/patched.txt $(ECO_NETLIST) $(ECO_PNR)/7_final.v)
	scripts/four_state_sim.sh --rtl $(ECO_SRC)/rtl --work $(ECO_CHECK_WORK)/four_state/rtl
	scripts/four_state_sim.sh --netlist $(ECO_NETLIST) --work $(ECO_CHECK_WORK)/four_state/synth
	scripts/four_state_sim.sh --netlist $(ECO_PNR)/7_final.v --work $(ECO_CHECK_WORK)/four_state/final
