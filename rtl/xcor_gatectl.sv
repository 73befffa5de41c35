// Gate control
module xcor_gatectl #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               ready,
  output logic               sweep,
  output logic [8:0]         sweep_row,

  input  logic               pre_valid,
  input  logic               pre_in_trace,
  input  logic [9:0]         pre_gate,
  input  logic [2:0]         pre_index,

  output logic               state_read_even,
  output logic               state_read_odd,
  output logic [8:0]         state_read_row,
  input  logic [31:0]        state_even,
  input  logic [31:0]        state_odd,

  output logic               ref_read,
  output logic [11:0]        ref_word,
  output logic [2:0]         ref_slot,

  input  logic               est_valid,
  input  logic [9:0]         est_gate,
  input  logic [7:0]         est_trace,
  input  logic [4:0]         est_peak,
  input  logic [8:0]         est_offset,
  input  logic               est_interp_off,
  input  logic               est_positive,
  input  logic [13:0]        est_margin,

  output logic               trace_select,
  input  logic [15:0]        thr,
  input  logic [15:0]        scale,
  input  logic [2:0]         age_limit,
  input  logic               refresh_all,

  output logic               state_write,
  output logic [9:0]         state_write_gate,
  output logic [31:0]        state_write_data,
  output logic               refresh,
  output logic [9:0]         refresh_gate,
  output logic               word_valid,
  output logic [31:0]        word_data
);

  localparam logic [8:0] READY_COUNT     = 9'd397;
  localparam logic [8:0] SWEEP_ROWS      = 9'd384;
  localparam logic [8:0] PREFETCH_STATE  = 9'd376;
  localparam logic [8:0] PREFETCH_FIRST  = 9'd383;
  localparam logic [8:0] PREFETCH_LAST   = 9'd391;
  localparam logic [9:0] LAST_GATE       = 10'd767;

  // Search edge and end lanes
  localparam logic signed [5:0] EDGE_LAG  = 6'(LANES / 2 - 2);
  localparam logic signed [4:0] PEAK_HIGH = 5'(LANES / 2 - 1);
  localparam logic signed [4:0] PEAK_LOW  = 5'(-(LANES / 2));

  logic [8:0]         timer;
  logic               trace_pair;
  logic               prefetch;
  logic               prefetch_state;
  logic               state_fetch;
  logic [9:0]         read_gate;
  logic [9:0]         read_gate_below;
  logic [9:0]         read_gate_above;
  logic [9:0]         ref_gate;
  logic [9:0]         next_gate;
  logic signed [1:0]  read_offset;
  logic signed [4:0]  word_step;
  logic [31:0]        slot [4];
  logic [1:0]         decide_slot;
  logic [31:0]        slot_state;
  logic [20:0]        decide_state;
  logic signed [16:0] decide_base;
  logic signed [16:0] decide_bad;

  logic signed [1:0]  offset;
  logic [2:0]         age;
  logic signed [15:0] cumulative;
  logic signed [4:0]  peak;
  logic signed [8:0]  fraction;
  logic               no_reference;
  logic               good;
  logic signed [5:0]  lag;
  logic               near_edge;
  logic               end_up;
  logic               end_down;
  logic               age_reached;
  logic signed [12:0] peak_shift;
  logic signed [12:0] shift;
  logic signed [12:0] shift_rounded;
  logic signed [1:0]  offset_rounded;
  logic signed [16:0] report_good;

  logic               decide_valid;
  logic [9:0]         decide_gate;
  logic [2:0]         decide_trace;
  logic [1:0]         decide_flag;
  logic               decide_refresh;
  logic signed [16:0] decide_report;
  logic signed [12:0] decide_shift;
  logic signed [1:0]  decide_offset;
  logic [2:0]         decide_age;
  logic signed [15:0] decide_cumulative;
  logic [15:0]        decide_scale;
  logic signed [12:0] remainder_wide;

  logic               product_valid;
  logic [9:0]         product_gate;
  logic [2:0]         product_trace;
  logic [1:0]         product_flag;
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;

  logic [9:0]         word_gate;
  logic [2:0]         word_trace;
  logic [1:0]         word_flag;
  logic signed [20:0] scaled;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Start-up timer
  // The timer resets to 511 and wraps to 0 at the first edge out of reset, so count n
  // falls in the cycle after edge E0+n+2 and ready rises at edge E0+400.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '1;
      ready <= 1'b0;
    end else begin
      if (timer != READY_COUNT) begin
        timer <= timer + 9'd1;
      end
      if (timer == READY_COUNT) begin
        ready <= 1'b1;
      end
    end
  end

  // Sweep and prefetch
  // Row 0 of both banks is read back at count 376, long after the sweep wrote it, so that gate 0's
  // offset is registered before its window is read at counts 384 to 391.
  assign sweep          = timer < SWEEP_ROWS;
  assign sweep_row      = timer;
  assign prefetch_state = timer == PREFETCH_STATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= 1'b0;
    end else if (timer == PREFETCH_FIRST) begin
      prefetch <= 1'b1;
    end else if (timer == PREFETCH_LAST) begin
      prefetch <= 1'b0;
    end
  end

  // Window read schedule
  // Word w of the next gate's window is read while pair w of this gate waits in the stage before the
  // filter output register. After gate 767 the next gate is gate 0 of the next trace.
  assign trace_pair = pre_valid & pre_in_trace;
  assign ref_read   = trace_pair | prefetch;
  assign ref_slot   = prefetch ? timer[2:0] : pre_index;
  assign next_gate  = (read_gate == LAST_GATE) ? 10'd0 : read_gate + 10'd1;

  // Read gate and its neighbours
  // The gates on either side are kept in registers, so the offset add below needs no carry
  // through the gate number. Below gate 0 the count wraps to 1023, and above gate 767 it reaches 768,
  // and both give words past 3071 that are not read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gate       <= '0;
      read_gate_below <= '1;
      read_gate_above <= 10'd1;
    end else if (ref_read && ref_slot == 3'd7) begin
      read_gate       <= next_gate;
      read_gate_below <= (read_gate == LAST_GATE) ? 10'h3ff : read_gate;
      read_gate_above <= next_gate + 10'd1;
    end
  end

  // Offset add
  // This path runs from the gate-state read register to the reference address pins in one cycle.
  // Word 4g+o-2+w lies in gate g-1, g or g+1 of the read gate g.
  assign read_offset = read_gate[0] ? state_odd[1:0] : state_even[1:0];
  assign word_step   = $signed({2'b00, ref_slot}) + 5'(read_offset) - 5'sd2;
  assign ref_gate    = word_step[4] ? read_gate_below : (word_step[3:2] != 2'b00) ? read_gate_above : read_gate;
  assign ref_word    = {ref_gate, word_step[1:0]};

  // Gate-state reads
  // At pair 0 of a gate the state of the gate two ahead is read into the same bank register, which
  // until then holds the state of the gate itself. That state is copied into its decision slot.
  assign state_fetch     = trace_pair & (pre_index == 3'd0);
  assign state_read_even = prefetch_state | (state_fetch & ~next_gate[0]);
  assign state_read_odd  = prefetch_state | (state_fetch & next_gate[0]);
  assign state_read_row  = state_fetch ? next_gate[9:1] : 9'd0;

  always_ff @(posedge clk) begin
    if (state_fetch) begin
      slot[pre_gate[1:0]] <= pre_gate[0] ? state_odd : state_even;
    end
  end

  // State of the gate to decide
  // Gates are decided in order and 768 is a multiple of 4, so a two-bit count names the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_slot <= '0;
    end else if (est_valid) begin
      decide_slot <= decide_slot + 2'd1;
    end
  end

  // Shift sums ahead of the estimate
  // The state is taken a cycle before the estimate arrives, so the sums with the offset and the
  // remainder are ready when it does.
  assign slot_state = slot[decide_slot];

  always_ff @(posedge clk) begin
    decide_state <= {slot_state[31:16], slot_state[4:0]};
    decide_base  <= 17'($signed(slot_state[31:16])) + 17'($signed({slot_state[1:0], 10'h000}));
    decide_bad   <= 17'($signed(slot_state[31:16])) + 17'($signed({slot_state[1:0], 10'h000})) + 17'($signed(slot_state[15:5]));
  end

  // State fields and estimate
  assign offset       = decide_state[1:0];
  assign age          = decide_state[4:2];
  assign cumulative   = decide_state[20:5];
  assign peak         = est_peak;
  assign fraction     = est_offset;
  assign trace_select = est_trace[0];

  // Threshold and window position
  assign no_reference = age == 3'd7;
  assign good         = est_positive & (16'($signed(est_margin)) >= $signed(thr));
  assign lag          = 6'($signed({offset, 2'b00})) + 6'(peak);
  assign near_edge    = (lag > EDGE_LAG) | (lag < -EDGE_LAG);
  assign end_up       = (peak == PEAK_HIGH) & (offset < 2'sd1);
  assign end_down     = (peak == PEAK_LOW) & (offset > -2'sd1);
  assign age_reached  = (age_limit != 3'd0) & (age >= age_limit);

  // Measured and reported shift
  assign peak_shift  = 13'($signed({peak, 8'h00})) + 13'(fraction);
  assign shift       = 13'($signed({lag, 8'h00})) + 13'(fraction);
  assign report_good = decide_base + 17'(peak_shift);

  // Rounded offset
  assign shift_rounded  = (shift + 13'sd512) >>> 10;
  assign offset_rounded = (shift_rounded > 13'sd1) ? 2'sd1 : (shift_rounded < -13'sd1) ? -2'sd1 : 2'(shift_rounded);

  // Decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_gate       <= est_gate;
    decide_trace      <= est_trace[2:0];
    decide_refresh    <= no_reference | ~good | (near_edge & ~(end_up | end_down)) | age_reached | refresh_all;
    decide_cumulative <= cumulative;
    decide_age        <= (age >= 3'd6) ? 3'd6 : age + 3'd1;
    decide_shift      <= shift;
    decide_scale      <= scale;
    if (end_up) begin
      decide_offset <= offset + 2'sd1;
    end else if (end_down) begin
      decide_offset <= offset - 2'sd1;
    end else begin
      decide_offset <= offset_rounded;
    end
    if (no_reference) begin
      decide_report <= '0;
      decide_flag   <= 2'd3;
    end else if (!good) begin
      decide_report <= decide_bad;
      decide_flag   <= 2'd2;
    end else begin
      decide_report <= report_good;
      decide_flag   <= {1'b0, est_interp_off};
    end
  end

  // State write-back
  // A refreshed gate starts again from its reported shift with offset, remainder and age at zero.
  assign remainder_wide   = decide_shift - 13'($signed({decide_offset, 10'h000}));
  assign state_write      = decide_valid;
  assign state_write_gate = decide_gate;
  assign state_write_data = decide_refresh ? {saturate(21'(decide_report)), 16'h0000} : {decide_cumulative, remainder_wide[10:0], decide_age, decide_offset};
  assign refresh          = decide_valid & decide_refresh;
  assign refresh_gate     = decide_gate;

  // Strain product
  // The product is split by the two bytes of the scale, so each stage holds one 17 x 8 multiply
  // or one add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      product_valid <= decide_valid;
      word_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_gate  <= decide_gate;
    product_trace <= decide_trace;
    product_flag  <= decide_flag;
    product_low   <= 25'(decide_report * $signed({1'b0, decide_scale[7:0]}));
    product_high  <= 25'(decide_report * $signed({1'b0, decide_scale[15:8]}));
  end

  // Scaled strain
  always_ff @(posedge clk) begin
    word_gate  <= product_gate;
    word_trace <= product_trace;
    word_flag  <= product_flag;
    scaled     <= 21'(((34'(product_high) <<< 8) + 34'(product_low)) >>> 12);
  end

  // Gate word
  // Saturation sits in front of the FIFO write at edge t0+24.
  assign word_data = {1'b0, word_gate, word_trace, word_flag, saturate(scaled)};

  // Check schedule and state invariants
  assert property (@(posedge clk) disable iff (!rst_n) prefetch |-> !trace_pair);
  assert property (@(posedge clk) disable iff (!rst_n) ref_read |-> read_gate_below == read_gate - 10'd1 && read_gate_above == read_gate + 10'd1);
  assert property (@(posedge clk) disable iff (!rst_n) trace_pair |-> read_gate == ((pre_gate == LAST_GATE) ? 10'd0 : pre_gate + 10'd1));
  assert property (@(posedge clk) disable iff (!rst_n) est_valid |-> est_gate[1:0] == decide_slot);
  assert property (@(posedge clk) disable iff (!rst_n) decide_valid && !decide_refresh |-> remainder_wide >= -13'sd1024 && remainder_wide <= 13'sd1023);

endmodule
