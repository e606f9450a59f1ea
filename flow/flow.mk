# ------------------------------------------------------------------------------
# flow.mk  Make rules of the implementation flow, synthesis to GDS
# ------------------------------------------------------------------------------
# Each stage reads the checkpoint of the one before it and writes its own into
# FLOW_OUT. A stage reruns only when the hashes of its inputs change: the
# checkout is laid anew for each session while build/ is kept, so file dates
# say nothing.

FLOW_OUT       ?= build/flow
DESIGN_JSON    ?= design.json
FUNC_SDC       ?= constraints/func.sdc
SHIFT_SDC      ?= constraints/shift.sdc
FLOW_THREADS   ?= 8
GATE_MIN_FLOPS ?= 2
RTL_PARAMS     ?=
PYTHON_EXE     ?= python3
export FLOW_OUT DESIGN_JSON FUNC_SDC SHIFT_SDC FLOW_THREADS GATE_MIN_FLOPS RTL_PARAMS

OPENROAD   = openroad -no_init -exit
FLOW_KIT   = flow/kit.tcl flow/setup.tcl flow/write_layout.tcl
TREE_KIT   = $(FLOW_KIT) flow/clock_tree.tcl
RTL_FILES  = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

# ------------------------------------------------------------------------------
# Input records
# ------------------------------------------------------------------------------
# $(call record_inputs,SETTINGS) writes the hashes of the prerequisites and the
# settings to the target, and touches it only when they differ from the last.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# $(call run_stage,COMMAND) runs a stage with its log beside its results.
define run_stage
	@echo "$(basename $(@F)): running"
	@$(1) > $(basename $@).log 2>&1 || { tail -40 $(basename $@).log; exit 1; }
endef

.PHONY: FORCE synth floorplan scan-replace pdn gpl scan-stitch place cts grt drt eco final gds ci-flow \
        ci-flow-checks check-floorplan check-floorplan-case check-constraints-case flow-image unit-image
.DELETE_ON_ERROR:
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(FLOW_OUT)/1_synth.inputs: $(DESIGN_JSON) $(RTL_FILES) flow/1_synth.tcl flow/abc.script flow/kit.tcl FORCE
	$(call record_inputs,GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) RTL_PARAMS=$(RTL_PARAMS))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.inputs
	$(call run_stage,yosys -c flow/1_synth.tcl)

