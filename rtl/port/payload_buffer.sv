// Payload buffer of four 512x64 banks, bank = word address [1:0].
// A read from the top takes its bank in the cycle it asks and answers three
// cycles after its pin register. A parser write that meets a read, or an
// older waiting write, waits in a two-entry buffer and goes in the next cycle
// that its bank is free; a read of a word still waiting there returns it.
module payload_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd_req_valid,
  input  logic [10:0] rd_req_addr,
  output logic        rd_rsp_valid,
  output logic [63:0] rd_rsp_data,
  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data
);

  // Read pipeline
  logic        read_valid;
  logic [10:0] read_address;
  logic        read_valid_bank;
  logic [10:0] read_address_bank;
  logic        read_valid_data;
  logic [1:0]  read_bank_data;
  logic        forward_hit;
  logic [63:0] forward_data;
  logic        forward_load;
  logic [63:0] forward_next;
  logic        forward_clock;
  logic        response_clock;

  // Write buffer
  logic [1:0]  entry_valid;
  logic [10:0] entry_address [2];
  logic [63:0] entry_data [2];
  logic [1:0]  entry_go;
  logic [1:0]  entry_load;
  logic [1:0]  entry_clock;
  logic        direct_go;

  // Banks
  logic [3:0]  bank_read;
  logic [3:0]  bank_busy_entry;
  logic [3:0]  bank_select;
  logic [3:0]  bank_write;
  logic [8:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];
  logic [63:0] bank_data [4];
  logic [3:0]  bank_data_clock;

  // Request pin registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid <= rd_req_valid;
      read_address <= rd_req_addr;
    end
  end

  // Bank arbitration: the read first, then the buffer, then the new write
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = read_valid && (read_address[1:0] == bank[1:0]);
    end

    entry_go[0] = entry_valid[0] && !bank_read[entry_address[0][1:0]];
    entry_go[1] = entry_valid[1] && !bank_read[entry_address[1][1:0]]
                  && !(entry_go[0] && (entry_address[0][1:0] == entry_address[1][1:0]));

    bank_busy_entry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_busy_entry[bank] = (entry_go[0] && (entry_address[0][1:0] == bank[1:0]))
                               || (entry_go[1] && (entry_address[1][1:0] == bank[1:0]));
    end

    direct_go = write_valid && !bank_read[write_address[1:0]]
                && !bank_busy_entry[write_address[1:0]];
  end

  // Bank ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_address[bank] = read_address[10:2];
      bank_write_data[bank] = write_data;
      if (!bank_read[bank]) begin
        if (entry_go[0] && (entry_address[0][1:0] == bank[1:0])) begin
          bank_write[bank] = 1'b1;
          bank_address[bank] = entry_address[0][10:2];
          bank_write_data[bank] = entry_data[0];
        end else if (entry_go[1] && (entry_address[1][1:0] == bank[1:0])) begin
          bank_write[bank] = 1'b1;
          bank_address[bank] = entry_address[1][10:2];
          bank_write_data[bank] = entry_data[1];
        end else if (direct_go && (write_address[1:0] == bank[1:0])) begin
          bank_write[bank] = 1'b1;
          bank_address[bank] = write_address[10:2];
        end
      end
      bank_select[bank] = bank_read[bank] || bank_write[bank];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_512x64 u_sram (
      .clock      (clock),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .select     (bank_select[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );

    // Bank data register, loaded straight from the macro
    clock_gate u_data_gate (
      .clock       (clock),
      .enable      (read_valid_bank && (read_address_bank[1:0] == bank)),
      .scan_en     (scan_en),
      .gated_clock (bank_data_clock[bank])
    );

    logic [63:0] data_register;

    always_ff @(posedge bank_data_clock[bank]) begin
      data_register <= bank_read_data[bank];
    end

    assign bank_data[bank] = data_register;
  end

  // Write buffer: a new write that cannot go takes a free entry
  always_comb begin
    entry_load = '0;
    if (write_valid && !direct_go) begin
      if (!entry_valid[0] || entry_go[0]) begin
        entry_load[0] = 1'b1;
      end else begin
        entry_load[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_go[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (entry_load[entry]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[entry])
    );

    logic [10:0] address_register;
    logic [63:0] data_register;

    always_ff @(posedge entry_clock[entry]) begin
      address_register <= write_address;
      data_register <= write_data;
    end

    assign entry_address[entry] = address_register;
    assign entry_data[entry] = data_register;
  end

  // Search of the buffer one cycle after the bank took the read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_bank <= 1'b0;
      read_address_bank <= '0;
      read_valid_data <= 1'b0;
      read_bank_data <= '0;
      forward_hit <= 1'b0;
    end else begin
      read_valid_bank <= read_valid;
      read_address_bank <= read_address;
      read_valid_data <= read_valid_bank;
      read_bank_data <= read_address_bank[1:0];
      forward_hit <= forward_load;
    end
  end

  always_comb begin
    forward_load = 1'b0;
    forward_next = entry_data[0];
    if (read_valid_bank) begin
      if (entry_valid[0] && (entry_address[0] == read_address_bank)) begin
        forward_load = 1'b1;
      end else if (entry_valid[1] && (entry_address[1] == read_address_bank)) begin
        forward_load = 1'b1;
        forward_next = entry_data[1];
      end
    end
  end

  clock_gate u_forward_gate (
    .clock       (clock),
    .enable      (forward_load),
    .scan_en     (scan_en),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_data <= forward_next;
  end

  // Response pin registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_rsp_valid <= read_valid_data;
    end
  end

  clock_gate u_response_gate (
    .clock       (clock),
    .enable      (read_valid_data),
    .scan_en     (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (forward_hit) begin
      rd_rsp_data <= forward_data;
    end else begin
      rd_rsp_data <= bank_data[read_bank_data];
    end
  end

endmodule
