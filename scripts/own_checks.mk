# ------------------------------------------------------------------------------
# own_checks.mk  Reset, scan, cell count, utilization and clock checks
# ------------------------------------------------------------------------------
# The checks read whatever the flow has left in FLOW_OUT and rebuild nothing.
# A missing file fails them.

FLOW_OUT     ?= build/flow
DESIGN_JSON  ?= design.json
PYTHON_EXE   ?= python3
CHECKS_OUT   ?= build/checks
SCAN_NETLIST ?= $(FLOW_OUT)/6_scan_stitch.v
SCAN_CHAINS  ?= $(FLOW_OUT)/6_scan_stitch.chains.json
CELL_STAT    ?= $(FLOW_OUT)/1_synth.stat.txt
CELL_NETLIST ?= $(FLOW_OUT)/7_dpl.v

.PHONY: own-checks own-checks-cases xcheck xcheck-case scan-shift scan-shift-case cell-count cell-count-case unit-cells \
        utilization utilization-case clock-insertion clock-insertion-case

own-checks: xcheck scan-shift cell-count utilization clock-insertion

own-checks-cases: xcheck-case scan-shift-case cell-count-case utilization-case clock-insertion-case

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
xcheck:
	scripts/xcheck --design $(DESIGN_JSON) --out $(CHECKS_OUT)/xcheck

# The TPC output register without its reset must be reported as unknown, with
# status 1 and not as a run that could not start.
xcheck-case:
	@mkdir -p $(CHECKS_OUT)
	@scripts/xcheck --design $(DESIGN_JSON) --out $(CHECKS_OUT)/xcheck_case \
	  --patch tests/cases/xcheck/tpc_valid_no_reset.patch > $(CHECKS_OUT)/xcheck_case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $(CHECKS_OUT)/xcheck_case.log; \
	    echo "xcheck gave status $$status on the bad case, expected 1"; exit 1; fi
	@grep -q '^XCHECK unknown at .*: tpc_valid = x' $(CHECKS_OUT)/xcheck_case.log
	@echo "xcheck fails on the bad case as expected"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-shift:
	scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_OUT)/scan

# The case takes flip-flops off one chain of the current chains file, so the
# pattern must come out later than that chain's listed length.
scan-shift-case:
	@mkdir -p $(CHECKS_OUT)/scan_case
	@$(PYTHON_EXE) -c 'import json, sys; \
	  chains = json.load(open(sys.argv[1])); edit = json.load(open(sys.argv[2])); \
	  chain = chains["chains"][edit["chain"]]; \
	  flops = [n for n, item in enumerate(chain) if "flop" in item]; \
	  [chain.pop(n) for n in reversed(flops[-edit["flops_removed"]:])]; \
	  json.dump(chains, open(sys.argv[3], "w"))' \
	  $(SCAN_CHAINS) tests/cases/scan/off_by_one.json $(CHECKS_OUT)/scan_case/off_by_one.chains.json
	@scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(CHECKS_OUT)/scan_case/off_by_one.chains.json \
	  --out $(CHECKS_OUT)/scan_case > $(CHECKS_OUT)/scan_case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $(CHECKS_OUT)/scan_case.log; \
	    echo "scan shift gave status $$status on the bad case, expected 1"; exit 1; fi
	@grep -E '^SCAN chain 3: ' $(CHECKS_OUT)/scan_case.log
	@grep -qE '^SCAN chain 3: .* [1-9][0-9]* mismatches$$' $(CHECKS_OUT)/scan_case.log
	@! grep -E '^SCAN chain [0-24-7]: .* [1-9][0-9]* mismatches$$' $(CHECKS_OUT)/scan_case.log
	@echo "scan shift fails on the bad case as expected"

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------
cell-count:
	$(PYTHON_EXE) scripts/cell_count.py $(CELL_STAT) $(CELL_NETLIST)

# Placed cells of each unit against the plan, for the specification's table
UNIT_DB     ?= $(FLOW_OUT)/7_dpl.odb
UNIT_SCOPES ?= $(FLOW_OUT)/1_synth.scopes.json

unit-cells: $(UNIT_DB)
	$(PYTHON_EXE) scripts/unit_cells.py $(UNIT_DB) $(UNIT_SCOPES) $(CHECKS_OUT)/units

# A statistics report with a cell name cut off must not parse.
cell-count-case:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON_EXE) scripts/cell_count.py tests/cases/cells/cut_synth.stat.txt $(CELL_NETLIST) \
	  > $(CHECKS_OUT)/cell_count_case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(CHECKS_OUT)/cell_count_case.log; \
	    echo "cell count gave status $$status on the bad case, expected 2"; exit 1; fi
	@grep -q 'cut_synth.stat.txt:32: line not understood' $(CHECKS_OUT)/cell_count_case.log
	@echo "cell count fails on the bad case as expected"

# ------------------------------------------------------------------------------
# Core utilization
# ------------------------------------------------------------------------------
# This check and the next run OPENROAD, and read FUNC_SDC, as set in
# flow/flow.mk.
UTIL_FLOORPLAN_DB ?= $(FLOW_OUT)/2_floorplan.odb
UTIL_DB           ?= $(FLOW_OUT)/final.odb
UTIL_CASE_OUT      = $(CHECKS_OUT)/utilization_case

