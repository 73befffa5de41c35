// Correlator testbench

`timescale 1ns / 1ps

module xcor_tb;

  import xcor_model_pkg::*;

  localparam real PI = 3.141592653589793;
  localparam int  MARGIN = 1024;
  localparam int  BASE_LENGTH = TRACE_SAMPLES + 2 * MARGIN;
  localparam int  MAX_ERRORS = 40;
  localparam real CONFIG_SETTLE_NS = 250.0;
  localparam real RESET_NS = 100.0;

  // Ports
  logic        clk_smp;
  logic        rst_smp_n;
  logic        smp_valid;
  logic [27:0] smp_data;
  logic        smp_trigger;
  logic        clk_host;
  logic        rst_host_n;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready;
  logic [31:0] host_in_data;
  logic        host_in_valid;
  logic        host_in_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  xcor dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_trigger    (smp_trigger),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Seeded random source

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed_value);
      state = seed_value * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function real gauss();
      real first;
      real second;
      first = uniform();
      second = uniform();
      if (first < 1.0e-12) first = 1.0e-12;
      return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
    endfunction
  endclass

  // Run settings
  string test_name;
  int    seed;
  int    show_gate;
  real   period_ns;
  real   host_period_ns;
  real   host_phase_ns;
  real   watchdog_ns;
  bit    stressed;
  random_source signal_random;
  random_source traffic_random;

  // Shift of each gate in the trace being driven
  real gate_shift[GATES];

  // Verdict
  int errors;
  bit checks_on;

  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == MAX_ERRORS) $display("further errors are not printed");
  endfunction

  // Clocks
  realtime host_rise_time;

  task automatic run_smp_clock();
    clk_smp = 0;
    forever begin
      #(period_ns / 2.0);
      clk_smp = ~clk_smp;
    end
  endtask

  task automatic run_host_clock();
    clk_host = 0;
    #(host_phase_ns);
    forever begin
      host_rise_time = $realtime;
      clk_host = 1;
      #(host_period_ns / 2.0);
      clk_host = 0;
      #(host_period_ns / 2.0);
    end
  endtask

  // Reference model and expected words

  typedef struct {
    int     model_words;
    int     flags[4];
    int     refreshes;
    int     received;
    int     correct;
    longint accept_edge;
    longint last_pair_edge;
    bit     header_received;
  } trace_record_t;

  typedef struct {
    int     epoch;
    bit     is_header;
    longint edge_number;
    int     header_index;
  } received_item_t;

  typedef struct {
    int        epoch;
    int        trace;
    bit [31:0] word;
    int        item_index;
  } received_header_t;

  typedef struct {
    int     epoch;
    longint first;
    longint last;
  } window_t;

  xcor_model model = new();

  realtime          edge_times[$];
  gate_result_t     expected[longint];
  bit               received[longint];
  header_t          predicted[longint];
  trace_record_t    traces[longint];
  trigger_t         ignored_triggers[$];
  received_item_t   received_items[$];
  received_header_t received_headers[$];
  window_t          loss_windows[$];
  bit               epoch_ended[int];
  int               epoch_traces[int];
  longint           last_gate_edge[int];
  int               last_header_trace[int];
  int               receive_epoch;
  realtime          config_move_time;
  bit               config_last_changed;
  real              reference_shift[GATES];
  real              driven_shift[2][GATES];

  function automatic longint gate_key(int epoch, int trace, int gate);
    return (longint'(epoch) << 32) | (longint'(trace) << 10) | longint'(gate);
  endfunction

  function automatic longint trace_key(int epoch, int trace);
    return (longint'(epoch) << 16) | longint'(trace);
  endfunction

  function automatic void new_trace_record(longint key);
    trace_record_t record;
    record.model_words = 0;
    foreach (record.flags[index]) record.flags[index] = 0;
    record.refreshes = 0;
    record.received = 0;
    record.correct = 0;
    record.accept_edge = 0;
    record.last_pair_edge = 0;
    record.header_received = 0;
    traces[key] = record;
  endfunction

  function automatic void collect_model_events();
    while (model.accepted.size() > 0) begin
      header_t event_value;
      longint key;
      event_value = model.accepted.pop_front();
      key = trace_key(event_value.epoch, event_value.trace);
      new_trace_record(key);
      traces[key].accept_edge = event_value.accept_edge;
      epoch_traces[event_value.epoch] = event_value.trace + 1;
      // A configuration word that moved just before the accepting edge may apply to either trace.
      if (config_last_changed && $realtime - config_move_time < CONFIG_SETTLE_NS) begin
        report_error($sformatf("stimulus: a configuration word moved %0.1f ns before trace %0d was accepted",
                               $realtime - config_move_time, event_value.trace));
      end
    end
    while (model.ignored.size() > 0) ignored_triggers.push_back(model.ignored.pop_front());
    while (model.written.size() > 0) begin
      gate_result_t result;
      longint key;
      result = model.written.pop_front();
      expected[gate_key(result.epoch, result.trace, result.gate)] = result;
      key = trace_key(result.epoch, result.trace);
      traces[key].model_words++;
      traces[key].flags[result.flag]++;
      if (result.refresh) traces[key].refreshes++;
      if (result.gate == show_gate) begin
        $display("  trace %0d.%0d gate %0d: flag %0d, R %0d, peak %0d (raw %0d), offset %0d, shift %0d, S %0d, refresh %0d, planned %0.3f",
                 result.epoch, result.trace, result.gate, result.flag, result.reported, result.peak, result.raw_peak,
                 result.offset, result.shift, result.cumulative, result.refresh, gate_shift[result.gate]);
      end
      if (result.gate == GATES - 1) begin
        traces[key].last_pair_edge = result.last_edge;
        $display("trace %0d.%0d at %0.1f us: flags %0d/%0d/%0d/%0d, %0d refreshes, %0d words received so far",
                 result.epoch, result.trace, $realtime / 1000.0, traces[key].flags[0], traces[key].flags[1],
                 traces[key].flags[2], traces[key].flags[3], traces[key].refreshes, traces[key].received);
      end
    end
    while (model.headers.size() > 0) begin
      header_t value;
      value = model.headers.pop_front();
      predicted[trace_key(value.epoch, value.trace)] = value;
    end
  endfunction

  always @(posedge clk_smp) begin
    edge_times.push_back($realtime);
    model.clock(rst_smp_n, smp_valid, smp_data, smp_trigger);
    note_reference();
    collect_model_events();
    if (model.unknown_read) begin
      report_error("model: a gate with a reference read a sample that no refresh wrote");
      model.unknown_read = 0;
    end
    if (checks_on && scan_out !== 8'h00) report_error($sformatf("scan_out is %h, not 0", scan_out));
  end

  // Remembers the shift of a gate's new reference at the edge that measures it.
  function automatic void note_reference();
    gate_result_t result;
    if (model.pipeline.size() == 0) return;
    result = model.pipeline[$];
    if (result.last_edge != model.edge_count || !result.refresh) return;
    reference_shift[result.gate] = driven_shift[result.trace % 2][result.gate];
  endfunction

  // Received words

  realtime latency_min;
  realtime latency_max;
  int      latency_count;
  realtime quiet_until;

  function automatic void take_gate_word(bit [31:0] word, bit fresh, realtime present_time);
    int     gate;
    int     low_bits;
    int     epoch;
    longint best_key;
    longint best_edge;
    gate_result_t result;
    longint key;

    epoch = receive_epoch;
    gate = int'(word[30:21]);
    low_bits = int'(word[20:18]);
    best_key = -1;
    best_edge = 0;
    if (!epoch_traces.exists(epoch)) epoch_traces[epoch] = 0;
    if (!last_gate_edge.exists(epoch)) last_gate_edge[epoch] = 0;
    for (int trace = low_bits; trace < epoch_traces[epoch]; trace += 8) begin
      key = gate_key(epoch, trace, gate);
      if (expected.exists(key) && !received.exists(key) && expected[key].write_edge > last_gate_edge[epoch]) begin
        if (best_key < 0 || expected[key].write_edge < best_edge) begin
          best_key = key;
          best_edge = expected[key].write_edge;
        end
      end
    end
    if (best_key < 0) begin
      report_error($sformatf("unexpected word %h (%s): no such gate word is due", word, describe(word)));
      return;
    end

    result = expected[best_key];
    received[best_key] = 1;
    last_gate_edge[epoch] = result.write_edge;
    key = trace_key(epoch, result.trace);
    traces[key].received++;
    begin
      received_item_t item;
      item.epoch = epoch;
      item.is_header = 0;
      item.edge_number = result.write_edge;
      item.header_index = -1;
      received_items.push_back(item);
    end
    if (word !== result.word) begin
      report_error($sformatf("trace %0d gate %0d: received %h (%s), expected %h (%s); peak %0d, offset %0d, shift %0d, refresh %0d",
                             result.trace, gate, word, describe(word), result.word, describe(result.word),
                             result.peak, result.offset, result.shift, result.refresh));
      return;
    end
    traces[key].correct++;

    // Latency at the ports
    if (fresh && present_time > quiet_until) begin
      realtime latency;
      latency = present_time - edge_times[result.last_edge - 1];
      if (latency_count == 0 || latency < latency_min) latency_min = latency;
      if (latency_count == 0 || latency > latency_max) latency_max = latency;
      latency_count++;
      if (latency > 31.0 * period_ns + 6.0 * host_period_ns) begin
        report_error($sformatf("trace %0d gate %0d: latency %0.2f ns exceeds 31 clk_smp cycles and the crossing",
                               result.trace, gate, latency));
      end
      if (latency < real'(WRITE_EDGES) * period_ns) begin
        report_error($sformatf("trace %0d gate %0d: latency %0.2f ns is shorter than the FIFO write", result.trace, gate, latency));
      end
    end
  endfunction

  function automatic void take_header(bit [31:0] word);
    int     epoch;
    int     trace;
    longint key;
    received_header_t header_value;
    received_item_t item;

    epoch = receive_epoch;
    if (!epoch_traces.exists(epoch)) epoch_traces[epoch] = 0;
    if (!last_header_trace.exists(epoch)) last_header_trace[epoch] = -1;
    if (!last_gate_edge.exists(epoch)) last_gate_edge[epoch] = 0;
    trace = -1;
    for (int candidate = last_header_trace[epoch] + 1; candidate < epoch_traces[epoch]; candidate++) begin
      if ((candidate & 255) == int'(word[30:23])) begin
        trace = candidate;
        break;
      end
    end
    if (trace < 0) begin
      report_error($sformatf("unexpected header %h (%s): no such trace was accepted", word, describe(word)));
      return;
    end
    key = trace_key(epoch, trace);

    if (!stressed) begin
      if (trace != last_header_trace[epoch] + 1) begin
        report_error($sformatf("header of trace %0d received, the header of trace %0d is missing", trace,
                               last_header_trace[epoch] + 1));
      end
      if (!predicted.exists(key)) begin
        report_error($sformatf("header of trace %0d (%h) received before its write edge", trace, word));
      end else begin
        if (word !== predicted[key].word) begin
          report_error($sformatf("header of trace %0d: received %h (%s), expected %h (%s), written at edge %0d",
                                 trace, word, describe(word), predicted[key].word, describe(predicted[key].word),
                                 predicted[key].write_edge - traces[key].accept_edge));
        end
        if (last_gate_edge[epoch] > predicted[key].write_edge) begin
          report_error($sformatf("header of trace %0d arrived after a gate word written later", trace));
        end
        last_gate_edge[epoch] = predicted[key].write_edge;
      end
    end

    last_header_trace[epoch] = trace;
    traces[key].header_received = 1;
    header_value.epoch = epoch;
    header_value.trace = trace;
    header_value.word = word;
    header_value.item_index = received_items.size();
    received_headers.push_back(header_value);
    item.epoch = epoch;
    item.is_header = 1;
    item.edge_number = 0;
    item.header_index = received_headers.size() - 1;
    received_items.push_back(item);
  endfunction

  // Host side

  bit          last_valid;
  bit          last_ready;
  logic [31:0] last_data;
  realtime     last_host_edge;
  bit          present_fresh;
  realtime     present_time;
  bit          host_reset_seen;
  bit          smp_reset_seen;
  realtime     host_reset_fall_time;
  realtime     smp_reset_fall_time;
  int          ready_mode;
  real         ready_probability;
  bit [31:0]   config_queue[$];
  int          words_received;
  int          config_moves;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  function automatic void host_edge_checks();
    bit smp_reset_settled;
    smp_reset_settled = !rst_smp_n && ($realtime - smp_reset_fall_time > 4.0 * host_period_ns);

    // Reset state of the host outputs
    if (!rst_host_n && (host_out_valid !== 1'b0 || host_in_ready !== 1'b0 || host_out_data !== 32'd0)) begin
      report_error($sformatf("host side in reset: host_out_valid %b, host_in_ready %b, host_out_data %h",
                             host_out_valid, host_in_ready, host_out_data));
    end
    if (smp_reset_settled && (host_out_valid !== 1'b0 || host_in_ready !== 1'b0)) begin
      report_error($sformatf("sample side in reset: host_out_valid %b, host_in_ready %b", host_out_valid, host_in_ready));
    end

    // Output word held while not taken
    if (last_valid && !last_ready && !host_reset_seen) begin
      if (host_out_valid !== 1'b1) begin
        if (rst_smp_n && $realtime - smp_reset_fall_time > 6.0 * host_period_ns) begin
          report_error("host_out_valid fell before the word was taken");
        end
      end else if (host_out_data !== last_data) begin
        report_error($sformatf("host_out_data changed from %h to %h while the word waited", last_data, host_out_data));
      end
    end
    if (host_out_data !== last_data && host_out_valid !== 1'b1 && !(host_reset_seen && host_out_data === 32'd0)) begin
      report_error($sformatf("host_out_data changed from %h to %h while host_out_valid is low", last_data, host_out_data));
    end

    // Presentation of each new word
    if (host_out_valid === 1'b1 && (!last_valid || last_ready)) begin
      present_fresh = !last_valid;
      present_time = last_host_edge;
    end

    // Transfers
    if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      words_received++;
      if (host_out_data[31]) take_header(host_out_data);
      else take_gate_word(host_out_data, present_fresh, present_time);
    end
    if (host_in_valid === 1'b1 && host_in_ready === 1'b1) begin
      bit changed;
      if (!rst_host_n || smp_reset_settled) report_error("a configuration word moved while a domain was in reset");
      changed = model.config_word(host_in_data, rst_smp_n);
      config_move_time = $realtime;
      config_last_changed = changed;
      config_moves++;
      if (config_queue.size() > 0) void'(config_queue.pop_front());
    end
  endfunction

  always @(posedge clk_host) begin
    if (checks_on) host_edge_checks();
    last_valid = host_out_valid;
    last_ready = host_out_ready;
    last_data = host_out_data;
    last_host_edge = $realtime;
    host_reset_seen = !rst_host_n;
    smp_reset_seen = !rst_smp_n;
  end

  always @(negedge clk_host) begin
    case (ready_mode)
      READY_HIGH: host_out_ready = 1;
      READY_LOW: host_out_ready = 0;
      default: host_out_ready = traffic_random.uniform() < ready_probability;
    endcase
    if (config_queue.size() > 0) begin
      host_in_valid = 1;
      host_in_data = config_queue[0];
    end else begin
      host_in_valid = 0;
      host_in_data = 32'(traffic_random.next());
    end
  end

  // Host outputs change only just after clk_host edges, or at once when rst_host_n falls.
  always @(host_out_data or host_out_valid or host_in_ready) begin
    if (checks_on && $realtime - host_rise_time > 1.0 && $realtime != host_reset_fall_time) begin
      report_error($sformatf("host output changed %0.3f ns after a clk_host edge", $realtime - host_rise_time));
    end
  end

  // Sample bus state
  int  pair_number;
  bit  abort_trace;
  real gap_probability;
  int  gap_longest;
  bit  trigger_every_cycle;
  bit  extra_trigger[TRACE_PAIRS];
  int  last_accepted_count;

  // Resets

  task automatic assert_host_reset();
    window_t window;
    window.epoch = model.epoch;
    window.first = last_gate_edge.exists(receive_epoch) ? last_gate_edge[receive_epoch] : 0;
    window.last = model.edge_count + 4;
    loss_windows.push_back(window);
    if (config_last_changed && $realtime - config_move_time < CONFIG_SETTLE_NS) begin
      report_error("stimulus: a configuration word that changes the settings moved just before a host reset");
    end
    host_reset_fall_time = $realtime;
    rst_host_n = 0;
    host_reset_seen = 1;
    #0.1;
    if (host_out_valid !== 1'b0 || host_in_ready !== 1'b0 || host_out_data !== 32'd0) begin
      report_error($sformatf("rst_host_n low: host_out_valid %b, host_in_ready %b, host_out_data %h",
                             host_out_valid, host_in_ready, host_out_data));
    end
  endtask

  task automatic release_host_reset();
    rst_host_n = 1;
    quiet_until = $realtime + 2000.0;
  endtask

  task automatic assert_smp_reset();
    epoch_ended[model.epoch] = 1;
    smp_reset_fall_time = $realtime;
    rst_smp_n = 0;
    smp_reset_seen = 1;
    abort_trace = 1;
    // Latency is measured again 2 us after the release.
    quiet_until = 1.0e15;
  endtask

  task automatic release_smp_reset();
    rst_smp_n = 1;
    receive_epoch++;
    quiet_until = $realtime + 2000.0;
  endtask

  // A word waits on host_in during the reset, so it is offered in the first cycle after.
  task automatic pulse_host_reset(real length_ns);
    assert_host_reset();
    send_config(neutral_word());
    #(length_ns - 0.1);
    release_host_reset();
  endtask

  task automatic pulse_smp_reset(real length_ns);
    assert_smp_reset();
    send_config(neutral_word());
    #(length_ns);
    release_smp_reset();
  endtask

  // Holds a trigger pair on the bus through a sample reset, up to the first edge that captures one.
  task automatic drive_through_reset();
    while (!rst_smp_n || model.in_reset || model.edge_count < model.start_edge + 2) drive_cycle(1, noise_pair(), 1);
  endtask

  // Speckle signal

  real base_signal[BASE_LENGTH];
  real white_noise[BASE_LENGTH + 64];
  real speckle_rms;
  real noise_rms;
  real gate_gain[GATES];
  bit  gate_dead[GATES];
  int  trace_samples[TRACE_SAMPLES];

  function automatic real interpolation_kernel(real distance);
    real angle;
    if (distance >= 8.0 || distance <= -8.0) return 0.0;
    if (distance == 0.0) return 1.0;
    angle = PI * distance;
    return $sin(angle) / angle * (0.5 + 0.5 * $cos(angle / 8.0));
  endfunction

  function automatic void make_speckle(real rms, real cutoff);
    real taps[49];
    real sum;
    foreach (white_noise[index]) white_noise[index] = signal_random.gauss();
    for (int tap = -24; tap <= 24; tap++) begin
      real window;
      window = 0.5 + 0.5 * $cos(PI * real'(tap) / 25.0);
      if (tap == 0) taps[tap + 24] = 2.0 * cutoff;
      else taps[tap + 24] = $sin(2.0 * PI * cutoff * real'(tap)) / (PI * real'(tap)) * window;
    end
    sum = 0.0;
    foreach (base_signal[index]) begin
      real value;
      value = 0.0;
      for (int tap = 0; tap < 49; tap++) value += taps[tap] * white_noise[index + tap + 8];
      base_signal[index] = value;
      sum += value * value;
    end
    sum = $sqrt(sum / real'(BASE_LENGTH));
    foreach (base_signal[index]) base_signal[index] = base_signal[index] * rms / sum;
    speckle_rms = rms;
  endfunction

  // Adds a bright speckle centred on trace sample position.
  function automatic void add_bright(int position, real amplitude, real width);
    for (int distance = -12; distance <= 12; distance++) begin
      base_signal[position + distance + MARGIN] += amplitude * $exp(-real'(distance * distance) / (2.0 * width * width));
    end
  endfunction

  function automatic void set_plan(real shift, real gain);
    foreach (gate_shift[gate]) begin
      gate_shift[gate] = shift;
      gate_gain[gate] = gain;
      gate_dead[gate] = 0;
    end
  endfunction

  function automatic void build_trace();
    real weights[16];
    foreach (gate_shift[gate]) begin
      int  whole;
      real fraction;
      whole = int'($floor(gate_shift[gate]));
      fraction = gate_shift[gate] - real'(whole);
      for (int tap = 0; tap < 16; tap++) weights[tap] = interpolation_kernel(fraction - real'(tap - 7));
      for (int index = 0; index < GATE_SAMPLES; index++) begin
        int  position;
        real value;
        position = GATE_SAMPLES * gate + index;
        value = 0.0;
        for (int tap = 0; tap < 16; tap++) value += base_signal[position + whole + tap - 7 + MARGIN] * weights[tap];
        value = value * gate_gain[gate] + noise_rms * signal_random.gauss();
        if (value > 8191.0) value = 8191.0;
        if (value < -8192.0) value = -8192.0;
        trace_samples[position] = int'($floor(value + 0.5));
      end
    end
    foreach (gate_dead[gate]) begin
      if (gate_dead[gate]) begin
        for (int position = GATE_SAMPLES * gate - 8; position < GATE_SAMPLES * (gate + 1); position++) begin
          if (position >= 0) trace_samples[position] = 0;
        end
      end
    end
  endfunction

  // Sample bus drivers

  function automatic bit [27:0] noise_pair();
    int early;
    int late;
    early = int'(speckle_rms * signal_random.gauss());
    late = int'(speckle_rms * signal_random.gauss());
    if (early > 8191) early = 8191;
    if (early < -8192) early = -8192;
    if (late > 8191) late = 8191;
    if (late < -8192) late = -8192;
    return {14'(late), 14'(early)};
  endfunction

  task automatic drive_cycle(bit valid, bit [27:0] data, bit trigger);
    @(negedge clk_smp);
    smp_valid = valid;
    smp_data = data;
    smp_trigger = trigger;
  endtask

  // Invalid cycles carry junk, a trigger among it, which the block must not read.
  task automatic drive_gap(int cycles);
    repeat (cycles) drive_cycle(0, 28'(signal_random.next()), signal_random.below(4) == 0);
  endtask

  task automatic drive_random_gaps();
    while (gap_probability > 0.0 && signal_random.uniform() < gap_probability) begin
      drive_gap(1 + signal_random.below(gap_longest));
    end
  endtask

  task automatic drive_idle(int pairs);
    repeat (pairs) begin
      drive_random_gaps();
      drive_cycle(1, noise_pair(), trigger_every_cycle);
    end
  endtask

  task automatic idle_until_ready(int extra);
    while (model.in_reset || model.edge_count + 1 < model.ready_edge + extra) drive_idle(1);
  endtask

  task automatic drive_trace();
    build_trace();
    foreach (gate_shift[gate]) driven_shift[model.trace_count % 2][gate] = gate_shift[gate];
    abort_trace = 0;
    last_accepted_count = model.count_accepted;
    for (int pair = 0; pair < TRACE_PAIRS; pair++) begin
      if (abort_trace) break;
      if (pair > 0) drive_random_gaps();
      pair_number = pair;
      drive_cycle(1, {14'(trace_samples[2 * pair + 1]), 14'(trace_samples[2 * pair])},
                  pair == 0 || extra_trigger[pair] || trigger_every_cycle);
      if (pair == 1 && !trigger_every_cycle && model.count_accepted == last_accepted_count) begin
        report_error("stimulus: a trace trigger was not accepted");
      end
    end
    pair_number = -1;
  endtask

  task automatic wait_pair(int pair);
    while (pair_number < pair) @(negedge clk_smp);
  endtask

  // Waits for edge number, then for delay after it.
  task automatic wait_edge(longint edge_number, real delay);
    while (model.edge_count < edge_number - 1) @(negedge clk_smp);
    #(period_ns / 2.0 + delay);
  endtask

  // Configuration words

  task automatic send_config(bit [31:0] word);
    config_queue.push_back(word);
  endtask

  task automatic wait_config_sent();
    while (config_queue.size() > 0) @(posedge clk_host);
    #(CONFIG_SETTLE_NS);
  endtask

  function automatic bit [31:0] threshold_word(int value);
    return {4'h1, 12'd0, 16'(value)};
  endfunction

  function automatic bit [31:0] scale_word(int value);
    return {4'h2, 12'd0, 16'(value)};
  endfunction

  function automatic bit [31:0] refresh_word(int age_limit, bit refresh_all);
    return {4'h3, 19'd0, refresh_all, 5'd0, 3'(age_limit)};
  endfunction

  function automatic bit [31:0] neutral_word();
    bit [31:0] word;
    word = 32'(traffic_random.next());
    word[31:28] = (traffic_random.below(2) == 0) ? 4'h0 : 4'(4 + traffic_random.below(12));
    return word;
  endfunction

  // Fills the configuration FIFO's storage with words that differ from the final settings.
  task automatic send_history();
    repeat (5) begin
      send_config(threshold_word(512));
      send_config(scale_word(1000));
      send_config(refresh_word(1, 1));
    end
    send_config(threshold_word(-64));
    send_config(scale_word(4096));
    send_config(refresh_word(0, 0));
    wait_config_sent();
    #(1000.0);
  endtask

  // Start-up

  task automatic start_up(real length_ns, real skew_ns);
    fork
      begin
        // Assert both resets before the first edge of either clock.
        #0.2;
        host_reset_fall_time = $realtime;
        rst_host_n = 0;
        smp_reset_fall_time = $realtime;
        rst_smp_n = 0;
        host_reset_seen = 1;
        smp_reset_seen = 1;
        // From a random start the reset nets may already be low, so the flops clear at their first clock edge.
        fork
          begin
            #(host_period_ns + period_ns);
            checks_on = 1;
          end
        join_none
        if (skew_ns >= 0.0) begin
          #(length_ns);
          release_host_reset();
          #(skew_ns);
          release_smp_reset();
        end else begin
          #(length_ns);
          release_smp_reset();
          #(-skew_ns);
          release_host_reset();
        end
      end
    join_none
    #0.3;
    while (!rst_smp_n || !rst_host_n) begin
      drive_cycle(trigger_every_cycle || signal_random.below(2) == 0, noise_pair(), trigger_every_cycle);
    end
  endtask

  // Runs

  real drift[GATES];

  task automatic run_workload();
    $display("workload: back-to-back traces of 6,144 pairs, smp_valid and host_out_ready high");
    start_up(200.0, 7.3);
    idle_until_ready(16);
    foreach (drift[gate]) begin
      drift[gate] = 1.4 * $sin(2.0 * PI * real'(gate) / 311.0) + 0.4 * $sin(2.0 * PI * real'(gate) / 47.0 + 1.0);
    end
    for (int trace = 0; trace < 5; trace++) begin
      set_plan(0.0, 1.0);
      foreach (gate_shift[gate]) gate_shift[gate] = real'(trace) * drift[gate];
      drive_trace();
    end
    drive_idle(300);
  endtask

  task automatic run_speckle();
    $display("speckle: bright speckles at the window edges with zero shift report no shift");
    // Place each speckle where some lag but not lag 0 reaches it.
    for (int gate = 24; gate < GATES - 24; gate += 3) begin
      int position;
      if ((gate / 3) % 2 == 0) position = GATE_SAMPLES * gate + GATE_SAMPLES + (gate % (LANES / 2 - 1));
      else position = GATE_SAMPLES * gate - 1 - (gate % (LANES / 2));
      add_bright(position, 4.0 * speckle_rms, 1.5);
    end
    start_up(150.0, -4.1);
    idle_until_ready(3);
    for (int trace = 0; trace < 4; trace++) begin
      set_plan((trace == 3) ? 0.35 : 0.0, 1.0);
      drive_trace();
      drive_idle(5);
    end
    drive_idle(300);
  endtask

  // Fade traces, enough for S to reach -32768 in steps of 1 - LANES/2 and then -LANES/2
  localparam int NEAR_STEP = LANES / 2 - 1;
  localparam int END_STEP = LANES / 2;
  localparam int FADE_TRACES = 3 + (128 - 3 * NEAR_STEP + END_STEP - 1) / END_STEP + 2;

  task automatic run_fades();
    $display("fades: dead gates keep S, S and strain saturate, a fade after a fractional shift keeps it in S");
    start_up(120.0, 3.3);
    idle_until_ready(40);
    for (int trace = 0; trace < FADE_TRACES; trace++) begin
      set_plan(0.0, 1.0);
      foreach (gate_shift[gate]) begin
        // Drift past the search edge, then refresh-all at the end lane, so S saturates
        if (gate >= 40 && gate < 240) begin
          if (trace <= 3) gate_shift[gate] = -real'(NEAR_STEP * trace);
          else gate_shift[gate] = -real'(3 * NEAR_STEP + END_STEP * (trace - 3));
        end
        // End move, refresh with S, then dead
        if (gate >= 260 && gate < 300) begin
          if (trace == 1 || trace == 2) gate_shift[gate] = real'(LANES / 2) - 0.6;
          if (trace >= 3) gate_dead[gate] = 1;
        end
        if (gate >= 300 && gate < 340 && trace >= 1) gate_dead[gate] = 1;
        if (gate >= 340 && gate < 380) begin
          if (trace >= 1) gate_shift[gate] = -2.6;
          if (trace >= 2) gate_dead[gate] = 1;
        end
        // Good fractional shift, then one faded trace
        if (gate >= 400 && gate < 500) begin
          if (trace >= 1) gate_shift[gate] = -3.0 + 1.23 * real'(gate % 5) + 0.07 * real'(gate % 3);
          if (trace == 2 + (gate % 2)) gate_gain[gate] = 0.003;
        end
        // Reference taken in a deep fade, so the reference energy is a few hundred or less
        if (gate >= 620 && gate < 684 && trace == 0) gate_gain[gate] = 0.02 * $pow(1.03, real'(gate - 620));
        // Positive shift for strain saturation at full scale
        if (gate >= 520 && gate < 600) begin
          if (trace == 1) gate_shift[gate] = 3.5;
          if (trace == 2) gate_shift[gate] = 7.5;
          if (trace >= 3) gate_shift[gate] = 9.0;
        end
      end
      fork
        drive_trace();
        begin
          wait_pair(3000);
          if (trace >= 3 && trace < FADE_TRACES - 1) send_config(refresh_word(0, 1));
          if (trace == 11) send_config(scale_word(65535));
          if (trace == 13) send_config(scale_word(4096));
        end
      join
      drive_idle(20);
    end
    drive_idle(300);
  endtask

  task automatic run_drift();
    $display("drift: uniform drift past the search edge with faded gates, end-lane peaks move the window");
    start_up(130.0, 11.0);
    idle_until_ready(1);
    for (int trace = 0; trace < 10; trace++) begin
      set_plan(1.3 * real'(trace), 1.0);
      foreach (gate_shift[gate]) begin
        if (gate == 333 && trace == 3) gate_gain[gate] = 0.002;
        if (gate == 500 && (trace == 6 || trace == 7)) gate_gain[gate] = 0.002;
        // End moves on the top and bottom lanes, then a peak beyond the search range
        if (gate >= 600 && gate < 640) gate_shift[gate] = (trace >= 1) ? real'(LANES / 2) - 0.7 : 0.0;
        if (gate >= 640 && gate < 680) gate_shift[gate] = (trace >= 1) ? -real'(LANES / 2) - 0.3 : 0.0;
        if (gate >= 680 && gate < 720) begin
          if (trace == 1) gate_shift[gate] = real'(LANES / 2) - 0.7;
          if (trace >= 2) gate_shift[gate] = real'(LANES / 2) + 3.6;
        end
      end
      drive_trace();
    end
    drive_idle(300);
  endtask

  // Lane patterns over the gates of a trace
  localparam int LANES_BY_ONE = 0;
  localparam int LANES_BY_THREE = 1;
  localparam int LANES_BY_FIVE = 2;
  localparam int TOP_LANES = 3;

  // Puts each gate's peak on a lane of its window, a fraction of a sample off the lag.
  function automatic void plan_lanes(int pattern, int trace);
    foreach (gate_shift[gate]) begin
      int offset;
      int lane;
      offset = sign_extend(model.gate_state[gate], 2);
      case (pattern)
        LANES_BY_ONE: lane = (gate % LANES) - LANES / 2;
        LANES_BY_THREE: lane = ((gate / 3) % LANES) - LANES / 2;
        LANES_BY_FIVE: lane = ((gate * 5) % LANES) - LANES / 2;
        default: lane = LANES / 2 - 1 - (gate % 3);
      endcase
      gate_shift[gate] = reference_shift[gate] + real'(4 * offset + lane) + 0.19 * real'((gate + trace) % 4) - 0.2;
      gate_gain[gate] = 1.0;
      gate_dead[gate] = 0;
    end
  endfunction

  task automatic run_lanes();
    $display("lanes: every lane with every offset, top lanes on consecutive gates with different offsets");
    start_up(110.0, 0.9);
    idle_until_ready(2);

    // Reference, then offsets -1, 0, +1 on consecutive gates
    set_plan(0.0, 1.0);
    drive_trace();
    drive_idle(3);
    foreach (gate_shift[gate]) gate_shift[gate] = 4.25 * real'((gate % 3) - 1);
    drive_trace();
    drive_idle(3);

    // Peaks at chosen lanes of each gate's window
    for (int trace = 0; trace < 3; trace++) begin
      plan_lanes((trace == 1) ? TOP_LANES : (trace == 0) ? LANES_BY_THREE : LANES_BY_FIVE, trace);
      drive_trace();
      drive_idle(3);
    end
    drive_idle(300);
  endtask

  task automatic run_triggers();
    $display("triggers: a trigger in every cycle from reset release, inside traces, one pair early, back to back");
    trigger_every_cycle = 1;
    start_up(140.0, 2.7);
    idle_until_ready(0);
    set_plan(0.0, 1.0);
    drive_trace();
    drive_trace();
    trigger_every_cycle = 0;

    // Scattered triggers inside a trace and one on its last pair
    foreach (extra_trigger[pair]) extra_trigger[pair] = signal_random.below(200) == 0;
    extra_trigger[TRACE_PAIRS - 1] = 1;
    gap_probability = 0.002;
    gap_longest = 3;
    set_plan(0.6, 1.0);
    drive_trace();
    foreach (extra_trigger[pair]) extra_trigger[pair] = 0;
    gap_probability = 0.0;
    set_plan(1.1, 1.0);
    drive_trace();

    // One idle pair then a trigger, and an accepted trigger after a pause
    drive_idle(1);
    set_plan(1.4, 1.0);
    drive_trace();
    drive_gap(50);
    drive_idle(77);
    set_plan(1.7, 1.0);
    drive_trace();
    drive_idle(300);
  endtask

  task automatic run_headers();
    int idle_cycles[6];
    $display("headers: headers that meet a gate word in the same cycle with room in the FIFO");
    idle_cycles = '{4, 12, 20, 4, 3, 0};
    start_up(100.0, 6.2);
    idle_until_ready(5);
    for (int trace = 0; trace < 6; trace++) begin
      set_plan(0.3 * real'(trace), 1.0);
      extra_trigger[6000] = trace == 2;
      drive_trace();
      extra_trigger[6000] = 0;
      // The same idle time once as invalid cycles, otherwise as valid pairs
      if (trace == 3) drive_gap(idle_cycles[trace]);
      else drive_idle(idle_cycles[trace]);
    end
    drive_idle(300);
  endtask

  // Faint gates, whose signal energy is a few thousand
  localparam int  FAINT_FIRST = 100;
  localparam int  FAINT_LAST = 299;
  localparam real FAINT_GAIN = 0.4;
  localparam int  MEDIAN_TRACE = 10;

  function automatic bit is_faint(int gate);
    return gate >= FAINT_FIRST && gate <= FAINT_LAST;
  endfunction

  // Median threshold margin of the faint gates in their last measurement
  function automatic int faint_median();
    int margins[$];
    for (int gate = FAINT_FIRST; gate <= FAINT_LAST; gate++) begin
      if (model.last_margin[gate] > NO_SCORE) margins.push_back(model.last_margin[gate]);
    end
    if (margins.size() == 0) return -64;
    margins.sort();
    return margins[margins.size() / 2];
  endfunction

  task automatic run_config();
    $display("config: words mid-trace apply to the next trace; every code, refresh-all, the age limit, a threshold at the margins");
    start_up(160.0, 1.7);
    idle_until_ready(9);
    noise_rms = 400.0;
    for (int trace = 0; trace < MEDIAN_TRACE + 2; trace++) begin
      set_plan(0.0, 1.0);
      foreach (gate_shift[gate]) gate_shift[gate] = 0.45 * real'(trace) * $sin(2.0 * PI * real'(gate) / 97.0);
      for (int gate = FAINT_FIRST; gate <= FAINT_LAST; gate++) gate_gain[gate] = FAINT_GAIN;
      fork
        drive_trace();
        begin
          // Just after the accepting edge, so the word applies to the next trace
          wait_pair(40);
          if (trace == 8) send_config(threshold_word(100));
          wait_pair(3000);
          case (trace)
            1: begin
              for (int code = 0; code < 16; code++) begin
                if (code < 1 || code > 3) send_config({4'(code), 28'(traffic_random.next())});
              end
              send_config(threshold_word(-8));
            end
            2: begin
              send_config(threshold_word(-200));
              send_config(scale_word(12345));
              send_config(threshold_word(-64));
            end
            3: send_config(refresh_word(2, 0));
            4: send_config(refresh_word(0, 1));
            5: begin
              send_config(refresh_word(0, 1));
              send_config(refresh_word(3, 0));
            end
            6: begin
              send_config(scale_word(0));
              send_config(threshold_word(-32768));
            end
            default: ;
          endcase
          // Set the threshold at the faint gates' median margin, so a small error in the signal energy flips peaks.
          if (trace == MEDIAN_TRACE - 1 || trace == MEDIAN_TRACE) begin
            int median;
            median = faint_median();
            $display("config: threshold %0d for trace %0d", median, trace + 1);
            send_config(threshold_word(median));
          end
          wait_pair(6000);
          if (trace == 7) begin
            send_config(scale_word(4096));
            send_config(threshold_word(-64));
            send_config(refresh_word(0, 0));
          end
        end
      join
    end
    drive_idle(300);
  endtask

  task automatic run_gaps();
    $display("gaps: random smp_valid gaps with junk on the bus give the same words");
    start_up(100.0, 5.5);
    gap_probability = 0.25;
    gap_longest = 9;
    idle_until_ready(4);
    set_plan(0.0, 1.0);
    drive_trace();
    drive_idle(7);

    // Peaks and their neighbours on every lane, so an energy sum that counts a gap changes words
    for (int trace = 0; trace < 3; trace++) begin
      plan_lanes((trace == 0) ? LANES_BY_ONE : (trace == 1) ? LANES_BY_FIVE : LANES_BY_THREE, trace);
      drive_trace();
      drive_idle(7);
    end
    gap_probability = 0.0;
    drive_idle(300);
  endtask

  task automatic run_backpressure();
    $display("backpressure: host_out_ready low across triggers and mid-trace, drops and their counts, host resets");
    start_up(100.0, 2.2);
    idle_until_ready(6);
    for (int trace = 0; trace < 9; trace++) begin
      set_plan(0.2 * real'(trace), 1.0);
      trigger_every_cycle = trace == 5 || trace == 6;
      fork
        drive_trace();
        begin
          case (trace)
            1: begin
              wait_pair(5000);
              ready_mode = READY_LOW;
            end
            2: begin
              wait_pair(800);
              ready_mode = READY_HIGH;
              wait_pair(2000);
              ready_probability = 0.15;
              ready_mode = READY_RANDOM;
              wait_pair(4000);
              ready_mode = READY_HIGH;
            end
            3: begin
              wait_pair(3000);
              pulse_host_reset(150.0);
              wait_pair(6000);
              ready_mode = READY_LOW;
            end
            4: begin
              wait_pair(50);
              pulse_host_reset(120.0);
              wait_pair(100);
              ready_mode = READY_HIGH;
            end
            5: begin
              wait_pair(100);
              ready_mode = READY_LOW;
            end
            6: begin
              wait_pair(6000);
              ready_mode = READY_HIGH;
            end
            default: ;
          endcase
        end
      join
    end
    trigger_every_cycle = 0;
    drive_idle(300);
  endtask

  // Background configuration traffic of words without effect
  bit traffic_on;

  task automatic run_config_traffic();
    forever begin
      #(200.0 + 20.0 * real'(traffic_random.below(10)));
      if (traffic_on && config_queue.size() == 0) send_config(neutral_word());
    end
  endtask

  // A trace from ready, and a sample reset a while after the write of one gate's word
  task automatic smp_reset_trial(real delay, int gate);
    int accepted_before;
    idle_until_ready(0);
    set_plan(0.0, 1.0);
    accepted_before = model.count_accepted;
    fork
      begin
        drive_trace();
        drive_through_reset();
      end
      begin
        longint write_edge;
        while (model.count_accepted == accepted_before) @(negedge clk_smp);
        write_edge = model.header_next.accept_edge + GATE_PAIRS * gate + GATE_PAIRS - 1 + WRITE_EDGES;
        wait_edge(write_edge, delay);
        pulse_smp_reset(RESET_NS);
      end
    join
  endtask

  // The next edge that writes a gate word of the running trace, at least margin edges ahead
  function automatic longint next_write_edge(int margin);
    longint write_edge;
    longint accept_edge;
    accept_edge = model.header_next.accept_edge;
    write_edge = model.edge_count + margin;
    while ((write_edge - accept_edge) % GATE_PAIRS != GATE_PAIRS - 1) write_edge++;
    return write_edge;
  endfunction

  task automatic run_resets();
    $display("resets: each reset alone mid-traffic, both at 100 ns, swept against transfers, first-cycle accesses");
    start_up(RESET_NS, 0.0);
    traffic_on = 1;
    fork
      run_config_traffic();
    join_none
    idle_until_ready(2);

    // Traces that fill the reference store, then the sample reset alone mid-trace
    set_plan(0.0, 1.0);
    drive_trace();
    set_plan(0.4, 1.0);
    drive_trace();
    fork
      begin
        set_plan(0.8, 1.0);
        drive_trace();
        drive_through_reset();
      end
      begin
        wait_pair(3000);
        pulse_smp_reset(RESET_NS);
      end
    join
    $display("resets: sample reset alone done, the next trace runs over the old reference");

    // First trace after the reset reports no reference everywhere, then host resets in a trace
    idle_until_ready(0);
    set_plan(0.8, 1.0);
    drive_trace();
    fork
      begin
        set_plan(1.1, 1.0);
        drive_trace();
      end
      begin
        wait_pair(500);
        pulse_host_reset(RESET_NS);
        for (int trial = 0; trial < 10; trial++) begin
          wait_pair(1000 + 400 * trial);
          wait_edge(next_write_edge(30), 12.9 * real'(trial) + 0.37);
          pulse_host_reset(RESET_NS);
        end
      end
    join
    $display("resets: host reset sweep done");

    // Sample resets swept across the transfer of a gate word
    for (int trial = 0; trial < 8; trial++) smp_reset_trial(13.3 * real'(trial) + 0.21, 2 + trial % 3);
    $display("resets: sample reset sweep done");

    // Both resets together at the minimum length
    for (int trial = 0; trial < 2; trial++) begin
      idle_until_ready(0);
      set_plan(0.0, 1.0);
      fork
        begin
          drive_trace();
          drive_through_reset();
        end
        begin
          wait_pair(40 + 13 * trial);
          #(3.1 + 5.7 * real'(trial));
          fork
            pulse_smp_reset(RESET_NS);
            pulse_host_reset(RESET_NS);
          join
        end
      join
    end
    $display("resets: both resets together done");

    // Stale configuration words after a sample reset with the configuration FIFO empty
    traffic_on = 0;
    for (int trial = 0; trial < 2; trial++) begin
      idle_until_ready(0);
      set_plan(0.0, 1.0);
      fork
        begin
          drive_trace();
          drive_through_reset();
        end
        begin
          wait_pair(100);
          send_history();
          #(7.9 * real'(trial) + 1.3);
          pulse_smp_reset(RESET_NS);
        end
      join
      idle_until_ready(0);
      set_plan(0.2, 1.0);
      drive_trace();
      set_plan(0.5, 1.0);
      fork
        begin
          drive_trace();
          drive_through_reset();
        end
        begin
          wait_pair(400);
          #(3.3 * real'(trial));
          pulse_smp_reset(RESET_NS);
        end
      join
    end
    $display("resets: stale configuration after sample resets done");

    // Stale configuration words after a host reset with the configuration FIFO empty
    idle_until_ready(0);
    set_plan(0.0, 1.0);
    drive_trace();
    for (int trial = 0; trial < 2; trial++) begin
      set_plan(0.3 * real'(trial + 1), 1.0);
      fork
        drive_trace();
        begin
          wait_pair(1000);
          send_history();
          #(11.3 * real'(trial) + 2.9);
          pulse_host_reset(RESET_NS);
        end
      join
    end
    set_plan(0.9, 1.0);
    drive_trace();
    $display("resets: stale configuration after host resets done");
    drive_idle(300);
  endtask

  // Final checks

  longint points[3][$];
  localparam int IGNORED_POINTS = 0;
  localparam int STRICT_POINTS = 1;
  localparam int FLEXIBLE_POINTS = 2;

  function automatic int count_upto(int which, longint limit);
    int low;
    int high;
    low = 0;
    high = points[which].size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (points[which][middle] <= limit) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int count_between(int which, longint low, longint high);
    if (high <= low) return 0;
    return count_upto(which, high) - count_upto(which, low);
  endfunction

  function automatic int at_most(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic bit in_loss_window(int epoch, longint edge_number);
    foreach (loss_windows[index]) begin
      if (loss_windows[index].epoch == epoch && edge_number > loss_windows[index].first && edge_number <= loss_windows[index].last) return 1;
    end
    return 0;
  endfunction

  // Checks the counts of every received header of one epoch against the words that never arrived.
  function automatic void reconcile_epoch(int epoch, longint final_edge);
    longint previous_low;
    longint previous_high;
    longint candidates[$];
    int     missing_strict;

    foreach (points[which]) points[which].delete();
    foreach (ignored_triggers[index]) begin
      if (ignored_triggers[index].epoch == epoch) points[IGNORED_POINTS].push_back(ignored_triggers[index].edge_number + HEADER_EDGES);
    end
    foreach (expected[key]) begin
      if (expected[key].epoch == epoch && !received.exists(key) && expected[key].write_edge < final_edge - 100) begin
        if (in_loss_window(epoch, expected[key].write_edge)) points[FLEXIBLE_POINTS].push_back(expected[key].write_edge + 1);
        else points[STRICT_POINTS].push_back(expected[key].write_edge + 1);
      end
    end
    points[STRICT_POINTS].sort();
    points[FLEXIBLE_POINTS].sort();

    previous_low = 0;
    previous_high = 0;
    foreach (received_headers[number]) begin
      received_header_t header_value;
      longint accept_edge;
      longint previous_edge;
      longint after;
      longint low;
      longint high;
      longint feasible_low;
      longint feasible_high;
      int     dropped;
      int     ignored;

      header_value = received_headers[number];
      if (header_value.epoch != epoch) continue;
      dropped = int'(header_value.word[22:13]);
      ignored = int'(header_value.word[12:0]);
      accept_edge = traces[trace_key(epoch, header_value.trace)].accept_edge;

      // Write edge bounded by its trigger, the next trigger and the gate words around it
      previous_edge = 0;
      after = final_edge + 1;
      for (int index = header_value.item_index - 1; index >= 0; index--) begin
        if (received_items[index].epoch == epoch && !received_items[index].is_header) begin
          previous_edge = received_items[index].edge_number;
          break;
        end
      end
      for (int index = header_value.item_index + 1; index < received_items.size(); index++) begin
        if (received_items[index].epoch == epoch && !received_items[index].is_header) begin
          after = received_items[index].edge_number;
          break;
        end
      end
      low = accept_edge + HEADER_EDGES + 1;
      if (previous_edge + 1 > low) low = previous_edge + 1;
      high = after - 1;
      if (traces.exists(trace_key(epoch, header_value.trace + 1))) begin
        longint next_accept;
        next_accept = traces[trace_key(epoch, header_value.trace + 1)].accept_edge;
        if (next_accept + HEADER_EDGES < high) high = next_accept + HEADER_EDGES;
      end
      if (low > high) begin
        report_error($sformatf("header of trace %0d.%0d is out of order with the gate words around it", epoch, header_value.trace));
        continue;
      end

      // A header lost in a host reset may have cleared the counts since the previous one.
      foreach (loss_windows[index]) begin
        if (loss_windows[index].epoch == epoch && loss_windows[index].last > previous_low && loss_windows[index].first < high) begin
          longint limit;
          limit = (loss_windows[index].last < high) ? loss_windows[index].last : high;
          if (limit > previous_high) previous_high = limit;
        end
      end

      candidates.delete();
      candidates.push_back(low);
      foreach (points[which]) begin
        for (int index = count_upto(which, low); index < points[which].size() && points[which][index] <= high; index++) begin
          candidates.push_back(points[which][index]);
        end
      end
      candidates.sort();

      feasible_low = -1;
      feasible_high = -1;
      foreach (candidates[index]) begin
        longint candidate;
        longint class_end;
        longint previous_limit;
        int     ignored_least;
        int     ignored_most;
        int     dropped_least;
        int     dropped_most;
        candidate = candidates[index];
        if (index > 0 && candidate == candidates[index - 1]) continue;
        class_end = high;
        for (int next = index + 1; next < candidates.size(); next++) begin
          if (candidates[next] != candidate) begin
            class_end = candidates[next] - 1;
            break;
          end
        end
        if (previous_low > candidate) continue;
        previous_limit = (previous_high < candidate) ? previous_high : candidate;
        ignored_least = at_most(count_between(IGNORED_POINTS, previous_limit, candidate), 8191);
        ignored_most = at_most(count_between(IGNORED_POINTS, previous_low, candidate), 8191);
        dropped_least = at_most(count_between(STRICT_POINTS, previous_limit, candidate), 1023);
        dropped_most = at_most(count_between(STRICT_POINTS, previous_low, candidate)
                               + count_between(FLEXIBLE_POINTS, previous_low, candidate), 1023);
        if (ignored >= ignored_least && ignored <= ignored_most && dropped >= dropped_least && dropped <= dropped_most) begin
          if (feasible_low < 0) feasible_low = candidate;
          feasible_high = class_end;
        end
      end
      if (feasible_low < 0) begin
        report_error($sformatf("header of trace %0d.%0d (dropped %0d, ignored %0d) fits no write edge from %0d to %0d after its trigger; at the earliest: dropped %0d to %0d, ignored %0d to %0d",
                               epoch, header_value.trace, dropped, ignored, low - accept_edge, high - accept_edge,
                               count_between(STRICT_POINTS, previous_high, low),
                               count_between(STRICT_POINTS, previous_low, low) + count_between(FLEXIBLE_POINTS, previous_low, low),
                               count_between(IGNORED_POINTS, previous_high, low), count_between(IGNORED_POINTS, previous_low, low)));
        previous_low = low;
        previous_high = high;
      end else begin
        previous_low = feasible_low;
        previous_high = feasible_high;
      end
    end

    // Dropped words that no received header reports
    missing_strict = points[STRICT_POINTS].size() - count_upto(STRICT_POINTS, previous_high);
    if (missing_strict > 0 && !epoch_ended.exists(epoch)) begin
      report_error($sformatf("epoch %0d: %0d gate words never arrived and no header reports them", epoch, missing_strict));
    end
  endfunction

  function automatic void final_checks();
    longint final_edge;
    int     missing;
    final_edge = model.edge_count;

    // Words written long enough ago
    missing = 0;
    foreach (expected[key]) begin
      if (!received.exists(key) && expected[key].write_edge < final_edge - 100) begin
        missing++;
        if (!stressed && missing <= 5) begin
          report_error($sformatf("trace %0d.%0d gate %0d: word %h (%s) never arrived", expected[key].epoch, expected[key].trace,
                                 expected[key].gate, expected[key].word, describe(expected[key].word)));
        end
      end
    end
    if (!stressed && missing > 0) report_error($sformatf("%0d gate words never arrived", missing));
    if (!stressed) begin
      foreach (predicted[key]) begin
        if (!traces[key].header_received && predicted[key].write_edge < final_edge - 100) begin
          report_error($sformatf("the header of trace %0d.%0d never arrived", predicted[key].epoch, predicted[key].trace));
        end
      end
    end else begin
      for (int epoch = 1; epoch <= model.epoch; epoch++) reconcile_epoch(epoch, final_edge);
    end

    // Latency at the ports
    if (latency_count > 0) begin
      $display("latency: %0d words met an empty output, from %0.2f to %0.2f ns after the capture of their last pair",
               latency_count, latency_min, latency_max);
      if (latency_max - latency_min > host_period_ns + 0.001) begin
        report_error($sformatf("latency varies by %0.2f ns, more than one clk_host period", latency_max - latency_min));
      end
    end else if (!stressed) begin
      report_error("no word measured the latency");
    end
    $display("summary: %0d words received, %0d gate words expected, %0d missing, %0d configuration words moved",
             words_received, expected.size(), missing, config_moves);
  endfunction

  // Checks that the run made the cases it exists for.
  function automatic void require(bit condition, string text);
    if (!condition) report_error({"stimulus: ", text});
  endfunction

  function automatic int lane_total(int offset, int first_lane, int last_lane);
    int total;
    total = 0;
    for (int lane = first_lane; lane <= last_lane; lane++) total += model.lane_hits[offset + 1][lane + LANES / 2];
    return total;
  endfunction

  function automatic void coverage_checks();
    $display("model: %0d refreshes, %0d noref, %0d good, %0d bad, %0d interpolation off, %0d end moves (%0d up, %0d down), %0d near-edge refreshes, %0d age refreshes, %0d refresh-all, %0d dead, %0d S saturated, %0d strain saturated, %0d raw peaks elsewhere, %0d accepted, %0d ignored",
             model.count_refresh, model.count_noref, model.count_good, model.count_bad, model.count_interp_off, model.count_end_move,
             model.count_end_move_up, model.count_end_move_down,
             model.count_near_refresh, model.count_age_refresh, model.count_all_refresh, model.count_dead,
             model.count_cumulative_saturated, model.count_strain_saturated, model.count_raw_differs,
             model.count_accepted, model.count_ignored);
    case (test_name)
      "speckle": begin
        int misled;
        int followed;
        misled = 0;
        followed = 0;
        foreach (expected[key]) begin
          gate_result_t result;
          result = expected[key];
          if ((result.trace == 1 || result.trace == 2) && result.flag <= 1 && (result.raw_peak >= 2 || result.raw_peak <= -2)) begin
            misled++;
            if (result.reported >= 128 || result.reported <= -128) followed++;
          end
        end
        $display("speckle: %0d words at zero shift whose raw correlation peaks 2 or more lags away, %0d of them report half a sample or more",
                 misled, followed);
        require(misled >= 100, "too few bright speckles mislead a raw correlation peak");
        require(followed * 20 <= misled, "more than 1 in 20 of those words follow the bright speckle");
      end
      "fades": begin
        string octaves;
        octaves = "";
        for (int octave = 0; octave < 10; octave++) octaves = {octaves, $sformatf(" %0d", model.energy_octave_hits[octave])};
        $display("fades: good peaks by leading one of the reference energy, bits 0 to 9:%s", octaves);
        require(model.count_cumulative_saturated > 0, "S never saturated");
        require(model.count_strain_saturated > 0, "the strain never saturated");
        require(model.count_dead > 100, "too few dead gates");
        for (int octave = 3; octave < 8; octave++) begin
          require(model.energy_octave_hits[octave] >= 10, $sformatf("too few good peaks with a reference energy from %0d to %0d",
                                                                   1 << octave, (2 << octave) - 1));
        end
      end
      "drift": begin
        require(model.count_end_move_up >= 20, "too few end moves on the top lane");
        require(model.count_end_move_down >= 20, "too few end moves on the bottom lane");
        require(model.count_near_refresh > 100, "too few near-edge refreshes");
      end
      "lanes": begin
        for (int offset = -1; offset <= 1; offset++) begin
          require(lane_total(offset, LANES / 2 - 3, LANES / 2 - 1) > 0, $sformatf("no good peak in the top lanes with offset %0d", offset));
          require(lane_total(offset, -LANES / 2, 2 - LANES / 2) > 0, $sformatf("no good peak in the bottom lanes with offset %0d", offset));
        end
        for (int lane = -LANES / 2; lane < LANES / 2; lane++) begin
          require(lane_total(0, lane, lane) > 0, $sformatf("no good peak in lane %0d", lane));
        end
      end
      "gaps": begin
        for (int lane = -LANES / 2; lane < LANES / 2; lane++) begin
          require(lane_total(-1, lane, lane) + lane_total(0, lane, lane) + lane_total(1, lane, lane) >= 20,
                  $sformatf("too few good peaks in lane %0d", lane));
          require(model.neighbour_hits[lane + LANES / 2] >= 20, $sformatf("lane %0d is too seldom beside an interpolated peak", lane));
        end
      end
      "triggers": begin
        require(model.count_ignored > 6000, "too few ignored triggers");
        require(traces[trace_key(1, 0)].accept_edge == model.start_edge + READY_EDGES, "the first trace was not accepted at ready");
      end
      "headers": begin
        int delayed;
        delayed = 0;
        foreach (predicted[key]) begin
          if (predicted[key].write_edge == predicted[key].accept_edge + HEADER_EDGES + 2) delayed++;
        end
        require(delayed >= 4, "too few headers met a gate word");
      end
      "config": begin
        int close;
        int above;
        int below;
        close = 0;
        above = 0;
        below = 0;
        foreach (expected[key]) begin
          gate_result_t result;
          result = expected[key];
          if (result.trace >= MEDIAN_TRACE && is_faint(result.gate) && result.flag <= 2 && !result.dead) begin
            if (result.margin >= result.threshold) above++;
            else below++;
            if (result.margin - result.threshold <= 2 && result.margin - result.threshold >= -2) close++;
          end
        end
        $display("config: faint gates with the threshold at their margins: %0d good, %0d below, %0d within 2/64 of it", above, below, close);
        require(model.count_age_refresh > 0, "no age-limit refresh");
        require(model.count_all_refresh > 0, "no refresh-all");
        require(above >= 50 && below >= 50, "the threshold does not split the faint gates");
        require(close >= 20, "too few faint gates have a margin near the threshold");
      end
      default: ;
    endcase
  endfunction

  function automatic void print_figures();
    real worst;
    bit  found;
    found = 0;
    worst = 0.0;
    foreach (traces[key]) begin
      if (traces[key].last_pair_edge > 0) begin
        real rate;
        rate = 16.0 * real'(traces[key].correct) / real'(traces[key].last_pair_edge - traces[key].accept_edge + 1);
        if (!found || rate < worst) worst = rate;
        found = 1;
      end
    end
    if (found) $display("FIGURE samples_per_cycle %0.4f", worst);
    else report_error("no complete trace for the throughput figure");
  endfunction

  task automatic finish_run();
    ready_mode = READY_HIGH;
    final_checks();
    coverage_checks();
    if (test_name == "workload") print_figures();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1.0;
    #(watchdog_ns);
    $display("ERROR: watchdog, the run did not end within %0.0f us", watchdog_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("show_gate=%d", show_gate)) show_gate = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    host_period_ns = 20.0;
    host_phase_ns = 0.4 + 0.3 * real'(seed % 7);
    signal_random = new(64'(seed));
    traffic_random = new(64'(seed) + 64'd1000);
    stressed = test_name == "backpressure" || test_name == "resets";
    watchdog_ns = 2.5e6;

    rst_smp_n = 1;
    rst_host_n = 1;
    smp_valid = 0;
    smp_data = 0;
    smp_trigger = 0;
    host_out_ready = 1;
    host_in_valid = 0;
    host_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    checks_on = 0;
    receive_epoch = 0;
    ready_mode = READY_HIGH;
    ready_probability = 1.0;
    pair_number = -1;
    gap_probability = 0.0;
    gap_longest = 1;
    trigger_every_cycle = 0;
    noise_rms = 30.0;
    quiet_until = 0.0;
    config_move_time = -1.0e9;
    config_last_changed = 0;
    latency_count = 0;
    words_received = 0;
    config_moves = 0;
    traffic_on = 0;
    foreach (extra_trigger[pair]) extra_trigger[pair] = 0;
    foreach (reference_shift[gate]) reference_shift[gate] = 0.0;
    $display("test %s, seed %0d, clk_smp %0.3f ns, clk_host %0.3f ns with phase %0.3f ns", test_name, seed, period_ns,
             host_period_ns, host_phase_ns);
    make_speckle(1500.0, 0.11);

    fork
      run_smp_clock();
      run_host_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "speckle": run_speckle();
      "fades": run_fades();
      "drift": run_drift();
      "lanes": run_lanes();
      "triggers": run_triggers();
      "headers": run_headers();
      "config": run_config();
      "gaps": run_gaps();
      "backpressure": run_backpressure();
      "resets": run_resets();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
