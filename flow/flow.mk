# Physical design of CALTRG with OpenROAD-flow-scripts, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/caltrg/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/caltrg/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_CORES := 8
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_SLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_SRAM_LIB)
FLOW_SDC := $(FLOW_ROOT)/constraints/caltrg_func.sdc
FLOW_PLACED_GP := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb

# yosys-abc hangs with a long TMPDIR, so every run gets /tmp.
FLOW_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)
FLOW_CHECK_ENV = CALTRG_LIBS="$(FLOW_SLOW_LIBS)" CALTRG_SDC=$(FLOW_SDC) \
  PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(FLOW_RESULTS) DESIGN_NAME=caltrg

# Stage inputs
FLOW_RTL := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FLOW_ROOT)/design.json))
FLOW_SYNTH_INPUTS := $(FLOW_ROOT)/design.json $(FLOW_RTL) $(FLOW_SDC) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl
FLOW_FLOORPLAN_INPUTS := $(addprefix $(FLOW_DIR)/,caltrg.tcl tracks.tcl fastroute.tcl floorplan_netlist.tcl clock_gates.tcl \
  scan_swap.tcl macro_place.tcl fence.tcl rows.tcl pdn.tcl)
FLOW_PLACE_INPUTS := $(addprefix $(FLOW_DIR)/,pins.tcl scan_stitch.tcl group_buffers.tcl place_post.tcl spares.tcl \
  scan_enable_hold.tcl scan_enable_release.tcl)

# Input digests
# A digest file is rewritten only when the content of its stage's inputs
# changes, so a stage reruns on a real change and never on a mere touch. The
# paths in it are relative, so a checkout in another folder keeps its stages.
define flow_digest
$(FLOW_STAMPS)/$(1).sum: flow-always
	@mkdir -p $$(@D)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_digest,synth,$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_digest,floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_digest,place,$(FLOW_PLACE_INPUTS)))

.PHONY: flow-always
flow-always:

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; python3 $(FLOW_DIR)/outline.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SLOW_LIBS) \
	  | tee $(FLOW_REPORTS)/synth_area.txt
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place_gp.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place_gp.done
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

.PHONY: synth floorplan place place-gp
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place-gp: $(FLOW_STAMPS)/place_gp.done
place: $(FLOW_STAMPS)/place.done
	$(MAKE) --no-print-directory place-report region-report

# Reports of the placed design
.PHONY: place-report region-report flow-check
place-report: $(FLOW_STAMPS)/place.done
	$(FLOW_CHECK_ENV) CALTRG_ODB=$(FLOW_PLACED) $(FLOW_OPENROAD) $(FLOW_DIR)/report_timing.tcl \
	  > $(FLOW_REPORTS)/place_timing.txt
	grep -A3 "^Cells\|^wns\|^tns\|^Design area" $(FLOW_REPORTS)/place_timing.txt

region-report: $(FLOW_STAMPS)/place.done
	set -o pipefail; $(FLOW_CHECK_ENV) CALTRG_ODB=$(FLOW_PLACED) $(FLOW_OPENROAD) $(FLOW_DIR)/report_region.tcl \
	  | tee $(FLOW_REPORTS)/region.txt

flow-check: $(FLOW_STAMPS)/place.done
	openroad -python -exit $(FLOW_DIR)/check_floorplan.py $(FLOW_DIR)/config.mk \
	  $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_PLACED) $(FLOW_SLOW_LIBS)

