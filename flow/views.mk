# ------------------------------------------------------------------------------
# views.mk  Hand-off views of the routed rake level
# ------------------------------------------------------------------------------
VIEWS_OUT    = $(FLOW_OUT)/views
VIEW_CORNERS = slow fast typ
VIEW_MODES   = func shift
SPEF_CORNERS = slow fast typ
VIEW_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEW_FILES = $(VIEWS_OUT)/rake.lef $(VIEWS_OUT)/rake.v $(VIEWS_OUT)/rake_physical.v \
             $(VIEW_MODES:%=$(VIEWS_OUT)/rake_%.sdc) $(SPEF_CORNERS:%=$(VIEWS_OUT)/rake_%.spef) \
             $(VIEW_CORNERS:%=$(VIEWS_OUT)/rake_%.lib) $(VIEWS_OUT)/rake.gds

# The text views are committed under views/, and views-commit renews them from
# the last build.
COMMITTED_VIEWS = rake.lef $(VIEW_MODES:%=rake_%.sdc) $(VIEW_CORNERS:%=rake_%.lib)

# $(call run_view,LOG,COMMAND) runs a view session with its log in VIEWS_OUT.
define run_view
	@echo "$(1): running"
	@$(2) > $(VIEWS_OUT)/$(1).log 2>&1 || { tail -40 $(VIEWS_OUT)/$(1).log; exit 1; }
endef

.PHONY: views views-commit

views: $(VIEW_FILES)

views-commit: $(COMMITTED_VIEWS:%=$(VIEWS_OUT)/%)
	@mkdir -p views
	cp $^ views/

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
$(VIEWS_OUT)/rake.inputs: $(FLOW_OUT)/final.odb flow/12_views.tcl flow/view_banner.tcl $(FLOW_KIT) FORCE
	$(call record_inputs)

$(VIEWS_OUT)/rake.lef $(VIEWS_OUT)/rake.v $(VIEWS_OUT)/rake_physical.v &: $(VIEWS_OUT)/rake.inputs
	$(call run_view,12_views,$(OPENROAD) flow/12_views.tcl)

# ------------------------------------------------------------------------------
# Constraints, one session a mode
# ------------------------------------------------------------------------------
$(VIEWS_OUT)/rake_func.sdc.inputs: $(FUNC_SDC)
$(VIEWS_OUT)/rake_shift.sdc.inputs: $(SHIFT_SDC)
$(VIEW_MODES:%=$(VIEWS_OUT)/rake_%.sdc.inputs): $(VIEWS_OUT)/rake_%.sdc.inputs: \
    $(FLOW_OUT)/final.odb $(VIEWS_OUT)/rake_slow.spef $(VIEWS_OUT)/rake_fast.spef flow/12_views_sdc.tcl \
    flow/view_banner.tcl $(FLOW_KIT) FORCE
	$(call record_inputs,VIEW_MODE=$*)

$(VIEW_MODES:%=$(VIEWS_OUT)/rake_%.sdc): $(VIEWS_OUT)/rake_%.sdc: $(VIEWS_OUT)/rake_%.sdc.inputs
	$(call run_view,rake_$*.sdc,VIEW_MODE=$* $(OPENROAD) flow/12_views_sdc.tcl)

# ------------------------------------------------------------------------------
# Parasitics and timing models, one session a corner
# ------------------------------------------------------------------------------
$(SPEF_CORNERS:%=$(VIEWS_OUT)/rake_%.spef.inputs): $(VIEWS_OUT)/rake_%.spef.inputs: \
    $(FLOW_OUT)/final.odb flow/extract.tcl $(VIEW_RULES) FORCE
	$(call record_inputs,VIEW_CORNER=$*)

$(SPEF_CORNERS:%=$(VIEWS_OUT)/rake_%.spef): $(VIEWS_OUT)/rake_%.spef: $(VIEWS_OUT)/rake_%.spef.inputs
	$(call run_view,rake_$*.spef,EXTRACT_CORNER=$* EXTRACT_RULES=$(VIEW_RULES) EXTRACT_DB=$(FLOW_OUT)/final.odb \
	  EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(VIEW_CORNERS:%=$(VIEWS_OUT)/rake_%.lib.inputs): $(VIEWS_OUT)/rake_%.lib.inputs: \
    $(FLOW_OUT)/final.odb $(VIEWS_OUT)/rake_%.spef flow/12_views_model.tcl flow/view_banner.tcl flow/kit.tcl \
    $(FUNC_SDC) FORCE
	$(call record_inputs,VIEW_CORNER=$*)

$(VIEW_CORNERS:%=$(VIEWS_OUT)/rake_%.lib): $(VIEWS_OUT)/rake_%.lib: $(VIEWS_OUT)/rake_%.lib.inputs
	$(call run_view,rake_$*.lib,VIEW_CORNER=$* $(OPENROAD) flow/12_views_model.tcl)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
$(VIEWS_OUT)/rake.gds.inputs: $(FLOW_OUT)/final.gds FORCE
	$(call record_inputs)

$(VIEWS_OUT)/rake.gds: $(VIEWS_OUT)/rake.gds.inputs
	@echo "rake.gds: copying"
	@cp $(FLOW_OUT)/final.gds $@
