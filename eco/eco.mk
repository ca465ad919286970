# Release 1.6: metal-only ECO on release 1.5's routed database, included from the top Makefile

ECO_DIR := $(FLOW_ROOT)/eco
ECO_THREADS := 4
ECO_FINGERPRINT ?= $(ECO_DIR)/release-1.5.fingerprint
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/caltrg/metal
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/caltrg/metal
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/caltrg/metal
ECO_WORK := $(FLOW_WORK)/objects/ihp-sg13g2/caltrg/metal/eco

# Search-and-repair iterations of the detailed router. Only the changed nets
# can move, so a violation that remains after a few iterations stays.
ECO_ITERATIONS := 10

ECO_LATE = $(FLOW_LATE) FLOW_VARIANT=metal NUM_CORES=$(ECO_THREADS)
ECO_RUN = env CALTRG_ECO_BASE=$(FLOW_RESULTS) CALTRG_ECO_WORK=$(ECO_WORK) CALTRG_SDC=$(FLOW_SDC) \
  CALTRG_ECO_ITERATIONS=$(ECO_ITERATIONS) $(ECO_LATE) run

.PHONY: metal metal-fingerprint metal-eco metal-check

# The database must be release 1.5's, exactly as released
metal-fingerprint:
	python3 $(FLOW_ROOT)/scripts/layout_fingerprint.py compare --odb $(FLOW_FINAL) \
	  --gds $(FLOW_RESULTS)/6_final.gds --fingerprint $(ECO_FINGERPRINT)

metal: metal-fingerprint
	$(MAKE) --no-print-directory metal-eco

metal-eco: $(FLOW_FINAL)
	rm -rf $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)

	# Release 1.5 as routed
	env CALTRG_ODB=$(FLOW_FINAL) CALTRG_SPEF=$(ECO_WORK)/base $(ECO_LATE) run \
	  RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=7_0_base_spef

	# Change, route with every other wire held, splice
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/metal_eco.tcl RUN_LOG_NAME_STEM=7_1_change
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/route_held.tcl RUN_LOG_NAME_STEM=7_2_route
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/splice.tcl RUN_LOG_NAME_STEM=7_3_splice

	# Spare diodes on changed nets over the antenna rule, at most two rounds
	for round in 1 2; do \
	  grep -q . $(ECO_WORK)/antenna_nets.txt || break; \
	  $(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/diodes.tcl RUN_LOG_NAME_STEM=7_3_diodes_$$round || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/route_held.tcl RUN_LOG_NAME_STEM=7_2_route_$$round || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/splice.tcl RUN_LOG_NAME_STEM=7_3_splice_$$round || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

	# Final steps of the flow
	$(ECO_LATE) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory metal-check

# Timing on extracted parasitics, wiring against release 1.5
metal-check:
	env CALTRG_ODB=$(ECO_RESULTS)/6_final.odb CALTRG_SPEF=$(ECO_RESULTS)/6_1_fill $(ECO_LATE) run \
	  RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=7_4_spef
	rm -f $(ECO_REPORTS)/metal_modes.txt
	for sdc in $(FLOW_SDC) $(FLOW_ROOT)/constraints/caltrg_shift.sdc; do \
	  env CALTRG_ODB=$(ECO_RESULTS)/6_final.odb CALTRG_SPEF=$(ECO_RESULTS)/6_1_fill CALTRG_MODE_SDC=$$sdc \
	    CALTRG_MODE_REPORT=$(ECO_REPORTS)/metal_modes.txt $(ECO_LATE) run RUN_SCRIPT=$(FLOW_DIR)/report_modes.tcl \
	    RUN_LOG_NAME_STEM=7_5_modes_$$(basename $$sdc .sdc) || exit 1; \
	done
	env CALTRG_ODB=$(ECO_RESULTS)/6_final.odb CALTRG_SPEF=$(ECO_RESULTS)/6_1_fill CALTRG_SDC=$(FLOW_SDC) \
	  CALTRG_ECO_WORK=$(ECO_WORK) $(ECO_LATE) run RUN_SCRIPT=$(ECO_DIR)/metal_report.tcl RUN_LOG_NAME_STEM=7_6_report
	python3 $(ECO_DIR)/compare_wiring.py --base $(ECO_WORK)/base.def --eco $(ECO_RESULTS)/6_final.def \
	  --routed $(ECO_WORK)/routed.def --touched $(ECO_WORK)/touched.txt | tee $(ECO_REPORTS)/metal_wiring.txt
	python3 $(ECO_DIR)/compare_layers.py --base $(FLOW_RESULTS)/6_final.gds --eco $(ECO_RESULTS)/6_final.gds \
	  | tee $(ECO_REPORTS)/metal_layers.txt
	grep -v "^-\|^Group\|^$$" $(ECO_REPORTS)/metal_modes.txt
