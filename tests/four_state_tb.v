// Four-state check of the control outputs
`timescale 1ns / 1ps

module four_state_tb;

  // Ports
  reg         clk_core = 1'b0;
  reg         rst_core_n = 1'b1;
  reg  [7:0]  pix_tdata = 8'd0;
  reg         pix_tuser = 1'b0;
  reg         pix_tlast = 1'b0;
  reg         pix_tvalid = 1'b0;
  wire        pix_tready;
  reg         clk_fabric = 1'b0;
  reg         rst_fabric_n = 1'b1;
  reg  [31:0] cfg_tdata = 32'd0;
  reg         cfg_tlast = 1'b0;
  reg         cfg_tvalid = 1'b0;
  wire        cfg_tready;
  wire [63:0] trk_tdata;
  wire        trk_tlast;
  wire        trk_tvalid;
  reg         trk_tready = 1'b1;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  ftrk dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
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
    .trk_tready   (trk_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Settings
  reg [1023:0] stim_file;
  reg [1023:0] config_file;
  integer beat_limit;
  integer idle_cycles;
  integer drain_cycles;

  // Case contents
  reg [15:0] stim [0:65535];
  reg [32:0] config_words [0:1023];

  // Clocks at unrelated phases
  initial begin
    #1.3;
    forever #3.75 clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #5.0 clk_fabric = ~clk_fabric;
  end

  // Check every control output at every clock edge
  reg     armed = 1'b0;
  reg     broken = 1'b0;
  integer checks = 0;
  integer unknowns = 0;
  real    last_unknown_ns = 0.0;

  task check_output;
    input [8*12-1:0] name;
    input [7:0] value;
    input integer bits;
    integer i;
    begin
      for (i = 0; i < bits; i = i + 1)
        if (value[i] === 1'bx || value[i] === 1'bz) begin
          unknowns = unknowns + 1;
          last_unknown_ns = $realtime;
          if (unknowns <= 10)
            $display("four-state: %0s bit %0d is %b at %0.1f ns", name, i, value[i], $realtime);
        end
    end
  endtask

  always @(clk_core or clk_fabric) begin
    if (armed) begin
      checks = checks + 1;
      check_output("pix_tready", {7'd0, pix_tready}, 1);
      check_output("cfg_tready", {7'd0, cfg_tready}, 1);
      check_output("trk_tvalid", {7'd0, trk_tvalid}, 1);
      check_output("trk_tlast", {7'd0, trk_tlast}, 1);
      check_output("scan_out", scan_out, 8);
    end
  end

  // Count what the port delivers
  integer records = 0;
  integer frame_ends = 0;

  always @(posedge clk_fabric) begin
    if (armed && trk_tvalid === 1'b1 && trk_tready) begin
      records = records + 1;
      if (trk_tlast === 1'b1) frame_ends = frame_ends + 1;
    end
  end

  // Send one configuration packet
  integer config_index = 0;
  integer width = 640;

  task send_packet;
    reg last;
    begin
      last = 1'b0;
      while (!last) begin
        @(negedge clk_fabric);
        cfg_tvalid = 1'b1;
        cfg_tdata = config_words[config_index][31:0];
        cfg_tlast = config_words[config_index][32];
        if (cfg_tdata[31:24] == 8'h00) width = cfg_tdata[9:0] & 10'h3f8;
        last = config_words[config_index][32] || config_words[config_index] === 33'bx;
        config_index = config_index + 1;
        @(negedge clk_fabric);
        while (cfg_tready !== 1'b1) @(negedge clk_fabric);
      end
      cfg_tvalid = 1'b0;
      cfg_tlast = 1'b0;
    end
  endtask

  // Offer one pixel beat and wait for its handshake
  integer stall_cycles;

  task pixel_beat;
    input [7:0] data;
    input user;
    input last;
    begin
      pix_tvalid = 1'b1;
      pix_tdata = data;
      pix_tuser = user;
      pix_tlast = last;
      stall_cycles = 0;
      while (pix_tready !== 1'b1) begin
        @(negedge clk_core);
        stall_cycles = stall_cycles + 1;
        if (stall_cycles == 100000) begin
          $display("four-state: pix_tready held low for %0d cycles", stall_cycles);
          broken = 1'b1;
          finish_run;
        end
      end
      @(negedge clk_core);
    end
  endtask

  // Finish with a verdict
  task finish_run;
    begin
      $display("four-state: %0d edge checks, %0d unknown output bits, %0d records, %0d with trk_tlast",
               checks, unknowns, records, frame_ends);
      if (unknowns > 0) $display("four-state: last unknown output at %0.1f ns", last_unknown_ns);
      if (unknowns == 0 && checks > 0 && !broken) $display("four-state: PASS");
      else $display("four-state: FAIL");
      $finish;
    end
  endtask

  // Stop a run that hangs
  initial begin
    #5000000;
    $display("four-state: watchdog expired at %0.1f ns", $realtime);
    broken = 1'b1;
    finish_run;
  end

  // Main sequence
  integer index;
  integer beats;
  integer frames;
  integer header_beat;
  reg [15:0] word;

  initial begin
    if (!$value$plusargs("stim=%s", stim_file)) stim_file = "tests/cases/short_frame.stim";
    if (!$value$plusargs("cfg=%s", config_file)) config_file = "tests/cases/short_frame.cfg";
    if (!$value$plusargs("beats=%d", beat_limit)) beat_limit = 65536;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 3000;
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 2000;
    for (index = 0; index < 65536; index = index + 1) stim[index] = 16'hf000;
    for (index = 0; index < 1024; index = index + 1) config_words[index] = 33'h1_ffff_ffff;
    $readmemh(stim_file, stim);
    $readmemh(config_file, config_words);

    // Run the clocks with the design uninitialized
    repeat (4) @(negedge clk_core);

    // Assert both resets, then release them
    // Checking starts four fabric cycles into the reset, by which time the
    // asynchronous resets must have settled every control output.
    $display("four-state: resets asserted at %0.1f ns", $realtime);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (4) @(negedge clk_fabric);
    armed = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    $display("four-state: resets released at %0.1f ns", $realtime);

    // Idle inputs
    repeat (idle_cycles) @(negedge clk_core);
    $display("four-state: %0d idle cycles done at %0.1f ns", idle_cycles, $realtime);

    // Play the first frame of the case, up to the beat limit
    index = 0;
    beats = 0;
    frames = 0;
    header_beat = 0;
    while (beats < beat_limit && stim[index][15:12] != 4'hf && frames < 2) begin
      word = stim[index];
      index = index + 1;
      case (word[15:12])
        4'h0: begin
          if (word[8]) begin
            frames = frames + 1;
            header_beat = 0;
          end
          // Mark the last header beat and the last pixel of each line
          if (frames == 1) begin
            pixel_beat(word[7:0], word[8],
                       header_beat < 38 ? header_beat == 37 : (header_beat - 38) % width == width - 1);
            header_beat = header_beat + 1;
            beats = beats + 1;
          end
        end
        4'h1: begin
          pix_tvalid = 1'b0;
          repeat (word[11:0]) @(negedge clk_core);
        end
        4'h2: begin
          pix_tvalid = 1'b0;
          if (frames == 0) begin
            send_packet;
            repeat (64) @(negedge clk_core);
            $display("four-state: configuration sent at %0.1f ns", $realtime);
          end else begin
            frames = 2;
          end
        end
        default: frames = 2;
      endcase
    end
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    $display("four-state: %0d frame beats played at %0.1f ns", beats, $realtime);

    // Let the records drain
    repeat (drain_cycles) @(negedge clk_core);
    if (beats == 0) begin
      $display("four-state: no frame beat found in %0s", stim_file);
      broken = 1'b1;
    end
    finish_run;
  end

endmodule
