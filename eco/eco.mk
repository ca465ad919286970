# Release 1.6: metal-only ECO on release 1.5's routed database. The top Makefile no longer
# includes it. It runs from a checkout of commit c83ddc0, whose Makefile does.

METAL_SCRIPTS := $(FLOW_ROOT)/eco
METAL_THREADS := 4
METAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/caltrg/metal
METAL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/caltrg/metal
METAL_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/caltrg/metal
METAL_WORK := $(FLOW_WORK)/objects/ihp-sg13g2/caltrg/metal/eco

# Search-and-repair iterations of the detailed router. Only the changed nets
# can move, so a violation that remains after a few iterations stays.
METAL_ITERATIONS := 10

METAL_LATE = $(FLOW_LATE) FLOW_VARIANT=metal NUM_CORES=$(METAL_THREADS)
METAL_RUN = env CALTRG_ECO_BASE=$(FLOW_RESULTS) CALTRG_ECO_WORK=$(METAL_WORK) CALTRG_SDC=$(FLOW_SDC) \
  CALTRG_ECO_ITERATIONS=$(METAL_ITERATIONS) $(METAL_LATE) run

.PHONY: metal metal-eco metal-check

# The rebuilt database must be release 1.5's as shipped, every layer included
# (fingerprint-check in scripts/checks.mk, file OWN_FINGERPRINT).
metal: fingerprint-check
	$(MAKE) --no-print-directory metal-eco

