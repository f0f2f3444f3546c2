// Group-total lane: read, forward, align, add and write back
//
// We keep 128 group totals in four register-file macros and update one entry
// per cycle without a stall. S1 takes the newest copy of the entry (the WB
// register, the write-through register or the macros), resolves its pending
// carries and counts its digits. S2 shifts the total and the operand to a common
// exponent and adds them digit by digit, leaving the new carries in the entry.
// After reset the lane writes the cleared entry to all 128 addresses before it
// raises sweep_done.
module agg_lane
  import agg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,
  input  logic     head_for_lane,
  input  logic     issue_valid,
  input  operand_t issue_operand,
  output logic     sweep_done,
  output total_t   flush_total
);

  localparam int DIGITS = TOTAL_DIGITS;
  localparam int ENTRY_BITS = 5 * DIGITS + 14 + 7;

  // stored fields of a total
  typedef struct packed {
    logic empty;
    logic poszero;
    logic negzero;
    logic ninf;
    logic pinf;
    logic nan;
    logic inexact;
    logic [13:0] exponent;
    logic [DIGITS-1:0] carry;
    logic [4*DIGITS-1:0] digit;
  } entry_t;

  // cleared entry: 0E0 with empty, poszero and negzero set
  localparam entry_t CLEARED_ENTRY = {3'b111, 4'b0000, EXP_BIAS, {(5 * DIGITS){1'b0}}};

  // local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // stage valid bits and the clear sweep, on the free clock
  logic s0_valid;
  logic read_valid;
  logic s1_valid;
  logic s1_writes;
  logic wb_write;
  logic sweep_active;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      s0_valid <= 1'b0;
      read_valid <= 1'b0;
      s1_valid <= 1'b0;
      wb_write <= 1'b0;
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
      read_valid <= s0_valid;
      s1_valid <= read_valid;
      wb_write <= sweep_active | (s1_valid & s1_writes);
      sweep_active <= sweep_active & (sweep_address != 7'd127);
      sweep_address <= sweep_address + 7'(sweep_active);
      sweep_done <= !sweep_active;
    end
  end

  // clock gate for the datapath and the macros
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = reset_local | sweep_active | head_for_lane | s0_valid | read_valid | s1_valid | wb_write;

  agg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The S0 and read-stage registers have gates of their own. S0 is clocked
  // while a head holds a record for this lane, and the read stage when S0
  // holds one. The macros, S1, WB and the write-through register stay on the
  // lane gate, so the write-through register sees every edge that writes
  // the macros.
  logic s0_clk;
  logic read_clk;

  agg_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (head_for_lane),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  agg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // S0 issue register

  logic [1:0] s0_opcode;
  logic [6:0] s0_address;
  logic s0_sign;
  logic s0_inf;
  logic s0_nan;
  logic [13:0] s0_exponent;
  logic [5:0] s0_digit_count;
  logic [4*COEF_DIGITS-1:0] s0_coefficient;

  always_ff @(posedge s0_clk) begin
    s0_opcode <= issue_operand.opcode;
    s0_address <= issue_operand.group[6:0];
    s0_sign <= issue_operand.sign;
    s0_inf <= issue_operand.is_inf;
    s0_nan <= issue_operand.is_nan;
    s0_exponent <= issue_operand.exponent;
    s0_digit_count <= issue_operand.digit_count;
    s0_coefficient <= issue_operand.coefficient;
  end

  // Operand room rO and floor eO - rO, the operand's exponent once it fills
  // 38 digits. The floor is negative for a small eO.
  logic [5:0] s0_room;
  logic [15:0] s0_operand_floor;
  logic [6:0] s1_address;
  logic [6:0] wb_address;
  logic s0_forward_wb;
  logic s0_forward_through;

  assign s0_room = 6'd38 - s0_digit_count;
  assign s0_operand_floor = {2'b00, s0_exponent} - {10'd0, s0_room};
  assign s0_forward_wb = s1_valid & s1_writes & (s0_address == s1_address);
  assign s0_forward_through = wb_write & (s0_address == wb_address);

  // macro read stage

  logic [1:0] read_opcode;
  logic [6:0] read_address;
  logic read_sign;
  logic read_inf;
  logic read_nan;
  logic [13:0] read_exponent;
  logic [5:0] read_room;
  logic [15:0] read_operand_floor;
  logic read_operand_zero;
  logic [4*COEF_DIGITS-1:0] read_coefficient;
  logic read_forward;
  logic read_forward_wb;

  always_ff @(posedge read_clk) begin
    read_opcode <= s0_opcode;
    read_address <= s0_address;
    read_sign <= s0_sign;
    read_inf <= s0_inf;
    read_nan <= s0_nan;
    read_exponent <= s0_exponent;
    read_room <= s0_room;
    read_operand_floor <= s0_operand_floor;
    read_operand_zero <= s0_digit_count == 6'd0;
    read_coefficient <= s0_coefficient;
    read_forward <= s0_forward_wb | s0_forward_through;
    read_forward_wb <= s0_forward_wb;
  end

  // macros
  entry_t wb_entry;
  logic [255:0] wb_bits;
  logic [255:0] stored_bits;

  assign wb_bits = {{(256 - ENTRY_BITS){1'b0}}, wb_entry};

  for (genvar j = 0; j < 4; j++) begin : g_bank
    agg_sram_128x64 u_bank (
      .clk           (gated_clk),
      .read_enable   (s0_valid),
      .read_address  (s0_address),
      .read_data     (stored_bits[64*j +: 64]),
      .write_enable  (wb_write),
      .write_address (wb_address),
      .write_data    (wb_bits[64*j +: 64])
    );
  end

  // S1 forward select

  // The macro returns X when the address read is written at the same edge, so
  // the write-through register keeps that write for the one cycle it is needed.
  entry_t through_entry;
  entry_t stored_entry;
  entry_t forwarded_entry;
  entry_t current;

  assign stored_entry = entry_t'(stored_bits[ENTRY_BITS-1:0]);
  assign forwarded_entry = read_forward_wb ? wb_entry : through_entry;
  assign current = read_forward ? forwarded_entry : stored_entry;

  // digit decode
  logic [DIGITS-1:0] digit_generate;
  logic [DIGITS-1:0] digit_propagate;
  logic [DIGITS-1:0] zero_if_no_carry;
  logic [DIGITS-1:0] nine_if_carry;

  for (genvar i = 0; i < DIGITS; i++) begin : g_decode
    logic [3:0] digit;
    logic pending;

    assign digit = current.digit[4*i +: 4];
    assign pending = current.carry[i];
    assign digit_generate[i] = pending & (digit == 4'd9);
    assign digit_propagate[i] = pending ? (digit == 4'd8) : (digit == 4'd9);
    assign zero_if_no_carry[i] = pending ? (digit == 4'd9) : (digit == 4'd0);
    assign nine_if_carry[i] = pending ? (digit == 4'd7) : (digit == 4'd8);
  end

  // carry propagation
  logic [DIGITS-1:0] carry_out;
  logic [DIGITS:0] carry_into;
  logic [DIGITS-1:0] carry_in;

  agg_carry_prefix #(
    .WIDTH (DIGITS)
  ) u_carry_propagate (
    .carry_generate  (digit_generate),
    .carry_propagate (digit_propagate),
    .carry_in        (1'b0),
    .carry           (carry_into)
  );

  assign carry_out = carry_into[DIGITS:1];

  assign carry_in = {carry_out[DIGITS-2:0], 1'b0};

  // sign and leading sign digits
  logic [DIGITS-1:0] true_zero;
  logic [DIGITS-1:0] true_nine;
  logic [5:0] leading_zeros;
  logic [5:0] leading_nines;
  logic negative;

  for (genvar i = 0; i < DIGITS; i++) begin : g_sign_digit
    assign true_zero[i] = carry_in[i] ? digit_propagate[i] : zero_if_no_carry[i];
    assign true_nine[i] = carry_in[i] ? nine_if_carry[i] : digit_propagate[i];
  end

  agg_leading_count #(
    .WIDTH (DIGITS)
  ) u_leading_zeros (
    .bits  (true_zero),
    .count (leading_zeros)
  );

  agg_leading_count #(
    .WIDTH (DIGITS)
  ) u_leading_nines (
    .bits  (true_nine),
    .count (leading_nines)
  );

  assign negative = true_nine[DIGITS-1];

  // Alignment without the total's room: sT = min(max(d, 0), d + rO) with
  // d = eT - eO. Since rO > 0, d + rO only wins when it is negative, and then
  // the total moves right. The stored exponent arrives late, so every compare
  // and difference below sets it against a value made from the operand alone.
  // Differences keep seven bits, which is enough once the compares have
  // picked the case. Shift amounts use the barrel shifter's code, in which 40
  // means no shift.
  logic [15:0] total_exponent;
  logic [15:0] operand_exponent;
  logic signed [15:0] operand_floor;
  logic [6:0] total_low;
  logic [6:0] operand_low;
  logic [6:0] floor_low;

  assign total_exponent = {2'b00, current.exponent};
  assign operand_exponent = {2'b00, read_exponent};
  assign operand_floor = signed'(read_operand_floor);
  assign total_low = current.exponent[6:0];
  assign operand_low = read_exponent[6:0];
  assign floor_low = read_operand_floor[6:0];

  logic at_or_above;
  logic below_floor;
  logic far_above;
  logic very_far_above;
  logic far_below_floor;
  logic difference_nonnegative;
  logic total_moves_right;

  assign at_or_above = total_exponent >= operand_exponent;
  assign below_floor = signed'(total_exponent) < operand_floor;
  assign far_above = total_exponent >= operand_exponent + 16'd39;
  assign very_far_above = total_exponent >= operand_exponent + 16'd85;
  assign far_below_floor = signed'(total_exponent) <= operand_floor - 16'sd40;
  assign difference_nonnegative = current.empty | at_or_above;
  assign total_moves_right = !current.empty & !read_operand_zero & below_floor;

  logic [6:0] forty_less_difference;
  logic [6:0] forty_less_excess;
  logic [6:0] difference_plus_2;
  logic [6:0] difference_plus_40;
  logic [6:0] difference_plus_41;
  logic [6:0] difference_plus_42;

  assign forty_less_difference = (operand_low + 7'd40) - total_low;
  assign forty_less_excess = (floor_low + 7'd40) - total_low;
  assign difference_plus_2 = total_low - (operand_low - 7'd2);
  assign difference_plus_40 = total_low - (operand_low - 7'd40);
  assign difference_plus_41 = total_low - (operand_low - 7'd41);
  assign difference_plus_42 = total_low - (operand_low - 7'd42);

  // free choice by case, and the room limit F, below which L lets the room win
  logic [6:0] free_total_amount;
  logic [6:0] free_operand_amount;
  logic [13:0] free_exponent;
  logic [6:0] room_limit;
  logic [6:0] excess_40;
  logic [6:0] excess_41;
  logic [6:0] excess_42;
  logic [13:0] effective_exponent;

  always_comb begin
    if (current.empty) begin
      free_total_amount = 7'd40;
      free_operand_amount = 7'd40;
      free_exponent = read_exponent;
      room_limit = 7'd2;
    end else if (at_or_above) begin
      free_total_amount = forty_less_difference;
      free_operand_amount = 7'd40;
      free_exponent = read_exponent;
      room_limit = far_above ? 7'd41 : difference_plus_2;
    end else if (total_moves_right) begin
      free_total_amount = far_below_floor ? 7'd80 : forty_less_excess;
      free_operand_amount = 7'd40 - {1'b0, read_room};
      free_exponent = read_operand_floor[13:0];
      room_limit = 7'd1;
    end else begin
      free_total_amount = 7'd40;
      free_operand_amount = difference_plus_40;
      free_exponent = current.exponent;
      room_limit = 7'd2;
    end
  end

  // Operand shift when the total's room decides, right by d - rT. It is
  // 42 + d - L for an exact total and 40 + d or 41 + d for an inexact one, or
  // when d < 0, which leaves rT = -1 as the only room that can win.
  assign excess_40 = current.empty ? 7'd40 : (very_far_above ? 7'd127 : difference_plus_40);
  assign excess_41 = current.empty ? 7'd41 : (very_far_above ? 7'd127 : difference_plus_41);
  assign excess_42 = current.empty ? 7'd42 : (very_far_above ? 7'd127 : difference_plus_42);
  assign effective_exponent = current.empty ? read_exponent : current.exponent;

  // The room rT = L - 2 wins when L < F, that is when one of the top F digits
  // is not a sign digit. We test that against a mask of those digits, so the
  // decision does not wait for the digit count. An inexact total has rT at
  // most 0, and an exact zero total has no room term.
  logic [DIGITS-1:0] within_limit;
  logic short_of_zeros;
  logic short_of_nines;
  logic room_any;
  logic total_zero;
  logic use_room;

  for (genvar i = 0; i < DIGITS; i++) begin : g_limit
    assign within_limit[i] = room_limit >= 7'(DIGITS - i);
  end

  assign room_any = (room_limit > 7'(DIGITS)) | (current.inexact & (room_limit > 7'd2));
  assign total_zero = !negative & (&true_zero) & !current.inexact;
  assign short_of_zeros = |(within_limit & ~true_zero);
  assign short_of_nines = |(within_limit & ~true_nine);
  assign use_room = !total_zero & (room_any | (negative ? short_of_nines : short_of_zeros));

  // nines' complement of a negative operand, taken before the shift
  logic [4*COEF_DIGITS-1:0] addend;

  for (genvar i = 0; i < COEF_DIGITS; i++) begin : g_complement
    assign addend[4*i +: 4] = read_sign ? 4'(4'd9 - read_coefficient[4*i +: 4]) : read_coefficient[4*i +: 4];
  end

  // S1 register
  logic [1:0] s1_opcode;
  logic s1_sign;
  logic s1_inf;
  logic s1_nan;
  logic s1_operand_zero;
  logic [4*COEF_DIGITS-1:0] s1_addend;
  entry_t s1_entry;
  logic [DIGITS-1:0] s1_carry_in;
  logic s1_negative;
  logic [5:0] s1_leading_zeros;
  logic [5:0] s1_leading_nines;
  logic s1_difference_nonnegative;
  logic [6:0] s1_free_total_amount;
  logic [6:0] s1_free_operand_amount;
  logic [13:0] s1_free_exponent;
  logic s1_use_room;
  logic [6:0] s1_excess_40;
  logic [6:0] s1_excess_41;
  logic [6:0] s1_excess_42;
  logic [13:0] s1_effective_exponent;

  always_ff @(posedge gated_clk) begin
    s1_opcode <= read_opcode;
    s1_address <= read_address;
    s1_sign <= read_sign;
    s1_inf <= read_inf;
    s1_nan <= read_nan;
    s1_operand_zero <= read_operand_zero;
    s1_addend <= addend;
    s1_entry <= current;
    s1_carry_in <= carry_in;
    s1_negative <= negative;
    s1_leading_zeros <= leading_zeros;
    s1_leading_nines <= leading_nines;
    s1_difference_nonnegative <= difference_nonnegative;
    s1_free_total_amount <= free_total_amount;
    s1_free_operand_amount <= free_operand_amount;
    s1_free_exponent <= free_exponent;
    s1_use_room <= use_room;
    s1_excess_40 <= excess_40;
    s1_excess_41 <= excess_41;
    s1_excess_42 <= excess_42;
    s1_effective_exponent <= effective_exponent;
  end

  assign s1_writes = (s1_opcode == OP_ACCUMULATE) | (s1_opcode == OP_CLEAR);

  // S2 true digits
  logic [4*DIGITS-1:0] true_digits;

  for (genvar i = 0; i < DIGITS; i++) begin : g_true_digit
    logic [4:0] resolved;

    assign resolved = 5'(s1_entry.digit[4*i +: 4]) + 5'(s1_entry.carry[i]) + 5'(s1_carry_in[i]);
    assign true_digits[4*i +: 4] = (resolved >= 5'd10) ? 4'(resolved - 5'd10) : resolved[3:0];
  end

  // Shift amounts and exponent. An inexact total, or d < 0, leaves the room
  // at -1 or 0, whose operand shifts S1 has made ready.
  logic [5:0] leading_effective;
  logic single_leading;
  logic room_at_most_zero;
  logic [6:0] room_total_amount;
  logic [6:0] room_operand_amount;
  logic [13:0] room_exponent;
  logic [6:0] total_amount;
  logic [6:0] operand_amount;
  logic [13:0] new_exponent;

  // The operand's room shift, 42 + d - L, feeds both shifters' controls. It
  // is formed for both leading counts by parallel-prefix subtracts, and the
  // total's sign picks one afterwards. The sign settles last in S1, and a
  // rippling adder here would sit in front of both shifters.
  logic [5:0] s1_leading;
  logic [1:0][5:0] leading_choice;
  logic [1:0][6:0] excess_less_choice;
  logic [6:0] excess_less_leading;

  assign leading_choice = {s1_leading_nines, s1_leading_zeros};

  for (genvar c = 0; c < 2; c++) begin : g_room_subtract
    logic [6:0] leading_inverse;
    logic [7:0] subtract_carry;

    assign leading_inverse = ~{1'b0, leading_choice[c]};

    agg_carry_prefix #(
      .WIDTH (7)
    ) u_subtract (
      .carry_generate  (s1_excess_42 & leading_inverse),
      .carry_propagate (s1_excess_42 ^ leading_inverse),
      .carry_in        (1'b1),
      .carry           (subtract_carry)
    );

    assign excess_less_choice[c] = s1_excess_42 ^ leading_inverse ^ subtract_carry[6:0];
  end

  assign s1_leading = s1_negative ? s1_leading_nines : s1_leading_zeros;
  assign excess_less_leading = excess_less_choice[s1_negative];

  assign leading_effective = (s1_entry.inexact && s1_leading > 6'd2) ? 6'd2 : s1_leading;
  assign single_leading = s1_leading == 6'd1;
  assign room_at_most_zero = s1_entry.inexact | !s1_difference_nonnegative;
  assign room_total_amount = s1_entry.inexact ? (single_leading ? 7'd41 : 7'd40) : 7'd42 - {1'b0, s1_leading};
  assign room_operand_amount = room_at_most_zero ? (single_leading ? s1_excess_41 : s1_excess_40) : excess_less_leading;
  assign room_exponent = s1_effective_exponent + 14'd2 - {8'd0, leading_effective};
  assign total_amount = s1_use_room ? room_total_amount : s1_free_total_amount;
  assign operand_amount = s1_use_room ? room_operand_amount : s1_free_operand_amount;
  assign new_exponent = s1_use_room ? room_exponent : s1_free_exponent;

  // shifts
  logic [3:0] sign_digit;
  logic [3:0] operand_fill;
  logic [DIGITS-1:0] total_nonzero;
  logic [4*DIGITS-1:0] operand_digits;
  logic [DIGITS-1:0] operand_nonzero;
  logic [4*DIGITS-1:0] shifted_total;
  logic [4*DIGITS-1:0] shifted_operand;
  logic total_dropped;
  logic operand_dropped;

  assign sign_digit = s1_negative ? 4'd9 : 4'd0;
  assign operand_fill = s1_sign ? 4'd9 : 4'd0;
  assign operand_digits = {{(DIGITS - COEF_DIGITS){operand_fill}}, s1_addend};

  for (genvar i = 0; i < DIGITS; i++) begin : g_nonzero
    assign total_nonzero[i] = |true_digits[4*i +: 4];
    assign operand_nonzero[i] = operand_digits[4*i +: 4] != operand_fill;
  end

  agg_digit_shift #(
    .DIGITS (DIGITS)
  ) u_total_shift (
    .value     (true_digits),
    .nonzero   (total_nonzero),
    .low_fill  (4'd0),
    .high_fill (sign_digit),
    .amount    (total_amount),
    .result    (shifted_total),
    .dropped   (total_dropped)
  );

  agg_digit_shift #(
    .DIGITS (DIGITS)
  ) u_operand_shift (
    .value     (operand_digits),
    .nonzero   (operand_nonzero),
    .low_fill  (operand_fill),
    .high_fill (operand_fill),
    .amount    (operand_amount),
    .result    (shifted_operand),
    .dropped   (operand_dropped)
  );

  // Digit add, with the carry into digit 0 for a negative operand. Each digit
  // forms the plain binary sum and the sum with 6 added side by side. The
  // second one carries out exactly when the digits sum to 10 or more, so its
  // carry is the decimal carry and picks the corrected sum without waiting for
  // a compare.
  logic operand_carry;
  logic [4*DIGITS-1:0] sum_digits;
  logic [DIGITS-1:0] sum_carries;

  assign operand_carry = s1_sign & !operand_dropped;

  for (genvar i = 0; i < DIGITS; i++) begin : g_add
    logic [3:0] total_digit;
    logic [3:0] biased_digit;
    logic [3:0] operand_digit;
    logic digit_carry_in;
    logic [3:0] plain_generate;
    logic [3:0] plain_propagate;
    logic [3:0] biased_generate;
    logic [3:0] biased_propagate;
    logic [3:1] plain_carry;
    logic [4:1] biased_carry;
    logic [3:0] plain_sum;
    logic [3:0] biased_sum;

    assign total_digit = shifted_total[4*i +: 4];
    assign operand_digit = shifted_operand[4*i +: 4];
    assign biased_digit = total_digit + 4'd6;

    if (i == 0) begin : g_carry_in
      assign digit_carry_in = operand_carry;
    end else begin : g_no_carry_in
      assign digit_carry_in = 1'b0;
    end

    assign plain_generate = total_digit & operand_digit;
    assign plain_propagate = total_digit ^ operand_digit;
    assign biased_generate = biased_digit & operand_digit;
    assign biased_propagate = biased_digit ^ operand_digit;

    // two-level lookahead carries
    assign plain_carry[1] = plain_generate[0] | (plain_propagate[0] & digit_carry_in);
    assign plain_carry[2] = plain_generate[1] | (plain_propagate[1] & plain_generate[0]) | (&plain_propagate[1:0] & digit_carry_in);
    assign plain_carry[3] = plain_generate[2] | (plain_propagate[2] & plain_generate[1]) | (&plain_propagate[2:1] & plain_generate[0]) | (&plain_propagate[2:0] & digit_carry_in);
    assign biased_carry[1] = biased_generate[0] | (biased_propagate[0] & digit_carry_in);
    assign biased_carry[2] = biased_generate[1] | (biased_propagate[1] & biased_generate[0]) | (&biased_propagate[1:0] & digit_carry_in);
    assign biased_carry[3] = biased_generate[2] | (biased_propagate[2] & biased_generate[1]) | (&biased_propagate[2:1] & biased_generate[0]) | (&biased_propagate[2:0] & digit_carry_in);
    assign biased_carry[4] = biased_generate[3] | (biased_propagate[3] & biased_generate[2]) | (&biased_propagate[3:2] & biased_generate[1]) | (&biased_propagate[3:1] & biased_generate[0]) | (&biased_propagate[3:0] & digit_carry_in);

    assign plain_sum = plain_propagate ^ {plain_carry, digit_carry_in};
    assign biased_sum = biased_propagate ^ {biased_carry[3:1], digit_carry_in};
    assign sum_carries[i] = biased_carry[4];
    assign sum_digits[4*i +: 4] = sum_carries[i] ? biased_sum : plain_sum;
  end

  // flags
  logic operand_special;
  logic operand_inf;
  logic operand_negzero;
  logic operand_poszero;

  assign operand_special = s1_inf | s1_nan;
  assign operand_inf = s1_inf & !s1_nan;
  assign operand_negzero = !operand_special & s1_operand_zero & s1_sign;
  assign operand_poszero = !operand_special & s1_operand_zero & !s1_sign;

  // Infinities and NaNs leave the stored digits, carries, exponent and inexact
  // flag as read, so they need no shift.
  entry_t wb_next;

  always_comb begin
    wb_next = s1_entry;
    if (sweep_active | (s1_opcode == OP_CLEAR)) begin
      wb_next = CLEARED_ENTRY;
    end else if (s1_opcode == OP_ACCUMULATE) begin
      wb_next.nan = s1_entry.nan | s1_nan | (operand_inf & (s1_sign ? s1_entry.pinf : s1_entry.ninf));
      wb_next.pinf = s1_entry.pinf | (operand_inf & !s1_sign);
      wb_next.ninf = s1_entry.ninf | (operand_inf & s1_sign);
      wb_next.negzero = s1_entry.negzero & operand_negzero;
      wb_next.poszero = s1_entry.poszero & operand_poszero;
      wb_next.empty = 1'b0;
      if (!operand_special) begin
        wb_next.digit = sum_digits;
        wb_next.carry = {sum_carries[DIGITS-2:0], 1'b0};
        wb_next.exponent = new_exponent;
        wb_next.inexact = s1_entry.inexact | total_dropped | operand_dropped;
      end
    end
  end

  // WB and write-through registers
  always_ff @(posedge gated_clk) begin
    wb_entry <= wb_next;
    wb_address <= sweep_active ? sweep_address : s1_address;
    through_entry <= wb_entry;
  end

  assign flush_total = total_t'(wb_bits);

endmodule
