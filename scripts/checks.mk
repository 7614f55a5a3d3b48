# the specification's targets that sign-off doesn't measure, checked on the final layout
FINAL_DEF ?= $(BUILD)/final.def
FINAL_SPEF ?= $(wildcard $(BUILD)/final.spef)
CHECKS := $(BUILD)/checks
CHECK_MODES := func_a func_b
CHECK_CORNERS := SS TT FF
CHECK_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode).$(corner)))
CHECK_SCRIPTS := scripts/layout_read.tcl scripts/layout_timing.tcl

# limits in ps
CORE_INSERTION_PS := 350
AXI_INSERTION_PS := 420
CLOCK_SKEW_PS := 80
ROOT_PHASE_PS := 473

# the pin tables that the neighbours place their pins by, and the offset tolerance in nm
PIN_TABLES := doc/pins
PIN_EDGES := west east north south
PIN_TOLERANCE_NM := 1

# $(1): script, $(2): mode, $(3): corner, $(4): case or nothing; the log ends with the exit status
define run_check
	@mkdir -p $(@D)
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	  CHECK_SDC=$(CONSTRAINTS_DIR)/$(2).sdc CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SPOIL=$(4) CHECK_OUT=$@ \
	  CHECK_CORE_INSERTION=$(CORE_INSERTION_PS) CHECK_AXI_INSERTION=$(AXI_INSERTION_PS) \
	  CHECK_SKEW=$(CLOCK_SKEW_PS) CHECK_MIN_PHASE=$(ROOT_PHASE_PS) \
	  CHECK_PIN_TABLES=$(PIN_TABLES) CHECK_PIN_TOLERANCE=$(PIN_TOLERANCE_NM) \
	  $(call viewer_command,$(1)) > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@
endef

# $(1): logs; prints their items and fails unless every run ended with exit 0
define check_verdict
	@grep -h -E '^(PASS|FAIL|note)' $(1) | grep -v -E '^(PASS|FAIL) (all|[0-9]+ of)' || true
	@failed=$$(for log in $(1); do tail -1 $$log | grep -q '^exit 0$$' || echo $$log; done); \
	for log in $$failed; do grep -q '^FAIL' $$log || echo "FAIL $$log: the check did not run, $$(grep -h -m1 -i error $$log)"; done; \
	[ -z "$$failed" ] || { echo "FAIL $$(echo $$failed | wc -w) of $(words $(1)) runs"; exit 1; }
	@echo "PASS all $(words $(1)) runs"
endef

# $(1): log, $(2): items that must fail, separated by commas; passes only if the check
# failed on each of them
define case_verdict
	@grep -h -E '^(FAIL|spoiled)' $(1) | grep -v -E '^FAIL [0-9]+ of' || true
	@! tail -1 $(1) | grep -q '^exit 0$$' || { echo "the check passed a spoiled design"; exit 1; }
	@echo '$(2)' | tr , '\n' | while read -r item; do \
	  grep -q "^FAIL $$item" $(1) || { echo "the check missed the spoiled $$item"; exit 1; }; \
	done
	@echo "the check failed the spoiled design, as it must"
endef

.PHONY: final-checks clock-tree-check root-phase-check cell-mix-check pin-check spare-check pin-tables spare-map forwarded-clocks
.PHONY: final-check-cases clock-tree-case root-phase-case cell-mix-case pin-case spare-case

FINAL_CHECK_LOGS := $(CHECK_RUNS:%=$(CHECKS)/clock_tree.%.log) $(CHECK_RUNS:%=$(CHECKS)/root_phase.%.log) \
  $(CHECKS)/cell_mix.log $(CHECKS)/pins.log $(CHECKS)/spares.log

final-checks: $(FINAL_CHECK_LOGS)
	$(call check_verdict,$^)

final-check-cases: clock-tree-case root-phase-case cell-mix-case pin-case spare-case

# insertion delay and skew per domain, in both functional modes at every corner
clock-tree-check: $(CHECK_RUNS:%=$(CHECKS)/clock_tree.%.log)
	$(call check_verdict,$^)

