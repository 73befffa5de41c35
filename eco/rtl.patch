diff -ru a/rtl/xcor_divider.sv b/rtl/xcor_divider.sv
--- a/rtl/xcor_divider.sv	2026-12-25 11:25:18.797071821 +0000
+++ b/rtl/xcor_divider.sv	2026-12-25 12:04:46.305265788 +0000
@@ -1,6 +1,6 @@
 // Restoring divider
 module xcor_divider #(
-  parameter int WIDTH = 14
+  parameter int WIDTH = 21
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,32 +13,42 @@
 
   logic [WIDTH-1:0] remainder;
   logic [WIDTH-1:0] partial;
-  logic [WIDTH:0]   doubled;
-  logic [WIDTH:0]   difference;
-  logic             quotient_bit;
-  logic [6:0]       upper_bits;
-  logic [2:0]       steps_left;
+  logic [WIDTH+1:0] divisor_three;
+  logic [WIDTH+1:0] quadrupled;
+  logic [WIDTH+1:0] less_one;
+  logic [WIDTH+1:0] less_two;
+  logic [WIDTH+1:0] less_three;
+  logic             high_bit;
+  logic             low_bit;
+  logic [5:0]       upper_bits;
+  logic [1:0]       steps_left;
   logic             busy;
 
-  // Trial subtraction
-  // The divisor is read in every step, so it must hold from start until done.
-  assign busy         = steps_left != 3'd0;
-  assign partial      = start ? dividend : remainder;
-  assign doubled      = {partial, 1'b0};
-  assign difference   = doubled - {1'b0, divisor};
-  assign quotient_bit = ~difference[WIDTH];
+  // Trial subtractions
+  // One, two and three times the divisor are subtracted side by side, so a step of two quotient bits takes
+  // a single subtraction. Every difference that is chosen fits WIDTH+2 bits with its sign, because the
+  // remainder stays below the divisor. The divisor is read in every step, so it must hold from start until done.
+  assign busy          = steps_left != 2'd0;
+  assign divisor_three = {1'b0, divisor, 1'b0} + {2'b00, divisor};
+  assign partial       = start ? dividend : remainder;
+  assign quadrupled    = {partial, 2'b00};
+  assign less_one      = quadrupled - {2'b00, divisor};
+  assign less_two      = quadrupled - {1'b0, divisor, 1'b0};
+  assign less_three    = quadrupled - divisor_three;
+  assign high_bit      = ~less_two[WIDTH+1];
+  assign low_bit       = high_bit ? ~less_three[WIDTH+1] : ~less_one[WIDTH+1];
 
-  // Restore or keep the difference
+  // Keep the chosen difference
   always_ff @(posedge clk) begin
     if (start | busy) begin
-      remainder  <= quotient_bit ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
-      upper_bits <= {upper_bits[5:0], quotient_bit};
+      remainder  <= WIDTH'(high_bit ? (low_bit ? less_three : less_two) : (low_bit ? less_one : quadrupled));
+      upper_bits <= {upper_bits[3:0], high_bit, low_bit};
     end
   end
 
-  // Last quotient bit
-  // Bit 0 is left unregistered and goes straight into the result register in the cycle of done.
-  assign quotient = {upper_bits, quotient_bit};
+  // Last two quotient bits
+  // Bits 1 and 0 are left unregistered and go straight into the result register in the cycle of done.
+  assign quotient = {upper_bits, high_bit, low_bit};
 
   // Step counter
   always_ff @(posedge clk or negedge rst_n) begin
@@ -47,11 +57,11 @@
       done       <= 1'b0;
     end else begin
       if (start) begin
-        steps_left <= 3'd6;
+        steps_left <= 2'd2;
       end else if (busy) begin
-        steps_left <= steps_left - 3'd1;
+        steps_left <= steps_left - 2'd1;
       end
-      done <= steps_left == 3'd1;
+      done <= steps_left == 2'd1;
     end
   end
 
diff -ru a/rtl/xcor_estimator.sv b/rtl/xcor_estimator.sv
--- a/rtl/xcor_estimator.sv	2026-12-25 11:25:18.797125061 +0000
+++ b/rtl/xcor_estimator.sv	2026-12-25 12:04:40.788150299 +0000
@@ -20,53 +20,79 @@
   output logic [13:0]            est_margin
 );
 
+  localparam int UNITS      = 6;
+  localparam int SLOT_LANES = UNITS / 2;
+  localparam int LANE_SLOTS = 4;
+  localparam int SLOTS      = LANE_SLOTS + 1;
   localparam int GROUPS     = (LANES + 3) / 4;
   localparam int ENTRIES    = 4 * GROUPS + 2;
-  localparam int ENTRY_BITS = $clog2(ENTRIES);
-  localparam logic signed [12:0] NO_SCORE = -13'sd2048;
-  localparam logic signed [12:0] NO_GROUP = -13'sd4096;
-
-  localparam logic [5:0] LOG_TABLE [64] = '{
-     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
-    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
-    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
-    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63
+  localparam logic signed [18:0] NO_SCORE = -19'sd131072;
+  localparam logic signed [18:0] NO_GROUP = -19'sd262144;
+
+  localparam logic [11:0] LOG_BASE [32] = '{
+       0,  182,  358,  530,  696,  858, 1016, 1169, 1319, 1465, 1607, 1746, 1882, 2015, 2145, 2272,
+    2396, 2518, 2637, 2754, 2869, 2982, 3092, 3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003
+  };
+
+  localparam logic [7:0] LOG_SLOPE [32] = '{
+    182, 176, 172, 166, 162, 158, 153, 150, 146, 142, 139, 136, 133, 130, 127, 124,
+    122, 119, 117, 115, 113, 110, 108, 107, 105, 102, 101, 100,  97,  96,  95,  93
   };
 
-  logic                     log_valid;
+  logic [SLOTS-1:0]         slot_select;
+  logic [SLOTS-1:0]         slot_score;
   logic [LANES-1:0]         positive;
-  logic [10:0]              normal_correlation [LANES];
-  logic [10:0]              normal_energy [LANES];
-  logic [10:0]              normal_signal;
-  logic [10:0]              log_correlation [LANES];
-  logic [10:0]              log_energy [LANES];
+  logic [18:0]              captured_correlation [LANES];
+  logic [18:0]              captured_energy [LANES];
+  logic [18:0]              captured_signal;
+  logic [9:0]               captured_gate;
+  logic [7:0]               captured_trace;
+  logic [18:0]              unit_input [UNITS];
+  logic [18:0]              unit_leading [UNITS];
+  logic [4:0]               unit_position [UNITS];
+  logic [11:0]              unit_mantissa [UNITS];
+  logic [4:0]               unit_exponent [UNITS];
+  logic [11:0]              unit_base [UNITS];
+  logic [7:0]               unit_slope [UNITS];
+  logic [6:0]               unit_rest [UNITS];
+  logic [11:0]              unit_fraction [UNITS];
+  logic [16:0]              unit_log [UNITS];
+  logic signed [18:0]       slot_score_value [SLOT_LANES];
   logic                     score_valid;
-  logic signed [12:0]       score [LANES];
-  logic [10:0]              log_signal;
-  logic signed [12:0]       entry_score [ENTRIES];
+  logic signed [18:0]       score [LANES];
+  logic [16:0]              log_signal;
+  logic signed [18:0]       entry_score [ENTRIES];
   logic                     entry_positive [ENTRIES];
   logic [1:0]               group_pick [GROUPS];
-  logic [ENTRY_BITS-1:0]    pick_entry [GROUPS];
+  logic signed [18:0]       pick_lower [GROUPS];
+  logic signed [18:0]       pick_score [GROUPS];
+  logic signed [18:0]       pick_upper [GROUPS];
+  logic [2:0]               pick_positive [GROUPS];
   logic                     group_valid;
   logic [1:0]               group_lane [GROUPS];
-  logic signed [12:0]       group_score [GROUPS];
-  logic signed [12:0]       group_lower [GROUPS];
-  logic signed [12:0]       group_upper [GROUPS];
+  logic signed [18:0]       group_score [GROUPS];
+  logic signed [18:0]       group_lower [GROUPS];
+  logic signed [18:0]       group_upper [GROUPS];
   logic [2:0]               group_positive [GROUPS];
-  logic signed [12:0]       final_score [4];
+  logic [1:0]               final_lane [4];
+  logic signed [18:0]       final_score [4];
+  logic signed [18:0]       final_lower [4];
+  logic signed [18:0]       final_upper [4];
+  logic [2:0]               final_positive [4];
   logic [1:0]               winner;
   logic                     peak_valid;
   logic [3:0]               peak_lane;
-  logic signed [12:0]       peak_score;
-  logic signed [12:0]       lower_score;
-  logic signed [12:0]       upper_score;
+  logic signed [18:0]       peak_score;
+  logic signed [18:0]       lower_score;
+  logic signed [18:0]       upper_score;
   logic [2:0]               peak_positive;
-  logic signed [13:0]       rise;
-  logic signed [13:0]       fall;
-  logic [12:0]              curvature;
+  logic signed [19:0]       rise;
+  logic signed [19:0]       fall;
+  logic [19:0]              curvature;
+  logic signed [19:0]       score_margin;
   logic                     term_valid;
-  logic [13:0]              dividend;
-  logic [13:0]              divisor;
+  logic [18:0]              dividend;
+  logic [20:0]              divisor;
   logic [3:0]               term_lane;
   logic                     term_interp_off;
   logic                     term_positive;
@@ -77,31 +103,16 @@
   logic [7:0]               quotient;
   logic                     quotient_done;
   logic [8:0]               magnitude;
-
-  // Leading one and mantissa
-  function automatic logic [10:0] normalize(input logic [18:0] value);
-    logic [4:0] exponent;
-    exponent = '0;
-    for (int position = 1; position < 19; position++) begin
-      if (value[position]) begin
-        exponent = 5'(position);
-      end
-    end
-    return {exponent, 6'((value << (5'd18 - exponent)) >> 12)};
-  endfunction
-
-  // Logarithm from the table
-  function automatic logic [10:0] log2_fixed(input logic [10:0] normal);
-    return {normal[10:6], LOG_TABLE[normal[5:0]]};
-  endfunction
+  logic [6:0]               upper_negated;
+  logic [8:0]               negated;
 
   // First maximum of four
   // A later entry wins only when strictly greater, so ties go to the lowest lane.
   function automatic logic [1:0] first_peak(
-    input logic signed [12:0] score0,
-    input logic signed [12:0] score1,
-    input logic signed [12:0] score2,
-    input logic signed [12:0] score3
+    input logic signed [18:0] score0,
+    input logic signed [18:0] score1,
+    input logic signed [18:0] score2,
+    input logic signed [18:0] score3
   );
     logic above01;
     logic above02;
