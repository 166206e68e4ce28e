// Expected payload packet count of a block from its leader,
// E = ceil(size_x * size_y * bits_per_pixel / (8 * payload_size)).
// A shift-and-add multiplier first forms size_x * bits_per_pixel and then
// multiplies it by size_y, shifting the product right, so that one 24-bit
// adder serves both; a restoring divider follows. Each takes one bit a cycle,
// 46 cycles from start to done, well inside the 100 cycles that a leader
// frame takes on the wire.
// Because the payload size is a multiple of 4 the product is divided by 32
// and then by payload_size / 4; the count is rounded up when either division
// leaves a remainder.
module expected_count (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [15:0] size_x,
  input  logic [15:0] size_y,
  input  logic [7:0]  bits_per_pixel,
  input  logic [15:2] payload_size,
  output logic        done,
  output logic [15:0] count,
  output logic        count_ok
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY_DEPTH,
    MULTIPLY_SIZE,
    ROUND,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  steps;
  logic [39:0] product;
  logic [23:0] multiplicand;
  logic [7:1]  multiplier;
  logic [13:0] divisor;
  logic [34:0] dividend;
  logic [13:0] remainder;
  logic [17:0] quotient;
  logic        overflow;
  logic        sticky;

  // Multiplier step
  // Whether a step adds is registered a step ahead, from the multiplier bit
  // or product bit that the step will see, so that the adder does not wait
  // for the state decode.
  logic        add_step;
  logic [24:0] sum;

  assign sum = {1'b0, product[39:16]} + (add_step ? {1'b0, multiplicand} : 25'd0);

  // Divider step: the borrow of one subtraction gives the quotient bit
  logic [14:0] partial;
  logic [15:0] difference;
  logic        quotient_bit;

  assign partial = {remainder, dividend[17]};
  assign difference = {1'b0, partial} - {2'b0, divisor};
  assign quotient_bit = !difference[15];

  // Rounded quotient
  logic [18:0] rounded;

  assign rounded = {1'b0, quotient} + {18'd0, (remainder != 14'd0) || sticky};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      steps <= '0;
      done <= 1'b0;
      count <= '0;
      count_ok <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY_DEPTH;
            steps <= 5'd7;
          end
        end

        MULTIPLY_DEPTH: begin
          if (steps == 5'd0) begin
            state <= MULTIPLY_SIZE;
            steps <= 5'd15;
          end else begin
            steps <= steps - 5'd1;
          end
        end

        MULTIPLY_SIZE: begin
          if (steps == 5'd0) begin
            state <= ROUND;
          end else begin
            steps <= steps - 5'd1;
          end
        end

        ROUND: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= DIVIDE;
          steps <= 5'd17;
        end

        DIVIDE: begin
          if (steps == 5'd0) begin
            state <= FINISH;
          end else begin
            steps <= steps - 5'd1;
          end
        end

        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
          count <= rounded[15:0];
          count_ok <= !overflow && (divisor != 14'd0) && (rounded != 19'd0)
                      && (rounded <= 19'd65534);
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    case (state)
      IDLE: begin
        product <= '0;
        multiplicand <= {8'd0, size_x};
        multiplier <= bits_per_pixel[7:1];
        add_step <= bits_per_pixel[0];
        divisor <= payload_size;
      end

      MULTIPLY_DEPTH: begin
        if (steps == 5'd0) begin
          product <= {24'd0, size_y};
          multiplicand <= sum[23:0];
          add_step <= size_y[0];
        end else begin
          product[39:16] <= sum[23:0];
          multiplicand <= {multiplicand[22:0], 1'b0};
          multiplier <= {1'b0, multiplier[7:2]};
          add_step <= multiplier[1];
        end
      end

      MULTIPLY_SIZE: begin
        product <= {sum, product[15:1]};
        add_step <= product[1];
      end

      ROUND: begin
        dividend <= product[39:5];
        sticky <= product[4:0] != 5'd0;
      end

      // The quotient has 18 bits, so a dividend whose top 17 bits already
      // reach the divisor gives a count far above the limit.
      CHECK: begin
        overflow <= dividend[34:18] >= {3'd0, divisor};
        remainder <= dividend[31:18];
        quotient <= '0;
      end

      DIVIDE: begin
        remainder <= 14'(quotient_bit ? difference[14:0] : partial);
        quotient <= {quotient[16:0], quotient_bit};
        dividend <= {dividend[33:0], 1'b0};
      end

      default: begin
      end
    endcase
  end

endmodule
