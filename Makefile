DESIGN_TOP := capture_aligner
SETTINGS := $(CURDIR)/flow/settings.tcl
CONSTRAINTS_DIR ?= constraints
MODES := func_a func_b shift
MAIN_SDC := $(CONSTRAINTS_DIR)/func_a.sdc
RTL_FILES ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

BUILD := build/flow
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
TIMING := $(BUILD)/timing
EQUIVALENCE := $(BUILD)/equivalence

comma := ,
SLOW_LIBS := $(shell echo 'source $(SETTINGS); puts $$slow_libs' | tclsh)
FLOW_FILES = flow/load.tcl flow/checks.tcl $(SETTINGS) $(LAYOUT_HOOKS)
STAGE_SETTINGS = $(patsubst %,flow/settings/%.tcl,$(1))

include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include tools/sim.mk
include tools/lockstep.mk
include flow/handoff.mk
include tools/mutant_proofs.mk
include flow/releases.mk

.PHONY: all ci synth floorplan place timing picture equivalence check check-case flow-cases early doc-picture function signoff clean FORCE
.DELETE_ON_ERROR:

all: timing picture check

# what a landing runs: the function checks, the flow through placement with its own checks
# and cases, the equivalence of its netlist with the rtl, and the early sign-off on its layout
# (make lockstep, which takes release 1.1's rtl from the history, runs in make signoff)
ci: function timing check check-case flow-cases equivalence early

synth: $(SYNTH)/done
floorplan: $(FLOORPLAN)/done
place: $(PLACE)/done
timing: $(TIMING)/summary.txt
picture: $(BUILD)/layout.png
equivalence: $(EQUIVALENCE)/done

# A stage runs again only when the content of its inputs changes. Each stage keeps a
# hash of its inputs, rewritten only when it differs, so its date moves with the content.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)
	@rm -f $@
	@echo "$(notdir $(@D)): $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(@D)/$(notdir $(@D)).log 2>&1 || { tail -40 $(@D)/$(notdir $(@D)).log; exit 1; }; \
	echo "$(notdir $(@D)): $$(( $$(date +%s) - start )) s"
	@touch $@
endef

$(SYNTH)/inputs.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) $(MAIN_SDC) tools/synth.tcl tools/tools.mk $(SETTINGS) $(call STAGE_SETTINGS,synth),$(SLOW_LIBS) $(THREADS))

$(SYNTH)/done: $(SYNTH)/inputs.sha
	@rm -rf $(SYNTH)/stages
	$(call run_stage,synthesis,$(call synth_command,$(SYNTH)))
	@cp $(SYNTH)/$(DESIGN_TOP).v $(BUILD)/synth.v
	@$(call synth_summary,$(SYNTH)/synth.log)

$(FLOORPLAN)/inputs.sha: $(SYNTH)/done FORCE
	$(call hash_inputs,$(SYNTH)/$(DESIGN_TOP).v $(MAIN_SDC) $(FLOW_FILES) $(call STAGE_SETTINGS,floorplan scan) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan.tcl flow/scan_swap.tcl,$(THREADS))

$(FLOORPLAN)/done: $(FLOORPLAN)/inputs.sha
	$(call run_stage,floorplan$(comma) pins$(comma) grid$(comma) taps and scan swap,\
	  FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_OUT=$(FLOORPLAN) \
	  FLOW_NETLIST=$(SYNTH)/$(DESIGN_TOP).v FLOW_SDC=$(MAIN_SDC) $(call layout_command,flow/floorplan.tcl))

$(PLACE)/inputs.sha: $(FLOORPLAN)/done FORCE
	$(call hash_inputs,$(FLOORPLAN)/floorplan.odb $(MAIN_SDC) $(FLOW_FILES) $(call STAGE_SETTINGS,floorplan cts place scan spares) flow/place.tcl flow/scan.tcl flow/scan_stitch.tcl flow/spares.tcl,$(THREADS))

$(PLACE)/done: $(PLACE)/inputs.sha
	$(call run_stage,global placement$(comma) scan stitch and detailed placement,\
	  FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_OUT=$(PLACE) \
	  FLOW_INPUT_DB=$(FLOORPLAN)/floorplan.odb FLOW_SDC=$(MAIN_SDC) $(call layout_command,flow/place.tcl))

