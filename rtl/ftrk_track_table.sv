// Track table

module ftrk_track_table
  import ftrk_pkg::*;
(
  input  logic                 clk,
  input  logic [3:0]           quarter_clk,
  input  logic                 state_clk,

  // Access
  input  logic                 descriptor_select,
  input  logic                 state_select,
  input  logic                 write,
  input  logic [TRACK_W-1:0]   address,
  input  logic [3:0][63:0]     descriptor_wdata,
  input  track_state_t         state_wdata,

  // Read data, captured at the macro pins
  output logic [3:0][63:0]     descriptor_rdata,
  output track_state_t         state_rdata
);

  logic [3:0][63:0] descriptor_pins;
  logic [63:0]      state_pins;

  // Descriptor quarters
  ftrk_sram_256x64 u_td0 (
    .clk    (clk),
    .select (descriptor_select),
    .write  (write),
    .addr   (address),
    .wdata  (descriptor_wdata[0]),
    .rdata  (descriptor_pins[0])
  );

  ftrk_sram_256x64 u_td1 (
    .clk    (clk),
    .select (descriptor_select),
    .write  (write),
    .addr   (address),
    .wdata  (descriptor_wdata[1]),
    .rdata  (descriptor_pins[1])
  );

  ftrk_sram_256x64 u_td2 (
    .clk    (clk),
    .select (descriptor_select),
    .write  (write),
    .addr   (address),
    .wdata  (descriptor_wdata[2]),
    .rdata  (descriptor_pins[2])
  );

  ftrk_sram_256x64 u_td3 (
    .clk    (clk),
    .select (descriptor_select),
    .write  (write),
    .addr   (address),
    .wdata  (descriptor_wdata[3]),
    .rdata  (descriptor_pins[3])
  );

  // Track state
  ftrk_sram_256x64 u_ts (
    .clk    (clk),
    .select (state_select),
    .write  (write),
    .addr   (address),
    .wdata  (state_wdata),
    .rdata  (state_pins)
  );

  // Capture each macro output with nothing else in the path
  for (genvar q = 0; q < 4; q++) begin : g_capture
    logic [63:0] captured;

    always_ff @(posedge quarter_clk[q]) begin
      captured <= descriptor_pins[q];
    end

    assign descriptor_rdata[q] = captured;
  end

  always_ff @(posedge state_clk) begin
    state_rdata <= state_pins;
  end

endmodule
