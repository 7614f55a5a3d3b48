# tool of each step: synthesis gatesyn, layout laypnr, equivalence eqcheck, pictures and checks openroad
THREADS := 8
GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
VIEWER := openroad

# $(1): output folder
synth_command = $(GATESYN) $(CURDIR)/tools/synth.tcl $(SETTINGS) $(abspath $(1)) $(THREADS) \
  $(abspath $(MAIN_SDC)) $(abspath $(RTL_FILES))

# the cell count, area and slack of the estimate
synth_summary = grep -E 'FLOW-04[02]' $(1) || true

# $(1): flow script; FLOW_* variables come from the recipe, and the tool's own commands
# come from the hooks
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_command = FLOW_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) $(LAYPNR) -exit $(1)

viewer_command = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(1)

# Equivalence of the placed netlist with the rtl, in two proofs that chain: the rtl
# against the synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one, whose registers are kept by name but whose logic placement
# has buffered and resized. A direct proof of the rtl against the placed netlist gave
# no answer (exit 2) after 20 minutes. The checker refuses a path through a link and inputs
# beside its job file, so it runs in the real build folder with inputs one level down.
# Scan is held off, and the scan outputs leave all three designs.
EQ_CLOCKS := pll_a pll_b scan_clk rx_clk ts_clk
EQ_BUDGET_S := 3600
EQ_IGNORED_CELLS := TAPCELL_ASAP7_75t_R
EQ_LIBS = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]

# $(1): golden, $(2): candidate, $(3): name, $(4): mode and hints
define equivalence_job
input_paths:
  - $(1)
  - $(2)
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: $(EQ_LIBS)
$(4)
clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))]
constants: {scan_en: 0}
control_rule: off
ignored_cells: [$(EQ_IGNORED_CELLS)]
threads: $(THREADS)
budget_wall_s: $(EQ_BUDGET_S)
report_json: 'equivalence/$(3).json'
log_file: 'equivalence/$(3).log'
endef

define rtl_synth_mode
mode: replace
golden_x: free
coarse_cells: true
hints: ['synth/stages']
endef

export rtl_synth_job = $(call equivalence_job,['equivalence/reference.v'$(comma) 'equivalence/reference.v.boxes'],['equivalence/synth.v'$(comma) 'equivalence/reference.v.boxes'],rtl_synth,$(rtl_synth_mode))
export synth_placed_job = $(call equivalence_job,['equivalence/synth.v'],['equivalence/placed.v'],synth_placed,mode: settled)

equivalence_command = \
  mkdir -p $(EQUIVALENCE) && \
  $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --threads $(THREADS) -o $(abspath $(EQUIVALENCE))/reference.v --findings $(abspath $(EQUIVALENCE))/findings.txt \
    $(abspath $(RTL_FILES)) && \
  tclsh tools/netlist_without_port.tcl scan_out $(SYNTH)/$(DESIGN_TOP).v $(EQUIVALENCE)/synth.v && \
  tclsh tools/netlist_without_port.tcl scan_out $(PLACE)/placed.v $(EQUIVALENCE)/placed.v && \
  echo "$$rtl_synth_job" > $(EQUIVALENCE)/rtl_synth.yaml && \
  echo "$$synth_placed_job" > $(EQUIVALENCE)/synth_placed.yaml && \
  cd $$(realpath $(BUILD)) && \
  $(EQCHECK) --config equivalence/rtl_synth.yaml && \
  $(EQCHECK) --config equivalence/synth_placed.yaml

# $(1): python script run with the klayout module
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
gds_command = $(KLAYOUT_PYTHON) $(1)
