// Reset synchronizer
module xcor_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Pass the pin in test mode so that scan shift controls every reset.
  assign rst_n = test_mode ? rst_pin_n : stage_q[1];

endmodule