$(CHECKS)/clock_tree.%.log: $(FINAL_DEF) scripts/clock_tree_check.tcl $(CHECK_SCRIPTS) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	$(call run_check,scripts/clock_tree_check.tcl,$(basename $*),$(subst .,,$(suffix $*)))

# high and low phase at the root test mux
root-phase-check: $(CHECK_RUNS:%=$(CHECKS)/root_phase.%.log)
	$(call check_verdict,$^)

$(CHECKS)/root_phase.%.log: $(FINAL_DEF) scripts/root_phase_check.tcl $(CHECK_SCRIPTS) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	$(call run_check,scripts/root_phase_check.tcl,$(basename $*),$(subst .,,$(suffix $*)))

# SLVT share, utilization and scan chains, read at the slow corner
cell-mix-check: $(CHECKS)/cell_mix.log
	$(call check_verdict,$^)

$(CHECKS)/cell_mix.log: $(FINAL_DEF) scripts/cell_mix_check.tcl scripts/layout_read.tcl
	$(call run_check,scripts/cell_mix_check.tcl,func_a,SS)

# every signal pin on its edge, layer and offset of the pin tables
pin-check: $(CHECKS)/pins.log
	$(call check_verdict,$^)

$(CHECKS)/pins.log: $(FINAL_DEF) scripts/pin_check.tcl $(PIN_EDGES:%=$(PIN_TABLES)/%.csv)
	$(call run_check,scripts/pin_check.tcl,func_a,SS)

# spare groups: counts, ties, open outputs, clock and scan nets, keep-outs, rows and spread
SPARE_CHECK_FILES := scripts/spare_check.tcl scripts/layout_read.tcl \
  $(call STAGE_SETTINGS,floorplan scan cts spares)

spare-check: $(CHECKS)/spares.log
	$(call check_verdict,$^)

$(CHECKS)/spares.log: $(FINAL_DEF) $(SPARE_CHECK_FILES)
	$(call run_check,scripts/spare_check.tcl,func_a,SS)

# the spare map for the chip team, from the final layout and the placement's group table
spare-map: $(FINAL_DEF) $(PLACE)/spares.tsv scripts/spare_map.py
	@python3 scripts/spare_map.py $(FINAL_DEF) $(PLACE)/spares.tsv doc/spares.csv

# the pin tables rewritten from the final layout, only when the pins are meant to move
pin-tables: $(FINAL_DEF) scripts/pin_table.tcl
	@mkdir -p $(CHECKS)
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(FINAL_DEF) CHECK_PIN_TABLES=$(PIN_TABLES) \
	  $(call viewer_command,scripts/pin_table.tcl) > $(CHECKS)/pin_table.log 2>&1 || { tail -5 $(CHECKS)/pin_table.log; exit 1; }
	@grep -E '^$(PIN_TABLES)/' $(CHECKS)/pin_table.log

# forwarded clocks at their ports against the registers' mean arrival, every mode and corner,
# for the integration notes
FORWARDED_RUNS := $(foreach mode,func_a func_b shift,$(foreach corner,$(CHECK_CORNERS),$(mode).$(corner)))

forwarded-clocks: $(CHECKS)/forwarded.txt
	@cat $<

$(CHECKS)/forwarded.txt: $(FORWARDED_RUNS:%=$(CHECKS)/forwarded.%.log)
	@grep -h -E '^(registers|source|root|port) ' $^ > $@

$(CHECKS)/forwarded.spef: $(FINAL_DEF) scripts/extract_spef.tcl scripts/layout_read.tcl
	@mkdir -p $(@D)
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=TT CHECK_SPEF=$@.run \
	  $(call viewer_command,scripts/extract_spef.tcl) > $(CHECKS)/forwarded_spef.log 2>&1 \
	  || { tail -5 $(CHECKS)/forwarded_spef.log; exit 1; }
	@mv $@.run $@

