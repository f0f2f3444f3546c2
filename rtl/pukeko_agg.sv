// Pukeko-AGG top: two record streams, dispatch, LANES lanes, flush and result FIFO
module pukeko_agg #(
  parameter int LANES = 3
) (
  input logic core_clk,
  input logic rst_n,
  input logic in0_valid,
  input logic [143:0] in0_data,
  output logic in0_ready,
  input logic in1_valid,
  input logic [143:0] in1_data,
  output logic in1_ready,
  output logic res_valid,
  output logic [143:0] res_data,
  input logic res_ready,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  import agg_pkg::*;

  logic rst;

  logic [1:0] accepted;
  logic [1:0][1:0] skid_valid;
  logic [1:0][1:0][8:0] skid_group;
  logic [1:0][1:0][1:0] skid_opcode;
  logic [1:0] head_valid;
  operand_t [1:0] head;
  logic [1:0][LANES-1:0] head_lane;
  logic [1:0] head_flush;
  logic [1:0] head_configure;
  logic [1:0] head_error;
  logic [1:0] head_issue;

  logic [LANES-1:0] head_for_lane;
  logic [LANES-1:0] issue_valid;
  operand_t [LANES-1:0] issue_operand;
  logic [LANES-1:0] sweep_done;
  logic [LANES*256-1:0] lane_totals;

  flush_tag_t flush_tag;
  logic result_valid;
  logic [143:0] result_data;
  logic credit_return;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  agg_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // record streams
  agg_ingress #(
    .LANES(LANES)
  ) u_ingress0 (
    .clk(core_clk),
    .rst(rst),
    .sweep_done(sweep_done),
    .in_valid(in0_valid),
    .in_data(in0_data),
    .in_ready(in0_ready),
    .head_issue(head_issue[0]),
    .accepted(accepted[0]),
    .skid_valid(skid_valid[0]),
    .skid_group(skid_group[0]),
    .skid_opcode(skid_opcode[0]),
    .head_valid(head_valid[0]),
    .head(head[0]),
    .head_lane(head_lane[0]),
    .head_flush(head_flush[0]),
    .head_configure(head_configure[0]),
    .head_error(head_error[0])
  );

  agg_ingress #(
    .LANES(LANES)
  ) u_ingress1 (
    .clk(core_clk),
    .rst(rst),
    .sweep_done(sweep_done),
    .in_valid(in1_valid),
    .in_data(in1_data),
    .in_ready(in1_ready),
    .head_issue(head_issue[1]),
    .accepted(accepted[1]),
    .skid_valid(skid_valid[1]),
    .skid_group(skid_group[1]),
    .skid_opcode(skid_opcode[1]),
    .head_valid(head_valid[1]),
    .head(head[1]),
    .head_lane(head_lane[1]),
    .head_flush(head_flush[1]),
    .head_configure(head_configure[1]),
    .head_error(head_error[1])
  );

  agg_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .accepted(accepted),
    .skid_valid(skid_valid),
    .skid_group(skid_group),
    .skid_opcode(skid_opcode),
    .head_valid(head_valid),
    .head(head),
    .head_lane(head_lane),
    .head_flush(head_flush),
    .head_configure(head_configure),
    .head_error(head_error),
    .head_issue(head_issue),
    .head_for_lane(head_for_lane),
    .issue_valid(issue_valid),
    .issue_operand(issue_operand),
    .credit_return(credit_return),
    .flush_tag(flush_tag)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    total_t flush_total;

    agg_lane #(
      .LANE(i)
    ) u_lane (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .head_for_lane(head_for_lane[i]),
      .issue_valid(issue_valid[i]),
      .issue_operand(issue_operand[i]),
      .sweep_done(sweep_done[i]),
      .flush_total(flush_total)
    );

    assign lane_totals[256*i +: 256] = flush_total;
  end

  // results
  agg_flush #(
    .LANES(LANES)
  ) u_flush (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .tag(flush_tag),
    .lane_totals(lane_totals),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  agg_egress u_egress (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .credit_return(credit_return)
  );

endmodule
