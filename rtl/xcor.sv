// Rayleigh correlator
module xcor #(
  parameter int LANES = 12
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [27:0] smp_data,
  input  logic        smp_trigger,

  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                   smp_rst_n;
  logic                   host_rst_n;

  logic                   ready;
  logic                   trigger_accept;
  logic [7:0]             trigger_trace;
  logic                   trigger_ignored;
  logic                   port_valid;
  logic [27:0]            port_data;
  logic                   pair_valid;
  logic                   pair_in_trace;
  logic [9:0]             pair_gate;
  logic [2:0]             pair_index;
  logic [7:0]             pair_trace;
  logic                   pre_valid;
  logic                   pre_in_trace;
  logic [9:0]             pre_gate;
  logic [2:0]             pre_index;
  logic                   filt_valid;
  logic [15:0]            filt_data;
  logic                   filt_in_trace;
  logic [9:0]             filt_gate;
  logic [2:0]             filt_index;
  logic [7:0]             filt_trace;

  logic                   window_write;
  logic [2:0]             window_slot;
  logic [31:0]            window_word;
  logic                   sum_valid;
  logic [9:0]             sum_gate;
  logic [7:0]             sum_trace;
  logic [LANES-1:0][19:0] correlation;
  logic [LANES-1:0][18:0] reference_energy;
  logic [18:0]            signal_energy;

  logic                   est_valid;
  logic [9:0]             est_gate;
  logic [7:0]             est_trace;
  logic [4:0]             est_peak;
  logic [8:0]             est_offset;
  logic                   est_interp_off;
  logic                   est_positive;
  logic [13:0]            est_margin;

  logic                   sweep;
  logic [8:0]             sweep_row;
  logic                   state_read_even;
  logic                   state_read_odd;
  logic [8:0]             state_read_row;
  logic [31:0]            state_even;
  logic [31:0]            state_odd;
  logic                   state_write;
  logic [9:0]             state_write_gate;
  logic [31:0]            state_write_data;
  logic                   ref_read;
  logic [11:0]            ref_word;
  logic [2:0]             ref_slot;
  logic                   refresh;
  logic [9:0]             refresh_gate;
  logic                   trace_select;
  logic [15:0]            thr;
  logic [15:0]            scale;
  logic [2:0]             age_limit;
  logic                   refresh_all;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   config_valid;
  logic [19:0]            config_word;

  // Resets
  xcor_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_pin_n (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  xcor_reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_pin_n (rst_host_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_n)
  );

  // Input stage
  xcor_input u_input (
    .clk             (clk_smp),
    .rst_n           (smp_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_trigger     (smp_trigger),
    .ready           (ready),
    .trigger_accept  (trigger_accept),
    .trigger_trace   (trigger_trace),
    .trigger_ignored (trigger_ignored),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .pair_valid      (pair_valid),
    .pair_in_trace   (pair_in_trace),
    .pair_gate       (pair_gate),
    .pair_index      (pair_index),
    .pair_trace      (pair_trace)
  );

  xcor_fir u_fir (
    .clk           (clk_smp),
    .rst_n         (smp_rst_n),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .pair_valid    (pair_valid),
    .pair_in_trace (pair_in_trace),
    .pair_gate     (pair_gate),
    .pair_index    (pair_index),
    .pair_trace    (pair_trace),
    .pre_valid     (pre_valid),
    .pre_in_trace  (pre_in_trace),
    .pre_gate      (pre_gate),
    .pre_index     (pre_index),
    .filt_valid    (filt_valid),
    .filt_data     (filt_data),
    .filt_in_trace (filt_in_trace),
    .filt_gate     (filt_gate),
    .filt_index    (filt_index),
    .filt_trace    (filt_trace)
  );

  // Reference store
  xcor_refstore u_refstore (
    .clk           (clk_smp),
    .rst_n         (smp_rst_n),
    .scan_en       (scan_en),
    .read          (ref_read),
    .read_word     (ref_word),
    .read_slot     (ref_slot),
    .window_write  (window_write),
    .window_slot   (window_slot),
    .window_word   (window_word),
    .filt_valid    (filt_valid),
    .filt_in_trace (filt_in_trace),
    .filt_entry    (filt_gate[1:0]),
    .filt_index    (filt_index),
    .filt_data     (filt_data),
    .refresh       (refresh),
    .refresh_gate  (refresh_gate)
  );

  // Correlator
  xcor_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (clk_smp),
    .rst_n            (smp_rst_n),
    .filt_data        (filt_data),
    .filt_in_trace    (filt_in_trace),
    .filt_gate        (filt_gate),
    .filt_index       (filt_index),
    .filt_trace       (filt_trace),
    .window_write     (window_write),
    .window_slot      (window_slot),
    .window_word      (window_word),
    .sum_valid        (sum_valid),
    .sum_gate         (sum_gate),
    .sum_trace        (sum_trace),
    .correlation      (correlation),
    .reference_energy (reference_energy),
    .signal_energy    (signal_energy)
  );

  // Estimator
  xcor_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk              (clk_smp),
    .rst_n            (smp_rst_n),
    .sum_valid        (sum_valid),
    .sum_gate         (sum_gate),
    .sum_trace        (sum_trace),
    .correlation      (correlation),
    .reference_energy (reference_energy),
    .signal_energy    (signal_energy),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (est_peak),
    .est_offset       (est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin)
  );

  // Gate state
  xcor_gatestate u_gatestate (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .sweep       (sweep),
    .sweep_row   (sweep_row),
    .read_even   (state_read_even),
    .read_odd    (state_read_odd),
    .read_row    (state_read_row),
    .state_even  (state_even),
    .state_odd   (state_odd),
    .write       (state_write),
    .write_gate  (state_write_gate),
    .write_state (state_write_data)
  );

  // Gate control
  xcor_gatectl #(
    .LANES (LANES)
  ) u_gatectl (
    .clk              (clk_smp),
    .rst_n            (smp_rst_n),
    .ready            (ready),
    .sweep            (sweep),
    .sweep_row        (sweep_row),
    .pre_valid        (pre_valid),
    .pre_in_trace     (pre_in_trace),
    .pre_gate         (pre_gate),
    .pre_index        (pre_index),
    .state_read_even  (state_read_even),
    .state_read_odd   (state_read_odd),
    .state_read_row   (state_read_row),
    .state_even       (state_even),
    .state_odd        (state_odd),
    .ref_read         (ref_read),
    .ref_word         (ref_word),
    .ref_slot         (ref_slot),
    .est_valid        (est_valid),
    .est_gate         (est_gate),
    .est_trace        (est_trace),
    .est_peak         (est_peak),
    .est_offset       (est_offset),
    .est_interp_off   (est_interp_off),
    .est_positive     (est_positive),
    .est_margin       (est_margin),
    .trace_select     (trace_select),
    .thr              (thr),
    .scale            (scale),
    .age_limit        (age_limit),
    .refresh_all      (refresh_all),
    .state_write      (state_write),
    .state_write_gate (state_write_gate),
    .state_write_data (state_write_data),
    .refresh          (refresh),
    .refresh_gate     (refresh_gate),
    .word_valid       (word_valid),
    .word_data        (word_data)
  );

  // Configuration
  xcor_config u_config (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .config_valid      (config_valid),
    .config_word       (config_word),
    .trigger_accept    (trigger_accept),
    .trigger_trace_odd (trigger_trace[0]),
    .trace_select      (trace_select),
    .thr               (thr),
    .scale             (scale),
    .age_limit         (age_limit),
    .refresh_all       (refresh_all)
  );

  // Host port
  xcor_host u_host (
    .scan_en         (scan_en),
    .clk_smp         (clk_smp),
    .rst_smp_n       (smp_rst_n),
    .rst_smp_pin_n   (rst_smp_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .trigger_accept  (trigger_accept),
    .trigger_trace   (trigger_trace),
    .trigger_ignored (trigger_ignored),
    .config_valid    (config_valid),
    .config_word     (config_word),
    .clk_host        (clk_host),
    .rst_host_n      (host_rst_n),
    .rst_host_pin_n  (rst_host_n),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready)
  );

  // Scan chains
  // The chains are stitched after placement, so the outputs stay low until then.
  assign scan_out = '0;

  // Check gate word latency
  // A gate's last pair reaches the filter output register at edge t0+4, so its word must sit in the
  // word register 19 cycles later, to be written or dropped at edge t0+24.
  assert property (@(posedge clk_smp) disable iff (!smp_rst_n) ready && $past(filt_valid && filt_in_trace && filt_index == 3'd7, 19) |-> word_valid && word_data[30:21] == $past(filt_gate, 19));
  assert property (@(posedge clk_smp) disable iff (!smp_rst_n) word_valid |-> $past(filt_valid && filt_in_trace && filt_index == 3'd7, 19));

  // Check next-window schedule
  // Slot w is written at the edge that loads pair w of the current gate into the lane input register,
  // so slot 7 lands before the copy at the next gate's pair 0.
  assert property (@(posedge clk_smp) disable iff (!smp_rst_n) filt_valid && filt_in_trace |-> window_write && window_slot == filt_index);
  assert property (@(posedge clk_smp) disable iff (!smp_rst_n) filt_valid && filt_in_trace && filt_index == 3'd0 |-> !(window_write && window_slot == 3'd7));

endmodule
