# CALTRG build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/caltrg.toml

.PHONY: all model cases cases-check function ci signoff clean

all: function

# Reference model and generated cases
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# RTL, bench and mutants on the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/function

-include flow/flow.mk

clean:
	rm -rf build/*