@@ -125,17 +136,19 @@
   endfunction
 
   // Stage valid bits
+  // Slot s of the logarithm units selects its values at edge t0+9+s and scores them one edge later.
+  // Slot 4 takes the signal energy through the first unit.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      log_valid   <= 1'b0;
-      score_valid <= 1'b0;
+      slot_select <= '0;
+      slot_score  <= '0;
       group_valid <= 1'b0;
       peak_valid  <= 1'b0;
       term_valid  <= 1'b0;
       est_valid   <= 1'b0;
     end else begin
-      log_valid   <= sum_valid;
-      score_valid <= log_valid;
+      slot_select <= {slot_select[SLOTS-2:0], sum_valid};
+      slot_score  <= slot_select;
       group_valid <= score_valid;
       peak_valid  <= group_valid;
       term_valid  <= peak_valid;
@@ -143,32 +156,88 @@
     end
   end
 
-  // Logarithms, stage 1
+  assign score_valid = slot_score[LANE_SLOTS];
+
+  // Capture the sums
+  // The sums hold here for a whole gate slot, so the units read them up to edge t0+13 and the terms
+  // take the gate at t0+16.
   always_ff @(posedge clk) begin
     if (sum_valid) begin
       for (int lane = 0; lane < LANES; lane++) begin
