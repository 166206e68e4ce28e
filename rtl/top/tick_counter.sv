// Time in ticks of TICK_CYCLES core cycles, which the timers compare against. It has 17 bits, one more than the
// timeouts, so that an age of up to 131,071 ticks reads true.
module tick_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  tick_cycles,
  output logic [16:0] now
);

  logic [7:0] cycles;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycles <= '0;
      now <= '0;
    end else begin
      if (cycles + 1'b1 >= tick_cycles) begin
        cycles <= '0;
        now <= now + 1'b1;
      end else begin
        cycles <= cycles + 1'b1;
      end
    end
  end

endmodule
