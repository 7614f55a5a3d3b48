# Hand-off views of the final layout. HANDOFF_FROM holds final.odb, final.def, final.v and
# final.gds as make final writes them. The views go to HANDOFF, and logs and work files to
# HANDOFF_WORK.
HANDOFF_FROM ?= $(BUILD)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_COMMITTED ?= handoff
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks

HANDOFF_SETTINGS = source $(SETTINGS); source flow/settings/handoff.tcl
HANDOFF_CORNERS := $(shell echo '$(HANDOFF_SETTINGS); puts $$handoff_corners' | tclsh)
HANDOFF_SUPPLY_LAYERS := $(shell echo '$(HANDOFF_SETTINGS); puts [join $$abstract_supply_layers ,]' | tclsh)
HANDOFF_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_VIEWS := $(HANDOFF_RUNS:%=$(HANDOFF)/$(DESIGN_TOP).%.lib)
HANDOFF_DB = $(HANDOFF_FROM)/final.odb

# A view's arcs must lie this close to the block's own timing, in ps.
HANDOFF_TOLERANCE_PS := 3

# write_timing_model gives the divided forwarded clock (axi_clk_out in the functional modes)
# no arc, so the top must take its latency from the block's own timing. The check sets those
# figures aside, and fails if such an arc appears.
HANDOFF_UNMODELLED_func_a := axi_clk_out
HANDOFF_UNMODELLED_func_b := axi_clk_out
HANDOFF_UNMODELLED_shift :=

.PHONY: handoff handoff-views handoff-checks handoff-cases handoff-commit dropin-check dropin-case

handoff: handoff-views handoff-checks handoff-cases

handoff-views: $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).odb $(HANDOFF_VIEWS) \
  $(HANDOFF)/switching/report.txt $(HANDOFF)/constraints/source

# abstract, netlists, the constraints of each mode and the parasitics, in one session
$(HANDOFF_WORK)/views.done: $(HANDOFF_DB) flow/handoff.tcl flow/settings/handoff.tcl $(BACKEND_FILES) \
  $(call STAGE_SETTINGS,finish)
	@mkdir -p $(HANDOFF)/constraints $(@D)
	@rm -f $@
	@echo "handoff: abstract, netlists, constraints and parasitics"
	@start=$$(date +%s); \
	$(BACKEND_ENV) FLOW_OUT=$(HANDOFF) FLOW_INPUT_DB=$(HANDOFF_DB) \
	  $(call layout_command,flow/handoff.tcl) > $(@D)/views.log 2>&1 || { tail -30 $(@D)/views.log; exit 1; }; \
	echo "handoff: views $$(( $$(date +%s) - start )) s"
	@touch $@

# timing views, one session for each mode and corner
$(HANDOFF)/$(DESIGN_TOP).%.lib: $(HANDOFF_WORK)/views.done flow/handoff_model.tcl
	@echo "handoff: timing view $*"
	@start=$$(date +%s); \
	FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_OUT=$(HANDOFF) FLOW_WORK=$(HANDOFF_WORK) \
	  FLOW_INPUT_DB=$(HANDOFF_DB) FLOW_MODE=$(basename $*) FLOW_CORNER=$(subst .,,$(suffix $*)) \
	  FLOW_SDC=$(HANDOFF)/constraints/$(basename $*).sdc FLOW_SPEF=$(HANDOFF)/$(DESIGN_TOP)$(suffix $*).spef \
	  $(call layout_command,flow/handoff_model.tcl) > $(HANDOFF_WORK)/view.$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/view.$*.log; exit 1; }; \
	echo "handoff: timing view $* $$(( $$(date +%s) - start )) s"

$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).odb: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/source: $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	@mkdir -p $@
	cp $^ $@/
	@touch $@

# the switching simulation on the final netlist
$(HANDOFF)/switching/report.txt: $(HANDOFF_FROM)/final.v $(SWITCH_BENCH) tools/sim.mk
	@mkdir -p $(@D) $(HANDOFF_WORK)/sim
	@echo "handoff: switching simulation on $<"
	@{ echo "switching simulation on $<"; \
	  $(MAKE) --no-print-directory sim-switch-netlist SIM_NETLIST=$< SIM_OUT=$(HANDOFF_WORK)/sim; } > $@.run 2>&1 \
	  || { cat $@.run; exit 1; }
	@cp $(HANDOFF_WORK)/sim/switch_netlist_*.log $(@D)/
	@mv $@.run $@
	@cat $@

# the abstract's pins and obstructions against the final DEF, each timing view's port arcs
# against the block's own timing from the routed database and the corner's parasitics, and
# the abstract's outline and pins against release 1.2's
HANDOFF_CHECK_LOGS := $(HANDOFF_CHECKS)/abstract.log $(HANDOFF_RUNS:%=$(HANDOFF_CHECKS)/view.%.log) \
  $(HANDOFF_CHECKS)/dropin.log

handoff-checks: $(HANDOFF_CHECK_LOGS)
	$(call check_verdict,$^)

$(HANDOFF_CHECKS)/abstract.log: $(HANDOFF_WORK)/views.done $(HANDOFF_FROM)/final.def scripts/handoff_abstract_check.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_abstract_check.py $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF_FROM)/final.def \
	  $(HANDOFF_SUPPLY_LAYERS) > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@

# the abstract against release 1.2's from the history, for a block that drops in for it
DROPIN_RELEASED := $(HANDOFF_CHECKS)/release_1_2.lef

dropin-check: $(HANDOFF_CHECKS)/dropin.log
	$(call check_verdict,$^)

