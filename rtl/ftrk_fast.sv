// FAST-9 segment test and score

module ftrk_fast (
  input  logic             clk,
  input  logic [7:0]       centre_next,
  input  logic [15:0][7:0] circle,
  input  logic [7:0]       threshold,
  input  logic             gate,
  output logic [11:0]      score
);

  logic [8:0]        centre_high;
  logic [9:0]        centre_low;
  logic [15:0][7:0]  bright_comb;
  logic [15:0][7:0]  dark_comb;
  logic [15:0][7:0]  bright_value;
  logic [15:0][7:0]  dark_value;
  logic              gate_value;
  logic [15:0]       bright;
  logic [15:0]       dark;
  logic [3:0][9:0]   bright_quad;
  logic [3:0][9:0]   dark_quad;
  logic              gate_quad;
  logic              bright_arc;
  logic              dark_arc;
  logic              corner;
  logic [11:0]       bright_sum;
  logic [11:0]       dark_sum;

  // Add the threshold to the pixel that becomes the centre on the next step
  always_ff @(posedge clk) begin
    centre_high <= {1'b0, centre_next} + {1'b0, threshold};
    centre_low <= {2'b00, centre_next} - {2'b00, threshold};
  end

  // Keep the excess of every bright and every dark circle pixel, zero otherwise
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [9:0] bright_excess;
      logic [9:0] dark_excess;
      bright_excess = {2'b00, circle[i]} - {1'b0, centre_high};
      dark_excess = centre_low - {2'b00, circle[i]};
      bright_comb[i] = (!bright_excess[9] & (bright_excess != 10'd0)) ? bright_excess[7:0] : 8'd0;
      dark_comb[i] = (!dark_excess[9] & (dark_excess != 10'd0)) ? dark_excess[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    bright_value <= bright_comb;
    dark_value <= dark_comb;
    gate_value <= gate;
  end

  // Flag the circle pixels and add the excess in groups of four
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      bright[i] <= bright_value[i] != 8'd0;
      dark[i] <= dark_value[i] != 8'd0;
    end
    for (int q = 0; q < 4; q++) begin
      bright_quad[q] <= 10'(bright_value[4 * q]) + 10'(bright_value[4 * q + 1])
                      + 10'(bright_value[4 * q + 2]) + 10'(bright_value[4 * q + 3]);
      dark_quad[q] <= 10'(dark_value[4 * q]) + 10'(dark_value[4 * q + 1])
                    + 10'(dark_value[4 * q + 2]) + 10'(dark_value[4 * q + 3]);
    end
    gate_quad <= gate_value;
  end

  // Look for nine contiguous circle pixels
  always_comb begin
    bright_arc = 1'b0;
    dark_arc = 1'b0;
    for (int i = 0; i < 16; i++) begin
      logic bright_run;
      logic dark_run;
      bright_run = 1'b1;
      dark_run = 1'b1;
      for (int k = 0; k < 9; k++) begin
        bright_run = bright_run & bright[(i + k) % 16];
        dark_run = dark_run & dark[(i + k) % 16];
      end
      bright_arc = bright_arc | bright_run;
      dark_arc = dark_arc | dark_run;
    end
  end

  always_ff @(posedge clk) begin
    bright_sum <= 12'(bright_quad[0]) + 12'(bright_quad[1]) + 12'(bright_quad[2]) + 12'(bright_quad[3]);
    dark_sum <= 12'(dark_quad[0]) + 12'(dark_quad[1]) + 12'(dark_quad[2]) + 12'(dark_quad[3]);
    corner <= gate_quad & (bright_arc | dark_arc);
  end

  // Score the larger sum
  always_ff @(posedge clk) begin
    if (!corner) begin
      score <= 12'd0;
    end else if (bright_sum > dark_sum) begin
      score <= bright_sum;
    end else begin
      score <= dark_sum;
    end
  end

endmodule
