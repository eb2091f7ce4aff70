# ----------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and stream-out stages
# ----------------------------------------------------------------------

BACKEND         := $(ROOT)/flow/backend.tcl
BACKEND_REPORTS := $(BUILD)/reports/backend
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

# Run an openroad script with extra environment, log it and record its
# runtime
define run_backend
	@echo "stage $(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	env $(3) openroad -no_init -no_splash -exit -threads $(THREADS) $(ROOT)/flow/$(2) \
	    > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

# Run an openroad Python script with arguments, log it and record its
# runtime
define run_python
	@echo "stage $(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	openroad -python -no_splash -exit $(ROOT)/flow/$(2) $(3) \
	    > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

# Both modes at both corners, one session each, four at a time
define report_timing
	@for mode in func shift; do for corner in slow fast; do \
	    env IRT_STAGE=$(1) IRT_MODE=$$mode IRT_CORNER=$$corner \
	    openroad -no_init -no_splash -exit -threads 2 $(ROOT)/flow/timing.tcl \
	        > $(LOGS)/timing_$(1)_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then echo "timing $(1): a session failed"; exit 1; fi
	@{ head -1 $(BACKEND_REPORTS)/$(1)_func_slow.txt; \
	   for mode in func shift; do for corner in slow fast; do \
	       tail -1 $(BACKEND_REPORTS)/$(1)_$${mode}_$$corner.txt; \
	   done; done; } > $(BACKEND_REPORTS)/$(1)_timing.txt
	@cat $(BACKEND_REPORTS)/$(1)_timing.txt
endef