-        positive[lane]           <= ~correlation[lane][19] & (correlation[lane] != 20'd0);
-        normal_correlation[lane] <= normalize(correlation[lane][18:0]);
-        normal_energy[lane]      <= normalize(reference_energy[lane]);
+        positive[lane]             <= ~correlation[lane][19] & (correlation[lane] != 20'd0);
+        captured_correlation[lane] <= correlation[lane][18:0];
+        captured_energy[lane]      <= reference_energy[lane];
       end
-      normal_signal <= normalize(signal_energy);
+      captured_signal <= signal_energy;
+      captured_gate   <= sum_gate;
+      captured_trace  <= sum_trace;
     end
   end
 
-  // Logarithms, stage 2, and lane scores
+  // Select the slot's values
+  // The first three units take the correlations of lanes 3s to 3s+2 and the other three their energies.
   always_comb begin
+    for (int unit = 0; unit < UNITS; unit++) begin
+      unit_input[unit] = '0;
+    end
     for (int lane = 0; lane < LANES; lane++) begin
-      log_correlation[lane] = log2_fixed(normal_correlation[lane]);
-      log_energy[lane]      = log2_fixed(normal_energy[lane]);
+      unit_input[lane % SLOT_LANES]              |= {19{slot_select[lane / SLOT_LANES]}} & captured_correlation[lane];
+      unit_input[lane % SLOT_LANES + SLOT_LANES] |= {19{slot_select[lane / SLOT_LANES]}} & captured_energy[lane];
     end
+    unit_input[0] |= {19{slot_select[LANE_SLOTS]}} & captured_signal;
   end
 
+  // Find the leading one and the twelve bits below it
+  // Each position is decoded on its own and the fields are merged, which is shallower than a shifter.
+  // Zero and one both give position 0 and mantissa 0, so their logarithm is 0.
+  always_comb begin
+    for (int unit = 0; unit < UNITS; unit++) begin
+      unit_position[unit] = '0;
+      unit_mantissa[unit] = '0;
+      for (int position = 0; position < 19; position++) begin
+        unit_leading[unit][position] = unit_input[unit][position] & ~|(unit_input[unit] >> (position + 1));
+        unit_position[unit] |= {5{unit_leading[unit][position]}} & 5'(position);
+        unit_mantissa[unit] |= {12{unit_leading[unit][position]}} & 12'({unit_input[unit], 12'h000} >> position);
+      end
+    end
+  end
+
+  // Read the table
   always_ff @(posedge clk) begin
