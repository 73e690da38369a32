# Stepping A1 and B1: the ALL_TILES change as patches on the base sources

PYTHON ?= python3
A1_WORK ?= build/a1
A1_SRC ?= $(A1_WORK)/src
A1_PATCHES = $(sort $(wildcard eco/a1/*.patch))
A1_BASE = rtl model tb tests design.json
A1_THREADS ?= 4

.PHONY: a1-src a1-model-test a1-cases-check a1-take-reset a1-function a1-ci a1-synth

# Copy the base, apply the patches and generate the cases
# The checksum covers the content of every tracked base file, every patch and
# this file, which is all that the generated cases depend on.
# The patch carries the generator's change but not the cases, which the
# patched generator writes in about 3 s. The base cases are removed first,
# because the patched list merges reset_core and reset_fabric into resets.
# The tree is patched in a scratch folder and copied over with rsync -c, so
# that files whose content stays the same keep their dates and synthesis does
# not start again for a change in the cases.
a1-src:
	@sum=$$( { git ls-files -z -- $(A1_BASE) | xargs -0 sha256sum; \
	           for p in $(A1_PATCHES) eco/a1.mk; do sha256sum $$p; done; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(A1_SRC).sha256 ] && [ "$$(cat $(A1_SRC).sha256)" = "$$sum" ] && [ -d $(A1_SRC) ]; then \
	  echo "a1-src: $(A1_SRC) is up to date"; exit 0; \
	fi; \
	[ -n "$(A1_PATCHES)" ] || { echo "a1-src: no patch in eco/a1"; exit 1; }; \
	rm -rf $(A1_SRC).sha256 $(A1_SRC).new; \
	mkdir -p $(A1_SRC).new; \
	git ls-files -z -- $(A1_BASE) | tar --null -T - -cf - | tar -xf - -C $(A1_SRC).new || exit 1; \
	for p in $(abspath $(A1_PATCHES)); do \
	  echo "a1-src: applying $$p"; \
	  patch -p1 -s -E --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	    -d $(A1_SRC).new -i $$p || { echo "a1-src: $$p does not apply"; exit 1; }; \
	done; \
	echo "a1-src: generating the cases with the patched generator"; \
	rm -rf $(A1_SRC).new/tests/cases; \
	( cd $(A1_SRC).new && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py ) || \
	  { echo "a1-src: the patched generator failed"; exit 1; }; \
	$(PYTHON) -c "$$A1_RELOCATE" $(A1_SRC).new $(A1_SRC) || exit 1; \
	mkdir -p $(A1_SRC); \
	rsync -rc --delete $(A1_SRC).new/ $(A1_SRC)/ || exit 1; \
	rm -rf $(A1_SRC).new; \
	echo $$sum > $(A1_SRC).sha256; \
	echo "a1-src: patched sources in $(A1_SRC)"

# Point the patched design at its own copy
# Sign-off reads the design's files and runs the testbench from the project's
# root, so the patched design.json names every file under A1_SRC and the
# testbench reads its cases there.
define A1_RELOCATE
import json, pathlib, sys
tree, final = pathlib.Path(sys.argv[1]), sys.argv[2].rstrip("/")
path = tree / "design.json"
design = json.loads(path.read_text())
design["files"] = [f"{final}/{name}" for name in design["files"]]
design["inc"] = [f"{final}/{name}" for name in design["inc"]]
design["model"] = f"{final}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{final}/{name}" for name in design["bench"][key]]
path.write_text(json.dumps(design, indent=2) + "\n")
bench = tree / "tb" / "ftrk_tb.sv"
line = 'string case_dir = "tests/cases";'
text = bench.read_text()
if text.count(line) != 1:
    sys.exit(f"a1-src: {bench} has no single line {line}")
bench.write_text(text.replace(line, f'string case_dir = "{final}/tests/cases";'))
print(f"a1-src: design.json and the testbench point at {final}")
endef
export A1_RELOCATE

# Reference model and generated cases
a1-model-test: a1-src
	cd $(A1_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Generate the cases again in a scratch copy and compare every file
# a1-src writes the cases with the same generator, so this holds the generator
# to output that repeats and the patched copy to what it generated.
A1_CASES_CHECK = $(A1_WORK)/cases_check

a1-cases-check: a1-src
	rm -rf $(A1_CASES_CHECK)
	mkdir -p $(A1_CASES_CHECK)
	cp -r $(A1_SRC)/rtl $(A1_SRC)/model $(A1_SRC)/tests $(A1_CASES_CHECK)/
	rm -rf $(A1_CASES_CHECK)/tests/cases
	cd $(A1_CASES_CHECK) && $(PYTHON) tests/gen_cases.py
	diff -r $(A1_SRC)/tests/cases $(A1_CASES_CHECK)/tests/cases
	@echo "a1-cases-check: the patched generator reproduces the patched cases"

# Race a DETECT_MODE write against a fabric reset on the take edge
# The bench forces each of the two named registers low ahead of the edge in
# turn, which the sign-off bench may not do, so it is built on its own. The
# names can be set to those of another coding of the bit.
A1_TAKE_RESET = $(A1_WORK)/take_reset
A1_CLEARED_FIRST ?= dut.u_config.written.all_tiles_set
A1_CLEARED_SECOND ?= dut.u_config.written.all_tiles_clear
A1_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

a1-take-reset: a1-src
	rm -rf $(A1_TAKE_RESET)
	mkdir -p $(A1_TAKE_RESET)
	@echo "a1-take-reset: forcing $(A1_CLEARED_FIRST), then $(A1_CLEARED_SECOND)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(A1_THREADS) \
	  --top-module ftrk_take_reset_tb -Mdir $(A1_TAKE_RESET) \
	  +define+CLEARED_FIRST=$(A1_CLEARED_FIRST) +define+CLEARED_SECOND=$(A1_CLEARED_SECOND) \
	  $$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(" ".join(design["files"] + [f"$(A1_SRAM_MODELS)/{name}.v" for name in design["macros"]]))' \
	    $(A1_SRC)/design.json) \
	  $(A1_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(A1_SRC)/tb/ftrk_take_reset_tb.sv \
	  > $(A1_TAKE_RESET)/build.log 2>&1 || { tail -n 20 $(A1_TAKE_RESET)/build.log; exit 1; }
	$(A1_TAKE_RESET)/Vftrk_take_reset_tb | tee $(A1_TAKE_RESET)/sim.log
	@grep -qx "TAKE RESET PASS" $(A1_TAKE_RESET)/sim.log || { echo "a1-take-reset: failed"; exit 1; }

# Testbench, coverage and mutants on the patched RTL
a1-function: a1-src
	signoff run signoff/ftrk_a1.toml -D a1_src=$(A1_SRC) --only lock,design,bench,coverage,mutants \
	  --out $(A1_WORK)/signoff_function

# Run the patch's share of CI
a1-ci: a1-model-test a1-cases-check a1-take-reset
	signoff run signoff/ftrk_a1.toml -D a1_src=$(A1_SRC) --only lock,design,bench \
	  --out $(A1_WORK)/signoff_ci

# Synthesize the patched RTL with the base's script
A1_FLOW_WORK = $(abspath $(A1_WORK))/flow
A1_NETLIST = $(A1_FLOW_WORK)/results/ihp-sg13g2/ftrk/base/1_2_yosys.v

a1-synth: a1-src
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  WORK_HOME=$(A1_FLOW_WORK) NUM_CORES=$(A1_THREADS) \
	  VERILOG_FILES="$$(ls $(abspath $(A1_SRC))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth
	@test -s $(A1_NETLIST) || { echo "a1-synth: no netlist at $(A1_NETLIST)"; exit 1; }
	@echo "a1-synth: netlist $(A1_NETLIST)"
