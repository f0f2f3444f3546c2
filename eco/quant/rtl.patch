diff --git a/rtl/agg_dispatch.sv b/rtl/agg_dispatch.sv
index c634161..d79d055 100644
--- a/rtl/agg_dispatch.sv
+++ b/rtl/agg_dispatch.sv
@@ -4,9 +4,9 @@
 // those older records touches the same group, orders a configure against a
 // flush, or also produces a result, and unless its lane took the same group
 // in the last cycle, it lacks a result credit, or an older head that can
-// issue wants the same lane. Configures set the rounding mode here, and each
-// flush or error record sends its tag down a delay line that meets the
-// lane's WB register.
+// issue wants the same lane. Configures set the rounding mode and the
+// quantize setting here, and each flush or error record sends its tag down a
+// delay line that meets the lane's WB register.
 module agg_dispatch #(
   parameter int LANES = 3
 ) (
@@ -76,6 +76,11 @@ module agg_dispatch #(
   logic first_stream;
   logic second_stream;
   logic [1:0] mode_write;
+  logic quantize;
+  logic quantize_next;
+  logic [13:0] target;
+  logic [13:0] target_next;
+  logic [1:0] quantize_write;
 
   flush_tag_t tag_issue;
   logic [TAG_STAGES-1:0] tag_valid;
@@ -249,6 +254,38 @@ module agg_dispatch #(
     end
   end
 
+  // quantize setting
+  // A target above the exponent range leaves the setting as it was, the way
+  // mode codes 5 to 7 leave the mode.
+  for (genvar s = 0; s < 2; s++) begin : g_quantize
+    assign quantize_write[s] = head_issue[s] & head_configure[s] & (~head[s].quantize | (head[s].target <= EXP_MAX));
+  end
+
+  always_comb begin
+    quantize_next = quantize;
+    target_next = target;
+    if (quantize_write[first_stream]) begin
+      quantize_next = head[first_stream].quantize;
+      target_next = head[first_stream].target;
+    end
+    if (quantize_write[second_stream]) begin
+      quantize_next = head[second_stream].quantize;
+      target_next = head[second_stream].target;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_local) begin
+      quantize <= 1'b0;
+    end else begin
+      quantize <= quantize_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    target <= target_next;
+  end
+
   // flush tag delay line
   assign result_stream = head_issue[1] & head_result[1];
   assign tag_issue.valid = result_issue;
@@ -257,6 +294,8 @@ module agg_dispatch #(
   assign tag_issue.group = head[result_stream].group;
   assign tag_issue.opcode = head[result_stream].opcode;
   assign tag_issue.mode = mode;
+  assign tag_issue.quantize = quantize;
+  assign tag_issue.target = target;
 
   // only the valid bits are reset
   always_ff @(posedge clk) begin
@@ -301,5 +340,7 @@ module agg_dispatch #(
   assign flush_tag.group = tag_line[TAG_STAGES-1].group;
   assign flush_tag.opcode = tag_line[TAG_STAGES-1].opcode;
   assign flush_tag.mode = tag_line[TAG_STAGES-1].mode;
+  assign flush_tag.quantize = tag_line[TAG_STAGES-1].quantize;
+  assign flush_tag.target = tag_line[TAG_STAGES-1].target;
 
 endmodule
diff --git a/rtl/agg_flush.sv b/rtl/agg_flush.sv
index c2fafb8..74650d8 100644
--- a/rtl/agg_flush.sv
+++ b/rtl/agg_flush.sv
@@ -1,9 +1,11 @@
 // Flush unit: one group total in, one rounded Decimal128 result record out
 //
 // F1 registers the tag with the chosen lane's total as it arrives. The carry-save digits are then
