// Input stage against its mutant with pair_valid never reset
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [27:0] smp_data,
  input logic        smp_trigger,
  input logic        ready
);

  logic        gold_trigger_accept;
  logic [7:0]  gold_trigger_trace;
  logic        gold_trigger_ignored;
  logic        gold_port_valid;
  logic [27:0] gold_port_data;
  logic        gold_pair_valid;
  logic        gold_pair_in_trace;
  logic [9:0]  gold_pair_gate;
  logic [2:0]  gold_pair_index;
  logic [7:0]  gold_pair_trace;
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

  logic        mutant_trigger_accept;
  logic [7:0]  mutant_trigger_trace;
  logic        mutant_trigger_ignored;
  logic        mutant_port_valid;
  logic [27:0] mutant_port_data;
  logic        mutant_pair_valid;
  logic        mutant_pair_in_trace;
  logic [9:0]  mutant_pair_gate;
  logic [2:0]  mutant_pair_index;
  logic [7:0]  mutant_pair_trace;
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

  // Input stage and its only reader, the filter, in each copy
  xcor_input gold_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_trigger     (smp_trigger),
    .ready           (ready),
    .trigger_accept  (gold_trigger_accept),
    .trigger_trace   (gold_trigger_trace),
    .trigger_ignored (gold_trigger_ignored),
    .port_valid      (gold_port_valid),
    .port_data       (gold_port_data),
    .pair_valid      (gold_pair_valid),
    .pair_in_trace   (gold_pair_in_trace),
    .pair_gate       (gold_pair_gate),
    .pair_index      (gold_pair_index),
    .pair_trace      (gold_pair_trace)
  );

  xcor_fir gold_fir (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (gold_port_valid),
    .port_data     (gold_port_data),
    .pair_valid    (gold_pair_valid),
    .pair_in_trace (gold_pair_in_trace),
    .pair_gate     (gold_pair_gate),
    .pair_index    (gold_pair_index),
    .pair_trace    (gold_pair_trace),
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

  xcor_input_mutant mutant_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_trigger     (smp_trigger),
    .ready           (ready),
    .trigger_accept  (mutant_trigger_accept),
    .trigger_trace   (mutant_trigger_trace),
    .trigger_ignored (mutant_trigger_ignored),
    .port_valid      (mutant_port_valid),
    .port_data       (mutant_port_data),
    .pair_valid      (mutant_pair_valid),
    .pair_in_trace   (mutant_pair_in_trace),
    .pair_gate       (mutant_pair_gate),
    .pair_index      (mutant_pair_index),
    .pair_trace      (mutant_pair_trace)
  );

  xcor_fir mutant_fir (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (mutant_port_valid),
    .port_data     (mutant_port_data),
    .pair_valid    (mutant_pair_valid),
    .pair_in_trace (mutant_pair_in_trace),
    .pair_gate     (mutant_pair_gate),
    .pair_index    (mutant_pair_index),
    .pair_trace    (mutant_pair_trace),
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

  // Start both copies in one state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (gold_input.port_valid == mutant_input.port_valid);
      assume (gold_input.port_trigger == mutant_input.port_trigger);
      assume (gold_input.port_data == mutant_input.port_data);
      assume (gold_input.trigger_accept == mutant_input.trigger_accept);
      assume (gold_input.trigger_ignored == mutant_input.trigger_ignored);
      assume (gold_input.running == mutant_input.running);
      assume (gold_input.pair_count == mutant_input.pair_count);
      assume (gold_input.trace_count == mutant_input.trace_count);
      assume (gold_input.pair_valid == mutant_input.pair_valid);
      assume (gold_input.pair_in_trace == mutant_input.pair_in_trace);
      assume (gold_input.pair_gate == mutant_input.pair_gate);
      assume (gold_input.pair_index == mutant_input.pair_index);
      assume (gold_input.pair_trace == mutant_input.pair_trace);
      assume (gold_fir.history == mutant_fir.history);
      assume (gold_fir.group0 == mutant_fir.group0);
      assume (gold_fir.group1 == mutant_fir.group1);
      assume (gold_fir.group2 == mutant_fir.group2);
      assume (gold_fir.group3 == mutant_fir.group3);
      assume (gold_fir.rounded == mutant_fir.rounded);
      assume (gold_fir.filt_data == mutant_fir.filt_data);
      assume (gold_fir.sum_valid == mutant_fir.sum_valid);
      assume (gold_fir.sum_in_trace == mutant_fir.sum_in_trace);
      assume (gold_fir.sum_gate == mutant_fir.sum_gate);
      assume (gold_fir.sum_index == mutant_fir.sum_index);
      assume (gold_fir.sum_trace == mutant_fir.sum_trace);
      assume (gold_fir.pre_valid == mutant_fir.pre_valid);
      assume (gold_fir.pre_in_trace == mutant_fir.pre_in_trace);
      assume (gold_fir.pre_gate == mutant_fir.pre_gate);
      assume (gold_fir.pre_index == mutant_fir.pre_index);
      assume (gold_fir.pre_trace == mutant_fir.pre_trace);
      assume (gold_fir.filt_valid == mutant_fir.filt_valid);
      assume (gold_fir.filt_in_trace == mutant_fir.filt_in_trace);
      assume (gold_fir.filt_gate == mutant_fir.filt_gate);
      assume (gold_fir.filt_index == mutant_fir.filt_index);
      assume (gold_fir.filt_trace == mutant_fir.filt_trace);
    end
  end

  // Compare every output but pair_valid, which only the filter reads
  always_comb begin
    output_trigger_accept: assert (gold_trigger_accept == mutant_trigger_accept);
    output_trigger_trace: assert (gold_trigger_trace == mutant_trigger_trace);
    output_trigger_ignored: assert (gold_trigger_ignored == mutant_trigger_ignored);
    output_port_valid: assert (gold_port_valid == mutant_port_valid);
    output_port_data: assert (gold_port_data == mutant_port_data);
    output_pair_in_trace: assert (gold_pair_in_trace == mutant_pair_in_trace);
    output_pair_gate: assert (gold_pair_gate == mutant_pair_gate);
    output_pair_index: assert (gold_pair_index == mutant_pair_index);
    output_pair_trace: assert (gold_pair_trace == mutant_pair_trace);
    output_pre_valid: assert (gold_pre_valid == mutant_pre_valid);
    output_pre_in_trace: assert (gold_pre_in_trace == mutant_pre_in_trace);
    output_pre_gate: assert (gold_pre_gate == mutant_pre_gate);
    output_pre_index: assert (gold_pre_index == mutant_pre_index);
    output_filt_valid: assert (gold_filt_valid == mutant_filt_valid);
    output_filt_data: assert (gold_filt_data == mutant_filt_data);
    output_filt_in_trace: assert (gold_filt_in_trace == mutant_filt_in_trace);
    output_filt_gate: assert (gold_filt_gate == mutant_filt_gate);
    output_filt_index: assert (gold_filt_index == mutant_filt_index);
    output_filt_trace: assert (gold_filt_trace == mutant_filt_trace);
  end

  // Hold the two copies in step
  // This is the invariant of the induction. Every register agrees, pair_valid only while the
  // reset is off, because the reset clears it in the original alone.
  always_comb begin
    assert (gold_input.port_valid == mutant_input.port_valid);
    assert (gold_input.port_trigger == mutant_input.port_trigger);
    assert (gold_input.port_data == mutant_input.port_data);
    assert (gold_input.trigger_accept == mutant_input.trigger_accept);
    assert (gold_input.trigger_ignored == mutant_input.trigger_ignored);
    assert (gold_input.running == mutant_input.running);
    assert (gold_input.pair_count == mutant_input.pair_count);
    assert (gold_input.trace_count == mutant_input.trace_count);
    assert (rst_n -> gold_input.pair_valid == mutant_input.pair_valid);
    assert (gold_input.pair_in_trace == mutant_input.pair_in_trace);
    assert (gold_input.pair_gate == mutant_input.pair_gate);
    assert (gold_input.pair_index == mutant_input.pair_index);
    assert (gold_input.pair_trace == mutant_input.pair_trace);
    assert (gold_fir.history == mutant_fir.history);
    assert (gold_fir.group0 == mutant_fir.group0);
    assert (gold_fir.group1 == mutant_fir.group1);
    assert (gold_fir.group2 == mutant_fir.group2);
    assert (gold_fir.group3 == mutant_fir.group3);
    assert (gold_fir.rounded == mutant_fir.rounded);
    assert (gold_fir.filt_data == mutant_fir.filt_data);
    assert (gold_fir.sum_valid == mutant_fir.sum_valid);
    assert (gold_fir.sum_in_trace == mutant_fir.sum_in_trace);
    assert (gold_fir.sum_gate == mutant_fir.sum_gate);
    assert (gold_fir.sum_index == mutant_fir.sum_index);
    assert (gold_fir.sum_trace == mutant_fir.sum_trace);
    assert (gold_fir.pre_valid == mutant_fir.pre_valid);
    assert (gold_fir.pre_in_trace == mutant_fir.pre_in_trace);
    assert (gold_fir.pre_gate == mutant_fir.pre_gate);
    assert (gold_fir.pre_index == mutant_fir.pre_index);
    assert (gold_fir.pre_trace == mutant_fir.pre_trace);
    assert (gold_fir.filt_valid == mutant_fir.filt_valid);
    assert (gold_fir.filt_in_trace == mutant_fir.filt_in_trace);
    assert (gold_fir.filt_gate == mutant_fir.filt_gate);
    assert (gold_fir.filt_index == mutant_fir.filt_index);
    assert (gold_fir.filt_trace == mutant_fir.filt_trace);
  end

endmodule