$(eval $(call stage_hash,7_cts,$(BUILD)/6_place.odb $(ROOT)/flow/cts.tcl $(ROOT)/flow/balance.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/repair.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,8_grt,$(BUILD)/7_cts.odb $(ROOT)/flow/route.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/trunk.tcl $(ROOT)/scripts/rules.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,8_trunk,$(BUILD)/8_grt.odb $(ROOT)/flow/route.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/trunk.tcl $(ROOT)/flow/stacks.py $(ROOT)/flow/hold_wires.py $(ROOT)/tests/cases/stacks_v1_off_access_point.sh $(ROOT)/tests/cases/stacks_patch_joint.sh $(ROOT)/scripts/rules.tcl $(BACKEND) $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,9_route,$(BUILD)/8_trunk.odb $(ROOT)/flow/route.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/trunk.tcl $(ROOT)/flow/hold_wires.py $(ROOT)/flow/stacks.py $(ROOT)/scripts/rules.tcl $(BACKEND) $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,10_eco,$(BUILD)/9_route.odb $(ROOT)/flow/eco.tcl $(ROOT)/flow/pin_joints.py $(ROOT)/flow/stacks.py $(ROOT)/flow/timing.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/scan_enable.tcl $(ROOT)/flow/trunk.tcl $(ROOT)/scripts/rules.tcl $(BACKEND) $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,final,$(BUILD)/10_eco.odb $(ROOT)/flow/finish.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: cts grt trunk route eco finish gds backend

cts:     $(BUILD)/7_cts.odb
grt:     $(BUILD)/8_grt.odb
trunk:   $(BUILD)/8_trunk.odb
route:   $(BUILD)/9_route.odb
eco:     $(BUILD)/10_eco.odb
finish:  $(BUILD)/final.odb
gds:     $(BUILD)/final.gds
backend: $(BUILD)/final.gds

# The free clock branch is balanced against the gated ones on a global
# route, then hold is repaired one corner at a time, fast first, and the
# slow pass then restores setup
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	$(call run_backend,7_cts,cts.tcl,)
	$(call run_backend,7_cts_balance,balance.tcl,)
	$(call run_backend,7_cts_fast,repair.tcl,IRT_STAGE=7_cts IRT_CORNER=fast)
	$(call run_backend,7_cts_slow,repair.tcl,IRT_STAGE=7_cts IRT_CORNER=slow)
	$(call report_timing,7_cts)

# The trunk and detailed steps start only if the global step's
# single-corner timing is close to closing
$(BUILD)/8_grt.odb: $(BUILD)/8_grt.hash
	$(call run_backend,8_grt,route.tcl,IRT_ROUTE_STEP=global)
	$(call report_timing,8_grt)

# The trunk nets are routed first and alone (route.tcl, trunk.tcl), and
# each trunk pin then gets a via stack (stacks.py), which the stage's
# database holds
$(BUILD)/8_trunk.odb: $(BUILD)/8_trunk.hash
	$(call run_backend,8_trunk,route.tcl,IRT_ROUTE_STEP=trunk)
	$(trunk_stacks)
	cp $(STACKS)/8_trunk_stacks.odb $(BUILD)/8_trunk.odb

$(BUILD)/9_route.odb: $(BUILD)/9_route.hash
	$(call run_python,8_trunk_hold,hold_wires.py,$(BUILD)/8_trunk.odb $(BUILD)/8_trunk_held.odb FIXED)
	$(call run_backend,9_route,route.tcl,IRT_ROUTE_STEP=detail)
	$(call run_python,9_route_stacks,stacks.py,check $(BUILD)/9_route.odb)

# Hold left after routing is repaired on the routed database, in each of
# sign-off's four scenarios, one session each (eco.tcl), and the result is
# extracted and timed in the same four. A second round starts from the
# first one's result if any scenario still misses setup or hold.
define eco_round
	$(call run_backend,10_eco_extract_r$(1),eco.tcl,IRT_ECO_STEP=extract IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_flow_r$(1),eco.tcl,IRT_ECO_STEP=flow IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_clock_r$(1),eco.tcl,IRT_ECO_STEP=clock IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_ports_r$(1),eco.tcl,IRT_ECO_STEP=ports IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_func_fast_r$(1),eco.tcl,IRT_ECO_STEP=scenario IRT_MODE=func IRT_CORNER=fast IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_shift_fast_r$(1),eco.tcl,IRT_ECO_STEP=scenario IRT_MODE=shift IRT_CORNER=fast IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_func_slow_r$(1),eco.tcl,IRT_ECO_STEP=scenario IRT_MODE=func IRT_CORNER=slow IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_backend,10_eco_shift_slow_r$(1),eco.tcl,IRT_ECO_STEP=scenario IRT_MODE=shift IRT_CORNER=slow IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_python,10_eco_joints_r$(1),pin_joints.py,join $(BUILD)/10_eco_edit.odb $(BUILD)/10_eco_edit.odb)
	$(call run_backend,10_eco_route_r$(1),eco.tcl,IRT_ECO_STEP=route IRT_ECO_SOURCE=$(2) IRT_ECO_ROUND=$(1))
	$(call run_python,10_eco_stacks_r$(1),stacks.py,check $(BUILD)/10_eco.odb)
	$(call run_backend,10_eco_check_r$(1),eco.tcl,IRT_ECO_STEP=extract IRT_ECO_SOURCE=10_eco IRT_ECO_ROUND=0)
	$(call report_timing,10_eco)
	cp $(BACKEND_REPORTS)/10_eco_timing.txt $(BACKEND_REPORTS)/10_eco_timing_round$(1).txt
	$(call run_backend,10_eco_skew_r$(1),eco.tcl,IRT_ECO_STEP=skew IRT_ECO_SOURCE=10_eco IRT_ECO_ROUND=$(1))
	cat $(BACKEND_REPORTS)/10_eco_port_skew.txt
	cp $(BACKEND_REPORTS)/10_eco_port_skew.txt $(BACKEND_REPORTS)/10_eco_port_skew_round$(1).txt
endef

# Exit 0 if a timing table misses setup or hold anywhere, 1 if it meets
# both, and 2 if it is not the four scenarios' table
ECO_MISSED = awk 'NR > 1 && NF == 7 { n++; if ($$4 < 0 || $$6 < 0) bad = 1 } \
	END { if (n != 4) { print "eco: timing table has " n " scenario lines"; exit 2 } exit !bad }'

# Exit 0 if a port register lies over the skew step's limit before the
# mean, 1 if none does, and 2 if the report is not one line of figures
ECO_SKEWED = awk 'NR == 2 { n++; if (NF == 9 && $$4 ~ /^[0-9]+$$/) over = $$4; else bad = 1 } \
	END { if (n != 1 || bad) { print "eco: port skew report has no figures"; exit 2 } exit !(over > 0) }'

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.hash
	$(call eco_round,1,9_route)
	@status=0; $(ECO_MISSED) $(BACKEND_REPORTS)/10_eco_timing.txt || status=$$?; \
	if [ $$status -eq 2 ]; then exit 1; fi; \
	skewed=0; $(ECO_SKEWED) $(BACKEND_REPORTS)/10_eco_port_skew.txt || skewed=$$?; \
	if [ $$skewed -eq 2 ]; then exit 1; fi; \
	if [ $$status -eq 0 ] || [ $$skewed -eq 0 ]; then \
	    echo "10_eco: a scenario misses or a port register lies over the skew limit after round 1, second round"; \
	    mv $(BUILD)/10_eco.odb $(BUILD)/10_eco_round1.odb; \
	    mv $(BUILD)/10_eco.spef $(BUILD)/10_eco_round1.spef; \
	    $(MAKE) --no-print-directory -C $(ROOT) BUILD=$(BUILD) THREADS=$(THREADS) eco-round2 || exit 1; \
	fi

.PHONY: eco-round2
eco-round2:
	$(call eco_round,2,10_eco_round1)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run_backend,final,finish.tcl,)
	$(call report_timing,final)

# ----------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------

# KLayout reads the LEFs by paths relative to the DEF, so the technology
# file is written beside it. The memories have abstracts only and stay
# empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	    --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)
	@echo "stage gds: running, log in $(LOGS)/gds.log"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=huanuco_irt \
	    -rd in_def=$(BUILD)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	    -rd out_file=$(BUILD)/final.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	    || { tail -30 $(LOGS)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
	@if grep -n -i 'error\|not found\|could not\|no such' $(LOGS)/gds.log; then \
	    echo "gds: the stream-out reported problems"; exit 1; fi
	mv $(BUILD)/final.tmp.gds $@

# ----------------------------------------------------------------------
# Via stacks at the trunk pins
# ----------------------------------------------------------------------

# On the trunk route, in a folder of its own. Each pass plans a stack
# from one of the access points of every trunk pin, moves the cells whose
# pins have none clear to sites where they have one (stacks.py free,
# which never moves a cell back nor twice for one pin), writes the stacks
# of every other pin (stacks.py join, cells left unlocked) and holds them
# FIXED with the rest of the trunk, so that the moved cells' trunk nets,
# routed again (route.tcl step move), go round them. The passes end when
# one frees no pin, when none moves a cell, or after three. Then the last
# stacks are written, the cells locked, and the router's check, the rule
# report (step check), the stack check (stacks.py check: V1 on an access
# point, no open pin, one piece in the extractor's order) and its failure
# cases judge them.
STACKS      := $(BUILD)/trunk_stacks
STACKS_LOGS := $(STACKS)/logs
TRUNK_PASSES := 1 2 3

define stacks_step
echo "trunk stacks $(1): running, log in $(STACKS_LOGS)/$(1).log"; \
start=$$(date +%s); \
$(2) > $(STACKS_LOGS)/$(1).log 2>&1 || { tail -30 $(STACKS_LOGS)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(STACKS_LOGS)/runtimes.txt
endef

define trunk_stacks
@rm -rf $(STACKS); mkdir -p $(STACKS_LOGS) $(STACKS)/reports/backend
cp $(BUILD)/8_trunk.odb $(STACKS)/8_trunk_r0.odb
@last=0; history=; before=; \
for pass in $(TRUNK_PASSES); do \
    $(call stacks_step,free$$pass,openroad -python -no_splash -exit $(ROOT)/flow/stacks.py free \
        $(STACKS)/8_trunk_r$$last.odb $(STACKS)/8_trunk_moves$$pass.txt $$pass $$history); \
    grep -e '^stacks: pass' -e '^stacks: [0-9]* pins without' $(STACKS_LOGS)/free$$pass.log; \
    blocked=$$(sed -n 's/^stacks: pass [0-9]*, \([0-9]*\) blocked pins .*/\1/p' $(STACKS_LOGS)/free$$pass.log); \
    [ -n "$$blocked" ] || { echo "trunk stacks: no blocked pin count in free$$pass.log"; exit 1; }; \
    if [ -n "$$before" ] && [ "$$blocked" -ge "$$before" ]; then \
        echo "trunk stacks: pass $$last freed no pin ($$before blocked before it, $$blocked after); the moves end"; break; fi; \
    [ -s $(STACKS)/8_trunk_moves$$pass.txt ] || { echo "trunk stacks: pass $$pass moves no cell; the moves end"; break; }; \
    $(call stacks_step,join$$pass,openroad -python -no_splash -exit $(ROOT)/flow/stacks.py join \
        $(STACKS)/8_trunk_r$$last.odb $(STACKS)/8_trunk_j$$pass.odb unlocked); \
    grep -e '^stacks: [0-9]* written' $(STACKS_LOGS)/join$$pass.log; \
    $(call stacks_step,hold$$pass,openroad -python -no_splash -exit $(ROOT)/flow/hold_wires.py \
        $(STACKS)/8_trunk_j$$pass.odb $(STACKS)/8_trunk_h$$pass.odb FIXED); \
    $(call stacks_step,move$$pass,env IRT_BUILD=$(STACKS) IRT_ROUTE_STEP=move IRT_TRUNK_PASS=$$pass \
        openroad -no_init -no_splash -exit -threads $(THREADS) $(ROOT)/flow/route.tcl); \
    cat $(STACKS)/reports/backend/8_trunk_move$$pass.txt; \
    history="$$history $(STACKS)/8_trunk_moves$$pass.txt.pins"; before=$$blocked; last=$$pass; \
done; \
$(call stacks_step,stacks,openroad -python -no_splash -exit $(ROOT)/flow/stacks.py join \
    $(STACKS)/8_trunk_r$$last.odb $(STACKS)/8_trunk_stacks.odb)
@grep '^stacks: ' $(STACKS_LOGS)/stacks.log | grep -v '^stacks:   '
@$(call stacks_step,check,env IRT_BUILD=$(STACKS) IRT_ROUTE_STEP=check openroad -no_init -no_splash -exit \
    -threads $(THREADS) $(ROOT)/flow/route.tcl)
@cat $(STACKS)/reports/backend/8_trunk_check.txt
@$(call stacks_step,stack_check,openroad -python -no_splash -exit $(ROOT)/flow/stacks.py check \
    $(STACKS)/8_trunk_stacks.odb)
@grep '^stacks: ' $(STACKS_LOGS)/stack_check.log
@$(call stacks_step,case_v1,bash $(ROOT)/tests/cases/stacks_v1_off_access_point.sh $(STACKS)/8_trunk_stacks.odb)
@tail -1 $(STACKS_LOGS)/case_v1.log
@$(call stacks_step,case_patch,bash $(ROOT)/tests/cases/stacks_patch_joint.sh $(STACKS)/8_trunk_stacks.odb)
@tail -1 $(STACKS_LOGS)/case_patch.log
endef
