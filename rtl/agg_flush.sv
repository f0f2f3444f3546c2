// Flush unit: one group total in, one rounded Decimal128 result record out
//
// F1 registers the tag with the chosen lane's total as it arrives. The carry-save digits are then
// resolved in F2, turned into a magnitude with its digit count in F3, cut to 34 digits with a round
// digit and sticky bit in F4, and rounded in F5. F6 applies the exponent range, the special values and
// the signed-zero rule, encodes the value in DPD and holds the result record.
module agg_flush #(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  agg_pkg::flush_tag_t tag,
  input  logic [LANES*256-1:0] lane_totals,
  output logic result_valid,
  output logic [143:0] result_data
);

  import agg_pkg::*;

  // what every stage passes on
  typedef struct packed {
    logic error;
    logic [8:0] group;
    logic [1:0] opcode;
    logic [2:0] mode;
  } context_t;

  logic rst_q;
  logic [5:1] stage_valid;
  context_t [5:1] stage_context;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Stage clocks. Each stage is clocked only at the edges that load it, and
  // its registers hold while the stage is empty.
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  assign stage_load = {stage_valid, tag.valid};

  for (genvar k = 1; k <= 6; k++) begin : g_stage_gate
    agg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // F1: arrival

  // An error tag selects no lane, so F1 loads zeros.
  logic [LANES-1:0] lane_select;
  total_t selected_total;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_select
    assign lane_select[l] = tag.valid & ~tag.error & (tag.lane == 2'(l));
  end

  always_comb begin
    selected_total = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_total = selected_total | (lane_totals[256*l +: 256] & {256{lane_select[l]}});
    end
  end

  logic [159:0] f1_digit;
  logic [39:0] f1_carry;
  logic [13:0] f1_exponent;
  logic f1_inexact;
  logic f1_nan;
  logic f1_pinf;
  logic f1_ninf;
  logic f1_negzero;
  logic f1_poszero;
  logic f1_empty;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= tag.valid;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_context[1].error <= tag.error;
    stage_context[1].group <= tag.group;
    stage_context[1].opcode <= tag.opcode;
    stage_context[1].mode <= tag.mode;
    f1_digit <= selected_total.digit;
    f1_carry <= selected_total.carry;
    f1_exponent <= selected_total.exponent;
    f1_inexact <= selected_total.inexact;
    f1_nan <= selected_total.nan;
    f1_pinf <= selected_total.pinf;
    f1_ninf <= selected_total.ninf;
    f1_negzero <= selected_total.negzero;
    f1_poszero <= selected_total.poszero;
    f1_empty <= selected_total.empty;
  end

  // F2: carry propagation

  logic [38:0] sum_generate;
  logic [38:0] sum_propagate;
  logic [39:0] sum_carry;
  logic [159:0] true_digit;

  // Both digit values are formed ahead of the carry, which then only selects.
  for (genvar i = 0; i < 40; i++) begin : g_true_digit
    logic [3:0] digit;
    logic pending;
    logic [4:0] sum_low;
    logic [4:0] sum_high;
    logic [3:0] digit_low;
    logic [3:0] digit_high;
    assign digit = f1_digit[4*i +: 4];
    assign pending = f1_carry[i];
    if (i < 39) begin : g_carry_terms
      assign sum_generate[i] = (digit == 4'd9) & pending;
      assign sum_propagate[i] = ((digit == 4'd9) & ~pending) | ((digit == 4'd8) & pending);
    end
    assign sum_low = 5'(digit) + 5'(pending);
    assign sum_high = sum_low + 5'd1;
    assign digit_low = (sum_low >= 5'd10) ? 4'(sum_low - 5'd10) : sum_low[3:0];
    assign digit_high = (sum_high >= 5'd10) ? 4'(sum_high - 5'd10) : sum_high[3:0];
    assign true_digit[4*i +: 4] = sum_carry[i] ? digit_high : digit_low;
  end

  agg_carry_prefix #(
    .WIDTH(39)
  ) u_sum_carry (
    .carry_generate(sum_generate),
    .carry_propagate(sum_propagate),
    .carry_in(1'b0),
    .carry(sum_carry)
  );

  logic [155:0] f2_digit;
  logic f2_negative;
  logic [13:0] f2_exponent;
  logic f2_inexact;
  logic f2_nan;
  logic f2_inf;
  logic f2_inf_negative;
  logic f2_zero_negative;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_context[2] <= stage_context[1];
    f2_digit <= true_digit[155:0];
    f2_negative <= (true_digit[159:156] == 4'd9);
    f2_exponent <= f1_exponent;
    f2_inexact <= f1_inexact;
    f2_nan <= f1_nan | (f1_pinf & f1_ninf);
    f2_inf <= f1_pinf | f1_ninf;
    f2_inf_negative <= f1_ninf;
    f2_zero_negative <= (f1_negzero & ~f1_empty) | ((stage_context[1].mode == MODE_TOWARD_NEGATIVE) & ~f1_poszero);
  end

  // F3: magnitude and digit count

  // Digit 39 is dropped here, because a total in the lane's range has a magnitude below 2 x 10**38.
  logic tens_complement;
  logic [38:0] digit_zero;
  logic [38:0] lower_zero;
  logic [155:0] magnitude;
  logic [5:0] magnitude_count;

  assign tens_complement = f2_negative & ~f2_inexact;

  for (genvar i = 0; i < 39; i++) begin : g_magnitude
    logic [3:0] digit;
    logic add_one;
    logic [3:0] complement;
    assign digit = f2_digit[4*i +: 4];
    assign digit_zero[i] = (digit == 4'd0);
    assign add_one = tens_complement & lower_zero[i];
    assign complement = (add_one & digit_zero[i]) ? 4'd0 : 4'(4'd9 - digit + 4'(add_one));
    assign magnitude[4*i +: 4] = f2_negative ? complement : digit;
  end

  agg_carry_prefix #(
    .WIDTH(38)
  ) u_lower_zero (
    .carry_generate('0),
    .carry_propagate(digit_zero[37:0]),
    .carry_in(1'b1),
    .carry(lower_zero)
  );

  // The digit count comes from the true digits, in parallel with the complement. The leading digit that
  // differs from the sign digit gives the count, and it grows by one when the ten's complement carries
  // past that digit (a negative total of -10**n).
  logic [38:0] differs;
  logic [38:0] leading;
  logic [38:0] carry_past;
  logic [38:0] count_position;

  for (genvar i = 0; i < 39; i++) begin : g_count
    assign differs[i] = f2_negative ? (f2_digit[4*i +: 4] != 4'd9) : ~digit_zero[i];
    if (i == 38) begin : g_top
      assign leading[i] = differs[i];
    end else begin : g_below
      assign leading[i] = differs[i] & ~(|differs[38:i+1]);
    end
    assign carry_past[i] = tens_complement & digit_zero[i] & lower_zero[i];
    if (i == 0) begin : g_bottom
      assign count_position[i] = (leading[i] & ~carry_past[i]) | (tens_complement & ~(|differs));
    end else begin : g_above
      assign count_position[i] = (leading[i] & ~carry_past[i]) | (leading[i-1] & carry_past[i-1]);
    end
  end

  always_comb begin
    magnitude_count = '0;
    for (int i = 0; i < 39; i++) begin
      magnitude_count = magnitude_count | ({6{count_position[i]}} & 6'(i + 1));
    end
  end

  logic [155:0] f3_magnitude;
  logic [5:0] f3_count;
  logic f3_negative;
  logic [13:0] f3_exponent;
  logic f3_inexact;
  logic f3_nan;
  logic f3_inf;
  logic f3_inf_negative;
  logic f3_zero_negative;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage_context[3] <= stage_context[2];
    f3_magnitude <= magnitude;
    f3_count <= magnitude_count;
    f3_negative <= f2_negative;
    f3_exponent <= f2_exponent;
    f3_inexact <= f2_inexact;
    f3_nan <= f2_nan;
    f3_inf <= f2_inf;
    f3_inf_negative <= f2_inf_negative;
    f3_zero_negative <= f2_zero_negative;
  end

  // F4: cut to 34 digits

  logic [2:0] drop_count;
  logic [135:0] kept;
  logic [3:0] round_digit;
  logic [3:0] low_nonzero;
  logic sticky;
  logic [14:0] raised_exponent;
  logic [33:0] kept_nine;
  logic [38:0] magnitude_nine;
  logic [39:0] lower_nine;
  logic all_nines;
  logic fits_plain;
  logic fits_tight;

  assign drop_count = (f3_count > 6'd34) ? 3'(f3_count - 6'd34) : 3'd0;

  always_comb begin
    kept = f3_magnitude[135:0];
    round_digit = 4'd0;
    for (int shift = 1; shift <= 5; shift++) begin
      if (drop_count == 3'(shift)) begin
        kept = f3_magnitude[4*shift +: 136];
        round_digit = f3_magnitude[4*(shift-1) +: 4];
      end
    end
  end

  // sticky
  for (genvar i = 0; i < 4; i++) begin : g_low_nonzero
    assign low_nonzero[i] = |f3_magnitude[4*i +: 4];
  end

  always_comb begin
    sticky = f3_inexact;
    for (int i = 0; i < 4; i++) begin
      sticky = sticky | (low_nonzero[i] & (drop_count > 3'(i + 1)));
    end
  end

  assign raised_exponent = 15'(f3_exponent) + 15'(drop_count);

  // kept digits all nine
  for (genvar i = 0; i < 34; i++) begin : g_kept_nine
    assign kept_nine[i] = (kept[4*i +: 4] == 4'd9);
  end

  // A magnitude of n digits, all nines, grows to n + 1 digits when rounded up. Only the
  // case of no dropped digits needs this, for the clamp of a large exponent.
  for (genvar i = 0; i < 39; i++) begin : g_magnitude_nine
    assign magnitude_nine[i] = (f3_magnitude[4*i +: 4] == 4'd9);
  end

  agg_carry_prefix #(
    .WIDTH(39)
  ) u_lower_nine (
    .carry_generate('0),
    .carry_propagate(magnitude_nine),
    .carry_in(1'b1),
    .carry(lower_nine)
  );

  assign all_nines = lower_nine[f3_count];

  // clamp room, count + (exponent - 12287) <= 34 or 33
  assign fits_plain = (15'(f3_exponent) + 15'(f3_count)) <= 15'(EXP_MAX + 14'd34);
  assign fits_tight = (15'(f3_exponent) + 15'(f3_count)) <= 15'(EXP_MAX + 14'd33);

  logic [135:0] f4_kept;
  logic [3:0] f4_round_digit;
  logic f4_sticky;
  logic f4_nothing_dropped;
  logic f4_zero;
  logic f4_all_nines;
  logic f4_fits_plain;
  logic f4_fits_tight;
  logic f4_kept_nines;
  logic [13:0] f4_exponent;
  logic [13:0] f4_exponent_next;
  logic f4_exponent_high;
  logic f4_exponent_next_high;
  logic [5:0] f4_pad;
  logic f4_negative;
  logic f4_nan;
  logic f4_inf;
  logic f4_inf_negative;
  logic f4_zero_negative;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[4] <= 1'b0;
    end else begin
      stage_valid[4] <= stage_valid[3];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    stage_context[4] <= stage_context[3];
    f4_kept <= kept;
    f4_round_digit <= round_digit;
    f4_sticky <= sticky;
    f4_nothing_dropped <= (drop_count == 3'd0);
    f4_zero <= (f3_count == 6'd0);
    f4_all_nines <= all_nines;
    f4_fits_plain <= fits_plain;
    f4_fits_tight <= fits_tight;
    f4_kept_nines <= &kept_nine;
    f4_exponent <= raised_exponent[13:0];
    f4_exponent_next <= raised_exponent[13:0] + 14'd1;
    f4_exponent_high <= (raised_exponent > 15'(EXP_MAX));
    f4_exponent_next_high <= (raised_exponent >= 15'(EXP_MAX));
    f4_pad <= 6'(f3_exponent - EXP_MAX);
    f4_negative <= f3_negative;
    f4_nan <= f3_nan;
    f4_inf <= f3_inf;
    f4_inf_negative <= f3_inf_negative;
    f4_zero_negative <= f3_zero_negative;
  end

  // F5: rounding

  logic round_nonzero;
  logic round_up;
  logic [33:0] digit_nine;
  logic [33:0] increment_carry;
  logic [135:0] incremented;
  logic [135:0] rounded;
  logic coefficient_carry;
  logic [13:0] rounded_exponent;
  logic exponent_high;
  logic fits;

  assign round_nonzero = (f4_round_digit != 4'd0) | f4_sticky;

  always_comb begin
    case (stage_context[4].mode)
      MODE_TIES_EVEN: round_up = (f4_round_digit > 4'd5) | ((f4_round_digit == 4'd5) & (f4_sticky | f4_kept[0]));
      MODE_TIES_AWAY: round_up = (f4_round_digit >= 4'd5);
      MODE_TOWARD_POSITIVE: round_up = ~f4_negative & round_nonzero;
      MODE_TOWARD_NEGATIVE: round_up = f4_negative & round_nonzero;
      default: round_up = 1'b0;
    endcase
  end

  // increment
  for (genvar i = 0; i < 34; i++) begin : g_increment
    logic [3:0] digit;
    assign digit = f4_kept[4*i +: 4];
    assign digit_nine[i] = (digit == 4'd9);
    assign incremented[4*i +: 4] = increment_carry[i] ? (digit_nine[i] ? 4'd0 : 4'(digit + 4'd1)) : digit;
  end

  agg_carry_prefix #(
    .WIDTH(33)
  ) u_increment_carry (
    .carry_generate('0),
    .carry_propagate(digit_nine[32:0]),
    .carry_in(1'b1),
    .carry(increment_carry)
  );

  // An increment to 10**34 gives 10**33 with the exponent one higher.
  assign coefficient_carry = round_up & f4_kept_nines;
  assign rounded[131:0] = round_up ? incremented[131:0] : f4_kept[131:0];
  assign rounded[135:132] = round_up ? (incremented[135:132] | {3'b000, coefficient_carry}) : f4_kept[135:132];
  assign rounded_exponent = coefficient_carry ? f4_exponent_next : f4_exponent;
  assign exponent_high = coefficient_carry ? f4_exponent_next_high : f4_exponent_high;

  // room to pad zeros, only with no dropped digits and no carry out
  assign fits = f4_nothing_dropped & ((round_up & f4_all_nines) ? f4_fits_tight : f4_fits_plain);

  logic [135:0] f5_rounded;
  logic [13:0] f5_exponent;
  logic f5_exponent_high;
  logic f5_fits;
  logic f5_zero;
  logic f5_inexact;
  logic [5:0] f5_pad;
  logic f5_negative;
  logic f5_nan;
  logic f5_inf;
  logic f5_inf_negative;
  logic f5_zero_negative;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[5] <= 1'b0;
    end else begin
      stage_valid[5] <= stage_valid[4];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    stage_context[5] <= stage_context[4];
    f5_rounded <= rounded;
    f5_exponent <= rounded_exponent;
    f5_exponent_high <= exponent_high;
    f5_fits <= fits;
    f5_zero <= f4_zero & ~round_up;
    f5_inexact <= round_nonzero;
    f5_pad <= f4_pad;
    f5_negative <= f4_negative;
    f5_nan <= f4_nan;
    f5_inf <= f4_inf;
    f5_inf_negative <= f4_inf_negative;
    f5_zero_negative <= f4_zero_negative;
  end

  // F6: exponent range, specials, encode

  logic finite;
  logic overflow;
  logic clamp;
  logic overflow_to_inf;
  logic [135:0] padded;
  logic final_sign;
  logic final_inf;
  logic final_nan;
  logic [13:0] final_exponent;
  logic [135:0] final_coefficient;
  logic [127:0] encoded;

  assign finite = ~f5_nan & ~f5_inf;
  assign overflow = finite & f5_exponent_high & ~f5_zero & ~f5_fits;
  assign clamp = f5_exponent_high & ~overflow;

  always_comb begin
    case (stage_context[5].mode)
      MODE_TIES_EVEN: overflow_to_inf = 1'b1;
      MODE_TIES_AWAY: overflow_to_inf = 1'b1;
      MODE_TOWARD_POSITIVE: overflow_to_inf = ~f5_negative;
      MODE_TOWARD_NEGATIVE: overflow_to_inf = f5_negative;
      default: overflow_to_inf = 1'b0;
    endcase
  end

  // A fitting clamp pads at most 33 zeros, so the low six bits of the excess are the whole amount.
  assign padded = f5_rounded << (4 * f5_pad);

  always_comb begin
    final_nan = f5_nan;
    final_inf = f5_inf | (overflow & overflow_to_inf);
    final_exponent = f5_exponent;
    final_coefficient = f5_rounded;
    if (f5_nan) begin
      final_sign = 1'b0;
    end else if (f5_inf) begin
      final_sign = f5_inf_negative;
    end else if (f5_zero & ~f5_inexact) begin
      final_sign = f5_zero_negative;
    end else begin
      final_sign = f5_negative;
    end
    if (overflow) begin
      final_exponent = EXP_MAX;
      final_coefficient = {34{4'd9}};
    end else if (clamp) begin
      final_exponent = EXP_MAX;
      final_coefficient = padded;
    end
  end

  agg_dpd_encode u_encode (
    .sign(final_sign),
    .is_inf(final_inf),
    .is_nan(final_nan),
    .exponent(final_exponent),
    .coefficient(final_coefficient),
    .value(encoded)
  );

  // result record
  logic result_error;
  logic result_inexact;
  logic result_overflow;

  assign result_error = stage_context[5].error;
  assign result_inexact = ~result_error & finite & (f5_inexact | overflow);
  assign result_overflow = ~result_error & overflow;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[5];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    result_data[127:0] <= result_error ? 128'd0 : encoded;
    result_data[136:128] <= stage_context[5].group;
    result_data[138:137] <= stage_context[5].opcode;
    result_data[139] <= result_inexact;
    result_data[140] <= result_overflow;
    result_data[141] <= result_error;
    result_data[143:142] <= 2'b00;
  end

endmodule