$(FLOW_OUT)/2_floorplan.inputs: $(FLOW_OUT)/1_synth.v flow/2_floorplan.tcl $(FLOW_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.inputs
	$(call run_stage,$(OPENROAD) flow/2_floorplan.tcl)

$(FLOW_OUT)/3_scan_replace.inputs: $(FLOW_OUT)/2_floorplan.odb flow/3_scan_replace.tcl $(FLOW_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/3_scan_replace.odb: $(FLOW_OUT)/3_scan_replace.inputs
	$(call run_stage,$(OPENROAD) flow/3_scan_replace.tcl)

$(FLOW_OUT)/4_pdn.inputs: $(FLOW_OUT)/3_scan_replace.odb flow/4_pdn.tcl $(FLOW_KIT) FORCE
	$(call record_inputs)
$(FLOW_OUT)/4_pdn.odb: $(FLOW_OUT)/4_pdn.inputs
	$(call run_stage,$(OPENROAD) flow/4_pdn.tcl)

$(FLOW_OUT)/5_gpl.inputs: $(FLOW_OUT)/4_pdn.odb flow/5_gpl.tcl $(FLOW_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/5_gpl.odb: $(FLOW_OUT)/5_gpl.inputs
	$(call run_stage,$(OPENROAD) flow/5_gpl.tcl)

$(FLOW_OUT)/6_scan_stitch.inputs: $(FLOW_OUT)/5_gpl.odb flow/6_scan_stitch.tcl $(FLOW_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/6_scan_stitch.odb: $(FLOW_OUT)/6_scan_stitch.inputs
	$(call run_stage,$(OPENROAD) flow/6_scan_stitch.tcl)

$(FLOW_OUT)/7_dpl.inputs: $(FLOW_OUT)/6_scan_stitch.odb flow/7_dpl.tcl $(FLOW_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/7_dpl.odb: $(FLOW_OUT)/7_dpl.inputs
	$(call run_stage,$(OPENROAD) flow/7_dpl.tcl)

$(FLOW_OUT)/8_cts.inputs: $(FLOW_OUT)/7_dpl.odb flow/8_cts.tcl $(TREE_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/8_cts.odb: $(FLOW_OUT)/8_cts.inputs
	$(call run_stage,$(OPENROAD) flow/8_cts.tcl)

$(FLOW_OUT)/9_grt.inputs: $(FLOW_OUT)/8_cts.odb flow/9_grt.tcl $(TREE_KIT) $(FUNC_SDC) FORCE
	$(call record_inputs)
$(FLOW_OUT)/9_grt.odb: $(FLOW_OUT)/9_grt.inputs
	$(call run_stage,$(OPENROAD) flow/9_grt.tcl)

$(FLOW_OUT)/10_drt.inputs: $(FLOW_OUT)/9_grt.odb flow/10_drt.tcl $(TREE_KIT) FORCE
	$(call record_inputs)
$(FLOW_OUT)/10_drt.odb: $(FLOW_OUT)/10_drt.inputs
	$(call run_stage,$(OPENROAD) flow/10_drt.tcl)

# Parasitics of the routed database at each corner, for the repair that
# follows
ECO_CORNERS    = slow fast
EXTRACT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(ECO_CORNERS:%=$(FLOW_OUT)/10_drt_%.spef.inputs): $(FLOW_OUT)/10_drt_%.spef.inputs: \
    $(FLOW_OUT)/10_drt.odb flow/extract.tcl $(EXTRACT_RULES) FORCE
	$(call record_inputs,EXTRACT_CORNER=$*)
$(ECO_CORNERS:%=$(FLOW_OUT)/10_drt_%.spef): $(FLOW_OUT)/10_drt_%.spef: $(FLOW_OUT)/10_drt_%.spef.inputs
	$(call run_stage,EXTRACT_CORNER=$* EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_DB=$(FLOW_OUT)/10_drt.odb \
	  EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(FLOW_OUT)/10_eco.inputs: $(FLOW_OUT)/10_drt.odb $(ECO_CORNERS:%=$(FLOW_OUT)/10_drt_%.spef) flow/10_eco.tcl \
    $(TREE_KIT) $(FUNC_SDC) $(EXTRACT_RULES) FORCE
	$(call record_inputs)
$(FLOW_OUT)/10_eco.odb: $(FLOW_OUT)/10_eco.inputs
	$(call run_stage,ECO_FROM=10_drt ECO_TO=10_eco EXTRACT_RULES=$(EXTRACT_RULES) $(OPENROAD) flow/10_eco.tcl)

# A second round from the first round's result and its extraction
$(FLOW_OUT)/10_eco2.inputs: $(FLOW_OUT)/10_eco.odb flow/10_eco.tcl $(TREE_KIT) $(FUNC_SDC) $(EXTRACT_RULES) FORCE
	$(call record_inputs)
$(FLOW_OUT)/10_eco2.odb: $(FLOW_OUT)/10_eco2.inputs
	$(call run_stage,ECO_FROM=10_eco ECO_TO=10_eco2 EXTRACT_RULES=$(EXTRACT_RULES) $(OPENROAD) flow/10_eco.tcl)

# A third round mends the hold misses and antennas that the second leaves
# after rerouting its own changes (trial E2 on R40)
$(FLOW_OUT)/10_eco3.inputs: $(FLOW_OUT)/10_eco2.odb flow/10_eco.tcl $(TREE_KIT) $(FUNC_SDC) $(EXTRACT_RULES) FORCE
	$(call record_inputs)
$(FLOW_OUT)/10_eco3.odb: $(FLOW_OUT)/10_eco3.inputs
	$(call run_stage,ECO_FROM=10_eco2 ECO_TO=10_eco3 EXTRACT_RULES=$(EXTRACT_RULES) $(OPENROAD) flow/10_eco.tcl)

$(FLOW_OUT)/11_final.inputs: $(FLOW_OUT)/10_eco3.odb flow/11_final.tcl $(TREE_KIT) FORCE
	$(call record_inputs)
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/11_final.inputs
	@echo "11_final: running"
	@$(OPENROAD) flow/11_final.tcl > $(FLOW_OUT)/11_final.log 2>&1 || { tail -40 $(FLOW_OUT)/11_final.log; exit 1; }

$(FLOW_OUT)/final.gds.inputs: $(FLOW_OUT)/final.odb flow/stream_gds.py FORCE
	$(call record_inputs)
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.gds.inputs
	@echo "final.gds: streaming"
	@$(PYTHON_EXE) flow/stream_gds.py $(FLOW_OUT)/final.def $@ rake > $(FLOW_OUT)/final.gds.log 2>&1 || { tail -20 $(FLOW_OUT)/final.gds.log; exit 1; }

synth:        $(FLOW_OUT)/1_synth.v
floorplan:    $(FLOW_OUT)/2_floorplan.odb
scan-replace: $(FLOW_OUT)/3_scan_replace.odb
pdn:          $(FLOW_OUT)/4_pdn.odb
gpl:          $(FLOW_OUT)/5_gpl.odb
scan-stitch:  $(FLOW_OUT)/6_scan_stitch.odb
place:        $(FLOW_OUT)/7_dpl.odb
cts:          $(FLOW_OUT)/8_cts.odb
grt:          $(FLOW_OUT)/9_grt.odb
drt:          $(FLOW_OUT)/10_drt.odb
eco:          $(FLOW_OUT)/10_eco3.odb
final:        $(FLOW_OUT)/final.odb
gds:          $(FLOW_OUT)/final.gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CI runs the flow through global placement and scan stitching, then holds the
# database to its constraints, its macros and supplies, and the floorplan and
# scan targets. An SDC warning that an object was not found fails the run.
SDC_MISSES = '\[WARNING STA-[0-9]+\].*(not found|matches nothing)'

$(FLOW_OUT)/ci.func.log: $(FLOW_OUT)/6_scan_stitch.odb flow/ci_check.tcl $(FUNC_SDC) FORCE
	@CHECK_SDC=$(FUNC_SDC) CHECK_LAYOUT=1 $(OPENROAD) flow/ci_check.tcl > $@ 2>&1 || { tail -40 $@; exit 1; }
	@! grep -E $(SDC_MISSES) $@
	@tail -3 $@

$(FLOW_OUT)/ci.shift.log: $(FLOW_OUT)/6_scan_stitch.odb flow/ci_check.tcl $(SHIFT_SDC) FORCE
	@CHECK_SDC=$(SHIFT_SDC) CHECK_LAYOUT=0 $(OPENROAD) flow/ci_check.tcl > $@ 2>&1 || { tail -40 $@; exit 1; }
	@! grep -E $(SDC_MISSES) $@
	@tail -3 $@

# A target that fails and stands in signoff/pending is printed as a listed miss
# and does not stop CI. make check-floorplan judges without the list.
ci-flow-checks: $(FLOW_OUT)/ci.func.log $(FLOW_OUT)/ci.shift.log
	$(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_OUT)/2_floorplan.layout.json $(FLOW_OUT)/ci_check.layout.json \
	  signoff/pending

ci-flow: ci-flow-checks check-floorplan-case check-constraints-case

check-floorplan: $(FLOW_OUT)/7_dpl.odb
	$(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_OUT)/2_floorplan.layout.json $(FLOW_OUT)/7_dpl.layout.json

# The check must fail on a layout that breaks its targets, with the failures
# that the case lists.
check-floorplan-case:
	@mkdir -p $(FLOW_OUT)
	@$(PYTHON_EXE) scripts/check_floorplan.py tests/cases/floorplan/floorplan.layout.json \
	  tests/cases/floorplan/placed.layout.json > $(FLOW_OUT)/check_floorplan.case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "floorplan check gave status $$status on the bad case, expected 1"; exit 1; fi
	@grep -oE '^FAIL [a-z_]+' $(FLOW_OUT)/check_floorplan.case.log | sort -u | diff - tests/cases/floorplan/expected.txt
	@printf 'start_utilization  listed\n' > $(FLOW_OUT)/check_floorplan.case.pending
	@$(PYTHON_EXE) scripts/check_floorplan.py tests/cases/floorplan/floorplan.layout.json \
	  tests/cases/floorplan/placed.layout.json $(FLOW_OUT)/check_floorplan.case.pending \
	  > $(FLOW_OUT)/check_floorplan.case.listed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "floorplan check with one listed miss gave status $$status, expected 1"; exit 1; fi
	@grep -q '^FAIL start_utilization: .* (listed in pending)$$' $(FLOW_OUT)/check_floorplan.case.listed.log
	@echo "floorplan check fails on the bad case as expected, with and without a listed miss"

# The constraint check must fail on an SDC without port delays and with a name
# that matches nothing.
check-constraints-case: $(FLOW_OUT)/6_scan_stitch.odb
	@CHECK_SDC=tests/cases/constraints/unconstrained.sdc CHECK_LAYOUT=0 $(OPENROAD) flow/ci_check.tcl \
	  > $(FLOW_OUT)/ci.case.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "constraint check passed the bad case"; exit 1; fi
	@grep -q 'check_setup found problems' $(FLOW_OUT)/ci.case.log
	@grep -qE $(SDC_MISSES) $(FLOW_OUT)/ci.case.log
	@echo "constraint check fails on the bad case as expected"

flow-image: $(FLOW_OUT)/7_dpl.odb
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/7_dpl.def $(FLOW_OUT)/7_dpl.png

# Placed cells coloured by unit, from the table of scripts/unit_cells.py
unit-image: $(FLOW_OUT)/7_dpl.odb
	$(PYTHON_EXE) scripts/unit_cells.py $(FLOW_OUT)/7_dpl.odb $(FLOW_OUT)/1_synth.scopes.json $(FLOW_OUT)/units
	$(PYTHON_EXE) flow/unit_image.py $(FLOW_OUT)/7_dpl.def $(FLOW_OUT)/units/units.tsv $(FLOW_OUT)/7_dpl.units.png 1200
