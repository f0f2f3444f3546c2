--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,6 +10,12 @@
 cycle) and queues the expected results, which must leave in that order. At
 time zero it also checks the declet tables and the plan's worked examples.
 
+For the rehearsal revision the bench also counts the results transferred
+since reset. Each result must carry the parity of that count before it in
+bit 143. A result taken in the first edges of a reset, before the reset
+acts, still counts in the sequence from before it. Like the rest of
+``res_data``, bit 143 is not checked while ``res_valid`` is low.
+
 Both stream drivers hold valid and data until the transfer, drop valid
 between records at random and put noise on the data lines while valid is
 low. The sink drives ``res_ready`` high, low, at random or in bursts. Every
@@ -50,6 +56,14 @@
    mode set toward zero. Flushes of every group must then return +0E0, a
    rounding check must see ties to even, and cleared entries must give the
    right zeros and exponents. A first record then goes into an idle lane.
+   Three resets then come when the next result would carry 1, 0 and 1 in
+   bit 143, the first two with that result waiting behind a stopped sink
+   and the third with the FIFO empty. After each, five results held behind
+   the stopped sink must leave with bit 143 equal to 0, 1, 0, 1 and 0, as
+   in the interface's example, and the next one must carry 1. Resets one
+   edge long then come 0 to 19 cycles after a flush, so that at one offset
+   its result reaches the FIFO as the reset acts, and the next result must
+   carry 0.
    Resets follow under heavy traffic with valid offered from the first
    cycle after release, twice in the middle of a clear sweep, and with 16
    results held by a stopped sink.
@@ -118,7 +132,8 @@
 
 cases
    Replays the case files named by ``+cases=NAME,...`` (all of them by
-   default) from ``tests/cases`` on stream 0, each after its own reset. Every
+   default) on stream 0, each after its own reset. They are read from
+   ``tests/cases``, or from the folder that ``+case_dir=PATH/`` gives. Every
    result must match the ``.exp`` file and the scoreboard, and the number of
    results must match the file. A missing file fails the run.
 
--- a/tb/agg_tb_model.sv
+++ b/tb/agg_tb_model.sv
@@ -445,9 +445,9 @@
 
   function automatic string result_text(logic [143:0] result);
     /* verilator no_inline_task */
-    return $sformatf("group %0d op %0d err %0b ovf %0b inx %0b spare %0b value %s (%h)", result[136:128],
-                     result[138:137], result[141], result[140], result[139], result[143:142],
-                     value_text(result[127:0]), result[127:0]);
+    return $sformatf("group %0d op %0d sequence %0b err %0b ovf %0b inx %0b spare %0b value %s (%h)",
+                     result[136:128], result[138:137], result[143], result[141], result[140], result[139],
+                     result[142], value_text(result[127:0]), result[127:0]);
   endfunction
 
   // operands from their parts
--- a/tb/pukeko_agg_tb.sv
+++ b/tb/pukeko_agg_tb.sv
@@ -339,6 +339,10 @@
 
   bit trace;
 
+  // sequence bit of the results
+  logic result_sequence;
+  logic dropped_sequence;
+
   // a full result FIFO empties at one result per cycle
   bit full_check;
   int full_count;
@@ -367,6 +371,8 @@
     mode = TIES_EVEN;
     dropped = expected;
     expected.delete();
+    dropped_sequence = result_sequence;
+    result_sequence = 1'b0;
     hold_pending = 1'b0;
   endfunction
 
@@ -424,10 +430,13 @@
     expect_t entry;
     int latency;
 
-    // A result still leaving as the reset arrives must be the next one due.
+    // A result still leaving as the reset arrives must be the next one due,
+    // and it still counts in the sequence from before the reset.
     if (grace) begin
       if (dropped.size() > 0) begin
         entry = dropped.pop_front();
+        entry.result[143] = dropped_sequence;
+        dropped_sequence = !dropped_sequence;
         if (result != entry.result)
           fail($sformatf("cycle %0d: result at reset assertion: expected %s, got %s", cycle,
                          result_text(entry.result), result_text(result)));
@@ -440,6 +449,8 @@
       return;
     end
     entry = expected.pop_front();
+    entry.result[143] = result_sequence;
+    result_sequence = !result_sequence;
     results_checked++;
     last_result_cycle = cycle;
     if (result != entry.result)
@@ -500,7 +511,7 @@
       ready_pending = 1'b1;
     end
     grace = reset_cycle > 0 && cycle < reset_cycle + RESET_GRACE;
-    quiet = (reset_seen && !grace) || (ready_pending && cycle < release_cycle + SWEEP_CYCLES);
+    quiet = !grace && (reset_seen || (ready_pending && cycle < release_cycle + SWEEP_CYCLES));
 
     // outputs for the coming edge
     ready0 = in0_ready;
@@ -514,7 +525,7 @@
     if (quiet && (ready0 || ready1 || result_valid))
       fail($sformatf("cycle %0d: in0_ready %b in1_ready %b res_valid %b during reset or the clear sweep", cycle,
                      ready0, ready1, result_valid));
