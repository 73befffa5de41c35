// Register with one input
module unmatched_constraint (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  sky130_fd_sc_hd__dfxtp_1 register (.CLK(clk), .D(data_in), .Q(data_out));

endmodule
