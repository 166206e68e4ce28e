// Decides on each descriptor in the order of the interface's window table.
// A leader opens the stream's free block entry, takes the stream's next running numbers and queues its leader
// record. A payload or trailer must belong to an open block and carry an ID in range, and its running number is
// then checked against the window and marked in the bitmap. A new payload is queued for the scatter engine, a
// dropped packet's pages go back unread, and the next descriptor waits until the base has settled.
module packet_processor
  import sre_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,

  // descriptor
  input  logic                   descriptor_valid,
  input  logic [1:0]             descriptor_port,
  input  logic [12:0][31:0]      descriptor_words,
  output logic                   descriptor_done,

  // state of the stream
  output logic [STREAM_BITS-1:0] stream,
  output logic                   block,
  output logic                   idle,
  input  logic                   release_hold,
  input  logic                   entry_valid,
  input  logic [15:0]            entry_expected,
  input  logic [NUMBER_BITS-1:0] entry_first,
  input  logic                   previous_free,
  output logic                   open_valid,
  output logic [5:0]             open_slot,
  output logic [15:0]            open_expected,
  output logic [63:0]            open_block_id,
  output logic                   count_valid,
  output logic                   packet_seen,

  // numbers and bitmap
  output logic                   assign_valid,
  output logic [15:0]            assign_count,
  output logic                   mark_valid,
  output logic [NUMBER_BITS-1:0] mark_number,
  input  logic                   mark_accept,
  input  logic                   result_valid,
  input  logic [1:0]             result_kind,
  input  logic                   sweep_busy,

  // scatter jobs
  output logic                   job_valid,
  output logic [1:0]             job_kind,
  output logic [1:0]             job_port,
  output logic [5:0]             job_slot,
  output logic [15:0]            job_packet_index,
  output logic [15:2]            job_payload_size,
  output logic [10:0]            job_length,
  output logic [14:0]            job_pages,
  output logic [63:0]            job_block_id,
  output logic [319:0]           job_record_body,
  input  logic                   job_accept,

  // pages of dropped packets
  output logic                   drop_free_valid,
  output logic [1:0]             drop_free_port,
  output logic [4:0]             drop_free_page,
  input  logic                   drop_free_accept,

  output logic                   not_open_event,
  output logic                   malformed_event,
  output logic                   duplicate_event,
  output logic                   ahead_event
);

  localparam logic [1:0] RESULT_NEW = 2'd0;
  localparam logic [1:0] RESULT_AHEAD = 2'd3;
  localparam logic [1:0] JOB_PAYLOAD = 2'd0;
  localparam logic [1:0] JOB_LEADER = 2'd1;

  typedef enum logic [3:0] {
    PROCESS_IDLE,
    PROCESS_LEADER,
    PROCESS_RECORD,
    PROCESS_CHECK,
    PROCESS_MARK,
    PROCESS_RESULT,
    PROCESS_JOB,
    PROCESS_DROP,
    PROCESS_FINISH
  } process_state_t;

  process_state_t state;
  logic [1:0]     kind;
  logic [1:0]     page_count;
  logic [1:0]     page_index;
  logic [31:0]    packet_id;
  logic           start;
  logic           id_low;
  logic           id_high;
  logic           malformed;
  logic           leader;

  assign start = (state == PROCESS_IDLE) && descriptor_valid && !release_hold;
  assign leader = (kind == DESC_LEADER);
  assign idle = (state == PROCESS_IDLE);

  // Descriptor fields kept after the arbiter moves on
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream <= '0;
      block <= 1'b0;
      kind <= DESC_LEADER;
      page_count <= '0;
      open_slot <= '0;
      job_pages <= '0;
      job_port <= '0;
      packet_id <= '0;
      job_payload_size <= '0;
      job_length <= '0;
    end else if (start) begin
      stream <= {descriptor_port, descriptor_words[0][26 +: STREAM_BITS - 2]};
      block <= descriptor_words[0][25];
      kind <= descriptor_words[0][31:30];
      page_count <= descriptor_words[0][24:23];
      open_slot <= descriptor_words[0][22:17];
      job_pages <= descriptor_words[0][14:0];
      job_port <= descriptor_port;
      packet_id <= descriptor_words[1];
      job_payload_size <= descriptor_words[2][31:18];
      job_length <= descriptor_words[2][10:0];
    end
  end

  // Packet ID checks: payload 1 to E, trailer E + 1
  assign id_low = (packet_id == 32'd0);
  assign id_high = (packet_id > {16'd0, entry_expected});
  assign malformed = (kind == DESC_TRAILER) ? (packet_id != {15'd0, {1'b0, entry_expected} + 17'd1})
                                            : (id_low || id_high);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= PROCESS_IDLE;
      mark_number <= '0;
      page_index <= '0;
    end else begin
      case (state)
        PROCESS_IDLE: begin
          if (start) begin
            state <= (descriptor_words[0][31:30] == DESC_LEADER) ? PROCESS_LEADER : PROCESS_CHECK;
          end
        end
        PROCESS_LEADER: begin
          state <= PROCESS_RECORD;
        end
        PROCESS_RECORD: begin
          if (job_accept) begin
            state <= PROCESS_IDLE;
          end
        end
        PROCESS_CHECK: begin
          page_index <= '0;
          mark_number <= entry_first + NUMBER_BITS'(packet_id[15:0]) - 1'b1;
          if (!entry_valid || malformed) begin
            state <= PROCESS_DROP;
          end else begin
            state <= PROCESS_MARK;
          end
        end
        PROCESS_MARK: begin
          if (mark_accept) begin
            state <= PROCESS_RESULT;
          end
        end
        PROCESS_RESULT: begin
          if (result_valid) begin
            if (result_kind != RESULT_NEW) begin
              state <= PROCESS_DROP;
            end else if (kind == DESC_TRAILER) begin
              state <= PROCESS_FINISH;
            end else begin
              state <= PROCESS_JOB;
            end
          end
        end
        PROCESS_JOB: begin
          if (job_accept) begin
            state <= PROCESS_FINISH;
          end
        end
        PROCESS_DROP: begin
          if (page_index == page_count) begin
            state <= PROCESS_FINISH;
          end else if (drop_free_accept) begin
            page_index <= page_index + 1'b1;
          end
        end
        default: begin
          if (!sweep_busy) begin
            state <= PROCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Payload and trailer descriptors leave the arbiter at once, a leader after its record is queued
  assign descriptor_done = (start && (descriptor_words[0][31:30] != DESC_LEADER))
                           || ((state == PROCESS_RECORD) && job_accept);

  // Block entry and numbers of a leader
  assign open_valid = (state == PROCESS_LEADER);
  assign open_expected = descriptor_words[3][15:0];
  assign open_block_id = {descriptor_words[1], descriptor_words[2]};
  assign assign_valid = open_valid;
  assign assign_count = descriptor_words[3][15:0] + 1'b1;

  // Bitmap
  assign mark_valid = (state == PROCESS_MARK);
  assign count_valid = (state == PROCESS_RESULT) && result_valid && (result_kind == RESULT_NEW);
  assign packet_seen = count_valid || open_valid;

  // Counters
  assign not_open_event = (state == PROCESS_CHECK) && !entry_valid;
  assign malformed_event = (state == PROCESS_CHECK) && entry_valid && malformed;
  assign duplicate_event = (state == PROCESS_RESULT) && result_valid && (result_kind != RESULT_NEW)
                           && (result_kind != RESULT_AHEAD);
  assign ahead_event = (state == PROCESS_RESULT) && result_valid && (result_kind == RESULT_AHEAD);

  // Jobs
  assign job_valid = (state == PROCESS_JOB) || (state == PROCESS_RECORD);
  assign job_kind = leader ? JOB_LEADER : JOB_PAYLOAD;
  assign job_slot = open_slot;
  assign job_packet_index = packet_id[15:0] - 1'b1;
  assign job_block_id = open_block_id;

  // Leader record bytes 16 to 55, little-endian
  assign job_record_body = {
    {32'd0, descriptor_words[3][15:0], descriptor_words[12][15:0]},
    {descriptor_words[11][15:0], descriptor_words[11][31:16], descriptor_words[10]},
    {descriptor_words[9], descriptor_words[8]},
    {descriptor_words[7], descriptor_words[6]},
    {descriptor_words[4], descriptor_words[5]}
  };

  // Assertions wait for the first reset
  // A start state of the core reset controller can hold this reset for two cycles before core_rst_n reaches it,
  // while the ports still run, so only a reset seen at three edges in a row counts. Assertions alone read this.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clock) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_n ? 2'd0 : reset_cycles + 2'd1;
    end
  end

  // The partition drops empty payloads, and the scatter engine relies on at least one byte
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) job_valid && !leader |-> job_length != 11'd0)
    else $error("packet_processor: payload of length 0");

  // The partition opens a block only with its previous entry free, and both sides free entries in one order
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) open_valid |-> previous_free)
    else $error("packet_processor: leader with both block entries open");

  // Dropped pages, one per cycle
  assign drop_free_valid = (state == PROCESS_DROP) && (page_index != page_count);
  assign drop_free_port = job_port;

  always_comb begin
    case (page_index)
      2'd0: drop_free_page = job_pages[4:0];
      2'd1: drop_free_page = job_pages[9:5];
      default: drop_free_page = job_pages[14:10];
    endcase
  end

endmodule