# CI: through global placement, then the checks and the early sign-off
# The SDC read log is kept, and a pattern that matches nothing fails the run.
.PHONY: ci-place
ci-place: $(FLOW_STAMPS)/place_gp.done
	$(FLOW_CHECK_ENV) CALTRG_ODB=$(FLOW_PLACED_GP) $(FLOW_OPENROAD) $(FLOW_DIR)/check_place.tcl \
	  2>&1 | tee $(FLOW_REPORTS)/ci_place.txt
	! grep -E "not found|no valid objects" $(FLOW_REPORTS)/ci_place.txt
	grep -q "constraints, macros and supplies clean" $(FLOW_REPORTS)/ci_place.txt
	openroad -python -exit $(FLOW_DIR)/check_floorplan.py $(FLOW_DIR)/config.mk \
	  $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_PLACED_GP) $(FLOW_SLOW_LIBS)
	cd $(FLOW_ROOT) && signoff run signoff/caltrg.toml --early $(FLOW_PLACED_GP) \
	  --out build/signoff/caltrg.early

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_WORK)

# Clock tree, routing, ECO and hand-off views
# From the tree on, the SDC carries reference pins for the port budgets, and
# scan_en_i reaches the clock gates ahead of them. The stock metric reports
# then never finish their input paths, so they are off.
FLOW_LATE = $(FLOW_ORFS) SKIP_REPORT_METRICS=1
FLOW_VIEWS := $(FLOW_ROOT)/build/views
FLOW_FINAL := $(FLOW_RESULTS)/6_final.odb
FLOW_CTS_INPUTS := $(addprefix $(FLOW_DIR)/,cts_prepare.tcl cts_repair.tcl clock_fanout.tcl clock_balance.tcl shift_hold.tcl groups.tcl \
  group_buffers.tcl clock_tree.mk) $(FLOW_ROOT)/constraints/caltrg_shift.sdc
FLOW_GRT_INPUTS := $(addprefix $(FLOW_DIR)/,route_layers.tcl route_capacity.tcl macro_diodes.tcl route_repair.tcl groups.tcl \
  group_buffers.tcl)
FLOW_ECO_INPUTS := $(addprefix $(FLOW_DIR)/,eco.tcl extract.tcl spef.tcl groups.tcl group_buffers.tcl \
  route_capacity.tcl macro_diodes.tcl fastroute.tcl) $(FLOW_ROOT)/constraints/caltrg_shift.sdc
$(eval $(call flow_digest,cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_digest,grt,$(FLOW_GRT_INPUTS)))
$(eval $(call flow_digest,eco,$(FLOW_ECO_INPUTS)))

# Shift hold is repaired in a session of its own after the functional
# repair, and both modes are reported after each repair stage.
FLOW_MODES = rm -f $(FLOW_REPORTS)/$(3).txt; \
	for sdc in $(FLOW_SDC) $(FLOW_ROOT)/constraints/caltrg_shift.sdc; do \
	  env CALTRG_ODB=$(1) CALTRG_MODE_SDC=$$sdc CALTRG_MODE_REPORT=$(FLOW_REPORTS)/$(3).txt $(2) \
	    $(FLOW_LATE) run RUN_SCRIPT=$(FLOW_DIR)/report_modes.tcl RUN_LOG_NAME_STEM=$(3)_$$(basename $$sdc .sdc) \
	    || exit 1; \
	done; \
	grep -v "^-\|^Group\|^$$" $(FLOW_REPORTS)/$(3).txt

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sum
	$(FLOW_LATE) do-4_1_cts
	env CALTRG_ODB=$(FLOW_RESULTS)/4_1_cts.odb $(FLOW_LATE) run RUN_SCRIPT=$(FLOW_DIR)/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold
	$(FLOW_LATE) do-4_cts
	$(call FLOW_MODES,$(FLOW_RESULTS)/4_cts.odb,,4_3_modes)
	touch $@

