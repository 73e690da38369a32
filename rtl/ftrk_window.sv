// Line buffers and window register

module ftrk_window (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Window steps
  input  logic                   step,
  input  logic                   step_first,
  input  logic                   step_flush,
  input  logic [7:0]             step_pixel,
  input  logic [9:0]             frame_width,

  // Newest column and the window, indexed by age (rows above the newest) and column
  output logic [9:0]             position_column,
  output logic [9:0]             position_row,
  output logic [10:0][14:0][7:0] window
);

  logic                step_clk;
  logic                line_step;
  logic                read_now;
  logic                write_now;
  logic [7:0]          group;
  logic                last_group;
  logic [7:0]          read_group;
  logic [9:0]          read_row;
  logic [7:0]          address;
  logic [4:0]          select;
  logic [4:0][63:0]    write_data;
  logic [4:0][63:0]    read_data;
  logic [4:0][63:0]    staging;
  logic [1:0]          lane;
  logic [10:0][7:0]    column_in;

  // Clock the unit only on steps
  ftrk_clock_gate u_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  // Advance the newest position in raster order
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_column <= 10'd0;
      position_row <= 10'd0;
    end else if (step_first) begin
      position_column <= 10'd0;
      position_row <= 10'd0;
    end else if (position_column == frame_width - 10'd1) begin
      position_column <= 10'd0;
      position_row <= position_row + 10'd1;
    end else begin
      position_column <= position_column + 10'd1;
    end
  end

  // Schedule the line buffers.
  // A word holds four columns of two rows. The next group is read one step before
  // the staging register takes it, and the finished group is written back one row
  // older from the window. Flush steps and the first step of a frame touch nothing.
  assign line_step = step & !step_first & !step_flush;
  assign read_now = line_step & (position_column[1:0] == 2'd1);
  assign write_now = line_step & (position_column[1:0] == 2'd3);
  assign group = position_column[9:2];
  assign last_group = (group + 8'd1) == frame_width[9:2];
  assign read_group = last_group ? 8'd0 : group + 8'd1;
  assign read_row = position_row + {9'd0, last_group};
  assign address = write_now ? group : read_group;

  // Select only buffers that hold lines of this frame
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      select[m] = (read_now & (read_row > 10'(2 * m))) | (write_now & (position_row >= 10'(2 * m)));
    end
  end

  // Shift the stored lines by one age on write-back
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 2; i++) begin
          write_data[m][8 * (2 * c + i) +: 8] = window[2 * m + i][3 - c];
        end
      end
    end
  end

  ftrk_sram_256x64 u_lb0 (
    .clk   (step_clk),
    .select(select[0]),
    .write (write_now),
    .addr  (address),
    .wdata (write_data[0]),
    .rdata (read_data[0])
  );

  ftrk_sram_256x64 u_lb1 (
    .clk   (step_clk),
    .select(select[1]),
    .write (write_now),
    .addr  (address),
    .wdata (write_data[1]),
    .rdata (read_data[1])
  );

  ftrk_sram_256x64 u_lb2 (
    .clk   (step_clk),
    .select(select[2]),
    .write (write_now),
    .addr  (address),
    .wdata (write_data[2]),
    .rdata (read_data[2])
  );

  ftrk_sram_256x64 u_lb3 (
    .clk   (step_clk),
    .select(select[3]),
    .write (write_now),
    .addr  (address),
    .wdata (write_data[3]),
    .rdata (read_data[3])
  );

  ftrk_sram_256x64 u_lb4 (
    .clk   (step_clk),
    .select(select[4]),
    .write (write_now),
    .addr  (address),
    .wdata (write_data[4]),
    .rdata (read_data[4])
  );

  // Capture the macro outputs on every step, since they hold between reads
  always_ff @(posedge step_clk) begin
    staging <= read_data;
  end

  // Pick the incoming column from the staging register
  assign lane = position_column[1:0] + 2'd1;

  always_comb begin
    column_in[0] = step_pixel;
    for (int a = 1; a < 11; a++) begin
      column_in[a] = staging[(a - 1) / 2][8 * (2 * lane + (a - 1) % 2) +: 8];
    end
  end

  // Shift the window
  always_ff @(posedge step_clk) begin
    for (int a = 0; a < 11; a++) begin
      window[a] <= {window[a][13:0], column_in[a]};
    end
  end

endmodule
