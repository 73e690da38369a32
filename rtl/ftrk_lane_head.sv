// Lane head

module ftrk_lane_head
  import ftrk_pkg::*;
(
  input  logic                 clk,

  // Candidate
  input  logic                 load,
  input  candidate_info_t      load_info,

  // Sweep
  input  logic                 start,
  input  logic [3:0][6:0]      partial,
  input  logic                 track_open,
  input  logic signed [11:0]   x_low,
  input  logic signed [11:0]   x_high,
  input  logic signed [11:0]   y_low,
  input  logic signed [11:0]   y_high,
  input  logic                 update,
  input  logic [TRACK_W-1:0]   update_track,
  input  logic [XW-1:0]        update_x,
  input  logic [YW-1:0]        update_y,
  input  logic [AGE_W-1:0]     update_age,

  // Result
  output lane_result_t         result
);

  logic [XW-1:0]       candidate_x;
  logic [YW-1:0]       candidate_y;
  logic [SCORE_W-1:0]  candidate_score;
  logic signed [11:0]  position_x;
  logic signed [11:0]  position_y;
  logic                in_window;
  logic [3:0]          eligible;
  logic [3:0][6:0]     partial_q;
  logic [DIST_W-1:0]   distance;
  logic [DIST_W-1:0]   best;
  logic [DIST_W-1:0]   second;
  logic [TRACK_W-1:0]  best_track;
  logic [XW-1:0]       best_x;
  logic [YW-1:0]       best_y;
  logic [AGE_W-1:0]    best_age;

  // Capture the candidate position and score
  always_ff @(posedge clk) begin
    if (load) begin
      candidate_x <= load_info.x;
      candidate_y <= load_info.y;
      candidate_score <= load_info.score;
    end
  end

  // Test the candidate against the track's window and delay the result to the distance
  assign position_x = {2'b00, candidate_x};
  assign position_y = {3'b000, candidate_y};
  assign in_window = track_open
                  && position_x >= x_low && position_x <= x_high
                  && position_y >= y_low && position_y <= y_high;

  always_ff @(posedge clk) begin
    eligible <= {eligible[2:0], in_window};
  end

  // Add the four quarter counts
  always_ff @(posedge clk) begin
    partial_q <= partial;
    distance <= ({2'b00, partial_q[0]} + {2'b00, partial_q[1]})
              + ({2'b00, partial_q[2]} + {2'b00, partial_q[3]});
  end

  // Keep the best and second-best distance over eligible tracks
  always_ff @(posedge clk) begin
    if (start) begin
      best <= '1;
      second <= '1;
    end else if (update && eligible[3]) begin
      if (distance < best) begin
        second <= best;
        best <= distance;
        best_track <= update_track;
        best_x <= update_x;
        best_y <= update_y;
        best_age <= update_age;
      end else if (distance < second) begin
        second <= distance;
      end
    end
  end

  assign result.best = best;
  assign result.second = second;
  assign result.track = best_track;
  assign result.x = candidate_x;
  assign result.y = candidate_y;
  assign result.score = candidate_score;
  assign result.track_x = best_x;
  assign result.track_y = best_y;
  assign result.track_age = best_age;

endmodule
