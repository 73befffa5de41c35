// Gate state store
module xcor_gatestate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep,
  input  logic [8:0]  sweep_row,
  input  logic        read_even,
  input  logic        read_odd,
  input  logic [8:0]  read_row,
  output logic [31:0] state_even,
  output logic [31:0] state_odd,
  input  logic        write,
  input  logic [9:0]  write_gate,
  input  logic [31:0] write_state
);

  localparam logic [31:0] NO_REFERENCE = 32'h0000_001c;

  logic        write_even;
  logic        write_odd;
  logic [8:0]  write_row;
  logic [31:0] write_data;
  logic [31:0] read_data_even;
  logic [31:0] read_data_odd;
  logic        read_even_q;
  logic        read_odd_q;

  // Sweep or write-back
  assign write_even = sweep | (write & ~write_gate[0]);
  assign write_odd  = sweep | (write & write_gate[0]);
  assign write_row  = sweep ? sweep_row : write_gate[9:1];
  assign write_data = sweep ? NO_REFERENCE : write_state;

  // Banks
  xcor_sram u_bank_even (
    .clk    (clk),
    .csb0   (~write_even),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_even),
    .addr1  (read_row),
    .dout1  (read_data_even)
  );

  xcor_sram u_bank_odd (
    .clk    (clk),
    .csb0   (~write_odd),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_odd),
    .addr1  (read_row),
    .dout1  (read_data_odd)
  );

  // Read data registers
  // The read data settles after the falling edge, so it is taken at the next rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even_q <= 1'b0;
      read_odd_q  <= 1'b0;
    end else begin
      read_even_q <= read_even;
      read_odd_q  <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_even_q) begin
      state_even <= read_data_even;
    end
    if (read_odd_q) begin
      state_odd <= read_data_odd;
    end
  end

  // Check read and write rows
  assert property (@(posedge clk) disable iff (!rst_n) write_even |-> !(read_even && write_row == read_row));
  assert property (@(posedge clk) disable iff (!rst_n) write_odd |-> !(read_odd && write_row == read_row));
  assert property (@(posedge clk) disable iff (!rst_n) sweep |-> !write);

endmodule