-// resolved in F2, turned into a magnitude with its digit count in F3, cut to 34 digits with a round
-// digit and sticky bit in F4, and rounded in F5. F6 applies the exponent range, the special values and
-// the signed-zero rule, encodes the value in DPD and holds the result record.
+// resolved in F2 and turned into a magnitude with its digit count in F3. F4 and F5 shift it right to
+// the rounding position (the 34th digit, or the quantize target) with a round digit and sticky bit,
+// and F6 rounds. F7 pads zeros down to the exponent limit or to a target below the total's exponent,
+// applies the special values, invalid and the signed-zero rule, encodes the value in DPD and holds
+// the result record.
 module agg_flush #(
   parameter int LANES = 3
 ) (
@@ -24,11 +26,12 @@ module agg_flush #(
     logic [8:0] group;
     logic [1:0] opcode;
     logic [2:0] mode;
+    logic quantize;
   } context_t;
 
   logic rst_q;
-  logic [5:1] stage_valid;
-  context_t [5:1] stage_context;
+  logic [6:1] stage_valid;
+  context_t [6:1] stage_context;
 
   always_ff @(posedge clk) begin
     rst_q <= rst;
@@ -36,12 +39,12 @@ module agg_flush #(
 
   // Stage clocks. Each stage is clocked only at the edges that load it, and
   // its registers hold while the stage is empty.
-  logic [6:1] stage_load;
-  logic [6:1] stage_clk;
+  logic [7:1] stage_load;
+  logic [7:1] stage_clk;
 
   assign stage_load = {stage_valid, tag.valid};
 
-  for (genvar k = 1; k <= 6; k++) begin : g_stage_gate
+  for (genvar k = 1; k <= 7; k++) begin : g_stage_gate
     agg_clock_gate u_clock_gate (
       .clk         (clk),
       .enable      (stage_load[k]),
@@ -77,6 +80,7 @@ module agg_flush #(
   logic f1_negzero;
   logic f1_poszero;
   logic f1_empty;
+  logic [13:0] f1_target;
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
@@ -91,6 +95,8 @@ module agg_flush #(
     stage_context[1].group <= tag.group;
     stage_context[1].opcode <= tag.opcode;
     stage_context[1].mode <= tag.mode;
+    stage_context[1].quantize <= tag.quantize;
+    f1_target <= tag.target;
     f1_digit <= selected_total.digit;
     f1_carry <= selected_total.carry;
     f1_exponent <= selected_total.exponent;
@@ -148,6 +154,14 @@ module agg_flush #(
   logic f2_inf;
   logic f2_inf_negative;
   logic f2_zero_negative;
+  logic [13:0] f2_target;
+  logic [14:0] f2_excess;
+
+  // The exponent is measured against the target with quantize on and against the top of the range
+  // without it. A positive excess is the number of zeros to pad.
+  logic [13:0] bound;
+
+  assign bound = stage_context[1].quantize ? f1_target : EXP_MAX;
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
@@ -167,6 +181,8 @@ module agg_flush #(
     f2_inf <= f1_pinf | f1_ninf;
     f2_inf_negative <= f1_ninf;
     f2_zero_negative <= (f1_negzero & ~f1_empty) | ((stage_context[1].mode == MODE_TOWARD_NEGATIVE) & ~f1_poszero);
+    f2_target <= f1_target;
+    f2_excess <= 15'(f1_exponent) - 15'(bound);
   end
 
   // F3: magnitude and digit count
@@ -239,6 +255,19 @@ module agg_flush #(
   logic f3_inf;
   logic f3_inf_negative;
   logic f3_zero_negative;
+  logic [13:0] f3_target;
+  logic [14:0] f3_excess;
+  logic [5:0] f3_target_shift;
+  logic f3_target_below;
+
+  // right shift to a target above the exponent, 40 digits or more clearing the magnitude
+  logic target_above;
+  logic [14:0] shortfall;
+  logic [5:0] target_shift;
+
+  assign target_above = stage_context[2].quantize & f2_excess[14];
+  assign shortfall = 15'd0 - f2_excess;
+  assign target_shift = ~target_above ? 6'd0 : (shortfall > 15'd40) ? 6'd40 : shortfall[5:0];
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
@@ -259,57 +288,69 @@ module agg_flush #(
     f3_inf <= f2_inf;
     f3_inf_negative <= f2_inf_negative;
     f3_zero_negative <= f2_zero_negative;
