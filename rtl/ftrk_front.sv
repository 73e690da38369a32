// Front end from pixel input to candidate queue

module ftrk_front
  import ftrk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pixel stream
  input  logic [7:0]           pix_tdata,
  input  logic                 pix_tuser,
  input  logic                 pix_tlast,
  input  logic                 pix_tvalid,
  output logic                 pix_tready,
  input  logic                 table_clear_busy,

  // Frame acceptance
  input  front_cfg_t           pending_front,
  output logic                 frame_accept,
  output logic [1:0]           frame_accept_tag,
  input  logic                 frame_done,

  // Queue
  output logic [6:0]           queue_head_candidates,
  output logic                 queue_head_end,
  input  logic                 queue_load,
  output logic                 queue_load_valid,
  output logic                 queue_load_end,
  output candidate_info_t      queue_load_info,
  output frame_end_info_t      queue_load_end_info,
  output logic [DESC_BITS-1:0] queue_load_desc,

  // Changed-tile masks
  input  logic                 mask_read,
  input  logic                 mask_read_slot,
  input  logic [2:0]           mask_read_word,
  output logic                 mask_read_valid,
  output logic [63:0]          mask_read_data
);

  logic                   header_beat;
  logic [5:0]             header_index;
  logic [7:0]             header_data;
  logic                   header_slot;
  logic                   step;
  logic                   step_first;
  logic                   step_flush;
  logic [7:0]             step_pixel;
  logic [9:0]             frame_width;
  logic [8:0]             frame_height;
  logic [7:0]             frame_threshold;
  logic [1:0]             frame_tag;
  logic                   frame_busy;
  logic                   end_request;
  logic [1:0]             end_tag;
  logic                   end_mask_complete;
  logic [3:0]             end_refused;
  logic [9:0]             position_column;
  logic [9:0]             position_row;
  logic [10:0][14:0][7:0] window;
  logic                   fire;
  candidate_info_t        fire_info;
  logic                   candidate_valid;
  candidate_info_t        candidate_info;
  logic [DESC_BITS-1:0]   candidate_descriptor;

  // The frame size comes from configuration, so pix_tlast is not used
  ftrk_pixel_in u_pixel_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pix_tdata         (pix_tdata),
    .pix_tuser         (pix_tuser),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .table_clear_busy  (table_clear_busy),
    .pending_front     (pending_front),
    .frame_accept      (frame_accept),
    .frame_accept_tag  (frame_accept_tag),
    .frame_done        (frame_done),
    .header_beat       (header_beat),
    .header_index      (header_index),
    .header_data       (header_data),
    .header_slot       (header_slot),
    .step              (step),
    .step_first        (step_first),
    .step_flush        (step_flush),
    .step_pixel        (step_pixel),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_threshold   (frame_threshold),
    .frame_tag         (frame_tag),
    .frame_busy        (frame_busy),
    .end_request       (end_request),
    .end_tag           (end_tag),
    .end_mask_complete (end_mask_complete),
    .end_refused       (end_refused)
  );

  ftrk_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .step            (step),
    .step_first      (step_first),
    .step_flush      (step_flush),
    .step_pixel      (step_pixel),
    .frame_width     (frame_width),
    .position_column (position_column),
    .position_row    (position_row),
    .window          (window)
  );

  ftrk_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .step            (step),
    .step_first      (step_first),
    .step_flush      (step_flush),
    .position_column (position_column),
    .position_row    (position_row),
    .window          (window),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_threshold (frame_threshold),
    .frame_tag       (frame_tag),
    .frame_busy      (frame_busy),
    .header_beat     (header_beat),
    .header_index    (header_index),
    .header_data     (header_data),
    .header_slot     (header_slot),
    .mask_read       (mask_read),
    .mask_read_slot  (mask_read_slot),
    .mask_read_word  (mask_read_word),
    .mask_read_valid (mask_read_valid),
    .mask_read_data  (mask_read_data),
    .fire            (fire),
    .fire_info       (fire_info),
    .candidate_valid (candidate_valid)
  );

  ftrk_descriptor u_descriptor (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fire                 (fire),
    .fire_info            (fire_info),
    .window               (window),
    .candidate_info       (candidate_info),
    .candidate_descriptor (candidate_descriptor)
  );

  ftrk_queue u_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .candidate_valid       (candidate_valid),
    .candidate_info        (candidate_info),
    .candidate_descriptor  (candidate_descriptor),
    .end_request           (end_request),
    .end_tag               (end_tag),
    .end_mask_complete     (end_mask_complete),
    .end_refused           (end_refused),
    .queue_head_candidates (queue_head_candidates),
    .queue_head_end        (queue_head_end),
    .queue_load            (queue_load),
    .queue_load_valid      (queue_load_valid),
    .queue_load_end        (queue_load_end),
    .queue_load_info       (queue_load_info),
    .queue_load_end_info   (queue_load_end_info),
    .queue_load_desc       (queue_load_desc)
  );

endmodule