$(TIMING)/inputs.sha: $(PLACE)/done FORCE
	$(call hash_inputs,$(PLACE)/placed.odb $(MODES:%=$(CONSTRAINTS_DIR)/%.sdc) $(FLOW_FILES) $(call STAGE_SETTINGS,timing) flow/timing.tcl,$(MODES))

$(TIMING)/%.txt: $(TIMING)/inputs.sha
	@rm -f $@
	@echo "timing: $*"
	@FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_OUT=$(TIMING) FLOW_MODE=$* \
	  FLOW_INPUT_DB=$(PLACE)/placed.odb FLOW_SDC=$(CONSTRAINTS_DIR)/$*.sdc \
	  $(call layout_command,flow/timing.tcl) > $(TIMING)/$*.log 2>&1 || { tail -30 $(TIMING)/$*.log; exit 1; }

$(TIMING)/summary.txt: $(MODES:%=$(TIMING)/%.txt)
	@cat $^ > $@
	@cat $@

$(BUILD)/layout.png: $(PLACE)/done flow/picture.tcl
	@FLOW_SETTINGS=$(SETTINGS) FLOW_DEF=$(PLACE)/placed.def FLOW_PICTURE=$(BUILD)/layout_full.png \
	  $(call viewer_command,flow/picture.tcl) > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@convert $(BUILD)/layout_full.png -resize 1200x $@ 2>/dev/null || cp $(BUILD)/layout_full.png $@
	@echo "picture: $@"

# floorplan and scan targets on the placed design, and the same check seen to fail on
# a design spoiled by the case in tests/cases
check: $(PLACE)/done
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(PLACE)/placed.def \
	  $(call viewer_command,scripts/check_floorplan.tcl) > $(BUILD)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|note)' $(BUILD)/check.log; \
	  CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(PLACE)/placed.def CHECK_CORNER=SS \
	  $(call viewer_command,scripts/spare_check.tcl) > $(BUILD)/spare_check.log 2>&1; \
	  spare_status=$$?; grep -E '^(PASS|FAIL|note)' $(BUILD)/spare_check.log; \
	  [ $$spare_status -eq 0 ] || grep -q '^FAIL' $(BUILD)/spare_check.log || \
	    echo "FAIL the spare check did not run: $$(grep -h -m1 -i error $(BUILD)/spare_check.log)"; \
	  [ $$status -eq 0 ] && [ $$spare_status -eq 0 ]

check-case: $(PLACE)/done
	@CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(PLACE)/placed.def CHECK_SPOIL=tests/cases/floorplan_spoiled.tcl \
	  $(call viewer_command,scripts/check_floorplan.tcl) > $(BUILD)/check_case.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/check_case.log; \
	  for name in orientation keep_out pin_sides scan_chains; do \
	    grep -q "^FAIL $$name:" $(BUILD)/check_case.log || { echo "the check missed the spoiled $$name"; exit 1; }; \
	  done; \
	  [ $$status -ne 0 ] || { echo "the check passed a spoiled design"; exit 1; }; \
	  echo "the check failed the spoiled design, as it must"; \
	  CHECK_SETTINGS=$(SETTINGS) CHECK_DEF=$(PLACE)/placed.def CHECK_CORNER=SS CHECK_SPOIL=tests/cases/spare_spoiled.tcl \
	  $(call viewer_command,scripts/spare_check.tcl) > $(BUILD)/spare_check_case.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|spoiled)' $(BUILD)/spare_check_case.log; \
	  for name in spare_counts spare_ties spare_outputs spare_clock spare_keep_out spare_rows spare_spread spare_scan; do \
	    grep -q "^FAIL $$name:" $(BUILD)/spare_check_case.log || { echo "the spare check missed the spoiled $$name"; exit 1; }; \
	  done; \
	  [ $$status -ne 0 ] || { echo "the spare check passed a spoiled design"; exit 1; }; \
	  echo "the spare check failed the spoiled design, as it must"

# the flow must stop on each of these spoiled inputs, with its own message
FLOW_CASES := flow_unmatched:match.nothing flow_open_output:unconstrained.endpoint \
  flow_macro_overlap:illegal.macro flow_open_supply:unconnected.supply \
  flow_unfed_rail:from.a.strap.via