$(HANDOFF_CHECKS)/dropin.log: $(HANDOFF_WORK)/views.done scripts/dropin_check.py flow/releases.mk
	@mkdir -p $(@D)
	@( git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null \
	    || { echo "FAIL read: commit $(RELEASE_1_2_COMMIT) of release 1.2 is not in this checkout"; exit 1; }; \
	  git show $(RELEASE_1_2_COMMIT):handoff/$(DESIGN_TOP).lef > $(DROPIN_RELEASED) \
	    || { echo "FAIL read: no handoff/$(DESIGN_TOP).lef at commit $(RELEASE_1_2_COMMIT)"; exit 1; }; \
	  python3 scripts/dropin_check.py $(HANDOFF)/$(DESIGN_TOP).lef $(DROPIN_RELEASED); \
	) > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@

# $(1): view, $(2): mode, $(3): corner, $(4): log, $(5): figures. The log ends with the exit status.
define view_check
	@mkdir -p $(dir $(4))
	@rm -f $(5)
	@{ CHECK_SETTINGS=$(SETTINGS) CHECK_THREADS=$(THREADS) CHECK_DB=$(HANDOFF_DB) CHECK_CORNER=$(3) CHECK_MODE=$(2) \
	    CHECK_SDC=$(HANDOFF)/constraints/$(2).sdc CHECK_SPEF=$(HANDOFF)/$(DESIGN_TOP).$(3).spef CHECK_FIGURES=$(5) \
	    $(call layout_command,scripts/handoff_timing.tcl) > $(5:.txt=.log) 2>&1 \
	    || echo "FAIL timing: the block's own timing did not finish, see $(5:.txt=.log)"; \
	  grep -h '^note' $(5:.txt=.log); \
	  python3 scripts/handoff_model_check.py $(1) $(5) $(HANDOFF_TOLERANCE_PS) $(HANDOFF_UNMODELLED_$(2)); \
	} > $(4).run 2>&1; echo "exit $$?" >> $(4).run
	@mv $(4).run $(4)
endef

$(HANDOFF_CHECKS)/view.%.log: $(HANDOFF)/$(DESIGN_TOP).%.lib scripts/handoff_timing.tcl scripts/handoff_model_check.py
	$(call view_check,$<,$(basename $*),$(subst .,,$(suffix $*)),$@,$(HANDOFF_CHECKS)/figures.$*.txt)

# each check seen to fail on a spoiled copy of a view
DROPIN_CASE_ITEMS := macro$(comma)foreign$(comma)class$(comma)size$(comma)origin$(comma)symmetry$(comma)site$(comma)pins$(comma)direction$(comma)use$(comma)signal shapes$(comma)supply shapes

handoff-cases: $(HANDOFF_CHECKS)/cases/abstract.log $(HANDOFF_CHECKS)/cases/view.log $(HANDOFF_CHECKS)/cases/dropin.log
	$(call case_verdict,$(HANDOFF_CHECKS)/cases/abstract.log,offset isp_tready$(comma)layer axi_arvalid$(comma)supply VSS$(comma)obstructions)
	$(call case_verdict,$(HANDOFF_CHECKS)/cases/view.log,setup isp_tready$(comma)hold axi_arvalid$(comma)delay axi_irq)
	$(call case_verdict,$(HANDOFF_CHECKS)/cases/dropin.log,$(DROPIN_CASE_ITEMS))

dropin-case: $(HANDOFF_CHECKS)/cases/dropin.log
	$(call case_verdict,$<,$(DROPIN_CASE_ITEMS))

$(HANDOFF_CHECKS)/cases/abstract.log: $(HANDOFF_CHECKS)/abstract.log tests/cases/abstract_spoiled.tcl
	@mkdir -p $(@D)
	@{ tclsh tests/cases/abstract_spoiled.tcl $(HANDOFF)/$(DESIGN_TOP).lef $(@D)/spoiled.lef \
	  && python3 scripts/handoff_abstract_check.py $(@D)/spoiled.lef $(HANDOFF_FROM)/final.def $(HANDOFF_SUPPLY_LAYERS); \
	} > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@

# the spoiled abstract is judged against the abstract that it was made from, so that every
# failure comes from a spoil and not from a change since release 1.2
$(HANDOFF_CHECKS)/cases/dropin.log: $(HANDOFF_CHECKS)/dropin.log tests/cases/dropin_spoiled.tcl
	@mkdir -p $(@D)
	@{ tclsh tests/cases/dropin_spoiled.tcl $(HANDOFF)/$(DESIGN_TOP).lef $(@D)/dropin_spoiled.lef \
	  && python3 scripts/dropin_check.py $(@D)/dropin_spoiled.lef $(HANDOFF)/$(DESIGN_TOP).lef; \
	} > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@

# the spoiled view is judged against the figures of its own mode and corner
$(HANDOFF_CHECKS)/cases/view.log: $(HANDOFF_CHECKS)/view.func_a.SS.log tests/cases/view_spoiled.tcl
	@mkdir -p $(@D)
	@{ tclsh tests/cases/view_spoiled.tcl $(HANDOFF)/$(DESIGN_TOP).func_a.SS.lib $(@D)/spoiled.lib \
	  && python3 scripts/handoff_model_check.py $(@D)/spoiled.lib $(HANDOFF_CHECKS)/figures.func_a.SS.txt \
	    $(HANDOFF_TOLERANCE_PS) $(HANDOFF_UNMODELLED_func_a); \
	} > $@.run 2>&1; echo "exit $$?" >> $@.run
	@mv $@.run $@

# the abstract and the timing views into the committed folder, once the checks pass
handoff-commit: handoff
	cp $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/
	@echo "handoff: views copied to $(HANDOFF_COMMITTED)/; commit them with the layout they come from"
