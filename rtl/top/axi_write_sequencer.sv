// AXI4 write channels of the scatter engine.
// Bursts come in as an address and a length, their beats from the write FIFO. A burst's W beats start only
// after its AW handshake, so AW is never late. When the core reset stops the sequencer, it keeps an offered AW
// until accepted, sends every accepted burst's remaining beats with strobes at 0 and accepts every outstanding
// B response. It is idle once nothing is left, and the reset controller then resets it.
module axi_write_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        stop,

  // bursts from the datapath
  input  logic        burst_push,
  input  logic [43:0] burst_address,
  input  logic [7:0]  burst_length,
  output logic        burst_room,

  // write FIFO head
  input  logic        beat_available,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_strobe,
  output logic        beat_pop,

  output logic        writes_complete,
  output logic        response_error,

  output logic [43:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready
);

  logic       address_accepted;
  logic       response_accepted;
  logic [7:0] length_queue [2];
  logic [1:0] queue_count;
  logic       burst_open;
  logic [7:0] beats_left;      // beats after the one in the W register
  logic [8:0] responses_outstanding;
  logic       beat_slot_free;
  logic       beat_next;
  logic       burst_start;
  logic [7:0] start_length;

  assign address_accepted = axi_awvalid && axi_awready;
  assign response_accepted = axi_bvalid && axi_bready;

  // Room for one more burst
  assign burst_room = !stop && !axi_awvalid && (queue_count < 2'd2) && !responses_outstanding[8];

  // Address channel
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else if (burst_push && burst_room) begin
      axi_awvalid <= 1'b1;
      axi_awaddr <= burst_address;
      axi_awlen <= burst_length;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // Lengths of accepted bursts whose beats have not started
  assign beat_slot_free = !axi_wvalid || axi_wready;
  assign burst_start = beat_slot_free && !burst_open && (queue_count != 2'd0) && (stop || beat_available);
  assign beat_next = beat_slot_free && burst_open && (stop || beat_available);
  assign start_length = length_queue[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      length_queue[0] <= '0;
      length_queue[1] <= '0;
    end else begin
      case ({address_accepted, burst_start})
        2'b10: begin
          length_queue[queue_count[0]] <= axi_awlen;
          queue_count <= queue_count + 1'b1;
        end
        2'b01: begin
          length_queue[0] <= length_queue[1];
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          length_queue[0] <= (queue_count == 2'd1) ? axi_awlen : length_queue[1];
          length_queue[1] <= axi_awlen;
        end
        default: begin
        end
      endcase
    end
  end

  // Data channel
  assign beat_pop = !stop && (burst_start || beat_next);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
      burst_open <= 1'b0;
      beats_left <= '0;
    end else if (burst_start || beat_next) begin
      axi_wvalid <= 1'b1;
      axi_wdata <= stop ? 64'd0 : beat_data;
      axi_wstrb <= stop ? 8'd0 : beat_strobe;
      if (burst_start) begin
        axi_wlast <= (start_length == 8'd0);
        burst_open <= (start_length != 8'd0);
        beats_left <= start_length;
      end else begin
        axi_wlast <= (beats_left == 8'd1);
        burst_open <= (beats_left != 8'd1);
        beats_left <= beats_left - 1'b1;
      end
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  // Response channel
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
      responses_outstanding <= '0;
      response_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_error <= response_accepted && (axi_bresp != 2'b00);
      responses_outstanding <= responses_outstanding + 9'(address_accepted) - 9'(response_accepted);
    end
  end


  assign writes_complete = !axi_awvalid && (queue_count == 2'd0) && !burst_open && !axi_wvalid
                           && (responses_outstanding == '0);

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
                   !(response_accepted && (responses_outstanding == '0) && !address_accepted))
    else $error("axi_write_sequencer: B response with no burst outstanding");

endmodule