FLOW_CASE_TARGETS := $(foreach entry,$(FLOW_CASES),flow-case-$(firstword $(subst :, ,$(entry))))
.PHONY: $(FLOW_CASE_TARGETS)

flow-cases: $(FLOW_CASE_TARGETS)

$(FLOW_CASE_TARGETS): flow-case-%: $(SYNTH)/done
	@name=$*; expected=$(lastword $(subst :, ,$(filter $*:%,$(FLOW_CASES)))); out=$(BUILD)/cases/$$name; mkdir -p $$out; \
	sdc=$(MAIN_SDC); spoil=; \
	if [ -f tests/cases/$$name.sdc ]; then \
	  sdc=$$out/case.sdc; { echo "source $(abspath $(MAIN_SDC))"; cat tests/cases/$$name.sdc; } > $$sdc; \
	else spoil=$(CURDIR)/tests/cases/$$name.tcl; fi; \
	FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_OUT=$$out FLOW_NETLIST=$(SYNTH)/$(DESIGN_TOP).v \
	  FLOW_SDC=$$sdc FLOW_CASE=$$spoil $(call layout_command,flow/floorplan.tcl) > $$out/floorplan.log 2>&1 \
	  && { echo "$$name: the flow went on"; exit 1; }; \
	grep -q "$$expected" $$out/floorplan.log || { echo "$$name: stopped, but not on $$expected"; tail -5 $$out/floorplan.log; exit 1; }; \
	echo "$$name: stopped on \"$$(grep -m1 "$$expected" $$out/floorplan.log | sed 's/^.*, [0-9]* //')\""

$(EQUIVALENCE)/done: $(PLACE)/done $(SYNTH)/done tools/tools.mk
	$(call run_stage,equivalence of the placed netlist with the rtl,$(call equivalence_command))

# the specification's function checks on the rtl and its testbench
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# the mutant check sets the time of a landing, and the flow beside it ends within about
# three minutes, so the function checks take more cores than the flow's threads
FUNCTION_JOBS ?= 14
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out build/function

# the whole sign-off: the flow to the final layout, its hand-off views, then the sign-off
# command, the own checks and their spoiled cases, and the simulations; every part runs, and
# the target fails if any of them failed (SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# --release applies the release bars). make release-1.0 and make release-1.1 rebuild the
# earlier releases from their own commits.
SIGNOFF_FLAGS ?=
signoff: final handoff-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final-checks final-check-cases handoff-checks handoff-cases || status=1; \
	$(MAKE) -f tools/sim.mk sim-checks || status=1; \
	$(MAKE) lockstep lockstep-mutants || status=1; \
	exit $$status

early: $(PLACE)/done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE)/placed.def --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

FORCE:

# the committed picture in doc/images comes from the last placed design
$(BUILD)/final_layout.png: $(BUILD)/final.def flow/picture.tcl
	@FLOW_SETTINGS=$(SETTINGS) FLOW_DEF=$(BUILD)/final.def FLOW_PICTURE=$(BUILD)/final_layout_full.png \
	  $(call viewer_command,flow/picture.tcl) > $(BUILD)/final_picture.log 2>&1 || { tail -20 $(BUILD)/final_picture.log; exit 1; }
	@convert $(BUILD)/final_layout_full.png -resize 1200x $@ 2>/dev/null || cp $(BUILD)/final_layout_full.png $@
	@echo "picture: $@"

doc-picture: $(BUILD)/layout.png $(BUILD)/final_layout.png scripts/spare_picture.py
	@convert $(BUILD)/layout_full.png -resize 900x doc/images/layout_placed.png
	@convert $(BUILD)/final_layout_full.png -resize 900x doc/images/layout_final.png
	@python3 scripts/spare_picture.py $(PLACE)/placed.def $(BUILD)/layout_full.png $(BUILD)/layout_spares_full.png
	@convert $(BUILD)/layout_spares_full.png -resize 900x doc/images/layout_placed_spares.png
	@echo "pictures: doc/images/layout_placed.png doc/images/layout_placed_spares.png doc/images/layout_final.png"
