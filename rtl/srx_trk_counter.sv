// Sixteen-bit event counter that saturates at 0xFFFF.
module srx_trk_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (step != '0) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
