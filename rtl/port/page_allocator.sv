// Free mask of the 32 payload pages with find-first-set allocation.
// A page returned in the cycle of an allocation is free from the next cycle on.
module page_allocator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        free_valid,
  input  logic [4:0]  free_page,
  input  logic [31:0] parser_free_mask,
  input  logic [31:0] lookup_free_mask,
  input  logic        allocate,
  output logic [4:0]  allocated_page,
  output logic [5:0]  free_count
);

  logic        top_free_valid;
  logic [4:0]  top_free_page;
  logic [31:0] free_mask;
  logic [31:0] returned;
  logic [31:0] taken;
  logic [5:0]  mask_count;

  // Page return pin registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      top_free_valid <= 1'b0;
      top_free_page <= '0;
    end else begin
      top_free_valid <= free_valid;
      top_free_page <= free_page;
    end
  end

  // Lowest free page
  always_comb begin
    allocated_page = '0;
    for (int page = 31; page >= 0; page--) begin
      if (free_mask[page]) begin
        allocated_page = page[4:0];
      end
    end
  end

  // Mask update
  always_comb begin
    returned = parser_free_mask | lookup_free_mask;
    if (top_free_valid) begin
      returned[top_free_page] = 1'b1;
    end

    taken = '0;
    if (allocate) begin
      taken[allocated_page] = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~taken) | returned;
    end
  end

  // Free page count
  always_comb begin
    mask_count = '0;
    for (int page = 0; page < 32; page++) begin
      mask_count = mask_count + {5'd0, free_mask[page]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_count <= 6'd32;
    end else begin
      free_count <= mask_count;
    end
  end

endmodule
