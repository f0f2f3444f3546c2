diff --git a/design.json b/design.json
index 76076c3..655accf 100644
--- a/design.json
+++ b/design.json
@@ -53,9 +53,9 @@
       "+test=rounding",
       "+test=ordering",
       "+test=alignment",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=cases +cases=r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,review_small_operand,review_round_sticky,specials,rounding_modes,errors,mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand"
+      "+test=random +seed=1 +passes=2",
+      "+test=quantize",
+      "+test=cases +cases=r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,review_small_operand,review_round_sticky,specials,rounding_modes,errors,mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand,quant_zero_gap,quant_pending_carry,quant_sticky_below,quant_modes,quant_random_1"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/README.rst b/tb/README.rst
index ff5ee49..f2c31e1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,9 +6,16 @@ three lanes, and checks every result record bit for bit. Its scoreboard
 (``agg_tb_model``) is the arithmetic of the plan's "Numbers and operations"
 section written again in SystemVerilog: decoding, alignment, drops and the
 inexact flag, specials, signed zeros, the five rounding modes, overflow and
-DPD encoding. It applies records in acceptance order (stream 0 first within a
-cycle) and queues the expected results, which must leave in that order. At
-time zero it also checks the declet tables and the plan's worked examples.
+DPD encoding. For the revision with quantize it also keeps the quantize
+setting and target of the configure register and computes quantize(total,
+1E(q)) as the plan's section on that revision gives it, with the invalid
+flag in result bit 142. It applies records in acceptance order (stream 0
+first within a cycle) and queues the expected results, which must leave in
+that order. At time zero it also checks the declet tables and the worked
+examples of the plan and of the interface specification.
+
+Configures in the base runs set bit 3 to 0 and put noise in the target
+field, so quantize stays off there and those runs keep their meaning.
 
 Both stream drivers hold valid and data until the transfer, drop valid
 between records at random and put noise on the data lines while valid is
@@ -23,7 +30,8 @@ the release, and after a stall long enough to fill the result FIFO the first
 
 Each run is named by ``+test=NAME``. ``+seed=N`` seeds its random choices,
 ``+watchdog=N`` bounds its cycles (300,000 by default) and ``+trace`` prints
-every transfer. A run prints ``BENCH PASS`` as its last line only when no
+every transfer. The bench has 12 runs, the most that sign-off takes, so the
+random run covers two seeds in one run (``+seed=1 +passes=2``). A run prints ``BENCH PASS`` as its last line only when no
 check failed and at least one result was checked.
 
 Runs
@@ -40,9 +48,11 @@ workload
 latency
    Isolated flushes on both streams after idle gaps, a burst of 384
    back-to-back flushes on each stream and lone flushes after long idle
-   periods, all with ``res_ready`` high. Every flush must leave within 16
-   edges of its record and each burst within 400 cycles. It prints
-   ``FIGURE flush_latency_cycles``, the longest latency seen.
+   periods, all with ``res_ready`` high. Quantize is turned on halfway
+   through the isolated flushes and stays on for the bursts and the lone
+   flushes, since it lengthens the flush pipeline. Every flush must leave
+   within 16 edges of its record and each burst within 400 cycles. It
+   prints ``FIGURE flush_latency_cycles``, the longest latency seen.
 
 reset
    A reset arrives while both streams offer records and results wait in a
@@ -112,15 +122,39 @@ alignment
    the inexact flag.
 
 random
-   Twelve segments of random traffic on both streams (``+seed=1`` and
-   ``+seed=2``), each with its own record mix, hot groups, idle rate and
-   sink behaviour, then a flush of every group.
+   Twelve segments of random traffic on both streams, each with its own
+   record mix, hot groups, idle rate and sink behaviour, then a flush of
+   every group. ``+passes=N`` runs it N times, with seeds counting up from
+   ``+seed`` and each pass after its own reset.
+
+quantize
+   About 50 directed totals (ties, pending carries, negative and inexact
+   totals, 34 to 39 digits, zeros of both signs, the ends of the exponent
+   range, NaN and infinities, and the interface's worked results) are
+   flushed in every mode at targets from 60 below to 200 above their
+   exponent, at 0 and 12287, and at the two targets where the coefficient
+   just fits 34 digits and just misses. Each flush follows its own
+   configure, so the setting changes at every flush. Totals of every length
+   from 1 to 39 digits, some with pending carries, then meet the same two
+   targets in every mode. Totals with a single nonzero digit (1, 2, 4 or 8
+   by its place, both signs) are quantized toward their sign with the
+   digit first as the round digit and then one to eight places below the
+   round digit, where it alone must round the zero coefficient up.
+   Out-of-range targets with and without quantize on, the interface's
+   example payloads and ignored mode codes follow.
+   Configures that change quantize around flushes of one group on the
+   other stream are sent in one cycle both ways, in pairs where stream 1
+   leaves a field alone, with an interlocked flush and behind a blocked
+   head, and the bench checks that each sequence formed as intended. A
+   reset must turn quantize off. Random traffic with quantize configures on
+   both streams ends the run.
 
 cases
    Replays the case files named by ``+cases=NAME,...`` (all of them by
-   default) from ``tests/cases`` on stream 0, each after its own reset. Every
-   result must match the ``.exp`` file and the scoreboard, and the number of
-   results must match the file. A missing file fails the run.
+   default, the ``quant_`` cases included) from ``tests/cases`` on stream 0,
+   each after its own reset. Every result must match the ``.exp`` file and
+   the scoreboard, and the number of results must match the file. A missing
+   file fails the run.
 
 Mutant survivors
 ----------------
@@ -152,6 +186,16 @@ top digits up to a difference of 70. The case ``far_operand`` sends such
 operands at differences 64 to 89 and then takes the total away, and the
 mutant fails it (the kept ``12`` of a difference of 69 comes out as ``0``).
 
+The revision with quantize leaves the lane and the macro wrapper as they
+are, and its flush still forms NaN from ``nan`` or both infinity flags, so
+the same survivors come up in its draw for the same reasons. One more
+survived there at first: bit 0 of digit 5 of ``f4_digit`` (``f4_digit[20]``)
+stuck at 0 where ``low_nonzero`` reads it. It shows only when a lone 1 sits
+one or two places below the round digit after the coarse shift. The
+single-digit sweep of the ``quantize`` run catches it: the total -10000 at
+exponent 0 quantized to 1E6 toward negative comes out as -0E6 and exact,
+against -1E6 and inexact.
+
 Clock-gating faults
 -------------------
 
