// Configuration crossing

module ftrk_config
  import ftrk_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Configuration port
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,

  // Core side
  output front_cfg_t  pending_front,
  input  logic        frame_accept,
  input  logic [1:0]  frame_accept_tag,
  output back_cfg_t   back_cfg_slot0,
  output back_cfg_t   back_cfg_slot1
);

  localparam logic [9:0] WIDTH_MIN = 10'd16;
  localparam logic [8:0] HEIGHT_MIN = 9'd12;

  // Fabric side

  // Synchronize the core reset and the acknowledge
  logic core_ready;
  logic acknowledge;
  logic acknowledge_fabric;

  ftrk_sync u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  ftrk_sync u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

  // Capture a word at the port
  logic        word_accept;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;

  assign word_accept = cfg_tvalid && cfg_tready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_accept;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (word_accept) begin
      word_data <= cfg_tdata;
      word_last <= cfg_tlast;
    end
  end

  // Apply the size rules to the word's value
  logic [9:0] width_rounded;
  logic [9:0] width_value;
  logic [8:0] height_value;

  assign width_rounded = {word_data[9:3], 3'b000};

  always_comb begin
    if (width_rounded < WIDTH_MIN) begin
      width_value = WIDTH_MIN;
    end else if (width_rounded > RESET_WIDTH) begin
      width_value = RESET_WIDTH;
    end else begin
      width_value = width_rounded;
    end
  end

  assign height_value = (word_data[8:0] < HEIGHT_MIN) ? HEIGHT_MIN : word_data[8:0];

  // Stage the packet's registers
  // Staged values have no reset. The core applies a value only when its
  // written bit is set, and it reads that bit through one flip-flop per field
  // (below), so a fabric reset that lands on a transfer can drop fields of
  // the packet but never corrupt one.
  cfg_all_t     staged;
  cfg_written_t written;
  logic         packet_ready;
  logic         request;
  logic         taken;

  assign taken = request && acknowledge_fabric;

  always_ff @(posedge clk_fabric) begin
    if (word_valid) begin
      case (word_data[31:24])
        CFG_WIDTH: staged.width <= width_value;
        CFG_HEIGHT: staged.height <= height_value;
        CFG_FAST_THRESHOLD: staged.fast_threshold <= word_data[7:0];
        CFG_MATCH_DISTANCE: staged.match_distance <= word_data[8:0];
        CFG_MATCH_MARGIN: staged.match_margin <= word_data[7:0];
        CFG_WINDOW_RADIUS: staged.window_radius <= word_data[5:0];
        CFG_MISS_LIMIT: staged.miss_limit <= word_data[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      written <= '0;
    end else if (taken) begin
      written <= '0;
    end else if (word_valid) begin
      case (word_data[31:24])
        CFG_WIDTH: written.width <= 1'b1;
        CFG_HEIGHT: written.height <= 1'b1;
        CFG_FAST_THRESHOLD: written.fast_threshold <= 1'b1;
        CFG_MATCH_DISTANCE: written.match_distance <= 1'b1;
        CFG_MATCH_MARGIN: written.match_margin <= 1'b1;
        CFG_WINDOW_RADIUS: written.window_radius <= 1'b1;
        CFG_MISS_LIMIT: written.miss_limit <= 1'b1;
        default: ;
      endcase
    end
  end

  // Hand a complete packet to the core
  // The request is a level that returns to zero, and a new one waits for the
  // previous acknowledge to fall. A core reset clears the acknowledge, so a
  // packet that the core had not taken is taken again once it runs.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      packet_ready <= 1'b0;
      request <= 1'b0;
    end else begin
      if (taken) begin
        packet_ready <= 1'b0;
      end else if (word_valid && word_last) begin
        packet_ready <= 1'b1;
      end

      if (taken) begin
        request <= 1'b0;
      end else if (packet_ready && !acknowledge_fabric) begin
        request <= 1'b1;
      end
    end
  end

  // Hold the staged packet a few cycles after it is taken
  // A core reset right after a take clears the acknowledge while the core can
  // still see the old request, and it then takes the staging registers again.
  // Keeping them unchanged for four cycles makes such a take read the cleared
  // written bits and not a half-parsed next packet.
  logic [1:0] hold_count;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hold_count <= '0;
    end else if (taken) begin
      hold_count <= '1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Drive the ready flop
  // It falls on the edge that takes a last word and stays low until the core
  // has the packet, and also while the core is in reset.
  logic ready_next;

  assign ready_next = core_ready
                   && !packet_ready
                   && (hold_count == '0)
                   && !(word_valid && word_last)
                   && !(word_accept && cfg_tlast);

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      cfg_tready <= 1'b0;
    end else begin
      cfg_tready <= ready_next;
    end
  end

  // Core side

  // Synchronize the request
  logic request_core;
  logic take;

  ftrk_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign take = request_core && !acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // Copy the written mask on the take edge
  // A fabric reset clears the written bits asynchronously and can meet the
  // take edge. Each field's bit is read there by this one flip-flop only, so
  // the field is applied whole or not at all, and the pending registers below
  // load one edge later from the copy. The staged values are still held then,
  // for four fabric cycles after the fabric side sees the take.
  cfg_written_t applied;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      applied <= '0;
    end else begin
      applied <= take ? written : '0;
    end
  end

  // Merge the packet into the pending settings
  // The front end samples pending_front on the same edge as the slots below,
  // with frame_accept high, so both halves change on one edge.
  back_cfg_t pending_back;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_front.width <= RESET_WIDTH;
      pending_front.height <= RESET_HEIGHT;
      pending_front.fast_threshold <= RESET_FAST_THRESHOLD;
    end else begin
      if (applied.width) begin
        pending_front.width <= staged.width;
      end
      if (applied.height) begin
        pending_front.height <= staged.height;
      end
      if (applied.fast_threshold) begin
        pending_front.fast_threshold <= staged.fast_threshold;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_back.match_distance <= RESET_MATCH_DISTANCE;
      pending_back.match_margin <= RESET_MATCH_MARGIN;
      pending_back.window_radius <= RESET_WINDOW_RADIUS;
      pending_back.miss_limit <= RESET_MISS_LIMIT;
    end else begin
      if (applied.match_distance) begin
        pending_back.match_distance <= staged.match_distance;
      end
      if (applied.match_margin) begin
        pending_back.match_margin <= staged.match_margin;
      end
      if (applied.window_radius) begin
        pending_back.window_radius <= staged.window_radius;
      end
      if (applied.miss_limit) begin
        pending_back.miss_limit <= staged.miss_limit;
      end
    end
  end

  // Save the settings of an accepted frame by tag
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      back_cfg_slot0 <= {RESET_MATCH_DISTANCE, RESET_MATCH_MARGIN, RESET_WINDOW_RADIUS, RESET_MISS_LIMIT};
      back_cfg_slot1 <= {RESET_MATCH_DISTANCE, RESET_MATCH_MARGIN, RESET_WINDOW_RADIUS, RESET_MISS_LIMIT};
    end else if (frame_accept) begin
      if (frame_accept_tag[0]) begin
        back_cfg_slot1 <= pending_back;
      end else begin
        back_cfg_slot0 <= pending_back;
      end
    end
  end

endmodule
