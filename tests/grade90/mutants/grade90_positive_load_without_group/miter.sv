// Estimator and gate control against the mutant that loads peak_positive in every cycle without group_valid
module miter #(
  parameter int LANES = 12
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   sum_valid,
  input logic [9:0]             sum_gate,
  input logic [7:0]             sum_trace,
  input logic [LANES-1:0][19:0] correlation,
  input logic [LANES-1:0][18:0] reference_energy,
  input logic [18:0]            signal_energy,
  input logic                   pre_valid,
  input logic                   pre_in_trace,
  input logic [9:0]             pre_gate,
  input logic [2:0]             pre_index,
  input logic [31:0]            state_even,
  input logic [31:0]            state_odd,
  input logic [15:0]            thr,
  input logic [15:0]            scale,
  input logic [2:0]             age_limit,
  input logic                   refresh_all
);

  localparam int UNITS  = 6;
  localparam int SLOTS  = 5;
  localparam int GROUPS = (LANES + 3) / 4;

  logic        gold_est_valid;
  logic [9:0]  gold_est_gate;
  logic [7:0]  gold_est_trace;
  logic [4:0]  gold_est_peak;
  logic [8:0]  gold_est_offset;
  logic        gold_est_interp_off;
  logic        gold_est_positive;
  logic [13:0] gold_est_margin;
  logic        gold_ready;
  logic        gold_sweep;
  logic [8:0]  gold_sweep_row;
  logic        gold_state_read_even;
  logic        gold_state_read_odd;
  logic [8:0]  gold_state_read_row;
  logic        gold_ref_read;
  logic [11:0] gold_ref_word;
  logic [5:0]  gold_ref_banks;
  logic [2:0]  gold_ref_slot;
  logic        gold_trace_select;
  logic        gold_state_write;
  logic [9:0]  gold_state_write_gate;
  logic [31:0] gold_state_write_data;
  logic        gold_refresh;
  logic [9:0]  gold_refresh_gate;
  logic        gold_word_valid;
  logic [31:0] gold_word_data;

  logic        mutant_est_valid;
  logic [9:0]  mutant_est_gate;
  logic [7:0]  mutant_est_trace;
  logic [4:0]  mutant_est_peak;
  logic [8:0]  mutant_est_offset;
  logic        mutant_est_interp_off;
  logic        mutant_est_positive;
  logic [13:0] mutant_est_margin;
  logic        mutant_ready;
  logic        mutant_sweep;
  logic [8:0]  mutant_sweep_row;
  logic        mutant_state_read_even;
  logic        mutant_state_read_odd;
  logic [8:0]  mutant_state_read_row;
  logic        mutant_ref_read;
  logic [11:0] mutant_ref_word;
  logic [5:0]  mutant_ref_banks;
  logic [2:0]  mutant_ref_slot;
  logic        mutant_trace_select;
  logic        mutant_state_write;
  logic [9:0]  mutant_state_write_gate;
  logic [31:0] mutant_state_write_data;
  logic        mutant_refresh;
  logic [9:0]  mutant_refresh_gate;
  logic        mutant_word_valid;
  logic [31:0] mutant_word_data;

  // Estimator and its reader, gate control, in each copy
  xcor_estimator #(
    .LANES (LANES)
  ) gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .sum_valid        (sum_valid),
    .sum_gate         (sum_gate),
    .sum_trace        (sum_trace),
    .correlation      (correlation),
    .reference_energy (reference_energy),
    .signal_energy    (signal_energy),
    .est_valid        (gold_est_valid),
    .est_gate         (gold_est_gate),
    .est_trace        (gold_est_trace),
    .est_peak         (gold_est_peak),
    .est_offset       (gold_est_offset),
    .est_interp_off   (gold_est_interp_off),
    .est_positive     (gold_est_positive),
    .est_margin       (gold_est_margin)
  );

  xcor_gatectl #(
    .LANES (LANES)
  ) gold_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready            (gold_ready),
    .sweep            (gold_sweep),
    .sweep_row        (gold_sweep_row),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_read_even  (gold_state_read_even),
    .state_read_odd   (gold_state_read_odd),
    .state_read_row   (gold_state_read_row),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .ref_read         (gold_ref_read),
    .ref_word         (gold_ref_word),
    .ref_banks        (gold_ref_banks),
    .ref_slot         (gold_ref_slot),
    .est_valid        (gold_est_valid),
    .est_gate         (gold_est_gate),
    .est_trace        (gold_est_trace),
    .est_peak         (gold_est_peak),
    .est_offset       (gold_est_offset),
    .est_interp_off   (gold_est_interp_off),
    .est_positive     (gold_est_positive),
    .est_margin       (gold_est_margin),
    .trace_select     (gold_trace_select),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .state_write      (gold_state_write),
    .state_write_gate (gold_state_write_gate),
    .state_write_data (gold_state_write_data),
    .refresh          (gold_refresh),
    .refresh_gate     (gold_refresh_gate),
    .word_valid       (gold_word_valid),
    .word_data        (gold_word_data)
  );

  xcor_estimator_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .sum_valid        (sum_valid),
    .sum_gate         (sum_gate),
    .sum_trace        (sum_trace),
    .correlation      (correlation),
    .reference_energy (reference_energy),
    .signal_energy    (signal_energy),
    .est_valid        (mutant_est_valid),
    .est_gate         (mutant_est_gate),
    .est_trace        (mutant_est_trace),
    .est_peak         (mutant_est_peak),
    .est_offset       (mutant_est_offset),
    .est_interp_off   (mutant_est_interp_off),
    .est_positive     (mutant_est_positive),
    .est_margin       (mutant_est_margin)
  );

  xcor_gatectl #(
    .LANES (LANES)
  ) mutant_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready            (mutant_ready),
    .sweep            (mutant_sweep),
    .sweep_row        (mutant_sweep_row),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_read_even  (mutant_state_read_even),
    .state_read_odd   (mutant_state_read_odd),
    .state_read_row   (mutant_state_read_row),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .ref_read         (mutant_ref_read),
    .ref_word         (mutant_ref_word),
    .ref_banks        (mutant_ref_banks),
    .ref_slot         (mutant_ref_slot),
    .est_valid        (mutant_est_valid),
    .est_gate         (mutant_est_gate),
    .est_trace        (mutant_est_trace),
    .est_peak         (mutant_est_peak),
    .est_offset       (mutant_est_offset),
    .est_interp_off   (mutant_est_interp_off),
    .est_positive     (mutant_est_positive),
    .est_margin       (mutant_est_margin),
    .trace_select     (mutant_trace_select),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .state_write      (mutant_state_write),
    .state_write_gate (mutant_state_write_gate),
    .state_write_data (mutant_state_write_data),
    .refresh          (mutant_refresh),
    .refresh_gate     (mutant_refresh_gate),
    .word_valid       (mutant_word_valid),
    .word_data        (mutant_word_data)
  );

  // Valid bits of a gate from the first slot select to the peak register
  // Every stage passes its bit to the next at each edge, so a gate enters at the first and reaches the
  // peak register nine edges later.
  logic [9:0] gate_chain;

  assign gate_chain = {gold.peak_valid, gold.group_valid, gold.pick_valid, gold.slot_score[SLOTS-1], gold.slot_log[SLOTS-1],
                       gold.slot_select};

  // Take gates at least eight cycles apart
  // The estimator's own gate spacing assertion, which every bench run checks, is the assumption here.
  always_comb begin
    assume (!sum_valid || !(|gold.slot_select || |gold.slot_log || |gold.slot_score));
  end

  // Start both copies in one state
  // Arrays are compared element by element, so that each pair of registers is an equality of its own
  // that the solver can substitute.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume ((gate_chain & (gate_chain >> 1)) == '0);
      assume (!gold.peak_valid || gold.peak_positive == gold.final_positive[gold.winner]);
      assume (gold.slot_select == mutant.slot_select);
      assume (gold.slot_log == mutant.slot_log);
      assume (gold.slot_score == mutant.slot_score);
      assume (gold.positive == mutant.positive);
      for (int lane = 0; lane < LANES; lane++) begin
        assume (gold.captured_correlation[lane] == mutant.captured_correlation[lane]);
        assume (gold.captured_energy[lane] == mutant.captured_energy[lane]);
      end
      assume (gold.captured_signal == mutant.captured_signal);
      assume (gold.captured_gate == mutant.captured_gate);
      assume (gold.captured_trace == mutant.captured_trace);
      for (int unit = 0; unit < UNITS; unit++) begin
        assume (gold.unit_select[unit] == mutant.unit_select[unit]);
        assume (gold.unit_exponent[unit] == mutant.unit_exponent[unit]);
        assume (gold.unit_base[unit] == mutant.unit_base[unit]);
        assume (gold.unit_slope[unit] == mutant.unit_slope[unit]);
        assume (gold.unit_rest[unit] == mutant.unit_rest[unit]);
        assume (gold.unit_log[unit] == mutant.unit_log[unit]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assume (gold.score[lane] == mutant.score[lane]);
      end
      assume (gold.log_signal == mutant.log_signal);
      assume (gold.pick_valid == mutant.pick_valid);
      assume (gold.search_gate == mutant.search_gate);
      assume (gold.search_trace == mutant.search_trace);
      assume (gold.group_valid == mutant.group_valid);
      for (int group = 0; group < GROUPS; group++) begin
        assume (gold.group_pick[group] == mutant.group_pick[group]);
        assume (gold.group_lane[group] == mutant.group_lane[group]);
        assume (gold.group_score[group] == mutant.group_score[group]);
        assume (gold.group_lower[group] == mutant.group_lower[group]);
        assume (gold.group_upper[group] == mutant.group_upper[group]);
        assume (gold.group_positive[group] == mutant.group_positive[group]);
      end
      assume (gold.peak_valid == mutant.peak_valid);
      assume (gold.peak_lane == mutant.peak_lane);
      assume (gold.peak_score == mutant.peak_score);
      assume (gold.lower_score == mutant.lower_score);
      assume (gold.upper_score == mutant.upper_score);
      assume (gold.peak_positive == mutant.peak_positive);
      assume (gold.difference_valid == mutant.difference_valid);
      assume (gold.rise == mutant.rise);
      assume (gold.fall == mutant.fall);
      assume (gold.curvature == mutant.curvature);
      assume (gold.term_valid == mutant.term_valid);
      assume (gold.dividend == mutant.dividend);
      assume (gold.divisor == mutant.divisor);
      assume (gold.divisor_three == mutant.divisor_three);
      assume (gold.term_lane == mutant.term_lane);
      assume (gold.term_interp_off == mutant.term_interp_off);
      assume (gold.term_positive == mutant.term_positive);
      assume (gold.term_toward_upper == mutant.term_toward_upper);
      assume (gold.term_margin == mutant.term_margin);
      assume (gold.term_gate == mutant.term_gate);
      assume (gold.term_trace == mutant.term_trace);
      assume (gold.est_valid == mutant.est_valid);
      assume (gold.est_gate == mutant.est_gate);
      assume (gold.est_trace == mutant.est_trace);
      assume (gold.est_peak == mutant.est_peak);
      assume (gold.est_offset == mutant.est_offset);
      assume (gold.est_interp_off == mutant.est_interp_off);
      assume (gold.est_positive == mutant.est_positive);
      assume (gold.est_margin == mutant.est_margin);
      assume (gold.u_divider.remainder == mutant.u_divider.remainder);
      assume (gold.u_divider.upper_bits == mutant.u_divider.upper_bits);
      assume (gold.u_divider.steps_left == mutant.u_divider.steps_left);
      assume (gold.u_divider.done == mutant.u_divider.done);
      assume (gold_control.timer == mutant_control.timer);
      assume (gold_control.ready == mutant_control.ready);
      assume (gold_control.prefetch == mutant_control.prefetch);
      assume (gold_control.read_gate == mutant_control.read_gate);
      assume (gold_control.read_gate_below == mutant_control.read_gate_below);
      assume (gold_control.read_gate_above == mutant_control.read_gate_above);
      assume (gold_control.banks_below == mutant_control.banks_below);
      assume (gold_control.banks_here == mutant_control.banks_here);
      assume (gold_control.banks_above == mutant_control.banks_above);
      for (int entry = 0; entry < 4; entry++) begin
        assume (gold_control.slot[entry] == mutant_control.slot[entry]);
      end
      assume (gold_control.decide_slot == mutant_control.decide_slot);
      assume (gold_control.decide_state == mutant_control.decide_state);
      assume (gold_control.decide_base == mutant_control.decide_base);
      assume (gold_control.decide_bad == mutant_control.decide_bad);
      assume (gold_control.decide_valid == mutant_control.decide_valid);
      assume (gold_control.decide_gate == mutant_control.decide_gate);
      assume (gold_control.decide_trace == mutant_control.decide_trace);
      assume (gold_control.decide_refresh == mutant_control.decide_refresh);
      assume (gold_control.decide_cumulative == mutant_control.decide_cumulative);
      assume (gold_control.decide_age == mutant_control.decide_age);
      assume (gold_control.decide_shift == mutant_control.decide_shift);
      assume (gold_control.decide_scale == mutant_control.decide_scale);
      assume (gold_control.decide_offset == mutant_control.decide_offset);
      assume (gold_control.decide_report == mutant_control.decide_report);
      assume (gold_control.decide_flag == mutant_control.decide_flag);
      assume (gold_control.product_valid == mutant_control.product_valid);
      assume (gold_control.word_valid == mutant_control.word_valid);
      assume (gold_control.product_gate == mutant_control.product_gate);
      assume (gold_control.product_trace == mutant_control.product_trace);
      assume (gold_control.product_flag == mutant_control.product_flag);
      assume (gold_control.product_low == mutant_control.product_low);
      assume (gold_control.product_high == mutant_control.product_high);
      assume (gold_control.word_gate == mutant_control.word_gate);
      assume (gold_control.word_trace == mutant_control.word_trace);
      assume (gold_control.word_flag == mutant_control.word_flag);
      assume (gold_control.scaled == mutant_control.scaled);
    end
  end

  // Compare the outputs of gate control as the block reads them
  // The gate-state banks take state_write_data only with state_write. word_data is left out,
  // because neither solver finishes the strain product within 10 minutes. tests/mutants/product_step
  // proves that step from the estimator outputs that this proof holds.
  always_comb begin
    output_ready: assert (gold_ready == mutant_ready);
    output_sweep: assert (gold_sweep == mutant_sweep);
    output_sweep_row: assert (gold_sweep_row == mutant_sweep_row);
    output_state_read_even: assert (gold_state_read_even == mutant_state_read_even);
    output_state_read_odd: assert (gold_state_read_odd == mutant_state_read_odd);
    output_state_read_row: assert (gold_state_read_row == mutant_state_read_row);
    output_ref_read: assert (gold_ref_read == mutant_ref_read);
    output_ref_word: assert (gold_ref_word == mutant_ref_word);
    output_ref_banks: assert (gold_ref_banks == mutant_ref_banks);
    output_ref_slot: assert (gold_ref_slot == mutant_ref_slot);
    output_trace_select: assert (gold_trace_select == mutant_trace_select);
    output_state_write: assert (gold_state_write == mutant_state_write);
    output_state_write_gate: assert (gold_state_write_gate == mutant_state_write_gate);
    output_state_write_data: assert (gold_state_write -> gold_state_write_data == mutant_state_write_data);
    output_refresh: assert (gold_refresh == mutant_refresh);
    output_refresh_gate: assert (gold_refresh_gate == mutant_refresh_gate);
    output_word_valid: assert (gold_word_valid == mutant_word_valid);
  end

  // Hold the two copies in step
  // This is the invariant of the induction. Every register agrees except peak_positive, which
  // agrees when the interpolation terms read it. Two neighbours in the gate chain are never both
  // high, so the group registers still hold, after the peak register loads, the signs that it took,
  // and the mutant loads the same signs one edge later. The strain product registers are left out
  // with word_data.
  always_comb begin
    assert ((gate_chain & (gate_chain >> 1)) == '0);
    assert (!gold.peak_valid || gold.peak_positive == gold.final_positive[gold.winner]);
    assert (gold.slot_select == mutant.slot_select);
    assert (gold.slot_log == mutant.slot_log);
    assert (gold.slot_score == mutant.slot_score);
    assert (gold.positive == mutant.positive);
    for (int lane = 0; lane < LANES; lane++) begin
      assert (gold.captured_correlation[lane] == mutant.captured_correlation[lane]);
      assert (gold.captured_energy[lane] == mutant.captured_energy[lane]);
    end
    assert (gold.captured_signal == mutant.captured_signal);
    assert (gold.captured_gate == mutant.captured_gate);
    assert (gold.captured_trace == mutant.captured_trace);
    for (int unit = 0; unit < UNITS; unit++) begin
      assert (gold.unit_select[unit] == mutant.unit_select[unit]);
      assert (gold.unit_exponent[unit] == mutant.unit_exponent[unit]);
      assert (gold.unit_base[unit] == mutant.unit_base[unit]);
      assert (gold.unit_slope[unit] == mutant.unit_slope[unit]);
      assert (gold.unit_rest[unit] == mutant.unit_rest[unit]);
      assert (gold.unit_log[unit] == mutant.unit_log[unit]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      assert (gold.score[lane] == mutant.score[lane]);
    end
    assert (gold.log_signal == mutant.log_signal);
    assert (gold.pick_valid == mutant.pick_valid);
    assert (gold.search_gate == mutant.search_gate);
    assert (gold.search_trace == mutant.search_trace);
    assert (gold.group_valid == mutant.group_valid);
    for (int group = 0; group < GROUPS; group++) begin
      assert (gold.group_pick[group] == mutant.group_pick[group]);
      assert (gold.group_lane[group] == mutant.group_lane[group]);
      assert (gold.group_score[group] == mutant.group_score[group]);
      assert (gold.group_lower[group] == mutant.group_lower[group]);
      assert (gold.group_upper[group] == mutant.group_upper[group]);
      assert (gold.group_positive[group] == mutant.group_positive[group]);
    end
    assert (gold.peak_valid == mutant.peak_valid);
    assert (gold.peak_lane == mutant.peak_lane);
    assert (gold.peak_score == mutant.peak_score);
    assert (gold.lower_score == mutant.lower_score);
    assert (gold.upper_score == mutant.upper_score);
    assert (!gold.difference_valid || gold.peak_positive == mutant.peak_positive);
    assert (gold.difference_valid == mutant.difference_valid);
    assert (gold.rise == mutant.rise);
    assert (gold.fall == mutant.fall);
    assert (gold.curvature == mutant.curvature);
    assert (gold.term_valid == mutant.term_valid);
    assert (gold.dividend == mutant.dividend);
    assert (gold.divisor == mutant.divisor);
    assert (gold.divisor_three == mutant.divisor_three);
    assert (gold.term_lane == mutant.term_lane);
    assert (gold.term_interp_off == mutant.term_interp_off);
    assert (gold.term_positive == mutant.term_positive);
    assert (gold.term_toward_upper == mutant.term_toward_upper);
    assert (gold.term_margin == mutant.term_margin);
    assert (gold.term_gate == mutant.term_gate);
    assert (gold.term_trace == mutant.term_trace);
    assert (gold.est_valid == mutant.est_valid);
    assert (gold.est_gate == mutant.est_gate);
    assert (gold.est_trace == mutant.est_trace);
    assert (gold.est_peak == mutant.est_peak);
    assert (gold.est_offset == mutant.est_offset);
    assert (gold.est_interp_off == mutant.est_interp_off);
    assert (gold.est_positive == mutant.est_positive);
    assert (gold.est_margin == mutant.est_margin);
    assert (gold.u_divider.remainder == mutant.u_divider.remainder);
    assert (gold.u_divider.upper_bits == mutant.u_divider.upper_bits);
    assert (gold.u_divider.steps_left == mutant.u_divider.steps_left);
    assert (gold.u_divider.done == mutant.u_divider.done);
    assert (gold_control.timer == mutant_control.timer);
    assert (gold_control.ready == mutant_control.ready);
    assert (gold_control.prefetch == mutant_control.prefetch);
    assert (gold_control.read_gate == mutant_control.read_gate);
    assert (gold_control.read_gate_below == mutant_control.read_gate_below);
    assert (gold_control.read_gate_above == mutant_control.read_gate_above);
    assert (gold_control.banks_below == mutant_control.banks_below);
    assert (gold_control.banks_here == mutant_control.banks_here);
    assert (gold_control.banks_above == mutant_control.banks_above);
    for (int entry = 0; entry < 4; entry++) begin
      assert (gold_control.slot[entry] == mutant_control.slot[entry]);
    end
    assert (gold_control.decide_slot == mutant_control.decide_slot);
    assert (gold_control.decide_state == mutant_control.decide_state);
    assert (gold_control.decide_base == mutant_control.decide_base);
    assert (gold_control.decide_bad == mutant_control.decide_bad);
    assert (gold_control.decide_valid == mutant_control.decide_valid);
    assert (gold_control.decide_gate == mutant_control.decide_gate);
    assert (gold_control.decide_trace == mutant_control.decide_trace);
    assert (gold_control.decide_refresh == mutant_control.decide_refresh);
    assert (gold_control.decide_cumulative == mutant_control.decide_cumulative);
    assert (gold_control.decide_age == mutant_control.decide_age);
    assert (gold_control.decide_shift == mutant_control.decide_shift);
    assert (gold_control.decide_scale == mutant_control.decide_scale);
    assert (gold_control.decide_offset == mutant_control.decide_offset);
    assert (gold_control.decide_report == mutant_control.decide_report);
    assert (gold_control.decide_flag == mutant_control.decide_flag);
    assert (gold_control.product_valid == mutant_control.product_valid);
    assert (gold_control.word_valid == mutant_control.word_valid);
    assert (gold_control.product_gate == mutant_control.product_gate);
    assert (gold_control.product_trace == mutant_control.product_trace);
    assert (gold_control.product_flag == mutant_control.product_flag);
    assert (gold_control.word_gate == mutant_control.word_gate);
    assert (gold_control.word_trace == mutant_control.word_trace);
    assert (gold_control.word_flag == mutant_control.word_flag);
  end

endmodule
