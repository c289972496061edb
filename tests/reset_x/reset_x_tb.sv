// Four-state reset bench of pce
`timescale 1ns/1ps
module reset_x_tb;

  // clk is 0.689 ns, split into two whole picoseconds
  localparam realtime CLK_HIGH_NS = 0.344;
  localparam realtime CLK_LOW_NS = 0.345;
  localparam realtime RING_HALF_NS = 4.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_RING_CYCLES = 40;

  // A domain is in reset from the third edge after its pin falls, and its
  // registered outputs follow one edge later
  localparam int ACTED_EDGES = 4;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  wire luma_ready, pred_req_valid, pred_rsp_ready, src_tready, verdict_valid;
  wire [191:0] pred_req_data;
  wire [63:0] verdict_data;
  wire [7:0] ring_out;
  wire [16:0] scan_out;

  pce dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .luma_valid(1'b0), .luma_data('0), .luma_ready(luma_ready),
    .pred_req_valid(pred_req_valid), .pred_req_data(pred_req_data), .pred_req_ready(1'b1),
    .pred_rsp_valid(1'b0), .pred_rsp_data('0), .pred_rsp_ready(pred_rsp_ready),
    .src_tvalid(1'b0), .src_tdata('0), .src_tlast(1'b0), .src_tready(src_tready),
    .verdict_valid(verdict_valid), .verdict_data(verdict_data), .verdict_ready(1'b1),
    .ring_in(8'h00), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  always begin
    #(CLK_LOW_NS) clk = 1;
    #(CLK_HIGH_NS) clk = 0;
  end

  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Count edges since each reset pin fell. +check_from=N moves the start of the
  // checks, so that the bench can be seen to fail before reset has acted.
  int clk_edges = 0;
  int ring_edges = 0;
  int check_from = ACTED_EDGES;
  int clk_checked = 0;
  int ring_checked = 0;
  int unknown = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Sample each domain's outputs half a period after its edge. Every output is checked but
  // pred_req_data and verdict_data, which a receiver reads only while pred_req_valid or
  // verdict_valid is high, and both valids are checked.
  always @(negedge clk) begin
    if (clk_edges >= check_from) begin
      clk_checked++;
      if ($isunknown({luma_ready, pred_req_valid, pred_rsp_ready, src_tready, verdict_valid, scan_out})) begin
        if (unknown < 10)
          $display("reset_x: clk edge %0d at %0t: luma_ready %b pred_req_valid %b pred_rsp_ready %b src_tready %b verdict_valid %b scan_out %b",
                   clk_edges, $realtime, luma_ready, pred_req_valid, pred_rsp_ready, src_tready, verdict_valid, scan_out);
        unknown++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= check_from) begin
      ring_checked++;
      if ($isunknown(ring_out)) begin
        if (unknown < 10)
          $display("reset_x: ring_clk edge %0d at %0t: ring_out %b", ring_edges, $realtime, ring_out);
        unknown++;
      end
    end
  end

  initial begin
    void'($value$plusargs("check_from=%d", check_from));
    $display("reset_x: both resets low for %0d ring_clk cycles, checks from edge %0d of each clock",
             RESET_RING_CYCLES, check_from);
    $display("reset_x: pred_req_data and verdict_data unchecked, qualified by pred_req_valid and verdict_valid");
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1;
    rst_n = 1;
    ring_rst_n = 1;
    $display("reset_x: resets released at %0t", $realtime);
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    #1;
    $display("reset_x: %0d clk and %0d ring_clk samples checked, %0d with X or Z", clk_checked, ring_checked, unknown);
    if (unknown > 0) $fatal(1, "reset_x: FAIL control outputs are unknown after reset has acted");
    if (clk_checked < 100 || ring_checked < RUN_RING_CYCLES) $fatal(1, "reset_x: FAIL too few samples");
    $display("reset_x: PASS");
    $finish;
  end

endmodule
