# ----------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/huanuco_irt.toml
CI_OUT         := build/signoff_ci
CELL_CEILING   := 75000

.PHONY: ci ci-function ci-xcheck ci-flow ci-faults

ci: ci-function ci-xcheck check ci-flow ci-faults

# ----------------------------------------------------------------------
# Function on the RTL
# ----------------------------------------------------------------------

# The goals include the outline, which only a whole run measures, so they
# are judged by make signoff
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-xcheck:
	bash tests/reset_xcheck/run.sh

# ----------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------

# The locked size bar rests on twice the planned cell count, so the
# synthesized netlist is also held to 1.5 times the planned 50,000 here.
ci-flow: $(BUILD)/6_place.odb
	@cells=$$(awk '/=== design hierarchy ===/{found=1} found && $$NF=="huanuco_irt" {print $$1; exit}' $(BUILD)/1_synth_stat.txt); \
	[ -n "$$cells" ] || { echo "ci: no cell count in $(BUILD)/1_synth_stat.txt"; exit 1; }; \
	echo "ci: synthesized cells $$cells, ceiling $(CELL_CEILING)"; \
	[ "$$cells" -le $(CELL_CEILING) ]
	scripts/check_floorplan --stage floorplan $(BUILD)/2_floorplan.odb
	scripts/check_floorplan --stage pdn $(BUILD)/3_pdn.odb
	scripts/bump_sources --check $(BUILD)/3_pdn.odb signoff/bumps.toml
	scripts/check_floorplan --chains $(BUILD)/scan_chains.txt $(BUILD)/6_place.odb
	scripts/vt_mix $(BUILD)/6_place.odb
	python3 tests/scan/scan_flush.py $(BUILD)/6_place.odb $(BUILD)/scan_chains.txt
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb --out $(CI_OUT)/early

# ----------------------------------------------------------------------
# Own checks seen to fail on bad inputs
# ----------------------------------------------------------------------

ci-faults: $(BUILD)/6_place.odb
	bash tests/cases/check_floorplan_macro_mx.sh $(BUILD)/2_floorplan.odb
	bash tests/cases/vt_mix_slvt.sh
	bash tests/cases/scan_insert_dffhqx4.sh
	bash tests/cases/scan_flush_cut_si.sh $(BUILD)/6_place.odb $(BUILD)/scan_chains.txt
	bash tests/cases/utilization_unplaced.sh $(BUILD)/6_place.odb
	bash tests/cases/port_skew_no_tree.sh $(BUILD)/6_place.odb
	bash tests/cases/ir_map_unparsed.sh
	bash tests/cases/regfile_wclk_inverted.sh
	bash tests/cases/grid_pads_fill_removed.sh $(BUILD)/3_pdn.odb
	bash tests/cases/flow_guards.sh
	bash tests/cases/drc_windows_bad_draws.sh
	bash tests/cases/rule_report_trunk_jog.sh $(BUILD)/6_place.odb
	bash tests/cases/rule_report_staggered_stack.sh $(BUILD)/6_place.odb