diff --git a/tb/agg_tb_model.sv b/tb/agg_tb_model.sv
index 54306fb..62ae52d 100644
--- a/tb/agg_tb_model.sv
+++ b/tb/agg_tb_model.sv
@@ -35,6 +35,12 @@ package agg_tb_model;
     logic [5:0] digits;
   } operand_t;
 
+  // quantize setting of the configure register
+  typedef struct packed {
+    logic on;
+    logic [13:0] target;
+  } quantize_t;
+
   // A total is held with its carries already propagated, since every rule
   // of the engine depends on the true digits alone.
   typedef struct packed {
@@ -311,6 +317,17 @@ package agg_tb_model;
     return total;
   endfunction
 
+  // An inexact negative total lies below the kept value, so its magnitude is
+  // the nines' complement and the remainder stays in the sticky bit.
+  function automatic logic [159:0] magnitude_of(total_t total);
+    /* verilator no_inline_task */
+    if (total.digit[159:156] != 4'd9)
+      return total.digit;
+    if (total.inexact)
+      return nines(total.digit);
+    return decimal_add(nines(total.digit), '0, 1'b1);
+  endfunction
+
   // flush value with its inexact and overflow flags
   function automatic logic [129:0] flush_value(total_t total, logic [2:0] mode);
     /* verilator no_inline_task */
@@ -340,12 +357,7 @@ package agg_tb_model;
 
     // sign and magnitude
     negative = total.digit[159:156] == 4'd9;
-    if (!negative)
-      magnitude = total.digit;
-    else if (total.inexact)
-      magnitude = nines(total.digit);
-    else
-      magnitude = decimal_add(nines(total.digit), '0, 1'b1);
+    magnitude = magnitude_of(total);
     sticky = total.inexact;
     round_digit = 4'd0;
     exponent = total.exponent;
@@ -414,11 +426,95 @@ package agg_tb_model;
     return {overflow, inexact, encode_value(sign, 14'(exponent), coefficient)};
   endfunction
 
-  function automatic logic [143:0] flush_result(total_t total, logic [2:0] mode, logic [8:0] group);
+  // configure payload: bit 3 turns quantize on or off, bits 17:4 hold the target
+  function automatic quantize_t configured_quantize(quantize_t current, logic [127:0] payload);
     /* verilator no_inline_task */
-    logic [129:0] flushed;
-    flushed = flush_value(total, mode);
-    return {2'b00, 1'b0, flushed[129], flushed[128], OP_FLUSH, group, flushed[127:0]};
+    quantize_t setting;
+    setting = current;
+    setting.on = payload[3];
+    if (payload[3] && int'(payload[17:4]) > EXP_LIMIT)
+      return current;
+    if (payload[3])
+      setting.target = payload[17:4];
+    return setting;
+  endfunction
+
+  // flush value quantized to the biased target exponent, with its invalid, overflow and inexact flags
+  function automatic logic [130:0] quantize_value(total_t total, logic [2:0] mode, logic [13:0] target);
+    /* verilator no_inline_task */
+    logic negative;
+    logic sticky;
+    logic increment;
+    logic inexact;
+    logic sign;
+    logic dropped;
+    logic [3:0] round_digit;
+    logic [159:0] kept;
+    int shift;
+    int count;
+
+    // specials
+    if (total.nan || (total.pinf && total.ninf))
+      return {3'b000, 1'b0, 5'b11111, 122'd0};
+    if (total.pinf || total.ninf)
+      return {3'b100, 1'b0, 5'b11111, 122'd0};
+
+    // cut at the target
+    negative = total.digit[159:156] == 4'd9;
+    kept = magnitude_of(total);
+    sticky = total.inexact;
+    round_digit = 4'd0;
+    shift = int'(target) - int'(total.exponent);
+    if (shift > 40) begin
+      sticky = sticky | kept != '0;
+      kept = '0;
+    end else if (shift > 0) begin
+      kept = shift_down(kept, shift - 1, 4'd0, dropped);
+      sticky = sticky | dropped;
+      round_digit = kept[3:0];
+      kept = kept >> 4;
+    end
+
+    // Below the total's exponent the rounding happens at that exponent, with
+    // round digit 0 and the total's own sticky bit, before the scaling.
+    case (mode)
+      TIES_EVEN: increment = round_digit > 4'd5 || (round_digit == 4'd5 && (sticky || kept[0]));
+      TIES_AWAY: increment = round_digit >= 4'd5;
+      TOWARD_POSITIVE: increment = !negative && (round_digit != 4'd0 || sticky);
+      TOWARD_NEGATIVE: increment = negative && (round_digit != 4'd0 || sticky);
+      default: increment = 1'b0;
+    endcase
+    inexact = round_digit != 4'd0 || sticky;
+    if (increment)
+      kept = decimal_add(kept, '0, 1'b1);
+
+    // scale and the 34-digit test
+    count = digit_count(kept, 4'd0);
+    if (shift < 0 && kept != '0)
+      count = count - shift;
+    if (count > 34)
+      return {3'b100, 1'b0, 5'b11111, 122'd0};
+    if (shift < 0)
+      kept = shift_up(kept, -shift);
+
+    // sign of a zero
+    if (kept != '0 || inexact)
+      sign = negative;
+    else
+      sign = (total.negzero && !total.empty) || (mode == TOWARD_NEGATIVE && !total.poszero);
+
+    return {2'b00, inexact, encode_value(sign, target, kept[135:0])};
+  endfunction
+
+  function automatic logic [143:0] flush_result(total_t total, logic [2:0] mode, quantize_t quantize,
+                                                logic [8:0] group);
+    /* verilator no_inline_task */
+    logic [130:0] flushed;
+    if (quantize.on)
+      flushed = quantize_value(total, mode, quantize.target);
+    else
+      flushed = {1'b0, flush_value(total, mode)};
+    return {1'b0, flushed[130], 1'b0, flushed[129], flushed[128], OP_FLUSH, group, flushed[127:0]};
   endfunction
 
   function automatic logic [143:0] error_result(logic [1:0] opcode, logic [8:0] group);
@@ -445,8 +541,8 @@ package agg_tb_model;
 
   function automatic string result_text(logic [143:0] result);
     /* verilator no_inline_task */
-    return $sformatf("group %0d op %0d err %0b ovf %0b inx %0b spare %0b value %s (%h)", result[136:128],
-                     result[138:137], result[141], result[140], result[139], result[143:142],
+    return $sformatf("group %0d op %0d inv %0b err %0b ovf %0b inx %0b spare %0b value %s (%h)", result[136:128],
+                     result[138:137], result[142], result[141], result[140], result[139], result[143],
                      value_text(result[127:0]), result[127:0]);
   endfunction
 
diff --git a/tb/pukeko_agg_tb.sv b/tb/pukeko_agg_tb.sv
index 10195e0..2eceba0 100644
--- a/tb/pukeko_agg_tb.sv
+++ b/tb/pukeko_agg_tb.sv
@@ -121,13 +121,38 @@ module pukeko_agg_tb;
     return make_record(OP_CLEAR, group, random128());
   endfunction
 
+  // Bits 17:4 are noise here, which a configure with quantize clear must ignore.
   function automatic logic [143:0] configure_record(int code, int group = 0);
     logic [127:0] value;
     value = random128();
     value[2:0] = 3'(code);
+    value[3] = 1'b0;
     return make_record(OP_CONFIGURE, group, value);
   endfunction
 
+  // target is the biased exponent
+  function automatic logic [143:0] quantize_record(int code, logic on, int target, int group = 0);
+    logic [127:0] value;
+    value = random128();
+    value[2:0] = 3'(code);
+    value[3] = on;
+    value[17:4] = 14'(target);
+    return make_record(OP_CONFIGURE, group, value);
+  endfunction
+
+  // mostly near the exponents of ordinary totals, some anywhere and some out of range
+  function automatic logic [143:0] random_quantize_record(int group = 0);
+    int pick;
+    pick = below(1000);
+    if (pick < 150)
+      return configure_record(random_mode_code(), group);
+    if (pick < 750)
+      return quantize_record(random_mode_code(), 1'b1, BIAS - 45 + below(70), group);
+    if (pick < 900)
+      return quantize_record(random_mode_code(), 1'b1, below(EXP_LIMIT + 1), group);
+    return quantize_record(random_mode_code(), 1'b1, EXP_LIMIT + 1 + below(16383 - EXP_LIMIT), group);
+  endfunction
+
   function automatic int random_mode_code();
     return chance(100) ? 5 + below(3) : below(5);
   endfunction
@@ -143,6 +168,7 @@ module pukeko_agg_tb;
     int flush_permille;
     int clear_permille;
     int configure_permille;
+    int quantize_permille;
     int error_permille;
     int mix;
     int last_group;
@@ -164,6 +190,7 @@ module pukeko_agg_tb;
     generator[s].flush_permille = flush_permille;
     generator[s].clear_permille = clear_permille;
     generator[s].configure_permille = configure_permille;
+    generator[s].quantize_permille = 0;
     generator[s].error_permille = error_permille;
     generator[s].mix = mix;
     generator[s].last_group = -1;
@@ -205,6 +232,8 @@ module pukeko_agg_tb;
     if (chance(generator[s].error_permille))
       group = GROUPS + below(512 - GROUPS);
 
+    if (opcode == OP_CONFIGURE && chance(generator[s].quantize_permille))
+      return random_quantize_record(group);
     if (opcode == OP_CONFIGURE)
       return configure_record(random_mode_code(), group);
     return make_record(opcode, group, random_value(generator[s].mix));
@@ -322,6 +351,7 @@ module pukeko_agg_tb;
 
   total_t totals [GROUPS];
   logic [2:0] mode;
+  quantize_t quantize;
   expect_t expected[$];
   expect_t dropped[$];
 
@@ -365,6 +395,7 @@ module pukeko_agg_tb;
     for (int g = 0; g < GROUPS; g++)
       totals[g] = cleared_total();
     mode = TIES_EVEN;
+    quantize = '0;
     dropped = expected;
     expected.delete();
     hold_pending = 1'b0;
@@ -376,7 +407,10 @@ module pukeko_agg_tb;
       OP_ACCUMULATE: name = "accumulate";
       OP_FLUSH: name = "flush";
       OP_CLEAR: name = "clear";
-      default: name = "configure";
+      default: begin
+        return $sformatf("configure group %0d mode %0d quantize %b target %0d (%h)", record[136:128], record[2:0],
+                         record[3], record[17:4], record);
+      end
     endcase
     return $sformatf("%s group %0d value %s (%h)", name, record[136:128], value_text(record[127:0]), record);
   endfunction
@@ -405,6 +439,7 @@ module pukeko_agg_tb;
     if (opcode == OP_CONFIGURE) begin
       if (record[2:0] <= TOWARD_ZERO)
         mode = record[2:0];
+      quantize = configured_quantize(quantize, record[127:0]);
     end else if (group >= GROUPS) begin
       entry.result = error_result(opcode, 9'(group));
       expected.push_back(entry);
@@ -412,7 +447,7 @@ module pukeko_agg_tb;
       case (opcode)
         OP_ACCUMULATE: totals[group] = accumulate(totals[group], decode_value(record[127:0]));
         OP_FLUSH: begin
-          entry.result = flush_result(totals[group], mode, 9'(group));
+          entry.result = flush_result(totals[group], mode, quantize, 9'(group));
           expected.push_back(entry);
         end
         default: totals[group] = cleared_total();
@@ -787,8 +822,13 @@ module pukeko_agg_tb;
     latency_max = 0;
     latency_bound = 1'b1;
 
-    // isolated flushes on both streams, with the lane gates closed in between
+    // isolated flushes on both streams, with the lane gates closed in between,
+    // and quantize on from the 25th
     for (int i = 0; i < 48; i++) begin
+      if (i == 24) begin
+        push(1, quantize_record(TIES_EVEN, 1'b1, BIAS - 2), 0);
+        drain("quantize on");
+      end
       group = (i % 3) * 128 + below(128);
       if (i % 8 == 5) begin
         push(i % 2, accumulate_record(group, random_value(VALUES_MIXED)), 0);
@@ -799,7 +839,7 @@ module pukeko_agg_tb;
       step(20 + below(40));
     end
 
-    // burst of 384 flushes on stream 0
+    // burst of 384 flushes on stream 0, quantize still on
     mark_armed = 1'b1;
     flush_groups(0, GROUPS - 1, 1'b0);
     drain("flush burst");
@@ -810,7 +850,9 @@ module pukeko_agg_tb;
       fail($sformatf("384 back-to-back flushes took %0d cycles", span));
     step(40);
 
-    // burst on stream 1
+    // burst on stream 1 at another target
+    push(0, quantize_record(TOWARD_POSITIVE, 1'b1, BIAS + 3), 0);
+    drain("quantize target");
     mark_armed = 1'b1;
     for (int g = 0; g < GROUPS; g++)
       push(1, flush_record((g * 7) % GROUPS), 0);
@@ -1647,11 +1689,8 @@ module pukeko_agg_tb;
     drain("total drop sweep", 100000);
   endtask
 
-  // random cross-stream traffic
-  task automatic run_random();
-    sink_mode = SINK_ON;
-    seed_totals(300, VALUES_MIXED);
-    drain("random seed");
+  // twelve segments of random cross-stream traffic
+  task automatic random_segments(int quantize_permille);
     for (int k = 0; k < 6; k++)
       hot_groups.push_back(below(GROUPS));
     for (int segment = 0; segment < 12; segment++) begin
@@ -1659,6 +1698,7 @@ module pukeko_agg_tb;
         set_generator(s, 0, GROUPS, 1'b0, 50 + below(200), below(80), below(60), below(40),
                       chance(200) ? VALUES_WILD : VALUES_MIXED);
         generator[s].hot_permille = below(900);
+        generator[s].quantize_permille = quantize_permille;
         idle_permille[s] = below(400);
         idle_max[s] = 1 + below(4);
       end
@@ -1674,10 +1714,428 @@ module pukeko_agg_tb;
       step(200 + below(1200));
     end
     generators_off();
+    hot_groups.delete();
     sink_mode = SINK_ON;
     drain("random traffic");
-    flush_groups(0, GROUPS - 1, 1'b1);
-    drain("final flushes");
+  endtask
+
+  // random traffic, once for each seed from a fresh reset
+  task automatic run_random(int seed, int passes);
+    for (int pass = 0; pass < passes; pass++) begin
+      if (pass > 0) begin
+        rng = new(seed + pass);
+        $display("pass %0d, seed %0d", pass + 1, seed + pass);
+        reset_engine();
+      end
+      sink_mode = SINK_ON;
+      seed_totals(300, VALUES_MIXED);
+      drain("random seed");
+      random_segments(0);
+      flush_groups(0, GROUPS - 1, 1'b1);
+      drain("final flushes");
+    end
+  endtask
+
+  // quantize: directed totals at targets around their exponents, in every mode
+  int quantize_groups[$];
+  int quantize_next;
+  logic [17:0] example_payloads[5] = '{18'h181E8, 18'h3000F, 18'h1820C, 18'h3000F, 18'h00001};
+
+  function automatic int quantize_total();
+    int group;
+    group = (quantize_next % 3) * 128 + quantize_next / 3;
+    quantize_next++;
+    quantize_groups.push_back(group);
+    push(group % 2, clear_record(group));
+    return group;
+  endfunction
+
+  function automatic void add(int group, logic [127:0] value);
+    push(group % 2, accumulate_record(group, value));
+  endfunction
+
+  function automatic logic [135:0] nines_of(int count);
+    logic [135:0] coefficient;
+    coefficient = '0;
+    for (int i = 0; i < count && i < 34; i++)
+      coefficient[4*i +: 4] = 4'd9;
+    return coefficient;
+  endfunction
+
+  // digit count of a total's magnitude, from the bench model
+  function automatic int magnitude_digits(int group);
+    return digit_count(magnitude_of(totals[group]), 4'd0);
+  endfunction
+
+  // one configure ahead of each flush, on one stream, so that each flush sees its own target
+  task automatic flush_at(int s, int code, int group, int target);
+    if (target < 0 || target > EXP_LIMIT)
+      return;
+    push(s, quantize_record(code, 1'b1, target, below(512)), 0);
+    push(s, flush_record(group), 0);
+  endtask
+
+  // totals of every digit count at the targets where they just fit and just miss 34 digits
+  task automatic quantize_fit_sweep();
+    int group;
+    int digits;
+    int exponent;
+    int groups[$];
+
+    for (int count = 1; count <= 39; count++)
+      for (int shape = 0; shape < 4; shape++) begin
+        group = (count * 4 + shape) % 3 * 128 + 40 + (count * 4 + shape) / 3;
+        groups.push_back(group);
+        shaped_total(group, count, shape % 3, shape >= 2, shape == 3 ? 2 : 0);
+      end
+    drain("fit totals");
+    for (int code = 0; code < 5; code++) begin
+      foreach (groups[i]) begin
+        digits = magnitude_digits(groups[i]);
+        exponent = int'(totals[groups[i]].exponent);
+        flush_at(code % 2, code, groups[i], exponent + digits - 34);
+        flush_at(code % 2, code, groups[i], exponent + digits - 35);
+      end
+      drain("fit sweep");
+    end
+  endtask
+
+  // A total with one nonzero digit is quantized with that digit as the round digit and then one
+  // to eight places below it, so the digit alone reaches every input of both sticky ORs. The digit
+  // is 1, 2, 4 or 8 by its place, so each bit of each input gets its turn. The mode toward the
+  // total's sign rounds the zero coefficient up only when the sticky bit is seen.
+  task automatic quantize_lone_digit_sweep();
+    int group;
+    int place;
+    int target;
+    logic [2:0] code;
+    logic [143:0] expected;
+    int groups[$];
+
+    for (int i = 0; i < 68; i++) begin
+      group = i % 3 * 128 + 40 + i / 3;
+      place = i / 2;
+      groups.push_back(group);
+      push(group % 2, clear_record(group));
+      push(group % 2, accumulate_record(group, finite(i % 2 == 1, 0,
+                                                      coefficient_of(1 << (place / 8 % 4)) << (4 * place))));
+    end
+    drain("lone digit totals");
+
+    foreach (groups[i]) begin
+      place = i / 2;
+      code = i % 2 == 1 ? TOWARD_NEGATIVE : TOWARD_POSITIVE;
+      for (int depth = 0; depth <= 8; depth++) begin
+        target = int'(totals[groups[i]].exponent) + place + 1 + depth;
+        expected = flush_result(totals[groups[i]], code, {1'b1, 14'(target)}, 9'(groups[i]));
+        if (depth > 0 && (expected[127:0] != finite(i % 2 == 1, target - BIAS, coefficient_of(1)) || !expected[139]))
+          fail($sformatf("bench: lone digit at place %0d and depth %0d does not round up", place, depth));
+        flush_at(i % 2, code, groups[i], target);
+      end
+    end
+    drain("lone digit sweep");
+  endtask
+
+  // two flushes of one group around a configure on the other stream, in acceptance order
+  task automatic quantize_ordering();
+    int g;
+    int h;
+    int target;
+    int flush_cycle;
+    int configure_cycle;
+
+    for (int i = 0; i < 6; i++) begin
+      g = (i % 3) * 128 + 110 + i;
+      rounding_total(0, g, 7, i % 2 == 1);
+      push(0, configure_record(TIES_EVEN), 0);
+      drain("ordering total");
+      target = int'(totals[g].exponent) + 3 + i;
+      if (flush_result(totals[g], TIES_EVEN, '0, 9'(g)) ==
+          flush_result(totals[g], TIES_EVEN, {1'b1, 14'(target)}, 9'(g)))
+        fail($sformatf("bench: quantize leaves group %0d unchanged at target %0d", g, target));
+
+      // same cycle both ways, and two configures in one cycle
+      same_cycle(quantize_record(TIES_EVEN, 1'b1, target), flush_record(g), "quantize configure then flush");
+      same_cycle(flush_record(g), configure_record(TIES_EVEN), "flush then quantize off");
+      same_cycle(quantize_record(TOWARD_ZERO, 1'b1, target), quantize_record(TIES_AWAY, 1'b1, target + 1),
+                 "two quantize configures");
+      push(i % 2, flush_record(g), 0);
+      same_cycle(configure_record(TIES_EVEN), quantize_record(TIES_EVEN, 1'b1, target), "quantize off then on");
+      push(1 - i % 2, flush_record(g), 0);
+      same_cycle(quantize_record(TOWARD_POSITIVE, 1'b1, target - 1), quantize_record(5 + i % 3, 1'b1,
+                 EXP_LIMIT + 1 + below(100)), "stream 1 leaves both fields");
+      push(i % 2, flush_record(g), 0);
+      same_cycle(quantize_record(5, 1'b1, target + 2), quantize_record(TOWARD_NEGATIVE, 1'b1, 16383),
+                 "stream 0 sets quantize, stream 1 the mode");
+      push(1 - i % 2, flush_record(g), 0);
+      same_cycle(quantize_record(TIES_AWAY, 1'b1, target), configure_record(6), "stream 1 turns quantize off");
+      push(i % 2, flush_record(g), 0);
+      drain("quantize pairs");
+
+      // flush, a configure that turns quantize off or on from the other stream, flush again
+      push(0, quantize_record(TIES_EVEN, i % 2 == 0, target), 0);
+      drain("quantize before the pair");
+      settle();
+      push(i % 2, flush_record(g), 0);
+      push(1 - i % 2, quantize_record(TIES_EVEN, i % 2 == 1, target + 1), 1);
+      push(1 - i % 2, flush_record(g), 0);
+      drain("flush, configure, flush");
+      if (last_accept_cycle[i % 2] > last_accept_cycle[1 - i % 2] - 2)
+        fail($sformatf("cycle %0d: flush at cycle %0d and configure pair up to %0d not as intended", cycle,
+                       last_accept_cycle[i % 2], last_accept_cycle[1 - i % 2]));
+    end
+
+    // interlocked flush with a younger quantize configure on the other stream
+    for (int i = 0; i < 8; i++) begin
+      g = (i % 3) * 128 + 118 + i;
+      rounding_total(i % 2, g, 7, 1'b0);
+      push(0, configure_record(TIES_EVEN), 0);
+      drain("rounding total");
+      settle();
+      push(i % 2, accumulate_record(g, number(1, 0)), 0);
+      push(i % 2, flush_record(g), 0);
+      push(1 - i % 2, quantize_record(TIES_AWAY, 1'b1, BIAS + 2), 1 + i / 2 % 2 + (i % 2));
+      drain("interlocked flush");
+      flush_cycle = last_accept_cycle[i % 2];
+      configure_cycle = last_accept_cycle[1 - i % 2];
+      if (configure_cycle < flush_cycle || (configure_cycle == flush_cycle && i % 2 == 1) ||
+          configure_cycle > flush_cycle + 2)
+        fail($sformatf("cycle %0d: interlocked flush at cycle %0d and configure at %0d not as intended", cycle,
+                       flush_cycle, configure_cycle));
+      push(i % 2, flush_record(g), 0);
+      drain("after the interlock");
+    end
+
+    // a quantize configure in the skid buffer behind a blocked head, then a later flush on the other stream
+    for (int i = 0; i < 4; i++) begin
+      g = 100 + i;
+      h = 230 + i;
+      rounding_total(0, g, 7, 1'b0);
+      rounding_total(1, h, 7, 1'b1);
+      push(0, configure_record(TIES_EVEN), 0);
+      drain("rounding totals");
+      sink_mode = SINK_OFF;
+      fill_credits(i % 2, 300);
+      push(i % 2, flush_record(g), 0);
+      push(i % 2, quantize_record(TIES_EVEN, 1'b1, BIAS + 1 + i), 0);
+      wait_stream(i % 2, 200, "blocked head");
+      configure_cycle = last_accept_cycle[i % 2];
+      step(2);
+      push(1 - i % 2, flush_record(h), 0);
+      push(1 - i % 2, flush_record(g), 0);
+      step(60);
+      if (last_accept_cycle[1 - i % 2] <= configure_cycle)
+        fail($sformatf("cycle %0d: the later flush was accepted at %0d, not after the configure at %0d", cycle,
+                       last_accept_cycle[1 - i % 2], configure_cycle));
+      sink_mode = SINK_ON;
+      drain("quantize configure behind a blocked head");
+    end
+    push(0, configure_record(TIES_EVEN), 0);
+    drain("quantize off");
+  endtask
+
+  task automatic run_quantize();
+    int g;
+    int exponent;
+    int digits;
+    int offsets[$];
+    logic [135:0] wide;
+
+    sink_mode = SINK_ON;
+    quantize_next = 0;
+    wide = 136'h1234567890123456789012345678901234;
+
+    // ties, signs and pending carries
+    g = quantize_total();
+    add(g, number(5, 0));
+    g = quantize_total();
+    add(g, number(-25, 0));
+    g = quantize_total();
+    add(g, number(15, 0));
+    g = quantize_total();
+    add(g, number(91, 0));
+    add(g, number(9, 0));
+    g = quantize_total();
+    add(g, number(-13, 0));
+    g = quantize_total();
+    add(g, number(-91, 0));
+    add(g, number(-9, 0));
+    g = quantize_total();
+    add(g, number(1000000, 0));
+    add(g, number(-1, 0));
+    g = quantize_total();
+    add(g, number(-1000000, 0));
+    add(g, number(1, 0));
+    g = quantize_total();
+    add(g, number(64'd12345000, -3));
+    add(g, number(-64'd7500, -3));
+    g = quantize_total();
+    add(g, number(64'd99995, 0));
+    g = quantize_total();
+    add(g, finite(1'b0, -34, {34{4'h3}}));
+    g = quantize_total();
+    add(g, number(1, 5));
+    g = quantize_total();
+    add(g, finite(1'b0, 0, nines_of(34)));
+    add(g, number(5, -1));
+    g = quantize_total();
+    add(g, number(-64'd4999999999, -6));
+
+    // 34 digits and more
+    for (int k = 0; k < 4; k++) begin
+      g = quantize_total();
+      add(g, finite(k % 2 == 1, 0, random_coefficient(34)));
+    end
+    for (int k = 0; k < 2; k++) begin
+      g = quantize_total();
+      add(g, finite(k == 1, 4, random_coefficient(34)));
+      add(g, finite(k == 1, 0, random_coefficient(4)));
+    end
+    for (int k = 0; k < 2; k++) begin
+      g = quantize_total();
+      add(g, finite(k == 1, 4, nines_of(34)));
+      add(g, finite(k == 1, 0, nines_of(4)));
+      add(g, finite(k == 1, 0, nines_of(4)));
+    end
+    for (int k = 0; k < 4; k++) begin
+      g = quantize_total();
+      add(g, finite(k % 2 == 1, 1, nines_of(34 - k / 2)));
+      add(g, finite(k % 2 == 1, 0, coefficient_of(5)));
+    end
+
+    // totals with the inexact flag set
+    for (int k = 0; k < 2; k++) begin
+      g = quantize_total();
+      add(g, finite(k == 1, 0, wide));
+      add(g, finite(k == 1, -10, coefficient_of(1)));
+      g = quantize_total();
+      add(g, finite(k == 1, 0, wide));
+      add(g, finite(k == 1, -10, coefficient_of(1)));
+      add(g, finite(k == 0, 0, wide));
+      g = quantize_total();
+      add(g, finite(k == 1, 0, {4'h1, 132'd0}));
+      add(g, finite(k == 1, -10, coefficient_of(64'd5000000001)));
+    end
+
+    // zeros, empty groups and the ends of the exponent range
+    g = quantize_total();
+    g = quantize_total();
+    add(g, number(5, 0));
+    add(g, number(-5, 0));
+    g = quantize_total();
+    add(g, finite(1'b1, 3, '0));
+    g = quantize_total();
+    add(g, finite(1'b0, -4, '0));
+    add(g, finite(1'b1, -4, '0));
+    g = quantize_total();
+    add(g, finite(1'b0, 40, coefficient_of(1)));
+    add(g, finite(1'b1, 40, coefficient_of(1)));
+    g = quantize_total();
+    add(g, encode_value(1'b0, 14'(EXP_LIMIT), '0));
+    g = quantize_total();
+    add(g, encode_value(1'b1, 14'd0, '0));
+    g = quantize_total();
+    add(g, encode_value(1'b0, 14'(EXP_LIMIT), nines_of(34)));
+    g = quantize_total();
+    add(g, encode_value(1'b1, 14'(EXP_LIMIT - 6), coefficient_of(12345)));
+    g = quantize_total();
+    add(g, encode_value(1'b0, 14'd0, coefficient_of(64'd987654321)));
+    g = quantize_total();
+    add(g, encode_value(1'b0, 14'd0, coefficient_of(1)));
+
+    // NaN and infinite totals
+    g = quantize_total();
+    add(g, {1'b1, 5'b11111, 1'b1, 121'd77});
+    g = quantize_total();
+    add(g, number(3, 0));
+    add(g, {1'b0, 5'b11110, 122'd0});
+    g = quantize_total();
+    add(g, {1'b1, 5'b11110, 122'd5});
+    g = quantize_total();
+    add(g, {1'b0, 5'b11110, 122'd0});
+    add(g, {1'b1, 5'b11110, 122'd0});
+    drain("quantize totals");
+
+    $display("quantize: %0d directed totals", quantize_groups.size());
+
+    // every mode at targets above, at and below each total's exponent
+    offsets = {-60, -40, -35, -34, -33, -20, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 10, 20, 33, 34, 35,
+               38, 39, 40, 41, 50, 200};
+    for (int code = 0; code < 5; code++) begin
+      foreach (quantize_groups[i]) begin
+        g = quantize_groups[i];
+        exponent = int'(totals[g].exponent);
+        digits = magnitude_digits(g);
+        foreach (offsets[k])
+          flush_at(code % 2, code, g, exponent + offsets[k]);
+        flush_at(code % 2, code, g, exponent + digits - 34);
+        flush_at(code % 2, code, g, exponent + digits - 35);
+        flush_at(code % 2, code, g, 0);
+        flush_at(code % 2, code, g, EXP_LIMIT);
+      end
+      drain("quantize modes", 50000);
+    end
+    quantize_fit_sweep();
+    quantize_lone_digit_sweep();
+
+    // targets above 12287 leave the setting as it was, whatever the mode field does
+    g = quantize_groups[12];
+    exponent = int'(totals[g].exponent);
+    push(0, quantize_record(TIES_EVEN, 1'b1, exponent + 3), 0);
+    foreach (offsets[k]) begin
+      push(k % 2, quantize_record(k % 8, 1'b1, k % 3 == 0 ? EXP_LIMIT + 1 : EXP_LIMIT + 1 + below(16383 - EXP_LIMIT)),
+           0);
+      push(k % 2, flush_record(g), 0);
+      drain("target out of range");
+    end
+    push(1, quantize_record(TIES_EVEN, 1'b1, 16383), 0);
+    push(1, flush_record(g), 0);
+    drain("target out of range");
+    push(0, configure_record(TOWARD_POSITIVE), 0);
+    push(0, quantize_record(TOWARD_NEGATIVE, 1'b1, EXP_LIMIT + 1), 0);
+    push(0, flush_record(g), 0);
+    drain("target out of range with quantize off");
+    push(1, quantize_record(5, 1'b1, exponent + 2), 0);
+    push(1, flush_record(g), 0);
+    drain("ignored mode code with a target");
+
+    // the specification's example payloads, with noise in the spare bits
+    g = quantize_groups[11];
+    foreach (example_payloads[k]) begin
+      logic [127:0] value;
+      value = random128();
+      value[17:0] = example_payloads[k];
+      push(k % 2, make_record(OP_CONFIGURE, below(512), value), 0);
+      push(k % 2, flush_record(g), 0);
+      push(k % 2, flush_record(quantize_groups[13]), 0);
+      drain("example payload");
+    end
+    push(0, configure_record(TIES_EVEN), 0);
+    drain("quantize off");
+
+    quantize_ordering();
+
+    // a reset turns quantize off
+    push(0, quantize_record(TOWARD_ZERO, 1'b1, BIAS + 5), 0);
+    drain("quantize before reset");
+    reset_engine();
+    rounding_total(1, 9, 7, 1'b0);
+    push(1, flush_record(9), 0);
+    push(0, flush_record(200), 0);
+    drain("quantize after reset");
+
+    // random traffic with quantize configures on both streams
+    sink_mode = SINK_ON;
+    seed_totals(300, VALUES_MIXED);
+    drain("random seed");
+    random_segments(600);
+    push(0, configure_record(TIES_EVEN), 0);
+    for (int code = 0; code < 5; code++) begin
+      push(1, quantize_record(code, 1'b1, BIAS - 10 + 5 * code), 0);
+      g = below(GROUPS - 64);
+      flush_groups(g, g + 63, 1'b1);
+      drain("quantized flushes");
+    end
   endtask
 
   // replay of model-generated case files on stream 0
@@ -1686,9 +2144,13 @@ module pukeko_agg_tb;
     string result_path;
     int fd;
     int records;
+    string case_dir;
 
-    record_path = {"tests/cases/", name, ".rec"};
-    result_path = {"tests/cases/", name, ".exp"};
+    // the drop's sign-off run reads its cases from the patched copy
+    if (!$value$plusargs("case_dir=%s", case_dir))
+      case_dir = "tests/cases/";
+    record_path = {case_dir, name, ".rec"};
+    result_path = {case_dir, name, ".exp"};
     fd = $fopen(record_path, "r");
     if (fd == 0) begin
       fail($sformatf("case %s: no file %s", name, record_path));
@@ -1738,7 +2200,8 @@ module pukeko_agg_tb;
     if (!$value$plusargs("cases=%s", list))
       list = {"r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,",
               "review_small_operand,review_round_sticky,specials,rounding_modes,errors,",
-              "mixed_random_1,mixed_random_2,mixed_random_3"};
+              "mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand,",
+              "quant_zero_gap,quant_pending_carry,quant_sticky_below,quant_modes,quant_random_1"};
     sink_mode = SINK_RANDOM;
     sink_permille = 900;
     idle_permille[0] = 50;
@@ -1761,6 +2224,26 @@ module pukeko_agg_tb;
                      value_text(got[127:0]), got[129:128]));
   endfunction
 
+  function automatic void check_quantize(total_t total, logic [2:0] code, int target, logic [130:0] want,
+                                         string what);
+    logic [130:0] got;
+    got = quantize_value(total, code, 14'(target + BIAS));
+    if (got != want)
+      fail($sformatf("model: quantize %s: expected %s flags %b, got %s flags %b", what, value_text(want[127:0]),
+                     want[130:128], value_text(got[127:0]), got[130:128]));
+  endfunction
+
+  function automatic total_t total_of(logic [127:0] first, logic [127:0] second = '0, logic [127:0] third = '0,
+                                      int count = 1);
+    total_t total;
+    total = accumulate(cleared_total(), decode_value(first));
+    if (count > 1)
+      total = accumulate(total, decode_value(second));
+    if (count > 2)
+      total = accumulate(total, decode_value(third));
+    return total;
+  endfunction
+
   function automatic void model_selftest();
     logic [11:0] digits;
     total_t total;
@@ -1812,12 +2295,63 @@ module pukeko_agg_tb;
 
     total = cleared_total();
     check_flush(total, TOWARD_NEGATIVE, {2'b00, finite(1'b0, 0, '0)}, "empty group");
+
+    // quantize
+    total = total_of(finite(1'b0, 40, coefficient_of(1)), finite(1'b1, 40, coefficient_of(1)), '0, 2);
+    check_quantize(total, TIES_EVEN, 0, {3'b000, finite(1'b0, 0, '0)}, "1E40 - 1E40 to 1E0");
+    total = total_of(encode_value(1'b0, 14'(EXP_LIMIT), '0));
+    check_quantize(total, TIES_EVEN, 0, {3'b000, finite(1'b0, 0, '0)}, "0E6111 to 1E0");
+    total = total_of(number(91, 0), number(9, 0), '0, 2);
+    check_quantize(total, TOWARD_ZERO, 2, {3'b000, number(1, 2)}, "91 + 9 to 1E2");
+    total = total_of(number(-13, 0));
+    check_quantize(total, TIES_EVEN, 1, {3'b001, number(-1, 1)}, "-13 to 1E1");
+    check_quantize(total, TOWARD_NEGATIVE, 1, {3'b001, number(-2, 1)}, "-13 to 1E1 toward negative");
+    check_quantize(total, TIES_EVEN, -1, {3'b000, number(-130, -1)}, "-13 to 1E-1");
+    total = total_of(number(25, 0));
+    check_quantize(total, TIES_EVEN, 1, {3'b001, number(2, 1)}, "25 to 1E1");
+    check_quantize(total, TIES_AWAY, 1, {3'b001, number(3, 1)}, "25 to 1E1 ties away");
+    check_quantize(total, TOWARD_NEGATIVE, 3, {3'b001, finite(1'b0, 3, '0)}, "25 to 1E3 toward negative");
+    check_quantize(total, TOWARD_POSITIVE, 50, {3'b001, number(1, 50)}, "25 to 1E50 toward positive");
+    total = total_of(finite(1'b0, 0, 136'h1234567890123456789012345678901234), finite(1'b0, -10, coefficient_of(1)),
+                     finite(1'b1, 0, 136'h1234567890123456789012345678901234), 3);
+    check_quantize(total, TOWARD_POSITIVE, -10, {3'b001, number(1000000, -10)}, "cancelled 1E-10 toward positive");
+    check_quantize(total, TOWARD_NEGATIVE, -10, {3'b001, finite(1'b0, -10, '0)}, "cancelled 1E-10 toward negative");
+    check_quantize(total, TIES_EVEN, -4, {3'b001, finite(1'b0, -4, '0)}, "cancelled 1E-10 at its exponent");
+    total = total_of(number(12345, 0));
+    check_quantize(total, TIES_EVEN, -29, {3'b000, finite(1'b0, -29, 136'h1234500000000000000000000000000000)},
+                   "12345 to 34 digits");
+    check_quantize(total, TIES_EVEN, -30, {3'b100, 1'b0, 5'b11111, 122'd0}, "12345 to 35 digits");
+    total = total_of(finite(1'b0, 1, {34{4'h9}}), number(5, 0), '0, 2);
+    check_quantize(total, TOWARD_ZERO, 1, {3'b001, finite(1'b0, 1, {34{4'h9}})}, "34 nines and 5 toward zero");
+    check_quantize(total, TIES_EVEN, 1, {3'b100, 1'b0, 5'b11111, 122'd0}, "34 nines and 5 rounded up");
+    total = total_of({1'b0, 5'b11110, 122'd0});
+    check_quantize(total, TIES_EVEN, 0, {3'b100, 1'b0, 5'b11111, 122'd0}, "infinity");
+    total = total_of({1'b1, 5'b11111, 122'd3});
+    check_quantize(total, TIES_EVEN, 0, {3'b000, 1'b0, 5'b11111, 122'd0}, "NaN");
+    total = total_of(number(5, 0), number(-5, 0), '0, 2);
+    check_quantize(total, TOWARD_NEGATIVE, 3, {3'b000, finite(1'b1, 3, '0)}, "+5 -5 toward negative");
+    total = total_of(finite(1'b0, -34, {34{4'h3}}));
+    check_quantize(total, TIES_EVEN, -2, {3'b001, number(33, -2)}, "1/3 to 1E-2");
+    check_quantize(total, TOWARD_POSITIVE, -2, {3'b001, number(34, -2)}, "1/3 to 1E-2 toward positive");
+    total = total_of(number(1, 5));
+    check_quantize(total, TIES_EVEN, -28, {3'b000, finite(1'b0, -28, {4'h1, 132'd0})}, "1E5 to 1E-28");
+    check_quantize(total, TIES_EVEN, -29, {3'b100, 1'b0, 5'b11111, 122'd0}, "1E5 to 1E-29");
+    total = total_of(finite(1'b0, 0, {34{4'h9}}), number(5, -1), '0, 2);
+    check_quantize(total, TIES_EVEN, 0, {3'b100, 1'b0, 5'b11111, 122'd0}, "34 nines + 0.5");
+    check_quantize(total, TOWARD_ZERO, 0, {3'b001, finite(1'b0, 0, {34{4'h9}})}, "34 nines + 0.5 toward zero");
+    total = total_of(encode_value(1'b0, 14'(EXP_LIMIT), '0));
+    check_quantize(total, TIES_EVEN, -BIAS, {3'b000, encode_value(1'b0, 14'd0, '0)}, "0E6111 to 1E-6176");
+    total = total_of(encode_value(1'b0, 14'd0, coefficient_of(1)));
+    check_quantize(total, TOWARD_POSITIVE, EXP_LIMIT - BIAS, {3'b001, encode_value(1'b0, 14'(EXP_LIMIT),
+                   coefficient_of(1))}, "1E-6176 to 1E6111");
+    check_quantize(cleared_total(), TIES_EVEN, 5, {3'b000, finite(1'b0, 5, '0)}, "empty group");
   endfunction
 
   // run control
   initial begin
     string test;
     int seed;
+    int passes;
 
     rst_n = 1'b0;
     in0_valid = 1'b0;
@@ -1871,11 +2405,14 @@ module pukeko_agg_tb;
     for (int g = 0; g < GROUPS; g++)
       totals[g] = cleared_total();
     mode = TIES_EVEN;
+    quantize = '0;
 
     if (!$value$plusargs("test=%s", test))
       test = "random";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("passes=%d", passes))
+      passes = 1;
     rng = new(seed);
     trace = $test$plusargs("trace");
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
@@ -1899,7 +2436,8 @@ module pukeko_agg_tb;
       "rounding": run_rounding();
       "ordering": run_ordering();
       "alignment": run_alignment();
-      "random": run_random();
+      "random": run_random(seed, passes);
+      "quantize": run_quantize();
       "cases": run_cases();
       default: fail($sformatf("no test named %s", test));
     endcase
