// BRIEF descriptor

module ftrk_descriptor
  import ftrk_pkg::*;
  import ftrk_pairs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Accepted corner, centred at age 5 and column 9 of the window
  input  logic                   fire,
  input  candidate_info_t        fire_info,
  input  logic [10:0][14:0][7:0] window,

  // Candidate for the queue
  output candidate_info_t        candidate_info,
  output logic [DESC_BITS-1:0]   candidate_descriptor
);

  logic capture_clk;

  // Clock the capture register only on an accepted corner
  ftrk_clock_gate u_gate (
    .clk     (clk),
    .enable  (fire),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // Compare the pair points
  always_ff @(posedge capture_clk) begin
    candidate_info <= fire_info;
    for (int i = 0; i < DESC_BITS; i++) begin
      candidate_descriptor[i] <= window[5 - PAIR_AY[i]][9 - PAIR_AX[i]]
                               < window[5 - PAIR_BY[i]][9 - PAIR_BX[i]];
    end
  end

endmodule
