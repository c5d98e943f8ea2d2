// Iterative CORDIC in vectoring mode: the phase of an I/Q sample, 1,024 units a turn.
module srx_cordic (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  output logic       done,
  output logic [9:0] phase
);

  localparam int ITERATIONS = 11;
  localparam int GUARD      = 3;    // fraction bits of x and y
  localparam int WIDTH      = 15;   // x and y, gain 1.65 on 724 << GUARD included
  localparam int FRACTION   = 4;    // angle bits below the phase unit
  localparam int ANGLE_BITS = 10 + FRACTION;

  // ARCTANGENT TABLE
  // atan(2^-k) in units of 1/16,384 turn
  function automatic logic [ANGLE_BITS-1:0] arctan(input logic [3:0] k);
    case (k)
      4'd0:    arctan = 14'd2048;
      4'd1:    arctan = 14'd1209;
      4'd2:    arctan = 14'd639;
      4'd3:    arctan = 14'd324;
      4'd4:    arctan = 14'd163;
      4'd5:    arctan = 14'd81;
      4'd6:    arctan = 14'd41;
      4'd7:    arctan = 14'd20;
      4'd8:    arctan = 14'd10;
      4'd9:    arctan = 14'd5;
      4'd10:   arctan = 14'd3;
      default: arctan = 14'd0;
    endcase
  endfunction

  // ITERATIONS
  logic                   busy;
  logic [3:0]             iteration;
  logic [WIDTH-1:0]       x;
  logic [WIDTH-1:0]       y;
  logic [ANGLE_BITS-1:0]  z;
  logic [WIDTH-1:0]       start_x;
  logic [WIDTH-1:0]       start_y;
  logic [WIDTH-1:0]       x_shifted;
  logic [WIDTH-1:0]       y_shifted;

  // Turn the left half-plane by half a turn first, so the rotations start
  // within a quarter turn of the x axis.
  assign start_x   = in_i[9] ? -(WIDTH'($signed(in_i)) <<< GUARD) : WIDTH'($signed(in_i)) <<< GUARD;
  assign start_y   = in_i[9] ? -(WIDTH'($signed(in_q)) <<< GUARD) : WIDTH'($signed(in_q)) <<< GUARD;
  assign x_shifted = WIDTH'($signed(x) >>> iteration);
  assign y_shifted = WIDTH'($signed(y) >>> iteration);

  logic finish;

  assign finish = busy & (iteration == 4'(ITERATIONS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (finish) begin
      phase <= z[ANGLE_BITS-1:FRACTION] + 10'(z[FRACTION-1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      iteration <= '0;
      x         <= '0;
      y         <= '0;
      z         <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy      <= 1'b1;
          iteration <= '0;
          x         <= start_x;
          y         <= start_y;
          z         <= in_i[9] ? ANGLE_BITS'(1 << (ANGLE_BITS - 1)) : '0;
        end
      end else if (iteration == 4'(ITERATIONS)) begin
        busy  <= 1'b0;
        done  <= 1'b1;
      end else begin
        iteration <= iteration + 4'd1;
        if (!y[WIDTH-1]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + arctan(iteration);
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - arctan(iteration);
        end
      end
    end
  end

endmodule
