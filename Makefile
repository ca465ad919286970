# CALTRG build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/caltrg.toml

.PHONY: all model cases cases-check function gating mutants ci signoff clean

all: function

# Reference model and generated cases
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be what the generator writes, and agree with the model
cases-check: cases
	git diff --exit-code -- tests/cases
	$(PYTHON) model/caltrg_model.py --check tests/cases/random tests/cases/corners tests/cases/config

# RTL, bench and mutants on the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/function

# Clock-gate and SRAM strobe checks, which read internal names and so run
# outside the sign-off bench
gating:
	$(PYTHON) tb/gating.py --out build/gating -j $(NUM_CORES)

# Every patch in tests/cases/mutants must make the gating bench fail
.PHONY: gating-mutants
gating-mutants:
	$(PYTHON) tests/gating_mutants.py --out build/gating-mutants -j 2

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES) --out build/signoff/mutants

# Equivalence proofs of the mutant survivors that neither a port nor a gate enable shows, and the
# counters' wrap. They run outside CI, and a proof that fails, errs or times out fails the target.
PROOFS := $(patsubst tests/formal/%.sby,%,$(wildcard tests/formal/*.sby))

proofs: $(addprefix proof-,$(PROOFS))

proof-%: FORCE
	@mkdir -p build/formal
	@cd tests/formal && sby -f $*.sby -d ../../build/formal/$* > ../../build/formal/$*.log 2>&1; \
	  status=$$?; \
	  echo "$$(tail -n 1 ../../build/formal/$*.log)"; \
	  exit $$status

FORCE:

include flow/flow.mk
include scripts/checks.mk

# Landing checks
ci: model cases-check gating gating-mutants mutants ci-place

clean:
	rm -rf build/*
