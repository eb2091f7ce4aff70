# ----------------------------------------------------------------------
# Makefile : synthesis and physical design stages
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build/flow
# Synthesis runs in a folder of its own, so a build folder given relative
# on the command line is made absolute
override BUILD := $(abspath $(BUILD))
LOGS      := $(BUILD)/logs
FLOW_HOME ?= /opt/orfs/flow
THREADS   := 8

export FLOW_HOME
export IRT_ROOT  := $(ROOT)
export IRT_BUILD := $(BUILD)
export TMPDIR    := /tmp

# ----------------------------------------------------------------------
# Synthesis in ORFS
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, which keeps plain flops on DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_WORK   := $(BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/huanuco_irt/base
ORFS_MAKE   := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
               NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL         := $(sort $(wildcard $(ROOT)/rtl/*.sv))
CONSTRAINTS := $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc \
               $(ROOT)/constraints/common.sdc
SETUP       := $(ROOT)/flow/setup.tcl

# ----------------------------------------------------------------------
# Content-hash staging
# ----------------------------------------------------------------------

# A stage's hash file is rewritten only when the hash of its inputs'
# content changes, so make reruns a stage on content, never on dates or
# on the build folder's path.
# Outputs depend on their own hash only, never on an upstream file.
define stage_hash
$(BUILD)/$(1).hash: FORCE $(2)
	@mkdir -p $(LOGS)
	@{ echo "$(3)"; sha256sum $(2) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# Run one openroad stage script, log it and record its runtime
define run_stage
	@echo "stage $(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(3) openroad -no_init -no_splash -exit -threads $(THREADS) $(ROOT)/flow/$(2) \
	    > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

$(eval $(call stage_hash,1_synth,$(RTL) $(ROOT)/flow/config.mk $(ROOT)/flow/synth.sdc $(ROOT)/constraints/func.sdc $(ROOT)/constraints/common.sdc,$(DONT_USE)))
$(eval $(call stage_hash,2_floorplan,$(BUILD)/1_synth.v $(ROOT)/flow/floorplan.tcl $(SETUP) $(CONSTRAINTS)))
$(eval $(call stage_hash,3_pdn,$(BUILD)/2_floorplan.odb $(ROOT)/flow/pdn.tcl $(ROOT)/flow/grid.tcl $(ROOT)/flow/grid_check.tcl $(ROOT)/flow/ir_estimate.tcl $(SETUP)))
$(eval $(call stage_hash,4_scan,$(BUILD)/3_pdn.odb $(ROOT)/flow/scan.tcl $(SETUP) $(wildcard $(ROOT)/flow/scan_insert.tcl)))
$(eval $(call stage_hash,5_gplace,$(BUILD)/4_scan.odb $(ROOT)/flow/gplace.tcl $(ROOT)/flow/padding.tcl $(SETUP) $(wildcard $(ROOT)/flow/scan_stitch.tcl)))
$(eval $(call stage_hash,6_place,$(BUILD)/5_gplace.odb $(ROOT)/flow/place.tcl $(ROOT)/flow/scan_enable.tcl $(ROOT)/flow/padding.tcl $(SETUP)))
$(eval $(call stage_hash,7_report,$(BUILD)/6_place.odb $(ROOT)/flow/report.tcl $(SETUP) $(CONSTRAINTS)))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: all ci synth floorplan pdn scan gplace place report check check-mode clean FORCE

all: check

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
gplace:    $(BUILD)/5_gplace.odb
place:     $(BUILD)/6_place.odb $(BUILD)/reports/summary.txt
report:    $(BUILD)/reports/summary.txt

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	@echo "stage 1_synth: running, log in $(ORFS_WORK)/logs"
	@rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	@mkdir -p $(ORFS_WORK)
	@start=$$(date +%s); \
	cd $(ORFS_WORK) && $(ORFS_MAKE) synth > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
	cp $(ORFS_RESULT)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/huanuco_irt/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run_stage,2_floorplan,floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call run_stage,3_pdn,pdn.tcl)
	$(call run_stage,3_pdn_ir,ir_estimate.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	$(call run_stage,4_scan,scan.tcl)

$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.hash
	$(call run_stage,5_gplace,gplace.tcl)

$(BUILD)/6_place.odb: $(BUILD)/6_place.hash
	$(call run_stage,6_place,place.tcl)

$(BUILD)/reports/summary.txt: $(BUILD)/7_report.hash
	$(call run_stage,7_report_func,report.tcl,IRT_MODE=func QT_QPA_PLATFORM=offscreen)
	$(call run_stage,7_report_shift,report.tcl,IRT_MODE=shift)
	cat $(BUILD)/reports/summary_func.txt $(BUILD)/reports/summary_shift.txt > $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, an unmatched name in the SDC, an
# illegal cell or macro, or an open supply. In shift mode the timer passes
# no clock through a gate whose SE is held at 1, so check.tcl frees the
# test pins there after the SDC has been read.
check: $(BUILD)/6_place.odb $(BUILD)/reports/summary.txt
	@for mode in func shift; do \
	    $(MAKE) --no-print-directory check-mode MODE=$$mode || exit 1; \
	done
	@echo "check: passed"

check-mode:
	$(call run_stage,8_check_$(MODE),check.tcl,IRT_MODE=$(MODE))
	@sed -n '/^check: reading/,/^check: .*read$$/p' $(LOGS)/8_check_$(MODE).log | grep -n 'WARNING' \
	    && { echo "check: $(MODE).sdc raised warnings"; exit 1; } || true
	@grep -q '^check: passed$$' $(LOGS)/8_check_$(MODE).log \
	    || { echo "check: no verdict in $(LOGS)/8_check_$(MODE).log"; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:

include ci.mk

include flow/backend.mk
include flow/views.mk

include signoff.mk
include eco/eco1.mk
