// Peak estimator
module xcor_estimator #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sum_valid,
  input  logic [9:0]             sum_gate,
  input  logic [7:0]             sum_trace,
  input  logic [LANES-1:0][19:0] correlation,
  input  logic [LANES-1:0][18:0] reference_energy,
  input  logic [18:0]            signal_energy,
  output logic                   est_valid,
  output logic [9:0]             est_gate,
  output logic [7:0]             est_trace,
  output logic [4:0]             est_peak,
  output logic [8:0]             est_offset,
  output logic                   est_interp_off,
  output logic                   est_positive,
  output logic [13:0]            est_margin
);

  localparam int GROUPS     = (LANES + 3) / 4;
  localparam int ENTRIES    = 4 * GROUPS + 2;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam logic signed [12:0] NO_SCORE = -13'sd2048;
  localparam logic signed [12:0] NO_GROUP = -13'sd4096;

  localparam logic [5:0] LOG_TABLE [64] = '{
     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63
  };

  logic                     log_valid;
  logic [LANES-1:0]         positive;
  logic [10:0]              normal_correlation [LANES];
  logic [10:0]              normal_energy [LANES];
  logic [10:0]              normal_signal;
  logic [10:0]              log_correlation [LANES];
  logic [10:0]              log_energy [LANES];
  logic                     score_valid;
  logic signed [12:0]       score [LANES];
  logic [10:0]              log_signal;
  logic signed [12:0]       entry_score [ENTRIES];
  logic                     entry_positive [ENTRIES];
  logic [1:0]               group_pick [GROUPS];
  logic [ENTRY_BITS-1:0]    pick_entry [GROUPS];
  logic                     group_valid;
  logic [1:0]               group_lane [GROUPS];
  logic signed [12:0]       group_score [GROUPS];
  logic signed [12:0]       group_lower [GROUPS];
  logic signed [12:0]       group_upper [GROUPS];
  logic [2:0]               group_positive [GROUPS];
  logic signed [12:0]       final_score [4];
  logic [1:0]               winner;
  logic                     peak_valid;
  logic [3:0]               peak_lane;
  logic signed [12:0]       peak_score;
  logic signed [12:0]       lower_score;
  logic signed [12:0]       upper_score;
  logic [2:0]               peak_positive;
  logic signed [13:0]       rise;
  logic signed [13:0]       fall;
  logic [12:0]              curvature;
  logic                     term_valid;
  logic [13:0]              dividend;
  logic [13:0]              divisor;
  logic [3:0]               term_lane;
  logic                     term_interp_off;
  logic                     term_positive;
  logic                     term_toward_upper;
  logic [13:0]              term_margin;
  logic [9:0]               term_gate;
  logic [7:0]               term_trace;
  logic [7:0]               quotient;
  logic                     quotient_done;
  logic [8:0]               magnitude;

  // Leading one and mantissa
  function automatic logic [10:0] normalize(input logic [18:0] value);
    logic [4:0] exponent;
    exponent = '0;
    for (int position = 1; position < 19; position++) begin
      if (value[position]) begin
        exponent = 5'(position);
      end
    end
    return {exponent, 6'((value << (5'd18 - exponent)) >> 12)};
  endfunction

  // Logarithm from the table
  function automatic logic [10:0] log2_fixed(input logic [10:0] normal);
    return {normal[10:6], LOG_TABLE[normal[5:0]]};
  endfunction

  // First maximum of four
  // A later entry wins only when strictly greater, so ties go to the lowest lane.
  function automatic logic [1:0] first_peak(
    input logic signed [12:0] score0,
    input logic signed [12:0] score1,
    input logic signed [12:0] score2,
    input logic signed [12:0] score3
  );
    logic above01;
    logic above02;
    logic above03;
    logic above12;
    logic above13;
    logic above23;
    logic wins1;
    logic wins2;
    logic wins3;
    above01 = score0 >= score1;
    above02 = score0 >= score2;
    above03 = score0 >= score3;
    above12 = score1 >= score2;
    above13 = score1 >= score3;
    above23 = score2 >= score3;
    wins1   = ~above01 & above12 & above13;
    wins2   = ~above02 & ~above12 & above23;
    wins3   = ~above03 & ~above13 & ~above23;
    return {wins2 | wins3, wins1 | wins3};
  endfunction

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid   <= 1'b0;
      score_valid <= 1'b0;
      group_valid <= 1'b0;
      peak_valid  <= 1'b0;
      term_valid  <= 1'b0;
      est_valid   <= 1'b0;
    end else begin
      log_valid   <= sum_valid;
      score_valid <= log_valid;
      group_valid <= score_valid;
      peak_valid  <= group_valid;
      term_valid  <= peak_valid;
      est_valid   <= quotient_done;
    end
  end

  // Logarithms, stage 1
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        positive[lane]           <= ~correlation[lane][19] & (correlation[lane] != 20'd0);
        normal_correlation[lane] <= normalize(correlation[lane][18:0]);
        normal_energy[lane]      <= normalize(reference_energy[lane]);
      end
      normal_signal <= normalize(signal_energy);
    end
  end

  // Logarithms, stage 2, and lane scores
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      log_correlation[lane] = log2_fixed(normal_correlation[lane]);
      log_energy[lane]      = log2_fixed(normal_energy[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        score[lane] <= positive[lane] ? {1'b0, log_correlation[lane], 1'b0} - {2'b00, log_energy[lane]} : NO_SCORE;
      end
      log_signal <= log2_fixed(normal_signal);
    end
  end

  // Score entries
  // Lane k sits in entry k + 1, and the guard entries around the lanes hold the lowest score, so every
  // group has four entries and the neighbours of its best lane always exist. A guard never wins and
  // neighbours only an end lane, where interpolation is off.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    if (entry >= 1 && entry <= LANES) begin : gen_lane
      assign entry_score[entry]    = score[entry - 1];
      assign entry_positive[entry] = positive[entry - 1];
    end else begin : gen_guard
      assign entry_score[entry]    = NO_SCORE;
      assign entry_positive[entry] = 1'b0;
    end
  end

  // Peak search, stage 1
  // Each group also takes the neighbours of its best lane, so that the next stage only chooses among four.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_pick[group] = first_peak(entry_score[4 * group + 1], entry_score[4 * group + 2], entry_score[4 * group + 3], entry_score[4 * group + 4]);
      pick_entry[group] = ENTRY_BITS'(4 * group + 1) + ENTRY_BITS'(group_pick[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_lane[group]     <= group_pick[group];
        group_score[group]    <= entry_score[pick_entry[group]];
        group_lower[group]    <= entry_score[pick_entry[group] - ENTRY_BITS'(1)];
        group_upper[group]    <= entry_score[pick_entry[group] + ENTRY_BITS'(1)];
        group_positive[group] <= {entry_positive[pick_entry[group] + ENTRY_BITS'(1)], entry_positive[pick_entry[group]], entry_positive[pick_entry[group] - ENTRY_BITS'(1)]};
      end
    end
  end

  // Peak search, stage 2
  for (genvar group = 0; group < 4; group++) begin : gen_final
    if (group < GROUPS) begin : gen_used
      assign final_score[group] = group_score[group];
    end else begin : gen_unused
      assign final_score[group] = NO_GROUP;
    end
  end

  assign winner = first_peak(final_score[0], final_score[1], final_score[2], final_score[3]);

  always_ff @(posedge clk) begin
    if (group_valid) begin
      peak_lane     <= {winner, group_lane[winner]};
      peak_score    <= final_score[winner];
      lower_score   <= group_lower[winner];
      upper_score   <= group_upper[winner];
      peak_positive <= group_positive[winner];
    end
  end

  // Interpolation terms
  // Stage registers hold for a whole gate slot, so this stage reads the signal logarithm and the gate late.
  assign rise      = 14'(lower_score) - 14'(upper_score);
  assign fall      = 14'(upper_score) - 14'(lower_score);
  assign curvature = 13'(14'(peak_score) - 14'(lower_score) + 14'(peak_score) - 14'(upper_score));

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      dividend          <= rise[13] ? fall : rise;
      divisor           <= {curvature, 1'b0};
      term_lane         <= peak_lane;
      term_interp_off   <= (peak_lane == 4'd0) | (peak_lane == 4'(LANES - 1)) | ~&peak_positive;
      term_positive     <= peak_positive[1];
      term_toward_upper <= rise[13];
      term_margin       <= 14'(peak_score) - 14'({1'b0, log_signal});
      term_gate         <= sum_gate;
      term_trace        <= sum_trace;
    end
  end

  // Divide
  xcor_divider #(
    .WIDTH (14)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (term_valid),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (quotient),
    .done     (quotient_done)
  );

  // Result register
  // Terms hold for a whole gate slot, which is exactly as long as the divide.
  assign magnitude = term_interp_off ? 9'd0 : {1'b0, quotient};

  always_ff @(posedge clk) begin
    if (quotient_done) begin
      est_gate       <= term_gate;
      est_trace      <= term_trace;
      est_peak       <= {1'b0, term_lane} - 5'(LANES / 2);
      est_offset     <= term_toward_upper ? magnitude : 9'd0 - magnitude;
      est_interp_off <= term_interp_off;
      est_positive   <= term_positive;
      est_margin     <= term_margin;
    end
  end

  // Check gate spacing
  assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !(log_valid | score_valid | group_valid | peak_valid | term_valid));

  // Check the peak against every lane
  // Gates whose sums are unknown, as in the first trace over an uninitialized reference, are skipped.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_peak_check
    assert property (@(posedge clk) disable iff (!rst_n) term_valid && !$isunknown({term_lane, score[lane], score[term_lane]}) |-> score[lane] <= score[term_lane]);
    if (lane < LANES - 1) begin : gen_lower
      assert property (@(posedge clk) disable iff (!rst_n) term_valid && !$isunknown({term_lane, score[lane], score[term_lane]}) && lane < term_lane |-> score[lane] < score[term_lane]);
    end
  end

  // Check the quotient range
  assert property (@(posedge clk) disable iff (!rst_n) term_valid && !$isunknown({term_interp_off, dividend, divisor}) && !term_interp_off |-> divisor != 14'd0 && {dividend, 1'b0} <= {1'b0, divisor});

endmodule
