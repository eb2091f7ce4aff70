# ----------------------------------------------------------------------
# views.mk : hand-off views and their checks for a finished run
# ----------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_REPORTS := $(BUILD)/reports/views
VIEW_SDC     := $(BUILD)/views_sdc
VIEW_THREADS := 4
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_DESIGN  := huanuco_irt

RC_RULES  := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_MODELS := $(shell n=$$(grep -c '^DensityModel' $(RC_RULES) 2>/dev/null); [ "$${n:-0}" -gt 0 ] && seq 0 $$((n - 1)))

VIEW_RUN     := $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.gds
VIEW_SOURCE  := $(ROOT)/flow/views.tcl $(SETUP) $(CONSTRAINTS) $(RC_RULES) \
                $(ROOT)/scripts/rule_report $(ROOT)/scripts/rule_report.tcl $(ROOT)/scripts/rules.tcl
CHECK_SOURCE := $(ROOT)/scripts/check_abstract $(ROOT)/scripts/check_abstract.tcl $(ROOT)/scripts/rules.tcl

VIEW_FILES := $(VIEWS)/$(VIEW_DESIGN).gds $(VIEWS)/$(VIEW_DESIGN).lef \
              $(VIEWS)/$(VIEW_DESIGN).v $(VIEWS)/$(VIEW_DESIGN)_supply.v \
              $(foreach model,$(RC_MODELS),$(VIEWS)/$(VIEW_DESIGN)_rc$(model).spef) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_DESIGN)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_DESIGN)_$(mode).sdc) \
              $(VIEWS)/rule_report.txt
VIEW_CHECKS := $(VIEW_REPORTS)/check_abstract.txt \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/arcs_$(corner)_model.txt \
                                                $(VIEW_REPORTS)/arcs_$(corner)_signoff.txt)

# One view in one openroad session, logged like a stage
define run_view
	@mkdir -p $(LOGS) $(VIEWS) $(VIEW_REPORTS)
	@echo "views $(1): running, log in $(LOGS)/views_$(1).log"
	@start=$$(date +%s); \
	env IRT_THREADS=$(VIEW_THREADS) IRT_MODEL_SDC=$(VIEW_SDC) $(2) \
	    timeout 3600 openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) $(ROOT)/flow/views.tcl \
	    > $(LOGS)/views_$(1).log 2>&1 || { tail -30 $(LOGS)/views_$(1).log; exit 1; }; \
	echo "views_$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The views read the run as it stands. Its files are hashed like a
# stage's inputs but are no prerequisites, so that making views never
# rebuilds a stage of the run.
define view_hash
$(BUILD)/$(1).hash: FORCE $(2)
	@mkdir -p $(LOGS)
	@for file in $(VIEW_RUN); do [ -f $$$$file ] || { echo "$(1): $$$$file not found"; exit 1; }; done
	@sha256sum $(VIEW_RUN) $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call view_hash,views,$(VIEW_SOURCE)))
$(eval $(call view_hash,views_check,$(VIEWS)/$(VIEW_DESIGN).lef $(CHECK_SOURCE)))

# write_timing_model counts the driving cell of the clock port into every
# arc, so the models are written from a copy of the functional SDC
# without set_driving_cell
$(VIEW_SDC)/func.sdc: $(BUILD)/views.hash
	@mkdir -p $(VIEW_SDC)
	cp $(ROOT)/constraints/func.sdc $(VIEW_SDC)/func.sdc.tmp
	grep -v '^set_driving_cell ' $(ROOT)/constraints/common.sdc > $(VIEW_SDC)/common.sdc
	@[ $$(grep -c '^set_driving_cell ' $(ROOT)/constraints/common.sdc) -eq 1 ] \
	    || { echo "views: expected one set_driving_cell in common.sdc"; exit 1; }
	@! grep -n 'set_driving_cell' $(VIEW_SDC)/func.sdc.tmp $(VIEW_SDC)/common.sdc \
	    || { echo "views: set_driving_cell left in the model SDC"; exit 1; }
	mv $(VIEW_SDC)/func.sdc.tmp $@

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

.PHONY: views

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@cat $(VIEW_REPORTS)/check_abstract.txt
	@echo "views: written to $(VIEWS)"

$(VIEWS)/$(VIEW_DESIGN).gds: $(BUILD)/views.hash
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@.tmp
	mv $@.tmp $@

$(VIEWS)/$(VIEW_DESIGN).lef: $(BUILD)/views.hash
	$(call run_view,abstract,IRT_VIEW=abstract)

$(VIEWS)/$(VIEW_DESIGN).v $(VIEWS)/$(VIEW_DESIGN)_supply.v &: $(BUILD)/views.hash
	$(call run_view,netlist,IRT_VIEW=netlist)

$(VIEWS)/$(VIEW_DESIGN)_rc%.spef: $(BUILD)/views.hash
	@[ -n "$(RC_MODELS)" ] || { echo "views: no extraction model in $(RC_RULES)"; exit 1; }
	$(call run_view,parasitics_rc$*,IRT_VIEW=parasitics IRT_RC_MODEL=$*)

$(VIEWS)/$(VIEW_DESIGN)_%.sdc: $(BUILD)/views.hash
	$(call run_view,constraints_$*,IRT_VIEW=constraints IRT_MODE=$*)

# One corner a session, or the fast model takes the slow clock-to-output
$(VIEWS)/$(VIEW_DESIGN)_%.lib: $(VIEWS)/$(VIEW_DESIGN)_rc0.spef $(VIEW_SDC)/func.sdc
	$(call run_view,liberty_$*,IRT_VIEW=liberty IRT_CORNER=$*)

# The report is a view even where a rule fails, and rule failures stand
# in the sign-off's own checks. A report that was not written fails.
$(VIEWS)/rule_report.txt: $(BUILD)/views.hash
	@mkdir -p $(VIEWS) $(LOGS)
	@rm -f $@
	@status=0; \
	$(ROOT)/scripts/rule_report $(BUILD)/final.odb $@.tmp > $(LOGS)/views_rule_report.log 2>&1 || status=$$?; \
	cat $(LOGS)/views_rule_report.log; \
	if [ $$status -ne 0 ] && ! grep -q '^rule_report: FAIL ([0-9]* rules)$$' $(LOGS)/views_rule_report.log; then \
	    echo "views: the rule report was not written"; exit 1; fi
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

$(VIEW_REPORTS)/check_abstract.txt: $(BUILD)/views_check.hash
	@mkdir -p $(VIEW_REPORTS)
	$(ROOT)/scripts/check_abstract --report $@.tmp $(BUILD)/final.odb $(VIEWS)/$(VIEW_DESIGN).lef
	mv $@.tmp $@

$(VIEW_REPORTS)/arcs_%_model.txt: $(VIEWS)/$(VIEW_DESIGN)_%.lib
	$(call run_view,arcs_$*_model,IRT_VIEW=arcs IRT_CORNER=$* IRT_CONDITIONS=model)

$(VIEW_REPORTS)/arcs_%_signoff.txt: $(VIEWS)/$(VIEW_DESIGN)_%.lib
	$(call run_view,arcs_$*_signoff,IRT_VIEW=arcs IRT_CORNER=$* IRT_CONDITIONS=signoff)
