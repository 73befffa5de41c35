// Filter against its mutant with sum_in_trace never reset
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [27:0] smp_data,
  input logic        smp_trigger,
  input logic        ready
);

  logic        port_valid;
  logic [27:0] port_data;
  logic        pair_valid;
  logic        pair_in_trace;
  logic [9:0]  pair_gate;
  logic [2:0]  pair_index;
  logic [7:0]  pair_trace;

  logic        gold_pre_valid;
  logic        gold_pre_in_trace;
  logic [9:0]  gold_pre_gate;
  logic [2:0]  gold_pre_index;
  logic        gold_filt_valid;
  logic [15:0] gold_filt_data;
  logic        gold_filt_in_trace;
  logic [9:0]  gold_filt_gate;
  logic [2:0]  gold_filt_index;
  logic [7:0]  gold_filt_trace;

  logic        mutant_pre_valid;
  logic        mutant_pre_in_trace;
  logic [9:0]  mutant_pre_gate;
  logic [2:0]  mutant_pre_index;
  logic        mutant_filt_valid;
  logic [15:0] mutant_filt_data;
  logic        mutant_filt_in_trace;
  logic [9:0]  mutant_filt_gate;
  logic [2:0]  mutant_filt_index;
  logic [7:0]  mutant_filt_trace;

  // Input stage shared by both filters
  xcor_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_trigger     (smp_trigger),
    .ready           (ready),
    .trigger_accept  (),
    .trigger_trace   (),
    .trigger_ignored (),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .pair_valid      (pair_valid),
    .pair_in_trace   (pair_in_trace),
    .pair_gate       (pair_gate),
    .pair_index      (pair_index),
    .pair_trace      (pair_trace)
  );

  xcor_fir gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .pair_valid    (pair_valid),
    .pair_in_trace (pair_in_trace),
    .pair_gate     (pair_gate),
    .pair_index    (pair_index),
    .pair_trace    (pair_trace),
    .pre_valid     (gold_pre_valid),
    .pre_in_trace  (gold_pre_in_trace),
    .pre_gate      (gold_pre_gate),
    .pre_index     (gold_pre_index),
    .filt_valid    (gold_filt_valid),
    .filt_data     (gold_filt_data),
    .filt_in_trace (gold_filt_in_trace),
    .filt_gate     (gold_filt_gate),
    .filt_index    (gold_filt_index),
    .filt_trace    (gold_filt_trace)
  );

  xcor_fir_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .pair_valid    (pair_valid),
    .pair_in_trace (pair_in_trace),
    .pair_gate     (pair_gate),
    .pair_index    (pair_index),
    .pair_trace    (pair_trace),
    .pre_valid     (mutant_pre_valid),
    .pre_in_trace  (mutant_pre_in_trace),
    .pre_gate      (mutant_pre_gate),
    .pre_index     (mutant_pre_index),
    .filt_valid    (mutant_filt_valid),
    .filt_data     (mutant_filt_data),
    .filt_in_trace (mutant_filt_in_trace),
    .filt_gate     (mutant_filt_gate),
    .filt_index    (mutant_filt_index),
    .filt_trace    (mutant_filt_trace)
  );

  // Start both filters in one state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (gold.history == mutant.history);
      assume (gold.group0 == mutant.group0);
      assume (gold.group1 == mutant.group1);
      assume (gold.group2 == mutant.group2);
      assume (gold.group3 == mutant.group3);
      assume (gold.rounded == mutant.rounded);
      assume (gold.filt_data == mutant.filt_data);
      assume (gold.sum_valid == mutant.sum_valid);
      assume (gold.sum_in_trace == mutant.sum_in_trace);
      assume (gold.sum_gate == mutant.sum_gate);
      assume (gold.sum_index == mutant.sum_index);
      assume (gold.sum_trace == mutant.sum_trace);
      assume (gold.pre_valid == mutant.pre_valid);
      assume (gold.pre_in_trace == mutant.pre_in_trace);
      assume (gold.pre_gate == mutant.pre_gate);
      assume (gold.pre_index == mutant.pre_index);
      assume (gold.pre_trace == mutant.pre_trace);
      assume (gold.filt_valid == mutant.filt_valid);
      assume (gold.filt_in_trace == mutant.filt_in_trace);
      assume (gold.filt_gate == mutant.filt_gate);
      assume (gold.filt_index == mutant.filt_index);
      assume (gold.filt_trace == mutant.filt_trace);
    end
  end

  // Compare every output
  always_comb begin
    output_pre_valid: assert (gold_pre_valid == mutant_pre_valid);
    output_filt_valid: assert (gold_filt_valid == mutant_filt_valid);
    output_pre_in_trace: assert (gold_pre_in_trace == mutant_pre_in_trace);
    output_pre_gate: assert (gold_pre_gate == mutant_pre_gate);
    output_pre_index: assert (gold_pre_index == mutant_pre_index);
    output_filt_data: assert (gold_filt_data == mutant_filt_data);
    output_filt_in_trace: assert (gold_filt_in_trace == mutant_filt_in_trace);
    output_filt_gate: assert (gold_filt_gate == mutant_filt_gate);
    output_filt_index: assert (gold_filt_index == mutant_filt_index);
    output_filt_trace: assert (gold_filt_trace == mutant_filt_trace);
  end

  // Hold the two filters in step
  // This is the invariant of the induction. Every register agrees, sum_in_trace only while the
  // reset is off, because the reset clears it in the original alone.
  always_comb begin
    assert (gold.history == mutant.history);
    assert (gold.group0 == mutant.group0);
    assert (gold.group1 == mutant.group1);
    assert (gold.group2 == mutant.group2);
    assert (gold.group3 == mutant.group3);
    assert (gold.rounded == mutant.rounded);
    assert (gold.filt_data == mutant.filt_data);
    assert (gold.sum_valid == mutant.sum_valid);
    assert (rst_n -> gold.sum_in_trace == mutant.sum_in_trace);
    assert (gold.sum_gate == mutant.sum_gate);
    assert (gold.sum_index == mutant.sum_index);
    assert (gold.sum_trace == mutant.sum_trace);
    assert (gold.pre_valid == mutant.pre_valid);
    assert (gold.pre_in_trace == mutant.pre_in_trace);
    assert (gold.pre_gate == mutant.pre_gate);
    assert (gold.pre_index == mutant.pre_index);
    assert (gold.pre_trace == mutant.pre_trace);
    assert (gold.filt_in_trace == mutant.filt_in_trace);
    assert (gold.filt_gate == mutant.filt_gate);
    assert (gold.filt_index == mutant.filt_index);
    assert (gold.filt_trace == mutant.filt_trace);
    assert (gold.filt_valid == mutant.filt_valid);
  end

endmodule
