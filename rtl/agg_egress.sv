// Result FIFO: an output register with 15 more entries behind it.
// A result goes straight to the output register when nothing waits ahead of
// it, and to the store otherwise. Every transfer returns a credit to dispatch.
module agg_egress (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic result_valid,
  input logic [143:0] result_data,
  output logic res_valid,
  output logic [143:0] res_data,
  input logic res_ready,
  output logic credit_return
);

  import agg_pkg::*;

  localparam int STORE_DEPTH = CREDITS - 1;
  localparam int POINTER_BITS = 4;

  logic rst_local;
  logic [STORE_DEPTH-1:0][143:0] store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] store_count;
  logic store_empty;
  logic transfer;
  logic to_output;
  logic to_store;
  logic from_store;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  assign transfer = res_valid & res_ready;
  assign store_empty = store_count == '0;
  assign to_output = result_valid & store_empty & (~res_valid | transfer);
  assign to_store = result_valid & ~to_output;
  assign from_store = transfer & ~store_empty;

  // Valid falls on the raw reset, one edge before the FIFO empties, so the
  // host takes no result from a unit already in reset
  always_ff @(posedge clk) begin
    if (rst | rst_local) begin
      res_valid <= 1'b0;
    end else if (from_store | to_output) begin
      res_valid <= 1'b1;
    end else if (transfer) begin
      res_valid <= 1'b0;
    end
  end

  // The output register's clock runs while a result waits on either side of
  // it. Its loads are a subset of those edges, so the select stays.
  logic output_clk;

  agg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid | res_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (from_store) begin
      res_data <= store[read_pointer];
    end else if (to_output) begin
      res_data <= result_data;
    end
  end

  // store
  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + (POINTER_BITS+1)'(to_store) - (POINTER_BITS+1)'(from_store);
    end
  end

  // One clock gate per entry, open only at the edge that writes it
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    agg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (to_store & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store[e] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= transfer;
    end
  end

endmodule