$(CHECKS)/forwarded.%.log: $(CHECKS)/forwarded.spef scripts/forwarded_clocks.tcl $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$< CHECK_SDC=$(CONSTRAINTS_DIR)/$(basename $*).sdc \
	  CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  $(call viewer_command,scripts/forwarded_clocks.tcl) > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	@! grep -q -E '^Error|\[ERROR' $@.run || { grep -m3 -E '^Error|\[ERROR' $@.run; exit 1; }
	@mv $@.run $@

# each check seen to fail on its spoiled case
clock-tree-case: $(CHECKS)/cases/clock_tree.log
	$(call case_verdict,$<,insertion core_clk$(comma)skew core_clk$(comma)insertion axi_clk$(comma)skew axi_clk)

$(CHECKS)/cases/clock_tree.log: $(FINAL_DEF) scripts/clock_tree_check.tcl $(CHECK_SCRIPTS) tests/cases/clock_tree_spoiled.tcl
	$(call run_check,scripts/clock_tree_check.tcl,func_a,SS,tests/cases/clock_tree_spoiled.tcl)

root-phase-case: $(CHECKS)/cases/root_phase.log
	$(call case_verdict,$<,root_phase pll_b)

$(CHECKS)/cases/root_phase.log: $(FINAL_DEF) scripts/root_phase_check.tcl $(CHECK_SCRIPTS) tests/cases/root_phase_spoiled.tcl
	$(call run_check,scripts/root_phase_check.tcl,func_b,SS,tests/cases/root_phase_spoiled.tcl)

cell-mix-case: $(CHECKS)/cases/cell_mix.log
	$(call case_verdict,$<,slvt_share$(comma)utilization$(comma)scan_chains)

$(CHECKS)/cases/cell_mix.log: $(FINAL_DEF) scripts/cell_mix_check.tcl scripts/layout_read.tcl tests/cases/cell_mix_spoiled.tcl
	$(call run_check,scripts/cell_mix_check.tcl,func_a,SS,tests/cases/cell_mix_spoiled.tcl)

pin-case: $(CHECKS)/cases/pins.log
	$(call case_verdict,$<,west$(comma)east$(comma)north$(comma)south$(comma)ports)

$(CHECKS)/cases/pins.log: $(FINAL_DEF) scripts/pin_check.tcl $(PIN_EDGES:%=$(PIN_TABLES)/%.csv) tests/cases/pin_spoiled.tcl
	$(call run_check,scripts/pin_check.tcl,func_a,SS,tests/cases/pin_spoiled.tcl)

spare-case: $(CHECKS)/cases/spares.log
	$(call case_verdict,$<,spare_counts$(comma)spare_ties$(comma)spare_outputs$(comma)spare_clock$(comma)spare_keep_out$(comma)spare_rows$(comma)spare_spread$(comma)spare_scan)

$(CHECKS)/cases/spares.log: $(FINAL_DEF) $(SPARE_CHECK_FILES) tests/cases/spare_spoiled.tcl
	$(call run_check,scripts/spare_check.tcl,func_a,SS,tests/cases/spare_spoiled.tcl)

# power by group and unit, cells and area by class, and placement density of a final layout,
# from its sign-off folder; release 1.1's rebuild by default
RELEASE_1_1_BUILD := build/release_1_1/src/build
ANALYSIS_SIGNOFF ?= $(RELEASE_1_1_BUILD)/signoff/capture_aligner_eco
ANALYSIS_DEF ?= $(ANALYSIS_SIGNOFF)/layout/final.def
ANALYSIS_DB ?= $(RELEASE_1_1_BUILD)/eco/final.odb
ANALYSIS_TREE_DB ?= $(RELEASE_1_1_BUILD)/flow/cts/tree.odb
ANALYSIS_LIMITS ?= signoff/$(DESIGN_TOP).limits.toml
ANALYSIS ?= $(BUILD)/analysis
DENSITY_BIN_UM ?= 10

.PHONY: power-groups cell-classes density-map

power-groups: $(ANALYSIS)/power_groups.txt
	@cat $<

