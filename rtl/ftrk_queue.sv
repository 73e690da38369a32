// Candidate queue

module ftrk_queue
  import ftrk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Writes
  input  logic                 candidate_valid,
  input  candidate_info_t      candidate_info,
  input  logic [DESC_BITS-1:0] candidate_descriptor,
  input  logic                 end_request,
  input  logic [1:0]           end_tag,
  input  logic                 end_mask_complete,
  input  logic [3:0]           end_refused,

  // Head of the queue for the batch rule
  output logic [6:0]           queue_head_candidates,
  output logic                 queue_head_end,

  // Loads
  input  logic                 queue_load,
  output logic                 queue_load_valid,
  output logic                 queue_load_end,
  output candidate_info_t      queue_load_info,
  output frame_end_info_t      queue_load_end_info,
  output logic [DESC_BITS-1:0] queue_load_desc
);

  // Word of the coordinate macro
  localparam int END_BIT = 33;
  localparam logic [6:0] CANDIDATE_LIMIT = 7'(QUEUE_DEPTH - QUEUE_END_RESERVE - 1);

  logic            queue_clk;
  logic            queue_enable;
  logic [5:0]      write_pointer;
  logic [5:0]      read_pointer;
  logic [6:0]      count;
  logic [2:0][6:0] segment;
  logic [1:0]      ends;
  logic [13:0]     corners;
  logic [9:0]      drops;
  logic            load_pending;
  logic            load_read;
  logic            candidate_write;
  logic            write_any;
  logic            head_end;
  logic            load_issue;
  frame_end_info_t end_info;
  logic [5:0]      address;
  logic            descriptor_select;
  logic            coordinate_select;
  logic [63:0]     coordinate_wdata;
  logic [63:0]     coordinate_rdata;
  logic [63:0]     coordinate_capture;

  // Clock the queue while a write or a load is in progress
  assign queue_enable = candidate_valid | end_request | load_pending | load_read | queue_load_valid;

  ftrk_clock_gate u_gate (
    .clk     (clk),
    .enable  (queue_enable),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // Keep the last two entries for frame ends, and let writes go before loads
  assign candidate_write = candidate_valid & (count <= CANDIDATE_LIMIT);
  assign write_any = candidate_write | end_request;
  assign head_end = (segment[0] == 7'd0) & (ends != 2'd0);
  assign load_issue = load_pending & !write_any;

  always_comb begin
    end_info.tag = end_tag;
    end_info.mask_complete = end_mask_complete;
    end_info.corners = corners;
    end_info.drops = drops;
    end_info.refused = end_refused;
  end

  // Hold a load request from the matcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (queue_load) begin
      load_pending <= 1'b1;
    end else if (load_issue) begin
      load_pending <= 1'b0;
    end
  end

  // Move the pointers and count the frame's corners
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      corners <= 14'd0;
      drops <= 10'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write_any};
      read_pointer <= read_pointer + {5'd0, load_issue};
      count <= count + {6'd0, write_any} - {6'd0, load_issue};
      if (end_request) begin
        corners <= 14'd0;
        drops <= 10'd0;
      end else begin
        corners <= corners + {13'd0, candidate_valid & ~&corners};
        drops <= drops + {9'd0, candidate_valid & !candidate_write & ~&drops};
      end
    end
  end

  // Count candidates ahead of each frame end (at most two are queued)
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      ends <= 2'd0;
    end else if (candidate_write) begin
      segment[ends] <= segment[ends] + 7'd1;
    end else if (end_request) begin
      ends <= ends + 2'd1;
    end else if (load_issue & head_end) begin
      segment <= {7'd0, segment[2], segment[1]};
      ends <= ends - 2'd1;
    end else if (load_issue) begin
      segment[0] <= segment[0] - 7'd1;
    end
  end

  assign queue_head_candidates = segment[0];
  assign queue_head_end = ends != 2'd0;

  // Drive the macros, using only the coordinate macro for frame ends
  assign address = write_any ? write_pointer : read_pointer;
  assign descriptor_select = candidate_write | (load_issue & !head_end);
  assign coordinate_select = write_any | load_issue;
  assign coordinate_wdata = end_request ? {30'd0, 1'b1, 2'd0, end_info}
                                        : {30'd0, 1'b0, candidate_info};

  ftrk_sram_64x64 u_q0 (
    .clk   (queue_clk),
    .select(descriptor_select),
    .write (candidate_write),
    .addr  (address),
    .wdata (candidate_descriptor[63:0]),
    .rdata (queue_load_desc[63:0])
  );

  ftrk_sram_64x64 u_q1 (
    .clk   (queue_clk),
    .select(descriptor_select),
    .write (candidate_write),
    .addr  (address),
    .wdata (candidate_descriptor[127:64]),
    .rdata (queue_load_desc[127:64])
  );

  ftrk_sram_64x64 u_q2 (
    .clk   (queue_clk),
    .select(descriptor_select),
    .write (candidate_write),
    .addr  (address),
    .wdata (candidate_descriptor[191:128]),
    .rdata (queue_load_desc[191:128])
  );

  ftrk_sram_64x64 u_q3 (
    .clk   (queue_clk),
    .select(descriptor_select),
    .write (candidate_write),
    .addr  (address),
    .wdata (candidate_descriptor[255:192]),
    .rdata (queue_load_desc[255:192])
  );

  ftrk_sram_64x64 u_qc (
    .clk   (queue_clk),
    .select(coordinate_select),
    .write (write_any),
    .addr  (address),
    .wdata (coordinate_wdata),
    .rdata (coordinate_rdata)
  );

  // Capture the coordinate word and present the entry two cycles after the read
  always_ff @(posedge queue_clk) begin
    coordinate_capture <= coordinate_rdata;
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_read <= 1'b0;
      queue_load_valid <= 1'b0;
    end else begin
      load_read <= load_issue;
      queue_load_valid <= load_read;
    end
  end

  assign queue_load_end = coordinate_capture[END_BIT];
  assign queue_load_info = coordinate_capture[32:0];
  assign queue_load_end_info = coordinate_capture[30:0];

endmodule
