# surviving mutants, one patch of the rtl each
# eqcheck reads only a netlist as its candidate, so each mutant is synthesized and proved against
# the unmutated rtl first, then against its own rtl.
MUTANT_PROOFS := build/mutant_proofs
MUTANT_NAMES := $(patsubst tools/mutant_proofs/%.patch,%,$(wildcard tools/mutant_proofs/*.patch))
MUTANT_BUDGET_S := 600
MUTANT_RESET := {rst_n: 0, rx_rst_n: 0, ts_rst_n: 0}

# $(1): golden reference, $(2): mutant, $(3): job name
define mutant_job
input_paths:
  - ['$(1)', '$(1).boxes']
  - ['$(2)/synth.v', '$(1).boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: $(EQ_LIBS)
mode: replace
reset: $(MUTANT_RESET)
reset_cycles: 16
golden_x: free
coarse_cells: true
hints: ['$(2)/synth/stages']
clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))]
constants: {scan_en: 0}
control_rule: off
threads: $(THREADS)
budget_wall_s: $(MUTANT_BUDGET_S)
report_json: '$(2)/$(3).json'
log_file: '$(2)/$(3).log'
endef

# $(1): output, $(2): rtl files
mutant_reference = $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  --threads $(THREADS) -o $(abspath $(1)) --findings $(abspath $(1)).findings $(abspath $(2))

.PHONY: mutant-proofs
.PRECIOUS: $(MUTANT_PROOFS)/%/synth.v
mutant-proofs: $(MUTANT_NAMES:%=$(MUTANT_PROOFS)/%/done)

$(MUTANT_PROOFS)/reference/reference.v: $(RTL_FILES)
	@mkdir -p $(@D)
	$(call mutant_reference,$@,$(RTL_FILES)) > $(@D)/reference.log 2>&1

$(MUTANT_PROOFS)/%/synth.v: tools/mutant_proofs/%.patch $(RTL_FILES) tools/synth.tcl $(SETTINGS)
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl $(@D)/synth
	cp $(RTL_FILES) $(@D)/rtl/
	patch -s -d $(@D)/rtl -p1 < $<
	$(call mutant_reference,$(@D)/reference.v,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))) > $(@D)/reference.log 2>&1
	$(GATESYN) $(CURDIR)/tools/synth.tcl $(SETTINGS) $(abspath $(@D)/synth) $(THREADS) $(abspath $(MAIN_SDC)) \
	  $(abspath $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))) > $(@D)/synth/synth.log 2>&1
	tclsh tools/netlist_without_port.tcl scan_out $(@D)/synth/$(DESIGN_TOP).v $@

$(MUTANT_PROOFS)/%/done: $(MUTANT_PROOFS)/%/synth.v $(MUTANT_PROOFS)/reference/reference.v
	@rm -f $@
	$(file >$(@D)/against_rtl.yaml,$(call mutant_job,reference/reference.v,$*,against_rtl))
	$(file >$(@D)/own_synthesis.yaml,$(call mutant_job,$*/reference.v,$*,own_synthesis))
	cd $$(realpath $(MUTANT_PROOFS)) && $(EQCHECK) --config $*/against_rtl.yaml && $(EQCHECK) --config $*/own_synthesis.yaml
	@touch $@