+    f3_target <= f2_target;
+    f3_excess <= f2_excess;
+    f3_target_shift <= target_shift;
+    f3_target_below <= stage_context[2].quantize & ~f2_excess[14] & (f2_excess != 15'd0);
   end
 
-  // F4: cut to 34 digits
-
+  // F4: coarse shift
+
+  // The magnitude gets a zero digit below it, so that after a right shift by n digits the bottom digit
+  // is the round digit and the 34 above it are the kept coefficient. F4 shifts by whole groups of eight
+  // digits, which only a quantize target asks for, and F5 by the rest.
+  logic [159:0] extended;
+  logic [39:0] extended_nonzero;
+  logic [4:0] group_nonzero;
+  logic [2:0] coarse_groups;
+  logic [159:0] coarse;
+  logic coarse_sticky;
   logic [2:0] drop_count;
-  logic [135:0] kept;
-  logic [3:0] round_digit;
-  logic [3:0] low_nonzero;
-  logic sticky;
+  logic [2:0] fine_count;
   logic [14:0] raised_exponent;
-  logic [33:0] kept_nine;
   logic [38:0] magnitude_nine;
   logic [39:0] lower_nine;
   logic all_nines;
+  logic signed [15:0] reach;
   logic fits_plain;
   logic fits_tight;
 
-  assign drop_count = (f3_count > 6'd34) ? 3'(f3_count - 6'd34) : 3'd0;
+  assign extended = {f3_magnitude, 4'd0};
+  assign coarse_groups = f3_target_shift[5:3];
 
   always_comb begin
-    kept = f3_magnitude[135:0];
-    round_digit = 4'd0;
-    for (int shift = 1; shift <= 5; shift++) begin
-      if (drop_count == 3'(shift)) begin
-        kept = f3_magnitude[4*shift +: 136];
-        round_digit = f3_magnitude[4*(shift-1) +: 4];
+    coarse = extended;
+    for (int level = 2; level >= 0; level--) begin
+      if (coarse_groups[level]) begin
+        coarse = coarse >> (32 << level);
       end
     end
   end
 
-  // sticky
-  for (genvar i = 0; i < 4; i++) begin : g_low_nonzero
-    assign low_nonzero[i] = |f3_magnitude[4*i +: 4];
+  // sticky from the dropped groups
+  for (genvar i = 0; i < 40; i++) begin : g_extended_nonzero
+    assign extended_nonzero[i] = |extended[4*i +: 4];
+  end
+
+  for (genvar g = 0; g < 5; g++) begin : g_group_nonzero
+    assign group_nonzero[g] = |extended_nonzero[8*g +: 8];
   end
 
   always_comb begin
-    sticky = f3_inexact;
-    for (int i = 0; i < 4; i++) begin
-      sticky = sticky | (low_nonzero[i] & (drop_count > 3'(i + 1)));
+    coarse_sticky = 1'b0;
+    for (int g = 0; g < 5; g++) begin
+      coarse_sticky = coarse_sticky | (group_nonzero[g] & (coarse_groups > 3'(g)));
     end
   end
 
-  assign raised_exponent = 15'(f3_exponent) + 15'(drop_count);
+  // digits beyond 34, without quantize
+  assign drop_count = (f3_count > 6'd34) ? 3'(f3_count - 6'd34) : 3'd0;
+  assign fine_count = stage_context[3].quantize ? f3_target_shift[2:0] : drop_count;
 
-  // kept digits all nine
-  for (genvar i = 0; i < 34; i++) begin : g_kept_nine
-    assign kept_nine[i] = (kept[4*i +: 4] == 4'd9);
-  end
+  assign raised_exponent = 15'(f3_exponent) + 15'(drop_count);
 
   // A magnitude of n digits, all nines, grows to n + 1 digits when rounded up. Only the
-  // case of no dropped digits needs this, for the clamp of a large exponent.
+  // case of no dropped digits needs this, for padding.
   for (genvar i = 0; i < 39; i++) begin : g_magnitude_nine
     assign magnitude_nine[i] = (f3_magnitude[4*i +: 4] == 4'd9);
   end
@@ -325,19 +366,19 @@ module agg_flush #(
 
   assign all_nines = lower_nine[f3_count];
 
-  // clamp room, count + (exponent - 12287) <= 34 or 33
-  assign fits_plain = (15'(f3_exponent) + 15'(f3_count)) <= 15'(EXP_MAX + 14'd34);
-  assign fits_tight = (15'(f3_exponent) + 15'(f3_count)) <= 15'(EXP_MAX + 14'd33);
+  // room to pad, count + excess <= 34 or 33
+  assign reach = 16'($signed(f3_excess)) + 16'(f3_count);
+  assign fits_plain = reach <= 16'sd34;
+  assign fits_tight = reach <= 16'sd33;
 
-  logic [135:0] f4_kept;
-  logic [3:0] f4_round_digit;
+  logic [159:0] f4_digit;
+  logic [2:0] f4_fine_count;
   logic f4_sticky;
   logic f4_nothing_dropped;
   logic f4_zero;
   logic f4_all_nines;
   logic f4_fits_plain;
   logic f4_fits_tight;
-  logic f4_kept_nines;
   logic [13:0] f4_exponent;
   logic [13:0] f4_exponent_next;
   logic f4_exponent_high;
@@ -357,22 +398,29 @@ module agg_flush #(
     end
   end
 
+  // With quantize on the result takes the target exponent, and a target below the total's exponent
+  // is handled as the exponent limit is without it.
   always_ff @(posedge stage_clk[4]) begin
     stage_context[4] <= stage_context[3];
-    f4_kept <= kept;
-    f4_round_digit <= round_digit;
-    f4_sticky <= sticky;
-    f4_nothing_dropped <= (drop_count == 3'd0);
+    f4_digit <= coarse;
+    f4_fine_count <= fine_count;
+    f4_sticky <= f3_inexact | coarse_sticky;
+    f4_nothing_dropped <= stage_context[3].quantize | (drop_count == 3'd0);
     f4_zero <= (f3_count == 6'd0);
     f4_all_nines <= all_nines;
     f4_fits_plain <= fits_plain;
     f4_fits_tight <= fits_tight;
-    f4_kept_nines <= &kept_nine;
-    f4_exponent <= raised_exponent[13:0];
     f4_exponent_next <= raised_exponent[13:0] + 14'd1;
-    f4_exponent_high <= (raised_exponent > 15'(EXP_MAX));
-    f4_exponent_next_high <= (raised_exponent >= 15'(EXP_MAX));
-    f4_pad <= 6'(f3_exponent - EXP_MAX);
+    if (stage_context[3].quantize) begin
+      f4_exponent <= f3_target;
+      f4_exponent_high <= f3_target_below;
+      f4_exponent_next_high <= f3_target_below;
+    end else begin
+      f4_exponent <= raised_exponent[13:0];
+      f4_exponent_high <= (raised_exponent > 15'(EXP_MAX));
+      f4_exponent_next_high <= (raised_exponent >= 15'(EXP_MAX));
+    end
+    f4_pad <= f3_excess[5:0];
     f4_negative <= f3_negative;
     f4_nan <= f3_nan;
     f4_inf <= f3_inf;
@@ -380,64 +428,73 @@ module agg_flush #(
     f4_zero_negative <= f3_zero_negative;
   end
 
-  // F5: rounding
+  // F5: fine shift and rounding decision
 
+  logic [159:0] fine;
+  logic [6:0] low_nonzero;
+  logic fine_sticky;
+  logic [135:0] kept;
+  logic [3:0] round_digit;
+  logic sticky;
   logic round_nonzero;
   logic round_up;
-  logic [33:0] digit_nine;
-  logic [33:0] increment_carry;
-  logic [135:0] incremented;
-  logic [135:0] rounded;
-  logic coefficient_carry;
-  logic [13:0] rounded_exponent;
-  logic exponent_high;
-  logic fits;
+  logic [33:0] kept_nine;
+
+  always_comb begin
+    fine = f4_digit;
+    for (int level = 2; level >= 0; level--) begin
+      if (f4_fine_count[level]) begin
+        fine = fine >> (4 << level);
+      end
+    end
+  end
+
+  assign round_digit = fine[3:0];
+  assign kept = fine[139:4];
+
+  // sticky
+  for (genvar i = 0; i < 7; i++) begin : g_low_nonzero
+    assign low_nonzero[i] = |f4_digit[4*i +: 4];
+  end
+
+  always_comb begin
+    fine_sticky = 1'b0;
+    for (int i = 0; i < 7; i++) begin
+      fine_sticky = fine_sticky | (low_nonzero[i] & (f4_fine_count > 3'(i)));
+    end
+  end
 
-  assign round_nonzero = (f4_round_digit != 4'd0) | f4_sticky;
+  assign sticky = f4_sticky | fine_sticky;
+  assign round_nonzero = (round_digit != 4'd0) | sticky;
 
   always_comb begin
     case (stage_context[4].mode)
-      MODE_TIES_EVEN: round_up = (f4_round_digit > 4'd5) | ((f4_round_digit == 4'd5) & (f4_sticky | f4_kept[0]));
-      MODE_TIES_AWAY: round_up = (f4_round_digit >= 4'd5);
+      MODE_TIES_EVEN: round_up = (round_digit > 4'd5) | ((round_digit == 4'd5) & (sticky | kept[0]));
+      MODE_TIES_AWAY: round_up = (round_digit >= 4'd5);
       MODE_TOWARD_POSITIVE: round_up = ~f4_negative & round_nonzero;
       MODE_TOWARD_NEGATIVE: round_up = f4_negative & round_nonzero;
       default: round_up = 1'b0;
     endcase
   end
 
-  // increment
-  for (genvar i = 0; i < 34; i++) begin : g_increment
-    logic [3:0] digit;
-    assign digit = f4_kept[4*i +: 4];
-    assign digit_nine[i] = (digit == 4'd9);
-    assign incremented[4*i +: 4] = increment_carry[i] ? (digit_nine[i] ? 4'd0 : 4'(digit + 4'd1)) : digit;
+  // kept digits all nine
+  for (genvar i = 0; i < 34; i++) begin : g_kept_nine
+    assign kept_nine[i] = (kept[4*i +: 4] == 4'd9);
   end
 
-  agg_carry_prefix #(
-    .WIDTH(33)
-  ) u_increment_carry (
-    .carry_generate('0),
-    .carry_propagate(digit_nine[32:0]),
-    .carry_in(1'b1),
-    .carry(increment_carry)
-  );
-
-  // An increment to 10**34 gives 10**33 with the exponent one higher.
-  assign coefficient_carry = round_up & f4_kept_nines;
-  assign rounded[131:0] = round_up ? incremented[131:0] : f4_kept[131:0];
-  assign rounded[135:132] = round_up ? (incremented[135:132] | {3'b000, coefficient_carry}) : f4_kept[135:132];
-  assign rounded_exponent = coefficient_carry ? f4_exponent_next : f4_exponent;
-  assign exponent_high = coefficient_carry ? f4_exponent_next_high : f4_exponent_high;
-
-  // room to pad zeros, only with no dropped digits and no carry out
-  assign fits = f4_nothing_dropped & ((round_up & f4_all_nines) ? f4_fits_tight : f4_fits_plain);
-
-  logic [135:0] f5_rounded;
+  logic [135:0] f5_kept;
+  logic f5_round_up;
+  logic f5_inexact;
+  logic f5_kept_nines;
+  logic f5_nothing_dropped;
+  logic f5_zero;
+  logic f5_all_nines;
+  logic f5_fits_plain;
+  logic f5_fits_tight;
   logic [13:0] f5_exponent;
+  logic [13:0] f5_exponent_next;
   logic f5_exponent_high;
-  logic f5_fits;
-  logic f5_zero;
-  logic f5_inexact;
+  logic f5_exponent_next_high;
   logic [5:0] f5_pad;
   logic f5_negative;
   logic f5_nan;
@@ -455,12 +512,19 @@ module agg_flush #(
 
   always_ff @(posedge stage_clk[5]) begin
     stage_context[5] <= stage_context[4];
-    f5_rounded <= rounded;
-    f5_exponent <= rounded_exponent;
-    f5_exponent_high <= exponent_high;
-    f5_fits <= fits;
-    f5_zero <= f4_zero & ~round_up;
+    f5_kept <= kept;
+    f5_round_up <= round_up;
     f5_inexact <= round_nonzero;
+    f5_kept_nines <= &kept_nine;
+    f5_nothing_dropped <= f4_nothing_dropped;
+    f5_zero <= f4_zero;
+    f5_all_nines <= f4_all_nines;
+    f5_fits_plain <= f4_fits_plain;
+    f5_fits_tight <= f4_fits_tight;
+    f5_exponent <= f4_exponent;
+    f5_exponent_next <= f4_exponent_next;
+    f5_exponent_high <= f4_exponent_high;
+    f5_exponent_next_high <= f4_exponent_next_high;
     f5_pad <= f4_pad;
     f5_negative <= f4_negative;
     f5_nan <= f4_nan;
@@ -469,56 +533,147 @@ module agg_flush #(
     f5_zero_negative <= f4_zero_negative;
   end
 
-  // F6: exponent range, specials, encode
+  // F6: increment, range and invalid
 
+  logic [33:0] digit_nine;
+  logic [33:0] increment_carry;
+  logic [135:0] incremented;
+  logic [135:0] rounded;
+  logic coefficient_carry;
+  logic [13:0] rounded_exponent;
+  logic exponent_high;
+  logic fits;
+  logic zero;
   logic finite;
+  logic out_of_range;
   logic overflow;
-  logic clamp;
+  logic invalid;
+
+  // increment
+  for (genvar i = 0; i < 34; i++) begin : g_increment
+    logic [3:0] digit;
+    assign digit = f5_kept[4*i +: 4];
+    assign digit_nine[i] = (digit == 4'd9);
+    assign incremented[4*i +: 4] = increment_carry[i] ? (digit_nine[i] ? 4'd0 : 4'(digit + 4'd1)) : digit;
+  end
+
+  agg_carry_prefix #(
+    .WIDTH(33)
+  ) u_increment_carry (
+    .carry_generate('0),
+    .carry_propagate(digit_nine[32:0]),
+    .carry_in(1'b1),
+    .carry(increment_carry)
+  );
+
+  // An increment to 10**34 gives 10**33 with the exponent one higher.
+  assign coefficient_carry = f5_round_up & f5_kept_nines;
+  assign rounded[131:0] = f5_round_up ? incremented[131:0] : f5_kept[131:0];
+  assign rounded[135:132] = f5_round_up ? (incremented[135:132] | {3'b000, coefficient_carry}) : f5_kept[135:132];
+  assign rounded_exponent = coefficient_carry ? f5_exponent_next : f5_exponent;
+  assign exponent_high = coefficient_carry ? f5_exponent_next_high : f5_exponent_high;
+
+  // room to pad zeros, only with no dropped digits and no carry out
+  assign fits = f5_nothing_dropped & ((f5_round_up & f5_all_nines) ? f5_fits_tight : f5_fits_plain);
+
+  // A zero coefficient pads to any depth, so it never overflows and never raises invalid.
+  assign zero = f5_zero & ~f5_round_up;
+  assign finite = ~f5_nan & ~f5_inf;
+  assign out_of_range = exponent_high & ~zero & ~fits;
+  assign overflow = ~stage_context[5].quantize & finite & out_of_range;
+
+  // A coefficient above 34 digits, before or after the increment, is invalid at a target at or above
+  // the exponent, and so is one that cannot be padded down to a target below it.
+  always_comb begin
+    if (~stage_context[5].quantize) begin
+      invalid = 1'b0;
+    end else if (~finite) begin
+      invalid = ~f5_nan;
+    end else if (f5_exponent_high) begin
+      invalid = out_of_range;
+    end else begin
+      invalid = ~f5_fits_plain | coefficient_carry;
+    end
+  end
+
+  logic [135:0] f6_rounded;
+  logic [13:0] f6_exponent;
+  logic f6_pad_enable;
+  logic f6_overflow;
+  logic f6_invalid;
+  logic f6_zero;
+  logic f6_inexact;
+  logic [5:0] f6_pad;
+  logic f6_negative;
+  logic f6_nan;
+  logic f6_inf;
+  logic f6_inf_negative;
+  logic f6_zero_negative;
+
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      stage_valid[6] <= 1'b0;
+    end else begin
+      stage_valid[6] <= stage_valid[5];
+    end
+  end
+
+  always_ff @(posedge stage_clk[6]) begin
+    stage_context[6] <= stage_context[5];
+    f6_rounded <= rounded;
+    f6_exponent <= (exponent_high & ~stage_context[5].quantize) ? EXP_MAX : rounded_exponent;
+    f6_pad_enable <= exponent_high;
+    f6_overflow <= overflow;
+    f6_invalid <= invalid;
+    f6_zero <= zero;
+    f6_inexact <= f5_inexact;
+    f6_pad <= f5_pad;
+    f6_negative <= f5_negative;
+    f6_nan <= f5_nan;
+    f6_inf <= f5_inf;
+    f6_inf_negative <= f5_inf_negative;
+    f6_zero_negative <= f5_zero_negative;
+  end
+
+  // F7: padding, specials, encode
+
   logic overflow_to_inf;
   logic [135:0] padded;
   logic final_sign;
   logic final_inf;
   logic final_nan;
-  logic [13:0] final_exponent;
   logic [135:0] final_coefficient;
   logic [127:0] encoded;
 
-  assign finite = ~f5_nan & ~f5_inf;
-  assign overflow = finite & f5_exponent_high & ~f5_zero & ~f5_fits;
-  assign clamp = f5_exponent_high & ~overflow;
-
   always_comb begin
-    case (stage_context[5].mode)
+    case (stage_context[6].mode)
       MODE_TIES_EVEN: overflow_to_inf = 1'b1;
       MODE_TIES_AWAY: overflow_to_inf = 1'b1;
-      MODE_TOWARD_POSITIVE: overflow_to_inf = ~f5_negative;
-      MODE_TOWARD_NEGATIVE: overflow_to_inf = f5_negative;
+      MODE_TOWARD_POSITIVE: overflow_to_inf = ~f6_negative;
+      MODE_TOWARD_NEGATIVE: overflow_to_inf = f6_negative;
       default: overflow_to_inf = 1'b0;
     endcase
   end
 
-  // A fitting clamp pads at most 33 zeros, so the low six bits of the excess are the whole amount.
-  assign padded = f5_rounded << (4 * f5_pad);
+  // A fitting pad is at most 33 zeros, so the low six bits of the excess are the whole amount.
+  assign padded = f6_rounded << (4 * f6_pad);
 
   always_comb begin
-    final_nan = f5_nan;
-    final_inf = f5_inf | (overflow & overflow_to_inf);
-    final_exponent = f5_exponent;
-    final_coefficient = f5_rounded;
-    if (f5_nan) begin
+    final_nan = f6_nan | f6_invalid;
+    final_inf = f6_inf | (f6_overflow & overflow_to_inf);
+    final_coefficient = f6_rounded;
+    if (final_nan) begin
       final_sign = 1'b0;
-    end else if (f5_inf) begin
-      final_sign = f5_inf_negative;
-    end else if (f5_zero & ~f5_inexact) begin
-      final_sign = f5_zero_negative;
+    end else if (f6_inf) begin
+      final_sign = f6_inf_negative;
+    end else if (f6_zero & ~f6_inexact) begin
+      final_sign = f6_zero_negative;
     end else begin
-      final_sign = f5_negative;
+      final_sign = f6_negative;
     end
-    if (overflow) begin
-      final_exponent = EXP_MAX;
+    if (f6_overflow) begin
       final_coefficient = {34{4'd9}};
-    end else if (clamp) begin
-      final_exponent = EXP_MAX;
+    end else if (f6_pad_enable) begin
       final_coefficient = padded;
     end
   end
@@ -527,7 +682,7 @@ module agg_flush #(
     .sign(final_sign),
     .is_inf(final_inf),
     .is_nan(final_nan),
-    .exponent(final_exponent),
+    .exponent(f6_exponent),
     .coefficient(final_coefficient),
     .value(encoded)
   );
@@ -536,27 +691,30 @@ module agg_flush #(
   logic result_error;
   logic result_inexact;
   logic result_overflow;
+  logic result_invalid;
 
-  assign result_error = stage_context[5].error;
-  assign result_inexact = ~result_error & finite & (f5_inexact | overflow);
-  assign result_overflow = ~result_error & overflow;
+  assign result_error = stage_context[6].error;
+  assign result_inexact = ~result_error & ~f6_nan & ~f6_inf & ~f6_invalid & (f6_inexact | f6_overflow);
+  assign result_overflow = ~result_error & f6_overflow;
+  assign result_invalid = ~result_error & f6_invalid;
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
       result_valid <= 1'b0;
     end else begin
-      result_valid <= stage_valid[5];
+      result_valid <= stage_valid[6];
     end
   end
 
-  always_ff @(posedge stage_clk[6]) begin
+  always_ff @(posedge stage_clk[7]) begin
     result_data[127:0] <= result_error ? 128'd0 : encoded;
-    result_data[136:128] <= stage_context[5].group;
-    result_data[138:137] <= stage_context[5].opcode;
+    result_data[136:128] <= stage_context[6].group;
+    result_data[138:137] <= stage_context[6].opcode;
     result_data[139] <= result_inexact;
     result_data[140] <= result_overflow;
     result_data[141] <= result_error;
-    result_data[143:142] <= 2'b00;
+    result_data[142] <= result_invalid;
+    result_data[143] <= 1'b0;
   end
 
 endmodule
diff --git a/rtl/agg_ingress.sv b/rtl/agg_ingress.sv
index 6e9228c..2c3b1bf 100644
--- a/rtl/agg_ingress.sv
+++ b/rtl/agg_ingress.sv
@@ -169,6 +169,8 @@ module agg_ingress #(
       head.opcode <= opcode;
       head.group <= group;
       head.mode <= value[2:0];
+      head.quantize <= value[3];
+      head.target <= value[17:4];
       head.sign <= value_sign;
       head.is_inf <= value_inf;
       head.is_nan <= value_nan;
diff --git a/rtl/agg_pkg.sv b/rtl/agg_pkg.sv
index 2609489..ce03c41 100644
--- a/rtl/agg_pkg.sv
+++ b/rtl/agg_pkg.sv
@@ -26,6 +26,8 @@ package agg_pkg;
     logic [1:0] opcode;
     logic [8:0] group;
     logic [2:0] mode;
+    logic quantize;
+    logic [13:0] target;
     logic sign;
     logic is_inf;
     logic is_nan;
@@ -57,6 +59,8 @@ package agg_pkg;
     logic [8:0] group;
     logic [1:0] opcode;
     logic [2:0] mode;
+    logic quantize;
+    logic [13:0] target;
   } flush_tag_t;
 
 endpackage
