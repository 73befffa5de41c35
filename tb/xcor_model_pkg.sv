// Correlator reference model

package xcor_model_pkg;

  localparam int LANES = 12;
  localparam int GATES = 768;
  localparam int GATE_SAMPLES = 16;
  localparam int GATE_PAIRS = 8;
  localparam int TRACE_PAIRS = 6144;
  localparam int TRACE_SAMPLES = 12288;
  localparam int READY_EDGES = 400;
  localparam int WRITE_EDGES = 24;
  localparam int HEADER_EDGES = 2;
  localparam int NO_REFERENCE = 7;
  localparam int MAX_AGE = 6;
  localparam int NO_SCORE = -2048;
  localparam bit [31:0] NO_REFERENCE_WORD = 32'h0000_001C;

  localparam int FILTER_TAPS [8] = '{-19, -8, 127, 206, 76, -25, -3, 8};

  localparam int LOG_TABLE [64] = '{
     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63};

  typedef struct {
    int thr;
    int scale;
    int age_limit;
    bit refresh_all;
  } config_t;

  typedef struct {
    int        epoch;
    int        trace;
    int        gate;
    longint    last_edge;
    longint    write_edge;
    bit [31:0] word;
    int        flag;
    int        reported;
    int        peak;
    int        raw_peak;
    int        offset;
    int        shift;
    int        margin;
    int        threshold;
    int        cumulative;
    bit        refresh;
    bit        end_move;
    bit        dead;
  } gate_result_t;

  typedef struct {
    int        epoch;
    int        trace;
    longint    accept_edge;
    longint    write_edge;
    bit [31:0] word;
  } header_t;

  typedef struct {
    int     epoch;
    longint edge_number;
  } trigger_t;

  // Arithmetic helpers

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int sign_extend(bit [31:0] value, int bits);
    int field;
    field = int'(value & ((32'd1 << bits) - 32'd1));
    if (value[bits - 1]) return field - (1 << bits);
    return field;
  endfunction

  function automatic int log_fixed(int value);
    int exponent;
    int mantissa;
    exponent = 0;
    while ((value >>> (exponent + 1)) != 0) exponent++;
    if (exponent >= 6) mantissa = (value >>> (exponent - 6)) - 64;
    else mantissa = (value <<< (6 - exponent)) - 64;
    return 64 * exponent + LOG_TABLE[mantissa];
  endfunction

  function automatic config_t default_config();
    config_t value;
    value.thr = -64;
    value.scale = 4096;
    value.age_limit = 0;
    value.refresh_all = 0;
    return value;
  endfunction

  function automatic bit [31:0] gate_word(int gate, int trace, int flag, int strain);
    bit [31:0] word;
    word = 32'd0;
    word[30:21] = 10'(gate);
    word[20:18] = 3'(trace);
    word[17:16] = 2'(flag);
    word[15:0] = 16'(strain);
    return word;
  endfunction

  function automatic bit [31:0] header_word(int trace, int dropped, int ignored);
    bit [31:0] word;
    word = 32'd0;
    word[31] = 1'b1;
    word[30:23] = 8'(trace);
    word[22:13] = 10'((dropped > 1023) ? 1023 : dropped);
    word[12:0] = 13'((ignored > 8191) ? 8191 : ignored);
    return word;
  endfunction

  function automatic string describe(bit [31:0] word);
    if (word[31]) begin
      return $sformatf("header trace %0d dropped %0d ignored %0d", word[30:23], word[22:13], word[12:0]);
    end
    return $sformatf("gate %0d trace %0d flag %0d strain %0d", word[30:21], word[20:18], word[17:16],
                     sign_extend({16'd0, word[15:0]}, 16));
  endfunction

  class xcor_model;

    // Edge and reset state
    longint edge_count;
    bit     in_reset;
    int     epoch;
    longint start_edge;
    longint ready_edge;

    // Filter history, newest first
    int history[8];

    // Running trace
    bit      running;
    int      trace_count;
    int      trace_number;
    int      pair_index;
    int      samples[TRACE_SAMPLES];
    config_t pending;
    config_t active;
    bit [31:0] held_words[$];

    // Memories
    bit [31:0] gate_state[GATES];
    int        reference[TRACE_SAMPLES];
    bit        reference_known[TRACE_SAMPLES];
    int        refresh_gates[$];
    int        refresh_samples[$];
    bit        unknown_read;

    // Pipeline toward the strain FIFO
    gate_result_t pipeline[$];

    // Header prediction with room in the FIFO
    bit      header_waiting;
    header_t header_next;
    longint  uncounted_ignored[$];

    // Outputs for the testbench
    gate_result_t written[$];
    header_t      headers[$];
    header_t      accepted[$];
    trigger_t     ignored[$];

    // Coverage of the function
    int count_noref;
    int count_bad;
    int count_good;
    int count_interp_off;
    int count_end_move;
    int count_end_move_up;
    int count_end_move_down;
    int count_near_refresh;
    int count_age_refresh;
    int count_all_refresh;
    int count_refresh;
    int count_dead;
    int count_cumulative_saturated;
    int count_strain_saturated;
    int count_raw_differs;
    int count_accepted;
    int count_ignored;
    int lane_hits[3][LANES];
    int neighbour_hits[LANES];
    int energy_octave_hits[20];

    // Threshold margin of each gate's last measurement
    int last_margin[GATES];

    function new();
      edge_count = 0;
      epoch = 0;
      in_reset = 1;
      unknown_read = 0;
      foreach (reference[index]) begin
        reference[index] = 0;
        reference_known[index] = 0;
      end
      clear_coverage();
      enter_reset();
    endfunction

    function void clear_coverage();
      count_noref = 0;
      count_bad = 0;
      count_good = 0;
      count_interp_off = 0;
      count_end_move = 0;
      count_end_move_up = 0;
      count_end_move_down = 0;
      count_near_refresh = 0;
      count_age_refresh = 0;
      count_all_refresh = 0;
      count_refresh = 0;
      count_dead = 0;
      count_cumulative_saturated = 0;
      count_strain_saturated = 0;
      count_raw_differs = 0;
      count_accepted = 0;
      count_ignored = 0;
      foreach (lane_hits[offset, lane]) lane_hits[offset][lane] = 0;
      foreach (neighbour_hits[lane]) neighbour_hits[lane] = 0;
      foreach (energy_octave_hits[octave]) energy_octave_hits[octave] = 0;
    endfunction

    // Reset of the sample domain

    function void enter_reset();
      in_reset = 1;
      epoch++;
      running = 0;
      trace_count = 0;
      pair_index = 0;
      pending = default_config();
      active = default_config();
      held_words.delete();
      foreach (history[index]) history[index] = 0;
      foreach (gate_state[gate]) gate_state[gate] = NO_REFERENCE_WORD;
      // Content written before the reset is never read again before a refresh.
      foreach (reference_known[index]) reference_known[index] = 0;
      refresh_gates.delete();
      refresh_samples.delete();
      pipeline.delete();
      header_waiting = 0;
      uncounted_ignored.delete();
    endfunction

    // Configuration word on the host input

    function bit apply_word(bit [31:0] word);
      config_t previous;
      previous = pending;
      case (word[31:28])
        4'h1: pending.thr = sign_extend({16'd0, word[15:0]}, 16);
        4'h2: pending.scale = int'(word[15:0]);
        4'h3: begin
          pending.age_limit = int'(word[2:0]);
          pending.refresh_all = word[8];
        end
        default: ;
      endcase
      return previous != pending;
    endfunction

    // Returns 1 when the word changes the pending configuration.
    function bit config_word(bit [31:0] word, bit reset_pin);
      if (!reset_pin) return 0;
      // A word taken after the reset pin rises waits for the domain to leave reset.
      if (in_reset) begin
        held_words.push_back(word);
        return 1;
      end
      return apply_word(word);
    endfunction

    // One rising edge of clk_smp with the values on the pins

    function void clock(bit reset_pin, bit valid, bit [27:0] data, bit trigger);
      bit gate_written;
      edge_count++;

      // Reset and start-up
      if (!reset_pin) begin
        if (!in_reset) enter_reset();
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        start_edge = edge_count;
        ready_edge = edge_count + READY_EDGES;
        foreach (held_words[index]) void'(apply_word(held_words[index]));
        held_words.delete();
      end

      // Strain FIFO writes of this edge
      gate_written = 0;
      while (pipeline.size() > 0 && pipeline[0].write_edge == edge_count) begin
        written.push_back(pipeline.pop_front());
        gate_written = 1;
      end

      // Header write with room in the FIFO
      if (header_waiting && edge_count >= header_next.accept_edge + HEADER_EDGES + 1 && !gate_written) begin
        int count;
        count = 0;
        while (uncounted_ignored.size() > 0 && uncounted_ignored[0] + HEADER_EDGES <= edge_count) begin
          void'(uncounted_ignored.pop_front());
          count++;
        end
        header_next.write_edge = edge_count;
        header_next.word = header_word(header_next.trace, 0, count);
        headers.push_back(header_next);
        header_waiting = 0;
      end

      // The core leaves reset after the synchronizer's second flop, so the first capture is at E0 + 2.
      if (valid && edge_count >= start_edge + 2) take_pair(data, trigger);
    endfunction

    function int filter_sample(int value);
      int sum;
      for (int index = 7; index > 0; index--) history[index] = history[index - 1];
      history[0] = value;
      sum = 8192;
      for (int tap = 0; tap < 8; tap++) sum += FILTER_TAPS[tap] * history[tap];
      return saturate(longint'(sum >>> 14), 8);
    endfunction

    function void take_pair(bit [27:0] data, bit trigger);
      int early;
      int late;
      early = filter_sample(sign_extend({18'd0, data[13:0]}, 14));
      late = filter_sample(sign_extend({18'd0, data[27:14]}, 14));

      // Trigger acceptance
      if (trigger) begin
        if (!running && edge_count >= ready_edge) begin
          header_t event_value;
          running = 1;
          pair_index = 0;
          trace_number = trace_count;
          trace_count++;
          active = pending;
          pending.refresh_all = 0;
          count_accepted++;
          event_value.epoch = epoch;
          event_value.trace = trace_number;
          event_value.accept_edge = edge_count;
          event_value.write_edge = 0;
          event_value.word = 0;
          accepted.push_back(event_value);
          header_next = event_value;
          header_waiting = 1;
        end else begin
          trigger_t event_value;
          event_value.epoch = epoch;
          event_value.edge_number = edge_count;
          ignored.push_back(event_value);
          uncounted_ignored.push_back(edge_count);
          count_ignored++;
        end
      end

      // Trace samples and gates
      if (!running) return;
      samples[2 * pair_index] = early;
      samples[2 * pair_index + 1] = late;
      if (pair_index % GATE_PAIRS == GATE_PAIRS - 1) measure_gate(pair_index / GATE_PAIRS);
      pair_index++;
      if (pair_index == TRACE_PAIRS) finish_trace();
    endfunction

    function void finish_trace();
      running = 0;
      while (refresh_gates.size() > 0) begin
        int gate;
        gate = refresh_gates.pop_front();
        for (int index = 0; index < GATE_SAMPLES; index++) begin
          reference[GATE_SAMPLES * gate + index] = refresh_samples.pop_front();
          reference_known[GATE_SAMPLES * gate + index] = 1;
        end
      end
    endfunction

    function int reference_at(int position, bit noref);
      if (position < 0 || position >= TRACE_SAMPLES) return 0;
      if (!noref && !reference_known[position]) unknown_read = 1;
      return reference[position];
    endfunction

    // Measurement, update and word of one gate

    function void measure_gate(int gate);
      gate_result_t result;
      int     gate_samples[GATE_SAMPLES];
      int     correlation[LANES];
      int     energy[LANES];
      int     score[LANES];
      int     signal_energy;
      int     offset;
      int     age;
      int     remainder;
      int     cumulative;
      bit     noref;
      int     peak_lane;
      int     raw_lane;
      int     peak;
      int     margin;
      bit     positive;
      bit     good;
      bit     interp_off;
      int     fraction;
      int     shift;
      bit     end_move;
      bit     near_edge;
      bit     age_refresh;
      bit     refresh;
      int     reported;
      int     flag;
      int     strain;
      longint product;
      int     new_offset;
      int     new_age;
      int     new_remainder;
      int     new_cumulative;
      bit [31:0] state;

      for (int index = 0; index < GATE_SAMPLES; index++) begin
        gate_samples[index] = samples[GATE_SAMPLES * gate + index];
      end

      // State fields
      state = gate_state[gate];
      offset = sign_extend(state, 2);
      age = int'(state[4:2]);
      remainder = sign_extend({21'd0, state[15:5]}, 11);
      cumulative = sign_extend({16'd0, state[31:16]}, 16);
      noref = (age == NO_REFERENCE);

      // Lanes and signal energy
      signal_energy = 0;
      foreach (gate_samples[index]) signal_energy += gate_samples[index] * gate_samples[index];
      for (int lane = 0; lane < LANES; lane++) begin
        int lag;
        lag = lane - LANES / 2;
        correlation[lane] = 0;
        energy[lane] = 0;
        for (int index = 0; index < GATE_SAMPLES; index++) begin
          int value;
          value = reference_at(GATE_SAMPLES * gate + index + 4 * offset + lag, noref);
          correlation[lane] += gate_samples[index] * value;
          energy[lane] += value * value;
        end
      end

      // Normalized scores and peak
      peak_lane = 0;
      raw_lane = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (correlation[lane] > 0) score[lane] = 2 * log_fixed(correlation[lane]) - log_fixed(energy[lane]);
        else score[lane] = NO_SCORE;
        if (score[lane] > score[peak_lane]) peak_lane = lane;
        if (correlation[lane] > correlation[raw_lane]) raw_lane = lane;
      end
      peak = peak_lane - LANES / 2;
      positive = correlation[peak_lane] > 0;
      margin = score[peak_lane] - ((signal_energy > 0) ? log_fixed(signal_energy) : 0);
      good = positive && (margin >= active.thr);

      // Interpolation
      interp_off = (peak_lane == 0) || (peak_lane == LANES - 1);
      if (!interp_off) begin
        interp_off = correlation[peak_lane - 1] <= 0 || !positive || correlation[peak_lane + 1] <= 0;
      end
      fraction = 0;
      if (!interp_off) begin
        int numerator;
        int denominator;
        int quotient;
        numerator = score[peak_lane - 1] - score[peak_lane + 1];
        denominator = 2 * (score[peak_lane - 1] + score[peak_lane + 1] - 2 * score[peak_lane]);
        quotient = (256 * ((numerator < 0) ? -numerator : numerator)) / -denominator;
        fraction = (numerator < 0) ? quotient : -quotient;
      end
      shift = 256 * (4 * offset + peak) + fraction;

      // Update and refresh decision
      end_move = good && !noref && ((peak == LANES / 2 - 1 && offset < 1) || (peak == -LANES / 2 && offset > -1));
      near_edge = ((4 * offset + peak) > LANES / 2 - 2) || ((4 * offset + peak) < -(LANES / 2 - 2));
      age_refresh = active.age_limit != 0 && age >= active.age_limit;
      refresh = noref || !good || (near_edge && !end_move) || age_refresh || active.refresh_all;

      // Reported shift and flag
      if (noref) begin
        reported = 0;
        flag = 3;
      end else if (!good) begin
        reported = cumulative + 1024 * offset + remainder;
        flag = 2;
      end else begin
        reported = cumulative + shift;
        flag = interp_off ? 1 : 0;
      end
      product = longint'(reported) * longint'(active.scale);
      strain = saturate(product >>> 12, 16);

      // New state word
      if (refresh) begin
        new_offset = 0;
        new_remainder = 0;
        new_age = 0;
        if (noref) new_cumulative = 0;
        else if (!good) new_cumulative = saturate(longint'(cumulative) + 1024 * offset + remainder, 16);
        else new_cumulative = saturate(longint'(cumulative) + shift, 16);
        refresh_gates.push_back(gate);
        for (int index = 0; index < GATE_SAMPLES; index++) refresh_samples.push_back(gate_samples[index]);
      end else begin
        if (end_move) begin
          new_offset = offset + ((peak > 0) ? 1 : -1);
        end else begin
          new_offset = (shift + 512) >>> 10;
          if (new_offset > 1) new_offset = 1;
          if (new_offset < -1) new_offset = -1;
        end
        new_remainder = shift - 1024 * new_offset;
        new_age = (age + 1 > MAX_AGE) ? MAX_AGE : age + 1;
        new_cumulative = cumulative;
      end
      gate_state[gate] = {16'(new_cumulative), 11'(new_remainder), 3'(new_age), 2'(new_offset)};

      // Coverage
      if (noref) count_noref++;
      else if (!good) count_bad++;
      else count_good++;
      if (good && interp_off) count_interp_off++;
      if (end_move && !refresh) count_end_move++;
      if (end_move && !refresh && peak > 0) count_end_move_up++;
      if (end_move && !refresh && peak < 0) count_end_move_down++;
      if (!noref && good && near_edge && !end_move) count_near_refresh++;
      if (!noref && age_refresh) count_age_refresh++;
      if (!noref && active.refresh_all) count_all_refresh++;
      if (refresh) count_refresh++;
      if (!noref && !positive) count_dead++;
      if (refresh && !noref && (new_cumulative == 32767 || new_cumulative == -32768)) count_cumulative_saturated++;
      if (strain == 32767 || strain == -32768) count_strain_saturated++;
      if (!noref && good && raw_lane != peak_lane) count_raw_differs++;
      if (!noref && good && offset >= -1) lane_hits[offset + 1][peak_lane]++;
      if (!noref && good && !interp_off) begin
        neighbour_hits[peak_lane - 1]++;
        neighbour_hits[peak_lane + 1]++;
      end
      if (!noref && good) energy_octave_hits[$clog2(energy[peak_lane] + 1) - 1]++;
      last_margin[gate] = margin;

      // Word toward the strain FIFO
      result.epoch = epoch;
      result.trace = trace_number;
      result.gate = gate;
      result.last_edge = edge_count;
      result.write_edge = edge_count + WRITE_EDGES;
      result.word = gate_word(gate, trace_number, flag, strain);
      result.flag = flag;
      result.reported = reported;
      result.peak = peak;
      result.raw_peak = raw_lane - LANES / 2;
      result.offset = offset;
      result.shift = shift;
      result.margin = margin;
      result.threshold = active.thr;
      result.cumulative = new_cumulative;
      result.refresh = refresh;
      result.end_move = end_move && !refresh;
      result.dead = !positive;
      pipeline.push_back(result);
    endfunction

  endclass

endpackage
