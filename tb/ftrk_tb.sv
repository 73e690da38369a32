// Tracker top-level testbench

module ftrk_tb;
  import ftrk_pkg::*;

  // Case file sizes
  localparam int STIM_WORDS = 262144;
  localparam int CONFIG_WORDS = 4096;
  localparam int RECORD_WORDS = 65536;
  localparam logic [64:0] RECORD_END = 65'h1_ffff_ffff_ffff_ffff;

  // Limits from the interface specification
  localparam int BATCH_CYCLES_LIMIT = 280;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int HEADER_LENGTH = 38;

  // Bench margins
  localparam int CLEAR_SLACK_CYCLES = 64;
  localparam int CORE_RESET_SYNC_EDGES = 3;
  localparam int RECORD_STOP_EDGES = 5;
  localparam int RESET_RECORD_WAIT = 2000;
  localparam int DRAIN_QUIET_CYCLES = 20000;
  localparam int FABRIC_QUIET_CYCLES = 5000;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int HOLD_LEAD_WORDS = 4000;
  localparam int HOLD_UNIT_CYCLES = 16;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [7:0]  pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [31:0] cfg_tdata = '0;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        trk_tvalid;
  logic        trk_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ftrk dut (.*);

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  bit    exact = 1'b0;
  real   core_period_ns = 7.5;
  real   fabric_period_ns = 10.0;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_LONG} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;

  // Case contents
  logic [15:0] stim [STIM_WORDS];
  logic [32:0] config_words [CONFIG_WORDS];
  logic [64:0] expected [RECORD_WORDS];
  int stim_length = 0;
  int next_core_reset = -1;
  int config_length = 0;
  int expected_length = 0;

  // Failure handling
  int  failures = 0;
  bit  finishing = 1'b0;
  bit  stop_requested = 1'b0;
  int  progress = 0;

  // Stop through a flag, not a call, because Verilator cannot inline a
  // function that calls back into fail
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime / 1ns, message);
    if (failures >= 8) stop_requested = 1'b1;
  endfunction

  // Record decoding
  function automatic string describe(input logic [64:0] record);
    logic [63:0] d;
    d = record[63:0];
    case (d[63:62])
      REC_MATCH: return $sformatf("MATCH tag %0d track %0d x %0d y %0d distance %0d vx %0d vy %0d age %0d last %0b",
                                  d[61:60], d[59:52], d[51:42], d[41:33], d[32:24],
                                  $signed(d[23:16]), $signed(d[15:8]), d[7:0], record[64]);
      REC_NEW:   return $sformatf("NEW tag %0d track %0d x %0d y %0d score %0d low %06h last %0b",
                                  d[61:60], d[59:52], d[51:42], d[41:33], d[32:21], d[20:0], record[64]);
      REC_EVICT: return $sformatf("EVICT tag %0d track %0d x %0d y %0d misses %0d age %0d low %06h last %0b",
                                  d[61:60], d[59:52], d[51:42], d[41:33], d[32:29], d[7:0], d[28:8], record[64]);
      default:   return $sformatf("FRAME tag %0d flags %0b corners %0d drops %0d table_full %0d batches %0d refused %0d batch_cycles_max %0d bit0 %0b last %0b",
                                  d[61:60], d[59:58], d[57:44], d[43:34], d[33:24], d[23:14],
                                  d[13:10], d[9:1], d[0], record[64]);
    endcase
  endfunction

  function automatic bit is_reset_record(input logic [64:0] record);
    return record[63:62] == REC_FRAME && record[59:58] != 2'b00;
  endfunction

  function automatic int saturate_velocity(input int delta);
    if (delta > 127) return 127;
    if (delta < -128) return -128;
    return delta;
  endfunction

  // Clocks at unrelated phases
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    #(1.3ns);
    forever #(core_period_ns * 0.5ns) clk_core = ~clk_core;
  end

  initial begin
    #(4.1ns);
    forever #(fabric_period_ns * 0.5ns) clk_fabric = ~clk_fabric;
  end

  // Shared state between the two clock domains

  // Resets requested by the stimulus
  int  core_reset_request = 0;
  int  fabric_reset_request = 0;
  bit  core_reset_active = 1'b1;
  bit  fabric_reset_active = 1'b1;
  bit  core_reset_released = 1'b0;

  // Reset record expected on the track port
  logic [1:0] pending_reset_flags = 2'b11;
  bit  held_check_pending = 1'b0;
  bit  held_valid = 1'b0;
  logic [64:0] held_record = '0;
  bit  hold_record_port = 1'b0;
  int  record_hold_left = 0;
  bit  force_record_ready = 1'b1;

  // Frame accounting, per core reset epoch
  int  headers_epoch = 0;
  int  frames_epoch = 0;
  int  refused_epoch = 0;
  bit  fabric_reset_in_epoch = 1'b0;
  int  headers_since_fabric = 0;
  int  frames_since_fabric = 0;
  int  refused_since_fabric = 0;

  // Configuration queue
  logic [32:0] config_queue [$];
  bit  probe_waits_for_low = 1'b0;
  bit  config_ready_seen_low = 1'b0;

  // Record port
  int  records_total = 0;
  int  quiet_fabric_cycles = 0;

  // Configuration probe with unknown addresses only, so that it changes nothing.
  // Each address differs from a real register in one bit and carries a harmful
  // value, so a decoder that ignores an address bit corrupts the next frames.
  // The first packet is a single last word, offered while cfg_tready is low in
  // reset, and the second follows it with no gap, so each waits out a low
  // cfg_tready with cfg_tvalid held.
  function automatic void push_probe();
    config_queue.push_back({1'b1, 8'h07, 24'd0});
    config_queue.push_back({1'b0, 8'h10, 24'd16});
    config_queue.push_back({1'b0, 8'h0b, 24'd0});
    config_queue.push_back({1'b0, 8'h25, 24'd0});
    config_queue.push_back({1'b0, 8'h42, 24'hffffff});
    config_queue.push_back({1'b1, 8'h81, 24'd12});
  endfunction

  // Core-domain checks and core reset
  int  core_edges = 0;
  bit  core_armed = 1'b0;
  bit  pixel_ready_up = 1'b0;
  int  clear_cycles = 0;
  int  core_reset_left = 0;
  int  idle_progress_cycles = 0;
  int  last_progress = 0;

  always @(negedge clk_core) begin
    core_edges++;
    if (core_edges == 4) core_armed = 1'b1;

    // Check pix_tready against reset and table clear
    if (core_armed) begin
      if (!rst_core_n) begin
        if (pix_tready) fail("pix_tready high while rst_core_n is low");
      end else if (!pixel_ready_up) begin
        if (pix_tready) begin
          if (clear_cycles < TABLE_CLEAR_CYCLES)
            fail($sformatf("pix_tready rose %0d cycles after reset, before the 256-cycle table clear", clear_cycles));
          pixel_ready_up = 1'b1;
        end else begin
          clear_cycles++;
          if (clear_cycles == TABLE_CLEAR_CYCLES + CLEAR_SLACK_CYCLES)
            fail($sformatf("pix_tready still low %0d cycles after reset", clear_cycles));
        end
      end else if (!pix_tready) begin
        fail("pix_tready low outside reset and table clear");
      end
    end

    // Count down a hold of the track port
    if (record_hold_left > 0) begin
      record_hold_left--;
      if (record_hold_left == 0) begin
        $display("[%0.1f ns] track port hold ends, trk_tvalid %0b", $realtime / 1ns, trk_tvalid);
        if (!trk_tvalid) fail("track port hold ended with no record waiting, so nothing backed up");
      end
    end

    // Drive rst_core_n
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n <= 1'b1;
        core_reset_active = 1'b0;
        core_reset_released = 1'b1;
      end
    end else if (core_reset_request > 0) begin
      rst_core_n <= 1'b0;
      core_reset_active = 1'b1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      pixel_ready_up = 1'b0;
      clear_cycles = 0;
    end

    // Stop after too many failures, or on a stall
    if (stop_requested) finish_run();
    if (progress != last_progress) begin
      last_progress = progress;
      idle_progress_cycles = 0;
    end else begin
      idle_progress_cycles++;
      if (idle_progress_cycles == WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no progress for %0d core cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  // Settings as the testbench believes them, and whether every header since
  // the last core reset saw the same ones
  typedef struct packed {
    int width;
    int height;
    int match_distance;
    int window_radius;
    int miss_limit;
  } settings_t;

  settings_t settings_reset = '{WIDTH_MAX, HEIGHT_MAX, int'(RESET_MATCH_DISTANCE),
                                int'(RESET_WINDOW_RADIUS), int'(RESET_MISS_LIMIT)};
  settings_t settings_now = '{WIDTH_MAX, HEIGHT_MAX, int'(RESET_MATCH_DISTANCE),
                              int'(RESET_WINDOW_RADIUS), int'(RESET_MISS_LIMIT)};
  settings_t settings_staged = '{WIDTH_MAX, HEIGHT_MAX, int'(RESET_MATCH_DISTANCE),
                                 int'(RESET_WINDOW_RADIUS), int'(RESET_MISS_LIMIT)};
  settings_t settings_epoch = '{WIDTH_MAX, HEIGHT_MAX, int'(RESET_MATCH_DISTANCE),
                                int'(RESET_WINDOW_RADIUS), int'(RESET_MISS_LIMIT)};
  bit  settings_uniform = 1'b1;
  bit  settings_seen = 1'b0;

  function automatic bit settings_known();
    return settings_uniform && settings_seen;
  endfunction

  // Record stream state
  int  expected_index = 0;
  bit  exact_broken = 1'b0;
  int  resets_ahead = 0;
  int  next_tag = 0;
  bit  tag_known = 1'b1;
  bit  frame_partial = 1'b0;
  int  frame_tag = -1;
  int  frame_matches = 0;
  int  frame_news = 0;
  int  frame_evicts = 0;
  int  last_evict_track = -1;
  int  valid_before_sweep = -1;
  bit  frame_tracks [TRACKS];
  bit  shadow_tainted [TRACKS];
  int  tainted_tracks = 0;
  bit  shadow_valid [TRACKS];
  int  shadow_x [TRACKS];
  int  shadow_y [TRACKS];
  int  shadow_age [TRACKS];
  int  shadow_vx [TRACKS];
  int  shadow_vy [TRACKS];

  // Run totals
  int  total_frames = 0;
  int  total_matches = 0;
  int  total_news = 0;
  int  total_evicts = 0;
  int  total_drops = 0;
  int  total_table_full = 0;
  int  total_refused = 0;
  int  batch_cycles_max = 0;
  real band_per_lane = 0.0;

  function automatic void clear_frame();
    frame_tag = -1;
    frame_matches = 0;
    frame_news = 0;
    frame_evicts = 0;
    last_evict_track = -1;
    valid_before_sweep = -1;
    for (int t = 0; t < TRACKS; t++) frame_tracks[t] = 1'b0;
  endfunction

  function automatic void clear_shadow();
    tainted_tracks = 0;
    for (int t = 0; t < TRACKS; t++) begin
      shadow_tainted[t] = 1'b0;
      shadow_valid[t] = 1'b0;
      shadow_x[t] = 0;
      shadow_y[t] = 0;
      shadow_age[t] = 0;
      shadow_vx[t] = 0;
      shadow_vy[t] = 0;
    end
  endfunction

  function automatic int valid_tracks();
    int count = 0;
    for (int t = 0; t < TRACKS; t++) count += int'(shadow_valid[t]);
    return count;
  endfunction

  // Records lost in a fabric reset leave every track in doubt until its next record
  function automatic void taint_shadow();
    tainted_tracks = TRACKS;
    for (int t = 0; t < TRACKS; t++) shadow_tainted[t] = 1'b1;
  endfunction

  function automatic void untaint(input int track);
    if (shadow_tainted[track]) tainted_tracks--;
    shadow_tainted[track] = 1'b0;
  endfunction

  function automatic int lowest_free();
    for (int t = 0; t < TRACKS; t++) if (!shadow_valid[t] && !shadow_tainted[t]) return t;
    return -1;
  endfunction

  // Check the fields that every record must get right
  function automatic void check_format(input logic [64:0] record);
    logic [63:0] d;
    d = record[63:0];
    if (record[64] != (d[63:62] == REC_FRAME))
      fail($sformatf("trk_tlast wrong: %s", describe(record)));
    case (d[63:62])
      REC_MATCH: begin
        if (d[32:24] > 9'd256) fail($sformatf("distance above 256: %s", describe(record)));
        if (d[7:0] == 8'd0) fail($sformatf("MATCH with age 0: %s", describe(record)));
      end
      REC_NEW: begin
        if (d[20:0] != '0) fail($sformatf("NEW record with nonzero low bits: %s", describe(record)));
        if (d[32:21] == '0) fail($sformatf("NEW record with score 0: %s", describe(record)));
      end
      REC_EVICT: begin
        if (d[28:8] != '0) fail($sformatf("EVICT record with nonzero bits 28:8: %s", describe(record)));
        if (d[32:29] == '0) fail($sformatf("EVICT with misses 0: %s", describe(record)));
      end
      default: begin
        if (d[0]) fail($sformatf("FRAME record with bit 0 set: %s", describe(record)));
        if (d[59:58] != 2'b00 && (d[61:60] != 2'b00 || d[57:0] != '0))
          fail($sformatf("reset FRAME record with a nonzero tag or count: %s", describe(record)));
      end
    endcase
  endfunction

  // Compare with the model where the case is exact. The model gives only the
  // bound for batch_cycles_max, so that field is checked against 280 instead.
  function automatic bit same_record(input logic [64:0] got, input logic [64:0] want);
    logic [64:0] mask;
    mask = '1;
    if (want[63:62] == REC_FRAME) mask[9:1] = '0;
    return (got & mask) === (want & mask);
  endfunction

  function automatic void compare_record(input logic [64:0] record, input bit reset_record);
    int search;
    if (!exact || exact_broken) return;
    if (reset_record) begin
      // Records up to a reset that the model skips are checked by their properties
      search = expected_index;
      while (search < expected_length
             && !(is_reset_record(expected[search]) && expected[search][59:58] == record[59:58]))
        search++;
      if (search == expected_length && resets_ahead > 0) return;
      expected_index = search;
    end else if (expected_index < expected_length && is_reset_record(expected[expected_index])
                 && resets_ahead > 0) begin
      return;
    end
    if (expected_index >= expected_length) begin
      fail($sformatf("record %0d not expected: %h %s", records_total, record, describe(record)));
      exact_broken = 1'b1;
      return;
    end
    if (!same_record(record, expected[expected_index])) begin
      fail($sformatf("record %0d differs from model record %0d", records_total, expected_index + 1));
      $display("  got      %h %s", record, describe(record));
      $display("  expected %h %s", expected[expected_index], describe(expected[expected_index]));
      exact_broken = 1'b1;
      return;
    end
    expected_index++;
  endfunction

  // Start a new epoch after a reset record
  function automatic void take_reset_record(input logic [64:0] record);
    if (record[59:58] != pending_reset_flags)
      fail($sformatf("reset FRAME record flags %02b, expected %02b: %s",
                     record[59:58], pending_reset_flags, describe(record)));
    if (pending_reset_flags[0]) begin
      clear_shadow();
      next_tag = 0;
      tag_known = 1'b1;
      frames_epoch = 0;
      refused_epoch = 0;
      fabric_reset_in_epoch = 1'b0;
      frame_partial = 1'b0;
    end else begin
      taint_shadow();
      tag_known = 1'b0;
      frame_partial = 1'b1;
      frames_since_fabric = 0;
      refused_since_fabric = 0;
    end
    clear_frame();
    pending_reset_flags = 2'b00;
    force_record_ready = 1'b0;
    $display("[%0.1f ns] reset FRAME record, flags %02b", $realtime / 1ns, record[59:58]);
  endfunction

  // Properties of a frame's own records
  function automatic void take_track_record(input logic [64:0] record);
    logic [63:0] d;
    int track;
    d = record[63:0];
    track = int'(d[59:52]);

    if (frame_tag < 0) frame_tag = int'(d[61:60]);
    else if (frame_tag != int'(d[61:60]))
      fail($sformatf("tag changes inside a frame (%0d before): %s", frame_tag, describe(record)));

    if (d[63:62] == REC_EVICT) begin
      if (valid_before_sweep < 0) valid_before_sweep = valid_tracks();
      frame_evicts++;
      if (track <= last_evict_track)
        fail($sformatf("EVICT records out of track order (%0d before): %s", last_evict_track, describe(record)));
      last_evict_track = track;
      if (frame_tracks[track])
        fail($sformatf("EVICT of a track seen in this frame: %s", describe(record)));
      if (!shadow_tainted[track]) begin
        if (!shadow_valid[track])
          fail($sformatf("EVICT of an invalid track: %s", describe(record)));
        else if (int'(d[51:42]) != shadow_x[track] || int'(d[41:33]) != shadow_y[track]
                 || int'(d[7:0]) != shadow_age[track])
          fail($sformatf("EVICT fields differ from the track (x %0d y %0d age %0d): %s",
                         shadow_x[track], shadow_y[track], shadow_age[track], describe(record)));
      end
      if (settings_known() && settings_epoch.miss_limit < 15
          && int'(d[32:29]) != settings_epoch.miss_limit + 1)
        fail($sformatf("EVICT misses differ from MISS_LIMIT %0d + 1: %s", settings_epoch.miss_limit, describe(record)));
      shadow_valid[track] = 1'b0;
      untaint(track);
      return;
    end

    // MATCH and NEW
    if (frame_evicts > 0)
      fail($sformatf("MATCH or NEW after an EVICT in one frame: %s", describe(record)));
    if (frame_tracks[track])
      fail($sformatf("track written twice in one frame: %s", describe(record)));
    frame_tracks[track] = 1'b1;
    if (int'(d[51:42]) < PATCH_RADIUS || int'(d[51:42]) > WIDTH_MAX - 1 - PATCH_RADIUS
        || int'(d[41:33]) < PATCH_RADIUS || int'(d[41:33]) > HEIGHT_MAX - 1 - PATCH_RADIUS)
      fail($sformatf("corner outside the patch border: %s", describe(record)));
    if (settings_known() && (int'(d[51:42]) > settings_epoch.width - 1 - PATCH_RADIUS
                             || int'(d[41:33]) > settings_epoch.height - 1 - PATCH_RADIUS))
      fail($sformatf("corner outside the %0d x %0d frame: %s", settings_epoch.width,
                     settings_epoch.height, describe(record)));

    if (d[63:62] == REC_MATCH) begin
      frame_matches++;
      if (settings_known() && int'(d[32:24]) > settings_epoch.match_distance)
        fail($sformatf("MATCH beyond MATCH_DISTANCE %0d: %s", settings_epoch.match_distance, describe(record)));
      if (!shadow_tainted[track]) begin
        if (!shadow_valid[track]) begin
          fail($sformatf("MATCH of an invalid track: %s", describe(record)));
        end else begin
          if (int'($signed(d[23:16])) != saturate_velocity(int'(d[51:42]) - shadow_x[track])
              || int'($signed(d[15:8])) != saturate_velocity(int'(d[41:33]) - shadow_y[track]))
            fail($sformatf("MATCH velocity wrong for a track at x %0d y %0d: %s",
                           shadow_x[track], shadow_y[track], describe(record)));
          if (int'(d[7:0]) != ((shadow_age[track] == 255) ? 255 : shadow_age[track] + 1))
            fail($sformatf("MATCH age wrong, track age was %0d: %s", shadow_age[track], describe(record)));
          if (settings_known()
              && (int'(d[51:42]) - shadow_x[track] - shadow_vx[track] > settings_epoch.window_radius
                  || shadow_x[track] + shadow_vx[track] - int'(d[51:42]) > settings_epoch.window_radius
                  || int'(d[41:33]) - shadow_y[track] - shadow_vy[track] > settings_epoch.window_radius
                  || shadow_y[track] + shadow_vy[track] - int'(d[41:33]) > settings_epoch.window_radius))
            fail($sformatf("MATCH outside the window %0d of a track at x %0d y %0d vx %0d vy %0d: %s",
                           settings_epoch.window_radius, shadow_x[track],
                           shadow_y[track], shadow_vx[track], shadow_vy[track], describe(record)));
        end
      end
      shadow_age[track] = int'(d[7:0]);
      shadow_vx[track] = int'($signed(d[23:16]));
      shadow_vy[track] = int'($signed(d[15:8]));
    end else begin
      frame_news++;
      if (!shadow_tainted[track] && shadow_valid[track])
        fail($sformatf("NEW on a valid track: %s", describe(record)));
      if (lowest_free() >= 0 && lowest_free() < track)
        fail($sformatf("NEW skipped the free entry %0d: %s", lowest_free(), describe(record)));
      shadow_age[track] = 0;
      shadow_vx[track] = 0;
      shadow_vy[track] = 0;
    end
    shadow_valid[track] = 1'b1;
    untaint(track);
    shadow_x[track] = int'(d[51:42]);
    shadow_y[track] = int'(d[41:33]);
  endfunction

  // Properties of a FRAME record and its frame
  function automatic void take_frame_record(input logic [64:0] record);
    logic [63:0] d;
    int tag, corners, drops, table_full, batches, refused, cycles, candidates;
    d = record[63:0];
    tag = int'(d[61:60]);
    corners = int'(d[57:44]);
    drops = int'(d[43:34]);
    table_full = int'(d[33:24]);
    batches = int'(d[23:14]);
    refused = int'(d[13:10]);
    cycles = int'(d[9:1]);
    candidates = corners - drops;

    $display("[%0.1f ns] FRAME tag %0d: corners %0d drops %0d table_full %0d batches %0d refused %0d batch_cycles_max %0d, records match %0d new %0d evict %0d",
             $realtime / 1ns, tag, corners, drops, table_full, batches, refused, cycles,
             frame_matches, frame_news, frame_evicts);

    // Tags count accepted frames
    if (tag_known && tag != next_tag)
      fail($sformatf("FRAME tag %0d, expected %0d: %s", tag, next_tag, describe(record)));
    next_tag = (tag + 1) % 4;
    tag_known = 1'b1;
    if (frame_tag >= 0 && frame_tag != tag)
      fail($sformatf("FRAME tag %0d closes records of tag %0d", tag, frame_tag));

    // Counts against records and batch grouping
    if (drops > corners)
      fail($sformatf("more drops than corners: %s", describe(record)));
    if (corners < 16383 && drops < 1023 && table_full < 1023
        && (frame_partial ? frame_matches + frame_news + table_full > candidates
                          : frame_matches + frame_news + table_full != candidates))
      fail($sformatf("MATCH %0d + NEW %0d + table_full %0d differ from corners - drops = %0d",
                     frame_matches, frame_news, table_full, candidates));
    if (corners < 16383 && drops < 1023 && batches < 1023
        && batches != (candidates + LANES - 1) / LANES)
      fail($sformatf("batches %0d for %0d candidates at %0d lanes", batches, candidates, LANES));
    if (cycles > BATCH_CYCLES_LIMIT)
      fail($sformatf("batch_cycles_max %0d above %0d", cycles, BATCH_CYCLES_LIMIT));
    if (batches == 0 && cycles != 0)
      fail($sformatf("batch_cycles_max %0d without a batch", cycles));
    if (batches > 0 && cycles < TRACKS)
      fail($sformatf("batch_cycles_max %0d shorter than a table sweep", cycles));
    if (valid_before_sweep < 0) valid_before_sweep = valid_tracks();
    if (tainted_tracks == 0 && table_full > 0 && valid_before_sweep != TRACKS)
      fail($sformatf("table_full %0d with only %0d valid tracks", table_full, valid_before_sweep));

    // Totals and figures
    if (cycles > batch_cycles_max) batch_cycles_max = cycles;
    if (drops == 0 && !frame_partial
        && real'(frame_matches + frame_news + table_full) / LANES > band_per_lane)
      band_per_lane = real'(frame_matches + frame_news + table_full) / LANES;
    total_frames++;
    total_matches += frame_matches;
    total_news += frame_news;
    total_evicts += frame_evicts;
    total_drops += drops;
    total_table_full += table_full;
    total_refused += refused;

    // Frame accounting
    frames_epoch++;
    refused_epoch += refused;
    frames_since_fabric++;
    refused_since_fabric += refused;
    if (frames_epoch + refused_epoch > headers_epoch)
      fail($sformatf("%0d FRAME records and %0d refused frames for %0d headers",
                     frames_epoch, refused_epoch, headers_epoch));

    frame_partial = 1'b0;
    clear_frame();
  endfunction

  // Every record taken from the track port
  function automatic void take_record(input logic [64:0] record);
    records_total++;
    progress++;
    check_format(record);

    // First record after a reset
    if (pending_reset_flags != 2'b00) begin
      if (held_check_pending) begin
        held_check_pending = 1'b0;
        if (held_valid) begin
          if (record !== held_record)
            fail($sformatf("record held across the core reset changed: %s", describe(record)));
          held_valid = 1'b0;
          return;
        end
      end
      if (!is_reset_record(record)) begin
        fail($sformatf("first record after reset is not the reset FRAME record: %s", describe(record)));
        return;
      end
      compare_record(record, 1'b1);
      take_reset_record(record);
      return;
    end

    if (is_reset_record(record)) begin
      fail($sformatf("reset FRAME record without a reset: %s", describe(record)));
      return;
    end
    compare_record(record, 1'b0);
    if (record[63:62] == REC_FRAME) take_frame_record(record);
    else take_track_record(record);
  endfunction

  // Fabric domain: fabric reset, configuration port and track port
  int  fabric_edges = 0;
  bit  fabric_armed = 1'b0;
  int  fabric_reset_left = 0;
  int  core_low_edges = 0;
  bit  record_valid_before = 1'b0;
  bit  record_taken_before = 1'b0;
  logic [64:0] record_before = '0;
  bit  record_reset_before = 1'b1;
  bit  config_last_taken = 1'b0;
  bit  config_word_taken = 1'b0;
  int  stall_left = 0;
  bit  stall_level = 1'b1;
  bit  first_stall = 1'b1;
  int  reset_record_wait = 0;
  bit  config_ready_dropped = 1'b0;
  int  core_release_edges = 1;

  // Draw stall lengths from an own sequence, because gate-level runs reseed
  // $urandom and the stall pattern must be the same as on the RTL
  int unsigned stall_seed = 1;

  function automatic int stall_draw(input int low, input int high);
    stall_seed = (stall_seed * 1103515245 + 12345) & 32'h7fffffff;
    return low + int'((stall_seed >> 8) % (high - low + 1));
  endfunction

  always @(negedge clk_fabric) begin
    bit next_ready;
    bit record_now;
    bit reset_now;
    logic [64:0] record;

    fabric_edges++;
    if (fabric_edges == 4) fabric_armed = 1'b1;
    record = {trk_tlast, trk_tdata};

    // Drive rst_fabric_n
    reset_now = 1'b0;
    if (fabric_edges == 16 && fabric_reset_active && fabric_reset_left == 0) begin
      rst_fabric_n <= 1'b1;
      fabric_reset_active = 1'b0;
    end
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        rst_fabric_n <= 1'b1;
        fabric_reset_active = 1'b0;
      end
    end else if (fabric_reset_request > 0) begin
      rst_fabric_n <= 1'b0;
      reset_now = 1'b1;
      fabric_reset_active = 1'b1;
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
      force_record_ready = 1'b1;
    end

    // Check the ready and valid outputs against both resets
    if (!rst_core_n) core_low_edges++;
    else core_low_edges = 0;
    if (fabric_armed) begin
      if (!rst_fabric_n && cfg_tready) fail("cfg_tready high while rst_fabric_n is low");
      if (core_low_edges > CORE_RESET_SYNC_EDGES && cfg_tready) fail("cfg_tready high while rst_core_n is low");
      if (!rst_fabric_n && trk_tvalid) fail("trk_tvalid high while rst_fabric_n is low");
      if (config_last_taken && cfg_tready) fail("cfg_tready high in the cycle after a packet's last word");
      if (core_low_edges > RECORD_STOP_EDGES && trk_tvalid && !record_valid_before)
        fail("trk_tvalid rose during core reset, so a record came from the cleared FIFO");

      // Hold tdata and tlast until the handshake
      if (rst_fabric_n && !record_reset_before && record_valid_before && !record_taken_before) begin
        if (!trk_tvalid) fail($sformatf("trk_tvalid fell without a handshake, record %s", describe(record_before)));
        else if (record !== record_before)
          fail($sformatf("trk_tdata or trk_tlast changed while stalled: %h to %h", record_before, record));
      end
    end

    // Look for a drop of cfg_tready around every core reset
    if (!rst_core_n) begin
      if (core_release_edges != 0) config_ready_dropped = 1'b0;
      core_release_edges = 0;
    end else if (core_release_edges >= 0) begin
      core_release_edges++;
      if (core_release_edges == 16) begin
        if (fabric_armed && !config_ready_dropped) fail("cfg_tready never fell for a core reset");
        core_release_edges = -1;
      end
    end
    if (core_release_edges >= 0 && !cfg_tready) config_ready_dropped = 1'b1;
    if (fabric_armed && !cfg_tready) config_ready_seen_low = 1'b1;

    // Offer configuration words
    config_last_taken = 1'b0;
    if (config_word_taken) begin
      void'(config_queue.pop_front());
      config_word_taken = 1'b0;
    end
    if (!fabric_armed || reset_now || config_queue.size() == 0
        || (probe_waits_for_low && !config_ready_seen_low)) begin
      cfg_tvalid <= 1'b0;
    end else begin
      cfg_tvalid <= 1'b1;
      cfg_tdata <= config_queue[0][31:0];
      cfg_tlast <= config_queue[0][32];
      if (cfg_tready) begin
        config_word_taken = 1'b1;
        config_last_taken = config_queue[0][32];
        progress++;
        probe_waits_for_low = 1'b0;
      end
    end

    // Choose trk_tready
    if (stall_left > 0) stall_left--;
    else begin
      case (ready_mode)
        READY_RANDOM: begin
          stall_level = stall_draw(0, 3) != 0;
          stall_left = stall_draw(0, 6);
        end
        READY_BURSTS: begin
          stall_level = !stall_level;
          stall_left = stall_level ? stall_draw(20, 300) : stall_draw(20, 400);
        end
        READY_LONG: begin
          // Open with a stall of about three frames so that headers are refused whatever the seed
          stall_level = !stall_level;
          stall_left = stall_level ? stall_draw(50, 1000) : stall_draw(2000, 12000);
          if (first_stall && !stall_level) stall_left = 12000;
          if (!stall_level) first_stall = 1'b0;
        end
        default: begin
          stall_level = 1'b1;
          stall_left = 0;
        end
      endcase
    end
    if (core_reset_released && !core_reset_active && !hold_record_port) begin
      // Snapshot what waits on the port when the core leaves reset
      held_check_pending = 1'b1;
      held_valid = trk_tvalid;
      held_record = record;
      core_reset_released = 1'b0;
      force_record_ready = 1'b1;
    end
    if (reset_now || fabric_reset_active || hold_record_port || core_reset_released || core_reset_active
        || record_hold_left > 0)
      next_ready = 1'b0;
    else if (force_record_ready)
      next_ready = 1'b1;
    else
      next_ready = stall_level;
    trk_tready <= next_ready;

    // Take a record
    record_now = trk_tvalid && next_ready && rst_fabric_n && !reset_now;
    if (fabric_armed && record_now) take_record(record);
    if (record_now || trk_tvalid) quiet_fabric_cycles = 0;
    else quiet_fabric_cycles++;

    // Time the reset record
    if (pending_reset_flags != 2'b00 && !fabric_reset_active && !core_reset_active) begin
      reset_record_wait++;
      if (reset_record_wait == RESET_RECORD_WAIT)
        fail($sformatf("no reset FRAME record %0d fabric cycles after reset", RESET_RECORD_WAIT));
    end else begin
      reset_record_wait = 0;
    end

    record_valid_before = trk_tvalid;
    record_taken_before = record_now;
    record_before = record;
    record_reset_before = !rst_fabric_n || reset_now;
  end

  // Check that each reset reaches its ports before the next clock edge
  localparam real ASSERT_DELAY_NS = 1.0;

  always @(negedge rst_core_n) begin
    #(ASSERT_DELAY_NS * 1ns);
    if (core_armed && !rst_core_n && pix_tready)
      fail($sformatf("pix_tready still high %0.1f ns after rst_core_n fell", ASSERT_DELAY_NS));
  end

  always @(negedge rst_fabric_n) begin
    #(ASSERT_DELAY_NS * 1ns);
    if (fabric_armed && !rst_fabric_n && cfg_tready)
      fail($sformatf("cfg_tready still high %0.1f ns after rst_fabric_n fell", ASSERT_DELAY_NS));
    if (fabric_armed && !rst_fabric_n && trk_tvalid)
      fail($sformatf("trk_tvalid still high %0.1f ns after rst_fabric_n fell", ASSERT_DELAY_NS));
  end

  // Stimulus player, core domain; every wait ends on a falling core edge
  int  stim_index = 0;
  int  config_index = 0;
  bit  packet_pushed = 1'b0;
  bit  staged_waiting = 1'b0;
  bit  in_frame = 1'b0;
  int  frame_beat = 0;
  real workload_start_ns = -1.0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Offer one beat and wait for its handshake
  task automatic pixel_beat(input logic [7:0] data, input logic user);
    int index;
    index = user ? 0 : frame_beat + 1;
    pix_tvalid = 1'b1;
    pix_tdata = data;
    pix_tuser = user;
    if (user || in_frame)
      pix_tlast = (index < HEADER_LENGTH) ? (index == HEADER_LENGTH - 1)
                                           : ((index - HEADER_LENGTH) % settings_now.width
                                              == settings_now.width - 1);
    else
      pix_tlast = 1'b0;
    while (!pix_tready) @(negedge clk_core);
    @(negedge clk_core);
    progress++;
    if (user) begin
      if (!settings_seen) settings_epoch = settings_now;
      else if (settings_epoch != settings_now) settings_uniform = 1'b0;
      settings_seen = 1'b1;
      in_frame = 1'b1;
      frame_beat = 0;
      headers_epoch++;
      headers_since_fabric++;
      if (workload_start_ns < 0.0) workload_start_ns = $realtime / 1ns;
    end else if (in_frame) begin
      frame_beat++;
    end
  endtask

  function automatic int clamp_width(input logic [23:0] value);
    int width;
    width = int'(value[9:0]) & ~7;
    if (width < 16) width = 16;
    if (width > WIDTH_MAX) width = WIDTH_MAX;
    return width;
  endfunction

  // Queue the next packet of the case, on top of one queued without a wait
  task automatic push_packet();
    logic [32:0] word;
    if (!staged_waiting) settings_staged = settings_now;
    if (config_index >= config_length) begin
      fail($sformatf("stimulus asks for packet beyond the %0d words of the .cfg file", config_length));
      finish_run();
      return;
    end
    do begin
      word = config_words[config_index];
      config_index++;
      config_queue.push_back(word);
      case (word[31:24])
        CFG_WIDTH: settings_staged.width = clamp_width(word[23:0]);
        CFG_HEIGHT: settings_staged.height = word[8:0] < 12 ? 12 : int'(word[8:0]);
        CFG_MATCH_DISTANCE: settings_staged.match_distance = int'(word[8:0]);
        CFG_WINDOW_RADIUS: settings_staged.window_radius = int'(word[5:0]);
        CFG_MISS_LIMIT: settings_staged.miss_limit = int'(word[3:0]);
        default: ;
      endcase
    end while (!word[32] && config_index < config_length);
    if (!word[32]) fail("last packet of the .cfg file has no tlast");
  endtask

  // Offer whatever a port should take in its first ready cycle after a reset
  task automatic prepare_first_access(input bit core_reset);
    logic [3:0] next_op;
    next_op = stim[stim_index][15:12];
    config_ready_seen_low = 1'b0;
    if (next_op == 4'h2 && !packet_pushed) begin
      push_packet();
      packet_pushed = 1'b1;
    end else if (config_queue.size() == 0) begin
      push_probe();
    end
    probe_waits_for_low = 1'b1;
    if (core_reset && next_op != 4'h0) begin
      in_frame = 1'b0;
      pixel_beat(8'h5a, 1'b0);
    end
  endtask

  // Count frames still owed a FRAME record
  function automatic bit frames_settled();
    if (pending_reset_flags != 2'b00) return 1'b0;
    if (fabric_reset_in_epoch)
      return frames_since_fabric + refused_since_fabric >= headers_since_fabric
             && quiet_fabric_cycles * fabric_period_ns >= FABRIC_QUIET_CYCLES * core_period_ns;
    return frames_epoch + refused_epoch >= headers_epoch;
  endfunction

  task automatic drain();
    int quiet;
    quiet = 0;
    pix_tvalid = 1'b0;
    while (!frames_settled()) begin
      @(negedge clk_core);
      if (quiet_fabric_cycles > 0) quiet++;
      else quiet = 0;
      if (quiet == DRAIN_QUIET_CYCLES) begin
        $display("[%0.1f ns] drain: port quiet with %0d headers, %0d FRAME records, %0d refused",
                 $realtime / 1ns, headers_epoch, frames_epoch, refused_epoch);
        break;
      end
    end
  endtask

  function automatic void find_core_reset(input int from);
    next_core_reset = -1;
    for (int i = from; i < stim_length && next_core_reset < 0; i++)
      if (stim[i][15:12] == 4'h4) next_core_reset = i;
  endfunction

  task automatic core_reset(input int cycles);
    int wait_cycles;
    pix_tvalid = 1'b0;
    hold_record_port = 1'b1;
    find_core_reset(stim_index);

    // Let a record settle on the port so that it is held across the reset
    wait_cycles = 0;
    while (!trk_tvalid && wait_cycles < 2000) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    wait_core(4);
    if (trk_tvalid) $display("[%0.1f ns] core reset for %0d cycles, a record waits on the port", $realtime / 1ns, cycles);
    else $display("[%0.1f ns] core reset for %0d cycles, port empty", $realtime / 1ns, cycles);

    core_reset_request = cycles < 4 ? 4 : cycles;
    @(negedge clk_core);
    pending_reset_flags |= 2'b01;
    resets_ahead--;
    headers_epoch = 0;
    frames_epoch = 0;
    refused_epoch = 0;
    fabric_reset_in_epoch = 1'b0;
    headers_since_fabric = 0;
    settings_now = settings_reset;
    settings_uniform = 1'b1;
    settings_seen = 1'b0;
    clear_frame();
    hold_record_port = 1'b0;
    prepare_first_access(1'b1);
  endtask

  task automatic fabric_reset(input int cycles);
    pix_tvalid = 1'b0;
    $display("[%0.1f ns] fabric reset for %0d cycles", $realtime / 1ns, cycles);
    fabric_reset_request = cycles < 2 ? 2 : cycles;
    while (!fabric_reset_active) @(negedge clk_core);
    pending_reset_flags |= 2'b10;
    resets_ahead--;
    fabric_reset_in_epoch = 1'b1;
    headers_since_fabric = 0;
    clear_frame();
    prepare_first_access(1'b0);
    while (fabric_reset_active) @(negedge clk_core);
  endtask

  task automatic send_packet();
    pix_tvalid = 1'b0;
    if (!packet_pushed) push_packet();
    packet_pushed = 1'b0;
    while (config_queue.size() != 0 || !cfg_tready) @(negedge clk_core);
    settings_now = settings_staged;
    staged_waiting = 1'b0;
    wait_core(64);
  endtask

  // Queue a packet so that the next one follows its last word with no gap
  task automatic queue_packet();
    push_packet();
    staged_waiting = 1'b1;
    if (stim[stim_index][15:12] != 4'h2) begin
      fail($sformatf("stimulus word %0d queues a packet that no send follows", stim_index));
      finish_run();
    end
  endtask

  // Load the case files
  task automatic load_case();
    int fd;
    int count;
    string line, name, kind, path;
    bit found;

    fd = $fopen({case_dir, "/index.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s/index.txt", case_dir));
      finish_run();
      return;
    end
    found = 1'b0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#" || line[0] == "/") continue;
      name = "";
      kind = "";
      count = $sscanf(line, "%s %s", name, kind);
      if (count == 2 && name == test_name) begin
        found = 1'b1;
        if (kind == "exact") exact = 1'b1;
        else if (kind == "properties") exact = 1'b0;
        else fail($sformatf("index.txt gives '%s' for %s", kind, test_name));
      end
    end
    $fclose(fd);
    if (!found) begin
      fail($sformatf("case %s is not in %s/index.txt", test_name, case_dir));
      finish_run();
      return;
    end

    for (int i = 0; i < STIM_WORDS; i++) stim[i] = 16'hf000;
    for (int i = 0; i < CONFIG_WORDS; i++) config_words[i] = 33'h1_ffff_ffff;
    for (int i = 0; i < RECORD_WORDS; i++) expected[i] = RECORD_END;

    path = {case_dir, "/", test_name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
      return;
    end
    $fclose(fd);
    $readmemh(path, stim);
    stim_length = 0;
    while (stim_length < STIM_WORDS && stim[stim_length][15:12] != 4'hf) stim_length++;
    if (stim_length == STIM_WORDS) fail("stimulus has no end word");
    for (int i = 0; i < stim_length; i++)
      if (stim[i][15:12] == 4'h4 || stim[i][15:12] == 4'h5) resets_ahead++;

    path = {case_dir, "/", test_name, ".cfg"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, config_words);
      while (config_length < CONFIG_WORDS && config_words[config_length] !== 33'h1_ffff_ffff)
        config_length++;
    end

    path = {case_dir, "/", test_name, ".rec"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, expected);
      while (expected_length < RECORD_WORDS && expected[expected_length] !== RECORD_END)
        expected_length++;
    end else if (exact) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
      return;
    end
    $display("case %s: %0d stimulus words, %0d configuration words, %0d expected records, %s",
             test_name, stim_length, config_length, expected_length, exact ? "exact" : "properties");
  endtask

  // Final checks
  function automatic void finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (failures == 0) begin
      if (pending_reset_flags != 2'b00) fail("no reset FRAME record after the last reset");
      if (frame_tag >= 0) fail($sformatf("records of tag %0d without a FRAME record", frame_tag));
      if (config_queue.size() != 0)
        fail($sformatf("%0d configuration words never taken, cfg_tready %0b", config_queue.size(), cfg_tready));
      if (exact && !exact_broken && expected_index < expected_length)
        fail($sformatf("%0d expected records missing, first is model record %0d: %s",
                       expected_length - expected_index, expected_index + 1,
                       describe(expected[expected_index])));
      if (!fabric_reset_in_epoch && frames_epoch + refused_epoch != headers_epoch)
        fail($sformatf("%0d headers since the last core reset, %0d FRAME records, %0d refused",
                       headers_epoch, frames_epoch, refused_epoch));
      if (fabric_reset_in_epoch && frames_since_fabric + refused_since_fabric < headers_since_fabric)
        fail($sformatf("%0d headers since the fabric reset, %0d FRAME records, %0d refused",
                       headers_since_fabric, frames_since_fabric, refused_since_fabric));
      if (test_name == "overflow" && total_drops == 0) fail("overflow run dropped no corner");
      if (test_name == "backpressure" && total_refused == 0) fail("backpressure run refused no frame");
      if (test_name == "table_full" && total_table_full == 0) fail("table_full run refused no candidate");
      if (test_name == "idle" && records_total != 1)
        fail($sformatf("idle run gave %0d records, only the reset FRAME record was expected", records_total));
    end
    $display("run %s: %0d records, %0d frames, match %0d new %0d evict %0d, drops %0d table_full %0d refused %0d, batch_cycles_max %0d",
             test_name, records_total, total_frames, total_matches, total_news, total_evicts,
             total_drops, total_table_full, total_refused, batch_cycles_max);
    if (settings_known()) $display("records checked against one set of settings for every frame");
    if (test_name == "workload") begin
      $display("FIGURE batch_cycles_max %0d", batch_cycles_max);
      $display("FIGURE band_corners_per_lane %0.3f", band_per_lane);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endfunction

  // Main sequence
  initial begin
    logic [15:0] word;
    int count;

    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if ($value$plusargs("cases=%s", case_dir)) ;
    if ($value$plusargs("seed=%d", count)) stall_seed = count;
    case (test_name)
      "directed", "random", "table_full", "reset_core", "reset_fabric": ready_mode = READY_RANDOM;
      "lanes": ready_mode = READY_BURSTS;
      "backpressure": ready_mode = READY_LONG;
      default: ready_mode = READY_ALWAYS;
    endcase
    clear_shadow();
    clear_frame();
    load_case();
    if (finishing) wait (0);

    // Power-up, both resets at time 0; offer nothing before the reset has acted
    core_reset_left = 24;
    wait_core(4);
    prepare_first_access(1'b1);

    // Let the block settle before an idle window
    if (test_name == "idle") begin
      while (pending_reset_flags != 2'b00 || !pixel_ready_up || config_queue.size() != 0 || !cfg_tready)
        @(negedge clk_core);
      wait_core(64);
      $display("FIGURE idle_start_ns %0.1f", $realtime / 1ns);
    end

    find_core_reset(0);
    while (stim_index < stim_length) begin
      // Back up the records ahead of a core reset so that one waits on the port
      if (next_core_reset >= 0 && stim_index + HOLD_LEAD_WORDS >= next_core_reset)
        hold_record_port = 1'b1;
      word = stim[stim_index];
      stim_index++;
      case (word[15:12])
        4'h0: pixel_beat(word[7:0], word[8]);
        4'h1: begin
          pix_tvalid = 1'b0;
          wait_core(int'(word[11:0]));
        end
        4'h2: send_packet();
        4'h3: begin
          drain();
          wait_core(100);
        end
        4'h4: core_reset(int'(word[11:0]));
        4'h5: fabric_reset(int'(word[11:0]));
        4'h6: queue_packet();
        4'h7: begin
          record_hold_left = int'(word[11:0]) * HOLD_UNIT_CYCLES;
          $display("[%0.1f ns] track port held low for %0d core cycles", $realtime / 1ns, record_hold_left);
        end
        default: begin
          fail($sformatf("unknown stimulus word %04h at line %0d", word, stim_index));
          finish_run();
        end
      endcase
      progress++;
    end

    // Drain and look for stray records
    pix_tvalid = 1'b0;
    if (test_name == "idle") $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);
    drain();
    if (test_name == "workload") begin
      $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime / 1ns);
    end
    wait_core(2000);
    finish_run();
  end

endmodule
