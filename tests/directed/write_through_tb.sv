// Directed test of the write-through register behind an idle lane cycle
`timescale 1ns/1ps

module write_through_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int SEQUENCES = 12;
  localparam int RECORD_LIMIT = 64;
  localparam int SETTLE_CYCLES = 16;
  localparam int RESULT_LIMIT = 40;
  localparam int READY_LIMIT = 300;
  localparam string RECORD_FILE = "tests/cases/write_through_gaps.rec";
  localparam string RESULT_FILE = "tests/cases/write_through_gaps.exp";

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

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // Schedule in case file order. A goes on the first stream and B on the
  // second after gap idle cycles, with the flush right behind B. A gap of 2
  // leaves the lane idle after A, so B registers its read while A is in WB
  // with S1 empty and must take A from the write-through register. Gaps 0
  // and 1 forward from WB and gap 3 reads the macro. A filler for another
  // group of the same lane takes the last cycle of its gap.
  int first_stream [SEQUENCES] = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 0, 0};
  int second_stream [SEQUENCES] = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1};
  int gap [SEQUENCES] = '{0, 1, 2, 3, 0, 1, 2, 3, 2, 2, 2, 2};
  bit filler [SEQUENCES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};

  // case file
  logic [143:0] records [RECORD_LIMIT];
  logic [143:0] expected [RECORD_LIMIT];
  int record_count;
  int expected_count;

  task automatic read_words(input string path, input bit results, output int count);
    int file;
    logic [143:0] word;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("DIRECTED FAIL: cannot open %s", path);
      $finish;
    end
    while (count < RECORD_LIMIT && $fscanf(file, "%h\n", word) == 1) begin
      if (results)
        expected[count] = word;
      else
        records[count] = word;
      count++;
    end
    $fclose(file);
  endtask

  // failures
  int failures;

  function automatic void fail(string reason);
    failures++;
    $display("DIRECTED FAIL: %s", reason);
  endfunction

  // results
  logic [143:0] received [RECORD_LIMIT];
  int received_count;

  always @(posedge core_clk)
    if (rst_n && res_valid && res_ready) begin
      if (received_count < RECORD_LIMIT)
        received[received_count] = res_data;
      received_count++;
    end

  // One cycle on both streams. Valid and data change at the falling edge, and
  // an offered record must meet ready, so it transfers at the next rising edge.
  int cycle;

  always @(posedge core_clk)
    cycle++;

  task automatic drive(input bit valid0, input logic [143:0] data0, input bit valid1, input logic [143:0] data1);
    @(negedge core_clk);
    in0_valid = valid0;
    in0_data = valid0 ? data0 : '0;
    in1_valid = valid1;
    in1_data = valid1 ? data1 : '0;
    if (valid0 && in0_ready !== 1'b1)
      fail($sformatf("cycle %0d: stream 0 not ready for a scheduled record", cycle));
    if (valid1 && in1_ready !== 1'b1)
      fail($sformatf("cycle %0d: stream 1 not ready for a scheduled record", cycle));
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      drive(1'b0, '0, 1'b0, '0);
  endtask

  task automatic send(int stream, logic [143:0] record);
    if (stream == 0)
      drive(1'b1, record, 1'b0, '0);
    else
      drive(1'b0, '0, 1'b1, record);
  endtask

  // reads served by the write-through register while S1 is empty
  int through_reads [3];

`ifndef GATE_LEVEL
  for (genvar l = 0; l < 3; l++) begin : g_probe
    always @(posedge core_clk)
      if (dut.g_lane[l].u_lane.s0_valid && dut.g_lane[l].u_lane.s0_forward_through && !dut.g_lane[l].u_lane.s1_valid)
        through_reads[l]++;
  end
`endif

  // test
  int next_record;
  int waited;
  int planned_reads;

  initial begin
    rst_n = 1'b0;
    in0_valid = 1'b0;
    in0_data = '0;
    in1_valid = 1'b0;
    in1_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    read_words(RECORD_FILE, 1'b0, record_count);
    read_words(RESULT_FILE, 1'b1, expected_count);
    if (expected_count != SEQUENCES)
      fail($sformatf("%s holds %0d results for %0d sequences", RESULT_FILE, expected_count, SEQUENCES));

    // reset and clear sweep
    idle(10);
    rst_n = 1'b1;
    waited = 0;
    while (!(in0_ready === 1'b1 && in1_ready === 1'b1) && waited < READY_LIMIT) begin
      idle(1);
      waited++;
    end
    if (waited == READY_LIMIT)
      fail("readies did not rise after reset");
    $display("readies high %0d cycles after reset release", waited);

    next_record = 0;
    planned_reads = 0;
    for (int s = 0; s < SEQUENCES; s++) begin
      // seed, then A, the gap and B
      send(first_stream[s], records[next_record]);
      idle(SETTLE_CYCLES);
      send(first_stream[s], records[next_record + 1]);
      next_record += 2;
      if (filler[s]) begin
        idle(gap[s] - 1);
        send(first_stream[s], records[next_record]);
        next_record++;
      end else begin
        idle(gap[s]);
      end
      send(second_stream[s], records[next_record]);
      send(second_stream[s], records[next_record + 1]);
      next_record += 2;
      if (gap[s] == 2)
        planned_reads++;

      // result
      waited = 0;
      while (received_count <= s && waited < RESULT_LIMIT) begin
        idle(1);
        waited++;
      end
      if (received_count != s + 1)
        fail($sformatf("sequence %0d: %0d results after %0d cycles, %0d expected", s, received_count, waited, s + 1));
      else if (received[s] !== expected[s])
        fail($sformatf("sequence %0d (gap %0d, streams %0d and %0d): result %h, expected %h", s, gap[s],
                       first_stream[s], second_stream[s], received[s], expected[s]));
      else
        $display("sequence %0d (gap %0d, streams %0d and %0d): result %h", s, gap[s], first_stream[s],
                 second_stream[s], received[s]);
      idle(SETTLE_CYCLES);
    end

    if (failures == 0 && next_record != record_count)
      fail($sformatf("the schedule sent %0d records, %s holds %0d", next_record, RECORD_FILE, record_count));
    if (failures == 0 && received_count != SEQUENCES)
      fail($sformatf("%0d results received, %0d expected", received_count, SEQUENCES));

`ifndef GATE_LEVEL
    $display("write-through reads behind an empty S1: %0d, %0d and %0d in lanes 0 to 2, %0d planned",
             through_reads[0], through_reads[1], through_reads[2], planned_reads);
    if (failures == 0 && through_reads[0] + through_reads[1] + through_reads[2] != planned_reads)
      fail("the sequences did not form as planned");
`endif

    if (failures == 0)
      $display("DIRECTED PASS");
    $finish;
  end

endmodule
