// Sample input stage
module xcor_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [27:0] smp_data,
  input  logic        smp_trigger,
  input  logic        ready,
  output logic        trigger_accept,
  output logic [7:0]  trigger_trace,
  output logic        trigger_ignored,
  output logic        port_valid,
  output logic [27:0] port_data,
  output logic        pair_valid,
  output logic        pair_in_trace,
  output logic [9:0]  pair_gate,
  output logic [2:0]  pair_index,
  output logic [7:0]  pair_trace
);

  localparam logic [12:0] LAST_PAIR = 13'd6143;

  logic        port_trigger;
  logic        running;
  logic [12:0] pair_count;
  logic [7:0]  trace_count;
  logic [7:0]  trace_following;
  logic        trigger;
  logic        accept;
  logic        in_trace;
  logic [12:0] pair_number;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_trigger <= 1'b0;
    end else begin
      port_valid   <= smp_valid;
      port_trigger <= smp_trigger;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
  end

  // Trigger acceptance
  assign trigger         = port_valid & port_trigger;
  assign accept          = trigger & ready & ~running;
  assign in_trace        = port_valid & (running | accept);
  assign pair_number     = accept ? 13'd0 : pair_count;
  assign trace_following = trace_count + 8'd1;

  // Count traces and pairs
  // The trace counter resets to 255, so the first accepted trace is number 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_accept  <= 1'b0;
      trigger_ignored <= 1'b0;
      running         <= 1'b0;
      pair_count      <= '0;
      trace_count     <= 8'hff;
    end else begin
      trigger_accept  <= accept;
      trigger_ignored <= trigger & ~accept;
      if (accept) begin
        trace_count <= trace_following;
      end
      if (in_trace) begin
        running    <= pair_number != LAST_PAIR;
        pair_count <= pair_number + 13'd1;
      end
    end
  end

  assign trigger_trace = trace_count;

  // Register pair sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      pair_in_trace <= 1'b0;
    end else begin
      pair_valid    <= port_valid;
      pair_in_trace <= in_trace;
    end
  end

  always_ff @(posedge clk) begin
    pair_gate  <= pair_number[12:3];
    pair_index <= pair_number[2:0];
    pair_trace <= accept ? trace_following : trace_count;
  end

  // Check pair counter range
  assert property (@(posedge clk) disable iff (!rst_n) running |-> pair_count <= LAST_PAIR);

endmodule
