// Missing-packet bitmap of every stream in one 256 x 64 SRAM, with the streams' running numbers and bases.
// Ops issue on even cycles only, at most one every second cycle and none in the slot after a SWEEP, so reads land
// on odd edges, writes on even edges, and every op sees the base that the last SWEEP set. An op reads its row,
// merges in the cycle after the data register and writes back two cycles later, and an op that reads the same row
// before that write takes it from the write-back register. MARK sets a packet's bit, SWEEP clears the bits that
// the base passes and moves the base, and SCAN returns a row to the resend generator.
module packet_bitmap
  import sre_pkg::*;
#(
  localparam int ROW_BITS = $clog2(BITMAP_ROWS)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // numbering of a new block
  input  logic [STREAM_BITS-1:0] processor_stream,
  output logic [NUMBER_BITS-1:0] processor_next_number,
  input  logic                   assign_valid,
  input  logic [15:0]            assign_count,

  // packets
  input  logic                   mark_valid,
  input  logic [NUMBER_BITS-1:0] mark_number,
  output logic                   mark_accept,
  output logic                   result_valid,
  output logic [1:0]             result_kind,
  output logic                   sweep_busy,

  // base jump after a timed-out block
  input  logic                   jump_valid,
  input  logic [STREAM_BITS-1:0] jump_stream,
  input  logic [NUMBER_BITS-1:0] jump_target,
  output logic                   jump_accept,

  // resend scan
  input  logic [STREAM_BITS-1:0] query_stream,
  output logic [NUMBER_BITS-1:0] query_base,
  output logic [NUMBER_BITS-1:0] query_scan_end,
  output logic                   query_received,
  input  logic                   scan_valid,
  input  logic [STREAM_BITS-1:0] scan_stream,
  input  logic [ROW_BITS-1:0]    scan_row,
  output logic                   scan_accept,
  output logic                   scan_result_valid,
  output logic [63:0]            scan_result
);

  localparam logic [1:0] RESULT_NEW = 2'd0;
  localparam logic [1:0] RESULT_DUPLICATE = 2'd1;
  localparam logic [1:0] RESULT_BEHIND = 2'd2;
  localparam logic [1:0] RESULT_AHEAD = 2'd3;

  typedef enum logic [1:0] {
    OP_MARK,
    OP_SWEEP,
    OP_SCAN
  } op_kind_t;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_DECIDE,
    SWEEP_ISSUE,
    SWEEP_WAIT,
    SWEEP_CLEAR,
    SWEEP_CLEAR_WAIT
  } sweep_state_t;

  // Per-stream numbers
  logic [NUMBER_BITS-1:0] base [STREAM_SLOTS];
  logic [NUMBER_BITS-1:0] next_number [STREAM_SLOTS];
  logic [NUMBER_BITS-1:0] scan_end [STREAM_SLOTS];
  logic [STREAM_SLOTS-1:0] received;
  logic [NUMBER_BITS-1:0] processor_base;
  logic [NUMBER_BITS-1:0] processor_scan_end;
  logic                   processor_received;

  // Issue
  logic                   phase;
  logic                   after_sweep;
  logic                   slot_open;
  logic                   clearing;
  logic [7:0]             clear_address;
  logic                   issue;
  logic                   issue_sweep;
  logic                   issue_mark;
  logic                   issue_scan;
  logic [NUMBER_BITS-1:0] mark_distance;
  logic                   mark_behind;
  logic                   mark_ahead;
  logic                   mark_in_window;
  logic                   window_drop;

  // Op register and pipeline
  logic                   a_valid;
  op_kind_t               a_kind;
  logic [7:0]             a_row;
  logic [STREAM_BITS-1:0] a_stream;
  logic [5:0]             a_offset;
  logic [6:0]             a_limit;
  logic [NUMBER_BITS-1:0] a_number;
  logic                   a_move;
  logic                   b_valid;
  op_kind_t               b_kind;
  logic [7:0]             b_row;
  logic [STREAM_BITS-1:0] b_stream;
  logic [5:0]             b_offset;
  logic [6:0]             b_limit;
  logic [NUMBER_BITS-1:0] b_number;
  logic                   b_move;
  logic [63:0]            row_data;
  logic [63:0]            sram_data;

  // Merge
  logic [63:0]            source_row;
  logic [63:0]            merged_row;
  logic [63:0]            below_offset;
  logic [63:0]            below_limit;
  logic [63:0]            run_ones;
  logic [63:0]            clear_mask;
  logic [6:0]             first_zero;
  logic                   old_bit;
  logic                   merge_write;

  // Write-back
  logic                   writeback_valid;
  logic                   writeback_now;
  logic [7:0]             writeback_row;
  logic [63:0]            writeback_data;

  // Sweep engine
  sweep_state_t           sweep_state;
  logic [STREAM_BITS-1:0] sweep_stream;
  logic [NUMBER_BITS-1:0] sweep_target;
  logic [NUMBER_BITS-1:0] sweep_base;
  logic [NUMBER_BITS-1:0] sweep_distance;
  logic                   sweep_far;
  logic [6:0]             sweep_limit;
  logic [ROW_BITS-1:0]    clear_row;
  logic                   clear_last;
  logic                   advance_start;
  logic                   move_base;
  logic [NUMBER_BITS-1:0] moved_base;
  logic                   clear_done;
  logic                   new_packet;
  logic [NUMBER_BITS-1:0] end_candidate;
  logic [NUMBER_BITS-1:0] end_distance;
  logic [NUMBER_BITS-1:0] candidate_distance;
  logic                   extend_end;

  // Results
  logic                   drop_pending;
  logic [1:0]             drop_kind;

  // Window checks of a MARK on the stream's base. No sweep of the stream is pending or in flight then, because
  // the processor waits for sweep_busy to fall before its next packet and jumps run while it is held.
  assign mark_distance = mark_number - processor_base;
  assign mark_behind = mark_distance[NUMBER_BITS-1];
  assign mark_ahead = !mark_distance[NUMBER_BITS-1] && (mark_distance >= NUMBER_BITS'(WINDOW_PACKETS));
  assign mark_in_window = !mark_behind && !mark_ahead;

  // Op arbitration: sweeps first, then packets, then scans
  assign issue_sweep = (sweep_state == SWEEP_ISSUE) || (sweep_state == SWEEP_CLEAR);
  assign issue_mark = mark_valid && !issue_sweep;
  assign issue_scan = scan_valid && !issue_sweep && !mark_valid;
  assign slot_open = !phase && !after_sweep && !clearing;
  assign issue = slot_open && (issue_sweep || (issue_mark && mark_in_window) || issue_scan);
  assign window_drop = slot_open && issue_mark && !mark_in_window;
  assign mark_accept = slot_open && issue_mark;
  assign scan_accept = slot_open && issue_scan;

  // Nothing issues in the slot after a SWEEP, so that every op sees the base the SWEEP sets at its edge 3
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
      after_sweep <= 1'b0;
    end else begin
      phase <= !phase;
      if (issue) begin
        after_sweep <= issue_sweep;
      end else if (!phase) begin
        after_sweep <= 1'b0;
      end
    end
  end

  // Sweep limits: clear up to the target, then on past received numbers
  assign sweep_base = base[sweep_stream];
  assign sweep_distance = sweep_target - sweep_base;
  assign sweep_far = !sweep_distance[NUMBER_BITS-1] && (sweep_distance >= NUMBER_BITS'(WINDOW_PACKETS));

  always_comb begin
    if (sweep_distance[NUMBER_BITS-1]) begin
      sweep_limit = {1'b0, sweep_base[5:0]};
    end else if (NUMBER_BITS'(sweep_base[5:0]) + sweep_distance >= NUMBER_BITS'(64)) begin
      sweep_limit = 7'd64;
    end else begin
      sweep_limit = 7'({1'b0, sweep_base[5:0]} + 7'(sweep_distance));
    end
  end

  // Op register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_kind <= OP_MARK;
      a_row <= '0;
      a_stream <= '0;
      a_offset <= '0;
      a_limit <= '0;
      a_number <= '0;
      a_move <= 1'b0;
    end else begin
      a_valid <= issue;
      if (issue) begin
        if (issue_sweep) begin
          a_kind <= OP_SWEEP;
          a_stream <= sweep_stream;
          if (sweep_state == SWEEP_CLEAR) begin
            a_row <= 8'({sweep_stream, clear_row});
            a_offset <= '0;
            a_limit <= 7'd64;
            a_move <= 1'b0;
          end else begin
            a_row <= 8'({sweep_stream, sweep_base[6 +: ROW_BITS]});
            a_offset <= sweep_base[5:0];
            a_limit <= sweep_limit;
            a_move <= 1'b1;
          end
          a_number <= sweep_base;
        end else if (issue_mark) begin
          a_kind <= OP_MARK;
          a_row <= 8'({processor_stream, mark_number[6 +: ROW_BITS]});
          a_stream <= processor_stream;
          a_offset <= mark_number[5:0];
          a_number <= mark_number;
          a_move <= 1'b0;
        end else begin
          a_kind <= OP_SCAN;
          a_row <= 8'({scan_stream, scan_row});
          a_stream <= scan_stream;
          a_move <= 1'b0;
        end
      end
    end
  end

  // The macro keeps its content through a reset, so every row is written with zeros after one, one row per
  // cycle, before the first op issues.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  // Macro read on odd edges, write on even edges
  sram_256x64 u_bitmap (
    .clock     (clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (clearing || a_valid || writeback_now),
    .write     (clearing || writeback_now),
    .address   (clearing ? clear_address : writeback_now ? writeback_row : a_row),
    .write_data(clearing ? 64'd0 : writeback_data),
    .read_data (sram_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_kind <= OP_MARK;
      b_row <= '0;
      b_stream <= '0;
      b_offset <= '0;
      b_limit <= '0;
      b_number <= '0;
      b_move <= 1'b0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_kind <= a_kind;
        b_row <= a_row;
        b_stream <= a_stream;
        b_offset <= a_offset;
        b_limit <= a_limit;
        b_number <= a_number;
        b_move <= a_move;
      end
    end
  end

  // Row data register straight from the macro
  always_ff @(posedge clock) begin
    if (b_valid) begin
      row_data <= sram_data;
    end
  end

  // Merge, one cycle after the row data register
  logic                   c_valid;
  op_kind_t               c_kind;
  logic [7:0]             c_row;
  logic [STREAM_BITS-1:0] c_stream;
  logic [5:0]             c_offset;
  logic [6:0]             c_limit;
  logic [NUMBER_BITS-1:0] c_number;
  logic                   c_move;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      c_kind <= OP_MARK;
      c_row <= '0;
      c_stream <= '0;
      c_offset <= '0;
      c_limit <= '0;
      c_number <= '0;
      c_move <= 1'b0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_kind <= b_kind;
        c_row <= b_row;
        c_stream <= b_stream;
        c_offset <= b_offset;
        c_limit <= b_limit;
        c_number <= b_number;
        c_move <= b_move;
      end
    end
  end

  // The write-back register always holds the last row written, so it is the row's content whenever the rows match
  assign source_row = (writeback_valid && (writeback_row == c_row)) ? writeback_data : row_data;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      below_offset[index] = (7'(index) < {1'b0, c_offset});
      below_limit[index] = (7'(index) < c_limit);
    end
  end

  // Ones from bit 0 up to the first clear bit at or after the limit, as a prefix AND in six levels
  always_comb begin
    logic [63:0] level;
    level = source_row | below_limit;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int index = 63; index >= span; index--) begin
        level[index] = level[index] && level[index - span];
      end
    end
    run_ones = level;
  end

  // The run is a thermometer code: its first clear bit is where a one meets a zero
  always_comb begin
    logic [63:0] edge_bit;
    edge_bit[0] = !run_ones[0];
    for (int index = 1; index < 64; index++) begin
      edge_bit[index] = run_ones[index - 1] && !run_ones[index];
    end
    first_zero = {run_ones[63], 6'd0};
    for (int index = 0; index < 64; index++) begin
      if (edge_bit[index]) begin
        first_zero[5:0] = first_zero[5:0] | 6'(index);
      end
    end
  end

  assign clear_mask = run_ones & ~below_offset;
  assign old_bit = source_row[c_offset];

  always_comb begin
    merged_row = source_row;
    merge_write = 1'b0;
    case (c_kind)
      OP_MARK: begin
        merged_row[c_offset] = 1'b1;
        merge_write = !old_bit;
      end
      OP_SWEEP: begin
        merged_row = source_row & ~clear_mask;
        merge_write = (clear_mask != '0);
      end
      default: begin
      end
    endcase
  end

  // Write-back register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_now <= 1'b0;
      writeback_row <= '0;
    end else begin
      writeback_now <= c_valid && merge_write;
      if (c_valid && merge_write) begin
        writeback_valid <= 1'b1;
        writeback_row <= c_row;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (c_valid && merge_write) begin
      writeback_data <= merged_row;
    end
  end

  // Results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_kind <= RESULT_NEW;
      scan_result_valid <= 1'b0;
      drop_pending <= 1'b0;
      drop_kind <= RESULT_BEHIND;
    end else begin
      drop_pending <= window_drop;
      if (window_drop) begin
        drop_kind <= mark_behind ? RESULT_BEHIND : RESULT_AHEAD;
      end
      result_valid <= (c_valid && (c_kind == OP_MARK)) || drop_pending;
      if (c_valid && (c_kind == OP_MARK)) begin
        result_kind <= old_bit ? RESULT_DUPLICATE : RESULT_NEW;
      end else if (drop_pending) begin
        result_kind <= drop_kind;
      end
      scan_result_valid <= c_valid && (c_kind == OP_SCAN);
    end
  end

  always_ff @(posedge clock) begin
    if (c_valid && (c_kind == OP_SCAN)) begin
      scan_result <= source_row;
    end
  end

  // Sweep engine: one stream at a time, one sweep per row until a clear bit stops the base
  assign new_packet = c_valid && (c_kind == OP_MARK) && !old_bit;
  assign advance_start = new_packet && (c_number == processor_base);
  assign jump_accept = jump_valid && (sweep_state == SWEEP_IDLE) && !advance_start && !clearing;
  assign sweep_busy = (sweep_state != SWEEP_IDLE);
  assign move_base = c_valid && (c_kind == OP_SWEEP) && c_move;
  assign moved_base = {c_number[NUMBER_BITS-1:6], 6'd0} + NUMBER_BITS'(first_zero);
  assign clear_last = (clear_row == ROW_BITS'(BITMAP_ROWS - 1));
  assign clear_done = (sweep_state == SWEEP_CLEAR_WAIT) && c_valid && (c_kind == OP_SWEEP);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_stream <= '0;
      sweep_target <= '0;
      clear_row <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (advance_start) begin
            sweep_state <= SWEEP_ISSUE;
            sweep_stream <= processor_stream;
            sweep_target <= c_number;
          end else if (jump_accept) begin
            sweep_state <= SWEEP_DECIDE;
            sweep_stream <= jump_stream;
            sweep_target <= jump_target;
          end
        end
        SWEEP_DECIDE: begin
          clear_row <= '0;
          sweep_state <= sweep_far ? SWEEP_CLEAR : SWEEP_ISSUE;
        end
        SWEEP_ISSUE: begin
          if (issue) begin
            sweep_state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (move_base) begin
            sweep_state <= (first_zero == 7'd64) ? SWEEP_ISSUE : SWEEP_IDLE;
          end
        end
        SWEEP_CLEAR: begin
          if (issue) begin
            clear_row <= clear_row + 1'b1;
            if (clear_last) begin
              sweep_state <= SWEEP_CLEAR_WAIT;
            end
          end
        end
        default: begin
          if (clear_done) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // Scan end moves with every new packet beyond it
  assign end_candidate = c_number + 1'b1;
  assign end_distance = processor_scan_end - processor_base;
  assign candidate_distance = end_candidate - processor_base;
  assign extend_end = !processor_received || ($signed(candidate_distance) > $signed(end_distance));

  assign processor_base = base[processor_stream];
  assign processor_next_number = next_number[processor_stream];
  assign processor_scan_end = scan_end[processor_stream];
  assign processor_received = received[processor_stream];
  assign query_base = base[query_stream];
  assign query_scan_end = scan_end[query_stream];
  assign query_received = received[query_stream];

  // Per-stream registers, a clock gate for each field. The gates also open during the reset: a simulation applies
  // an asynchronous reset only on its falling edge or on a clock edge, so a register behind a closed gate would
  // keep its start value when the reset was already low as the simulation started.
  for (genvar stream = 0; stream < STREAM_SLOTS; stream++) begin : g_stream
    logic base_write;
    logic next_write;
    logic end_write;
    logic base_clock;
    logic next_clock;
    logic end_clock;
    logic [NUMBER_BITS-1:0] base_value;
    logic [NUMBER_BITS-1:0] next_value;
    logic [NUMBER_BITS-1:0] end_value;
    logic        received_value;

    assign base_write = (move_base && (c_stream == STREAM_BITS'(stream)))
                        || (clear_done && (sweep_stream == STREAM_BITS'(stream)));
    assign next_write = assign_valid && (processor_stream == STREAM_BITS'(stream));
    assign end_write = new_packet && extend_end && (processor_stream == STREAM_BITS'(stream));

    clock_gate u_base_gate (
      .clock      (clock),
      .enable     (base_write || !reset_n),
      .scan_en    (scan_en),
      .gated_clock(base_clock)
    );

    clock_gate u_next_gate (
      .clock      (clock),
      .enable     (next_write || !reset_n),
      .scan_en    (scan_en),
      .gated_clock(next_clock)
    );

    clock_gate u_end_gate (
      .clock      (clock),
      .enable     (end_write || !reset_n),
      .scan_en    (scan_en),
      .gated_clock(end_clock)
    );

    always_ff @(posedge base_clock or negedge reset_n) begin
      if (!reset_n) begin
        base_value <= '0;
      end else begin
        base_value <= clear_done ? sweep_target : moved_base;
      end
    end

    always_ff @(posedge next_clock or negedge reset_n) begin
      if (!reset_n) begin
        next_value <= '0;
      end else begin
        next_value <= processor_next_number + NUMBER_BITS'(assign_count);
      end
    end

    always_ff @(posedge end_clock or negedge reset_n) begin
      if (!reset_n) begin
        end_value <= '0;
        received_value <= 1'b0;
      end else begin
        end_value <= end_candidate;
        received_value <= 1'b1;
      end
    end

    assign base[stream] = base_value;
    assign next_number[stream] = next_value;
    assign scan_end[stream] = end_value;
    assign received[stream] = received_value;
  end

  // Assertions wait for the first reset
  // A start state of the core reset controller can hold this reset for two cycles before core_rst_n reaches it,
  // while the ports still run, so only a reset seen at three edges in a row counts. Assertions alone read this.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clock) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end

  // One row access per edge
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) !(a_valid && writeback_now))
    else $error("packet_bitmap: read and write in one cycle");

endmodule
