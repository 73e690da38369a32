// Back end

module ftrk_back
  import ftrk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  table_clear_busy,

  // Settings by frame tag bit 0
  input  back_cfg_t             back_cfg_slot0,
  input  back_cfg_t             back_cfg_slot1,

  // Candidate queue
  input  logic [6:0]            queue_head_candidates,
  input  logic                  queue_head_end,
  output logic                  queue_load,
  input  logic                  queue_load_valid,
  input  logic                  queue_load_end,
  input  candidate_info_t       queue_load_info,
  input  frame_end_info_t       queue_load_end_info,
  input  logic [DESC_BITS-1:0]  queue_load_desc,

  // Changed-tile mask
  output logic                  mask_read,
  output logic                  mask_read_slot,
  output logic [2:0]            mask_read_word,
  input  logic                  mask_read_valid,
  input  logic [63:0]           mask_read_data,

  // Records
  output logic                  frame_done,
  output logic                  record_write,
  output logic [63:0]           record_data,
  output logic                  record_last,
  input  logic [4:0]            record_free,
  input  logic                  record_running
);

  logic                     lane_enable;
  logic                     commit_enable;
  logic [3:0]               quarter_clk;
  logic                     head_clk;
  logic                     commit_clk;

  back_cfg_t                frame_cfg;
  logic [TAG_W-1:0]         frame_tag;
  logic [TAG_W-1:0]         queue_load_tag;

  logic                     descriptor_select;
  logic                     state_select;
  logic                     table_write;
  logic [TRACK_W-1:0]       table_address;
  logic [3:0][63:0]         descriptor_wdata;
  track_state_t             state_wdata;
  logic [3:0][63:0]         descriptor_rdata;
  track_state_t             state_rdata;

  logic [LANES-1:0]         candidate_load;
  logic [LANES-1:0]         lane_active;
  logic [3:0][3:0]          write_lane;
  logic                     batch_start;
  logic                     sweep_read;
  logic                     scan_valid;
  logic [TRACK_W-1:0]       scan_index;
  lane_result_t [LANES-1:0] lane_result;

  logic                     gather;
  logic                     decide;
  logic                     allocate;
  logic                     select_write;
  logic [3:0]               select_lane;
  logic                     prepare_write;
  logic [3:0]               prepare_record;
  logic                     prepared_write;
  logic [TRACK_W-1:0]       prepared_index;
  logic                     batch_done;
  logic [8:0]               batch_cycles;
  logic                     end_entry_load;
  logic                     mask_load;
  logic                     end_decide;
  logic [TRACK_W-1:0]       end_index;
  logic                     end_retire;
  logic                     end_write;
  logic                     end_evict;
  logic                     evict_record;
  logic                     frame_record;
  logic [3:0]               frame_record_group;

  // Coarse clock gates for the quarter streets, lane heads and commit
  for (genvar q = 0; q < 4; q++) begin : g_quarter_gate
    ftrk_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_enable),
      .scan_en (scan_en),
      .gclk    (quarter_clk[q])
    );
  end

  ftrk_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  ftrk_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit_enable),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  // Sequencer
  assign queue_load_tag = queue_load_end ? queue_load_end_info.tag : queue_load_info.tag;
  assign mask_read_slot = frame_tag[0];

  ftrk_back_control u_control (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .table_clear_busy         (table_clear_busy),
    .back_cfg_slot0           (back_cfg_slot0),
    .back_cfg_slot1           (back_cfg_slot1),
    .frame_cfg                (frame_cfg),
    .frame_tag                (frame_tag),
    .queue_head_candidates    (queue_head_candidates),
    .queue_head_end           (queue_head_end),
    .queue_load               (queue_load),
    .queue_load_valid         (queue_load_valid),
    .queue_load_tag           (queue_load_tag),
    .queue_load_mask_complete (queue_load_end_info.mask_complete),
    .mask_read                (mask_read),
    .mask_read_word           (mask_read_word),
    .mask_read_valid          (mask_read_valid),
    .record_free              (record_free),
    .record_running           (record_running),
    .record_write             (record_write),
    .record_last              (record_last),
    .frame_done               (frame_done),
    .descriptor_select        (descriptor_select),
    .state_select             (state_select),
    .table_write              (table_write),
    .table_address            (table_address),
    .lane_enable              (lane_enable),
    .commit_enable            (commit_enable),
    .candidate_load           (candidate_load),
    .lane_active              (lane_active),
    .write_lane               (write_lane),
    .batch_start              (batch_start),
    .sweep_read               (sweep_read),
    .gather                   (gather),
    .decide                   (decide),
    .allocate                 (allocate),
    .select_write             (select_write),
    .select_lane              (select_lane),
    .prepare_write            (prepare_write),
    .prepare_record           (prepare_record),
    .prepared_write           (prepared_write),
    .prepared_index           (prepared_index),
    .batch_done               (batch_done),
    .batch_cycles             (batch_cycles),
    .end_entry_load           (end_entry_load),
    .mask_load                (mask_load),
    .end_decide               (end_decide),
    .end_index                (end_index),
    .end_retire               (end_retire),
    .end_write                (end_write),
    .end_evict                (end_evict),
    .evict_record             (evict_record),
    .frame_record             (frame_record),
    .frame_record_group       (frame_record_group)
  );

  // Lanes
  ftrk_matcher u_matcher (
    .quarter_clk      (quarter_clk),
    .head_clk         (head_clk),
    .rst_n            (rst_n),
    .candidate_load   (candidate_load),
    .load_info        (queue_load_info),
    .load_descriptor  (queue_load_desc),
    .batch_start      (batch_start),
    .window_radius    (frame_cfg.window_radius),
    .sweep_read       (sweep_read),
    .sweep_index      (table_address),
    .track_descriptor (descriptor_rdata),
    .track_state      (state_rdata),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .lane_result      (lane_result),
    .write_lane       (write_lane),
    .write_descriptor (descriptor_wdata)
  );

  // Commit
  ftrk_commit u_commit (
    .clk                (commit_clk),
    .rst_n              (rst_n),
    .frame_cfg          (frame_cfg),
    .frame_tag          (frame_tag),
    .batch_start        (batch_start),
    .lane_active        (lane_active),
    .lane_result        (lane_result),
    .scan_valid         (scan_valid),
    .scan_index         (scan_index),
    .track_state        (state_rdata),
    .gather             (gather),
    .decide             (decide),
    .allocate           (allocate),
    .select_write       (select_write),
    .select_lane        (select_lane),
    .prepare_write      (prepare_write),
    .prepare_record     (prepare_record),
    .prepared_write     (prepared_write),
    .prepared_index     (prepared_index),
    .batch_done         (batch_done),
    .batch_cycles       (batch_cycles),
    .end_entry_load     (end_entry_load),
    .end_info           (queue_load_end_info),
    .mask_load          (mask_load),
    .mask_word          (mask_read_word),
    .mask_data          (mask_read_data),
    .end_decide         (end_decide),
    .end_index          (end_index),
    .end_retire         (end_retire),
    .end_write          (end_write),
    .end_evict          (end_evict),
    .evict_record       (evict_record),
    .frame_record       (frame_record),
    .frame_record_group (frame_record_group),
    .state_wdata        (state_wdata),
    .record_data        (record_data)
  );

  // Track table
  ftrk_track_table u_table (
    .clk               (clk),
    .quarter_clk       (quarter_clk),
    .state_clk         (commit_clk),
    .descriptor_select (descriptor_select),
    .state_select      (state_select),
    .write             (table_write),
    .address           (table_address),
    .descriptor_wdata  (descriptor_wdata),
    .state_wdata       (state_wdata),
    .descriptor_rdata  (descriptor_rdata),
    .state_rdata       (state_rdata)
  );

endmodule
