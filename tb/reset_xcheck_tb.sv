// Four-state check of the control outputs of pukeko_agg from power-up through reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int REACH_EDGES = 3;
  localparam int READY_EARLIEST = 132;
  localparam int READY_LATEST = 133;
  localparam int CHECK_EDGES = 400;

  localparam logic [1:0] OP_ACCUMULATE = 2'd0;
  localparam logic [1:0] OP_FLUSH = 2'd1;

  // Decimal128 7E0 and 3E0 in DPD
  localparam logic [127:0] SEVEN = 128'h2208_0000_0000_0000_0000_0000_0000_0007;
  localparam logic [127:0] THREE = 128'h2208_0000_0000_0000_0000_0000_0000_0003;

  localparam logic [8:0] GROUP_LANE0 = 9'd5;
  localparam logic [8:0] GROUP_LANE1 = 9'd133;

  logic core_clk;
  logic rst_n;
  logic in0_valid;
  logic [143:0] in0_data;
  logic in0_ready;
  logic in1_valid;
  logic [143:0] in1_data;
  logic in1_ready;
  logic res_valid;
  logic [143:0] res_data;
  logic res_ready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pukeko_agg dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in0_valid(in0_valid),
    .in0_data(in0_data),
    .in0_ready(in0_ready),
    .in1_valid(in1_valid),
    .in1_data(in1_data),
    .in1_ready(in1_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic [143:0] record(input logic [1:0] opcode, input logic [8:0] group,
                                          input logic [127:0] value);
    return {5'd0, opcode, group, value};
  endfunction

  function automatic logic [143:0] flush_result(input logic [8:0] group, input logic [127:0] value);
    return {2'b00, 3'b000, OP_FLUSH, group, value};
  endfunction

  int failures;
  int edges;
  int release_edge;
  int ready_rise_edge;
  int checked_edges;
  int reset_checked_edges;
  int accepted0;
  int accepted1;
  int flushes_accepted;
  bit released;
  bit done;
  bit taken0;
  bit taken1;
  logic [143:0] expected [$];
  int results;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("XCHECK FAIL edge %0d: %s", edges, message);
  endtask

  // clock
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // Every check samples at the rising edge, before the engine's flip-flops
  // update, so it sees what the engine presents at that edge.
  always @(posedge core_clk) begin
    edges++;

    // unknown control outputs
    if (edges > REACH_EDGES && !done) begin
      checked_edges++;
      if ($isunknown(in0_ready))
        fail($sformatf("in0_ready is %b", in0_ready));
      if ($isunknown(in1_ready))
        fail($sformatf("in1_ready is %b", in1_ready));
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end

    // no transfer while the logic is in reset
    if (edges > REACH_EDGES && !released) begin
      reset_checked_edges++;
      if (in0_ready !== 1'b0 || in1_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("in reset: in0_ready %b in1_ready %b res_valid %b", in0_ready, in1_ready, res_valid));
    end

    // clear sweep after release
    if (released && ready_rise_edge < 0) begin
      if (in0_ready === 1'b1 || in1_ready === 1'b1) begin
        ready_rise_edge = edges - 1 - release_edge;
        if (in0_ready !== 1'b1 || in1_ready !== 1'b1)
          fail($sformatf("readies rose apart: in0_ready %b in1_ready %b", in0_ready, in1_ready));
        if (ready_rise_edge < READY_EARLIEST || ready_rise_edge > READY_LATEST)
          fail($sformatf("readies rose %0d edges after release, not %0d or %0d", ready_rise_edge,
                         READY_EARLIEST, READY_LATEST));
      end else if (edges - 1 - release_edge > READY_LATEST) begin
        ready_rise_edge = edges - 1 - release_edge;
        fail($sformatf("readies still low %0d edges after release", ready_rise_edge));
      end
    end

    // record transfers
    if (in0_valid === 1'b1 && in0_ready === 1'b1) begin
      taken0 = 1'b1;
      accepted0++;
      flushes_accepted += int'(in0_data[138:137] == OP_FLUSH);
      $display("edge %0d: stream 0 took %h", edges, in0_data);
    end
    if (in1_valid === 1'b1 && in1_ready === 1'b1) begin
      taken1 = 1'b1;
      accepted1++;
      flushes_accepted += int'(in1_data[138:137] == OP_FLUSH);
      $display("edge %0d: stream 1 took %h", edges, in1_data);
    end

    // results
    if (res_valid === 1'b1 && flushes_accepted == 0)
      fail("res_valid high with no flush outstanding");
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      if ($isunknown(res_data))
        fail($sformatf("result payload has unknown bits: %h", res_data));
      else if (expected.size() == 0)
        fail($sformatf("unexpected result %h", res_data));
      else if (res_data !== expected[0])
        fail($sformatf("result %h, expected %h", res_data, expected[0]));
      else
        $display("edge %0d: result %h", edges, res_data);
      if (expected.size() > 0)
        void'(expected.pop_front());
    end
  end

  // Each stream holds its record until the transfer, then offers the next
  // one from its queue.
  logic [143:0] queue0 [$];
  logic [143:0] queue1 [$];

  always @(negedge core_clk) begin
    if (taken0) begin
      taken0 = 1'b0;
      in0_valid = queue0.size() > 0;
      in0_data = (queue0.size() > 0) ? queue0.pop_front() : '0;
    end
    if (taken1) begin
      taken1 = 1'b0;
      in1_valid = queue1.size() > 0;
      in1_data = (queue1.size() > 0) ? queue1.pop_front() : '0;
    end
  end

  // stimulus
  int reset_cycles;

  initial begin
    rst_n = 1'b0;
    in0_valid = 1'b0;
    in0_data = '0;
    in1_valid = 1'b0;
    in1_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    release_edge = -1;
    ready_rise_edge = -1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;

    repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    released = 1'b1;
    release_edge = edges;
    $display("after edge %0d: rst_n released", edges);

    // Both streams offer a record from the first cycle after release and
    // hold it through the clear sweep until it is taken.
    in0_data = record(OP_ACCUMULATE, GROUP_LANE0, SEVEN);
    in0_valid = 1'b1;
    in1_data = record(OP_ACCUMULATE, GROUP_LANE1, THREE);
    in1_valid = 1'b1;
    queue0.push_back(record(OP_FLUSH, GROUP_LANE0, '0));
    queue1.push_back(record(OP_FLUSH, GROUP_LANE1, '0));
    expected.push_back(flush_result(GROUP_LANE0, SEVEN));
    expected.push_back(flush_result(GROUP_LANE1, THREE));

    while (edges < release_edge + CHECK_EDGES)
      @(negedge core_clk);
    done = 1'b1;

    // summary
    if (accepted0 != 2 || accepted1 != 2)
      fail($sformatf("records accepted: %0d on stream 0, %0d on stream 1, expected 2 each", accepted0, accepted1));
    if (results != 2 || expected.size() != 0)
      fail($sformatf("%0d results taken, %0d still expected", results, expected.size()));
    $display("rst_n low for %0d edges, %0d edges checked in reset and %0d in all", reset_cycles,
             reset_checked_edges, checked_edges);
    $display("readies rose at edge %0d after release, %0d results taken", ready_rise_edge, results);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
