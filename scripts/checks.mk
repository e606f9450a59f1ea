# ------------------------------------------------------------------------------
# checks.mk  Power-ratio and clock-gating checks of the placed design
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose FLOW_OUT and
# PYTHON_EXE it uses.

POWER_OUT      ?= build/power
POWER_DB       ?= $(FLOW_OUT)/7_dpl.odb
POWER_SPEF     ?=
POWER_THREADS  ?= 4
POWER_MEASURED ?=
GATING_NETLIST ?= $(FLOW_OUT)/7_dpl.v

POWER_ARGS = --db $(POWER_DB) --out $(POWER_OUT) --threads $(POWER_THREADS) \
             $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(if $(POWER_MEASURED),--measured $(POWER_MEASURED))

.PHONY: power power-case power-runs power-split power-split-case power-estimate gating gating-case

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------
# The placed design is estimated from the RTL's activity. The routed design
# takes the sign-off tool's power of each workload (make power-runs), for
# example make power POWER_DB=build/flow/final.odb POWER_MEASURED=build/signoff/power_
power: $(POWER_DB)
	$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS)

power-runs:
	@status=0; \
	for run in workload idle partial; do \
	  $(SIGNOFF) run $(CONFIG) --only power -j $(JOBS) -D power_run=$$run --out build/signoff/power_$$run || status=1; \
	done; \
	exit $$status

ifneq ($(POWER_MEASURED),)
# The check must fail on a report that it cannot read, and on an idle run that
# is given the workload's report.
power-case: $(POWER_DB)
	@mkdir -p $(POWER_OUT)/cases
	@$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS) --report idle=tests/cases/power/truncated \
	  > $(POWER_OUT)/cases/truncated.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power check gave status $$status on the truncated report, expected 1"; exit 1; fi
	@$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS) --report idle=$(POWER_MEASURED)workload \
	  > $(POWER_OUT)/cases/borrowed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power check gave status $$status on a borrowed report, expected 1"; exit 1; fi
	@test -s tests/cases/power/measured_expected.txt
	@cat $(POWER_OUT)/cases/truncated.log $(POWER_OUT)/cases/borrowed.log \
	  | grep -xF -f tests/cases/power/measured_expected.txt \
	  | sort -u | diff - <(sort -u tests/cases/power/measured_expected.txt)
	@echo "power check fails on both bad reports as expected"
else
# The check must fail on a dump that it cannot read, and on an idle run that
# is given the activity of the workload. Every line of the case's expected.txt
# must appear in the two logs.
power-case: $(POWER_DB)
	@mkdir -p $(POWER_OUT)/cases
	@$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS) --vcd idle=tests/cases/power/garbled.vcd \
	  > $(POWER_OUT)/cases/garbled.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power check gave status $$status on the garbled dump, expected 1"; exit 1; fi
	@$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGS) --activity-from idle=workload \
	  > $(POWER_OUT)/cases/borrowed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power check gave status $$status on borrowed activity, expected 1"; exit 1; fi
	@cat $(POWER_OUT)/cases/garbled.log $(POWER_OUT)/cases/borrowed.log | grep -xF -f tests/cases/power/expected.txt \
	  | sort -u | diff - <(sort -u tests/cases/power/expected.txt)
	@echo "power check fails on both bad inputs as expected"
endif

# ------------------------------------------------------------------------------
# Power by class
# ------------------------------------------------------------------------------
# The sign-off tool's power of each workload, split by clock class on the
# routed netlist, for example make power-split POWER_MEASURED=build/signoff/power_
SPLIT_NETLIST ?= $(FLOW_OUT)/final.v
SPLIT_PREFIX   = $(or $(POWER_MEASURED),build/signoff/power_)
SPLIT_CASE     = $(POWER_OUT)/cases/split_truncated

power-split: $(SPLIT_NETLIST)
	$(PYTHON_EXE) scripts/power_split.py --netlist $(SPLIT_NETLIST) --measured $(SPLIT_PREFIX)

# The split must fail on a per-instance power file that ends in mid-line. The
# case takes the idle run's own report, so that only the file is at fault.
power-split-case: $(SPLIT_NETLIST)
	@rm -rf $(SPLIT_CASE) && mkdir -p $(SPLIT_CASE)/power
	@cp $(SPLIT_PREFIX)idle/report.json $(SPLIT_CASE)/
	@cp tests/cases/power/split_truncated/instances.tsv $(SPLIT_CASE)/power/
	@$(PYTHON_EXE) scripts/power_split.py --netlist $(SPLIT_NETLIST) --measured $(SPLIT_PREFIX) \
	  --report idle=$(SPLIT_CASE) > $(POWER_OUT)/cases/split_truncated.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power split gave status $$status on the truncated file, expected 1"; exit 1; fi
	@grep -xF -f tests/cases/power/split_expected.txt $(POWER_OUT)/cases/split_truncated.log \
	  | sort -u | diff - <(sort -u tests/cases/power/split_expected.txt)
	@echo "power split fails on the truncated file as expected"

# ------------------------------------------------------------------------------
# Power estimate before routing
# ------------------------------------------------------------------------------
# The clock-tree database, simulated at gate level in the bench. Routing waits
# for an idle ratio of 12% or less here. POWER_MEASURED compares each class
# with the sign-off tool's power of the routed design beside the database.
ESTIMATE_DB  = $(if $(filter command line environment,$(origin POWER_DB)),$(POWER_DB),$(FLOW_OUT)/8_cts.odb)
ESTIMATE_OUT ?= build/power_estimate

power-estimate: $(ESTIMATE_DB)
	$(PYTHON_EXE) scripts/power_estimate.py --db $(ESTIMATE_DB) --out $(ESTIMATE_OUT) --threads $(POWER_THREADS) \
	  $(if $(POWER_MEASURED),--measured $(POWER_MEASURED))

# ------------------------------------------------------------------------------
# Clock gating share
# ------------------------------------------------------------------------------
gating: $(GATING_NETLIST)
	$(PYTHON_EXE) scripts/gating_share.py $(GATING_NETLIST)

gating-case:
	@mkdir -p $(POWER_OUT)/cases
	@for case in ungated truncated; do \
	  $(PYTHON_EXE) scripts/gating_share.py tests/cases/gating/$$case.v > $(POWER_OUT)/cases/$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "gating check gave status $$status on $$case.v, expected 1"; exit 1; fi; \
	done
	@cat $(POWER_OUT)/cases/ungated.log $(POWER_OUT)/cases/truncated.log | grep -xF -f tests/cases/gating/expected.txt \
	  | sort -u | diff - <(sort -u tests/cases/gating/expected.txt)
	@echo "gating check fails on both bad netlists as expected"
