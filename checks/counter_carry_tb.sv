// Carry of the top ring node's 32-bit event counters past bit 23.
// The sign-off benches stay far below 2^24 events, so this bench counts every event input for
// 2^24 + 37 core cycles and then requires each counter to hold exactly that number; a carry lost at
// any bit up to 24 fails it. The counters are read by hierarchical reference, after the last event.
module counter_carry_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNTERS = 9;
  localparam int unsigned EVENTS = (1 << 24) + 37;

  logic       core_clock = 1'b0;
  logic       core_reset_n = 1'b0;
  logic [8:0] count_event = '0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  always #1 core_clock = !core_clock;

  top_ring_node dut (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .ring_clock        (1'b0),
    .ring_rst_n        (1'b0),
    .test_mode         (1'b0),
    .ring_in_data      (8'd0),
    .ring_in_valid     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .resend_enable     (),
    .record_base       (),
    .tick_cycles       (),
    .resend_timeout    (),
    .block_timeout     (),
    .record_count      (32'd0),
    .read_latency      (4'd0),
    .count_event       (count_event),
    .table_request     (),
    .table_write       (),
    .table_index       (),
    .table_write_data  (),
    .table_done        (1'b0),
    .table_read_data   (32'd0),
    .config_request    (),
    .config_write      (),
    .config_address    (),
    .config_write_data (),
    .config_done       (1'b0),
    .config_error      (1'b0),
    .config_read_data  (32'd0)
  );

  initial begin
    int errors;
    errors = 0;
    repeat (4) @(negedge core_clock);
    core_reset_n = 1'b1;
    @(negedge core_clock);
    for (int index = 0; index < COUNTERS; index++) begin
      if (dut.counter[index] != 32'd0) begin
        $display("ERROR: counter %0d reads %h after reset", index, dut.counter[index]);
        errors++;
      end
    end
    count_event = '1;
    repeat (EVENTS) @(negedge core_clock);
    count_event = '0;
    repeat (4) @(negedge core_clock);
    for (int index = 0; index < COUNTERS; index++) begin
      if (dut.counter[index] != 32'(EVENTS)) begin
        $display("ERROR: counter %0d reads %h after %0d events, expected %h", index, dut.counter[index],
                 EVENTS, 32'(EVENTS));
        errors++;
      end
    end
    if (errors == 0) begin
      $display("COUNTER PASS: %0d counters hold %h after %0d events", COUNTERS, 32'(EVENTS), EVENTS);
    end else begin
      $display("COUNTER FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule
