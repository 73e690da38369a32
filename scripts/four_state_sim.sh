#!/usr/bin/env bash
# Four-state simulation after reset
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
  echo "four-state: $*"
  echo "FAIL four_state_sim"
  exit 1
}

# Check the tools and the kit
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram_models=$kit/sg13g2_sram/verilog
for file in $cell_models "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# Pick the sources
# An optional first argument is a folder holding another copy of the files
# that design.json names. Plusargs after it go to the harness.
source_root=$project
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  source_root=$(cd "$1" && pwd) || fail "no source folder $1"
  shift
fi
build=$project/build/scripts/four_state
[ "$source_root" = "$project" ] || build=$build/$(basename "$source_root")
mkdir -p "$build"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "cannot read design.json"
sources=""
for file in $rtl_files; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources="$sources $source_root/$file"
done
echo "four-state: sources from $source_root, build in $build"

# Elaborate the RTL for Icarus
# The kit cells and macros are read from Liberty as black boxes, so that the
# netlist keeps them as instances of the kit's own simulation models.
echo "four-state: elaborating with yosys"
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macro_models=""
for macro in $macros; do
  libraries="$libraries $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  [ -f "$sram_models/$macro.v" ] || fail "missing $sram_models/$macro.v"
  macro_models="$macro_models $sram_models/$macro.v"
done
timeout 600 yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $libraries
  read_slang --top ftrk $sources
  hierarchy -check -top ftrk
  proc
  flatten
  opt_clean
  bwmuxmap
  write_verilog -noattr $build/ftrk_elab.v
" >/dev/null 2>&1 || fail "yosys elaboration failed, see $build/yosys.log"

# Compile the harness, the netlist and the kit models
echo "four-state: compiling with iverilog"
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$build/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.v "$build/ftrk_elab.v" $macro_models \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $cell_models \
  >"$build/iverilog.log" 2>&1 || { grep -v sorry "$build/iverilog.log" | tail -n 20; fail "iverilog failed"; }

# Simulate
echo "four-state: simulating with vvp"
timeout 1200 vvp -n "$build/four_state.vvp" "$@" 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

verdict=$(grep -E '^four-state: (PASS|FAIL)$' "$build/sim.log" | tail -n 1)
case "$verdict" in
  "four-state: PASS") echo "PASS four_state_sim" ;;
  "four-state: FAIL") echo "FAIL four_state_sim"; exit 1 ;;
  *) fail "no verdict in $build/sim.log" ;;
esac
