# ----------------------------------------------------------------------
# signoff.mk : sign-off run and own checks of the finished block
# ----------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff/$(notdir $(BUILD))
SIGNOFF_FLAGS ?=
OWN_REPORTS := $(BUILD)/reports/own

.PHONY: signoff signoff-run signoff-own

# Every part runs even when an earlier one finds misses, and the target
# fails if any did. The views come first, because sign-off compares the
# committed ones with them. The alert reason change order (eco/eco1.mk)
# follows on the finished block, with its own configuration.
signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

# The feed points must be those of the grid that was routed. The run
# reads the build folder that make was given, and SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
signoff-run: $(BUILD)/final.gds
	scripts/bump_sources --check $(BUILD)/3_pdn.odb signoff/bumps.toml
	signoff run $(SIGNOFF_CONFIG) -D build=$(notdir $(BUILD)) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Every own check runs even when an earlier one fails, and the target
# fails if any did. The drop map reads the voltages of the sign-off run,
# at the typical corner's 0.7 V.
OWN_CHECKS := \
    "python3 tests/scan/scan_flush.py $(BUILD)/final.odb $(BUILD)/scan_chains.txt --work build/scan/final" \
    "bash tests/reset_xcheck/run.sh" \
    "scripts/rule_report $(BUILD)/final.odb $(OWN_REPORTS)/rule_report.txt" \
    "scripts/trunk_wires $(BUILD)/8_trunk.odb $(BUILD)/final.odb --report $(OWN_REPORTS)/trunk_wires.txt" \
    "bash tests/cases/trunk_hold_missing.sh $(BUILD)/8_trunk.odb" \
    "bash tests/cases/eco_trunk_changed.sh $(BUILD)/9_route.odb" \
    "bash tests/cases/pin_joints_split_on_pin.sh $(BUILD)/final.odb" \
    "scripts/grid_pads $(BUILD)/final.odb" \
    "scripts/vt_mix $(BUILD)/final.odb" \
    "scripts/utilization $(BUILD)/final.odb" \
    "scripts/port_skew --spef $(BUILD)/final.spef --report $(OWN_REPORTS)/port_skew.txt $(BUILD)/final.odb" \
    "scripts/ir_map $(SIGNOFF_OUT)/ir --supply 0.7 --report $(OWN_REPORTS)/ir_map.txt --png $(OWN_REPORTS)/ir_map.png" \
    "bash tests/cases/check_abstract_blocked_track.sh $(BUILD)/final.odb $(BUILD)/views/huanuco_irt.lef" \
    "bash tests/cases/check_abstract_pin_removed.sh $(BUILD)/final.odb $(BUILD)/views/huanuco_irt.lef" \
    "env PICTURE_DB=$(BUILD)/final.odb PICTURE_PNG=$(OWN_REPORTS)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl"

signoff-own: $(BUILD)/final.gds
	@mkdir -p $(OWN_REPORTS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own check: $$check"; \
	    eval "$$check" || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"
