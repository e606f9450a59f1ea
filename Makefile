# ------------------------------------------------------------------------------
# Makefile  Tahr-RAKE build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/rake.toml
JOBS       ?= 8

.PHONY: all cases model-test bench test early ci signoff views clean-signoff

all: place

include flow/flow.mk
include scripts/own_checks.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) -m model.make_cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# ------------------------------------------------------------------------------
# Bench and CI checks
# ------------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(JOBS) --out build/signoff/bench

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci

early: $(FLOW_OUT)/6_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/6_scan_stitch.odb -j $(JOBS)

ci: model-test test ci-flow early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)