-    if (log_valid) begin
-      for (int lane = 0; lane < LANES; lane++) begin
-        score[lane] <= positive[lane] ? {1'b0, log_correlation[lane], 1'b0} - {2'b00, log_energy[lane]} : NO_SCORE;
+    if (|slot_select) begin
+      for (int unit = 0; unit < UNITS; unit++) begin
+        unit_exponent[unit] <= unit_position[unit];
+        unit_base[unit]     <= LOG_BASE[unit_mantissa[unit][11:7]];
+        unit_slope[unit]    <= LOG_SLOPE[unit_mantissa[unit][11:7]];
+        unit_rest[unit]     <= unit_mantissa[unit][6:0];
+      end
+    end
+  end
+
+  // Interpolate in the segment
+  // A fraction never carries into the exponent, because each chord ends at or below the next table point.
+  always_comb begin
+    for (int unit = 0; unit < UNITS; unit++) begin
+      unit_fraction[unit] = unit_base[unit] + 12'((15'(unit_slope[unit]) * 15'(unit_rest[unit])) >> 7);
+      unit_log[unit]      = {unit_exponent[unit], unit_fraction[unit]};
+    end
+  end
+
+  // Score the slot's lanes
+  always_comb begin
+    for (int offset = 0; offset < SLOT_LANES; offset++) begin
+      slot_score_value[offset] = 19'({unit_log[offset], 1'b0}) - 19'(unit_log[offset + SLOT_LANES]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (slot_score[lane / SLOT_LANES]) begin
+        score[lane] <= positive[lane] ? slot_score_value[lane % SLOT_LANES] : NO_SCORE;
       end
-      log_signal <= log2_fixed(normal_signal);
+    end
+    if (slot_score[LANE_SLOTS]) begin
+      log_signal <= unit_log[0];
     end
   end
 
@@ -190,8 +259,19 @@
   // Each group also takes the neighbours of its best lane, so that the next stage only chooses among four.
   always_comb begin
     for (int group = 0; group < GROUPS; group++) begin
