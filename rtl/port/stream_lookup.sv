// Stream contexts of the port and the decision on each parsed frame.
// Records from the parser wait in a four-entry queue and are decided in
// order: a leader first waits for its expected count from the leader queue,
// then every record compares its block ID with its context's current and
// previous block, is judged in the next cycle, and is dropped or passed to the
// descriptor builder in the one after. A leader opens a block on the next host
// buffer slot only when its block ID is above the newest one the context has
// opened, and a release from the top frees the context's oldest open block.
module stream_lookup
  import sre_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  record_valid,
  input  logic                                  record_clear,
  input  logic [1:0]                            record_type,
  input  logic [CONTEXT_BITS-1:0]               record_context,
  input  logic                                  record_miss,
  input  logic                                  record_no_page,
  input  logic [63:0]                           record_block_id,
  input  logic [31:0]                           record_packet_id,
  input  logic [10:0]                           record_length,
  input  logic [1:0]                            record_page_count,
  input  logic [14:0]                           record_pages,
  input  logic [15:2]                           record_payload_size,
  output logic                                  record_ready,

  input  logic                                  expected_ready,
  input  logic [15:0]                           expected_value,
  input  logic                                  expected_value_ok,
  output logic                                  expected_taken,
  output logic                                  leader_drop,

  input  logic                                  release_valid,
  input  logic [3:0]                            release_context,

  input  logic                                  credit_add_valid,
  input  logic [CONTEXT_BITS-1:0]               credit_add_context,
  input  logic [6:0]                            credit_add_value,
  output logic [STREAMS_PER_PORT-1:0][6:0]      credit,

  output logic                                  event_valid,
  output logic [3:0]                            event_cause,
  output logic [CONTEXT_BITS-1:0]               event_context,
  output logic [31:0]                           free_mask,

  input  logic                                  descriptor_ready,
  output logic                                  descriptor_valid,
  output logic [1:0]                            descriptor_type,
  output logic [CONTEXT_BITS-1:0]               descriptor_context,
  output logic                                  descriptor_previous,
  output logic [1:0]                            descriptor_page_count,
  output logic [14:0]                           descriptor_pages,
  output logic [HOST_SLOT_BITS-1:0]             descriptor_slot,
  output logic [31:0]                           descriptor_packet_id,
  output logic [15:2]                           descriptor_payload_size,
  output logic [10:0]                           descriptor_length,
  output logic [63:0]                           descriptor_block_id,
  output logic [15:0]                           descriptor_expected
);

  localparam int RECORD_BITS = 1 + 2 + CONTEXT_BITS + 1 + 1 + 64 + 32 + 11 + 2 + 15 + 14;
  localparam int ENTRIES = 4;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  localparam logic [3:0] CAUSE_GOOD = 4'd0;
  localparam logic [3:0] CAUSE_GVSP = 4'd6;
  localparam logic [3:0] CAUSE_MISS = 4'd7;
  localparam logic [3:0] CAUSE_REFUSED = 4'd8;
  localparam logic [3:0] CAUSE_NOT_OPEN = 4'd9;
  localparam logic [3:0] CAUSE_NO_PAGE = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    DECIDE,
    COMMIT
  } state_t;

  // Record queue: entry 0 is the head, and the entries behind it move up
  // when it leaves, so that the head comes straight from a register.
  logic [RECORD_BITS-1:0]              record;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] queue;
  logic [COUNT_BITS-1:0]               queue_count;
  logic                                queue_pop;
  logic                                queue_empty;
  logic [RECORD_BITS-1:0]              head;

  assign record = {record_clear, record_type, record_context, record_miss, record_no_page,
                   record_block_id, record_packet_id, record_length, record_page_count,
                   record_pages, record_payload_size};
  assign record_ready = queue_count != COUNT_BITS'(ENTRIES);
  assign queue_empty = queue_count == '0;

  // An entry with a record behind it can only take that one, so the choice
  // between moving up and filling depends on the count alone.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queue
    logic                   behind;
    logic                   move;
    logic                   fill;
    logic                   entry_clock;
    logic [RECORD_BITS-1:0] entry_register;

    assign behind = COUNT_BITS'(entry + 1) < queue_count;
    assign move = queue_pop && behind;
    assign fill = record_valid && (COUNT_BITS'(entry) == (queue_count - COUNT_BITS'(queue_pop)));

    clock_gate u_gate (
      .clock       (clock),
      .enable      (move || fill),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    if (entry + 1 < ENTRIES) begin : g_move
      always_ff @(posedge entry_clock) begin
        entry_register <= behind ? queue[entry + 1] : record;
      end
    end else begin : g_last
      always_ff @(posedge entry_clock) begin
        entry_register <= record;
      end
    end

    assign queue[entry] = entry_register;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(record_valid) - COUNT_BITS'(queue_pop);
    end
  end

  // Head record
  logic                    head_clear;
  logic [1:0]              head_type;
  logic [CONTEXT_BITS-1:0] head_context;
  logic                    head_miss;
  logic                    head_no_page;
  logic [63:0]             head_block_id;
  logic [31:0]             head_packet_id;
  logic [10:0]             head_length;
  logic [1:0]              head_page_count;
  logic [14:0]             head_pages;
  logic [15:2]             head_payload_size;

  assign head = queue[0];
  assign {head_clear, head_type, head_context, head_miss, head_no_page, head_block_id, head_packet_id,
          head_length, head_page_count, head_pages, head_payload_size} = head;

  // Release pin registers
  logic                    release_pending;
  logic [3:0]              release_index;
  logic                    release_here;
  logic [STREAMS_PER_PORT-1:0] release_hit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
      release_index <= '0;
    end else begin
      release_pending <= release_valid;
      release_index <= release_context;
    end
  end

  always_comb begin
    for (int context_number = 0; context_number < STREAMS_PER_PORT; context_number++) begin
      release_hit[context_number] = release_pending && (release_index == 4'(context_number));
    end
  end

  assign release_here = release_pending && (release_index == 4'(head_context));

  // Context state
  logic [STREAMS_PER_PORT-1:0]                      current_valid;
  logic [STREAMS_PER_PORT-1:0]                      previous_valid;
  logic [STREAMS_PER_PORT-1:0][63:0]                current_id;
  logic [STREAMS_PER_PORT-1:0][63:0]                previous_id;
  logic [STREAMS_PER_PORT-1:0][HOST_SLOT_BITS-1:0]  current_slot;
  logic [STREAMS_PER_PORT-1:0][HOST_SLOT_BITS-1:0]  previous_slot;
  logic [STREAMS_PER_PORT-1:0][HOST_SLOT_BITS-1:0]  next_slot;
  logic [STREAMS_PER_PORT-1:0]                      open_block;
  logic [STREAMS_PER_PORT-1:0]                      newest_valid;
  logic [STREAMS_PER_PORT-1:0]                      clear_newest;

  // Head against the newest block ID opened
  // The current ID register still holds the newest block ID after its block
  // is released, so a flag per context tells whether it counts. The compare
  // runs every cycle in two registered steps, 16-bit parts first, and is used
  // only in DECIDE, two cycles or more after the head and the context last
  // changed.
  logic [63:0] newest_id;
  logic [3:0]  part_greater;
  logic [3:1]  part_equal;
  logic        head_newer;

  assign newest_id = (newest_valid[head_context] && !head_clear) ? current_id[head_context] : 64'd0;

  always_ff @(posedge clock) begin
    for (int part = 0; part < 4; part++) begin
      part_greater[part] <= head_block_id[16 * part +: 16] > newest_id[16 * part +: 16];
    end

    for (int part = 1; part < 4; part++) begin
      part_equal[part] <= head_block_id[16 * part +: 16] == newest_id[16 * part +: 16];
    end

    head_newer <= part_greater[3]
                  || (part_equal[3] && part_greater[2])
                  || (part_equal[3] && part_equal[2] && part_greater[1])
                  || (part_equal[3] && part_equal[2] && part_equal[1] && part_greater[0]);
  end

  // Sequencer
  state_t                  state;
  logic                    stale;
  logic [15:0]             expected;
  logic                    expected_ok;
  logic                    selected_previous_valid;
  logic [HOST_SLOT_BITS-1:0] selected_current_slot;
  logic [HOST_SLOT_BITS-1:0] selected_previous_slot;
  logic                    current_match;
  logic                    previous_match;
  logic [3:0]              outcome;
  logic [3:0]              verdict;
  logic                    decide;
  logic                    good;
  logic                    head_leader;
  logic                    head_payload;

  assign head_leader = head_type == DESC_LEADER;
  assign head_payload = head_type == DESC_PAYLOAD;
  assign expected_taken = (state == IDLE) && !queue_empty && head_leader && expected_ready;

  // Decision in the rule order of the frame checks
  always_comb begin
    if (head_leader) begin
      if (!expected_ok) begin
        outcome = CAUSE_GVSP;
      end else if (head_miss) begin
        outcome = CAUSE_MISS;
      end else if (!head_newer) begin
        outcome = CAUSE_NOT_OPEN;
      end else if ((credit[head_context] == 7'd0) || selected_previous_valid) begin
        outcome = CAUSE_REFUSED;
      end else begin
        outcome = CAUSE_GOOD;
      end
    end else begin
      if (head_miss) begin
        outcome = CAUSE_MISS;
      end else if (!current_match && !previous_match) begin
        outcome = CAUSE_NOT_OPEN;
      end else if (head_payload && head_no_page) begin
        outcome = CAUSE_NO_PAGE;
      end else begin
        outcome = CAUSE_GOOD;
      end
    end

  end

  // A release of the record's context before the commit makes it read the
  // context again. A leader waits for the builder even when it is dropped,
  // so that leader queue entries are freed in order.
  assign good = verdict == CAUSE_GOOD;
  assign decide = (state == COMMIT) && !release_here
                  && (descriptor_ready || (!good && !head_leader));

  assign queue_pop = decide;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      stale <= 1'b0;
      expected <= '0;
      expected_ok <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (expected_taken) begin
            state <= SELECT;
            expected <= expected_value;
            expected_ok <= expected_value_ok;
          end else if (!queue_empty && !head_leader) begin
            state <= SELECT;
            expected <= '0;
            expected_ok <= 1'b1;
          end
        end

        SELECT: begin
          state <= DECIDE;
          stale <= release_here;
        end

        DECIDE: begin
          stale <= 1'b0;
          if (stale || release_here) begin
            state <= SELECT;
          end else begin
            state <= COMMIT;
          end
        end

        COMMIT: begin
          if (release_here) begin
            state <= SELECT;
          end else if (decide) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Context read and block ID compare, then the verdict
  always_ff @(posedge clock) begin
    if (state == DECIDE) begin
      verdict <= outcome;
    end

    if (state == SELECT) begin
      current_match <= current_valid[head_context] && (current_id[head_context] == head_block_id);
      previous_match <= previous_valid[head_context]
                        && (previous_id[head_context] == head_block_id);
      selected_previous_valid <= previous_valid[head_context];
      selected_current_slot <= current_slot[head_context];
      selected_previous_slot <= previous_slot[head_context];
    end
  end

  // Context updates
  always_comb begin
    for (int context_number = 0; context_number < STREAMS_PER_PORT; context_number++) begin
      open_block[context_number] = decide && good && head_leader
                                   && (head_context == CONTEXT_BITS'(context_number));
      clear_newest[context_number] = decide && head_clear
                                     && (head_context == CONTEXT_BITS'(context_number));
    end
  end

  for (genvar context_number = 0; context_number < STREAMS_PER_PORT; context_number++) begin : g_context
    logic                      block_clock;
    logic [63:0]               current_id_register;
    logic [63:0]               previous_id_register;
    logic [HOST_SLOT_BITS-1:0] current_slot_register;
    logic [HOST_SLOT_BITS-1:0] previous_slot_register;
    logic [7:0]                credit_sum;
    logic                      credit_added;
    logic                      credit_taken;

    clock_gate u_block_gate (
      .clock       (clock),
      .enable      (open_block[context_number]),
      .scan_en     (scan_en),
      .gated_clock (block_clock)
    );

    always_ff @(posedge block_clock) begin
      previous_id_register <= current_id_register;
      previous_slot_register <= current_slot_register;
      current_id_register <= head_block_id;
      current_slot_register <= next_slot[context_number];
    end

    assign current_id[context_number] = current_id_register;
    assign previous_id[context_number] = previous_id_register;
    assign current_slot[context_number] = current_slot_register;
    assign previous_slot[context_number] = previous_slot_register;

    // Credit stops at the number of host buffer slots
    assign credit_added = credit_add_valid && (credit_add_context == CONTEXT_BITS'(context_number));
    assign credit_taken = open_block[context_number];
    assign credit_sum = {1'b0, credit[context_number]}
                        + (credit_added ? {1'b0, credit_add_value} : 8'd0)
                        - {7'd0, credit_taken};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        current_valid[context_number] <= 1'b0;
        previous_valid[context_number] <= 1'b0;
        newest_valid[context_number] <= 1'b0;
        next_slot[context_number] <= '0;
        credit[context_number] <= '0;
      end else begin
        if (open_block[context_number]) begin
          current_valid[context_number] <= 1'b1;
          previous_valid[context_number] <= current_valid[context_number];
          next_slot[context_number] <= next_slot[context_number] + 1'b1;
        end else if (release_hit[context_number]) begin
          if (previous_valid[context_number]) begin
            previous_valid[context_number] <= 1'b0;
          end else begin
            current_valid[context_number] <= 1'b0;
          end
        end

        // A clear that comes with a leader goes before the block it opens
        if (open_block[context_number]) begin
          newest_valid[context_number] <= 1'b1;
        end else if (clear_newest[context_number]) begin
          newest_valid[context_number] <= 1'b0;
        end

        if (credit_added || credit_taken) begin
          if (credit_sum > 8'(HOST_SLOTS)) begin
            credit[context_number] <= 7'(HOST_SLOTS);
          end else begin
            credit[context_number] <= credit_sum[6:0];
          end
        end
      end
    end
  end

  // Counter events and returned pages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_cause <= '0;
      event_context <= '0;
      free_mask <= '0;
      leader_drop <= 1'b0;
    end else begin
      event_valid <= decide;
      event_cause <= verdict;
      event_context <= head_context;
      leader_drop <= decide && !good && head_leader;
      free_mask <= '0;
      if (decide && !good && head_payload) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (2'(slot) < head_page_count) begin
            free_mask[head_pages[5 * slot +: 5]] <= 1'b1;
          end
        end
      end
    end
  end

  // Descriptor hand-off
  assign descriptor_valid = decide && good;
  assign descriptor_type = head_type;
  assign descriptor_context = head_context;
  assign descriptor_previous = !head_leader && !current_match;
  assign descriptor_page_count = head_payload ? head_page_count : 2'd0;
  // Page fields beyond the packet's page count read 0
  always_comb begin
    descriptor_pages = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (head_payload && (2'(slot) < head_page_count)) begin
        descriptor_pages[5 * slot +: 5] = head_pages[5 * slot +: 5];
      end
    end
  end
  assign descriptor_slot = head_leader ? next_slot[head_context]
                           : current_match ? selected_current_slot : selected_previous_slot;
  assign descriptor_packet_id = head_packet_id;
  assign descriptor_payload_size = head_payload_size;
  assign descriptor_length = head_length;
  assign descriptor_block_id = head_block_id;
  assign descriptor_expected = expected;

endmodule
