# Release 1.6 function: the patch on a copy of release 1.5's sources, its synthesis and its
# checks. It runs from a checkout of commit c83ddc0, whose sources are release 1.5's.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/trigger_subset.patch
ECO_CONFIG := signoff/caltrg_metal.toml
ECO_FLOW := $(abspath $(ECO_DIR)/flow)
ECO_RELEASE_DESIGN := $(ECO_DIR)/release-rtl/design.json

.PHONY: eco-source eco-model eco-synth eco-function eco-mutants eco-bench-old

# Patched copy
# The copy starts from an empty folder, so the patch never meets a copy that it already changed.
# It must apply exactly: a reject fails, and so does a hunk placed by fuzz or at an offset.
eco-source:
	rm -rf $(ECO_SOURCE) $(dir $(ECO_RELEASE_DESIGN))
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=__pycache__ rtl model tb tests design.json | tar -x -C $(ECO_SOURCE)
	set -o pipefail; patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) | tee $(ECO_DIR)/patch.log
	! grep -E "offset|fuzz" $(ECO_DIR)/patch.log
	$(PYTHON) eco/source_design.py $(ECO_SOURCE) --rtl . --out $(ECO_RELEASE_DESIGN)
	$(PYTHON) eco/source_design.py $(ECO_SOURCE)

# Model tests, and the patched cases against a fresh run of the patched generator
eco-model: eco-source
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model
	rm -rf $(ECO_DIR)/cases-check
	cp -r $(ECO_SOURCE) $(ECO_DIR)/cases-check
	$(PYTHON) $(ECO_DIR)/cases-check/tests/gen_cases.py
	diff -r $(ECO_SOURCE)/tests/cases $(ECO_DIR)/cases-check/tests/cases

# Synthesis of the copy with the flow's own synthesis step, in a work folder of its own
# The copy's RTL is given on the command line, which overrides the flow's
# list from design.json, so the flow's files stay those of release 1.5.
ECO_RTL = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(ECO_SOURCE)/design.json)
ECO_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(ECO_RTL))"

eco-synth: eco-source
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; $(PYTHON) $(FLOW_DIR)/outline.py $(ECO_FLOW)/results/ihp-sg13g2/caltrg/base/1_2_yosys.v \
	  $(FLOW_SLOW_LIBS) | tee $(ECO_FLOW)/reports/ihp-sg13g2/caltrg/base/synth_area.txt

# RTL and bench of the revision on the sign-off command
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only design,bench -j $(NUM_CORES) --out build/signoff/metal-function

eco-mutants: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/metal-mutants

# The revision's bench and cases on release 1.5's RTL must fail in the bench and nowhere else
eco-bench-old: eco-source
	set -o pipefail; ! signoff run $(ECO_CONFIG) --only design,bench -j $(NUM_CORES) \
	  -D design_file=$(ECO_RELEASE_DESIGN) --out build/signoff/metal-bench-old | tee $(ECO_DIR)/bench-old.log
	grep -q "^PASS  design" $(ECO_DIR)/bench-old.log
	grep -q "^FAIL  bench" $(ECO_DIR)/bench-old.log
