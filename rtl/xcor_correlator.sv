// Lag correlator
module xcor_correlator #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            filt_data,
  input  logic                   filt_in_trace,
  input  logic [9:0]             filt_gate,
  input  logic [2:0]             filt_index,
  input  logic [7:0]             filt_trace,
  input  logic                   window_write,
  input  logic [2:0]             window_slot,
  input  logic [31:0]            window_word,
  output logic                   sum_valid,
  output logic [9:0]             sum_gate,
  output logic [7:0]             sum_trace,
  output logic [LANES-1:0][19:0] correlation,
  output logic [LANES-1:0][18:0] reference_energy,
  output logic [18:0]            signal_energy
);

  // Window samples that the lanes read, and the first of them
  localparam int SPAN  = LANES + 15;
  localparam int FIRST = 8 - LANES / 2;

  logic [31:0]        next_window [8];
  logic signed [7:0]  next_sample [SPAN];
  logic signed [15:0] next_square [SPAN];
  logic signed [7:0]  window [SPAN];
  logic        [14:0] square [SPAN];
  logic               window_copy;
  logic               window_shift;
  logic signed [7:0]  sample_early;
  logic signed [7:0]  sample_late;
  logic               lane_in_trace;
  logic [2:0]         lane_index;
  logic [9:0]         lane_gate;
  logic [7:0]         lane_trace;
  logic               product_in_trace;
  logic               product_first;
  logic               product_last;
  logic [9:0]         product_gate;
  logic [7:0]         product_trace;
  logic signed [15:0] sample_square_early;
  logic signed [15:0] sample_square_late;
  logic [15:0]        signal_square;
  logic [7:0]         slot_written;

  // Next-window register
  // The read data settles after the falling edge, so nothing else may sit on this path.
  always_ff @(posedge clk) begin
    if (window_write) begin
      next_window[window_slot] <= window_word;
    end
  end

  // Reference squares
  always_comb begin
    for (int position = 0; position < SPAN; position++) begin
      next_sample[position] = next_window[(FIRST + position) / 4][8 * ((FIRST + position) % 4) +: 8];
      next_square[position] = next_sample[position] * next_sample[position];
    end
  end

  // Current window
  assign window_copy  = filt_in_trace & (filt_index == 3'd0);
  assign window_shift = filt_in_trace & (filt_index != 3'd0);

  always_ff @(posedge clk) begin
    if (window_copy) begin
      for (int position = 0; position < SPAN; position++) begin
        window[position] <= next_sample[position];
        square[position] <= next_square[position][14:0];
      end
    end else if (window_shift) begin
      for (int position = 0; position < SPAN - 2; position++) begin
        window[position] <= window[position + 2];
        square[position] <= square[position + 2];
      end
    end
  end

  // Lane input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_trace <= 1'b0;
    end else begin
      lane_in_trace <= filt_in_trace;
    end
  end

  always_ff @(posedge clk) begin
    if (filt_in_trace) begin
      sample_early <= filt_data[7:0];
      sample_late  <= filt_data[15:8];
      lane_index   <= filt_index;
      lane_gate    <= filt_gate;
      lane_trace   <= filt_trace;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    xcor_lane u_lane (
      .clk             (clk),
      .sample_early    (sample_early),
      .sample_late     (sample_late),
      .reference_early (window[lane]),
      .reference_late  (window[lane + 1]),
      .square_early    (square[lane]),
      .square_late     (square[lane + 1]),
      .accumulate      (product_in_trace),
      .first           (product_first),
      .correlation     (correlation[lane]),
      .energy          (reference_energy[lane])
    );
  end

  // Signal squares
  always_comb begin
    sample_square_early = sample_early * sample_early;
    sample_square_late  = sample_late * sample_late;
  end

  always_ff @(posedge clk) begin
    signal_square <= sample_square_early + sample_square_late;
  end

  // Product stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_in_trace <= 1'b0;
    end else begin
      product_in_trace <= lane_in_trace;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_in_trace) begin
      product_first <= lane_index == 3'd0;
      product_last  <= lane_index == 3'd7;
      product_gate  <= lane_gate;
      product_trace <= lane_trace;
    end
  end

  // Signal energy
  always_ff @(posedge clk) begin
    if (product_in_trace) begin
      signal_energy <= (product_first ? 19'd0 : signal_energy) + {3'b000, signal_square};
    end
  end

  // Gate complete
  // Gate and trace hold for a whole gate slot, so the estimator may take them late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_in_trace & product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_in_trace & product_last) begin
      sum_gate  <= product_gate;
      sum_trace <= product_trace;
    end
  end

  // Track next-window slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else begin
      slot_written <= (window_copy ? 8'h00 : slot_written) | (8'(window_write) << window_slot);
    end
  end

  // Check window schedule
  assert property (@(posedge clk) disable iff (!rst_n) window_write && !window_copy |-> !slot_written[window_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) window_copy |-> &slot_written);
  assert property (@(posedge clk) disable iff (!rst_n) window_shift |-> filt_index == lane_index + 3'd1);

endmodule
