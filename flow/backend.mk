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

$(eval $(call stage_hash,7_cts,$(BUILD)/6_place.odb $(ROOT)/flow/cts.tcl $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/repair.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,9_route,$(BUILD)/7_cts.odb $(ROOT)/flow/route.tcl $(ROOT)/flow/markers.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,10_eco,$(BUILD)/9_route.odb $(ROOT)/flow/eco.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/scan_enable.tcl $(BACKEND) $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,final,$(BUILD)/10_eco.odb $(ROOT)/flow/finish.tcl $(BACKEND) $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: cts route eco finish gds backend

cts:     $(BUILD)/7_cts.odb
route:   $(BUILD)/9_route.odb
eco:     $(BUILD)/10_eco.odb
finish:  $(BUILD)/final.odb
gds:     $(BUILD)/final.gds
backend: $(BUILD)/final.gds

# Hold is repaired one corner at a time, fast first, and the slow pass
# then restores setup
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	$(call run_backend,7_cts,cts.tcl,)
	$(call run_backend,7_cts_fast,repair.tcl,IRT_STAGE=7_cts IRT_CORNER=fast)
	$(call run_backend,7_cts_slow,repair.tcl,IRT_STAGE=7_cts IRT_CORNER=slow)
	$(call report_timing,7_cts)

# The detailed step starts only if the global step's single-corner
# timing is close to closing
$(BUILD)/9_route.odb: $(BUILD)/9_route.hash
	$(call run_backend,8_grt,route.tcl,IRT_ROUTE_STEP=global)
	$(call report_timing,8_grt)
	$(call run_backend,9_route,route.tcl,IRT_ROUTE_STEP=detail)

# Hold left after routing is repaired on the routed database
$(BUILD)/10_eco.odb: $(BUILD)/10_eco.hash
	$(call run_backend,10_eco_extract,eco.tcl,IRT_ECO_STEP=extract)
	$(call run_backend,10_eco,eco.tcl,IRT_ECO_STEP=hold)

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
