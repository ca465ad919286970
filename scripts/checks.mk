# The project's own sign-off scripts, on the final layout

OWN_PYTHON ?= python3
OWN_RESULTS ?= build/flow/results/ihp-sg13g2/caltrg/base
OWN_REPORTS ?= build/flow/reports/ihp-sg13g2/caltrg/base
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := scan-shift reset-unknowns idle-power layout-power utilization clock-skew regfile-region top-metal2 spare-cells \
  clock-slew-limit gds-antennas

.PHONY: own-checks own-checks-selftest own-checks-faults own-clock-power $(addprefix own-,$(OWN_CHECKS))

# Every script runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-scan-shift:
	$(OWN_PYTHON) scripts/scan_shift.py --odb $(OWN_RESULTS)/6_final.odb --chains $(OWN_REPORTS)/scan_chains.txt

own-reset-unknowns:
	$(OWN_PYTHON) scripts/reset_unknowns.py --netlist $(OWN_RESULTS)/1_2_yosys.v

own-idle-power:
	$(OWN_PYTHON) scripts/idle_power.py --odb $(OWN_RESULTS)/6_final.odb

own-layout-power:
	$(OWN_PYTHON) scripts/layout_power.py --odb $(OWN_RESULTS)/6_final.odb --netlist $(OWN_RESULTS)/6_final.v \
	  --sdc $(OWN_RESULTS)/6_final.sdc --spef-typ $(OWN_RESULTS)/6_final.spef --spef-slow $(OWN_RESULTS)/6_1_fill_slow.spef

own-utilization:
	$(OWN_PYTHON) scripts/utilization.py --netlist $(OWN_RESULTS)/1_2_yosys.v \
	  --placed $(OWN_RESULTS)/3_place.odb --final $(OWN_RESULTS)/6_final.odb

own-clock-skew:
	$(OWN_PYTHON) scripts/clock_skew.py --odb $(OWN_RESULTS)/6_final.odb

own-regfile-region:
	$(OWN_PYTHON) scripts/regfile_region.py --odb $(OWN_RESULTS)/6_final.odb --netlist $(OWN_RESULTS)/1_2_yosys.v

own-spare-cells:
	$(OWN_PYTHON) scripts/spare_cells.py --placed $(OWN_RESULTS)/3_place.odb --final $(OWN_RESULTS)/6_final.odb

own-top-metal2:
	$(OWN_PYTHON) scripts/top_metal2.py --gds $(OWN_RESULTS)/6_final.gds --odb $(OWN_RESULTS)/6_final.odb

own-clock-slew-limit:
	$(OWN_PYTHON) scripts/clock_slew_limit.py

# The kit's deck, made strict, on the whole GDS. It takes over half an hour,
# so make signoff runs it beside the sign-off command.
own-gds-antennas:
	$(OWN_PYTHON) scripts/gds_antennas.py --gds $(OWN_RESULTS)/6_final.gds --odb $(OWN_RESULTS)/6_final.odb

# A report, not a check, so it stays out of OWN_CHECKS. It exits non-zero
# only when it cannot measure. It reads the reports and VCDs of
# own-layout-power, which must have run on the same database first.
OWN_WORK ?= build/own

own-clock-power:
	$(OWN_PYTHON) scripts/clock_power.py --odb $(OWN_RESULTS)/6_final.odb --netlist $(OWN_RESULTS)/6_final.v \
	  --sdc $(OWN_RESULTS)/6_final.sdc --spef $(OWN_RESULTS)/6_final.spef --spef-slow $(OWN_RESULTS)/6_1_fill_slow.spef \
	  --layout-power $(OWN_WORK)/layout_power --csv $(OWN_WORK)/clock_power/clock_power.csv

# Each script against a bad input. The quick set takes under a minute. The
# scan and power faults need a Verilator build or whole-netlist power sessions,
# the clock power faults the results of own-layout-power, and the fingerprint
# and mask faults on the routed block hash the whole GDS, so they are left to
# the second. Test files go to the build folder.
own-checks-selftest:
	OWN_RESULTS=$(abspath $(OWN_RESULTS)) OWN_REPORTS=$(abspath $(OWN_REPORTS)) \
	  $(OWN_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(abspath $(OWN_WORK))/pytest -m "not slow" scripts/tests

own-checks-faults:
	OWN_RESULTS=$(abspath $(OWN_RESULTS)) OWN_REPORTS=$(abspath $(OWN_REPORTS)) \
	  $(OWN_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(abspath $(OWN_WORK))/pytest scripts/tests

# Release fingerprint and mask report
# A metal-only ECO on the release must leave every instance and every layer
# under Metal1 as the fingerprint holds them. The fingerprint is written from
# the release build and committed with it.
OWN_FINGERPRINT ?= eco/release-1.5.fingerprint.gz
OWN_METAL_RESULTS ?= build/flow/results/ihp-sg13g2/caltrg/metal
OWN_MASKS ?= build/masks
OWN_LAYOUT_JOBS ?= 2

.PHONY: fingerprint fingerprint-check masks

fingerprint:
	$(OWN_PYTHON) scripts/layout_fingerprint.py write --odb $(OWN_RESULTS)/6_final.odb --gds $(OWN_RESULTS)/6_final.gds \
	  --fingerprint $(OWN_FINGERPRINT) --jobs $(OWN_LAYOUT_JOBS)

fingerprint-check:
	$(OWN_PYTHON) scripts/layout_fingerprint.py compare --all-layers --odb $(OWN_RESULTS)/6_final.odb --gds $(OWN_RESULTS)/6_final.gds \
	  --fingerprint $(OWN_FINGERPRINT) --jobs $(OWN_LAYOUT_JOBS)

masks:
	$(OWN_PYTHON) scripts/mask_report.py --gds $(OWN_METAL_RESULTS)/6_final.gds --base-gds $(OWN_RESULTS)/6_final.gds \
	  --fingerprint $(OWN_FINGERPRINT) --report $(OWN_MASKS)/report.txt --jobs $(OWN_LAYOUT_JOBS)
