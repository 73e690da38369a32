// Back-end sequencer

module ftrk_back_control
  import ftrk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  table_clear_busy,

  // Settings
  input  back_cfg_t             back_cfg_slot0,
  input  back_cfg_t             back_cfg_slot1,
  output back_cfg_t             frame_cfg,
  output logic [TAG_W-1:0]      frame_tag,

  // Queue
  input  logic [6:0]            queue_head_candidates,
  input  logic                  queue_head_end,
  output logic                  queue_load,
  input  logic                  queue_load_valid,
  input  logic [TAG_W-1:0]      queue_load_tag,
  input  logic                  queue_load_mask_complete,

  // Mask
  output logic                  mask_read,
  output logic [2:0]            mask_read_word,
  input  logic                  mask_read_valid,

  // Records
  input  logic [4:0]            record_free,
  input  logic                  record_running,
  output logic                  record_write,
  output logic                  record_last,
  output logic                  frame_done,

  // Table access
  output logic                  descriptor_select,
  output logic                  state_select,
  output logic                  table_write,
  output logic [TRACK_W-1:0]    table_address,

  // Clock enables
  output logic                  lane_enable,
  output logic                  commit_enable,

  // Lanes
  output logic [LANES-1:0]      candidate_load,
  output logic [LANES-1:0]      lane_active,
  // Hold one copy for each descriptor quarter, so that no register selects
  // the write data of all four table macros
  (* keep *)
  output logic [3:0][3:0]       write_lane,
  output logic                  batch_start,
  output logic                  sweep_read,

  // Commit steps
  output logic                  gather,
  output logic                  decide,
  output logic                  allocate,
  output logic                  select_write,
  output logic [3:0]            select_lane,
  // Synthesis names the prepare register after this port, so the port
  // carries its keep attribute
  (* keep *)
  output logic                  prepare_write,
  output logic [3:0]            prepare_record,
  input  logic                  prepared_write,
  input  logic [TRACK_W-1:0]    prepared_index,
  output logic                  batch_done,
  output logic [8:0]            batch_cycles,
  output logic                  end_entry_load,
  output logic                  mask_load,
  output logic                  end_decide,
  output logic [TRACK_W-1:0]    end_index,
  output logic                  end_retire,
  input  logic                  end_write,
  input  logic                  end_evict,
  output logic                  evict_record,
  output logic                  frame_record,
  output logic [3:0]            frame_record_group
);

  // Batch steps, counted from the first table read. The last read's distance
  // reaches the lane heads' best registers 8 cycles after it.
  localparam int LAST_READ = TRACKS - 1;
  localparam int GATHER_STEP = LAST_READ + 8;
  localparam int DECIDE_STEP = GATHER_STEP + 1;
  localparam int ALLOCATE_STEP = GATHER_STEP + 2;
  localparam int SELECT_STEP = GATHER_STEP + 3;
  localparam int PREPARE_STEP = SELECT_STEP + 1;
  localparam int LAST_STEP = PREPARE_STEP + LANES;
  localparam int LAST_MASK_WORD = 4;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    LOAD,
    READY,
    BATCH,
    END_LOAD,
    MASK,
    END_READY,
    END_SWEEP,
    END_RECORD
  } phase_t;

  phase_t              phase;
  phase_t              phase_next;
  logic [8:0]          step;
  logic [TRACK_W-1:0]  clear_index;
  logic [3:0]          batch_size;
  logic [3:0]          issued;
  logic [3:0]          received;
  logic                load_waiting;
  logic                frame_open;

  logic                batch_ready;
  logic                end_ready;
  logic                record_room;
  logic                records_ready;
  logic                load_issue;
  logic                last_arrival;
  logic                mask_issue;
  logic                prepare_next;
  logic                prepare_ready;
  logic                frame_go;

  // Hold the prepare and frame-record decodes once for the sequencer and once
  // for each field group of the record word, so that no register selects all
  // 64 bits
  (* keep *)
  logic                in_prepare;
  (* keep *)
  logic [3:0]          prepare_group;
  (* keep *)
  logic                in_end_record;
  (* keep *)
  logic [3:0]          end_record_group;

  logic [8:0]          read_pointer;
  logic                read_valid;
  logic                macro_valid;
  logic                capture_valid;
  logic                decision_valid;
  logic [TRACK_W-1:0]  macro_index;
  logic [TRACK_W-1:0]  capture_index;
  logic [TRACK_W-1:0]  decision_index;
  logic                retire;
  logic                blocked;
  logic                sweep_issue;
  logic                sweep_finished;

  logic                record_ready;
  logic                op_descriptor;
  logic                op_state;
  logic                op_write;
  logic [TRACK_W-1:0]  op_address;

  // Decide what the queue head allows
  assign batch_ready = queue_head_candidates >= LANES
                    || (queue_head_end && queue_head_candidates != '0);
  assign end_ready = queue_head_end && queue_head_candidates == '0;

  // Count the record being written now as taken, because the FIFO's free
  // count cannot show it before the next cycle
  assign record_room = record_running && record_free > {4'd0, record_ready};
  assign records_ready = record_running && record_free >= LANES + record_ready;
  assign frame_go = in_end_record && record_room;

  // Load candidates one at a time, the next as soon as the previous arrives
  assign load_issue = (phase == IDLE && (batch_ready || end_ready))
                   || (phase == LOAD && issued < batch_size && (!load_waiting || queue_load_valid));
  assign last_arrival = phase == LOAD && queue_load_valid && received == batch_size - 4'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_load[lane] = phase == LOAD && queue_load_valid && received == lane;
    end
  end

  assign end_entry_load = phase == END_LOAD && queue_load_valid;

  // Read the closing frame's mask word by word
  assign mask_issue = (end_entry_load && queue_load_mask_complete)
                   || (phase == MASK && mask_read_valid && mask_read_word != LAST_MASK_WORD);
  assign mask_load = phase == MASK && mask_read_valid;

  // Step the frame-end sweep. A decision that waits for record space holds
  // its entry, and the reads behind it are dropped and issued again.
  assign retire = decision_valid && (!end_evict || record_room);
  assign blocked = decision_valid && !retire;
  assign sweep_issue = phase == END_SWEEP && !blocked && !(retire && end_write)
                    && read_pointer < TRACKS;
  assign sweep_finished = read_pointer == TRACKS && !read_valid && !macro_valid
                       && !capture_valid && !decision_valid;
  assign end_decide = phase == END_SWEEP && !blocked && capture_valid;
  assign end_index = capture_index;

  // A decision is only valid in END_SWEEP, so the phase need not be decoded
  assign end_retire = retire;
  assign evict_record = retire && end_evict;

  // Decode the batch steps
  assign prepare_next = phase == BATCH && step >= PREPARE_STEP - 1 && step < LAST_STEP - 1;
  assign batch_start = phase == BATCH && step == '0;
  assign sweep_read = phase == BATCH && step <= LAST_READ;
  assign gather = phase == BATCH && step == GATHER_STEP;
  assign decide = phase == BATCH && step == DECIDE_STEP;
  assign allocate = phase == BATCH && step == ALLOCATE_STEP;
  assign select_write = phase == BATCH && step >= SELECT_STEP && step < SELECT_STEP + LANES;
  assign select_lane = 4'(step - SELECT_STEP);
  assign batch_done = phase == BATCH && step == LAST_STEP;
  assign batch_cycles = step + 9'd1;

  // Select the record word and the table write from registers
  assign prepare_write = in_prepare;
  assign prepare_ready = in_prepare && prepared_write && record_running;
  assign frame_record = frame_go;

  for (genvar group = 0; group < 4; group++) begin : g_record_select
    assign prepare_record[group] = prepare_group[group] && prepared_write && record_running;
    assign frame_record_group[group] = end_record_group[group] && record_room;
  end

  // Next phase
  always_comb begin
    phase_next = phase;
    case (phase)
      CLEAR: begin
        if (clear_index == '1) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (batch_ready) begin
          phase_next = LOAD;
        end else if (end_ready) begin
          phase_next = END_LOAD;
        end
      end
      LOAD: begin
        if (last_arrival) begin
          phase_next = records_ready ? BATCH : READY;
        end
      end
      READY: begin
        if (records_ready) begin
          phase_next = BATCH;
        end
      end
      BATCH: begin
        if (step == LAST_STEP) begin
          phase_next = IDLE;
        end
      end
      END_LOAD: begin
        if (queue_load_valid) begin
          phase_next = queue_load_mask_complete ? MASK : END_READY;
        end
      end
      MASK: begin
        if (mask_read_valid && mask_read_word == LAST_MASK_WORD) begin
          phase_next = END_READY;
        end
      end
      END_READY: begin
        if (record_running) begin
          phase_next = END_SWEEP;
        end
      end
      END_SWEEP: begin
        if (sweep_finished) begin
          phase_next = END_RECORD;
        end
      end
      END_RECORD: begin
        if (frame_go) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  // Next table access
  always_comb begin
    op_descriptor = 1'b0;
    op_state = 1'b0;
    op_write = 1'b0;
    op_address = table_address;
    if (phase == CLEAR) begin
      op_state = 1'b1;
      op_write = 1'b1;
      op_address = clear_index;
    end else if (phase_next == BATCH && phase != BATCH) begin
      op_descriptor = 1'b1;
      op_state = 1'b1;
      op_address = '0;
    end else if (phase == BATCH && step < LAST_READ) begin
      op_descriptor = 1'b1;
      op_state = 1'b1;
      op_address = step[TRACK_W-1:0] + 8'd1;
    end else if (in_prepare && prepared_write) begin
      op_descriptor = 1'b1;
      op_state = 1'b1;
      op_write = 1'b1;
      op_address = prepared_index;
    end else if (end_retire && end_write) begin
      op_state = 1'b1;
      op_write = 1'b1;
      op_address = decision_index;
    end else if (sweep_issue) begin
      op_state = 1'b1;
      op_address = read_pointer[TRACK_W-1:0];
    end
  end

  // Phase, counters and handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= CLEAR;
      table_clear_busy <= 1'b1;
      clear_index <= '0;
      step <= '0;
      batch_size <= '0;
      issued <= '0;
      received <= '0;
      load_waiting <= 1'b0;
      lane_active <= '0;
      queue_load <= 1'b0;
      mask_read <= 1'b0;
      mask_read_word <= '0;
      frame_open <= 1'b0;
      frame_tag <= '0;
      frame_cfg <= '0;
      // Open the gates in reset so that the gated banks are clocked while
      // their reset is asserted, whatever state they start from
      lane_enable <= 1'b1;
      commit_enable <= 1'b1;
    end else begin
      phase <= phase_next;

      // Clear the state table after reset
      if (phase == CLEAR) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == '1) begin
          table_clear_busy <= 1'b0;
        end
      end

      // Count batch steps from the first read
      if (phase == BATCH) begin
        step <= step + 9'd1;
      end else begin
        step <= '0;
      end

      // Size the batch and load it
      if (phase == IDLE && batch_ready) begin
        batch_size <= (queue_head_candidates >= LANES) ? 4'(LANES) : queue_head_candidates[3:0];
        for (int lane = 0; lane < LANES; lane++) begin
          lane_active[lane] <= queue_head_candidates > lane;
        end
      end

      if (phase == IDLE) begin
        issued <= 4'd1;
        received <= '0;
      end else begin
        if (load_issue) begin
          issued <= issued + 4'd1;
        end
        if (phase == LOAD && queue_load_valid) begin
          received <= received + 4'd1;
        end
      end

      queue_load <= load_issue;
      load_waiting <= load_issue || (load_waiting && !queue_load_valid);

      // Take the frame's settings when its first entry arrives
      if (queue_load_valid && (phase == LOAD || phase == END_LOAD)) begin
        frame_tag <= queue_load_tag;
        if (!frame_open) begin
          frame_open <= 1'b1;
          frame_cfg <= queue_load_tag[0] ? back_cfg_slot1 : back_cfg_slot0;
        end
      end
      if (frame_go) begin
        frame_open <= 1'b0;
      end

      // Request the mask words
      mask_read <= mask_issue;
      if (end_entry_load) begin
        mask_read_word <= '0;
      end else if (mask_issue) begin
        mask_read_word <= mask_read_word + 3'd1;
      end

      // Run the lane and commit clocks only while there is work
      lane_enable <= phase_next == LOAD || phase_next == READY || phase_next == BATCH;
      commit_enable <= phase_next != CLEAR && phase_next != IDLE;
    end
  end

  // Frame-end sweep stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else if (phase != END_SWEEP) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      read_valid <= sweep_issue;
      if (blocked) begin
        read_pointer <= {1'b0, decision_index} + 9'd1;
        macro_valid <= 1'b0;
        capture_valid <= 1'b0;
      end else begin
        if (sweep_issue) begin
          read_pointer <= read_pointer + 9'd1;
        end
        macro_valid <= read_valid;
        capture_valid <= macro_valid;
        decision_valid <= capture_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_index <= table_address;
    if (!blocked) begin
      capture_index <= macro_index;
      decision_index <= capture_index;
    end
  end

  // Decode the prepare steps and the frame record a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_prepare <= 1'b0;
      in_end_record <= 1'b0;
    end else begin
      in_prepare <= prepare_next;
      in_end_record <= phase_next == END_RECORD;
    end
  end

  // Give each copy a block of its own, because synthesis merges the bits of
  // one register that share their input, whatever their attributes
  for (genvar group = 0; group < 4; group++) begin : g_record_decode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prepare_group[group] <= 1'b0;
        end_record_group[group] <= 1'b0;
      end else begin
        prepare_group[group] <= prepare_next;
        end_record_group[group] <= phase_next == END_RECORD;
      end
    end
  end

  // Table access and record strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_select <= 1'b0;
      state_select <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      write_lane <= '0;
      record_ready <= 1'b0;
      record_last <= 1'b0;
    end else begin
      descriptor_select <= op_descriptor;
      state_select <= op_state;
      table_write <= op_write;
      table_address <= op_address;
      if (in_prepare) begin
        write_lane <= {4{4'(step - PREPARE_STEP)}};
      end
      // Hold a frame-end record while the crossing is stopped. New records are
      // only decided while it runs, so one record waits at most. A batch
      // record is dropped instead, because the batch's steps run on while the
      // crossing is stopped and decide no record: held, it would come out
      // after the reset record ahead of a gap in its batch. A record waiting
      // in BATCH is always the batch's own, since the batch starts only
      // while the crossing runs, which writes any record held before it.
      if (prepare_ready || evict_record || frame_go) begin
        record_ready <= 1'b1;
        record_last <= frame_go;
      end else if (record_running || phase == BATCH) begin
        record_ready <= 1'b0;
      end
    end
  end

  // Write nothing while the crossing is stopped, because it could take a
  // record in the first stopped cycle
  assign record_write = record_ready && record_running;
  assign frame_done = record_write && record_last;

`ifndef SYNTHESIS
  // Check the registered selects against the phase and step decode. The check
  // waits for the first reset, because the registers start unknown.
  logic prepare_decode;
  logic end_record_decode;
  logic retire_decode;
  logic reset_seen = 1'b0;

  assign prepare_decode = phase == BATCH && step >= PREPARE_STEP && step < LAST_STEP;
  assign end_record_decode = phase == END_RECORD;
  assign retire_decode = phase == END_SWEEP && retire;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_prepare_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    {in_prepare, prepare_group} == {5{prepare_decode}})
    else $error("prepare select %b %b, decode %b", in_prepare, prepare_group, prepare_decode);

  a_end_record_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    {in_end_record, end_record_group} == {5{end_record_decode}})
    else $error("frame record select %b %b, decode %b", in_end_record, end_record_group,
                end_record_decode);

  a_retire_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    end_retire == retire_decode && evict_record == (retire_decode && end_evict))
    else $error("retire select %b, evict select %b, decode %b", end_retire, evict_record,
                retire_decode);
`endif

endmodule
