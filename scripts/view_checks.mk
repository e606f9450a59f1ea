# ------------------------------------------------------------------------------
# view_checks.mk  Checks of the hand-off views
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/views.mk, whose VIEWS_OUT and
# VIEW_CORNERS it uses. The checks read the built views and rebuild nothing.

VIEW_CHECKS_OUT ?= build/checks/views

.PHONY: view-checks view-checks-cases lef-check lef-check-case view-sdc-check view-sdc-check-case \
        liberty-check liberty-check-case

view-checks: lef-check view-sdc-check liberty-check

view-checks-cases: lef-check-case view-sdc-check-case liberty-check-case

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
lef-check:
	$(PYTHON_EXE) scripts/check_lef.py $(VIEWS_OUT)/rake.lef $(VIEWS_OUT)/rake.v

# A copy of the abstract with a TopMetal2 obstruction and with the shape of
# core_clk taken out must fail on both.
lef-check-case:
	@mkdir -p $(VIEW_CHECKS_OUT)
	@sed -e '/^  OBS/a\    LAYER TopMetal2 ;\n      RECT  0 0 10 10 ;' \
	  -e '/^  PIN core_clk$$/,/^  END core_clk$$/{/RECT/d}' \
	  $(VIEWS_OUT)/rake.lef > $(VIEW_CHECKS_OUT)/doctored.lef
	@$(PYTHON_EXE) scripts/check_lef.py $(VIEW_CHECKS_OUT)/doctored.lef $(VIEWS_OUT)/rake.v \
	  > $(VIEW_CHECKS_OUT)/lef_case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(VIEW_CHECKS_OUT)/lef_case.log; \
	    echo "LEF check gave status $$status on the doctored abstract, expected 1"; exit 1; fi
	@grep -xF -f tests/cases/views/lef_expected.txt $(VIEW_CHECKS_OUT)/lef_case.log \
	  | sort -u | diff - <(sort -u tests/cases/views/lef_expected.txt)
	@echo "LEF check fails on the doctored abstract as expected"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
view-sdc-check:
	@for mode in $(VIEW_MODES); do \
	  CHECK_NETLIST=$(VIEWS_OUT)/rake.v CHECK_SDC=$(VIEWS_OUT)/rake_$$mode.sdc \
	    sta -no_init -no_splash -exit scripts/check_view_sdc.tcl || exit 1; \
	done

# A copy of the functional SDC that names a register the netlist lacks, and
# the repository's own SDC, which sources the sign-off script, must both fail.
view-sdc-check-case:
	@mkdir -p $(VIEW_CHECKS_OUT)
	@sed 's/u_ahb_bridge\/hwdata_held\[7\]/u_ahb_bridge\/hwdata_kept[7]/' $(VIEWS_OUT)/rake_func.sdc \
	  > $(VIEW_CHECKS_OUT)/renamed.sdc
	@for sdc in $(VIEW_CHECKS_OUT)/renamed.sdc $(FUNC_SDC); do \
	  CHECK_NETLIST=$(VIEWS_OUT)/rake.v CHECK_SDC=$$sdc sta -no_init -no_splash -exit scripts/check_view_sdc.tcl \
	    > $(VIEW_CHECKS_OUT)/sdc_case_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $(VIEW_CHECKS_OUT)/sdc_case_$$(basename $$sdc .sdc).log; \
	    echo "SDC check gave status $$status on $$sdc, expected 1"; exit 1; fi; \
	done
	@grep -q "^SDC FAIL: .*hwdata_kept\[7\].* not found" $(VIEW_CHECKS_OUT)/sdc_case_renamed.log
	@grep -q "^SDC FAIL: sources another file: source " $(VIEW_CHECKS_OUT)/sdc_case_func.log
	@echo "SDC check fails on both bad files as expected"

# ------------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------------
$(VIEW_CORNERS:%=$(VIEW_CHECKS_OUT)/flat_%.txt): $(VIEW_CHECKS_OUT)/flat_%.txt: \
    $(FLOW_OUT)/final.odb $(VIEWS_OUT)/rake_%.spef $(FUNC_SDC) scripts/model_flat.tcl flow/kit.tcl
	@mkdir -p $(@D)
	@echo "flat timing at $*: running"
	@MODEL_CORNER=$* MODEL_FLAT=$@.partial MODEL_DB=$(FLOW_OUT)/final.odb MODEL_SPEF=$(VIEWS_OUT)/rake_$*.spef \
	  $(OPENROAD) scripts/model_flat.tcl > $(VIEW_CHECKS_OUT)/flat_$*.log 2>&1 \
	  || { tail -20 $(VIEW_CHECKS_OUT)/flat_$*.log; exit 1; }
	@mv $@.partial $@

liberty-check: $(VIEW_CORNERS:%=$(VIEW_CHECKS_OUT)/flat_%.txt)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON_EXE) scripts/check_model.py $(VIEWS_OUT)/rake_$$corner.lib $(VIEW_CHECKS_OUT)/flat_$$corner.txt \
	    > $(VIEW_CHECKS_OUT)/model_$$corner.log 2>&1 || status=1; \
	  grep -v '^MODEL FAIL:' $(VIEW_CHECKS_OUT)/model_$$corner.log; \
	  grep -m 10 '^MODEL FAIL:' $(VIEW_CHECKS_OUT)/model_$$corner.log; \
	done; \
	exit $$status

# A copy of the slow model with the setup of rx_frame 50 ps late must fail on
# that arc alone.
liberty-check-case: $(VIEW_CHECKS_OUT)/flat_slow.txt
	@$(PYTHON_EXE) -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  pin = text.index("pin(\"rx_frame\")"); \
	  arc = text.index("setup_rising", pin); \
	  value = re.compile(r"values\(\"(-?[0-9.]+)\"\)").search(text, arc); \
	  skewed = "values(\"%.5f\")" % (float(value.group(1)) + 0.050); \
	  open(sys.argv[2], "w").write(text[:value.start()] + skewed + text[value.end():])' \
	  $(VIEWS_OUT)/rake_slow.lib $(VIEW_CHECKS_OUT)/skewed_slow.lib
	@$(PYTHON_EXE) scripts/check_model.py $(VIEW_CHECKS_OUT)/skewed_slow.lib $(VIEW_CHECKS_OUT)/flat_slow.txt \
	  > $(VIEW_CHECKS_OUT)/model_case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then tail -20 $(VIEW_CHECKS_OUT)/model_case.log; \
	    echo "model check gave status $$status on the skewed model, expected 1"; exit 1; fi
	@grep '^MODEL FAIL:' $(VIEW_CHECKS_OUT)/model_case.log | cut -d: -f2 | sort -u \
	  | diff - tests/cases/views/model_expected.txt
	@echo "model check fails on the skewed model as expected"
