# lockstep of the working rtl against release 1.1's, port by port, on the simulator
POPPY ?= poppy
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_RELEASE ?= fb6b9e1
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_LENGTH_US ?= 2000
LOCKSTEP_THREADS ?= 4
LOCKSTEP_RTL_DIR ?= rtl
LOCKSTEP_DESIGN ?= design.json
SLOW_LIBS ?= $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' < $(1))

LOCKSTEP_WORKING := $(patsubst rtl/%,$(LOCKSTEP_RTL_DIR)/%,$(call design_files,$(LOCKSTEP_DESIGN)))
LOCKSTEP_MACROS := tb/models/sram_fault_pkg.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
LOCKSTEP_BENCH := model/ca_model_pkg.sv tb/ca_tb_pkg.sv tb/camera_source.sv tb/isp_sink.sv \
  tb/lockstep/lockstep_driver.sv tb/lockstep/lockstep_tb.sv
LOCKSTEP_SOURCE := $(LOCKSTEP_OUT)/release_source
LOCKSTEP_REFERENCE := $(LOCKSTEP_OUT)/release_renamed
LOCKSTEP_CELLS := $(LOCKSTEP_OUT)/cells.v
LOCKSTEP_OPTIONS := --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) --timescale 1ns/1ps -Itb -Imodel

.PHONY: lockstep lockstep-reference lockstep-mutants

lockstep-reference: $(LOCKSTEP_REFERENCE)/done

# Release 1.1's rtl from git with the later function repairs, one patch per file, every
# module and package renamed with ref_. The repairs are written in release 1.1's own
# structure, so that the bench still compares the structure that later releases changed.
LOCKSTEP_REPAIRS ?= $(sort $(wildcard tb/lockstep/repairs/*.patch))

$(LOCKSTEP_REFERENCE)/done: tb/lockstep/rename_modules.py $(LOCKSTEP_REPAIRS)
	@rm -rf $(LOCKSTEP_SOURCE) $(LOCKSTEP_REFERENCE)
	@mkdir -p $(LOCKSTEP_SOURCE)
	@git archive $(LOCKSTEP_RELEASE) rtl design.json | tar -x -C $(LOCKSTEP_SOURCE)
	@for repair in $(LOCKSTEP_REPAIRS); do \
	  patch -s -d $(LOCKSTEP_SOURCE) -p1 --no-backup-if-mismatch -F0 < $$repair || \
	    { echo "lockstep: the repair $$repair does not apply to release 1.1's rtl"; exit 1; }; \
	done
	@echo "lockstep: $(words $(LOCKSTEP_REPAIRS)) repairs applied to release 1.1's rtl"
	@cd $(LOCKSTEP_SOURCE) && python3 $(CURDIR)/tb/lockstep/rename_modules.py ref_ $(abspath $(LOCKSTEP_REFERENCE)) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	@touch $@

# zero-delay kit cells of both copies, from their Liberty functions
$(LOCKSTEP_CELLS): $(LOCKSTEP_REFERENCE)/done $(LOCKSTEP_WORKING) tests/switch/cell_models.tcl
	@grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(LOCKSTEP_WORKING) $(LOCKSTEP_REFERENCE)/*.sv | sort -u > $(LOCKSTEP_OUT)/cells.txt
	@tclsh tests/switch/cell_models.tcl $@ $(LOCKSTEP_OUT)/cells.txt $(SLOW_LIBS)

# A seed passes only when the simulator exits 0 and the log's last line says LOCKSTEP PASS.
lockstep: $(LOCKSTEP_CELLS)
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_OUT)/lockstep_seed$$seed.log; \
	  $(POPPY) sim $(LOCKSTEP_OPTIONS) --seed $$seed --top lockstep_tb \
	    $(LOCKSTEP_MACROS) $(LOCKSTEP_CELLS) $(LOCKSTEP_WORKING) $$(ls $(LOCKSTEP_REFERENCE)/*.sv | grep '_pkg\.sv$$') \
	    $$(ls $(LOCKSTEP_REFERENCE)/*.sv | grep -v '_pkg\.sv$$') $(LOCKSTEP_BENCH) \
	    +seed=$$seed +length_us=$(LOCKSTEP_LENGTH_US) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $$log | grep -q '^LOCKSTEP PASS$$'; then \
	    echo "lockstep seed $$seed: pass"; \
	  else \
	    echo "lockstep seed $$seed: FAIL, see $$log"; grep -m1 -E 'MISMATCH|LOCKSTEP FAIL|rror' $$log | sed 's/^/  /'; status=1; \
	  fi; \
	  grep -E '^(group|stimulus|[0-9]+ compares)' $$log | sed 's/^/  /'; \
	done; \
	exit $$status

# Each patch in tb/lockstep/mutants is a surviving mutant that the lockstep kills. The patched copy
# must end on a port mismatch, since a build error or a timeout would also fail the run.
LOCKSTEP_MUTANTS := $(patsubst tb/lockstep/mutants/%.patch,%,$(wildcard tb/lockstep/mutants/*.patch))
LOCKSTEP_MUTANT_SEEDS ?= 1

lockstep-mutants:
	@status=0; \
	for mutant in $(LOCKSTEP_MUTANTS); do \
	  out=$(LOCKSTEP_OUT)/mutants/$$mutant; \
	  rm -rf $$out; \
	  mkdir -p $$out/rtl; \
	  cp rtl/*.sv $$out/rtl/; \
	  if ! patch -s -d $$out/rtl -p1 < tb/lockstep/mutants/$$mutant.patch; then \
	    echo "mutant $$mutant: FAIL, the patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f tools/lockstep.mk lockstep LOCKSTEP_RTL_DIR=$$out/rtl LOCKSTEP_OUT=$$out \
	    LOCKSTEP_SEEDS="$(LOCKSTEP_MUTANT_SEEDS)" LOCKSTEP_LENGTH_US=$(LOCKSTEP_LENGTH_US) > $$out/lockstep.log 2>&1; \
	  killed=1; \
	  for seed in $(LOCKSTEP_MUTANT_SEEDS); do \
	    grep -q 'LOCKSTEP MISMATCH' $$out/lockstep_seed$$seed.log 2>/dev/null || killed=0; \
	  done; \
	  if [ $$killed -eq 1 ]; then \
	    echo "mutant $$mutant: killed"; \
	  else \
	    echo "mutant $$mutant: FAIL, survived or did not run, see $$out"; status=1; \
	  fi; \
	  grep -h -m1 'LOCKSTEP MISMATCH' $$out/lockstep_seed*.log 2>/dev/null | sed 's/^/  /'; \
	done; \
	exit $$status
