// Input filter
module xcor_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_valid,
  input  logic [27:0] port_data,
  input  logic        pair_valid,
  input  logic        pair_in_trace,
  input  logic [9:0]  pair_gate,
  input  logic [2:0]  pair_index,
  input  logic [7:0]  pair_trace,
  output logic        pre_valid,
  output logic        pre_in_trace,
  output logic [9:0]  pre_gate,
  output logic [2:0]  pre_index,
  output logic        filt_valid,
  output logic [15:0] filt_data,
  output logic        filt_in_trace,
  output logic [9:0]  filt_gate,
  output logic [2:0]  filt_index,
  output logic [7:0]  filt_trace
);

  localparam logic signed [22:0] ROUNDING = 23'sd8192;

  logic signed [13:0] history [9];
  logic signed [22:0] tap [2][8];
  logic signed [22:0] product [2][8];
  logic signed [21:0] group0 [2];
  logic signed [21:0] group1 [2];
  logic signed [20:0] group2 [2];
  logic signed [19:0] group3 [2];
  logic signed [22:0] total [2];
  logic signed [8:0]  rounded [2];
  logic               sum_valid;
  logic               sum_in_trace;
  logic [9:0]         sum_gate;
  logic [2:0]         sum_index;
  logic [7:0]         sum_trace;
  logic [7:0]         pre_trace;

  // Sample history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 9; position++) begin
        history[position] <= '0;
      end
    end else if (port_valid) begin
      history[0] <= port_data[27:14];
      history[1] <= port_data[13:0];
      for (int position = 2; position < 9; position++) begin
        history[position] <= history[position - 2];
      end
    end
  end

  // Coefficient products
  // Side 0 is the earlier output of the pair, side 1 the later one.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 8; k++) begin
        tap[side][k] = 23'(history[k + 1 - side]);
      end
      product[side][0] = -(tap[side][0] <<< 4) - (tap[side][0] <<< 2) + tap[side][0];
      product[side][1] = -(tap[side][1] <<< 3);
      product[side][2] = (tap[side][2] <<< 7) - tap[side][2];
      product[side][3] = (tap[side][3] <<< 8) - (tap[side][3] <<< 6) + (tap[side][3] <<< 4) - (tap[side][3] <<< 1);
      product[side][4] = (tap[side][4] <<< 6) + (tap[side][4] <<< 4) - (tap[side][4] <<< 2);
      product[side][5] = -(tap[side][5] <<< 5) + (tap[side][5] <<< 3) - tap[side][5];
      product[side][6] = -(tap[side][6] <<< 2) + tap[side][6];
      product[side][7] = tap[side][7] <<< 3;
    end
  end

  // Adder stage 1
  // Taps are paired so that no sum of this stage has more than five terms.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      group0[side] <= 22'(product[side][3] + product[side][1]);
      group1[side] <= 22'(product[side][0] + product[side][2]);
      group2[side] <= 21'(product[side][4] + product[side][6]);
      group3[side] <= 20'(product[side][5] + product[side][7] + ROUNDING);
    end
  end

  // Adder stage 2
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      total[side] = 23'(group0[side]) + 23'(group1[side]) + 23'(group2[side]) + 23'(group3[side]);
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      rounded[side] <= total[side][22:14];
    end
  end

  // Saturate to 8 bits
  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value[8] != value[7]) begin
      return value[8] ? 8'h80 : 8'h7f;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    filt_data <= {saturate(rounded[1]), saturate(rounded[0])};
  end

  // Sideband pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_in_trace  <= 1'b0;
      pre_valid     <= 1'b0;
      pre_in_trace  <= 1'b0;
      filt_valid    <= 1'b0;
      filt_in_trace <= 1'b0;
    end else begin
      sum_valid     <= pair_valid;
      sum_in_trace  <= pair_in_trace;
      pre_valid     <= sum_valid;
      pre_in_trace  <= sum_in_trace;
      filt_valid    <= pre_valid;
      filt_in_trace <= pre_in_trace;
    end
  end

  always_ff @(posedge clk) begin
    sum_gate   <= pair_gate;
    sum_index  <= pair_index;
    sum_trace  <= pair_trace;
    pre_gate   <= sum_gate;
    pre_index  <= sum_index;
    pre_trace  <= sum_trace;
    filt_gate  <= pre_gate;
    filt_index <= pre_index;
    filt_trace <= pre_trace;
  end

endmodule
