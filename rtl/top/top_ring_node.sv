// Ring stop of the top (hop count 2) and the top's own registers.
// Page table entries go through the scatter engine's table port, and the per-port source and per-stream
// destination registers through the resend generator, which keeps them still while it builds a frame. Every other
// access is answered one cycle after it arrives.
module top_ring_node (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // configuration
  output logic        resend_enable,
  output logic [31:0] record_base,
  output logic [7:0]  tick_cycles,
  output logic [15:0] resend_timeout,
  output logic [15:0] block_timeout,

  // status
  input  logic [31:0] record_count,
  input  logic [3:0]  read_latency,
  input  logic [8:0]  count_event,

  // page table
  output logic        table_request,
  output logic        table_write,
  output logic [9:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,

  // source and destination registers
  output logic        config_request,
  output logic        config_write,
  output logic [15:0] config_address,
  output logic [31:0] config_write_data,
  input  logic        config_done,
  input  logic        config_error,
  input  logic [31:0] config_read_data
);

  localparam int COUNTERS = 9;

  logic        ring_reset_n;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        local_access;
  logic        local_hit;
  logic [31:0] local_data;
  logic        table_access;
  logic        config_access;
  logic [31:0] counter [COUNTERS];

  reset_synchronizer u_ring_reset (
    .clock      (ring_clock),
    .test_mode  (test_mode),
    .reset_n_in (ring_rst_n),
    .reset_n_out(ring_reset_n)
  );

  ring_stop u_stop (
    .ring_clk      (ring_clock),
    .ring_reset_n  (ring_reset_n),
    .core_clk      (core_clock),
    .core_reset_n  (core_reset_n),
    .test_mode     (test_mode),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data (response_data)
  );

  // Address decode
  assign table_access = (access_address == 16'h0007);
  assign config_access = (access_address[15:4] == 12'h002) || (access_address[15:8] == 8'h01);
  assign local_access = !table_access && !config_access;

  always_comb begin
    local_hit = 1'b1;
    local_data = '0;
    case (access_address)
      16'h0000: local_data = {31'd0, resend_enable};
      16'h0001: local_data = record_base;
      16'h0002: local_data = record_count;
      16'h0003: local_data = {24'd0, tick_cycles};
      16'h0004: local_data = {16'd0, resend_timeout};
      16'h0005: local_data = {16'd0, block_timeout};
      16'h0006: local_data = {22'd0, table_index};
      16'h0008: local_data = {28'd0, read_latency};
      16'h0010: local_data = counter[0];
      16'h0011: local_data = counter[1];
      16'h0012: local_data = counter[2];
      16'h0013: local_data = counter[3];
      16'h0014: local_data = counter[4];
      16'h0015: local_data = counter[5];
      16'h0016: local_data = counter[6];
      16'h0017: local_data = counter[7];
      16'h0018: local_data = counter[8];
      default: local_hit = 1'b0;
    endcase
  end

  // Writable registers
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      resend_enable <= 1'b0;
      record_base <= '0;
      tick_cycles <= 8'd103;
      resend_timeout <= 16'd1000;
      block_timeout <= 16'd20000;
      table_index <= '0;
    end else begin
      if (access_valid && access_write) begin
        case (access_address)
          16'h0000: resend_enable <= access_data[0];
          16'h0001: record_base <= access_data;
          16'h0003: tick_cycles <= access_data[7:0];
          16'h0004: resend_timeout <= access_data[15:0];
          16'h0005: block_timeout <= access_data[15:0];
          16'h0006: table_index <= access_data[9:0];
          default: begin
          end
        endcase
      end
      if (table_done) begin
        table_index <= table_index + 1'b1;
      end
    end
  end

  // Page table and forwarded accesses wait for their unit
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_write_data <= '0;
      config_request <= 1'b0;
      config_write <= 1'b0;
      config_address <= '0;
      config_write_data <= '0;
    end else begin
      if (access_valid && table_access) begin
        table_request <= 1'b1;
        table_write <= access_write;
        table_write_data <= access_data;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      if (access_valid && config_access) begin
        config_request <= 1'b1;
        config_write <= access_write;
        config_address <= access_address;
        config_write_data <= access_data;
      end else if (config_done) begin
        config_request <= 1'b0;
      end
    end
  end

  // Responses
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= (access_valid && local_access) || table_done || config_done;
      if (access_valid && local_access) begin
        response_error <= !local_hit;
        response_data <= local_data;
      end else if (table_done) begin
        response_error <= 1'b0;
        response_data <= table_write ? table_write_data : table_read_data;
      end else if (config_done) begin
        response_error <= config_error;
        response_data <= config_read_data;
      end
    end
  end

  // Event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counter[index] <= '0;
      end else if (count_event[index]) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

endmodule
