# ------------------------------------------------------------------------------
# Makefile  Tahr-RAKE build, checks and sign-off
# ------------------------------------------------------------------------------
SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/rake.toml
JOBS       ?= 8

.PHONY: all cases model-test formal bench test early ci signoff views clean-signoff

all: place

include flow/flow.mk
include flow/views.mk
include scripts/own_checks.mk
include scripts/checks.mk
include scripts/view_checks.mk

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) -m model.make_cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# The mutant proof must pass with legal sample spacing and fail without it
formal:
	@mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/sample_register sample_register.sby legal
	cd tests/formal && ! sby -f --prefix ../../build/formal/sample_register sample_register.sby back_to_back

# ------------------------------------------------------------------------------
# Bench and CI checks
# ------------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench -j $(JOBS) --out build/signoff/bench

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci

early: $(FLOW_OUT)/6_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/6_scan_stitch.odb -j $(JOBS)

ci: model-test test ci-flow early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Rebuilds whatever the flow lacks, through GDS and the hand-off views, runs
# signoff in full and then every check of the project's own on the routed
# design, and fails if any of them fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_OUT  = build/signoff/rake
SIGNOFF_ARGS ?=
ROUTED_CHECKS = own-checks own-checks-cases gating gating-case power-runs power power-case view-checks view-checks-cases
ROUTED_SETTINGS = CELL_NETLIST=$(FLOW_OUT)/7_dpl.v GATING_NETLIST=$(FLOW_OUT)/final.v \
                  POWER_DB=$(FLOW_OUT)/final.odb POWER_MEASURED=build/signoff/power_ \
                  INSERTION_DB=$(FLOW_OUT)/final.odb INSERTION_SPEF=$(FLOW_OUT)/views/rake_slow.spef

signoff: gds views
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k --no-print-directory $(ROUTED_CHECKS) $(ROUTED_SETTINGS) || status=1; \
	exit $$status
