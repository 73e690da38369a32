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

endmodule