-    if (ready_pending && !quiet && (ready0 || ready1)) begin
+    if (ready_pending && !grace && !quiet && (ready0 || ready1)) begin
       ready_pending = 1'b0;
       ready_delay = cycle - release_cycle;
     end
@@ -848,6 +859,41 @@
     drain("mode back");
   endtask
 
+  // A reset comes when the next result due would carry parity, either held
+  // behind a stopped sink or not yet asked for. Five results then wait there
+  // and leave with 0, 1, 0, 1 and 0, and the one after them carries 1.
+  task automatic sequence_after_reset(bit held, logic parity);
+    push(0, flush_record(below(GROUPS)), 0);
+    drain("sequence before reset");
+    if (result_sequence != parity) begin
+      push(1, flush_record(below(GROUPS)), 0);
+      drain("sequence before reset");
+    end
+    if (held) begin
+      sink_mode = SINK_OFF;
+      push(0, flush_record(below(GROUPS)), 0);
+      wait_streams(200, "result held at reset");
+      step(20);
+      if (expected.size() != 1 || !hold_pending || hold_data[143] != parity)
+        fail($sformatf("cycle %0d: no result with bit 143 equal to %b held before the reset", cycle, parity));
+    end
+
+    reset_engine();
+    sink_mode = SINK_OFF;
+    for (int i = 0; i < 5; i++)
+      push(i % 2, i == 3 ? make_record(2'(below(3)), GROUPS + below(512 - GROUPS), random128()) :
+                  flush_record(below(GROUPS)), 0);
+    wait_streams(200, "held results");
+    step(40);
+    if (expected.size() != 5)
+      fail($sformatf("cycle %0d: %0d results held behind the stopped sink, not 5", cycle, expected.size()));
+    sink_mode = SINK_ON;
+    drain("held results");
+    step(20);
+    push(1, flush_record(below(GROUPS)), 0);
+    drain("result after the held ones");
+  endtask
+
   // reset in mid-traffic, at the end of the sweep and with results held
   task automatic run_reset();
     int marker;
@@ -895,6 +941,26 @@
     push(0, flush_record(300), 0);
     drain("first record into an idle lane");
 
+    // the count restarts from either parity, with and without a result held
+    sequence_after_reset(1'b1, 1'b1);
+    sequence_after_reset(1'b1, 1'b0);
+    sequence_after_reset(1'b0, 1'b1);
+
+    // A reset of one edge comes at every offset from a flush, so that at one
+    // of them its result reaches the FIFO as the reset acts. The result after
+    // the reset must still carry 0.
+    for (int offset = 0; offset < 20; offset++) begin
+      push(0, flush_record(below(GROUPS)), 0);
+      wait_streams(200, "flush before a short reset");
+      step(offset);
+      assert_reset();
+      release_reset();
+      step(RESET_GRACE + 3);
+      wait_ready();
+      push(1, flush_record(below(GROUPS)), 0);
+      drain("result after a short reset");
+    end
+
     // heavy traffic through a reset, offered again from the first cycle after release
     for (int k = 0; k < 3; k++) begin
       set_generator(0, 0, GROUPS, 1'b0, 120, 30, 20, 20, VALUES_MIXED);
@@ -1686,9 +1752,13 @@
     string result_path;
     int fd;
     int records;
+    string case_dir;
 
-    record_path = {"tests/cases/", name, ".rec"};
-    result_path = {"tests/cases/", name, ".exp"};
+    // a revision's sign-off run reads its cases from the patched copy
+    if (!$value$plusargs("case_dir=%s", case_dir))
+      case_dir = "tests/cases/";
+    record_path = {case_dir, name, ".rec"};
+    result_path = {case_dir, name, ".exp"};
     fd = $fopen(record_path, "r");
     if (fd == 0) begin
       fail($sformatf("case %s: no file %s", name, record_path));
@@ -1738,7 +1808,8 @@
     if (!$value$plusargs("cases=%s", list))
       list = {"r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,",
               "review_small_operand,review_round_sticky,specials,rounding_modes,errors,",
-              "mixed_random_1,mixed_random_2,mixed_random_3"};
+              "mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand,",
+              "rehearsal_sequence"};
     sink_mode = SINK_RANDOM;
     sink_permille = 900;
     idle_permille[0] = 50;
@@ -1848,6 +1919,8 @@
     ready_delay = 0;
     hold_pending = 1'b0;
     hold_data = '0;
+    result_sequence = 1'b0;
+    dropped_sequence = 1'b0;
     full_check = 1'b0;
     full_count = 0;
     ready_seen[0] = 1'b0;
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -210,8 +210,10 @@
     in1_valid = 1'b1;
     queue0.push_back(record(OP_FLUSH, GROUP_LANE0, '0));
     queue1.push_back(record(OP_FLUSH, GROUP_LANE1, '0));
+    // Bit 143 of a result is the parity of the results before it since
+    // reset: 0 for the first and 1 for the second.
     expected.push_back(flush_result(GROUP_LANE0, SEVEN));
-    expected.push_back(flush_result(GROUP_LANE1, THREE));
+    expected.push_back(flush_result(GROUP_LANE1, THREE) | {1'b1, 143'b0});
 
     while (edges < release_edge + CHECK_EDGES)
       @(negedge core_clk);