-      group_pick[group] = first_peak(entry_score[4 * group + 1], entry_score[4 * group + 2], entry_score[4 * group + 3], entry_score[4 * group + 4]);
-      pick_entry[group] = ENTRY_BITS'(4 * group + 1) + ENTRY_BITS'(group_pick[group]);
+      group_pick[group]       = first_peak(entry_score[4 * group + 1], entry_score[4 * group + 2], entry_score[4 * group + 3], entry_score[4 * group + 4]);
+      pick_lower[group]       = '0;
+      pick_score[group]       = '0;
+      pick_upper[group]       = '0;
+      pick_positive[group]    = '0;
+      for (int choice = 0; choice < 4; choice++) begin
+        if (group_pick[group] == 2'(choice)) begin
+          pick_lower[group]    |= entry_score[4 * group + choice];
+          pick_score[group]    |= entry_score[4 * group + choice + 1];
+          pick_upper[group]    |= entry_score[4 * group + choice + 2];
+          pick_positive[group] |= {entry_positive[4 * group + choice + 2], entry_positive[4 * group + choice + 1], entry_positive[4 * group + choice]};
+        end
+      end
     end
   end
 
@@ -199,20 +279,29 @@
     if (score_valid) begin
       for (int group = 0; group < GROUPS; group++) begin
         group_lane[group]     <= group_pick[group];
-        group_score[group]    <= entry_score[pick_entry[group]];
-        group_lower[group]    <= entry_score[pick_entry[group] - ENTRY_BITS'(1)];
-        group_upper[group]    <= entry_score[pick_entry[group] + ENTRY_BITS'(1)];
-        group_positive[group] <= {entry_positive[pick_entry[group] + ENTRY_BITS'(1)], entry_positive[pick_entry[group]], entry_positive[pick_entry[group] - ENTRY_BITS'(1)]};
+        group_score[group]    <= pick_score[group];
+        group_lower[group]    <= pick_lower[group];
+        group_upper[group]    <= pick_upper[group];
+        group_positive[group] <= pick_positive[group];
       end
     end
   end
 
   // Peak search, stage 2
+  // Unused groups hold the lowest score, so the two-bit winner always names a real group.
   for (genvar group = 0; group < 4; group++) begin : gen_final
     if (group < GROUPS) begin : gen_used
-      assign final_score[group] = group_score[group];
+      assign final_lane[group]     = group_lane[group];
+      assign final_score[group]    = group_score[group];
+      assign final_lower[group]    = group_lower[group];
+      assign final_upper[group]    = group_upper[group];
+      assign final_positive[group] = group_positive[group];
     end else begin : gen_unused
-      assign final_score[group] = NO_GROUP;
+      assign final_lane[group]     = '0;
+      assign final_score[group]    = NO_GROUP;
+      assign final_lower[group]    = NO_GROUP;
+      assign final_upper[group]    = NO_GROUP;
+      assign final_positive[group] = '0;
     end
   end
 
@@ -220,65 +309,82 @@
 
   always_ff @(posedge clk) begin
     if (group_valid) begin
-      peak_lane     <= {winner, group_lane[winner]};
+      peak_lane     <= {winner, final_lane[winner]};
       peak_score    <= final_score[winner];
-      lower_score   <= group_lower[winner];
-      upper_score   <= group_upper[winner];
-      peak_positive <= group_positive[winner];
+      lower_score   <= final_lower[winner];
+      upper_score   <= final_upper[winner];
+      peak_positive <= final_positive[winner];
     end
   end
 
-  // Interpolation terms
-  // Stage registers hold for a whole gate slot, so this stage reads the signal logarithm and the gate late.
-  assign rise      = 14'(lower_score) - 14'(upper_score);
-  assign fall      = 14'(upper_score) - 14'(lower_score);
-  assign curvature = 13'(14'(peak_score) - 14'(lower_score) + 14'(peak_score) - 14'(upper_score));
+  // Interpolation terms and margin
+  assign rise         = 20'(lower_score) - 20'(upper_score);
+  assign fall         = 20'(upper_score) - 20'(lower_score);
+  assign curvature    = 20'(21'(peak_score) - 21'(lower_score) + 21'(peak_score) - 21'(upper_score));
+  assign score_margin = 20'(peak_score) - 20'(log_signal);
 
   always_ff @(posedge clk) begin
     if (peak_valid) begin
-      dividend          <= rise[13] ? fall : rise;
+      dividend          <= 19'(rise[19] ? fall : rise);
       divisor           <= {curvature, 1'b0};
       term_lane         <= peak_lane;
       term_interp_off   <= (peak_lane == 4'd0) | (peak_lane == 4'(LANES - 1)) | ~&peak_positive;
       term_positive     <= peak_positive[1];
-      term_toward_upper <= rise[13];
-      term_margin       <= 14'(peak_score) - 14'({1'b0, log_signal});
-      term_gate         <= sum_gate;
-      term_trace        <= sum_trace;
+      term_toward_upper <= rise[19];
+      term_margin       <= 14'(score_margin >>> 6);
+      term_gate         <= captured_gate;
+      term_trace        <= captured_trace;
     end
   end
 
   // Divide
   xcor_divider #(
-    .WIDTH (14)
+    .WIDTH (21)
   ) u_divider (
     .clk      (clk),
     .rst_n    (rst_n),
     .start    (term_valid),
-    .dividend (dividend),
+    .dividend ({2'b00, dividend}),
     .divisor  (divisor),
     .quotient (quotient),
     .done     (quotient_done)
   );
 
   // Result register
-  // Terms hold for a whole gate slot, which is exactly as long as the divide.
-  assign magnitude = term_interp_off ? 9'd0 : {1'b0, quotient};
+  // Terms hold for a whole gate slot, which covers the divide. The negative offset is formed from the
+  // upper quotient bits ahead and chosen by the last two, which come straight from the divider.
+  assign magnitude     = term_interp_off ? 9'd0 : {1'b0, quotient};
+  assign upper_negated = (magnitude[1:0] == 2'd0) ? 7'd0 - magnitude[8:2] : ~magnitude[8:2];
+  assign negated       = {upper_negated, 2'd0 - magnitude[1:0]};
 
   always_ff @(posedge clk) begin
     if (quotient_done) begin
       est_gate       <= term_gate;
       est_trace      <= term_trace;
       est_peak       <= {1'b0, term_lane} - 5'(LANES / 2);
-      est_offset     <= term_toward_upper ? magnitude : 9'd0 - magnitude;
+      est_offset     <= term_toward_upper ? magnitude : negated;
       est_interp_off <= term_interp_off;
       est_positive   <= term_positive;
       est_margin     <= term_margin;
     end
   end
 
+  // Check the lane count
+  // Four slots of three lanes fill the edges before the peak search, and a fifth would delay it.
+  if (LANES > SLOT_LANES * LANE_SLOTS) begin : gen_lane_limit
+    $error("xcor_estimator: %0d lanes do not fit four slots of %0d", LANES, SLOT_LANES);
+  end
+
   // Check gate spacing
-  assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !(log_valid | score_valid | group_valid | peak_valid | term_valid));
+  assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !(|slot_select | |slot_score | group_valid));
+
+  // Check the result latency
+  // The result register must load exactly 12 edges after the capture, 9 edges up to the terms and 3 in the
+  // divider, so that the gate word keeps its edge.
+  assert property (@(posedge clk) disable iff (!rst_n) term_valid |-> $past(sum_valid, 9));
+  assert property (@(posedge clk) disable iff (!rst_n) $past(sum_valid, 9) |-> term_valid);
+  assert property (@(posedge clk) disable iff (!rst_n) quotient_done |-> $past(term_valid, 3));
+  assert property (@(posedge clk) disable iff (!rst_n) $past(term_valid, 3) |-> quotient_done);
 
   // Check the peak against every lane
   // Gates whose sums are unknown, as in the first trace over an uninitialized reference, are skipped.
@@ -290,6 +396,6 @@
   end
 
   // Check the quotient range
-  assert property (@(posedge clk) disable iff (!rst_n) term_valid && !$isunknown({term_interp_off, dividend, divisor}) && !term_interp_off |-> divisor != 14'd0 && {dividend, 1'b0} <= {1'b0, divisor});
+  assert property (@(posedge clk) disable iff (!rst_n) term_valid && !$isunknown({term_interp_off, dividend, divisor}) && !term_interp_off |-> divisor != 21'd0 && {2'b00, dividend, 1'b0} <= {1'b0, divisor});
 
 endmodule
