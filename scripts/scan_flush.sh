#!/usr/bin/env bash
# Scan chain flush
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)
build=${SCAN_FLUSH_WORK:-$project/build/scripts/scan}
chains=8
margin=${SCAN_MARGIN:-32}

fail() {
  echo "scan flush: $*"
  echo "FAIL scan_flush"
  exit 1
}

# Check the netlist, the tools and the kit
netlist=${1:-}
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "give the netlist written after scan stitching"
netlist=$(realpath "$netlist")
for tool in python3 verilator timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$kit/sg13g2_sram/verilog
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "cannot read design.json"
macro_models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
  macro_models="$macro_models $sram_models/$macro.v"
done
for file in $liberty $macro_models; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
echo "scan flush: netlist $netlist"

# Trace the chains
python3 scripts/gate_level.py chains --count $chains "$liberty" "$netlist" >"$build/chains.txt" \
  || fail "cannot trace the chains"
plusargs="+margin=$margin"
while read -r _ chain _ length _ inverted; do
  echo "scan flush: chain $chain holds $length flip-flops"
  [ "$length" -gt 0 ] || fail "chain $chain is empty"
  plusargs="$plusargs +length$chain=$length +inverted$chain=$inverted"
done <"$build/chains.txt"
[ "$(wc -l <"$build/chains.txt")" -eq $chains ] || fail "expected $chains chains"

# Write the flush bench
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fabric, both at 40 ns.
# Each chain takes a pseudo-random pattern of its length plus a margin, and
# every bit must come out in order after exactly that many shifts.
cat >"$build/scan_flush_tb.sv" <<'EOF'
module scan_flush_tb;
  localparam int CHAINS = 8;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic [7:0]  pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [31:0] cfg_tdata = '0;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        trk_tvalid;
  logic        trk_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ftrk dut (.*);

  always #20 clk_core = ~clk_core;
  initial begin
    #7;
    forever #20 clk_fabric = ~clk_fabric;
  end

  int errors [CHAINS];
  int finished = 0;

  task automatic flush(input int chain);
    int length;
    int margin;
    int inverted;
    int bits;
    logic [15:0] lfsr;
    logic pattern [$];
    if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) $fatal(1, "no length for chain %0d", chain);
    if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted)) $fatal(1, "no inversion for chain %0d", chain);
    if (!$value$plusargs("margin=%d", margin)) $fatal(1, "no margin");
    bits = length + margin;
    lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    repeat (bits) begin
      pattern.push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end

    // Shift the pattern in, and compare each bit as it comes out
    for (int edge_count = 0; edge_count < bits + length; edge_count++) begin
      if (chain == 7) @(negedge clk_fabric);
      else @(negedge clk_core);
      if (edge_count >= length && scan_out[chain] !== (pattern[edge_count - length] ^ inverted[0])) begin
        errors[chain]++;
        if (errors[chain] <= 5)
          $display("scan flush: chain %0d bit %0d came out %b, expected %b",
                   chain, edge_count - length, scan_out[chain], pattern[edge_count - length] ^ inverted[0]);
      end
      scan_in[chain] = edge_count < bits ? pattern[edge_count] : 1'b0;
    end
    $display("scan flush: chain %0d shifted %0d bits through %0d flip-flops, %0d errors",
             chain, bits, length, errors[chain]);
    finished++;
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        flush(index);
      join_none
    end
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) if (errors[chain] != 0) failed++;
    if (failed == 0) $display("scan flush: PASS");
    else $display("scan flush: FAIL on %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
EOF

# Build the simulation
echo "scan flush: building the simulation with verilator"
python3 scripts/gate_level.py models "$liberty" "$build/cells.v" || fail "cell models failed"
rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_flush_tb \
  -Mdir "$build/obj" -o scan_sim "$build/scan_flush_tb.sv" "$netlist" "$build/cells.v" $macro_models \
  >"$build/verilator.log" 2>&1 || fail "verilator failed, see $build/verilator.log"

# Shift
echo "scan flush: shifting with margin $margin"
timeout 1800 "$build/obj/scan_sim" $plusargs 2>&1 | tee "$build/flush.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "simulation ended with an error"
case "$(grep -E '^scan flush: (PASS|FAIL)' "$build/flush.log" | tail -n 1)" in
  "scan flush: PASS") echo "PASS scan_flush" ;;
  "scan flush: FAIL"*) echo "FAIL scan_flush"; exit 1 ;;
  *) fail "no verdict in $build/flush.log" ;;
esac
