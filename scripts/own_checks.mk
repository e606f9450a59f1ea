# ------------------------------------------------------------------------------
# own_checks.mk  Four-state, scan shift and cell count checks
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

.PHONY: own-checks own-checks-cases xcheck xcheck-case scan-shift scan-shift-case cell-count cell-count-case

own-checks: xcheck scan-shift cell-count

own-checks-cases: xcheck-case scan-shift-case cell-count-case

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