$(ANALYSIS)/power_groups.txt: $(ANALYSIS)/power_instances.tsv scripts/power_groups_table.py scripts/layout_netlist.py \
  $(ANALYSIS_DEF)
	@python3 scripts/power_groups_table.py $< $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_LIMITS) $(ANALYSIS_DEF) > $@.run \
	  || { cat $@.run; exit 1; }
	@mv $@.run $@

$(ANALYSIS)/power_instances.tsv: scripts/power_groups.tcl $(ANALYSIS_SIGNOFF)/layout/final.odb \
  $(ANALYSIS_SIGNOFF)/parasitics/TT.spef $(ANALYSIS_SIGNOFF)/activity/activity.tcl $(ANALYSIS_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@CHECK_SETTINGS=$(SETTINGS) POWER_DB=$(ANALYSIS_SIGNOFF)/layout/final.odb \
	  POWER_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/TT.spef POWER_PORTS_SDC=$(ANALYSIS_SIGNOFF)/power/ports.sdc \
	  POWER_MODE_SDC=$(ANALYSIS_SIGNOFF)/power/mode.sdc POWER_ACTIVITY=$(ANALYSIS_SIGNOFF)/activity/activity.tcl \
	  POWER_MACRO_LIBS="$(wildcard $(ANALYSIS_SIGNOFF)/power/macro*.lib)" POWER_OUT=$@.run \
	  $(call viewer_command,scripts/power_groups.tcl) > $(ANALYSIS)/power_groups.log 2>&1 \
	  || { grep -E '^Error|^power:' $(ANALYSIS)/power_groups.log; exit 1; }
	@grep '^power:' $(ANALYSIS)/power_groups.log
	@mv $@.run $@

# hold cells by the modes in which their endpoints were short after the tree, from the census
cell-classes: $(ANALYSIS)/cell_classes.txt
	@cat $<

$(ANALYSIS)/cell_classes.txt: $(ANALYSIS)/census/final/cells.tsv $(ANALYSIS)/census/tree/slack.tsv \
  scripts/cell_classes.py scripts/layout_netlist.py scripts/hold_census_table.py $(ANALYSIS_DEF)
	@python3 scripts/cell_classes.py $(ANALYSIS_DEF) $(ANALYSIS_SIGNOFF)/report.json $(wordlist 1,2,$^) > $@.run \
	  || { cat $@.run; exit 1; }
	@mv $@.run $@

$(ANALYSIS)/census/final/cells.tsv: scripts/hold_census.tcl $(ANALYSIS_DB)
	@mkdir -p $(@D)
	@FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_MODES="$(MODES)" FLOW_SDC_DIR=$(CONSTRAINTS_DIR) \
	  CENSUS_DB=$(ANALYSIS_DB) CENSUS_CORNERS=fast CENSUS_PARASITICS=extracted CENSUS_OUT=$(@D) \
	  $(call layout_command,scripts/hold_census.tcl) > $(@D)/census.log 2>&1 || { tail -5 $(@D)/census.log; exit 1; }

$(ANALYSIS)/census/tree/slack.tsv: $(ANALYSIS)/census/final/cells.tsv $(ANALYSIS_TREE_DB)
	@mkdir -p $(@D)
	@FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_MODES="$(MODES)" FLOW_SDC_DIR=$(CONSTRAINTS_DIR) \
	  CENSUS_DB=$(ANALYSIS_TREE_DB) CENSUS_CELLS=$< CENSUS_CORNERS=fast CENSUS_PARASITICS=placement CENSUS_OUT=$(@D) \
	  $(call layout_command,scripts/hold_census.tcl) > $(@D)/census.log 2>&1 || { tail -5 $(@D)/census.log; exit 1; }

density-map: $(ANALYSIS)/density.txt
	@cat $<

$(ANALYSIS)/density.txt: scripts/density_map.py scripts/layout_netlist.py $(ANALYSIS_DEF)
	@mkdir -p $(@D)
	@python3 scripts/density_map.py $(ANALYSIS_DEF) $(ANALYSIS)/density.png $(DENSITY_BIN_UM) > $@.run || { cat $@.run; exit 1; }
	@mv $@.run $@
