// Scan shift bench of the stitched pce netlist
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 17;
  localparam int HISTORY = 4096;
  localparam int EXTRA_CYCLES = 256;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  wire luma_ready, pred_req_valid, pred_rsp_ready, src_tready, verdict_valid;
  wire [191:0] pred_req_data;
  wire [63:0] verdict_data;
  wire [7:0] ring_out;

  pce dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .luma_valid(1'b0), .luma_data('0), .luma_ready(luma_ready),
    .pred_req_valid(pred_req_valid), .pred_req_data(pred_req_data), .pred_req_ready(1'b0),
    .pred_rsp_valid(1'b0), .pred_rsp_data('0), .pred_rsp_ready(pred_rsp_ready),
    .src_tvalid(1'b0), .src_tdata('0), .src_tlast(1'b0), .src_tready(src_tready),
    .verdict_valid(verdict_valid), .verdict_data(verdict_data), .verdict_ready(1'b0),
    .ring_in('0), .ring_out(ring_out),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][HISTORY];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  // Read the traced chain table
  task automatic read_chains();
    string path;
    int file, index, chain_length, chain_inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length >= HISTORY - EXTRA_CYCLES)
        $fatal(1, "scan: bad chain line %0d %0d %0d", index, chain_length, chain_inverted);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 0) $fatal(1, "scan: chain %0d missing from %s", chain, path);
  endtask

  // Step each chain's own pattern generator
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int longest, failures;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      if (length[chain] > longest) longest = length[chain];
    end
    $display("scan: shifting %0d cycles with scan_en=1 and test_mode=1", longest + EXTRA_CYCLES);

    // Shift: drive on the falling edge, compare just before the next rising one
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          automatic bit expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3)
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            wrong[chain]++;
          end
          checked[chain]++;
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD_NS);
      clk = 1;
      ring_clk = 1;
      #(HALF_PERIOD_NS);
      clk = 0;
      ring_clk = 0;
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d %5d flops %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < EXTRA_CYCLES) failures++;
    end
    if (failures > 0) $fatal(1, "scan: FAIL %0d chains shift wrongly", failures);
    $display("scan: PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
