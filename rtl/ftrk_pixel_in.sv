// Pixel input and frame control

module ftrk_pixel_in
  import ftrk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel stream
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        table_clear_busy,

  // Frame acceptance
  input  front_cfg_t  pending_front,
  output logic        frame_accept,
  output logic [1:0]  frame_accept_tag,
  input  logic        frame_done,

  // Header beats
  output logic        header_beat,
  output logic [5:0]  header_index,
  output logic [7:0]  header_data,
  output logic        header_slot,

  // Window steps
  output logic        step,
  output logic        step_first,
  output logic        step_flush,
  output logic [7:0]  step_pixel,

  // Frame in the window
  output logic [9:0]  frame_width,
  output logic [8:0]  frame_height,
  output logic [7:0]  frame_threshold,
  output logic [1:0]  frame_tag,
  output logic        frame_busy,

  // Frame end request
  output logic        end_request,
  output logic [1:0]  end_tag,
  output logic        end_mask_complete,
  output logic [3:0]  end_refused
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_LINES = 2'd2;
  localparam logic [5:0] HEADER_LAST = 6'(HEADER_BEATS - 1);
  localparam logic [2:0] FLUSH_STEPS = 3'd4;
  localparam logic [2:0] END_DELAY = 3'd7;

  // Closed frame waiting for its frame end
  typedef struct packed {
    logic [1:0] tag;
    logic       mask_complete;
    logic [3:0] refused;
    logic       pixels;
  } close_record_t;

  logic [7:0]    in_data;
  logic          in_user;
  logic          in_valid;
  logic          in_ready;

  logic [1:0]    phase;
  logic [1:0]    phase_next;
  logic [5:0]    header_count;
  logic [9:0]    column;
  logic [8:0]    row;
  logic          pixels_seen;
  logic [1:0]    open_tag;
  logic [1:0]    tag_count;
  logic [1:0]    unfinished;
  logic [3:0]    refused_count;
  logic [3:0]    refused_base;
  front_cfg_t    header_cfg;

  close_record_t close_queue [2];
  close_record_t close_new;
  logic [1:0]    close_count;
  logic [1:0]    close_count_next;
  logic [2:0]    sequence_count;

  logic          beat;
  logic          header_start;
  logic          accept;
  logic          refuse;
  logic          header_now;
  logic          header_last;
  logic          pixel_now;
  logic          column_last;
  logic          row_last;
  logic          pixel_last;
  logic          close;
  logic          head_valid;
  logic          flush_now;
  logic          pop;

  // Capture the stream at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      in_user <= 1'b0;
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      pix_tready <= !table_clear_busy;
      in_user <= pix_tuser;
      in_valid <= pix_tvalid;
      in_ready <= pix_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_tdata;
  end

  // Decode the beat
  assign beat = in_valid & in_ready;
  assign header_start = beat & in_user;
  assign accept = header_start & !unfinished[1];
  assign refuse = header_start & unfinished[1];
  assign header_now = beat & !in_user & (phase == PHASE_HEADER);
  assign header_last = header_now & (header_count == HEADER_LAST);
  assign pixel_now = beat & !in_user & (phase == PHASE_LINES);
  assign column_last = column == frame_width - 10'd1;
  assign row_last = row == frame_height - 9'd1;
  assign pixel_last = pixel_now & column_last & row_last;

  // Close the open frame at a new header or after its last pixel
  assign close = (header_start & (phase != PHASE_IDLE)) | pixel_last;

  always_comb begin
    close_new.tag = open_tag;
    close_new.mask_complete = phase == PHASE_LINES;
    close_new.refused = refused_count;
    close_new.pixels = pixels_seen | pixel_now;
  end

  // Step the frame phase
  always_comb begin
    phase_next = phase;
    if (accept) begin
      phase_next = PHASE_HEADER;
    end else if (refuse | pixel_last) begin
      phase_next = PHASE_IDLE;
    end else if (header_last) begin
      phase_next = PHASE_LINES;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      header_count <= 6'd0;
      column <= 10'd0;
      row <= 9'd0;
      pixels_seen <= 1'b0;
      open_tag <= 2'd0;
    end else begin
      phase <= phase_next;
      if (accept) begin
        header_count <= 6'd1;
        open_tag <= tag_count;
        pixels_seen <= 1'b0;
      end else if (header_now) begin
        header_count <= header_count + 6'd1;
      end

      // Count pixels in raster order
      if (header_last) begin
        column <= 10'd0;
        row <= 9'd0;
      end else if (pixel_now) begin
        pixels_seen <= 1'b1;
        if (column_last) begin
          column <= 10'd0;
          row <= row + 9'd1;
        end else begin
          column <= column + 10'd1;
        end
      end
    end
  end

  // Count tags, unfinished frames and refusals
  assign refused_base = close ? 4'd0 : refused_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= 2'd0;
      unfinished <= 2'd0;
      refused_count <= 4'd0;
      frame_accept <= 1'b0;
      frame_accept_tag <= 2'd0;
    end else begin
      tag_count <= tag_count + {1'b0, accept};
      unfinished <= unfinished + {1'b0, accept} - {1'b0, frame_done};
      refused_count <= refused_base + {3'd0, refuse & ~&refused_base};
      frame_accept <= accept;
      frame_accept_tag <= tag_count;
    end
  end

  // Take the settings in the cycle that the back end takes its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_cfg <= '0;
      frame_width <= RESET_WIDTH;
      frame_height <= RESET_HEIGHT;
      frame_threshold <= RESET_FAST_THRESHOLD;
      frame_tag <= 2'd0;
    end else begin
      if (frame_accept) begin
        header_cfg <= pending_front;
      end
      if (header_last) begin
        frame_width <= header_cfg.width;
        frame_height <= header_cfg.height;
        frame_threshold <= header_cfg.fast_threshold;
        frame_tag <= open_tag;
      end
    end
  end

  // Flush the pipeline of the oldest closed frame, then request its frame end.
  // A second record can only be a header cut short while the first is flushing.
  assign head_valid = close_count != 2'd0;
  assign flush_now = head_valid & close_queue[0].pixels & (sequence_count < FLUSH_STEPS);
  assign pop = head_valid & (!close_queue[0].pixels | (sequence_count == END_DELAY));
  assign close_count_next = close_count + {1'b0, close} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count <= 2'd0;
      sequence_count <= 3'd0;
    end else begin
      close_count <= close_count_next;
      if (pop) begin
        sequence_count <= 3'd0;
      end else if (head_valid) begin
        sequence_count <= sequence_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      close_queue[0] <= close_queue[1];
    end
    if (close) begin
      close_queue[close_count[1] | (close_count[0] & !pop)] <= close_new;
    end
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_beat <= 1'b0;
      step <= 1'b0;
      step_first <= 1'b0;
      step_flush <= 1'b0;
      end_request <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      header_beat <= accept | header_now;
      step <= pixel_now | flush_now;
      step_first <= pixel_now & !pixels_seen;
      step_flush <= flush_now;
      end_request <= pop;
      frame_busy <= (phase_next != PHASE_IDLE) | (close_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    header_index <= accept ? 6'd0 : header_count;
    header_data <= in_data;
    header_slot <= accept ? tag_count[0] : open_tag[0];
    end_tag <= close_queue[0].tag;
    end_mask_complete <= close_queue[0].mask_complete;
    end_refused <= close_queue[0].refused;
    if (pixel_now) begin
      step_pixel <= in_data;
    end
  end

endmodule
