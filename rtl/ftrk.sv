// Feature tracker top

module ftrk
  import ftrk_pkg::*;
(
  // Core clock domain
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Pixel input
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  // Fabric clock domain
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // Configuration input
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,

  // Track-record output
  output logic [63:0] trk_tdata,
  output logic        trk_tlast,
  output logic        trk_tvalid,
  input  logic        trk_tready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;

  ftrk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ftrk_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // Front end to back end
  logic                  table_clear_busy;
  logic                  frame_done;
  logic [6:0]            queue_head_candidates;
  logic                  queue_head_end;
  logic                  queue_load;
  logic                  queue_load_valid;
  logic                  queue_load_end;
  candidate_info_t       queue_load_info;
  frame_end_info_t       queue_load_end_info;
  logic [DESC_BITS-1:0]  queue_load_desc;
  logic                  mask_read;
  logic                  mask_read_slot;
  logic [2:0]            mask_read_word;
  logic                  mask_read_valid;
  logic [63:0]           mask_read_data;

  // Configuration
  front_cfg_t            pending_front;
  logic                  frame_accept;
  logic [TAG_W-1:0]      frame_accept_tag;
  back_cfg_t             back_cfg_slot0;
  back_cfg_t             back_cfg_slot1;

  // Records
  logic                  record_write;
  logic [63:0]           record_data;
  logic                  record_last;
  logic [4:0]            record_free;
  logic                  record_running;

  ftrk_front u_front (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .pix_tdata             (pix_tdata),
    .pix_tuser             (pix_tuser),
    .pix_tlast             (pix_tlast),
    .pix_tvalid            (pix_tvalid),
    .pix_tready            (pix_tready),
    .table_clear_busy      (table_clear_busy),
    .pending_front         (pending_front),
    .frame_accept          (frame_accept),
    .frame_accept_tag      (frame_accept_tag),
    .frame_done            (frame_done),
    .queue_head_candidates (queue_head_candidates),
    .queue_head_end        (queue_head_end),
    .queue_load            (queue_load),
    .queue_load_valid      (queue_load_valid),
    .queue_load_end        (queue_load_end),
    .queue_load_info       (queue_load_info),
    .queue_load_end_info   (queue_load_end_info),
    .queue_load_desc       (queue_load_desc),
    .mask_read             (mask_read),
    .mask_read_slot        (mask_read_slot),
    .mask_read_word        (mask_read_word),
    .mask_read_valid       (mask_read_valid),
    .mask_read_data        (mask_read_data)
  );

  ftrk_back u_back (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .table_clear_busy      (table_clear_busy),
    .back_cfg_slot0        (back_cfg_slot0),
    .back_cfg_slot1        (back_cfg_slot1),
    .queue_head_candidates (queue_head_candidates),
    .queue_head_end        (queue_head_end),
    .queue_load            (queue_load),
    .queue_load_valid      (queue_load_valid),
    .queue_load_end        (queue_load_end),
    .queue_load_info       (queue_load_info),
    .queue_load_end_info   (queue_load_end_info),
    .queue_load_desc       (queue_load_desc),
    .mask_read             (mask_read),
    .mask_read_slot        (mask_read_slot),
    .mask_read_word        (mask_read_word),
    .mask_read_valid       (mask_read_valid),
    .mask_read_data        (mask_read_data),
    .frame_done            (frame_done),
    .record_write          (record_write),
    .record_data           (record_data),
    .record_last           (record_last),
    .record_free           (record_free),
    .record_running        (record_running)
  );

  ftrk_config u_config (
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_reset_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .cfg_tdata        (cfg_tdata),
    .cfg_tlast        (cfg_tlast),
    .cfg_tvalid       (cfg_tvalid),
    .cfg_tready       (cfg_tready),
    .pending_front    (pending_front),
    .frame_accept     (frame_accept),
    .frame_accept_tag (frame_accept_tag),
    .back_cfg_slot0   (back_cfg_slot0),
    .back_cfg_slot1   (back_cfg_slot1)
  );

  ftrk_record_out u_record_out (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .clk_fabric     (clk_fabric),
    .fabric_rst_n   (fabric_reset_n),
    .scan_en        (scan_en),
    .record_write   (record_write),
    .record_data    (record_data),
    .record_last    (record_last),
    .record_free    (record_free),
    .record_running (record_running),
    .trk_tdata      (trk_tdata),
    .trk_tlast      (trk_tlast),
    .trk_tvalid     (trk_tvalid),
    .trk_tready     (trk_tready)
  );

  // Tie the scan outputs until scan insertion
  assign scan_out = '0;

endmodule