# Global routing stops on overflow, so detailed routing never starts on it.
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.sum
	$(FLOW_LATE) do-5_1_grt
	grep -A12 "Final congestion report" $(FLOW_WORK)/logs/ihp-sg13g2/caltrg/base/5_1_grt.log \
	  | tee $(FLOW_REPORTS)/grt_congestion.txt
	$(call FLOW_MODES,$(FLOW_RESULTS)/5_1_grt.odb,,5_1_modes)
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	$(FLOW_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO writes 6_1_fill, from which the stock final step writes 6_final
# and the GDS. A round is a shift pass and then a functional pass, each on
# the parasitics extracted after the pass before; the rounds repeat, at most
# three, until neither pass changes a cell. The first round starts from the
# detailed routes. When the third round still changes cells, the stage says
# so in its log and in eco_rounds.txt and goes on, and sign-off judges the
# result.
FLOW_ECO_ROUNDS := 1 2 3
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/eco.sum
	env CALTRG_ODB=$(FLOW_RESULTS)/5_route.odb CALTRG_SPEF=$(FLOW_RESULTS)/5_route \
	  $(FLOW_LATE) run RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=6_0_spef
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_REPORTS)/eco_rounds.txt
	source=5_route; \
	for round in $(FLOW_ECO_ROUNDS); do \
	  env CALTRG_ECO_ROUND=$$round CALTRG_ECO_FROM=$$source CALTRG_ECO_SDC=$(FLOW_ROOT)/constraints/caltrg_shift.sdc \
	    $(FLOW_LATE) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$${round}_shift || exit 1; \
	  env CALTRG_ECO_ROUND=$$round CALTRG_ECO_FROM=6_1_fill CALTRG_ECO_SDC=$(FLOW_SDC) \
	    $(FLOW_LATE) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$${round}_func || exit 1; \
	  shift=$$(cat $(FLOW_REPORTS)/eco_caltrg_shift_changes.txt) && \
	  func=$$(cat $(FLOW_REPORTS)/eco_caltrg_func_changes.txt) || exit 1; \
	  echo "ECO round $$round: $$shift cells changed in shift, $$func in func" \
	    | tee -a $(FLOW_REPORTS)/eco_rounds.txt; \
	  if [ "$$shift" = 0 ] && [ "$$func" = 0 ]; then break; fi; \
	  if [ "$$round" = "$(lastword $(FLOW_ECO_ROUNDS))" ]; then \
	    echo "ECO rounds did not settle: round $$round still changed $$shift cells in shift and $$func in func" \
	      | tee -a $(FLOW_REPORTS)/eco_rounds.txt; \
	  fi; \
	  source=6_1_fill; \
	done
	test $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/5_route.odb
	$(call FLOW_MODES,$(FLOW_RESULTS)/6_1_fill.odb,CALTRG_SPEF=$(FLOW_RESULTS)/6_1_fill,6_0_modes)
	$(FLOW_LATE) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: cts grt route eco final
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/eco.done

# Hand-off views, each timing view in a session with one corner loaded
# Scratch files and logs go to FLOW_VIEWS_WORK, and build/views holds only
# what the chip receives. The frozen outline is given here once, for the
# abstract's check.
FLOW_VIEWS_WORK := $(FLOW_WORK)/views
FLOW_VIEWS_OUTLINE := 1567.20 990.36
FLOW_FAST_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
FLOW_VIEWS_RUN = env CALTRG_ODB=$(FLOW_FINAL) CALTRG_VIEWS=$(FLOW_VIEWS) CALTRG_VIEWS_WORK=$(FLOW_VIEWS_WORK) \
  $(FLOW_LATE) NUM_CORES=2 LOG_DIR=$(FLOW_VIEWS_WORK)/logs run