metal-eco: $(FLOW_FINAL)
	rm -rf $(METAL_WORK) $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	mkdir -p $(METAL_WORK) $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)

	# Release 1.5 as routed
	env CALTRG_ODB=$(FLOW_FINAL) CALTRG_SPEF=$(METAL_WORK)/base $(METAL_LATE) run \
	  RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=7_0_base_spef

	# Change, route with every other wire held, splice
	$(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/metal_eco.tcl RUN_LOG_NAME_STEM=7_1_change
	$(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/route_held.tcl RUN_LOG_NAME_STEM=7_2_route
	$(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/splice.tcl RUN_LOG_NAME_STEM=7_3_splice

	# Spare diodes on changed nets over the antenna rule, at most two rounds
	for round in 1 2; do \
	  grep -q . $(METAL_WORK)/antenna_nets.txt || break; \
	  $(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/diodes.tcl RUN_LOG_NAME_STEM=7_3_diodes_$$round || exit 1; \
	  $(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/route_held.tcl RUN_LOG_NAME_STEM=7_2_route_$$round || exit 1; \
	  $(METAL_RUN) RUN_SCRIPT=$(METAL_SCRIPTS)/splice.tcl RUN_LOG_NAME_STEM=7_3_splice_$$round || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc

	# Final steps of the flow
	$(METAL_LATE) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory metal-check

# Timing on extracted parasitics, wiring against release 1.5
metal-check:
	env CALTRG_ODB=$(METAL_RESULTS)/6_final.odb CALTRG_SPEF=$(METAL_RESULTS)/6_1_fill $(METAL_LATE) run \
	  RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=7_4_spef
	rm -f $(METAL_REPORTS)/metal_modes.txt
	for sdc in $(FLOW_SDC) $(FLOW_ROOT)/constraints/caltrg_shift.sdc; do \
	  env CALTRG_ODB=$(METAL_RESULTS)/6_final.odb CALTRG_SPEF=$(METAL_RESULTS)/6_1_fill CALTRG_MODE_SDC=$$sdc \
	    CALTRG_MODE_REPORT=$(METAL_REPORTS)/metal_modes.txt $(METAL_LATE) run RUN_SCRIPT=$(FLOW_DIR)/report_modes.tcl \
	    RUN_LOG_NAME_STEM=7_5_modes_$$(basename $$sdc .sdc) || exit 1; \
	done
	env CALTRG_ODB=$(METAL_RESULTS)/6_final.odb CALTRG_SPEF=$(METAL_RESULTS)/6_1_fill CALTRG_SDC=$(FLOW_SDC) \
	  CALTRG_ECO_WORK=$(METAL_WORK) $(METAL_LATE) run RUN_SCRIPT=$(METAL_SCRIPTS)/metal_report.tcl RUN_LOG_NAME_STEM=7_6_report
	set -o pipefail; python3 $(METAL_SCRIPTS)/compare_wiring.py --base $(METAL_WORK)/base.def --eco $(METAL_RESULTS)/6_final.def \
	  --routed $(METAL_WORK)/routed.def --touched $(METAL_WORK)/touched.txt | tee $(METAL_REPORTS)/metal_wiring.txt
	set -o pipefail; python3 $(METAL_SCRIPTS)/compare_layers.py --base $(FLOW_RESULTS)/6_final.gds --eco $(METAL_RESULTS)/6_final.gds \
	  | tee $(METAL_REPORTS)/metal_layers.txt
	grep -v "^-\|^Group\|^$$" $(METAL_REPORTS)/metal_modes.txt

# Sign-off of the revision
# The own scripts read the revision's layout, the release's placement, which
# a metal-only change keeps, the patched copy's synthesis and the release's
# scan chains.
METAL_OWN := build/own-metal
METAL_OWN_RESULTS := $(METAL_OWN)/results
METAL_SYNTH := build/eco/flow/results/ihp-sg13g2/caltrg/base/1_2_yosys.v
METAL_OWN_MAKE = $(MAKE) --no-print-directory OWN_RESULTS=$(METAL_OWN_RESULTS) OWN_REPORTS=$(FLOW_REPORTS) OWN_BENCH_SOURCE=build/eco/source \
  OWN_WORK=$(METAL_OWN)

.PHONY: signoff signoff-metal metal-own-results
metal-own-results:
	rm -rf $(METAL_OWN_RESULTS)
	mkdir -p $(METAL_OWN_RESULTS)
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef 6_1_fill_slow.spef; do \
	  ln -s $(METAL_RESULTS)/$$file $(METAL_OWN_RESULTS)/$$file || exit 1; \
	done
	ln -s $(FLOW_RESULTS)/3_place.odb $(METAL_OWN_RESULTS)/3_place.odb
	ln -s $(abspath $(METAL_SYNTH)) $(METAL_OWN_RESULTS)/1_2_yosys.v

signoff-metal: $(SIGNOFF_BUILT)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory metal
	cd $(FLOW_ROOT); status=0; \
	signoff run signoff/caltrg_metal.toml -j 6 || status=1; \
	$(MAKE) --no-print-directory metal-own-results || status=1; \
	$(METAL_OWN_MAKE) own-checks || status=1; \
	$(METAL_OWN_MAKE) own-clock-power || status=1; \
	$(MAKE) --no-print-directory masks || status=1; \
	exit $$status

# Both releases from one clean checkout: the release's sign-off runs beside
# the revision's stage and sign-off, and its output follows at the end. The
# two sub-makes leave the flow's stamps alone (SIGNOFF_BUILT empty), because
# both rewrite the stages' digest files when they check them, and in a first
# trial one of them then rebuilt the whole flow from synthesis.
signoff: $(FLOW_STAMPS)/eco.done
	cd $(FLOW_ROOT); status=0; \
	$(MAKE) --no-print-directory signoff-release SIGNOFF_BUILT= > build/signoff-release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-metal SIGNOFF_BUILT= || status=1; \
	wait $$release || status=1; \
	cat build/signoff-release.log; \
	echo "release 1.5 and revision sign-off: $$( [ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

# Hand-off views of the revision, built and checked as the release's are
.PHONY: views-metal
views-metal:
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(METAL_RESULTS) FLOW_VIEWS=$(FLOW_ROOT)/build/views-metal \
	  FLOW_VIEWS_WORK=$(FLOW_WORK)/views-metal
