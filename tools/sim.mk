# simulator of the switching, scan shift and four-state reset checks
POPPY := poppy
SIM_THREADS := 4
SIM_OUT := build/sim
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1

# netlist under test: the final one once it exists, else the placed one, and the chain list
# that the scan stitch wrote, which later stages keep
SIM_NETLIST ?= $(firstword $(wildcard build/flow/final.v) build/flow/place/placed.v)
SIM_CHAINS ?= build/flow/place/scan_chains.txt
SIM_SEEDS ?= 1 2 3 4
SIM_RANDOM_STARTS ?= 1 2 3
SIM_NETLIST_RANDOM_STARTS ?= 1

SLOW_LIBS ?= $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

# the design description whose RTL, testbench and models the simulations take
SIM_DESIGN ?= design.json
SIM_INCLUDE ?= -Itb -Imodel
SIM_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_MACRO_MODELS := $(filter %/sram_fault_pkg.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')) \
  $(shell python3 -c 'import json; print(" ".join(f for m in json.load(open("$(SIM_DESIGN)"))["macros"] for f in m["model"]))')
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SWITCH_BENCH := tests/switch/switch_pkg.sv tests/switch/camera_feed.sv tests/switch/isp_model.sv \
  tests/switch/phase_monitor.sv tests/switch/switch_tb.sv
SCAN_BENCH := tests/switch/scan_shift_tb.sv
RESET_BENCH := tests/switch/reset_x_tb.sv

# The RTL's kit cells get models written from their Liberty functions. The netlist uses
# the kit's own cell models, which exist for RVT only, so the LVT and SLVT names are made
# from them by renaming, with the shared primitives written once. Their specify blocks are
# off. Tap, fill and decap cells get the empty modules that the kit keeps for them, in every
# flavour.
SIM_RTL_CELLS := $(SIM_OUT)/rtl_cells.v
SIM_NETLIST_CELLS := $(SIM_OUT)/kit_cells.v
SIM_RTL := $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(SIM_DESIGN_FILES)
SIM_GATES = $(SIM_MACRO_MODELS) $(SIM_NETLIST_CELLS) $(1)
SIM_GATE_OPTIONS := -nospecify +define+NETLIST

$(SIM_RTL_CELLS): $(SIM_DESIGN_FILES) tests/switch/cell_models.tcl
	@mkdir -p $(@D)
	@grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(SIM_DESIGN_FILES) | sort -u > $(SIM_OUT)/rtl_cells.txt
	@tclsh tests/switch/cell_models.tcl $@ $(SIM_OUT)/rtl_cells.txt $(SLOW_LIBS)

$(SIM_NETLIST_CELLS):
	@mkdir -p $(@D)
	@{ awk '/^primitive/,/^endprimitive/' $(SIM_KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
	  for flavour in R L SL; do \
	    for group in AO INVBUF OA SEQ SIMPLE; do \
	      awk '/^primitive/,/^endprimitive/ {next} {print}' $(SIM_KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v \
	        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	    done; \
	  done; \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SIM_KIT_MODELS)/empty.v; \
	  done; } > $@

# A run passes only when the simulator exits 0 and the run's last line says PASS.
# $(1): log name, $(2): top, $(3): files, $(4): options and plusargs, $(5): word of the last line
sim_pass = $(POPPY) sim $(SIM_OPTIONS) --top $(2) $(4) $(3) > $(SIM_OUT)/$(1).log 2>&1 \
  && tail -1 $(SIM_OUT)/$(1).log | grep -q '^$(5) PASS$$' \
  && echo "$(1): pass" \
  || { echo "$(1): FAIL, see $(SIM_OUT)/$(1).log"; grep -E '^FAIL' $(SIM_OUT)/$(1).log | head -5 | sed 's/^/  /'; exit 1; }

# A setting the design must refuse: the build must stop before the run's first line, which starts
# with $(5), on an error that names $(6). Errors in the bench's own file do not count.
sim_refusal = grep -i 'error' $(SIM_OUT)/$(1).log | grep -v '$(2)' | grep -i -m1 '$(6)'
sim_refused = $(POPPY) sim $(SIM_OPTIONS) --top $(2) $(4) $(3) > $(SIM_OUT)/$(1).log 2>&1; \
  if grep -q '^$(5) RUN' $(SIM_OUT)/$(1).log; then \
    echo "$(1): FAIL, elaborated and ran, see $(SIM_OUT)/$(1).log"; grep -E '^FAIL' $(SIM_OUT)/$(1).log | head -5 | sed 's/^/  /'; exit 1; \
  elif $(sim_refusal) > /dev/null; then \
    echo "$(1): refused as it must, on \"$$($(sim_refusal))\""; \
  else \
    echo "$(1): FAIL, did not run, but not for $(6), see $(SIM_OUT)/$(1).log"; exit 1; \
  fi

# a bad input: the run must end in failure, with the failure named by $(5)
sim_must_fail = $(POPPY) sim $(SIM_OPTIONS) --top $(2) $(4) $(3) > $(SIM_OUT)/$(1).log 2>&1 \
  && { echo "$(1): the check passed a bad input"; exit 1; } \
  || { grep -q '$(5)' $(SIM_OUT)/$(1).log \
       && echo "$(1): failed as it must, on \"$$(grep -m1 '$(5)' $(SIM_OUT)/$(1).log)\"" \
       || { echo "$(1): failed, but not on $(5), see $(SIM_OUT)/$(1).log"; exit 1; }; }

.PHONY: sim-checks sim-edge sim-switch sim-switch-rtl sim-switch-netlist sim-switch-cases sim-scan sim-scan-case \
  sim-reset sim-reset-rtl sim-reset-netlist sim-reset-case sim-fifo-depths

sim-checks: sim-edge sim-switch sim-scan sim-reset sim-switch-cases sim-scan-case sim-reset-case sim-fifo-depths

# Every run of the main testbench again on the RTL, with the shared-edge check bound into the
# register file and the link reset check into the time base link and the ingress FIFOs. The sign-off runs the testbench
# without them, because its bench may not reach inside the design.
EDGE_CHECK ?= tb/core_axi_edge_check.sv
LINK_CHECK ?= tb/link_reset_check.sv
BENCH_FILES := $(filter-out $(SIM_MACRO_MODELS),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))'))
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

sim-edge: $(SIM_RTL_CELLS)
	@rm -f $(SIM_OUT)/edge_*.log
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=edge_$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  $(POPPY) sim $(SIM_OPTIONS) --top capture_aligner_tb $(SIM_INCLUDE) $(SIM_RTL) $(BENCH_FILES) $(EDGE_CHECK) $(LINK_CHECK) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $(SIM_OUT)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $(SIM_OUT)/$$name.log | grep -q '^BENCH PASS$$'; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL, see $(SIM_OUT)/$$name.log"; grep -m3 'BENCH FAIL' $(SIM_OUT)/$$name.log | sed 's/^/  /'; status=1; \
	  fi; \
	done; \
	exit $$status

# Clock switching: 20 switches under traffic for each seed, from an unknown start, and
# more from random start states of the block. A random start runs at the simulator's plain
# pace, about three minutes on the netlist, so the netlist gets one.
SIM_RANDOM_START = --two-state=random:$$start --two-state-module $(DESIGN_TOP)
DESIGN_TOP ?= capture_aligner

# $(1): logs
sim_switch_summary = awk '/^FIGURE shortest_high_ps/ {if (!high || $$3 < high) high = $$3} \
  /^FIGURE shortest_low_ps/ {if (!low || $$3 < low) low = $$3} \
  /^FIGURE longest_switch_ns/ {if ($$3 > longest) longest = $$3} \
  /^FIGURE switches/ {switches += $$3} /^FIGURE beats_checked/ {beats += $$3; runs++} \
  END {printf "  %d runs, %d switches: shortest high phase %s ps, shortest low phase %s ps, longest switch %.3f ns (%.2f pll_b cycles), %d beats checked\n", \
  runs, switches, high, low, longest, longest / 1.347, beats}' $(1)

sim-switch: sim-switch-rtl sim-switch-netlist

sim-switch-rtl: $(SIM_RTL_CELLS)
	@rm -f $(SIM_OUT)/switch_rtl_*.log
	@for seed in $(SIM_SEEDS); do \
	  $(call sim_pass,switch_rtl_seed$$seed,switch_tb,$(SIM_RTL) $(SWITCH_BENCH),+seed=$$seed,SWITCH) || exit 1; \
	done
	@for start in $(SIM_RANDOM_STARTS); do \
	  $(call sim_pass,switch_rtl_random$$start,switch_tb,$(SIM_RTL) $(SWITCH_BENCH),$(SIM_RANDOM_START) +seed=$$start,SWITCH) || exit 1; \
	done
	@$(call sim_switch_summary,$(SIM_OUT)/switch_rtl_*.log)

sim-switch-netlist: $(SIM_NETLIST_CELLS) $(SIM_NETLIST)
	@rm -f $(SIM_OUT)/switch_netlist_*.log
	@for seed in $(SIM_SEEDS); do \
	  $(call sim_pass,switch_netlist_seed$$seed,switch_tb,$(call SIM_GATES,$(SIM_NETLIST)) $(SWITCH_BENCH),$(SIM_GATE_OPTIONS) +seed=$$seed,SWITCH) || exit 1; \
	done
	@for start in $(SIM_NETLIST_RANDOM_STARTS); do \
	  $(call sim_pass,switch_netlist_random$$start,switch_tb,$(call SIM_GATES,$(SIM_NETLIST)) $(SWITCH_BENCH),$(SIM_GATE_OPTIONS) $(SIM_RANDOM_START) +seed=$$start,SWITCH) || exit 1; \
	done
	@$(call sim_switch_summary,$(SIM_OUT)/switch_netlist_*.log)

# pll_a at a 49.6% duty cycle, pll_b held for 30 ns in one switch, and an isp clock pulse
# while core_clk is stopped
sim-switch-cases: $(SIM_RTL_CELLS)
	@$(call sim_must_fail,switch_case_duty,switch_tb,$(SIM_RTL) $(SWITCH_BENCH),+bad=duty,^FAIL phase)
	@$(call sim_must_fail,switch_case_late_pll,switch_tb,$(SIM_RTL) $(SWITCH_BENCH),+bad=late_pll,^FAIL switch)
	@$(call sim_must_fail,switch_case_isp_edge,switch_tb,$(SIM_RTL) $(SWITCH_BENCH),+bad=isp_edge,^FAIL beat)

# scan shift through every chain of the netlist, each chain as long as the stitch made it
SIM_CHAIN_LENGTHS = $(shell awk '{count[$$1]++} END {for (chain in count) printf "+chain_length_%s=%d ", chain, count[chain]}' $(SIM_CHAINS))

sim-scan: $(SIM_NETLIST_CELLS) $(SIM_NETLIST) $(SIM_CHAINS)
	@$(call sim_pass,scan_shift,scan_shift_tb,$(call SIM_GATES,$(SIM_NETLIST)) $(SCAN_BENCH),$(SIM_GATE_OPTIONS) $(SIM_CHAIN_LENGTHS),SCAN)
	@grep -E '^chain ' $(SIM_OUT)/scan_shift.log | sed 's/^/  /'

sim-scan-case: $(SIM_NETLIST_CELLS) $(SIM_NETLIST) $(SIM_CHAINS)
	@tclsh tests/cases/scan_broken_chain.tcl $(SIM_NETLIST) $(SIM_CHAINS) $(SIM_OUT)/scan_broken_chain.v 7
	@$(call sim_must_fail,scan_case_broken_chain,scan_shift_tb,$(call SIM_GATES,$(SIM_OUT)/scan_broken_chain.v) $(SCAN_BENCH),$(SIM_GATE_OPTIONS) $(SIM_CHAIN_LENGTHS),^FAIL chain 7)

# four-state reset: no control output unknown after the resets at their minimum lengths
sim-reset: sim-reset-rtl sim-reset-netlist

sim-reset-rtl: $(SIM_RTL_CELLS)
	@$(call sim_pass,reset_x_rtl,reset_x_tb,$(SIM_RTL) $(RESET_BENCH),,RESET X)

sim-reset-netlist: $(SIM_NETLIST_CELLS) $(SIM_NETLIST)
	@$(call sim_pass,reset_x_netlist,reset_x_tb,$(call SIM_GATES,$(SIM_NETLIST)) $(RESET_BENCH),$(SIM_GATE_OPTIONS),RESET X)

# resets held for an eighth of their minimum
sim-reset-case: $(SIM_RTL_CELLS)
	@$(call sim_must_fail,reset_x_case_short,reset_x_tb,$(SIM_RTL) $(RESET_BENCH),+bad=short_reset,^FAIL .* is )

# the ingress FIFO alone at each allowed depth, with random traffic across its two clocks, and a
# depth that elaboration must refuse
FIFO_BENCH := tests/fifo/fifo_depth_tb.sv
FIFO_DEPTHS ?= 8 16 32
FIFO_BAD_DEPTH ?= 12

sim-fifo-depths: $(SIM_RTL_CELLS)
	@for depth in $(FIFO_DEPTHS); do \
	  $(call sim_pass,fifo_depth$$depth,fifo_depth_tb,$(SIM_RTL) $(FIFO_BENCH),-GDEPTH=$$depth +seed=$$depth,FIFO) || exit 1; \
	done
	@$(call sim_refused,fifo_depth$(FIFO_BAD_DEPTH),fifo_depth_tb,$(SIM_RTL) $(FIFO_BENCH),-GDEPTH=$(FIFO_BAD_DEPTH),FIFO,depth)
