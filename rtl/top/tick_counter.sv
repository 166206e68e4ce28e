// Tick of TICK_CYCLES core cycles and the time in ticks that the timers compare against
module tick_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  tick_cycles,
  output logic        tick,
  output logic [15:0] now
);

  logic [7:0] cycles;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycles <= '0;
      tick <= 1'b0;
      now <= '0;
    end else begin
      tick <= 1'b0;
      if (cycles + 1'b1 >= tick_cycles) begin
        cycles <= '0;
        tick <= 1'b1;
        now <= now + 1'b1;
      end else begin
        cycles <= cycles + 1'b1;
      end
    end
  end

endmodule
