// Strain FIFO write checker, 90 MHz grade

// The checker hands the gate word input of the strain FIFO to xcor_tb at every falling edge of clk_smp,
// where the bench holds it against the model's write edge, t0 plus the latency figure. The bench runs
// with +write_rule when this file is compiled with it.
module xcor_fifo_write_rule (
  input logic        clk_smp,
  input logic        word_valid,
  input logic [31:0] word_data
);

  always @(negedge clk_smp) begin
    xcor_tb.write_rule_cycle(word_valid, word_data);
  end

endmodule

// Bind the checker to the host port
bind xcor_host xcor_fifo_write_rule u_write_rule (
  .clk_smp    (clk_smp),
  .word_valid (word_valid),
  .word_data  (word_data)
);
