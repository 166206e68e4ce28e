// Flip-flop FIFO with a clock gate on each entry
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        storage [DEPTH];

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clock      (clock),
      .enable   (push && (write_pointer == POINTER_BITS'(entry))),
      .scan_en  (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign storage[entry] = value;
  end

  assign head_data = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));

  // Pointers and count
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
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

  // Misuse
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) !(push && full && !pop))
    else $error("sync_fifo: push into a full FIFO");
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1 || reset_cycles !== 2'd3) !(pop && empty))
    else $error("sync_fifo: pop from an empty FIFO");

endmodule
