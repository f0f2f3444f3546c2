// Record dispatch from the two stream heads into the lanes.
// Every held record keeps, by queue position, a thermometer count of the
// older records still held by the other stream. A head issues unless one of
// those older records touches the same group, orders a configure against a
// flush, or also produces a result, and unless its lane took the same group
// in the last cycle, it lacks a result credit, or an older head that can
// issue wants the same lane. Configures set the rounding mode here, and each
// flush or error record sends its tag down a delay line that meets the
// lane's WB register.
module agg_dispatch #(
  parameter int LANES = 3
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic [1:0] accepted,
  input logic [1:0][1:0] skid_valid,
  input logic [1:0][1:0][8:0] skid_group,
  input logic [1:0][1:0][1:0] skid_opcode,
  input logic [1:0] head_valid,
  input agg_pkg::operand_t [1:0] head,
  input logic [1:0][LANES-1:0] head_lane,
  input logic [1:0] head_flush,
  input logic [1:0] head_configure,
  input logic [1:0] head_error,
  output logic [1:0] head_issue,

  output logic [LANES-1:0] head_for_lane,
  output logic [LANES-1:0] issue_valid,
  output agg_pkg::operand_t [LANES-1:0] issue_operand,

  input logic credit_return,
  output agg_pkg::flush_tag_t flush_tag
);

  import agg_pkg::*;

  localparam logic [8:0] GROUP_LIMIT = 9'(ENTRIES * LANES);

  // Issue at edge 2, WB at edge 5, so the tag passes four registers
  localparam int TAG_STAGES = 4;

  logic rst_local;

  logic [1:0][2:0] occupancy;
  logic [1:0][2:0] newest;
  logic [1:0][2:0] older_at_accept;
  logic [1:0][2:0][2:0] older;
  logic [1:0][3:0][2:0] older_current;
  logic [1:0][2:0][2:0] older_next;

  logic [1:0][1:0] skid_configure;
  logic [1:0][1:0] skid_flush;
  logic [1:0][1:0] skid_result;
  logic [1:0] head_result;

  logic [1:0] conflict_head;
  logic [1:0][1:0] conflict_skid;
  logic [1:0] blocked;
  logic [1:0] hot;
  logic [1:0] eligible;
  logic [1:0] other_older;
  logic contend;

  logic [1:0] last_valid;
  logic [1:0][8:0] last_group;
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic credit_available;
  logic result_issue;
  logic result_stream;

  logic [2:0] mode;
  logic [2:0] mode_next;
  logic first_stream;
  logic second_stream;
  logic [1:0] mode_write;

  flush_tag_t tag_issue;
  logic [TAG_STAGES-1:0] tag_valid;
  flush_tag_t [TAG_STAGES-1:0] tag_line;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // record classes
  for (genvar s = 0; s < 2; s++) begin : g_class
    for (genvar k = 0; k < 2; k++) begin : g_skid
      assign skid_configure[s][k] = skid_opcode[s][k] == OP_CONFIGURE;
      assign skid_flush[s][k] = skid_opcode[s][k] == OP_FLUSH;
      assign skid_result[s][k] = skid_flush[s][k] | (~skid_configure[s][k] & (skid_group[s][k] >= GROUP_LIMIT));
    end
    assign head_result[s] = head_flush[s] | head_error[s];
  end

  // Queue position 0 is the head, 1 and 2 the buffered records. A stream
  // without a head never holds two buffered records, so its one record sits
  // at position 0.
  for (genvar s = 0; s < 2; s++) begin : g_occupancy
    assign occupancy[s][0] = head_valid[s] | skid_valid[s][0];
    assign occupancy[s][1] = (head_valid[s] & skid_valid[s][0]) | skid_valid[s][1];
    assign occupancy[s][2] = head_valid[s] & skid_valid[s][1];
    assign newest[s][0] = occupancy[s][0] & ~occupancy[s][1];
    assign newest[s][1] = occupancy[s][1] & ~occupancy[s][2];
    assign newest[s][2] = occupancy[s][2];
  end

  // A record accepted at the last edge counts every record the other stream
  // holds now, less a stream 1 record accepted at the same edge, which is
  // younger than one on stream 0.
  assign older_at_accept[0] = accepted[1] ? (occupancy[1] >> 1) : occupancy[1];
  assign older_at_accept[1] = occupancy[0];

  // older-record counts by queue position
  for (genvar s = 0; s < 2; s++) begin : g_order
    for (genvar p = 0; p < 3; p++) begin : g_position
      assign older_current[s][p] = (accepted[s] & newest[s][p]) ? older_at_accept[s] : older[s][p];
    end
    assign older_current[s][3] = '0;

    for (genvar p = 0; p < 3; p++) begin : g_step
      logic [2:0] shifted;
      assign shifted = head_issue[s] ? older_current[s][p+1] : older_current[s][p];
      assign older_next[s][p] = head_issue[1-s] ? (shifted >> 1) : shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // conflicts with the other stream's records
  for (genvar s = 0; s < 2; s++) begin : g_conflict
    localparam int O = 1 - s;
    logic same_head;

    // Two configure heads may issue together, because the mode update below
    // applies them in age order. A configure still in the other buffer must
    // issue first, or the older mode would be written last.
    assign same_head = head[s].group == head[O].group;
    assign conflict_head[s] = (same_head & ~(head_configure[s] & head_configure[O]))
                            | (head_flush[s] & head_configure[O])
                            | (head_configure[s] & head_flush[O])
                            | (head_result[s] & head_result[O]);

    for (genvar k = 0; k < 2; k++) begin : g_skid
      logic same_skid;
      assign same_skid = head[s].group == skid_group[O][k];
      assign conflict_skid[s][k] = same_skid
                                 | (head_configure[s] & skid_configure[O][k])
                                 | (head_flush[s] & skid_configure[O][k])
                                 | (head_configure[s] & skid_flush[O][k])
                                 | (head_result[s] & skid_result[O][k]);
    end

    assign blocked[s] = (older[s][0][0] & head_valid[O] & conflict_head[s])
                      | (((older[s][0][0] & ~head_valid[O]) | older[s][0][1]) & conflict_skid[s][0])
                      | (older[s][0][2] & conflict_skid[s][1]);
  end

  // hot-group interlock
  for (genvar s = 0; s < 2; s++) begin : g_hot
    logic [1:0] repeat_group;
    for (genvar r = 0; r < 2; r++) begin : g_last
      assign repeat_group[r] = last_valid[r] & (head[s].group == last_group[r]);
    end
    assign hot[s] = (|head_lane[s]) & (|repeat_group);
  end

  // issue
  for (genvar s = 0; s < 2; s++) begin : g_eligible
    assign eligible[s] = head_valid[s] & ~blocked[s] & ~hot[s] & (~head_result[s] | credit_available);
    assign other_older[s] = older[s][0][0] & head_valid[1-s];
  end

  assign contend = |(head_lane[0] & head_lane[1]);

  for (genvar s = 0; s < 2; s++) begin : g_issue
    assign head_issue[s] = eligible[s] & ~(eligible[1-s] & contend & other_older[s]);
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic take_stream1;
    assign take_stream1 = head_issue[1] & head_lane[1][l];
    assign head_for_lane[l] = head_lane[0][l] | head_lane[1][l];
    assign issue_valid[l] = (head_issue[0] & head_lane[0][l]) | take_stream1;
    assign issue_operand[l] = take_stream1 ? head[1] : head[0];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      last_valid <= '0;
    end else begin
      last_valid[0] <= head_issue[0] & (|head_lane[0]);
      last_valid[1] <= head_issue[1] & (|head_lane[1]);
    end
  end

  always_ff @(posedge clk) begin
    last_group[0] <= head[0].group;
    last_group[1] <= head[1].group;
  end

  // result credits
  assign result_issue = (head_issue[0] & head_result[0]) | (head_issue[1] & head_result[1]);
  assign credits_next = credits - 5'(result_issue) + 5'(credit_return);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      credits <= 5'(CREDITS);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // rounding mode
  assign first_stream = other_older[0];
  assign second_stream = ~first_stream;

  for (genvar s = 0; s < 2; s++) begin : g_mode
    assign mode_write[s] = head_issue[s] & head_configure[s] & (head[s].mode <= MODE_TOWARD_ZERO);
  end

  // Two configures in one cycle are applied oldest first
  always_comb begin
    mode_next = mode;
    if (mode_write[first_stream]) begin
      mode_next = head[first_stream].mode;
    end
    if (mode_write[second_stream]) begin
      mode_next = head[second_stream].mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      mode <= MODE_TIES_EVEN;
    end else begin
      mode <= mode_next;
    end
  end

  // flush tag delay line
  assign result_stream = head_issue[1] & head_result[1];
  assign tag_issue.valid = result_issue;
  assign tag_issue.error = head_error[result_stream];
  assign tag_issue.lane = head[result_stream].group[8:7];
  assign tag_issue.group = head[result_stream].group;
  assign tag_issue.opcode = head[result_stream].opcode;
  assign tag_issue.mode = mode;

  // only the valid bits are reset
  always_ff @(posedge clk) begin
    if (rst_local) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], tag_issue.valid};
    end
  end

  // Each tag register is clocked only when a tag may enter it. The first one
  // opens while either head holds a result record, a wider condition than the
  // issue, which settles too late for the gate.
  logic [TAG_STAGES-1:0] tag_load;

  assign tag_load = {tag_valid[TAG_STAGES-2:0], |head_result};

  for (genvar t = 0; t < TAG_STAGES; t++) begin : g_tag_stage
    logic tag_clk;

    agg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (tag_load[t]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    if (t == 0) begin : g_first
      always_ff @(posedge tag_clk) begin
        tag_line[t] <= tag_issue;
      end
    end else begin : g_next
      always_ff @(posedge tag_clk) begin
        tag_line[t] <= tag_line[t-1];
      end
    end
  end

  assign flush_tag.valid = tag_valid[TAG_STAGES-1];
  assign flush_tag.error = tag_line[TAG_STAGES-1].error;
  assign flush_tag.lane = tag_line[TAG_STAGES-1].lane;
  assign flush_tag.group = tag_line[TAG_STAGES-1].group;
  assign flush_tag.opcode = tag_line[TAG_STAGES-1].opcode;
  assign flush_tag.mode = tag_line[TAG_STAGES-1].mode;

endmodule
