// Ring stop and registers of the port partition.
// A write to a configuration register waits until the parser is between
// frames, so that a frame sees one set of values from its first beat on, and
// is answered once it has taken effect. Counters take up to two events a
// cycle, one from the parser and one from the stream lookup.
module port_ring_node
  import sre_pkg::*;
(
  input  logic                                  ring_clk,
  input  logic                                  ring_reset_n,
  input  logic                                  core_clk,
  input  logic                                  core_reset_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,

  input  logic [7:0]                            ring_in_data,
  input  logic                                  ring_in_valid,
  output logic [7:0]                            ring_out_data,
  output logic                                  ring_out_valid,

  input  logic                                  config_commit,
  output logic                                  port_enable,
  output logic [15:0]                           mac_high,
  output logic [31:0]                           mac_low,
  output logic [31:0]                           ip_address,
  output logic [15:0]                           udp_port,
  output logic [19:0]                           hash_seed,

  input  logic [CONTEXT_BITS-1:0]               lookup_index,
  output logic [31:0]                           lookup_tag_ip,
  output logic [15:0]                           lookup_tag_port,
  output logic                                  lookup_tag_valid,
  output logic [15:2]                           lookup_payload_size,
  output logic [STREAMS_PER_PORT-1:0]           tag_port_written,

  output logic                                  credit_add_valid,
  output logic [CONTEXT_BITS-1:0]               credit_add_context,
  output logic [6:0]                            credit_add_value,
  input  logic [STREAMS_PER_PORT-1:0][6:0]      credit,
  input  logic [5:0]                            free_count,

  input  logic                                  parser_event_valid,
  input  logic [3:0]                            parser_event_cause,
  input  logic                                  lookup_event_valid,
  input  logic [3:0]                            lookup_event_cause,
  input  logic [CONTEXT_BITS-1:0]               lookup_event_context
);

  localparam int CAUSE_COUNT = 11;

  // Ring stop
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // Address decode
  logic                    global_space;
  logic                    context_space;
  logic [4:0]              global_index;
  logic [3:0]              context_number;
  logic [3:0]              context_field;
  logic                    config_register;
  logic                    credit_register;
  logic                    known_register;

  assign global_space = access_address[15:5] == 11'd0;
  assign global_index = access_address[4:0];
  assign context_number = access_address[7:4];
  assign context_field = access_address[3:0];
  assign context_space = (access_address[15:8] == 8'h01)
                         && (context_number < 4'(STREAMS_PER_PORT)) && (context_field <= 4'd4);

  assign config_register = (global_space && (global_index <= 5'h05))
                           || (context_space && (context_field <= 4'd2));
  assign credit_register = context_space && (context_field == 4'd3);
  assign known_register = context_space
                          || (global_space && ((global_index <= 5'h06)
                              || ((global_index >= 5'h10) && (global_index <= 5'h1a))));

  // Access sequence
  logic pending_write;
  logic commit_write;

  assign commit_write = pending_write && config_commit;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending_write <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      credit_add_valid <= 1'b0;
      credit_add_context <= '0;
      credit_add_value <= '0;
    end else begin
      response_valid <= 1'b0;
      credit_add_valid <= 1'b0;
      if (access_valid) begin
        response_error <= !known_register;
        if (access_write && config_register) begin
          pending_write <= 1'b1;
        end else begin
          response_valid <= 1'b1;
        end

        if (access_write && credit_register) begin
          credit_add_valid <= 1'b1;
          credit_add_context <= CONTEXT_BITS'(context_number);
          credit_add_value <= access_data[6:0];
        end
      end else if (commit_write) begin
        pending_write <= 1'b0;
        response_valid <= 1'b1;
      end
    end
  end

  // Clock gates open during the core reset
  // A simulation applies an asynchronous reset only on its falling edge or on
  // a clock edge, so a register behind a closed gate would keep its start
  // value if the reset was already low when the simulation started.
  logic in_reset;

  assign in_reset = !core_reset_n;

  // Port configuration
  logic [5:0] config_clock;
  logic [5:0] config_load;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      config_load[index] = (commit_write && global_space && (global_index == 5'(index))) || in_reset;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_config_gate
    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (config_load[index]),
      .scan_en     (scan_en),
      .gated_clock (config_clock[index])
    );
  end

  always_ff @(posedge config_clock[0] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= access_data[0];
    end
  end

  always_ff @(posedge config_clock[1] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mac_high <= '0;
    end else begin
      mac_high <= access_data[15:0];
    end
  end

  always_ff @(posedge config_clock[2] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mac_low <= '0;
    end else begin
      mac_low <= access_data;
    end
  end

  always_ff @(posedge config_clock[3] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ip_address <= '0;
    end else begin
      ip_address <= access_data;
    end
  end

  always_ff @(posedge config_clock[4] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      udp_port <= '0;
    end else begin
      udp_port <= access_data[15:0];
    end
  end

  always_ff @(posedge config_clock[5] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hash_seed <= '0;
    end else begin
      hash_seed <= access_data[19:0];
    end
  end

  // Context configuration
  logic [STREAMS_PER_PORT-1:0][31:0] tag_ip;
  logic [STREAMS_PER_PORT-1:0][15:0] tag_port;
  logic [STREAMS_PER_PORT-1:0]       tag_valid;
  logic [STREAMS_PER_PORT-1:0][15:2] payload_size;

  for (genvar stream = 0; stream < STREAMS_PER_PORT; stream++) begin : g_context
    logic [2:0]  field_clock;
    logic [31:0] tag_ip_register;
    logic [15:0] tag_port_register;
    logic        tag_valid_register;
    logic [15:2] payload_size_register;

    for (genvar field = 0; field < 3; field++) begin : g_field_gate
      clock_gate u_gate (
        .clock       (core_clk),
        .enable      ((commit_write && context_space && (context_number == 4'(stream))
                       && (context_field == 4'(field))) || in_reset),
        .scan_en     (scan_en),
        .gated_clock (field_clock[field])
      );
    end

    assign tag_port_written[stream] = commit_write && context_space && (context_number == 4'(stream))
                                      && (context_field == 4'd1);

    always_ff @(posedge field_clock[0] or negedge core_reset_n) begin
      if (!core_reset_n) begin
        tag_ip_register <= '0;
      end else begin
        tag_ip_register <= access_data;
      end
    end

    always_ff @(posedge field_clock[1] or negedge core_reset_n) begin
      if (!core_reset_n) begin
        tag_port_register <= '0;
        tag_valid_register <= 1'b0;
      end else begin
        tag_port_register <= access_data[15:0];
        tag_valid_register <= access_data[31];
      end
    end

    always_ff @(posedge field_clock[2] or negedge core_reset_n) begin
      if (!core_reset_n) begin
        payload_size_register <= '0;
      end else begin
        payload_size_register <= access_data[15:2];
      end
    end

    assign tag_ip[stream] = tag_ip_register;
    assign tag_port[stream] = tag_port_register;
    assign tag_valid[stream] = tag_valid_register;
    assign payload_size[stream] = payload_size_register;
  end

  assign lookup_tag_ip = tag_ip[lookup_index];
  assign lookup_tag_port = tag_port[lookup_index];
  assign lookup_tag_valid = tag_valid[lookup_index];
  assign lookup_payload_size = payload_size[lookup_index];

  // Good and drop counters, indexed by cause
  logic [CAUSE_COUNT-1:0][31:0]      cause_counter;
  logic [STREAMS_PER_PORT-1:0][31:0] receive_counter;

  // Events are decoded into a step per counter a cycle before the addition
  for (genvar cause = 0; cause < CAUSE_COUNT; cause++) begin : g_cause_counter
    logic        counter_clock;
    logic [1:0]  step;
    logic [31:0] counter_register;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        step <= '0;
      end else begin
        step <= {1'b0, parser_event_valid && (parser_event_cause == 4'(cause))}
                + {1'b0, lookup_event_valid && (lookup_event_cause == 4'(cause))};
      end
    end

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((step != 2'd0) || in_reset),
      .scan_en     (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counter_register <= '0;
      end else begin
        counter_register <= counter_register + {30'd0, step};
      end
    end

    assign cause_counter[cause] = counter_register;
  end

  for (genvar stream = 0; stream < STREAMS_PER_PORT; stream++) begin : g_receive_counter
    logic        counter_clock;
    logic        step;
    logic [31:0] counter_register;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        step <= 1'b0;
      end else begin
        step <= lookup_event_valid && (lookup_event_cause == 4'd0)
                && (lookup_event_context == CONTEXT_BITS'(stream));
      end
    end

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (step || in_reset),
      .scan_en     (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counter_register <= '0;
      end else begin
        counter_register <= counter_register + 32'd1;
      end
    end

    assign receive_counter[stream] = counter_register;
  end

  // Read data
  logic [31:0]             read_value;
  logic [CONTEXT_BITS-1:0] context_select;

  assign context_select = CONTEXT_BITS'(context_number);

  always_comb begin
    read_value = '0;
    if (context_space) begin
      case (context_field)
        4'd0: read_value = tag_ip[context_select];
        4'd1: read_value = {tag_valid[context_select], 15'd0, tag_port[context_select]};
        4'd2: read_value = {16'd0, payload_size[context_select], 2'd0};
        4'd3: read_value = {25'd0, credit[context_select]};
        default: read_value = receive_counter[context_select];
      endcase
    end else if (global_space) begin
      if (global_index >= 5'h10) begin
        for (int cause = 0; cause < CAUSE_COUNT; cause++) begin
          if (global_index[3:0] == 4'(cause)) begin
            read_value = cause_counter[cause];
          end
        end
      end else begin
        case (global_index)
          5'h00: read_value = {31'd0, port_enable};
          5'h01: read_value = {16'd0, mac_high};
          5'h02: read_value = mac_low;
          5'h03: read_value = ip_address;
          5'h04: read_value = {16'd0, udp_port};
          5'h05: read_value = {12'd0, hash_seed};
          5'h06: read_value = {26'd0, free_count};
          default: read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      response_data <= read_value;
    end
  end

endmodule
