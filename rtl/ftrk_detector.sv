// Corner detector

module ftrk_detector
  import ftrk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Window steps
  input  logic                   step,
  input  logic                   step_first,
  input  logic                   step_flush,
  input  logic [9:0]             position_column,
  input  logic [9:0]             position_row,
  input  logic [10:0][14:0][7:0] window,

  // Frame in the window
  input  logic [9:0]             frame_width,
  input  logic [8:0]             frame_height,
  input  logic [7:0]             frame_threshold,
  input  logic [1:0]             frame_tag,
  input  logic                   frame_busy,

  // Header beats
  input  logic                   header_beat,
  input  logic [5:0]             header_index,
  input  logic [7:0]             header_data,
  input  logic                   header_slot,

  // Mask read port
  input  logic                   mask_read,
  input  logic                   mask_read_slot,
  input  logic [2:0]             mask_read_word,
  output logic                   mask_read_valid,
  output logic [63:0]            mask_read_data,

  // Accepted corners
  output logic                   fire,
  output candidate_info_t        fire_info,
  output logic                   candidate_valid
);

  // Score-buffer words: 0 to 159 hold the score row, the masks sit at the top
  localparam logic [1:0] MASK_REGION = 2'b11;
  localparam logic [5:0] HEADER_LAST = 6'(HEADER_BEATS - 1);
  localparam logic [4:0] TILE_ROW_LAST = 5'(TILES_Y - 1);

  logic             active_clk;
  logic             step_clk;
  logic             active_enable;

  logic [15:0][7:0] circle;
  logic [9:0]       fast_column;
  logic [31:0]      tile_row_bits;
  logic             in_region;
  logic             fast_gate;
  logic [11:0]      score_new;

  logic [51:0]      next_group;
  logic [51:0]      stage;
  logic [51:0]      write_buffer;
  logic [1:0]       stored_lane;
  logic [12:0]      stored_entry;
  logic [12:0]      row_right;
  logic [12:0]      row_centre;
  logic [11:0]      row_left;
  logic [11:0]      below_left;
  logic [11:0]      below_centre;
  logic [11:0]      centre_score;
  logic             accept;
  logic             new_flag;
  logic             column_wrap;

  logic [19:0]      tile_next;
  logic [19:0]      tile_current;
  logic             tile_switch;

  logic             stepped_line;
  logic             score_read_go;
  logic             score_write_go;
  logic [7:0]       write_group;

  logic [55:0]      word_assembly;
  logic [15:0]      tile_assembly;
  logic [2:0]       tile_phase;
  logic [2:0]       beat_phase;
  logic [3:0]       tile_row_count;
  logic [23:0]      tile_view;
  logic             word_end;
  logic [63:0]      word_full;
  logic [63:0]      standard_data;
  logic [2:0]       standard_word;
  logic             standard_slot;
  logic             standard_pending;
  logic [19:0]      tile_data;
  logic [3:0]       tile_row;
  logic             tile_slot;
  logic             tile_pending;
  logic [1:0]       slot_complete;

  logic             fetch_pending;
  logic [4:0]       fetch_row;
  logic             fetch_zero;
  logic             mask_pending;
  logic             mask_slot;
  logic [2:0]       mask_word;

  logic             issue_score_read;
  logic             issue_score_write;
  logic             issue_standard;
  logic             issue_tile;
  logic             issue_fetch;
  logic             issue_mask;
  logic             sb_select;
  logic             sb_write;
  logic [7:0]       sb_address;
  logic [63:0]      sb_wdata;
  logic [63:0]      sb_rdata;
  logic [63:0]      sb_capture;
  logic             score_read_1;
  logic             score_read_2;
  logic             fetch_1;
  logic             fetch_2;
  logic             fetch_zero_1;
  logic             fetch_zero_2;
  logic             mask_1;
  logic             mask_zero_1;
  logic             mask_zero_2;

  // Clock the score buffer and its control while a frame or a request is active.
  // A frame stays busy for eight cycles after its last step, which covers the score
  // reads and the corner outputs. Header writes and fetches can outlast a cut frame.
  assign active_enable = frame_busy | standard_pending | tile_pending | fetch_pending | fetch_1 | fetch_2
                       | mask_pending | mask_1 | mask_read_valid;

  ftrk_clock_gate u_gate (
    .clk     (clk),
    .enable  (active_enable),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  // Clock the score pipeline only on steps
  ftrk_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  // Take the circle one row below the window centre, at column 3
  assign circle[0] = window[7][3];
  assign circle[1] = window[7][2];
  assign circle[2] = window[6][1];
  assign circle[3] = window[5][0];
  assign circle[4] = window[4][0];
  assign circle[5] = window[3][0];
  assign circle[6] = window[2][1];
  assign circle[7] = window[1][2];
  assign circle[8] = window[1][3];
  assign circle[9] = window[1][4];
  assign circle[10] = window[2][5];
  assign circle[11] = window[3][6];
  assign circle[12] = window[4][6];
  assign circle[13] = window[5][6];
  assign circle[14] = window[6][5];
  assign circle[15] = window[7][4];

  // Gate the score by the patch border and the changed-tile mask
  assign fast_column = position_column - 10'd3;
  assign tile_row_bits = {12'd0, tile_current};
  assign in_region = (position_column >= 10'd8) & (position_column <= frame_width - 10'd3)
                   & (position_row >= 10'd9) & (position_row <= {1'b0, frame_height} - 10'd2);
  assign fast_gate = in_region & tile_row_bits[fast_column[9:5]];

  ftrk_fast u_fast (
    .clk         (step_clk),
    .centre_next (window[4][2]),
    .circle      (circle),
    .threshold   (frame_threshold),
    .gate        (fast_gate),
    .score       (score_new)
  );

  // Non-maximum suppression.
  // The score buffer keeps one row of scores, each with a flag that is set when the
  // score is greater than the three scores above it, so the row above the centre
  // needs no storage of its own.
  // The centre trails the newest column by 8 and the score register holds the pixel
  // below and right of it. The stored row enters two columns right of the centre.
  assign stored_lane = position_column[1:0] + 2'd2;
  assign stored_entry = stage[13 * stored_lane +: 13];
  assign centre_score = row_centre[11:0];

  // Accept no centre above row 5, since the pipeline still holds the previous frame there
  always_comb begin
    accept = (centre_score != 12'd0) & row_centre[12]
           & (centre_score > row_left) & (centre_score >= row_right[11:0])
           & (centre_score >= below_left) & (centre_score >= below_centre)
           & (centre_score >= score_new) & (position_row >= 10'd10);
    new_flag = (score_new > centre_score) & (score_new > row_right[11:0])
             & (score_new > stored_entry[11:0]);
  end

  assign column_wrap = position_column < 10'd8;

  always_ff @(posedge step_clk) begin
    row_right <= stored_entry;
    row_centre <= row_right;
    row_left <= row_centre[11:0];
    below_left <= below_centre;
    below_centre <= score_new;
    write_buffer <= {new_flag, score_new, write_buffer[51:13]};
    if (position_column[1:0] == 2'd1) begin
      stage <= next_group;
    end

    // Keep the centre for the descriptor and the queue
    fire_info.tag <= frame_tag;
    fire_info.score <= centre_score;
    if (column_wrap) begin
      fire_info.x <= position_column + frame_width - 10'd8;
      fire_info.y <= position_row[8:0] - 9'd6;
    end else begin
      fire_info.x <= position_column - 10'd8;
      fire_info.y <= position_row[8:0] - 9'd5;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      fire <= step & accept;
      candidate_valid <= fire;
    end
  end

  // Switch tile rows at the start of a window row, where no score is taken
  assign tile_switch = step & !step_first & !step_flush
                     & (position_column == 10'd0) & (position_row[4:0] == 5'd4);

  always_ff @(posedge step_clk) begin
    if (tile_switch) begin
      tile_current <= tile_next;
    end
  end

  // Place score-row accesses in the first cycle after a line step
  assign score_read_go = stepped_line & (position_column[1:0] == 2'd2) & (position_row != 10'd0);
  assign score_write_go = stepped_line & (position_column[1:0] == 2'd3);
  assign write_group = (position_column[9:2] >= 8'd2) ? position_column[9:2] - 8'd2
                                                      : position_column[9:2] + frame_width[9:2] - 8'd2;

  // Assemble mask words and tile rows from header beats.
  // Every tile row is also stored in a word of its own, so one read fetches it.
  assign beat_phase = (header_index == 6'd0) ? 3'd0 : tile_phase;
  assign tile_view = {header_data, tile_assembly};
  assign word_end = (header_index[2:0] == 3'd7) | (header_index == HEADER_LAST);
  assign word_full = (header_index == HEADER_LAST) ? {20'd0, header_data[3:0], word_assembly[55:16]}
                                                   : {header_data, word_assembly};

  always_ff @(posedge active_clk) begin
    if (header_beat) begin
      word_assembly <= {header_data, word_assembly[55:8]};
      tile_assembly <= {header_data, tile_assembly[15:8]};
      tile_phase <= (beat_phase == 3'd4) ? 3'd0 : beat_phase + 3'd1;
      if (word_end) begin
        standard_data <= word_full;
        standard_word <= header_index[5:3];
        standard_slot <= header_slot;
      end
      if (beat_phase == 3'd2) begin
        tile_data <= tile_view[19:0];
      end
      if (beat_phase == 3'd4) begin
        tile_data <= tile_view[23:4];
      end
      if ((beat_phase == 3'd2) | (beat_phase == 3'd4)) begin
        tile_row <= tile_row_count;
        tile_slot <= header_slot;
      end
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_row_count <= 4'd0;
      standard_pending <= 1'b0;
      tile_pending <= 1'b0;
      slot_complete <= 2'b00;
    end else begin
      if (header_beat & (header_index == 6'd0)) begin
        tile_row_count <= 4'd0;
        slot_complete[header_slot] <= 1'b0;
      end else if (header_beat & ((beat_phase == 3'd2) | (beat_phase == 3'd4))) begin
        tile_row_count <= tile_row_count + 4'd1;
      end
      if (header_beat & (header_index == HEADER_LAST)) begin
        slot_complete[header_slot] <= 1'b1;
      end

      if (header_beat & word_end) begin
        standard_pending <= 1'b1;
      end else if (issue_standard) begin
        standard_pending <= 1'b0;
      end

      if (header_beat & ((beat_phase == 3'd2) | (beat_phase == 3'd4))) begin
        tile_pending <= 1'b1;
      end else if (issue_tile) begin
        tile_pending <= 1'b0;
      end
    end
  end

  // Request the tile row of the next band: row 0 at the first step, the next row at each switch
  assign fetch_zero = fetch_row > TILE_ROW_LAST;

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped_line <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_row <= 5'd0;
    end else begin
      stepped_line <= step & !step_flush;
      if (step & step_first) begin
        fetch_pending <= 1'b1;
        fetch_row <= 5'd0;
      end else if (tile_switch) begin
        fetch_pending <= 1'b1;
        fetch_row <= position_row[9:5] + 5'd1;
      end else if (issue_fetch) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // Hold a mask read request from the back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_pending <= 1'b0;
      mask_slot <= 1'b0;
      mask_word <= 3'd0;
    end else if (mask_read) begin
      mask_pending <= 1'b1;
      mask_slot <= mask_read_slot;
      mask_word <= mask_read_word;
    end else if (issue_mask) begin
      mask_pending <= 1'b0;
    end
  end

  // Share the score-buffer port: score row first, then header writes, tile fetches and mask reads
  always_comb begin
    issue_score_read = score_read_go;
    issue_score_write = !score_read_go & score_write_go;
    issue_standard = !score_read_go & !score_write_go & standard_pending;
    issue_tile = !score_read_go & !score_write_go & !standard_pending & tile_pending;
    issue_fetch = !score_read_go & !score_write_go & !standard_pending & !tile_pending & fetch_pending;
    issue_mask = !score_read_go & !score_write_go & !standard_pending & !tile_pending & !fetch_pending
               & mask_pending;

    sb_select = issue_score_read | issue_score_write | issue_standard | issue_tile
              | (issue_fetch & !fetch_zero) | (issue_mask & slot_complete[mask_slot]);
    sb_write = issue_score_write | issue_standard | issue_tile;

    if (issue_score_read) begin
      sb_address = position_column[9:2];
    end else if (issue_score_write) begin
      sb_address = write_group;
    end else if (issue_standard) begin
      sb_address = {MASK_REGION, standard_slot, 2'b00, standard_word};
    end else if (issue_tile) begin
      sb_address = {MASK_REGION, tile_slot, 1'b1, tile_row};
    end else if (issue_fetch) begin
      sb_address = {MASK_REGION, frame_tag[0], 1'b1, fetch_row[3:0]};
    end else begin
      sb_address = {MASK_REGION, mask_slot, 2'b00, mask_word};
    end

    if (issue_score_write) begin
      sb_wdata = {12'd0, write_buffer};
    end else if (issue_standard) begin
      sb_wdata = standard_data;
    end else begin
      sb_wdata = {44'd0, tile_data};
    end
  end

  ftrk_sram_256x64 u_sb (
    .clk   (active_clk),
    .select(sb_select),
    .write (sb_write),
    .addr  (sb_address),
    .wdata (sb_wdata),
    .rdata (sb_rdata)
  );

  // Capture the macro output in every cycle, then hand it on two cycles after the read
  always_ff @(posedge active_clk) begin
    sb_capture <= sb_rdata;
    if (score_read_2) begin
      next_group <= sb_capture[51:0];
    end
    if (fetch_2) begin
      tile_next <= fetch_zero_2 ? 20'd0 : sb_capture[19:0];
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_read_1 <= 1'b0;
      score_read_2 <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      fetch_zero_1 <= 1'b0;
      fetch_zero_2 <= 1'b0;
      mask_1 <= 1'b0;
      mask_zero_1 <= 1'b0;
      mask_zero_2 <= 1'b0;
      mask_read_valid <= 1'b0;
    end else begin
      score_read_1 <= issue_score_read;
      score_read_2 <= score_read_1;
      fetch_1 <= issue_fetch;
      fetch_2 <= fetch_1;
      fetch_zero_1 <= issue_fetch & fetch_zero;
      fetch_zero_2 <= fetch_zero_1;
      mask_1 <= issue_mask;
      mask_zero_1 <= issue_mask & !slot_complete[mask_slot];
      mask_zero_2 <= mask_zero_1;
      mask_read_valid <= mask_1;
    end
  end

  // Return zeros for a slot whose header was cut short
  assign mask_read_data = mask_zero_2 ? 64'd0 : sb_capture;

endmodule
