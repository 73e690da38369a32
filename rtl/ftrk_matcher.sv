// Matcher lanes and sweep pipeline

module ftrk_matcher
  import ftrk_pkg::*;
(
  input  logic [3:0]               quarter_clk,
  input  logic                     head_clk,
  input  logic                     rst_n,

  // Candidate load
  input  logic [LANES-1:0]         candidate_load,
  input  candidate_info_t          load_info,
  input  logic [DESC_BITS-1:0]     load_descriptor,

  // Sweep
  input  logic                     batch_start,
  input  logic [5:0]               window_radius,
  input  logic                     sweep_read,
  input  logic [TRACK_W-1:0]       sweep_index,
  input  logic [3:0][63:0]         track_descriptor,
  input  track_state_t             track_state,
  output logic                     scan_valid,
  output logic [TRACK_W-1:0]       scan_index,

  // Results and table writes
  output lane_result_t [LANES-1:0] lane_result,
  input  logic [3:0][3:0]          write_lane,
  output logic [3:0][63:0]         write_descriptor
);

  // Stages count cycles from the table read (2 capture, 3 broadcast, 7 distance)
  localparam int LAST_STAGE = 7;

  logic [3:0][63:0]               broadcast;
  logic [LANES-1:0][3:0][63:0]    candidate;
  logic [LANES-1:0][3:0][6:0]     partial;

  logic [LAST_STAGE:1]            stage_valid;
  logic [LAST_STAGE:1][TRACK_W-1:0] stage_index;
  logic [LAST_STAGE:3][XW-1:0]    stage_x;
  logic [LAST_STAGE:3][YW-1:0]    stage_y;
  logic [LAST_STAGE:3][AGE_W-1:0] stage_age;
  logic [11:0]                    predicted_x;
  logic [11:0]                    predicted_y;
  logic                           track_open;
  logic signed [11:0]             x_low;
  logic signed [11:0]             x_high;
  logic signed [11:0]             y_low;
  logic signed [11:0]             y_high;

  // Quarter streets
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [63:0] broadcast_q;

    always_ff @(posedge quarter_clk[q]) begin
      broadcast_q <= track_descriptor[q];
    end

    assign broadcast[q] = broadcast_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      ftrk_lane_slice u_slice (
        .clk              (quarter_clk[q]),
        .load             (candidate_load[lane]),
        .load_descriptor  (load_descriptor[64*q +: 64]),
        .track_descriptor (broadcast[q]),
        .candidate        (candidate[lane][q]),
        .partial          (partial[lane][q])
      );
    end

    // Select the written lane's quarter
    assign write_descriptor[q] = candidate[write_lane[q]][q];

  end

  // Track valid and index along the pipeline
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], sweep_read};
    end
  end

  always_ff @(posedge head_clk) begin
    stage_index <= {stage_index[LAST_STAGE-1:1], sweep_index};
  end

  assign scan_valid = stage_valid[2];
  assign scan_index = stage_index[2];

  // Place the window around the track's predicted position, once for all lanes
  assign predicted_x = {2'b00, track_state.x} + {{4{track_state.vx[VEL_W-1]}}, track_state.vx};
  assign predicted_y = {3'b000, track_state.y} + {{4{track_state.vy[VEL_W-1]}}, track_state.vy};

  always_ff @(posedge head_clk) begin
    track_open <= track_state.valid && !track_state.seen;
    x_low <= predicted_x - {6'd0, window_radius};
    x_high <= predicted_x + {6'd0, window_radius};
    y_low <= predicted_y - {6'd0, window_radius};
    y_high <= predicted_y + {6'd0, window_radius};
    stage_x <= {stage_x[LAST_STAGE-1:3], track_state.x};
    stage_y <= {stage_y[LAST_STAGE-1:3], track_state.y};
    stage_age <= {stage_age[LAST_STAGE-1:3], track_state.age};
  end

  // Lane heads
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    ftrk_lane_head u_head (
      .clk           (head_clk),
      .load          (candidate_load[lane]),
      .load_info     (load_info),
      .start         (batch_start),
      .partial       (partial[lane]),
      .track_open    (track_open),
      .x_low         (x_low),
      .x_high        (x_high),
      .y_low         (y_low),
      .y_high        (y_high),
      .update        (stage_valid[LAST_STAGE]),
      .update_track  (stage_index[LAST_STAGE]),
      .update_x      (stage_x[LAST_STAGE]),
      .update_y      (stage_y[LAST_STAGE]),
      .update_age    (stage_age[LAST_STAGE]),
      .result        (lane_result[lane])
    );
  end

endmodule
