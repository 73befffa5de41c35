// Lag lane
module xcor_lane (
  input  logic               clk,
  input  logic signed [7:0]  sample_early,
  input  logic signed [7:0]  sample_late,
  input  logic signed [7:0]  reference_early,
  input  logic signed [7:0]  reference_late,
  input  logic        [14:0] square_early,
  input  logic        [14:0] square_late,
  input  logic               accumulate,
  input  logic               first,
  output logic signed [19:0] correlation,
  output logic        [18:0] energy
);

  logic signed [15:0] product_early;
  logic signed [15:0] product_late;
  logic        [15:0] square_sum;

  // Products and squares
  always_ff @(posedge clk) begin
    product_early <= sample_early * reference_early;
    product_late  <= sample_late * reference_late;
    square_sum    <= {1'b0, square_early} + {1'b0, square_late};
  end

  // Accumulate over the gate
  always_ff @(posedge clk) begin
    if (accumulate) begin
      correlation <= (first ? 20'sd0 : correlation) + 20'(product_early) + 20'(product_late);
      energy      <= (first ? 19'd0 : energy) + {3'b000, square_sum};
    end
  end

endmodule
