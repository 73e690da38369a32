// Lane quarter slice

module ftrk_lane_slice (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] load_descriptor,
  input  logic [63:0] track_descriptor,
  output logic [63:0] candidate,
  output logic [6:0]  partial
);

  logic [63:0]     difference;
  logic [3:0][4:0] group_count;
  logic [3:0][4:0] group_count_q;

  // Count the ones of a 16-bit group as a balanced tree
  function automatic logic [4:0] count_group(input logic [15:0] bits);
    logic [7:0][1:0] level1;
    logic [3:0][2:0] level2;
    logic [1:0][3:0] level3;
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    return {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  // Capture the candidate quarter straight from the queue macro pins
  always_ff @(posedge clk) begin
    if (load) begin
      candidate <= load_descriptor;
    end
  end

  // Compare with the broadcast track quarter
  always_comb begin
    difference = candidate ^ track_descriptor;
    for (int g = 0; g < 4; g++) begin
      group_count[g] = count_group(difference[16*g +: 16]);
    end
  end

  // Add the group counts in the second stage
  always_ff @(posedge clk) begin
    group_count_q <= group_count;
    partial <= ({2'b00, group_count_q[0]} + {2'b00, group_count_q[1]})
             + ({2'b00, group_count_q[2]} + {2'b00, group_count_q[3]});
  end

endmodule
