# Benches that race a fabric reset against the core side
# Each forces or sweeps a condition that the sign-off bench does not, so each
# is built on its own with Verilator. RACE_SRC names the tree whose
# design.json and RTL are built, so that a bench can also be run on another
# revision of the RTL (the run record shows each failing on the RTL before
# its mend).

PYTHON ?= python3
RACE_SRC ?= .
RACE_WORK ?= build/races
RACE_THREADS ?= 4
RACE_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: races take-race batch-reset

races: take-race batch-reset

# $(1) bench name, $(2) top module, $(3) pass line
define race_bench
	rm -rf $(RACE_WORK)/$(1)
	mkdir -p $(RACE_WORK)/$(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(RACE_THREADS) \
	  --top-module $(2) -Mdir $(RACE_WORK)/$(1) \
	  $$(cd $(RACE_SRC) && $(PYTHON) -c 'import json, os, sys; design = json.load(open("design.json")); \
	    print(" ".join([os.path.abspath(name) for name in design["files"]] + \
	                   [f"$(RACE_SRAM_MODELS)/{name}.v" for name in design["macros"]]))') \
	  $(RACE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/ftrk_cell_models.sv tb/$(2).sv \
	  > $(RACE_WORK)/$(1)/build.log 2>&1 || { tail -n 20 $(RACE_WORK)/$(1)/build.log; exit 1; }
	$(RACE_WORK)/$(1)/V$(2) | tee $(RACE_WORK)/$(1)/sim.log
	@grep -q "^$(3)" $(RACE_WORK)/$(1)/sim.log || { echo "$(1): failed"; exit 1; }
endef

# A configuration take raced by a fabric reset, with part of a field's
# flip-flops seeing the written bit clear
take-race:
	$(call race_bench,take_race,ftrk_take_race_tb,TAKE RACE PASS)

# A fabric reset swept one core cycle at a time across a batch's record steps
batch-reset:
	$(call race_bench,batch_reset,ftrk_batch_reset_tb,BENCH PASS)
