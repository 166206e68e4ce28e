// Page and release registers toward the four partitions.
// The scatter engine returns a page after its last read and takes precedence. A page of a dropped packet waits
// for a cycle in which its port's register is not taken by the scatter engine.
module partition_return (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            read_free_valid,
  input  logic [1:0]      read_free_port,
  input  logic [4:0]      read_free_page,

  input  logic            drop_free_valid,
  input  logic [1:0]      drop_free_port,
  input  logic [4:0]      drop_free_page,
  output logic            drop_free_accept,

  input  logic            release_pulse,
  input  logic [1:0]      release_port,
  input  logic [3:0]      release_context_in,

  output logic [3:0]      free_valid,
  output logic [3:0][4:0] free_page,
  output logic [3:0]      release_valid,
  output logic [3:0][3:0] release_context
);

  assign drop_free_accept = drop_free_valid && !(read_free_valid && (read_free_port == drop_free_port));

  for (genvar index = 0; index < 4; index++) begin : g_port
    logic read_here;
    logic drop_here;

    assign read_here = read_free_valid && (read_free_port == 2'(index));
    assign drop_here = drop_free_accept && (drop_free_port == 2'(index));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        free_valid[index] <= 1'b0;
        free_page[index] <= '0;
        release_valid[index] <= 1'b0;
        release_context[index] <= '0;
      end else begin
        free_valid[index] <= read_here || drop_here;
        if (read_here) begin
          free_page[index] <= read_free_page;
        end else if (drop_here) begin
          free_page[index] <= drop_free_page;
        end
        release_valid[index] <= release_pulse && (release_port == 2'(index));
        if (release_pulse && (release_port == 2'(index))) begin
          release_context[index] <= release_context_in;
        end
      end
    end
  end

endmodule
