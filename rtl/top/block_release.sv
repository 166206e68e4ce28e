// Open blocks of every stream, their timeouts and their in-order release.
// Each stream has two block entries and a pointer to the current one, so a leader fills the other entry and
// flips the pointer. A walk visits one stream per cycle, marks blocks whose timeout has passed, and stops to
// release the stream's oldest block when it is complete or timed out, or to let the resend generator scan the
// stream. A release writes the completion record, sends release_valid and, for a timed-out block, moves the base
// past its trailer. The descriptor processor is held from the start of a release while it can change the block:
// through the whole release of a timed-out block, and for one cycle of a complete block, whose entry no descriptor
// can count. Descriptors that reach the top while a complete block's record waits for the scatter engine are
// therefore decided against the open block, before its release.
// A block's age is the time in ticks since its last new packet, from a 17-bit stamp. The walk compares the age with
// BLOCK_TIMEOUT, which is exact up to 131,071 ticks. Each entry also marks itself timed out, whatever the walk does,
// in the cycles in which the top two bits of the time stand three steps past those of its stamp, which first happens
// more than 65,536 ticks after the stamp and lasts 32,768 ticks. A walk that comes back after any absence therefore
// finds the timeout, and no timeout is found early.
module block_release
  import sre_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [16:0]                 now,
  input  logic [15:0]                 block_timeout,

  // processor
  input  logic [STREAM_BITS-1:0]      processor_stream,
  input  logic                        processor_block,
  input  logic                        processor_idle,
  output logic                        entry_valid,
  output logic [15:0]                 entry_expected,
  output logic [NUMBER_BITS-1:0]      entry_first,
  output logic                        previous_free,
  input  logic                        open_valid,
  input  logic [5:0]                  open_slot,
  input  logic [15:0]                 open_expected,
  input  logic [NUMBER_BITS-1:0]      open_first,
  input  logic [63:0]                 open_block_id,
  input  logic                        count_valid,
  output logic                        release_active,
  output logic                        release_hold,

  // walk and resend
  output logic [STREAM_BITS-1:0]      walk_stream,
  output logic [1:0]                  walk_valid,
  output logic [1:0][NUMBER_BITS-1:0] walk_first,
  output logic [1:0][15:0]            walk_expected,
  output logic [1:0][63:0]            walk_block_id,
  output logic                        walk_current,
  input  logic                        resend_due,
  input  logic                        resend_deferred,
  input  logic                        resend_busy,
  output logic                        resend_go,
  input  logic                        resend_done,

  // completion record
  output logic                        job_valid,
  output logic [5:0]                  job_slot,
  output logic [7:0]                  job_status,
  output logic [63:0]                 job_block_id,
  output logic [63:0]                 job_counts,
  input  logic                        job_accept,

  // partition and bitmap
  output logic                        release_pulse,
  output logic [1:0]                  release_port,
  output logic [3:0]                  release_context,
  output logic                        jump_valid,
  output logic [NUMBER_BITS-1:0]      jump_target,
  input  logic                        jump_accept,
  input  logic                        sweep_busy,

  output logic                        complete_event,
  output logic                        timed_out_event
);

  localparam int ENTRIES = 2 * STREAM_SLOTS;
  localparam int CONTEXT_SLOT_BITS = STREAM_BITS - 2;

  typedef enum logic [2:0] {
    WALK,
    RELEASE_RECORD,
    RELEASE_JUMP,
    RELEASE_SETTLE,
    RESEND
  } walk_state_t;

  // Entries, indexed {stream, physical entry}
  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      complete;
  logic [ENTRIES-1:0]      timed_out;
  logic [5:0]              slot [ENTRIES];
  logic [15:0]             expected [ENTRIES];
  logic [NUMBER_BITS-1:0] first [ENTRIES];
  logic [15:0]             counted [ENTRIES];
  logic [16:0]             stamp [ENTRIES];
  logic [63:0]             block_id [ENTRIES];
  logic [STREAM_SLOTS-1:0] current;

  // Processor side
  logic                    processor_entry;
  logic [STREAM_BITS:0]    processor_index;
  logic [STREAM_BITS:0]    open_index;
  logic [15:0]             counted_next;
  logic                    complete_next;

  // Walk side
  walk_state_t             state;
  logic [STREAM_BITS:0]    walk_index [2];
  logic [1:0]              walk_timeout;
  logic                    oldest;
  logic [STREAM_BITS:0]    oldest_index;
  logic                    candidate;
  logic                    release_start;
  logic                    release_timed_out;
  logic                    release_clear;
  logic                    deferred_valid;
  logic [STREAM_BITS-1:0]  deferred_stream;
  logic                    deferred_return;

  // Processor view of the descriptor's block
  assign processor_entry = current[processor_stream] ^ processor_block;
  assign processor_index = {processor_stream, processor_entry};
  assign open_index = {processor_stream, !current[processor_stream]};
  assign entry_valid = valid[processor_index];
  assign entry_expected = expected[processor_index];
  assign entry_first = first[processor_index];
  assign previous_free = !valid[open_index];
  assign counted_next = counted[processor_index] + 1'b1;
  assign complete_next = (counted_next == expected[processor_index] + 1'b1);

  // Walk view of one stream
  assign walk_index[0] = {walk_stream, 1'b0};
  assign walk_index[1] = {walk_stream, 1'b1};
  assign walk_current = current[walk_stream];

  for (genvar entry = 0; entry < 2; entry++) begin : g_walk
    assign walk_valid[entry] = valid[walk_index[entry]];
    assign walk_first[entry] = first[walk_index[entry]];
    assign walk_expected[entry] = expected[walk_index[entry]];
    assign walk_block_id[entry] = block_id[walk_index[entry]];
    assign walk_timeout[entry] = valid[walk_index[entry]] && !timed_out[walk_index[entry]]
                                 && (17'(now - stamp[walk_index[entry]]) >= {1'b0, block_timeout});
  end

  // Oldest block of the walked stream: the previous one if open
  assign oldest = walk_valid[!walk_current] ? !walk_current : walk_current;
  assign oldest_index = {walk_stream, oldest};
  assign candidate = valid[oldest_index] && (complete[oldest_index] || timed_out[oldest_index]);
  assign release_start = (state == WALK) && candidate && processor_idle;
  assign release_active = release_start || (state == RELEASE_RECORD) || (state == RELEASE_JUMP)
                          || (state == RELEASE_SETTLE);
  assign release_timed_out = !complete[oldest_index];
  assign release_hold = release_start || ((state == RELEASE_RECORD) && release_timed_out)
                        || (state == RELEASE_JUMP) || (state == RELEASE_SETTLE);
  assign release_clear = (state == RELEASE_RECORD) && job_accept;

  // Completion record of the oldest block
  assign job_valid = (state == RELEASE_RECORD);
  assign job_slot = slot[oldest_index];
  assign job_status = {7'd0, release_timed_out};
  assign job_block_id = walk_block_id[oldest];
  assign job_counts = {32'd0, counted[oldest_index], walk_expected[oldest]};
  assign jump_valid = (state == RELEASE_JUMP);
  assign resend_go = (state == WALK) && !release_start && resend_due
                     && (!deferred_valid || (walk_stream == deferred_stream));

  // A round that waits for a frame is taken up again from its own stream, which keeps the rounds in walk order
  assign deferred_return = deferred_valid && !resend_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WALK;
      walk_stream <= '0;
      release_pulse <= 1'b0;
      jump_target <= '0;
      release_port <= '0;
      release_context <= '0;
      complete_event <= 1'b0;
      timed_out_event <= 1'b0;
    end else begin
      release_pulse <= release_clear;
      if (release_clear) begin
        jump_target <= walk_first[oldest] + NUMBER_BITS'(walk_expected[oldest]) + 1'b1;
      end
      complete_event <= release_clear && !release_timed_out;
      timed_out_event <= release_clear && release_timed_out;
      if (release_clear) begin
        release_port <= walk_stream[STREAM_BITS-1 -: 2];
        release_context <= 4'(walk_stream[CONTEXT_SLOT_BITS-1:0]);
      end

      case (state)
        WALK: begin
          if (release_start) begin
            state <= RELEASE_RECORD;
          end else if (resend_go) begin
            state <= RESEND;
          end else if (deferred_return) begin
            walk_stream <= deferred_stream;
          end else begin
            walk_stream <= walk_stream + 1'b1;
          end
        end
        RELEASE_RECORD: begin
          if (job_accept) begin
            state <= release_timed_out ? RELEASE_JUMP : WALK;
            if (!release_timed_out) begin
              walk_stream <= walk_stream + 1'b1;
            end
          end
        end
        RELEASE_JUMP: begin
          if (jump_accept) begin
            state <= RELEASE_SETTLE;
          end
        end
        RELEASE_SETTLE: begin
          if (!sweep_busy) begin
            state <= WALK;
            walk_stream <= walk_stream + 1'b1;
          end
        end
        default: begin
          if (resend_done) begin
            state <= WALK;
            walk_stream <= walk_stream + 1'b1;
          end
        end
      endcase
    end
  end

  // First stream passed over while a frame was being built
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      deferred_valid <= 1'b0;
      deferred_stream <= '0;
    end else if ((state == WALK) && !release_start) begin
      if (resend_go || deferred_return) begin
        deferred_valid <= 1'b0;
      end else if (resend_deferred && !deferred_valid) begin
        deferred_valid <= 1'b1;
        deferred_stream <= walk_stream;
      end
    end
  end

  // Stream pointers to the current entry
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current <= '0;
    end else if (open_valid) begin
      current[processor_stream] <= !current[processor_stream];
    end
  end

  // Entry registers
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        open_here;
    logic        count_here;
    logic        timeout_here;
    logic        late_here;
    logic        clear_here;
    logic        open_clock;
    logic        count_clock;
    logic [5:0]  slot_value;
    logic [15:0] expected_value;
    logic [NUMBER_BITS-1:0] first_value;
    logic [63:0] block_id_value;
    logic [15:0] counted_value;
    logic [16:0] stamp_value;

    assign open_here = open_valid && (open_index == (STREAM_BITS + 1)'(index));
    assign count_here = count_valid && (processor_index == (STREAM_BITS + 1)'(index));
    assign timeout_here = (state == WALK) && walk_timeout[index % 2]
                          && (walk_stream == STREAM_BITS'(index / 2));
    assign late_here = valid[index] && (now[16:15] == stamp[index][16:15] - 2'd1);
    assign clear_here = release_clear && (oldest_index == (STREAM_BITS + 1)'(index));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        valid[index] <= 1'b0;
        complete[index] <= 1'b0;
        timed_out[index] <= 1'b0;
      end else begin
        if (open_here) begin
          valid[index] <= 1'b1;
        end else if (clear_here) begin
          valid[index] <= 1'b0;
        end
        if (open_here) begin
          complete[index] <= 1'b0;
        end else if (count_here) begin
          complete[index] <= complete_next;
        end
        if (open_here) begin
          timed_out[index] <= 1'b0;
        end else if (timeout_here || late_here) begin
          timed_out[index] <= 1'b1;
        end
      end
    end

    clock_gate u_open_gate (
      .clock      (clock),
      .enable     (open_here),
      .scan_en    (scan_en),
      .gated_clock(open_clock)
    );

    always_ff @(posedge open_clock) begin
      slot_value <= open_slot;
      expected_value <= open_expected;
      first_value <= open_first;
      block_id_value <= open_block_id;
    end

    clock_gate u_count_gate (
      .clock      (clock),
      .enable     (open_here || count_here),
      .scan_en    (scan_en),
      .gated_clock(count_clock)
    );

    always_ff @(posedge count_clock) begin
      counted_value <= open_valid ? 16'd0 : counted_next;
      stamp_value <= now;
    end

    assign slot[index] = slot_value;
    assign expected[index] = expected_value;
    assign first[index] = first_value;
    assign block_id[index] = block_id_value;
    assign counted[index] = counted_value;
    assign stamp[index] = stamp_value;
  end

endmodule
