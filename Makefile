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

# The gated sample registers must give every finger read the sample of the
# ungated ones, and must not when a finger may read a sample that arrived in
# the cycle before its assignment.
# The bank adder proof must pass with legal grants and end in a counterexample
# (status 2, not a time-out or an error) without them or with a broken sum.
BANK_BAD_TASKS := two_grants same_bank broken_sum

# The skip of untouched banks must pass with the combiner's sweep and end in a
# counterexample with free sweep writes or with the clean flag stuck at 1.
SKIP_BAD_TASKS := free_sweep always_clean

# A TPC round in flight must hold its map or a drop while no finger that has
# left is assigned again (control mutant 103 of the draw), and the claim must
# end in a counterexample when a finger comes back.
TPC_BAD_TASKS := returned

# Mutant 14 of the draw (bit 5 of the Q component's sum stuck at 0 in its
# compare with +32767) must be equivalent to the design, and the same fault on
# bit 15 must not be: its log must name unproven pairs.
# The work gate enable of a finger must imply its track gate enable (mutant 10
# of the draw, in the feed enable), and the converse must fail.
COMPARE_MUTANT = script bank_adder_compare_front.ys; \
  mutate -mode const0 -module mutant -cell mutated_compare_0 -port A -portbit

formal:
	@mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/sample_register sample_register.sby legal
	cd tests/formal && ! sby -f --prefix ../../build/formal/sample_register sample_register.sby assigned_late
	cd tests/formal && sby -f --prefix ../../build/formal/bank_rmw bank_rmw.sby legal reach
	cd tests/formal && for task in $(BANK_BAD_TASKS); do \
	  sby -f --prefix ../../build/formal/bank_rmw bank_rmw.sby $$task; \
	  status=$$?; \
	  test $$status -eq 2 || { echo "bank_rmw $$task: status $$status, expected a counterexample"; exit 1; }; \
	done
	cd tests/formal && sby -f --prefix ../../build/formal/bank_skip bank_skip.sby prove never_clean reach
	cd tests/formal && for task in $(SKIP_BAD_TASKS); do \
	  sby -f --prefix ../../build/formal/bank_skip bank_skip.sby $$task; \
	  status=$$?; \
	  test $$status -eq 2 || { echo "bank_skip $$task: status $$status, expected a counterexample"; exit 1; }; \
	done
	cd tests/formal && yosys -q -l ../../build/formal/bank_adder_compare.log \
	  -p "$(COMPARE_MUTANT) 5; script bank_adder_compare_back.ys"
	cd tests/formal && { ! yosys -q -l ../../build/formal/bank_adder_compare_bad.log \
	  -p "$(COMPARE_MUTANT) 15; script bank_adder_compare_back.ys" >/dev/null 2>&1; } && \
	  grep -q "unproven .equiv cells in 'equiv_status -assert'" ../../build/formal/bank_adder_compare_bad.log
	cd tests/formal && sby -f --prefix ../../build/formal/finger_feed finger_feed.sby claim
	cd tests/formal && sby -f --prefix ../../build/formal/finger_feed finger_feed.sby converse; \
	  status=$$?; \
	  test $$status -eq 2 || { echo "finger_feed converse: status $$status, expected a counterexample"; exit 1; }
	cd tests/formal && sby -f --prefix ../../build/formal/tpc_free tpc_free.sby prove reach
	cd tests/formal && for task in $(TPC_BAD_TASKS); do \
	  sby -f --prefix ../../build/formal/tpc_free tpc_free.sby $$task; \
	  status=$$?; \
	  test $$status -eq 2 || { echo "tpc_free $$task: status $$status, expected a counterexample"; exit 1; }; \
	done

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
# Unassignment probe of the TPC unit
# ------------------------------------------------------------------------------
# A traced rerun of the three unassignment cases that prints the TPC unit's
# set sums, kept out of the bench, test and ci. The tpc run of the bench plays
# the open case's scenario in its slot 6 round (bench cases document). The
# run status is non-zero when any case's TPC command, soft bits or reads
# differ from the model, or a case cannot run. PROBE_CASES picks cases.
PROBE_OUT    ?= build/unassign
PROBE_CASES  ?= open kept before
PROBE_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROBE_MODELS  = $(PROBE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(PROBE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PROBE_RTL     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBE_SOURCES = $(PROBE_MODELS) $(PROBE_RTL) tb/rake_tb.sv tests/unassign/unassign_tb.sv

.PHONY: probe-unassign probe-unassign-cases

probe-unassign-cases:
	$(PYTHON) -m tests.unassign.make_cases

$(PROBE_OUT)/obj/unassign: $(PROBE_SOURCES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 2; }
	@mkdir -p $(PROBE_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module unassign_tb --Mdir $(PROBE_OUT)/obj -o unassign -j 3 \
	  $(PROBE_SOURCES) > $(PROBE_OUT)/build.log 2>&1 || { tail -20 $(PROBE_OUT)/build.log; exit 2; }

probe-unassign: $(PROBE_OUT)/obj/unassign
	@status=0; \
	for name in $(PROBE_CASES); do \
	  log=$(PROBE_OUT)/$$name.log; \
	  timeout 600 $(PROBE_OUT)/obj/unassign +test=unassign/$$name +period_ns=8.138 +verilator+quiet > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^UNASSIGN|^ERROR' $$log | sed "s|^|$$name: |"; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$name: $${verdict:-no verdict} (status $$run)"; \
	  if [ $$run -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Combiner bench
# ------------------------------------------------------------------------------
# Runs of the combiner's stop and its owed zeros that the locked bench cannot
# play: a CTRL.run stop on every core_clk edge of a sample period, and more
# than 65,535 lost symbols. stop_sweep is also an extra bench of signoff, and
# owed_zeros stays out of it because it takes about a minute. The status is
# non-zero when a run fails, an assertion fails or a run cannot build or end.
COMBINER_OUT     ?= build/combiner
COMBINER_RUNS    ?= stop_sweep owed_zeros
COMBINER_SOURCES  = $(PROBE_MODELS) $(PROBE_RTL) tests/combiner/combiner_tb.sv

.PHONY: combiner-bench

$(COMBINER_OUT)/obj/combiner_tb: $(COMBINER_SOURCES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 2; }
	@mkdir -p $(COMBINER_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module combiner_tb --Mdir $(COMBINER_OUT)/obj -o combiner_tb -j 2 \
	  $(COMBINER_SOURCES) > $(COMBINER_OUT)/build.log 2>&1 || { tail -20 $(COMBINER_OUT)/build.log; exit 2; }

combiner-bench: $(COMBINER_OUT)/obj/combiner_tb
	@status=0; \
	for name in $(COMBINER_RUNS); do \
	  log=$(COMBINER_OUT)/$$name.log; \
	  timeout 600 $(COMBINER_OUT)/obj/combiner_tb +test=$$name +period_ns=8.138 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^ERROR|Assertion failed' $$log | head -5 | sed "s|^|$$name: |"; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$name: $${verdict:-no verdict} (status $$run)"; \
	  if [ $$run -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Long bench
# ------------------------------------------------------------------------------
# Cases longer than the locked bench's 131,072 samples, whose samples.hex holds
# one reference frame that repeats. tpc_return is also an extra bench of
# signoff. The status is non-zero when a run fails or cannot build or end.
LONG_OUT     ?= build/long
LONG_RUNS    ?= tpc_return stop_pair
LONG_SOURCES  = $(PROBE_MODELS) $(PROBE_RTL) tests/long/long_tb.sv

.PHONY: long-bench

$(LONG_OUT)/obj/long_tb: $(LONG_SOURCES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 2; }
	@mkdir -p $(LONG_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module long_tb --Mdir $(LONG_OUT)/obj -o long_tb -j 2 \
	  $(LONG_SOURCES) > $(LONG_OUT)/build.log 2>&1 || { tail -20 $(LONG_OUT)/build.log; exit 2; }

long-bench: $(LONG_OUT)/obj/long_tb
	@status=0; \
	for name in $(LONG_RUNS); do \
	  log=$(LONG_OUT)/$$name.log; \
	  timeout 900 $(LONG_OUT)/obj/long_tb +test=$$name +period_ns=8.138 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^ERROR|Assertion failed' $$log | head -5 | sed "s|^|$$name: |"; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$name: $${verdict:-no verdict} (status $$run)"; \
	  if [ $$run -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Rebuilds whatever the flow lacks, through GDS and the hand-off views, runs
# signoff in full and then every check of the project's own on the routed
# design, and fails if any of them fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_OUT  = build/signoff/rake
SIGNOFF_ARGS ?=
ROUTED_CHECKS = own-checks own-checks-cases gating gating-case power-runs power power-case power-split power-split-case view-checks view-checks-cases
ROUTED_SETTINGS = CELL_NETLIST=$(FLOW_OUT)/7_dpl.v GATING_NETLIST=$(FLOW_OUT)/final.v \
                  POWER_DB=$(FLOW_OUT)/final.odb POWER_MEASURED=build/signoff/power_ \
                  INSERTION_DB=$(FLOW_OUT)/final.odb INSERTION_SPEF=$(FLOW_OUT)/views/rake_slow.spef

signoff: gds views
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k --no-print-directory $(ROUTED_CHECKS) $(ROUTED_SETTINGS) || status=1; \
	exit $$status