.PHONY: views views-check
views: $(FLOW_STAMPS)/eco.done
	rm -rf $(FLOW_VIEWS) $(FLOW_VIEWS_WORK)
	mkdir -p $(FLOW_VIEWS) $(FLOW_VIEWS_WORK)/logs
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/caltrg.gds
	env CALTRG_SPEF=$(FLOW_VIEWS)/caltrg $(FLOW_VIEWS_RUN) RUN_SCRIPT=$(FLOW_DIR)/spef.tcl RUN_LOG_NAME_STEM=spef
	for mode in func shift; do \
	  env CALTRG_MODE=$$mode CALTRG_VIEW_SDC=$(FLOW_ROOT)/constraints/caltrg_$$mode.sdc \
	    $(FLOW_VIEWS_RUN) CORNERS="slow fast" RUN_SCRIPT=$(FLOW_DIR)/view_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done
	grep -v -e "^set_driving_cell" -e "^set_input_delay" -e "^set_output_delay" \
	  $(FLOW_VIEWS)/caltrg_func.sdc > $(FLOW_VIEWS_WORK)/model.sdc
	for corner in slow fast; do \
	  $(FLOW_VIEWS_RUN) CORNERS=$$corner RUN_SCRIPT=$(FLOW_DIR)/view_input_edge.tcl \
	    RUN_LOG_NAME_STEM=input_edge_$$corner || exit 1; \
	  env CALTRG_MODEL_SDC="$(FLOW_VIEWS_WORK)/model.sdc $(FLOW_VIEWS_WORK)/input_edge_$$corner.sdc" \
	    $(FLOW_VIEWS_RUN) CORNERS=$$corner RUN_SCRIPT=$(FLOW_DIR)/timing_model.tcl \
	    RUN_LOG_NAME_STEM=lib_$$corner || exit 1; \
	done
	$(FLOW_VIEWS_RUN) CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views
	$(MAKE) --no-print-directory views-check
	ls -l $(FLOW_VIEWS)

# The views against each other and against the routed block
views-check:
	python3 $(FLOW_ROOT)/scripts/view_lef_check.py --outline $(FLOW_VIEWS_OUTLINE) \
	  $(FLOW_VIEWS)/caltrg.lef $(FLOW_VIEWS)/caltrg.gds $(FLOW_VIEWS)/caltrg.v
	python3 $(FLOW_ROOT)/scripts/view_timing_check.py --views $(FLOW_VIEWS) --work $(FLOW_VIEWS_WORK) \
	  --script $(FLOW_DIR)/view_timing.tcl --slow-libs "$(FLOW_SLOW_LIBS)" --fast-libs "$(FLOW_FAST_LIBS)"

# Sign-off from synthesis, then the project's own checks and the clock power
# report. Each runs whatever the others' verdicts, and the target fails if
# any of them did. The GDS antenna check runs beside the sign-off command
# with 4 threads, and its output follows the other checks.
.PHONY: signoff
signoff: $(FLOW_STAMPS)/eco.done
	cd $(FLOW_ROOT); status=0; mkdir -p build/own; \
	OWN_THREADS=4 $(MAKE) --no-print-directory own-gds-antennas > build/own/gds_antennas.txt 2>&1 & antennas=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out gds-antennas,$(OWN_CHECKS))" || status=1; \
	wait $$antennas; antenna_status=$$?; cat build/own/gds_antennas.txt; \
	if [ $$antenna_status != 0 ]; then echo "own check failed: gds-antennas"; status=1; fi; \
	$(MAKE) --no-print-directory own-clock-power || status=1; \
	exit $$status

# Layout pictures for the run records and the README
.PHONY: pictures
pictures: $(FLOW_STAMPS)/eco.done
	cd $(FLOW_WORK) && CALTRG_ODB=$(FLOW_PLACED) CALTRG_FLOW=$(FLOW_DIR) CALTRG_PNG=$(FLOW_ROOT)/runs/closure-placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl
	cd $(FLOW_WORK) && CALTRG_ODB=$(FLOW_FINAL) CALTRG_FLOW=$(FLOW_DIR) CALTRG_PNG=$(FLOW_ROOT)/runs/closure-routed.png \
	  CALTRG_ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl
	cd $(FLOW_WORK) && CALTRG_ODB=$(FLOW_FINAL) CALTRG_FLOW=$(FLOW_DIR) CALTRG_PNG=$(FLOW_ROOT)/runs/caltrg.png \
	  CALTRG_PNG_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl
