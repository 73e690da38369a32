// Record output crossing

module ftrk_record_out
  import ftrk_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  // Core side
  input  logic        record_write,
  input  logic [63:0] record_data,
  input  logic        record_last,
  output logic [4:0]  record_free,
  output logic        record_running,

  // Track-record port
  output logic [63:0] trk_tdata,
  output logic        trk_tlast,
  output logic        trk_tvalid,
  input  logic        trk_tready
);

  localparam int ADDRESS_W = $clog2(RECORD_FIFO_DEPTH);
  localparam int POINTER_W = ADDRESS_W + 1;
  localparam int WORD_W = 65;
  localparam int SETTLE_W = 3;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Fabric-side signals seen by the core side
  logic     fabric_request;
  logic     flag_acknowledge;
  pointer_t read_gray;

  // Core-side signals seen by the fabric side
  logic     core_running;
  logic     core_cleared;
  logic     core_reset_flag;
  pointer_t write_gray;

  logic [WORD_W-1:0] storage [RECORD_FIFO_DEPTH];

  // Synchronize the fabric side's handshake and read pointer
  logic     request_core;
  logic     flag_acknowledge_core;
  pointer_t read_gray_core;

  ftrk_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fabric_request),
    .q     (request_core)
  );

  ftrk_sync #(.RESET_VALUE(1'b1)) u_flag_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (flag_acknowledge),
    .q     (flag_acknowledge_core)
  );

  for (genvar i = 0; i < POINTER_W; i++) begin : g_read_gray_sync
    ftrk_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  // Step the core-side crossing state
  // All three flops low means stopped. The write pointer is cleared on the edge
  // that leaves the stop state, and cleared rises one cycle later, so the
  // fabric side never sees cleared before its copy of the pointer has settled.
  logic core_clearing;
  logic clear_write;
  logic running_next;

  assign clear_write = !core_running && !core_clearing && !core_cleared && request_core;
  assign running_next = (core_running || core_cleared) && !request_core;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_clearing <= 1'b0;
      core_cleared <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_clearing <= clear_write;
      core_cleared <= core_clearing || (core_cleared && request_core);
      core_running <= running_next;
    end
  end

  assign record_running = core_running;

  // Hold the reset flag until the fabric side has delivered it
  // Only an acknowledge that rises while running counts. One that rises
  // earlier can belong to a record sent before this reset was noticed.
  logic acknowledge_previous;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
      acknowledge_previous <= 1'b1;
    end else begin
      acknowledge_previous <= flag_acknowledge_core;
      if (core_running && flag_acknowledge_core && !acknowledge_previous) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  // Register an incoming record
  logic              write_accept;
  logic              write_valid;
  logic [WORD_W-1:0] write_word;

  assign write_accept = record_write && core_running && (record_free != '0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_accept) begin
      write_word <= {record_last, record_data};
    end
  end

  // Write the storage on its own gated clock
  logic storage_clock;

  ftrk_clock_gate u_storage_gate (
    .clk     (clk_core),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (storage_clock)
  );

  pointer_t write_address;

  always_ff @(posedge storage_clock) begin
    if (write_valid) begin
      storage[write_address[ADDRESS_W-1:0]] <= write_word;
    end
  end

  // Advance and publish the write pointer
  // The pointers have no asynchronous reset on purpose. A reset of either domain
  // must never move them, because the other domain may be reading them. They are
  // cleared by the stop-and-clear handshake, synchronously to their own clock.
  // The Gray copy follows the binary address one cycle late, so a record is
  // published only after it sits in the storage.
  always_ff @(posedge clk_core) begin
    if (clear_write) begin
      write_address <= '0;
    end else if (write_valid) begin
      write_address <= write_address + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear_write) begin
      write_gray <= '0;
    end else if (core_running) begin
      write_gray <= to_gray(write_address);
    end
  end

  // Count free entries after this edge's write
  pointer_t read_count_core;
  pointer_t used_after;

  assign read_count_core = from_gray(read_gray_core);
  assign used_after = write_address + pointer_t'(write_valid) + pointer_t'(write_accept) - read_count_core;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_free <= '0;
    end else if (running_next) begin
      record_free <= 5'(RECORD_FIFO_DEPTH) - 5'(used_after);
    end else begin
      record_free <= '0;
    end
  end

  // Synchronize the core side's state and write pointer
  logic     running_fabric;
  logic     cleared_fabric;
  logic     reset_flag_fabric;
  pointer_t write_gray_fabric;

  ftrk_sync u_running_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_running),
    .q     (running_fabric)
  );

  ftrk_sync u_cleared_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_cleared),
    .q     (cleared_fabric)
  );

  ftrk_sync u_reset_flag_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_reset_flag),
    .q     (reset_flag_fabric)
  );

  for (genvar i = 0; i < POINTER_W; i++) begin : g_write_gray_sync
    ftrk_sync u_sync (
      .clk   (clk_fabric),
      .rst_n (fabric_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_fabric[i])
    );
  end

  // Step the fabric-side crossing state
  // The stop state waits a few cycles before trusting cleared, because after a
  // fabric reset the synchronized value can still show a clear that belongs to
  // the previous handshake. Stopped and cleared both read low for one cycle
  // while the core side goes from cleared to running, so a core reset is only
  // taken from two such readings in a row.
  typedef enum logic [2:0] {
    FABRIC_STOP,
    FABRIC_CLEARED,
    FABRIC_RELEASE,
    FABRIC_CHECK,
    FABRIC_RUN
  } fabric_state_t;

  fabric_state_t       fabric_state;
  fabric_state_t       fabric_state_next;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic                clear_read;
  logic                core_stopped;
  logic                core_reset_seen;

  assign settled = (settle_count == '1);
  assign clear_read = (fabric_state == FABRIC_STOP) && settled && cleared_fabric;
  assign core_stopped = !running_fabric && !cleared_fabric;
  assign core_reset_seen = ((fabric_state == FABRIC_RUN) && !running_fabric)
                        || ((fabric_state == FABRIC_CHECK) && core_stopped);

  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_STOP: begin
        if (clear_read) begin
          fabric_state_next = FABRIC_CLEARED;
        end
      end
      FABRIC_CLEARED: begin
        fabric_state_next = FABRIC_RELEASE;
      end
      FABRIC_RELEASE: begin
        if (running_fabric && !cleared_fabric) begin
          fabric_state_next = FABRIC_RUN;
        end else if (core_stopped) begin
          fabric_state_next = FABRIC_CHECK;
        end
      end
      FABRIC_CHECK: begin
        if (running_fabric && !cleared_fabric) begin
          fabric_state_next = FABRIC_RUN;
        end else if (core_stopped) begin
          fabric_state_next = FABRIC_STOP;
        end else begin
          fabric_state_next = FABRIC_RELEASE;
        end
      end
      FABRIC_RUN: begin
        if (!running_fabric) begin
          fabric_state_next = FABRIC_STOP;
        end
      end
    endcase
  end

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_STOP;
      settle_count <= '0;
      fabric_request <= 1'b1;
    end else begin
      fabric_state <= fabric_state_next;

      if (fabric_state_next == FABRIC_STOP && fabric_state != FABRIC_STOP) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end

      if (fabric_state_next == FABRIC_STOP || fabric_state_next == FABRIC_CLEARED) begin
        fabric_request <= 1'b1;
      end else begin
        fabric_request <= 1'b0;
      end
    end
  end

  // Select the next word for the output stage
  // The reset FRAME record goes ahead of the FIFO, and nothing is loaded while
  // the crossing is stopped.
  logic              halt;
  logic              report_core;
  logic              report_fabric;
  logic              report_pending;
  logic              fifo_ready;
  logic              source_valid;
  logic              source_take;
  logic              pop;
  logic [WORD_W-1:0] source_word;
  logic [WORD_W-1:0] reset_word;
  logic              skid_valid;
  pointer_t          read_address;

  assign halt = (fabric_state != FABRIC_RUN) || !running_fabric;
  assign report_pending = report_core || report_fabric;
  assign fifo_ready = (read_gray != write_gray_fabric);
  assign source_valid = !halt && (report_pending || fifo_ready);
  assign source_take = source_valid && !skid_valid;
  assign pop = source_take && !report_pending;

  assign reset_word = {1'b1, REC_FRAME, 2'b00, report_fabric, report_core, 58'd0};
  assign source_word = report_pending ? reset_word : storage[read_address[ADDRESS_W-1:0]];

  // Advance the read pointer
  // The Gray copy changes in one bit per pop, so a reset that lands on the
  // edge can only leave it at the old or the new value.
  always_ff @(posedge clk_fabric) begin
    if (clear_read) begin
      read_address <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_address <= read_address + 1'b1;
      read_gray <= to_gray(read_address + 1'b1);
    end
  end

  // Track the reset flags for the next reset record
  // While running, a core reset shows as the running flag falling. Any other
  // core reset happens while the crossing is stopped, and the core side then
  // still holds its reset flag at the restart. The core side keeps that flag
  // until a reset record loaded since the last stop has left the port, so a
  // fabric reset in between cannot lose it. A stop drops the acknowledge, and
  // a record that was already waiting on the port before the stop never
  // raises it.
  logic out_fresh;
  logic flag_delivered;
  logic restart;

  assign restart = (fabric_state != FABRIC_RUN) && (fabric_state_next == FABRIC_RUN);
  assign flag_delivered = trk_tvalid && trk_tready && out_fresh && trk_tlast
                       && (trk_tdata[63:62] == REC_FRAME) && trk_tdata[58];

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      report_core <= 1'b0;
      report_fabric <= 1'b1;
      flag_acknowledge <= 1'b0;
    end else begin
      if (core_reset_seen || (restart && reset_flag_fabric)) begin
        report_core <= 1'b1;
      end else if (source_take && report_pending) begin
        report_core <= 1'b0;
      end

      if (source_take && report_pending) begin
        report_fabric <= 1'b0;
      end

      if (halt || !reset_flag_fabric) begin
        flag_acknowledge <= 1'b0;
      end else if (flag_delivered) begin
        flag_acknowledge <= 1'b1;
      end
    end
  end

  // Step the output register and its skid buffer
  // Only the fabric reset clears the output register. A stop keeps a record
  // that is on the port and drops the one in the skid buffer.
  logic out_advance;

  assign out_advance = !trk_tvalid || trk_tready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      trk_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out_fresh <= 1'b0;
    end else if (halt) begin
      skid_valid <= 1'b0;
      out_fresh <= 1'b0;
      if (trk_tready) begin
        trk_tvalid <= 1'b0;
      end
    end else if (out_advance) begin
      trk_tvalid <= skid_valid || source_take;
      skid_valid <= 1'b0;
      out_fresh <= 1'b1;
    end else if (source_take) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the data registers on a gated clock
  logic              output_clock;
  logic [WORD_W-1:0] skid_word;

  ftrk_clock_gate u_output_gate (
    .clk     (clk_fabric),
    .enable  (skid_valid || source_valid),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      trk_tlast <= 1'b0;
      trk_tdata <= '0;
    end else if (!halt && out_advance) begin
      if (skid_valid) begin
        {trk_tlast, trk_tdata} <= skid_word;
      end else if (source_take) begin
        {trk_tlast, trk_tdata} <= source_word;
      end
    end
  end

  always_ff @(posedge output_clock) begin
    if (!halt && !out_advance && source_take) begin
      skid_word <= source_word;
    end
  end

endmodule
