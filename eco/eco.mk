# Release 1.1: the store bank rule as a functional ECO on the routed layout of release 1.0.
# The patch is applied to a copy of the RTL, model and testbench, whose synthesized netlist
# gives the cones that the ECO stage takes into release 1.0's final database.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/store_bank.patch
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINISH := $(ECO_BUILD)/finish
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED := $(sort $(wildcard rtl/* model/* tb/*.sv tb/*.svh tb/models/*)) design.json
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-source eco-synth eco eco-handoff eco-handoff-views eco-handoff-commit eco-checks eco-sims \
  eco-function eco-picture signoff-1.0

eco-source: $(ECO_BUILD)/source.done
eco-synth: $(ECO_SYNTH)/done
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# the patched copy
$(ECO_BUILD)/source.sha: FORCE
	$(call hash_inputs,$(ECO_COPIED) $(ECO_PATCH) eco/design.py,)

$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb design.json $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@python3 eco/design.py design.json $(ECO_SRC) $(ECO_DESIGN)
	@echo "eco: $(ECO_PATCH) applied to $(ECO_SRC)"
	@touch $@

$(ECO_DESIGN): $(ECO_BUILD)/source.done

# synthesis of the patched RTL, with the settings of release 1.0
$(ECO_SYNTH)/inputs.sha: $(ECO_BUILD)/source.done FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) $(MAIN_SDC) tools/synth.tcl tools/tools.mk $(SETTINGS) $(call STAGE_SETTINGS,synth),$(SLOW_LIBS) $(THREADS))

$(ECO_SYNTH)/done: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH)/done: $(ECO_SYNTH)/inputs.sha
	@rm -rf $(ECO_SYNTH)/stages
	$(call run_stage,synthesis of the patched RTL,$(call synth_command,$(ECO_SYNTH)))
	@$(call synth_summary,$(ECO_SYNTH)/synth.log)

$(ECO_SYNTH)/$(DESIGN_TOP).v: $(ECO_SYNTH)/done

# the edit on release 1.0's final database, placement, routing and repair of what it touched
$(ECO_LAYOUT)/inputs.sha: $(ECO_SYNTH)/done $(BUILD)/final.odb FORCE
	$(call hash_inputs,$(BUILD)/final.odb $(SYNTH)/$(DESIGN_TOP).v $(ECO_SYNTH)/$(DESIGN_TOP).v \
	  $(PLACE)/scan_chains.txt $(BACKEND_FILES) $(call STAGE_SETTINGS,cts route finish eco) eco/eco.tcl eco/settings.tcl eco/plan.py,$(MODES) $(THREADS))

$(ECO_LAYOUT)/done: $(ECO_LAYOUT)/inputs.sha
	$(call run_stage,functional eco on the routed layout,\
	  $(BACKEND_ENV) FLOW_OUT=$(ECO_LAYOUT) ECO_INPUT_DB=$(BUILD)/final.odb \
	  ECO_RELEASED_NETLIST=$(SYNTH)/$(DESIGN_TOP).v ECO_NETLIST=$(ECO_SYNTH)/$(DESIGN_TOP).v \
	  ECO_SCAN_CHAINS=$(PLACE)/scan_chains.txt $(call layout_command,eco/eco.tcl))
	@grep -E '^eco( plan)?:' $(ECO_LAYOUT)/layout.log

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/done

# the final database, reports and GDS, as for release 1.0
$(ECO_FINISH)/inputs.sha: $(ECO_LAYOUT)/done FORCE
	$(call hash_inputs,$(ECO_LAYOUT)/eco.odb $(BACKEND_FILES) $(call STAGE_SETTINGS,cts finish) flow/finish.tcl,$(MODES) $(THREADS))

$(ECO_FINISH)/done: $(ECO_FINISH)/inputs.sha
	$(call run_stage,final database and timing of the eco,\
	  $(BACKEND_ENV) FLOW_OUT=$(ECO_FINISH) FLOW_INPUT_DB=$(ECO_LAYOUT)/eco.odb $(call layout_command,flow/finish.tcl))
	@cp $(ECO_FINISH)/final.odb $(ECO_FINISH)/final.def $(ECO_FINISH)/final.v $(ECO_BUILD)/

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v: $(ECO_FINISH)/done

$(ECO_BUILD)/final.gds: $(ECO_FINISH)/done flow/gds.py flow/settings/gds.tcl
	@echo "gds: $@"
	@$(GDS_ENV) FLOW_DEF=$(abspath $(ECO_FINISH)/final.def) FLOW_GDS=$(abspath $@) \
	  $(call gds_command,flow/gds.py) > $(ECO_FINISH)/gds.log 2>&1 || { tail -20 $(ECO_FINISH)/gds.log; exit 1; }

# hand-off views, own checks and simulations of the eco layout, by the targets of release 1.0
ECO_HANDOFF_VARS := HANDOFF_FROM=$(ECO_BUILD) HANDOFF=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work \
  HANDOFF_COMMITTED=handoff
ECO_CHECK_VARS := FINAL_DEF=$(ECO_BUILD)/final.def FINAL_SPEF= CHECKS=$(ECO_BUILD)/checks
ECO_SIM_VARS := SIM_DESIGN=$(ECO_DESIGN) SIM_INCLUDE="-I$(ECO_SRC)/tb -I$(ECO_SRC)/model" \
  EDGE_CHECK=$(ECO_SRC)/tb/core_axi_edge_check.sv SIM_NETLIST=$(ECO_BUILD)/final.v \
  SIM_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SIM_OUT=$(ECO_BUILD)/sim

eco-handoff-views: eco
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS)

eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# the committed views are release 1.1's
eco-handoff-commit: eco
	$(MAKE) --no-print-directory handoff-commit $(ECO_HANDOFF_VARS)

eco-checks: eco
	@status=0; \
	$(MAKE) --no-print-directory final-checks final-check-cases $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory handoff-checks handoff-cases $(ECO_HANDOFF_VARS) || status=1; \
	exit $$status

eco-sims: eco $(ECO_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/sim.mk sim-checks $(ECO_SIM_VARS)

# the function checks of the ECO configuration on the patched copy
eco-function: $(ECO_BUILD)/source.done
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(ECO_BUILD)/function

# release 1.0's layout with its own configuration
signoff-1.0: final handoff-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff_1_0 || status=1; \
	$(MAKE) final-checks final-check-cases handoff-checks handoff-cases || status=1; \
	$(MAKE) -f tools/sim.mk sim-checks || status=1; \
	exit $$status

# the committed picture of the final layout is release 1.1's
eco-picture: $(ECO_BUILD)/final.def flow/picture.tcl
	@FLOW_SETTINGS=$(SETTINGS) FLOW_DEF=$(ECO_BUILD)/final.def FLOW_PICTURE=$(ECO_BUILD)/final_layout_full.png \
	  $(call viewer_command,flow/picture.tcl) > $(ECO_BUILD)/final_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/final_picture.log; exit 1; }
	@convert $(ECO_BUILD)/final_layout_full.png -resize 900x doc/images/layout_final.png
	@echo "picture: doc/images/layout_final.png"