utilization:
	@mkdir -p $(CHECKS_OUT)
	@UTIL_FLOORPLAN_DB=$(UTIL_FLOORPLAN_DB) UTIL_DB=$(UTIL_DB) $(OPENROAD) scripts/utilization.tcl \
	  | tee $(CHECKS_OUT)/utilization.log; exit $${PIPESTATUS[0]}

# A copy of the floorplan with its core cut to 90% each way must fail on its
# starting utilization, and a database cut short must not be read. Both give
# status 1.
utilization-case:
	@mkdir -p $(UTIL_CASE_OUT)
	@CASE_SOURCE=$(UTIL_FLOORPLAN_DB) CASE_DB=$(UTIL_CASE_OUT)/small_core.odb \
	  $(OPENROAD) tests/cases/utilization/small_core.tcl > $(UTIL_CASE_OUT)/small_core.write.log 2>&1 \
	  || { tail -20 $(UTIL_CASE_OUT)/small_core.write.log; exit 1; }
	@head -c 2000000 $(UTIL_FLOORPLAN_DB) > $(UTIL_CASE_OUT)/cut.odb
	@for case in small_core cut; do \
	  UTIL_FLOORPLAN_DB=$(UTIL_CASE_OUT)/$$case.odb UTIL_DB=$(UTIL_FLOORPLAN_DB) \
	    $(OPENROAD) scripts/utilization.tcl > $(UTIL_CASE_OUT)/$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $(UTIL_CASE_OUT)/$$case.log; \
	    echo "utilization check gave status $$status on $$case.odb, expected 1"; exit 1; fi; \
	done
	@grep -E '^UTILIZATION FAIL: starting utilization 6[0-9]\.[0-9]+% ' $(UTIL_CASE_OUT)/small_core.log
	@grep -qE '^UTILIZATION CANNOT RUN: cannot read .*/cut\.odb' $(UTIL_CASE_OUT)/cut.log
	@echo "utilization check fails on both bad databases as expected"

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------
# The routed database is checked with its extracted SPEF, for example
# make clock-insertion INSERTION_SPEF=... , and without one the placement
# estimate is used. INSERTION_CORNER=typ or fast times it at another corner,
# with that corner's SPEF.
INSERTION_DB        ?= $(FLOW_OUT)/final.odb
INSERTION_SPEF      ?=
INSERTION_CORNER    ?= slow
INSERTION_PLACED_DB ?= $(FLOW_OUT)/7_dpl.odb
INSERTION_TREE_DB   ?= $(FLOW_OUT)/8_cts.odb
INSERTION_CASE_OUT   = $(CHECKS_OUT)/insertion_case

clock-insertion:
	@mkdir -p $(CHECKS_OUT)
	@INSERTION_DB=$(INSERTION_DB) INSERTION_SPEF=$(INSERTION_SPEF) FUNC_SDC=$(FUNC_SDC) \
	  INSERTION_CORNER=$(INSERTION_CORNER) $(OPENROAD) scripts/clock_insertion.tcl \
	  | tee $(CHECKS_OUT)/clock_insertion_$(INSERTION_CORNER).log; exit $${PIPESTATUS[0]}

# The placed database has no tree, a database cut short cannot be read, and
# a corner without libraries cannot be timed, so these give status 2. The tree
# database with core_clk made 3 ns late at its source must fail with status 1.
# INSERTION_SPEF is cleared, because make passes a command-line setting on to
# the cases, whose databases must take the placement estimate.
clock-insertion-case:
	@mkdir -p $(INSERTION_CASE_OUT)
	@head -c 2000000 $(INSERTION_TREE_DB) > $(INSERTION_CASE_OUT)/cut.odb
	@for case in placed:$(INSERTION_PLACED_DB):$(FUNC_SDC):2 cut:$(INSERTION_CASE_OUT)/cut.odb:$(FUNC_SDC):2 \
	             late:$(INSERTION_TREE_DB):tests/cases/insertion/late_clock.sdc:1; do \
	  IFS=: read name database sdc expected <<< "$$case"; \
	  INSERTION_DB=$$database FUNC_SDC=$$sdc INSERTION_SPEF= INSERTION_CORNER=slow $(OPENROAD) scripts/clock_insertion.tcl \
	    > $(INSERTION_CASE_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne $$expected ]; then tail -20 $(INSERTION_CASE_OUT)/$$name.log; \
	    echo "clock insertion check gave status $$status on the $$name case, expected $$expected"; exit 1; fi; \
	done
	@INSERTION_DB=$(INSERTION_TREE_DB) FUNC_SDC=$(FUNC_SDC) INSERTION_SPEF= INSERTION_CORNER=nominal \
	  $(OPENROAD) scripts/clock_insertion.tcl > $(INSERTION_CASE_OUT)/corner.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then tail -20 $(INSERTION_CASE_OUT)/corner.log; \
	    echo "clock insertion check gave status $$status on the corner case, expected 2"; exit 1; fi
	@grep -q '^INSERTION CANNOT RUN: no clock tree: ' $(INSERTION_CASE_OUT)/placed.log
	@grep -qE '^INSERTION CANNOT RUN: cannot read .*/cut\.odb' $(INSERTION_CASE_OUT)/cut.log
	@grep -q '^INSERTION CANNOT RUN: no corner nominal' $(INSERTION_CASE_OUT)/corner.log
	@grep -E '^INSERTION FAIL: latest arrival core_clk ([3-9]|[1-9][0-9])\.[0-9]+ ns' $(INSERTION_CASE_OUT)/late.log
	@echo "clock insertion check fails on all four bad inputs as expected"
