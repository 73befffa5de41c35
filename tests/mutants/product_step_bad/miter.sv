// Strain product step of gate control, for the estimator mutants
// The estimator mutants' proofs hold, in every cycle, est_valid, est_gate, est_trace,
// est_interp_off, est_positive and est_margin equal in both copies, and est_peak and est_offset
// equal whenever est_valid is high. This proof assumes only that at the inputs of two copies
// of gate control, and proves their outputs equal as the block reads them, word_data with
// word_valid included. Copy b is the same module under another name (mutant.patch renames it).
//
// The proof script cuts the four strain product registers of copies a and b free (cutpoint), so
// the solver does not compare two multipliers bit by bit. In their place the miter assumes
// congruence: equal operands at one edge give equal products at the next. Copies c and d, of the
// same two modules and left whole, prove that each product register loads exactly
// 25'(decide_report * {0, one byte of decide_scale}) at every edge, which makes the assumption
// hold for a and b.
module miter #(
  parameter int LANES = 12
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   pre_valid,
  input logic                   pre_in_trace,
  input logic [9:0]             pre_gate,
  input logic [2:0]             pre_index,
  input logic [31:0]            state_even,
  input logic [31:0]            state_odd,
  input logic                   est_valid,
  input logic [9:0]             est_gate,
  input logic [7:0]             est_trace,
  input logic [4:0]             a_est_peak,
  input logic [4:0]             b_est_peak,
  input logic [8:0]             a_est_offset,
  input logic [8:0]             b_est_offset,
  input logic                   est_interp_off,
  input logic                   est_positive,
  input logic [13:0]            est_margin,
  input logic [15:0]            thr,
  input logic [15:0]            scale,
  input logic [2:0]             age_limit,
  input logic                   refresh_all
);

  logic        a_ready;
  logic        a_sweep;
  logic [8:0]  a_sweep_row;
  logic        a_state_read_even;
  logic        a_state_read_odd;
  logic [8:0]  a_state_read_row;
  logic        a_ref_read;
  logic [11:0] a_ref_word;
  logic [2:0]  a_ref_slot;
  logic        a_trace_select;
  logic        a_state_write;
  logic [9:0]  a_state_write_gate;
  logic [31:0] a_state_write_data;
  logic        a_refresh;
  logic [9:0]  a_refresh_gate;
  logic        a_word_valid;
  logic [31:0] a_word_data;

  logic        b_ready;
  logic        b_sweep;
  logic [8:0]  b_sweep_row;
  logic        b_state_read_even;
  logic        b_state_read_odd;
  logic [8:0]  b_state_read_row;
  logic        b_ref_read;
  logic [11:0] b_ref_word;
  logic [2:0]  b_ref_slot;
  logic        b_trace_select;
  logic        b_state_write;
  logic [9:0]  b_state_write_gate;
  logic [31:0] b_state_write_data;
  logic        b_refresh;
  logic [9:0]  b_refresh_gate;
  logic        b_word_valid;
  logic [31:0] b_word_data;

  logic        c_ready;
  logic        c_sweep;
  logic [8:0]  c_sweep_row;
  logic        c_state_read_even;
  logic        c_state_read_odd;
  logic [8:0]  c_state_read_row;
  logic        c_ref_read;
  logic [11:0] c_ref_word;
  logic [2:0]  c_ref_slot;
  logic        c_trace_select;
  logic        c_state_write;
  logic [9:0]  c_state_write_gate;
  logic [31:0] c_state_write_data;
  logic        c_refresh;
  logic [9:0]  c_refresh_gate;
  logic        c_word_valid;
  logic [31:0] c_word_data;

  logic        d_ready;
  logic        d_sweep;
  logic [8:0]  d_sweep_row;
  logic        d_state_read_even;
  logic        d_state_read_odd;
  logic [8:0]  d_state_read_row;
  logic        d_ref_read;
  logic [11:0] d_ref_word;
  logic [2:0]  d_ref_slot;
  logic        d_trace_select;
  logic        d_state_write;
  logic [9:0]  d_state_write_gate;
  logic [31:0] d_state_write_data;
  logic        d_refresh;
  logic [9:0]  d_refresh_gate;
  logic        d_word_valid;
  logic [31:0] d_word_data;

  // Copies for the comparison: a is gate control, b the same module renamed
  xcor_gatectl #(
    .LANES (LANES)
  ) a (
    .clk              (clk),
    .rst_n            (rst_n),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (a_est_peak),
    .est_offset       (a_est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .ready            (a_ready),
    .sweep            (a_sweep),
    .sweep_row        (a_sweep_row),
    .state_read_even  (a_state_read_even),
    .state_read_odd   (a_state_read_odd),
    .state_read_row   (a_state_read_row),
    .ref_read         (a_ref_read),
    .ref_word         (a_ref_word),
    .ref_slot         (a_ref_slot),
    .trace_select     (a_trace_select),
    .state_write      (a_state_write),
    .state_write_gate (a_state_write_gate),
    .state_write_data (a_state_write_data),
    .refresh          (a_refresh),
    .refresh_gate     (a_refresh_gate),
    .word_valid       (a_word_valid),
    .word_data        (a_word_data)
  );

  xcor_gatectl_mutant #(
    .LANES (LANES)
  ) b (
    .clk              (clk),
    .rst_n            (rst_n),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (b_est_peak),
    .est_offset       (b_est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .ready            (b_ready),
    .sweep            (b_sweep),
    .sweep_row        (b_sweep_row),
    .state_read_even  (b_state_read_even),
    .state_read_odd   (b_state_read_odd),
    .state_read_row   (b_state_read_row),
    .ref_read         (b_ref_read),
    .ref_word         (b_ref_word),
    .ref_slot         (b_ref_slot),
    .trace_select     (b_trace_select),
    .state_write      (b_state_write),
    .state_write_gate (b_state_write_gate),
    .state_write_data (b_state_write_data),
    .refresh          (b_refresh),
    .refresh_gate     (b_refresh_gate),
    .word_valid       (b_word_valid),
    .word_data        (b_word_data)
  );

  // Copies for the product function, with the inputs of a and b
  xcor_gatectl #(
    .LANES (LANES)
  ) c (
    .clk              (clk),
    .rst_n            (rst_n),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (a_est_peak),
    .est_offset       (a_est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .ready            (c_ready),
    .sweep            (c_sweep),
    .sweep_row        (c_sweep_row),
    .state_read_even  (c_state_read_even),
    .state_read_odd   (c_state_read_odd),
    .state_read_row   (c_state_read_row),
    .ref_read         (c_ref_read),
    .ref_word         (c_ref_word),
    .ref_slot         (c_ref_slot),
    .trace_select     (c_trace_select),
    .state_write      (c_state_write),
    .state_write_gate (c_state_write_gate),
    .state_write_data (c_state_write_data),
    .refresh          (c_refresh),
    .refresh_gate     (c_refresh_gate),
    .word_valid       (c_word_valid),
    .word_data        (c_word_data)
  );

  xcor_gatectl_mutant #(
    .LANES (LANES)
  ) d (
    .clk              (clk),
    .rst_n            (rst_n),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (b_est_peak),
    .est_offset       (b_est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .ready            (d_ready),
    .sweep            (d_sweep),
    .sweep_row        (d_sweep_row),
    .state_read_even  (d_state_read_even),
    .state_read_odd   (d_state_read_odd),
    .state_read_row   (d_state_read_row),
    .ref_read         (d_ref_read),
    .ref_word         (d_ref_word),
    .ref_slot         (d_ref_slot),
    .trace_select     (d_trace_select),
    .state_write      (d_state_write),
    .state_write_gate (d_state_write_gate),
    .state_write_data (d_state_write_data),
    .refresh          (d_refresh),
    .refresh_gate     (d_refresh_gate),
    .word_valid       (d_word_valid),
    .word_data        (d_word_data)
  );

  // The relation that the estimator mutants' proofs hold at the estimator's outputs
  always_comb begin
    assume (est_valid -> a_est_peak == b_est_peak);
    assume (est_valid -> a_est_offset == b_est_offset);
  end

  // Start both copies in one state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (a.timer == b.timer);
      assume (a.ready == b.ready);
      assume (a.prefetch == b.prefetch);
      assume (a.read_gate == b.read_gate);
      assume (a.read_gate_below == b.read_gate_below);
      assume (a.read_gate_above == b.read_gate_above);
      assume (a.slot == b.slot);
      assume (a.decide_slot == b.decide_slot);
      assume (a.decide_state == b.decide_state);
      assume (a.decide_base == b.decide_base);
      assume (a.decide_bad == b.decide_bad);
      assume (a.decide_valid == b.decide_valid);
      assume (a.decide_gate == b.decide_gate);
      assume (a.decide_trace == b.decide_trace);
      assume (a.decide_refresh == b.decide_refresh);
      assume (a.decide_cumulative == b.decide_cumulative);
      assume (a.decide_age == b.decide_age);
      assume (a.decide_shift == b.decide_shift);
      assume (a.decide_scale == b.decide_scale);
      assume (a.decide_offset == b.decide_offset);
      assume (a.decide_report == b.decide_report);
      assume (a.decide_flag == b.decide_flag);
      assume (a.product_valid == b.product_valid);
      assume (a.word_valid == b.word_valid);
      assume (a.product_gate == b.product_gate);
      assume (a.product_trace == b.product_trace);
      assume (a.product_flag == b.product_flag);
      assume (a.product_low == b.product_low);
      assume (a.product_high == b.product_high);
      assume (a.word_gate == b.word_gate);
      assume (a.word_trace == b.word_trace);
      assume (a.word_flag == b.word_flag);
      assume (a.scaled == b.scaled);
    end
  end

  // Operands of the strain product at the last edge, in each copy
  logic signed [16:0] a_past_report, b_past_report, c_past_report, d_past_report;
  logic [15:0]        a_past_scale, b_past_scale, c_past_scale, d_past_scale;

  always_ff @(posedge clk) begin
    a_past_report <= a.decide_report;
    b_past_report <= b.decide_report;
    c_past_report <= c.decide_report;
    d_past_report <= d.decide_report;
    a_past_scale  <= a.decide_scale;
    b_past_scale  <= b.decide_scale;
    c_past_scale  <= c.decide_scale;
    d_past_scale  <= d.decide_scale;
  end

  // Congruence of the cut product registers of a and b
  always_comb begin
    if (!first && a_past_report == b_past_report && a_past_scale[7:0] == b_past_scale[7:0]) begin
      assume (a.product_low == b.product_low);
    end
    if (!first && a_past_report == b_past_report && a_past_scale[15:8] == b_past_scale[15:8]) begin
      assume (a.product_high == b.product_high);
    end
  end

  // The product function of both modules, which makes the congruence hold
  always_comb begin
    if (!first) begin
      function_low_a: assert (c.product_low == 25'(c_past_report * $signed({1'b0, c_past_scale[7:0]})));
      function_high_a: assert (c.product_high == 25'(c_past_report * $signed({1'b0, c_past_scale[15:8]})));
      function_low_b: assert (d.product_low == 25'(d_past_report * $signed({1'b0, d_past_scale[7:0]})));
      function_high_b: assert (d.product_high == 25'(d_past_report * $signed({1'b0, d_past_scale[15:8]})));
    end
  end

  // Compare the outputs of gate control as the block reads them
  // The gate-state banks take state_write_data only with state_write, the host port takes
  // word_data only with word_valid.
  always_comb begin
    output_ready: assert (a_ready == b_ready);
    output_sweep: assert (a_sweep == b_sweep);
    output_sweep_row: assert (a_sweep_row == b_sweep_row);
    output_state_read_even: assert (a_state_read_even == b_state_read_even);
    output_state_read_odd: assert (a_state_read_odd == b_state_read_odd);
    output_state_read_row: assert (a_state_read_row == b_state_read_row);
    output_ref_read: assert (a_ref_read == b_ref_read);
    output_ref_word: assert (a_ref_word == b_ref_word);
    output_ref_slot: assert (a_ref_slot == b_ref_slot);
    output_trace_select: assert (a_trace_select == b_trace_select);
    output_state_write: assert (a_state_write == b_state_write);
    output_state_write_gate: assert (a_state_write_gate == b_state_write_gate);
    output_state_write_data: assert (a_state_write -> a_state_write_data == b_state_write_data);
    output_refresh: assert (a_refresh == b_refresh);
    output_refresh_gate: assert (a_refresh_gate == b_refresh_gate);
    output_word_valid: assert (a_word_valid == b_word_valid);
    output_word_data: assert (a_word_valid -> a_word_data == b_word_data);
  end

  // Hold the two copies in step
  // This is the invariant of the induction: every register agrees, except the decision registers
  // fed from est_peak and est_offset, which agree while decide_valid is high, and the product
  // and scaled registers, which agree while their valid bit is high.
  always_comb begin
    assert (a.timer == b.timer);
    assert (a.ready == b.ready);
    assert (a.prefetch == b.prefetch);
    assert (a.read_gate == b.read_gate);
    assert (a.read_gate_below == b.read_gate_below);
    assert (a.read_gate_above == b.read_gate_above);
    assert (a.slot == b.slot);
    assert (a.decide_slot == b.decide_slot);
    assert (a.decide_state == b.decide_state);
    assert (a.decide_base == b.decide_base);
    assert (a.decide_bad == b.decide_bad);
    assert (a.decide_valid == b.decide_valid);
    assert (a.decide_gate == b.decide_gate);
    assert (a.decide_trace == b.decide_trace);
    assert (a.decide_valid -> a.decide_refresh == b.decide_refresh);
    assert (a.decide_cumulative == b.decide_cumulative);
    assert (a.decide_age == b.decide_age);
    assert (a.decide_valid -> a.decide_shift == b.decide_shift);
    assert (a.decide_scale == b.decide_scale);
    assert (a.decide_valid -> a.decide_offset == b.decide_offset);
    assert (a.decide_valid -> a.decide_report == b.decide_report);
    assert (a.decide_flag == b.decide_flag);
    assert (a.product_valid == b.product_valid);
    assert (a.word_valid == b.word_valid);
    assert (a.product_gate == b.product_gate);
    assert (a.product_trace == b.product_trace);
    assert (a.product_flag == b.product_flag);
    assert (a.product_valid -> a.product_low == b.product_low);
    assert (a.product_valid -> a.product_high == b.product_high);
    assert (a.word_gate == b.word_gate);
    assert (a.word_trace == b.word_trace);
    assert (a.word_flag == b.word_flag);
    assert (a.word_valid -> a.scaled == b.scaled);
  end

endmodule
