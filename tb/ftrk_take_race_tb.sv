// Configuration take raced by a fabric reset

// A fabric reset clears the written bits asynchronously. When it meets the
// core edge that takes a packet, each core flip-flop that reads a field's
// written bit on that edge can see it set or clear on its own, which
// simulation cannot produce. The bench forces that condition on the field's
// own pending flip-flops: just after the take edge it writes some of them
// back to the value they had before it, as flip-flops that saw the bit clear
// on that edge, while the rest keep what the design gave them, and it pulls
// the fabric reset. The field must then hold its old value or the written
// one, never a mixture. A design whose pending flip-flops do not read the
// written bits on the take edge keeps its old value there, and the write-back
// changes nothing.

module ftrk_take_race_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam int TAKE_TIMEOUT_CYCLES = 200;
  localparam int SETTLE_CYCLES = 16;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [31:0] cfg_tdata = '0;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic        pix_tready;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        trk_tvalid;
  logic [7:0]  scan_out;

  ftrk dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pix_tdata    (8'd0),
    .pix_tuser    (1'b0),
    .pix_tlast    (1'b0),
    .pix_tvalid   (1'b0),
    .pix_tready   (pix_tready),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .cfg_tdata    (cfg_tdata),
    .cfg_tlast    (cfg_tlast),
    .cfg_tvalid   (cfg_tvalid),
    .cfg_tready   (cfg_tready),
    .trk_tdata    (trk_tdata),
    .trk_tlast    (trk_tlast),
    .trk_tvalid   (trk_tvalid),
    .trk_tready   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial forever #(CORE_PERIOD_NS * 0.5ns) clk_core = ~clk_core;

  initial begin
    #(2.1ns);
    forever #(FABRIC_PERIOD_NS * 0.5ns) clk_fabric = ~clk_fabric;
  end

  int errors = 0;
  int checks = 0;

  // Send a one-word packet
  task automatic write_register(input logic [7:0] address, input logic [23:0] value);
    @(negedge clk_fabric);
    cfg_tdata = {address, value};
    cfg_tlast = 1'b1;
    cfg_tvalid = 1'b1;
    while (!cfg_tready) @(negedge clk_fabric);
    @(negedge clk_fabric);
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
  endtask

  // Stop on the falling core edge ahead of the take edge
  task automatic wait_take();
    int cycles;
    cycles = 0;
    @(negedge clk_core);
    while (!dut.u_config.take) begin
      @(negedge clk_core);
      cycles++;
      if (cycles == TAKE_TIMEOUT_CYCLES) begin
        $display("[%0.1f ns] FAIL no take within %0d core cycles", $realtime / 1ns, cycles);
        $display("TAKE RACE FAIL");
        $finish;
      end
    end
  endtask

  // Release the fabric reset and wait for the port
  task automatic release_fabric_reset();
    repeat (4) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    while (!cfg_tready) @(negedge clk_fabric);
  endtask

  function automatic int read_field(input string field);
    case (field)
      "MATCH_DISTANCE": return int'(dut.u_config.pending_back.match_distance);
      "WIDTH": return int'(dut.u_config.pending_front.width);
      default: return -1;
    endcase
  endfunction

  function automatic logic [7:0] field_address(input string field);
    case (field)
      "MATCH_DISTANCE": return 8'h03;
      "WIDTH": return 8'h00;
      default: return 8'hff;
    endcase
  endfunction

  // Write a value without a race and check that it is applied
  task automatic apply(input string field, input int value);
    int got;
    write_register(field_address(field), 24'(value));
    wait_take();
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    got = read_field(field);
    checks++;
    if (got != value) begin
      $display("[%0.1f ns] FAIL %s is %0d after a plain write, expected %0d", $realtime / 1ns,
               field, got, value);
      errors++;
    end else begin
      $display("[%0.1f ns] %s set to %0d", $realtime / 1ns, field, got);
    end
  endtask

  // Write a value and race the take against a fabric reset
  // Bits in held_bits are given back their value from before the take edge,
  // as flip-flops that saw the written bit clear; the others saw it set.
  task automatic race(input string field, input int value, input int held_bits);
    int old_value;
    int got;
    old_value = read_field(field);
    write_register(field_address(field), 24'(value));
    wait_take();
    @(posedge clk_core);
    #(0.05ns);
    case (field)
      "MATCH_DISTANCE": dut.u_config.pending_back.match_distance =
          9'((read_field(field) & ~held_bits) | (old_value & held_bits));
      "WIDTH": dut.u_config.pending_front.width =
          10'((read_field(field) & ~held_bits) | (old_value & held_bits));
      default: ;
    endcase
    #(0.05ns);
    rst_fabric_n = 1'b0;
    release_fabric_reset();
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    got = read_field(field);
    checks++;
    if (got != old_value && got != value) begin
      $display("[%0.1f ns] FAIL %s is %0d (0x%03x) after a take raced by a fabric reset with bits %03x held: expected %0d or %0d",
               $realtime / 1ns, field, got, got, held_bits, old_value, value);
      errors++;
    end else begin
      $display("[%0.1f ns] %s is %0d after a take raced by a fabric reset with bits %03x held (old %0d, written %0d)",
               $realtime / 1ns, field, got, held_bits, old_value, value);
    end
  endtask

  initial begin
    // Leave both resets
    repeat (8) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    release_fabric_reset();

    // MATCH_DISTANCE from 64 to 255, low then high bits held (0x0F0 or 0x04F
    // if they split)
    apply("MATCH_DISTANCE", 64);
    race("MATCH_DISTANCE", 255, 'h00f);
    apply("MATCH_DISTANCE", 64);
    race("MATCH_DISTANCE", 255, 'h1f0);

    // WIDTH from 640 to 320, on the front end's half
    apply("WIDTH", 640);
    race("WIDTH", 320, 'h0ff);
    apply("WIDTH", 640);
    race("WIDTH", 320, 'h300);

    if (errors == 0) $display("TAKE RACE PASS (%0d checks)", checks);
    else $display("TAKE RACE FAIL (%0d of %0d checks failed)", errors, checks);
    $finish;
  end

  initial begin
    #(200us);
    $display("FAIL watchdog");
    $display("TAKE RACE FAIL");
    $finish;
  end

endmodule
