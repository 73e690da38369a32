#!/usr/bin/env bash
# Idle power against full load
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)
results=$project/build/flow/results/ihp-sg13g2/ftrk/base

fail() {
  echo "idle power: $*"
  echo "FAIL idle_power"
  exit 1
}

# Pick the netlist and parasitics
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$results/6_final.v
  [ -f "$netlist" ] || netlist=$results/1_2_yosys.v
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
spef=${2:-}
if [ -n "$spef" ]; then
  [ -f "$spef" ] || fail "no parasitics $spef"
  spef=$(realpath "$spef")
fi
build=${IDLE_POWER_WORK:-$project/build/scripts/power/$(basename "$netlist" .v)}
figures=${IDLE_POWER_FIGURES:-}
echo "idle power: netlist $netlist"
echo "idle power: parasitics ${spef:-none}"
echo "idle power: revision ${FTRK_REVISION:-A}"

# Take a tighter limit only
# A limit below the specification's serves to see the check fail.
limit=15.0
if [ -n "${IDLE_POWER_LIMIT:-}" ]; then
  awk -v limit="$IDLE_POWER_LIMIT" 'BEGIN { exit !(limit + 0 > 0 && limit + 0 <= 15.0) }' \
    || fail "IDLE_POWER_LIMIT $IDLE_POWER_LIMIT is not a percentage above 0 and at most 15"
  limit=$IDLE_POWER_LIMIT
fi

# Check the tools and the kit
for tool in python3 verilator sta timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$kit/sg13g2_sram/verilog
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "cannot read design.json"
macro_models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
  macro_models="$macro_models $sram_models/$macro.v"
done
for file in $macro_models; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Write the cell models
python3 scripts/gate_level.py models "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$build/cells.v" || fail "cell models failed"

# Wrap the bench to dump a window
# The bench writes no file, so this wrapper owns the VCD. Tracing is kept to
# the netlist, its cell pins and the macro pins, which is what the power
# analysis reads. The macro arrays stay out.
cat >"$build/power_dump.sv" <<'EOF'
module power_dump;
  ftrk_tb bench ();

  string vcd_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns)) $fatal(1, "power dump: no +from_ns");
      if (!$value$plusargs("to_ns=%f", to_ns)) $fatal(1, "power dump: no +to_ns");
      #(from_ns * 1ns);
      $dumpfile(vcd_file);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("power dump: %0.1f to %0.1f ns in %s", from_ns, to_ns, vcd_file);
      $finish;
    end
  end
endmodule
EOF
cat >"$build/power_dump.vlt" <<'EOF'
`verilator_config
tracing_off -scope "power_dump" -levels 1
tracing_off -scope "power_dump.bench" -levels 1
tracing_off -file "*ftrk_pkg.sv"
tracing_off -file "*RM_IHPSG13_1P_core_behavioral*"
EOF

# Build the gate-level simulation
# Gate optimization stays off because, with tracing on, it stopped Verilator
# on a netlist with a clock tree (internal error in V3Localize).
echo "idle power: building the simulation with verilator"
rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -j 4 --trace --trace-underscore -fno-gate \
  --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module power_dump -Mdir "$build/obj" -o power_sim \
  "$build/power_dump.vlt" "$build/power_dump.sv" rtl/ftrk_pkg.sv tb/ftrk_tb.sv \
  "$netlist" "$build/cells.v" $macro_models \
  >"$build/verilator.log" 2>&1 || fail "verilator failed, see $build/verilator.log"

# Run each bench run, then dump its window
# The first pass finds the window from the FIGURE lines, and the second,
# identical up to that point, writes the VCD.
windows=""
for run in idle workload; do
  echo "idle power: running +test=$run"
  timeout 1800 "$build/obj/power_sim" +test=$run >"$build/$run.log" 2>&1 \
    || fail "+test=$run ended with an error, see $build/$run.log"
  # Verilator closes with its own report lines, which start with a dash
  grep -v '^- ' "$build/$run.log" | tail -n 1 | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL' "$build/$run.log" \
    || { grep -m 5 'BENCH FAIL' "$build/$run.log"; fail "+test=$run did not pass on the netlist"; }
  start=$(grep -m 1 "^FIGURE ${run}_start_ns " "$build/$run.log" | awk '{print $3}')
  end=$(grep -m 1 "^FIGURE ${run}_end_ns " "$build/$run.log" | awk '{print $3}')
  [ -n "$start" ] && [ -n "$end" ] || fail "+test=$run printed no ${run}_start_ns or ${run}_end_ns"
  echo "idle power: +test=$run window $start to $end ns"
  windows="$windows +test=$run from $start to $end ns,"

  timeout 1800 "$build/obj/power_sim" +test=$run +vcd="$build/$run.vcd" +from_ns=$start +to_ns=$end \
    >"$build/$run.dump.log" 2>&1 || fail "VCD run of +test=$run failed, see $build/$run.dump.log"
  grep -q '^power dump:' "$build/$run.dump.log" || fail "no VCD written for +test=$run"
  echo "idle power: $(du -h "$build/$run.vcd" | cut -f 1) of VCD for +test=$run"
done

# Compare the two windows
echo "idle power: reading activity with sta"
NETLIST=$netlist SPEF=$spef MACROS=$macros IDLE_VCD=$build/idle.vcd WORKLOAD_VCD=$build/workload.vcd LIMIT_PCT=$limit \
  timeout 1800 sta -no_init -exit scripts/idle_power.tcl 2>&1 | tee "$build/power.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "sta ended with status $status, see $build/power.log"
verdict=$(tail -n 1 "$build/power.log")
case "$verdict" in
  "PASS idle_power"|"FAIL idle_power") ;;
  *) fail "no verdict in $build/power.log" ;;
esac

# Write the figures
if [ -n "$figures" ]; then
  {
    echo "Idle power of revision ${FTRK_REVISION:-A}, written by scripts/idle_power.sh"
    echo "netlist     $netlist"
    echo "parasitics  ${spef:-none}"
    echo "windows    ${windows%,}"
    echo
    sed -n '/^power (mW)/,$p' "$build/power.log"
  } >"$figures"
  echo "idle power: figures in $figures"
fi
[ "$verdict" = "PASS idle_power" ]
