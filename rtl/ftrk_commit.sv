// Batch commit and frame-end sweep

module ftrk_commit
  import ftrk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Frame
  input  back_cfg_t                frame_cfg,
  input  logic [TAG_W-1:0]         frame_tag,

  // Batch
  input  logic                     batch_start,
  input  logic [LANES-1:0]         lane_active,
  input  lane_result_t [LANES-1:0] lane_result,
  input  logic                     scan_valid,
  input  logic [TRACK_W-1:0]       scan_index,
  input  track_state_t             track_state,
  input  logic                     gather,
  input  logic                     decide,
  input  logic                     allocate,
  input  logic                     select_write,
  input  logic [3:0]               select_lane,
  input  logic                     prepare_write,
  input  logic [3:0]               prepare_record,
  output logic                     prepared_write,
  output logic [TRACK_W-1:0]       prepared_index,
  input  logic                     batch_done,
  input  logic [8:0]               batch_cycles,

  // Frame end
  input  logic                     end_entry_load,
  input  frame_end_info_t          end_info,
  input  logic                     mask_load,
  input  logic [2:0]               mask_word,
  input  logic [63:0]              mask_data,
  input  logic                     end_decide,
  input  logic [TRACK_W-1:0]       end_index,
  input  logic                     end_retire,
  output logic                     end_write,
  output logic                     end_evict,
  input  logic                     evict_record,
  input  logic                     frame_record,
  input  logic [3:0]               frame_record_group,

  // Table write data and record
  output track_state_t             state_wdata,
  output logic [63:0]              record_data
);

  localparam int MASK_ROWS = TILES_Y;
  localparam int MASK_WORDS = 5;

  // Field groups of the record word, lowest bit of each
  localparam logic [4:0][6:0] GROUP_LOW = {7'd64, 7'd52, 7'd33, 7'd16, 7'd0};

  logic [LANES-1:0][TRACK_W-1:0]  free_track;
  logic [3:0]                     free_count;
  logic [LANES-1:0]               chosen;
  logic [LANES-1:0]               owner;
  logic [LANES-1:0]               beaten;
  logic [LANES-1:0]               lane_match;
  logic [LANES-1:0]               lane_new;
  logic [LANES-1:0][TRACK_W-1:0]  lane_index;
  logic [LANES-1:0]               next_match;
  logic [LANES-1:0]               next_new;
  logic [LANES-1:0][TRACK_W-1:0]  next_index;
  logic [3:0]                     refused_count;
  logic [3:0]                     batch_refused;
  logic                           refusals_pending;
  logic                           prepared_match;
  logic                           prepared_new;
  lane_result_t                   prepared_result;
  logic [XW:0]                    delta_x;
  logic [YW:0]                    delta_y;
  logic [VEL_W-1:0]               match_vx;
  logic [VEL_W-1:0]               match_vy;
  logic [AGE_W-1:0]               match_age;

  logic [9:0]                     table_full;
  logic [9:0]                     batches;
  logic [8:0]                     cycles_max;
  logic [TAG_W-1:0]               end_tag;
  logic                           mask_complete;
  logic [13:0]                    corners;
  logic [9:0]                     drops;
  logic [3:0]                     refused;
  logic [64*MASK_WORDS-1:0]       mask;
  logic [MASK_ROWS-1:0][TILES_X-1:0] mask_row;
  logic [4:0]                     tile_x;
  logic [3:0]                     tile_y;
  logic                           tile_changed;
  logic [MISS_W-1:0]              misses_up;
  track_state_t                   swept_state;
  logic                           swept_write;
  logic                           swept_evict;
  track_state_t                   decision_state;
  logic [TRACK_W-1:0]             decision_index;
  logic [63:0]                    prepare_word;
  logic [63:0]                    evict_word;
  logic [63:0]                    frame_word;

  // Collect the lowest free entries during the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
    end else if (batch_start) begin
      free_count <= '0;
    end else if (scan_valid && !track_state.valid && free_count < LANES) begin
      free_count <= free_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid && !track_state.valid && free_count < LANES) begin
      free_track[free_count] <= scan_index;
    end
  end

  // Gather the lanes that choose their best track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
    end else if (gather) begin
      for (int lane = 0; lane < LANES; lane++) begin
        chosen[lane] <= lane_active[lane]
                        && lane_result[lane].best != '1
                        && lane_result[lane].best <= frame_cfg.match_distance
                        && lane_result[lane].second - lane_result[lane].best
                           >= {1'b0, frame_cfg.match_margin};
      end
    end
  end

  // Give each chosen track to the lowest distance, then the lowest lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beaten[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && chosen[other]
            && lane_result[other].track == lane_result[lane].track
            && (lane_result[other].best < lane_result[lane].best
                || (lane_result[other].best == lane_result[lane].best && other < lane))) begin
          beaten[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (decide) begin
      owner <= chosen & ~beaten;
    end
  end

  // Hand free entries to inserting lanes in lane order
  always_comb begin
    logic [3:0] rank;
    rank = '0;
    refused_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_match[lane] = owner[lane];
      next_new[lane] = 1'b0;
      next_index[lane] = lane_result[lane].track;
      if (lane_active[lane] && !owner[lane]) begin
        if (rank < free_count) begin
          next_new[lane] = 1'b1;
          next_index[lane] = free_track[rank];
        end else begin
          refused_count = refused_count + 4'd1;
        end
        rank = rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_match <= '0;
      lane_new <= '0;
      batch_refused <= '0;
      refusals_pending <= 1'b0;
    end else begin
      refusals_pending <= allocate;
      if (allocate) begin
        lane_match <= next_match;
        lane_new <= next_new;
        batch_refused <= refused_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      lane_index <= next_index;
    end
  end

  // Select one lane a cycle for its table write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_match <= 1'b0;
      prepared_new <= 1'b0;
      prepared_write <= 1'b0;
    end else if (select_write) begin
      prepared_match <= lane_match[select_lane];
      prepared_new <= lane_new[select_lane];
      prepared_write <= lane_match[select_lane] || lane_new[select_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (select_write) begin
      prepared_index <= lane_index[select_lane];
      prepared_result <= lane_result[select_lane];
    end
  end

  // Work out the velocity and age that a match writes
  assign delta_x = {1'b0, prepared_result.x} - {1'b0, prepared_result.track_x};
  assign delta_y = {1'b0, prepared_result.y} - {1'b0, prepared_result.track_y};

  always_comb begin
    if (delta_x[XW:VEL_W-1] == '0 || delta_x[XW:VEL_W-1] == '1) begin
      match_vx = delta_x[VEL_W-1:0];
    end else begin
      match_vx = delta_x[XW] ? 8'h80 : 8'h7f;
    end

    if (delta_y[YW:VEL_W-1] == '0 || delta_y[YW:VEL_W-1] == '1) begin
      match_vy = delta_y[VEL_W-1:0];
    end else begin
      match_vy = delta_y[YW] ? 8'h80 : 8'h7f;
    end

    match_age = (prepared_result.track_age == '1) ? prepared_result.track_age
                                                  : prepared_result.track_age + 8'd1;
  end

  // Count the frame's batches, refusals and longest table hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_full <= '0;
      batches <= '0;
      cycles_max <= '0;
    end else if (frame_record) begin
      table_full <= '0;
      batches <= '0;
      cycles_max <= '0;
    end else begin
      if (batch_start && batches != '1) begin
        batches <= batches + 10'd1;
      end
      if (refusals_pending) begin
        table_full <= ({1'b0, table_full} + {7'd0, batch_refused} > 11'h3ff)
                      ? 10'h3ff : table_full + {6'd0, batch_refused};
      end
      if (batch_done && batch_cycles > cycles_max) begin
        cycles_max <= batch_cycles;
      end
    end
  end

  // Take the frame end and its mask
  always_ff @(posedge clk) begin
    if (end_entry_load) begin
      end_tag <= end_info.tag;
      mask_complete <= end_info.mask_complete;
      corners <= end_info.corners;
      drops <= end_info.drops;
      refused <= end_info.refused;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < MASK_WORDS; word++) begin
      if (mask_load && mask_word == word) begin
        mask[64*word +: 64] <= mask_data;
      end
    end
  end

  // Look up the track's tile in the changed-tile mask
  assign mask_row = mask[MASK_BITS-1:0];
  assign tile_x = track_state.x[XW-1:TILE_SHIFT];
  assign tile_y = track_state.y[YW-1:TILE_SHIFT];

  always_comb begin
    tile_changed = 1'b0;
    if (mask_complete && tile_y < MASK_ROWS && tile_x < TILES_X) begin
      tile_changed = mask_row[tile_y][tile_x];
    end
  end

  // Clear the seen bit, or charge a miss and evict past the limit
  assign misses_up = (track_state.misses == '1) ? track_state.misses : track_state.misses + 4'd1;

  always_comb begin
    swept_state = track_state;
    swept_state.spare = '0;
    swept_write = 1'b0;
    swept_evict = 1'b0;
    if (track_state.valid) begin
      if (track_state.seen) begin
        swept_state.seen = 1'b0;
        swept_write = 1'b1;
      end else if (tile_changed) begin
        swept_state.misses = misses_up;
        swept_write = 1'b1;
        if (misses_up > frame_cfg.miss_limit) begin
          swept_state.valid = 1'b0;
          swept_evict = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write <= 1'b0;
      end_evict <= 1'b0;
    end else if (end_decide) begin
      end_write <= swept_write;
      end_evict <= swept_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (end_decide) begin
      decision_state <= swept_state;
      decision_index <= end_index;
    end
  end

  // Build the table write. The register resets to zero because the table
  // clear after reset writes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wdata <= '0;
    end else if (prepare_write) begin
      state_wdata <= '0;
      state_wdata.valid <= 1'b1;
      state_wdata.seen <= 1'b1;
      state_wdata.x <= prepared_result.x;
      state_wdata.y <= prepared_result.y;
      if (prepared_match) begin
        state_wdata.vx <= match_vx;
        state_wdata.vy <= match_vy;
        state_wdata.age <= match_age;
      end
    end else if (end_retire) begin
      state_wdata <= decision_state;
    end
  end

  // Build each kind of record
  always_comb begin
    prepare_word = '0;
    prepare_word[61:60] = frame_tag;
    prepare_word[59:52] = prepared_index;
    prepare_word[51:42] = prepared_result.x;
    prepare_word[41:33] = prepared_result.y;
    if (prepared_match) begin
      prepare_word[63:62] = REC_MATCH;
      prepare_word[32:24] = prepared_result.best;
      prepare_word[23:16] = match_vx;
      prepare_word[15:8] = match_vy;
      prepare_word[7:0] = match_age;
    end else begin
      prepare_word[63:62] = REC_NEW;
      prepare_word[32:21] = prepared_result.score;
    end
  end

  always_comb begin
    evict_word = '0;
    evict_word[63:62] = REC_EVICT;
    evict_word[61:60] = end_tag;
    evict_word[59:52] = decision_index;
    evict_word[51:42] = decision_state.x;
    evict_word[41:33] = decision_state.y;
    evict_word[32:29] = decision_state.misses;
    evict_word[7:0] = decision_state.age;
  end

  always_comb begin
    frame_word = '0;
    frame_word[63:62] = REC_FRAME;
    frame_word[61:60] = end_tag;
    frame_word[57:44] = corners;
    frame_word[43:34] = drops;
    frame_word[33:24] = table_full;
    frame_word[23:14] = batches;
    frame_word[13:10] = refused;
    frame_word[9:1] = cycles_max;
  end

  // Load the record, each field group on its own copy of the selects
  for (genvar group = 0; group < 4; group++) begin : g_record_group
    localparam int LOW = GROUP_LOW[group];
    localparam int HIGH = GROUP_LOW[group + 1] - 1;

    always_ff @(posedge clk) begin
      if (prepare_record[group]) begin
        record_data[HIGH:LOW] <= prepare_word[HIGH:LOW];
      end else if (evict_record) begin
        record_data[HIGH:LOW] <= evict_word[HIGH:LOW];
      end else if (frame_record_group[group]) begin
        record_data[HIGH:LOW] <= frame_word[HIGH:LOW];
      end
    end
  end

endmodule
