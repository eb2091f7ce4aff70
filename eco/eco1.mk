# ----------------------------------------------------------------------
# eco1.mk : alert reason change order on the release database
# ----------------------------------------------------------------------

# The change order starts from the release run's final database (BUILD)
# and writes its own folder inside it. No stage of the base flow runs
# again. The patched sources depend on the committed sources alone and
# are kept once for every build folder, because the committed design
# file of the change order names them.
ECO_BUILD   := $(BUILD)/eco1
ECO_SOURCE  := $(ROOT)/build/eco1_src
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports/own
ECO_CONFIG  := signoff/huanuco_irt_eco1.toml
ECO_OUT     := build/signoff/$(notdir $(BUILD))_eco1
ECO_THREADS := 8

# Held nets to clear from the first route attempt, as an earlier run's
# markers named them
ECO_CLEAR   ?=

ECO_PATCH   := $(ROOT)/eco/alert_refill_add.patch $(ROOT)/eco/apply.sh
ECO_SOURCES := $(ECO_PATCH) $(ROOT)/eco/synth.sh $(RTL) $(sort $(wildcard $(ROOT)/tb/*.sv)) \
               $(sort $(wildcard $(ROOT)/models/*.sv)) $(ROOT)/doc/interface.rst $(ROOT)/design.json \
               $(ROOT)/flow/config.mk $(ROOT)/flow/synth.sdc
ECO_START   := $(BUILD)/final.odb $(BUILD)/1_synth.v $(BUILD)/scan_chains.txt

.PHONY: eco1 eco1-views eco1-signoff eco1-run eco1-own

# Content hash of a change order stage's inputs, as for the base stages
define eco_hash
$(ECO_BUILD)/$(1).hash: FORCE $(2)
	@mkdir -p $(ECO_LOGS)
	@sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco1 $(1): inputs changed"; fi
endef

define eco_step
	@echo "eco1 $(1): running, log in $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtimes.txt
endef

$(eval $(call eco_hash,1_synth,$(ECO_SOURCES)))
$(eval $(call eco_hash,2_patch,$(ECO_BUILD)/1_synth.v $(ECO_START) $(ROOT)/eco/netlist_patch.tcl $(ROOT)/eco/netlist_patch.py $(BACKEND) $(SETUP)))
$(eval $(call eco_hash,3_physical,$(ECO_BUILD)/2_patch.odb $(ECO_BUILD)/2_patch.nets.txt $(ECO_BUILD)/2_patch.estimate.txt \
    $(BUILD)/final.odb $(ROOT)/eco/physical.tcl $(ROOT)/eco/wire_changes.py $(ROOT)/eco/covered_nets.py $(ROOT)/eco/clear_sites.py $(ROOT)/flow/hold_wires.py $(ROOT)/flow/pin_joints.py $(ROOT)/flow/stacks.py $(BACKEND) \
    $(ROOT)/flow/finish.tcl $(ROOT)/flow/markers.tcl $(ROOT)/flow/trunk.tcl \
    $(ROOT)/scripts/rules.tcl $(ROOT)/flow/timing.tcl $(SETUP) $(CONSTRAINTS)))

eco1: $(ECO_BUILD)/final.gds

# Patched sources and their synthesis with the base settings
$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(RTL) $(sort $(wildcard $(ROOT)/tb/*.sv)) $(sort $(wildcard $(ROOT)/models/*.sv)) \
    $(ROOT)/doc/interface.rst $(ROOT)/design.json
	$(ROOT)/eco/apply.sh $(ECO_SOURCE)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash | $(ECO_SOURCE)/design.json
	$(call eco_step,1_synth,$(ROOT)/eco/synth.sh $(ECO_BUILD) $(ECO_SOURCE))

# Changed registers' cones copied into the release database
$(ECO_BUILD)/2_patch.odb $(ECO_BUILD)/2_patch.nets.txt $(ECO_BUILD)/2_patch.estimate.txt &: $(ECO_BUILD)/2_patch.hash
	$(call eco_step,2_patch,env ECO_START=$(BUILD)/final.odb ECO_BASE_NETLIST=$(BUILD)/1_synth.v \
	    ECO_NEW_NETLIST=$(ECO_BUILD)/1_synth.v ECO_OUT=$(ECO_BUILD)/2_patch.odb ECO_LOG=$(ECO_BUILD)/2_patch.txt \
	    ECO_CHAINS=$(BUILD)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_BUILD)/scan_chains.txt \
	    openroad -no_init -no_splash -exit -threads 2 $(ROOT)/eco/netlist_patch.tcl)

# Locked placement, routing of the changed nets, fill, extraction and
# timing; the finished database takes the names the views expect
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/3_physical.hash
	$(call eco_step,3_physical,env ECO_IN=$(ECO_BUILD)/2_patch.odb ECO_NETS=$(ECO_BUILD)/2_patch.nets.txt \
	    ECO_ESTIMATE=$(ECO_BUILD)/2_patch.estimate.txt ECO_START=$(BUILD)/final.odb ECO_OUT_DIR=$(ECO_BUILD) \
	    ECO_THREADS=$(ECO_THREADS) ECO_CLEAR="$(ECO_CLEAR)" \
	    openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(ROOT)/eco/physical.tcl)
	cp $(ECO_BUILD)/eco_final.def $(ECO_BUILD)/final.def
	cp $(ECO_BUILD)/eco_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_BUILD)/eco_final.odb $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_BUILD)/klayout.lyt \
	    --lef-files $(STREAM_LEFS) --reference-dir $(ECO_BUILD)
	$(call eco_step,4_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=huanuco_irt \
	    -rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	    -rd out_file=$(ECO_BUILD)/final.tmp.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -n -i 'error\|not found\|could not\|no such' $(ECO_LOGS)/4_gds.log; then \
	    echo "eco1: the stream-out reported problems"; exit 1; fi
	mv $(ECO_BUILD)/final.tmp.gds $@

# ----------------------------------------------------------------------
# Views, sign-off and own checks of the change order
# ----------------------------------------------------------------------

eco1-views: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory -C $(ROOT) BUILD=$(ECO_BUILD) views

eco1-run: $(ECO_BUILD)/final.gds | $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) -D build=$(notdir $(BUILD)) --out $(ECO_OUT) $(SIGNOFF_FLAGS)

ECO_OWN_CHECKS := \
    "python3 tests/scan/scan_flush.py $(ECO_BUILD)/final.odb $(ECO_BUILD)/scan_chains.txt --work build/scan/eco1" \
    "scripts/rule_report $(ECO_BUILD)/final.odb $(ECO_REPORTS)/rule_report.txt" \
    "scripts/trunk_wires $(BUILD)/final.odb $(ECO_BUILD)/final.odb --report $(ECO_REPORTS)/trunk_wires.txt" \
    "bash tests/cases/trunk_wires_moved.sh $(BUILD)/final.odb" \
    "bash tests/cases/covered_nets_cell_on_wire.sh $(ECO_BUILD)/final.odb $(ECO_BUILD)/eco_place_cells.txt" \
    "scripts/grid_pads $(ECO_BUILD)/final.odb" \
    "scripts/vt_mix $(ECO_BUILD)/final.odb" \
    "scripts/utilization $(ECO_BUILD)/final.odb" \
    "scripts/port_skew --spef $(ECO_BUILD)/final.spef --report $(ECO_REPORTS)/port_skew.txt $(ECO_BUILD)/final.odb" \
    "scripts/ir_map $(ECO_OUT)/ir --supply 0.7 --report $(ECO_REPORTS)/ir_map.txt --png $(ECO_REPORTS)/ir_map.png" \
    "env PICTURE_DB=$(ECO_BUILD)/final.odb PICTURE_PNG=$(ECO_REPORTS)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl"

eco1-own: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_REPORTS)
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "eco1 own check: $$check"; \
	    eval "$$check" || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "eco1 own checks failed:$$failed"; exit 1; fi; \
	echo "eco1 own checks: all passed"

# The base configuration is judged first and on its own, so its verdict
# does not depend on the change order
eco1-signoff: $(ECO_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	$(MAKE) --no-print-directory eco1-run || status=1; \
	$(MAKE) --no-print-directory eco1-own || status=1; \
	exit $$status
