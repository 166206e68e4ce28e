// Writes payload and records to host memory over the AXI4 master.
// A payload job looks up its host buffer page in the page table and computes the host address through a
// pipelined multiplier, then splits the packet into bursts at 4 KB boundaries and reads the partition's words in
// order, one per cycle while the write FIFO has room. Responses are realigned by four bytes when the address has
// bit 2 set. Record jobs wait until every earlier beat is in the FIFO, and a completion record also waits for the
// B responses of every earlier burst, before their eight beats go in.
module scatter_engine
  import sre_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   sequencer_reset_n,
  input  logic                   stop,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // jobs
  input  logic                   job_valid,
  input  logic [1:0]             job_kind,
  input  logic [1:0]             job_port,
  input  logic [STREAM_BITS-1:0] job_stream,
  input  logic [5:0]             job_slot,
  input  logic [15:0]            job_packet_index,
  input  logic [15:2]            job_payload_size,
  input  logic [10:0]            job_length,
  input  logic [14:0]            job_pages,
  input  logic [7:0]             job_record_status,
  input  logic [63:0]            job_block_id,
  input  logic [319:0]           job_record_body,
  output logic                   job_accept,

  // configuration and status
  input  logic [31:0]            record_base,
  output logic [31:0]            record_count,
  output logic [3:0]             read_latency,
  output logic                   packet_written,
  output logic                   response_error,
  output logic                   writes_complete,

  // page table access from the register ring
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [9:0]             table_index,
  input  logic [31:0]            table_write_data,
  output logic                   table_done,
  output logic [31:0]            table_read_data,

  // partition buffer reads
  output logic [3:0]             rd_req_valid,
  output logic [3:0][10:0]       rd_req_addr,
  input  logic [3:0]             rd_rsp_valid,
  input  logic [3:0][63:0]       rd_rsp_data,
  output logic                   page_free_valid,
  output logic [1:0]             page_free_port,
  output logic [4:0]             page_free_page,

  // AXI4 write channels
  output logic [43:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [63:0]            axi_wdata,
  output logic [7:0]             axi_wstrb,
  output logic                   axi_wlast,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_bvalid,
  output logic                   axi_bready
);

  localparam logic [1:0] JOB_PAYLOAD = 2'd0;
  localparam logic [1:0] JOB_COMPLETION = 2'd2;
  localparam int FIFO_DEPTH = 8;
  localparam int TOKEN_BITS = 19;

  typedef enum logic [1:0] {
    BURST_IDLE,
    BURST_ADDRESS,
    BURST_BEATS
  } burst_state_t;

  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_ADDRESS,
    RECORD_BEATS
  } record_state_t;

  // Job registers
  logic                   address_busy;
  logic                   payload_accept;
  logic [1:0]             job_port_q;
  logic [STREAM_BITS-1:0] job_stream_q;
  logic [HOST_SLOT_BITS-1:0] job_slot_q;
  logic [15:0]            job_index_q;
  logic [15:2]            job_size_q;
  logic [10:0]            job_length_q;
  logic [14:0]            job_pages_q;
  logic                   job_clock;

  // Address pipeline
  logic                   stage0_valid;
  logic                   stage1_valid;
  logic                   stage2_valid;
  logic                   stage3_valid;
  logic [21:0]            product_low;
  logic [23:0]            product_high;
  logic [31:0]            page_base;
  logic [29:0]            product;
  logic [43:2]            host_address;
  logic [7:0]             total_beats;
  logic [7:0]             total_words;
  logic [7:0]             last_strobe;
  logic [7:0]             stage_last_strobe;
  logic [11:0]            spanned_bytes;
  logic [2:0]             last_lanes;

  // Page table
  logic                   table_enable;
  logic                   table_go;
  logic                   table_pending;
  logic [9:0]             table_address;
  logic [31:0]            table_data_out;

  // Burst engine
  burst_state_t           burst_state;
  logic                   burst_load;
  logic [40:0]            beat_address;
  logic [7:0]             beats_left;
  logic [7:0]             words_left;
  logic [7:0]             burst_left;
  logic [7:0]             beat_index;
  logic                   shift;
  logic [7:0]             packet_last_strobe;
  logic [14:0]            pages;
  logic [1:0]             port;
  logic [9:0]             boundary_beats;
  logic [7:0]             burst_beats;
  logic                   token_issue;
  logic                   token_read;
  logic [4:0]             token_page;
  logic                   token_free;
  logic [7:0]             token_strobe;
  logic                   token_tag;

  // Sequencer interface
  logic                   burst_push;
  logic [43:0]            burst_address;
  logic [7:0]             burst_length;
  logic                   burst_room;
  logic                   beat_pop;

  // Tokens and responses
  logic [TOKEN_BITS-1:0]  token_in;
  logic [TOKEN_BITS-1:0]  token_head;
  logic                   token_empty;
  logic                   token_pop;
  logic                   head_read;
  logic [1:0]             head_port;
  logic                   head_free;
  logic [4:0]             head_page;
  logic [7:0]             head_strobe;
  logic                   head_shift;
  logic                   head_tag;
  logic                   response_valid;
  logic [63:0]            response_data;
  logic [31:0]            held_upper;
  logic [63:0]            realigned;

  // Write FIFO and credit
  logic                   fifo_push;
  logic [71:0]            fifo_push_data;
  logic [71:0]            fifo_head;
  logic                   fifo_empty;
  logic [3:0]             reserved;
  logic                   credit;

  // Records
  record_state_t          record_state;
  logic                   record_start;
  logic                   record_beat_push;
  logic [2:0]             record_beat;
  logic [63:0]            record_data;

  // Read latency
  logic                   measure_busy;
  logic [3:0]             measure_count;
  logic [6:0]             issue_age;
  logic [3:0]             reads_ahead;

  // Job acceptance
  assign address_busy = stage0_valid || stage1_valid || stage2_valid || stage3_valid;
  assign payload_accept = job_valid && (job_kind == JOB_PAYLOAD) && !address_busy && (record_state == RECORD_IDLE);

  clock_gate u_job_gate (
    .clock      (clock),
    .enable   (payload_accept),
    .scan_en  (scan_en),
    .gated_clock(job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_port_q <= job_port;
    job_stream_q <= job_stream;
    job_slot_q <= job_slot[HOST_SLOT_BITS-1:0];
    job_index_q <= job_packet_index;
    job_size_q <= job_payload_size;
    job_length_q <= job_length;
    job_pages_q <= job_pages;
  end

  // Address pipeline valid bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= payload_accept;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      if (stage2_valid) begin
        stage3_valid <= 1'b1;
      end else if (burst_load) begin
        stage3_valid <= 1'b0;
      end
    end
  end

  // Multiplier in units of four bytes, two halves then their sum
  always_ff @(posedge clock) begin
    if (stage0_valid) begin
      product_low <= job_index_q * job_size_q[7:2];
      product_high <= job_index_q * job_size_q[15:8];
    end
    if (stage1_valid) begin
      product <= 30'(product_low) + {product_high, 6'd0};
    end
  end

  // The page table's read data is taken every cycle, so that no enable mux sits behind the macro's late output.
  // Stage 2 always follows stage 1 and reads the entry from here in the next cycle.
  always_ff @(posedge clock) begin
    page_base <= table_data_out;
  end

  // Host address and beat counts
  assign spanned_bytes = {1'b0, job_length_q} + {9'd0, product[0], 2'd0};
  assign last_lanes = 3'(spanned_bytes - 1'b1);

  always_comb begin
    last_strobe = '0;
    for (int lane = 0; lane < 8; lane++) begin
      last_strobe[lane] = (3'(lane) <= last_lanes);
    end
  end

  always_ff @(posedge clock) begin
    if (stage2_valid) begin
      host_address <= {page_base + 32'(product[29:10]), product[9:0]};
      total_beats <= 8'((spanned_bytes + 12'd7) >> 3);
      total_words <= 8'(({1'b0, job_length_q} + 12'd7) >> 3);
      stage_last_strobe <= last_strobe;
    end
  end

  // Page table: lookups first, ring accesses in free cycles
  assign table_go = table_request && !stage0_valid && !table_pending && !table_done;
  assign table_enable = stage0_valid || table_go;
  assign table_address = stage0_valid ? {job_stream_q, job_slot_q} : table_index;

  sram_1024x32 u_page_table (
    .clock     (clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (table_enable),
    .write     (table_go && table_write),
    .address   (table_address),
    .write_data(table_write_data),
    .read_data (table_data_out)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_pending <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_pending <= table_go;
      table_done <= table_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (table_pending) begin
      table_read_data <= table_data_out;
    end
  end

  // Burst engine
  assign burst_load = (burst_state == BURST_IDLE) && stage3_valid;
  assign boundary_beats = 10'd512 - {1'b0, beat_address[8:0]};
  assign burst_beats = ({2'd0, beats_left} < boundary_beats) ? beats_left : boundary_beats[7:0];
  assign credit = (reserved < 4'(FIFO_DEPTH));
  assign token_issue = (burst_state == BURST_BEATS) && credit;
  assign token_read = (words_left != 8'd0);
  always_comb begin
    case (beat_index[7:6])
      2'd0: token_page = pages[4:0];
      2'd1: token_page = pages[9:5];
      default: token_page = pages[14:10];
    endcase
  end
  assign token_free = token_read && ((beat_index[5:0] == 6'h3f) || (words_left == 8'd1));
  assign token_strobe = ((beat_index == 8'd0) && shift ? 8'hf0 : 8'hff)
                        & ((beats_left == 8'd1) ? packet_last_strobe : 8'hff);
  assign token_tag = token_read && !measure_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      burst_state <= BURST_IDLE;
      beat_address <= '0;
      beats_left <= '0;
      words_left <= '0;
      burst_left <= '0;
      beat_index <= '0;
      shift <= 1'b0;
      packet_last_strobe <= '0;
      pages <= '0;
      port <= '0;
    end else begin
      case (burst_state)
        BURST_IDLE: begin
          if (burst_load) begin
            burst_state <= BURST_ADDRESS;
            beat_address <= host_address[43:3];
            beats_left <= total_beats;
            words_left <= total_words;
            beat_index <= '0;
            shift <= host_address[2];
            packet_last_strobe <= stage_last_strobe;
            pages <= job_pages_q;
            port <= job_port_q;
          end
        end
        BURST_ADDRESS: begin
          if (burst_room) begin
            burst_state <= BURST_BEATS;
            burst_left <= burst_beats;
            beat_address <= beat_address + 41'(burst_beats);
          end
        end
        default: begin
          if (token_issue) begin
            beat_index <= beat_index + 1'b1;
            beats_left <= beats_left - 1'b1;
            burst_left <= burst_left - 1'b1;
            if (token_read) begin
              words_left <= words_left - 1'b1;
            end
            if (burst_left == 8'd1) begin
              burst_state <= (beats_left == 8'd1) ? BURST_IDLE : BURST_ADDRESS;
            end
          end
        end
      endcase
    end
  end

  // Read requests, one register for each port
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_req_valid <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        rd_req_valid[index] <= token_issue && token_read && (port == 2'(index));
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_request
    logic request_clock;

    clock_gate u_gate (
      .clock      (clock),
      .enable   (token_issue && token_read && (port == 2'(index))),
      .scan_en  (scan_en),
      .gated_clock(request_clock)
    );

    logic [10:0] address;

    always_ff @(posedge request_clock) begin
      address <= {token_page, beat_index[5:0]};
    end

    assign rd_req_addr[index] = address;
  end

  // Tokens follow the reads in order
  assign token_in = {token_read, port, token_free, token_page, token_strobe, shift, token_tag};

  sync_fifo #(
    .WIDTH(TOKEN_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_tokens (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en  (scan_en),
    .push     (token_issue),
    .push_data(token_in),
    .pop      (token_pop),
    .head_data(token_head),
    .empty    (token_empty),
    .full     (),
    .count    ()
  );

  assign {head_read, head_port, head_free, head_page, head_strobe, head_shift, head_tag} = token_head;

  // Response register, from whichever port answers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= |rd_rsp_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (|rd_rsp_valid) begin
      response_data <= ({64{rd_rsp_valid[0]}} & rd_rsp_data[0])
                       | ({64{rd_rsp_valid[1]}} & rd_rsp_data[1])
                       | ({64{rd_rsp_valid[2]}} & rd_rsp_data[2])
                       | ({64{rd_rsp_valid[3]}} & rd_rsp_data[3]);
    end
  end

  // Realign into the write FIFO
  assign token_pop = !token_empty && (head_read ? response_valid : 1'b1);
  assign realigned = head_shift ? {response_data[31:0], held_upper} : response_data;

  always_ff @(posedge clock) begin
    if (token_pop && head_read) begin
      held_upper <= response_data[63:32];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      page_free_valid <= 1'b0;
      page_free_port <= '0;
      page_free_page <= '0;
    end else begin
      page_free_valid <= token_pop && head_free;
      if (token_pop && head_free) begin
        page_free_port <= head_port;
        page_free_page <= head_page;
      end
    end
  end

  assign fifo_push = token_pop || record_beat_push;
  assign fifo_push_data = record_beat_push ? {8'hff, record_data} : {head_strobe, realigned};

  sync_fifo #(
    .WIDTH(72),
    .DEPTH(FIFO_DEPTH)
  ) u_write_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .scan_en  (scan_en),
    .push     (fifo_push),
    .push_data(fifo_push_data),
    .pop      (beat_pop),
    .head_data(fifo_head),
    .empty    (fifo_empty),
    .full     (),
    .count    ()
  );

  // Credit counts every token and record beat until its FIFO entry is popped
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(token_issue) + 4'(record_beat_push) - 4'(beat_pop);
    end
  end

  // Records
  assign record_start = job_valid && (job_kind != JOB_PAYLOAD) && (record_state == RECORD_IDLE)
                        && !address_busy && (burst_state == BURST_IDLE) && token_empty
                        && ((job_kind != JOB_COMPLETION) || writes_complete);
  assign record_beat_push = (record_state == RECORD_BEATS) && credit;

  always_comb begin
    case (record_beat)
      3'd0: record_data = {record_count, job_record_status, 2'd0, job_slot, 8'(job_stream), 6'd0, job_kind};
      3'd1: record_data = job_block_id;
      3'd7: record_data = '0;
      3'd2: record_data = job_record_body[63:0];
      3'd3: record_data = job_record_body[127:64];
      3'd4: record_data = job_record_body[191:128];
      3'd5: record_data = job_record_body[255:192];
      default: record_data = job_record_body[319:256];
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_state <= RECORD_IDLE;
      record_beat <= '0;
      record_count <= '0;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (record_start) begin
            record_state <= RECORD_ADDRESS;
          end
        end
        RECORD_ADDRESS: begin
          if (burst_room) begin
            record_state <= RECORD_BEATS;
            record_beat <= '0;
          end
        end
        default: begin
          if (record_beat_push) begin
            record_beat <= record_beat + 1'b1;
            if (record_beat == 3'd7) begin
              record_state <= RECORD_IDLE;
              record_count <= record_count + 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign job_accept = payload_accept || (record_beat_push && (record_beat == 3'd7));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_written <= 1'b0;
    end else begin
      packet_written <= payload_accept;
    end
  end

  // Bursts to the sequencer
  assign burst_push = ((burst_state == BURST_ADDRESS) || (record_state == RECORD_ADDRESS)) && burst_room;
  assign burst_address = (record_state == RECORD_ADDRESS) ? {record_base, record_count[5:0], 6'd0}
                                                          : {beat_address, 3'd0};
  assign burst_length = (record_state == RECORD_ADDRESS) ? 8'd7 : burst_beats - 1'b1;

  axi_write_sequencer u_sequencer (
    .clock            (clock),
    .reset_n          (sequencer_reset_n),
    .stop           (stop),
    .burst_push     (burst_push),
    .burst_address  (burst_address),
    .burst_length   (burst_length),
    .burst_room     (burst_room),
    .beat_available (!fifo_empty),
    .beat_data      (fifo_head[63:0]),
    .beat_strobe    (fifo_head[71:64]),
    .beat_pop       (beat_pop),
    .writes_complete(writes_complete),
    .response_error (response_error),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready)
  );

  // Read latency of one tagged read at a time, from its request register to its FIFO write
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measure_busy <= 1'b0;
      measure_count <= '0;
      read_latency <= '0;
    end else begin
      if (token_issue && token_tag) begin
        measure_busy <= 1'b1;
        measure_count <= 4'd1;
      end else if (token_pop && head_tag) begin
        measure_busy <= 1'b0;
        if (measure_count > read_latency) begin
          read_latency <= measure_count;
        end
      end else if (measure_busy && (measure_count != 4'hf)) begin
        measure_count <= measure_count + 1'b1;
      end
    end
  end

  // Every read reaches the FIFO within seven cycles. A read falls due in the seventh cycle after its request
  // register is loaded, and by the end of that cycle the reads written must cover the reads due.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_age <= '0;
      reads_ahead <= '0;
    end else begin
      issue_age <= {issue_age[5:0], token_issue && token_read};
      reads_ahead <= reads_ahead + 4'(token_pop && head_read) - 4'(issue_age[6]);
    end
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

  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3)
                   !(issue_age[6] && (reads_ahead == '0) && !(token_pop && head_read)))
    else $error("scatter_engine: a payload read took more than seven cycles");

  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) !(response_valid && !(token_pop && head_read)))
    else $error("scatter_engine: read response with no read waiting for it");

  // The partition relies on two cycles without a read between packets, which the idle and address states give
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3)
                   (token_issue && token_read && (beat_index == 8'd0)) |-> !($past(|rd_req_valid) || |rd_req_valid))
    else $error("scatter_engine: no read gap before a packet");

  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) $onehot0(rd_rsp_valid))
    else $error("scatter_engine: two ports answered in one cycle");

endmodule
