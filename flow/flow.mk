# Physical design of CALTRG with OpenROAD-flow-scripts, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/caltrg/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/caltrg/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_CORES := 4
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
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/flow.mk
FLOW_FLOORPLAN_INPUTS := $(addprefix $(FLOW_DIR)/,caltrg.tcl tracks.tcl fastroute.tcl \
  scan_swap.tcl macro_place.tcl fence.tcl rows.tcl pdn.tcl)
FLOW_PLACE_INPUTS := $(addprefix $(FLOW_DIR)/,pins.tcl scan_stitch.tcl group_buffers.tcl)

# Input digests
# A digest file is rewritten only when the content of its stage's inputs
# changes, so a stage reruns on a real change and never on a mere touch.
define flow_digest
$(FLOW_STAMPS)/$(1).sum: flow-always
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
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
