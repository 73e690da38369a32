// Fabric reset swept across a batch's record steps

// Each trial starts from both resets, configures a 64 x 40 frame with every
// tile marked and six bright pixel columns, and plays it: six corners, one
// batch, six NEW records on tracks 0 to 5 in lane order. The first trial
// runs without a fabric reset and gives the core cycle, counted from the
// header's first beat, at which the batch's first record reaches the port.
// Each later trial asserts rst_fabric_n at one core cycle of a window that
// spans the batch's record steps, for 1 to 4 fabric cycles. Records may be
// lost at a fabric reset, but only at the reset record: the NEW records that
// come after the FRAME record with reset flags 10 must be a whole suffix of
// the batch in lane order (tracks k to 5, or none), followed by the frame's
// FRAME record.

module ftrk_batch_reset_tb;
  import ftrk_pkg::*;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real FABRIC_PERIOD_NS = 10.0;

  // Frame
  localparam int FRAME_WIDTH = 64;
  localparam int FRAME_HEIGHT = 40;
  localparam int FAST_THRESHOLD = 40;
  localparam int BRIGHT = 250;
  localparam int FLAT = 100;
  localparam int CORNERS = 6;

  // Sweep: the window starts this many core cycles before the first record's
  // arrival in the trial without a reset, and spans the batch's record steps
  localparam int WINDOW_LEAD = 60;
  localparam int WINDOW_CYCLES = 80;
  localparam int TRIAL_TIMEOUT_CYCLES = 20000;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [7:0]  pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [31:0] cfg_tdata = '0;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        trk_tvalid;
  logic [7:0]  scan_out;

  ftrk dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (1'b0),
    .pix_tvalid   (pix_tvalid),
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

  // Core cycles since the header's first beat, -1 before it
  int core_cycle = -1;

  always @(posedge clk_core) begin
    if (core_cycle >= 0) core_cycle <= core_cycle + 1;
  end

  // Records of the trial, in port order
  logic [63:0] records [$];

  always @(posedge clk_fabric) begin
    if (trk_tvalid) records.push_back(trk_tdata);
  end

  int first_record_cycle = -1;
  int errors = 0;
  int trials = 0;
  int suffix_all = 0;
  int suffix_part = 0;
  int suffix_none = 0;

  function automatic bit is_new(input logic [63:0] record);
    return record[63:62] == REC_NEW;
  endfunction

  function automatic bit is_frame(input logic [63:0] record);
    return record[63:62] == REC_FRAME;
  endfunction

  function automatic string describe(input logic [63:0] record);
    case (record[63:62])
      REC_NEW: return $sformatf("NEW tag %0d track %0d x %0d y %0d", record[61:60], record[59:52],
                                record[51:42], record[41:33]);
      REC_FRAME: return $sformatf("FRAME tag %0d reset %02b corners %0d batches %0d", record[61:60],
                                  record[59:58], record[57:44], record[23:14]);
      default: return $sformatf("type %0d %h", record[63:62], record);
    endcase
  endfunction

  // Send one configuration packet
  task automatic configure();
    logic [31:0] words [5];
    words[0] = {8'h00, 24'(FRAME_WIDTH)};
    words[1] = {8'h01, 24'(FRAME_HEIGHT)};
    words[2] = {8'h02, 24'(FAST_THRESHOLD)};
    words[3] = {8'h05, 24'd1};
    words[4] = {8'h06, 24'd0};
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_fabric);
      cfg_tdata = words[i];
      cfg_tlast = i == 4;
      cfg_tvalid = 1'b1;
      @(posedge clk_fabric);
      while (!cfg_tready) @(posedge clk_fabric);
    end
    @(negedge clk_fabric);
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
    // Wait for the core to take the packet
    @(posedge clk_fabric);
    while (!cfg_tready) @(posedge clk_fabric);
    repeat (16) @(negedge clk_core);
  endtask

  function automatic logic [7:0] pixel(input int x, input int y);
    if (x % 8 == 0 && x >= 8 && x <= 48 && y >= 8 && y <= 10) return 8'(BRIGHT);
    return 8'(FLAT);
  endfunction

  // Play the frame, one beat a core cycle
  task automatic play_frame();
    int beat;
    @(negedge clk_core);
    while (!pix_tready) @(negedge clk_core);
    for (beat = 0; beat < HEADER_BEATS + FRAME_WIDTH * FRAME_HEIGHT; beat++) begin
      pix_tvalid = 1'b1;
      pix_tuser = beat == 0;
      if (beat < HEADER_BEATS) pix_tdata = 8'hff;
      else pix_tdata = pixel((beat - HEADER_BEATS) % FRAME_WIDTH, (beat - HEADER_BEATS) / FRAME_WIDTH);
      if (beat == 0) core_cycle = 0;
      @(negedge clk_core);
      if (!pix_tready) begin
        $display("FAIL pix_tready low inside the frame");
        errors++;
      end
    end
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
  endtask

  // Assert the fabric reset at a core cycle of the frame for some fabric cycles
  task automatic fabric_reset_at(input int cycle, input int fabric_cycles);
    while (core_cycle < cycle) @(negedge clk_core);
    #(1ns);
    rst_fabric_n = 1'b0;
    repeat (fabric_cycles) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // Wait for the frame's own FRAME record, the one that counts its corners
  task automatic wait_frame_record(output bit found);
    int cycles;
    found = 1'b0;
    for (cycles = 0; cycles < TRIAL_TIMEOUT_CYCLES && !found; cycles++) begin
      @(negedge clk_core);
      foreach (records[i]) if (is_frame(records[i]) && records[i][57:44] != 0) found = 1'b1;
    end
    repeat (64) @(negedge clk_core);
  endtask

  // Run one trial; start < 0 runs it without a fabric reset
  task automatic trial(input int start, input int fabric_cycles);
    bit found;
    int reset_index;
    int frame_index;
    int expected_track;
    int first_after;
    string order;

    // Both resets, then the table clear
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycle = -1;
    repeat (8) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (400) @(negedge clk_core);
    while (!cfg_tready) @(negedge clk_fabric);
    configure();
    records.delete();

    fork
      play_frame();
      if (start >= 0) fabric_reset_at(start, fabric_cycles);
    join
    wait_frame_record(found);
    trials++;

    order = "";
    foreach (records[i]) order = {order, " ", is_new(records[i]) ? $sformatf("N%0d", records[i][59:52])
                                  : is_frame(records[i]) ? $sformatf("F%02b", records[i][59:58]) : "?"};

    if (!found) begin
      $display("FAIL start %0d: no FRAME record of the frame within %0d cycles:%s", start,
               TRIAL_TIMEOUT_CYCLES, order);
      errors++;
      return;
    end

    // Find the reset record of this trial's fabric reset
    reset_index = -1;
    frame_index = -1;
    foreach (records[i]) begin
      if (is_frame(records[i]) && records[i][59:58] == 2'b10) begin
        if (reset_index >= 0) begin
          $display("FAIL start %0d: two reset records:%s", start, order);
          errors++;
        end
        reset_index = i;
      end
      if (is_frame(records[i]) && records[i][57:44] != 0) frame_index = i;
    end

    if (start < 0) begin
      // Without a reset: six NEW records on tracks 0 to 5, then the FRAME record
      expected_track = 0;
      foreach (records[i]) begin
        if (is_new(records[i])) begin
          if (records[i][59:52] != expected_track || records[i][51:42] != 8 * (expected_track + 1)) begin
            $display("FAIL without a reset: %s out of order:%s", describe(records[i]), order);
            errors++;
          end
          expected_track++;
        end
      end
      if (expected_track != CORNERS || records[frame_index][57:44] != CORNERS
          || records[frame_index][23:14] != 1) begin
        $display("FAIL without a reset: %0d NEW records, %s:%s", expected_track,
                 describe(records[frame_index]), order);
        errors++;
      end
      return;
    end

    if (reset_index < 0) begin
      $display("FAIL start %0d: no FRAME record with reset flags 10:%s", start, order);
      errors++;
      return;
    end
    if (frame_index < reset_index) begin
      $display("FAIL start %0d: the frame's FRAME record comes before the reset record:%s", start, order);
      errors++;
      return;
    end

    // After the reset record: NEW records of tracks k..5 in order, then the
    // frame's FRAME record and nothing else
    first_after = -1;
    expected_track = -1;
    for (int i = reset_index + 1; i < frame_index; i++) begin
      if (!is_new(records[i])) begin
        $display("FAIL start %0d: %s between the reset record and the frame's FRAME record:%s",
                 start, describe(records[i]), order);
        errors++;
        return;
      end
      if (expected_track < 0) begin
        expected_track = records[i][59:52];
        first_after = expected_track;
      end
      if (records[i][59:52] != expected_track || records[i][51:42] != 8 * (expected_track + 1)) begin
        $display("FAIL start %0d: %s after the reset record where track %0d was due:%s", start,
                 describe(records[i]), expected_track, order);
        errors++;
        return;
      end
      expected_track++;
    end
    if (expected_track >= 0 && expected_track != CORNERS) begin
      $display("FAIL start %0d: the batch's records after the reset record stop at track %0d:%s",
               start, expected_track - 1, order);
      errors++;
      return;
    end
    if (frame_index != records.size() - 1) begin
      $display("FAIL start %0d: records after the frame's FRAME record:%s", start, order);
      errors++;
      return;
    end
    if (first_after == 0) suffix_all++;
    else if (first_after > 0) suffix_part++;
    else suffix_none++;
    $display("start %0d (%0d fabric cycles): tracks %0s after the reset record:%s", start,
             fabric_cycles, first_after < 0 ? "none" : $sformatf("%0d to 5", first_after), order);
  endtask

  // Note when the batch's first record reaches the port
  always @(posedge clk_fabric) begin
    if (trk_tvalid && trk_tdata[63:62] == REC_NEW && first_record_cycle < 0 && core_cycle >= 0)
      first_record_cycle = core_cycle;
  end

  initial begin
    int window_start;

    trial(-1, 0);
    if (first_record_cycle < 0) begin
      $display("FAIL no NEW record in the trial without a reset");
      $display("BENCH FAIL");
      $finish;
    end
    window_start = first_record_cycle - WINDOW_LEAD;
    $display("first record at core cycle %0d of the frame; fabric reset swept over cycles %0d to %0d",
             first_record_cycle, window_start, window_start + WINDOW_CYCLES - 1);

    for (int offset = 0; offset < WINDOW_CYCLES; offset++)
      trial(window_start + offset, 1 + offset % 4);

    $display("%0d trials: all six records after the reset record in %0d, a part in %0d, none in %0d",
             trials, suffix_all, suffix_part, suffix_none);
    if (errors == 0 && suffix_all > 0 && suffix_part > 0 && suffix_none > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: the window did not reach every kind of cut");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(100ms);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
