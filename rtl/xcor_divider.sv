// Restoring divider
module xcor_divider #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic [7:0]       quotient,
  output logic             done
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] partial;
  logic [WIDTH:0]   doubled;
  logic [WIDTH:0]   difference;
  logic             quotient_bit;
  logic [6:0]       upper_bits;
  logic [2:0]       steps_left;
  logic             busy;

  // Trial subtraction
  // The divisor is read in every step, so it must hold from start until done.
  assign busy         = steps_left != 3'd0;
  assign partial      = start ? dividend : remainder;
  assign doubled      = {partial, 1'b0};
  assign difference   = doubled - {1'b0, divisor};
  assign quotient_bit = ~difference[WIDTH];

  // Restore or keep the difference
  always_ff @(posedge clk) begin
    if (start | busy) begin
      remainder  <= quotient_bit ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
      upper_bits <= {upper_bits[5:0], quotient_bit};
    end
  end

  // Last quotient bit
  // Bit 0 is left unregistered and goes straight into the result register in the cycle of done.
  assign quotient = {upper_bits, quotient_bit};

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      if (start) begin
        steps_left <= 3'd6;
      end else if (busy) begin
        steps_left <= steps_left - 3'd1;
      end
      done <= steps_left == 3'd1;
    end
  end

  // Check one division at a time
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy && !done);

endmodule
