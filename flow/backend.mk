CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINISH := $(BUILD)/finish
BACKEND_FILES := $(FLOW_FILES) flow/modes.tcl $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc))
GDS_SETTINGS = source $(SETTINGS); source flow/settings/gds.tcl
GDS_ENV = FLOW_LAYER_TECH=$(shell echo '$(GDS_SETTINGS); puts $$layer_tech' | tclsh) \
  FLOW_LEFS="$(shell echo '$(GDS_SETTINGS); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
  FLOW_CELL_GDS="$(shell echo '$(GDS_SETTINGS); puts $$cell_gds' | tclsh)" \
  FLOW_ALLOW_EMPTY='$(shell echo '$(GDS_SETTINGS); puts $$gds_allow_empty' | tclsh)'
BACKEND_ENV = FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) FLOW_MODES="$(MODES)" \
  FLOW_SDC_DIR=$(abspath $(CONSTRAINTS_DIR))

.PHONY: cts route eco finish gds final

cts: $(CTS)/done
route: $(ROUTE)/done
eco: $(ECO)/done
finish: $(FINISH)/done
gds: $(BUILD)/final.gds
final: $(BUILD)/final.def $(BUILD)/final.gds

$(CTS)/inputs.sha: $(PLACE)/done FORCE
	$(call hash_inputs,$(PLACE)/placed.odb $(BACKEND_FILES) $(call STAGE_SETTINGS,floorplan cts) flow/cts.tcl flow/scan.tcl,$(MODES) $(THREADS))

$(CTS)/done: $(CTS)/inputs.sha
	$(call run_stage,clock switch$(comma) clock tree and timing repair,\
	  $(BACKEND_ENV) FLOW_OUT=$(CTS) FLOW_INPUT_DB=$(PLACE)/placed.odb $(call layout_command,flow/cts.tcl))

$(ROUTE)/inputs.sha: $(CTS)/done FORCE
	$(call hash_inputs,$(CTS)/cts.odb $(BACKEND_FILES) $(call STAGE_SETTINGS,cts route finish) flow/route.tcl,$(MODES) $(THREADS))

$(ROUTE)/done: $(ROUTE)/inputs.sha
	$(call run_stage,global route$(comma) repair and detailed route,\
	  $(BACKEND_ENV) FLOW_OUT=$(ROUTE) FLOW_INPUT_DB=$(CTS)/cts.odb $(call layout_command,flow/route.tcl))

$(ECO)/inputs.sha: $(ROUTE)/done FORCE
	$(call hash_inputs,$(ROUTE)/routed.odb $(BACKEND_FILES) $(call STAGE_SETTINGS,cts route finish eco) flow/eco.tcl,$(MODES) $(THREADS))

$(ECO)/done: $(ECO)/inputs.sha
	$(call run_stage,master swaps on the routed layout,\
	  $(BACKEND_ENV) FLOW_OUT=$(ECO) FLOW_INPUT_DB=$(ROUTE)/routed.odb $(call layout_command,flow/eco.tcl))

$(FINISH)/inputs.sha: $(ECO)/done FORCE
	$(call hash_inputs,$(ECO)/eco.odb $(BACKEND_FILES) $(call STAGE_SETTINGS,cts finish) flow/finish.tcl,$(MODES) $(THREADS))

$(FINISH)/done: $(FINISH)/inputs.sha
	$(call run_stage,fill$(comma) final database and timing,\
	  $(BACKEND_ENV) FLOW_OUT=$(FINISH) FLOW_INPUT_DB=$(ECO)/eco.odb $(call layout_command,flow/finish.tcl))
	@cp $(FINISH)/final.odb $(FINISH)/final.def $(FINISH)/final.v $(BUILD)/

$(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v: $(FINISH)/done

$(BUILD)/final.gds: $(FINISH)/done flow/gds.py flow/settings/gds.tcl
	@echo "gds: $@"
	@$(GDS_ENV) FLOW_DEF=$(abspath $(FINISH)/final.def) FLOW_GDS=$(abspath $@) \
	  $(call gds_command,flow/gds.py) > $(FINISH)/gds.log 2>&1 || { tail -20 $(FINISH)/gds.log; exit 1; }
