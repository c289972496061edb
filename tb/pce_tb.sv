// Partition cost engine testbench
//
// Runs (+test=NAME, plus +seed=N where useful):
//   workload      saturated full 16x16 nodes over three superblocks, then a mixed one;
//                 FIGURE evaluation_cycles (R4, case 1, R2)
//   latency       idle engine, source sent ahead, every area shape, first areas of nodes,
//                 sparse nodes, new rows opened in their second node; FIGURE intra_latency_cycles
//                 (R1, R3, case 3)
//   core_reset    core reset with predictions outstanding, access in the first cycle after,
//                 stale beats dropped, tables reloaded, then a reset while the source streams (R6, R8),
//                 then minimum-length resets stepped over an inter and an intra costing
//   ring_reset    ring reset in mid-packet during traffic, access in the first cycle after,
//                 configuration kept
//   backpressure  random valid and ready on every port, long verdict stalls, then a verdict port
//                 slower than the evaluations with zero-sign CfL
//   bank_swap     swap with a 16x8 area in flight and an inter area stalled, write to the
//                 busy bank refused, then served (R7); lambda, row and TABLE_VALID writes to the
//                 bank swapped to, swept across the frame's first beat
//   config        ring writes and reads of every register, hop counts, refusals, back-to-back
//                 packets that must all be served, then tie-heavy tables and saturating costs, then
//                 tables that make each intra mode win over noisy chroma, and zero-sign CfL, then
//                 lambda and CfL rows of bank 0 rewritten between two areas of a walk
//   long_pred     400-cycle predictions while later nodes continue, more than eight inter
//                 areas queued (case 2), then pair areas whose upper area starts its CfL on
//                 the fast path while the inter lower area's block is still costed
//   source_ahead  source two superblocks ahead of the luma with the predictor stalled,
//                 left-edge areas (R5, case 4)
//   enable        enable cleared mid-stream, streams held at superblock boundaries, lambda
//                 changed while disabled, pairing kept after enable (case 6); lambda and row
//                 writes to the active bank while disabled, swept across an area's first beat
//   crossing      minimum-length core and ring resets swept across a command's crossing (case 5)
//   narrow_frame  a frame one superblock wide, its luma started at stepped delays after the source;
//                 then a superblock without areas walked ahead of its source, and one whose
//                 left-column areas wait for theirs; then one sent after its left neighbour was
//                 released, and a row of eight without areas walked while the source is held
//   sparse        three superblocks of 16x16 nodes split into 8x8 nodes, one intra 8x8 area in
//                 each 16x16 node, source ahead of luma; FIGURE sparse_evaluation_cycles
// Every run checks the four-state outputs after reset (R8) and holds scan_en and test_mode
// at 0 (R11).

`timescale 1ns / 1ps

module pce_tb;
  import pce_model_pkg::*;
  import pce_tb_pkg::*;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic luma_valid = 0;
  logic [255:0] luma_data = '0;
  wire luma_ready;
  wire pred_req_valid;
  wire [191:0] pred_req_data;
  logic pred_req_ready = 0;
  logic pred_rsp_valid = 0;
  logic [319:0] pred_rsp_data = '0;
  wire pred_rsp_ready;
  logic src_tvalid = 0;
  logic [127:0] src_tdata = '0;
  logic src_tlast = 0;
  wire src_tready;
  wire verdict_valid;
  wire [63:0] verdict_data;
  logic verdict_ready = 0;
  logic [7:0] ring_in = '0;
  wire [7:0] ring_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  pce dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .luma_valid(luma_valid),
    .luma_data(luma_data),
    .luma_ready(luma_ready),
    .pred_req_valid(pred_req_valid),
    .pred_req_data(pred_req_data),
    .pred_req_ready(pred_req_ready),
    .pred_rsp_valid(pred_rsp_valid),
    .pred_rsp_data(pred_rsp_data),
    .pred_rsp_ready(pred_rsp_ready),
    .src_tvalid(src_tvalid),
    .src_tdata(src_tdata),
    .src_tlast(src_tlast),
    .src_tready(src_tready),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .verdict_ready(verdict_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.689;
  int seed = 1;
  int lanes = 0;

  // Errors and coverage
  int errors = 0;
  int area_checks = 0;
  int intra_checks = 0;
  int inter_checks = 0;
  int node_checks = 0;
  int request_checks = 0;
  int ring_checks = 0;
  int cover_u_follows_v = 0;
  int cover_chosen_u_follows_v = 0;
  int cover_cfl = 0;
  int cover_node_overlap = 0;
  int cover_source_overlap = 0;
  int cover_release_wait = 0;
  int cover_outstanding_max = 0;
  int cover_verdicts_past_inter = 0;
  int cover_stale_dropped = 0;
  int cover_area_queue_stall = 0;
  int mode_count[16];

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Clocks
  initial begin
    real high;
    real low;
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(low);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #4;
      ring_clk = 0;
      #4;
    end
  end

  longint cycle = 0;

  // Engine model state, as the ring has configured it
  bank_t banks[2];
  rates_t bank_rates[2];
  int lambda[2];
  bit table_valid[2];
  bit enable;
  bit armed;
  int active;
  int pending[2];
  bit in_use_view[2];
  longint use_change_cycle[2];
  int use_epoch[2];
  int cfg_epoch;

  function automatic bit accepting();
    return enable && table_valid[active];
  endfunction

  function automatic void update_use();
    for (int b = 0; b < 2; b++) begin
      bit now = (active == b && enable) || pending[b] > 0;
      if (now != in_use_view[b]) begin
        in_use_view[b] = now;
        use_epoch[b]++;
        use_change_cycle[b] = cycle;
      end
    end
  endfunction

  function automatic logic [63:0] status_value();
    logic [63:0] s = '0;
    s[0] = 1'(active);
    s[1] = in_use_view[0];
    s[2] = in_use_view[1];
    s[3] = accepting();
    s[11:8] = 4'(lanes);
    return s;
  endfunction

  function automatic logic [63:0] register_value(int regnum);
    case (regnum)
      REG_CONTROL: return {62'd0, armed, enable};
      REG_LAMBDA0: return {48'd0, 16'(lambda[0])};
      REG_LAMBDA1: return {48'd0, 16'(lambda[1])};
      REG_TABLE_VALID: return {62'd0, table_valid[1], table_valid[0]};
      default: return status_value();
    endcase
  endfunction

  // Core cycle state
  bit trace;
  bit x_check = 0;

  // Each domain is in reset from the third edge after its pin falls to the third edge after it
  // rises (two synchronizer stages and a register). Bit 2 tells whether the cycle that began at
  // the last edge is in reset.
  logic [2:0] core_reset_pipe = '0;
  logic [2:0] ring_reset_pipe = '0;
  bit core_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit ready_forbidden = 1;
  bit sb_start_forbidden = 0;
  bit src_first_forbidden = 0;

  // luma driver
  beat_c luma_q[$];
  beat_c luma_cur;
  bit luma_have;
  bit luma_run = 1;
  int luma_gap = 0;
  longint last_luma_accept = 0;
  longint last_verdict_cycle = 0;
  int gate_idle_cycles = 24;
  int area_count = 0;
  int sb_count = 0;
  bit awaiting_sb_start = 1;

  // source driver
  sb_c src_q[$];
  sb_c src_cur;
  bit src_have;
  bit src_shown;
  int src_beat = 0;
  bit src_run = 1;
  int src_gap = 0;
  sb_c stream[$];

  // predictor
  area_c request_expect[$];
  area_c response_q[$];
  area_c rsp_cur;
  bit rsp_have;
  bit rsp_shown;
  int rsp_beat = 0;
  int pred_delay = 30;
  bit pred_hold = 0;
  int req_ready_percent = 100;
  int rsp_gap = 0;
  int outstanding = 0;

  // verdicts
  area_c open_tag[128];
  node_c node_expect[$];
  int verdict_ready_percent = 100;
  longint verdict_stall_until = 0;
  int started_areas = 0;
  int verdict_areas = 0;
  int latency_worst = 0;
  int latency_worst_shape[5];
  int latency_samples = 0;
  int latency_worst_first = 0;
  int latency_first_samples = 0;

  // workload measurement
  bit measure_throughput = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_blocks = 0;

  function automatic bit idle_for_gate();
    return started_areas == verdict_areas && (cycle - last_verdict_cycle) >= gate_idle_cycles
           && (cycle - last_luma_accept) >= gate_idle_cycles;
  endfunction

  // Expected results

  function automatic void expect_intra(area_c a);
    int w;
    int h;
    int x0;
    int y0;
    block_t src_u;
    block_t src_v;
    edges_t eu;
    edges_t ev;
    chroma_t res;
    int luma;
    chroma_size(a.shape, w, h);
    a.chroma_origin(0, x0, y0);
    plane_block(a.sb.u, x0, y0, w, h, src_u);
    plane_block(a.sb.v, x0, y0, w, h, src_v);
    chroma_edges(a.sb.u, a.sb.left_u, a.sb.col0, x0, y0, w, h, eu);
    chroma_edges(a.sb.v, a.sb.left_v, a.sb.col0, x0, y0, w, h, ev);
    intra_decision(src_u, src_v, eu, ev, a.recon, w, h, a.y_mode[shape_subs(a.shape) - 1], a.lambda, a.rates,
                   res);
    luma = luma_cost(shape_subs(a.shape), a.distortion, a.rate, a.lambda);
    a.chroma = res;
    a.cost = (luma + res.cost) & COST_MAX;
    a.expected = area_verdict_word(a.tag, 0, res.mode, res.joint, res.mag_u, res.mag_v, a.cost);
    a.expected_valid = 1;
  endfunction

  function automatic void make_inter_prediction(area_c a);
    int chroma = 0;
    int luma;
    for (int b = 0; b < a.blocks(); b++) begin
      int x0;
      int y0;
      block_t src_u;
      block_t src_v;
      int style = below(4);
      a.chroma_origin(b, x0, y0);
      plane_block(a.sb.u, x0, y0, 4, 4, src_u);
      plane_block(a.sb.v, x0, y0, 4, 4, src_v);
      foreach (a.pred_u[b][i, j]) begin
        if (i >= 4 || j >= 4) begin
          a.pred_u[b][i][j] = 0;
          a.pred_v[b][i][j] = 0;
        end else if (style == 0) begin
          a.pred_u[b][i][j] = src_u[i][j];
          a.pred_v[b][i][j] = src_v[i][j];
        end else if (style == 3) begin
          a.pred_u[b][i][j] = below(1024);
          a.pred_v[b][i][j] = below(1024);
        end else begin
          a.pred_u[b][i][j] = clip10(src_u[i][j] + between(-30, 30));
          a.pred_v[b][i][j] = clip10(src_v[i][j] + between(-30, 30));
        end
      end
      chroma += inter_block_cost(src_u, src_v, a.pred_u[b], a.pred_v[b]);
    end
    luma = luma_cost(shape_subs(a.shape), a.distortion, a.rate, a.lambda);
    a.cost = (luma + chroma) & COST_MAX;
    a.expected = area_verdict_word(a.tag, 1, INTER_MODE, 0, 0, 0, a.cost);
    a.expected_valid = 1;
  endfunction

  // Luma boundary

  function automatic void luma_accept(beat_c b);
    last_luma_accept = cycle;
    if (b.sb_start) begin
      if (sb_start_forbidden) fail($sformatf("sb_start beat of superblock %0d taken while the engine is disabled",
                                             b.sb.serial));
      awaiting_sb_start = 0;
      b.sb.sb_index = sb_count;
      sb_count++;
      b.sb.luma_started = 1;
      if (b.data[252] && armed && table_valid[1 - active]) begin
        active = 1 - active;
        armed = 0;
        cfg_epoch++;
        update_use();
        $display("[%0t] frame start: active bank now %0d", $realtime, active);
      end
      if (b.sb.stream_position < 0) fail("luma superblock was never queued on the source port");
      if (b.sb.stream_position > 0 && !stream[b.sb.stream_position - 1].luma_ended)
        fail("superblock started before the previous walk ended");
      // a new node while areas of the previous superblock still wait
      if (started_areas > verdict_areas) cover_node_overlap++;
    end
    if (b.stale) begin
      cover_stale_dropped++;
      return;
    end
    if (awaiting_sb_start) return;

    if (b.area != null) begin
      area_c a = b.area;
      if (b.area_first) begin
        a.tag = area_count % 128;
        area_count++;
        if (open_tag[a.tag] != null)
          fail($sformatf("tag %0d reused while %s still waits for its verdict", a.tag, open_tag[a.tag].describe()));
        open_tag[a.tag] = a;
        a.bank = active;
        a.lambda = lambda[active];
        a.rates = bank_rates[active];
        a.sb_index = b.sb.sb_index;
        a.started = 1;
        a.first_cycle = cycle;
        started_areas++;
        pending[a.bank]++;
        update_use();
        if (a.node.level == 1 && a.node.areas[0] == a && started_areas - 1 > verdict_areas) cover_node_overlap++;
      end
      if (b.area_last) begin
        a.complete = 1;
        a.last_cycle = cycle;
        if (a.inter) request_expect.push_back(a);
        else expect_intra(a);
      end
    end else if (b.end_node != null) begin
      b.end_node.ended = 1;
      node_expect.push_back(b.end_node);
      if (b.end_node.level == 3) begin
        b.sb.luma_ended = 1;
        b.sb.luma_end_cycle = cycle;
      end
    end
  endfunction

  // Source boundary

  function automatic void source_accept();
    if (src_beat == 0) begin
      int k = src_cur.stream_position;
      if (src_first_forbidden) fail($sformatf("first source beat of superblock %0d taken while disabled",
                                              src_cur.serial));
      // The walk of superblock k-2 must have ended and every one of its areas must be able to
      // have its verdict produced. Verdicts still queued inside the engine are allowed.
      if (k >= 2) begin
        sb_c old = stream[k - 2];
        int unanswered = 0;
        foreach (old.areas[i]) if (old.areas[i].inter && !old.areas[i].returned) unanswered++;
        if (!old.luma_ended || unanswered > 0 || old.area_verdicts_missing() > 17)
          fail($sformatf("source of superblock %0d taken before superblock %0d was released (walk %s, %0d predictions due, %0d verdicts due)",
                         src_cur.serial, old.serial, old.luma_ended ? "ended" : "open", unanswered,
                         old.area_verdicts_missing()));
      end
      if (k >= 1 && stream[k - 1].luma_started && !stream[k - 1].luma_ended) cover_source_overlap++;
      src_cur.src_started = 1;
      src_cur.src_first_cycle = cycle;
    end
    if (src_tlast !== (src_beat == 255)) fail("bench drove src_tlast on the wrong beat");
    src_beat++;
    if (src_beat == 256) begin
      src_cur.src_complete = 1;
      src_cur.src_done_cycle = cycle;
      src_have = 0;
      src_beat = 0;
    end
  endfunction

  // Predictor boundary

  function automatic void request_accept();
    area_c a;
    logic [191:0] want;
    if (request_expect.size() == 0) begin
      fail($sformatf("prediction request 0x%048h with no inter area waiting", pred_req_data));
      return;
    end
    a = request_expect.pop_front();
    want = pred_request_word(a.ax, a.ay, a.shape, a.tag, a.sb_index % 4096, a.motion);
    if (pred_req_data !== want)
      fail($sformatf("request for %s: got 0x%048h, expected 0x%048h", a.describe(), pred_req_data, want));
    else request_checks++;
    if (outstanding >= 8) fail("a ninth prediction request left while eight were outstanding");
    outstanding++;
    if (outstanding > cover_outstanding_max) cover_outstanding_max = outstanding;
    a.requested = 1;
    a.request_cycle = cycle;
    response_q.push_back(a);
  endfunction

  // Verdict boundary

  function automatic void area_verdict(logic [63:0] v);
    int tag = int'(v[61:55]);
    area_c a = open_tag[tag];
    if (a == null) begin
      fail($sformatf("area verdict 0x%016h with tag %0d matches no waiting area", v, tag));
      return;
    end
    if (!a.complete) fail($sformatf("verdict of %s before its last beat", a.describe()));
    if (a.inter && !a.returned) fail($sformatf("verdict of %s before its prediction returned", a.describe()));
    if (!a.sb.src_complete || a.sb.src_done_cycle >= cycle)
      fail($sformatf("verdict of %s before its superblock's source was complete", a.describe()));
    if (!a.expected_valid) fail($sformatf("no expectation for %s", a.describe()));
    else if (v !== a.expected) begin
      fail($sformatf("%s: got 0x%016h, expected 0x%016h (mode %0d/%0d, cost %0d/%0d, cfl %0d/%0d %0d/%0d %0d/%0d)",
                     a.describe(), v, a.expected, v[53:50], a.expected[53:50], v[23:0], a.expected[23:0],
                     v[49:47], a.expected[49:47], v[46:43], a.expected[46:43], v[42:39], a.expected[42:39]));
    end else begin
      area_checks++;
      if (a.inter) inter_checks++;
      else intra_checks++;
    end
    mode_count[a.expected[53:50]]++;
    if (!a.inter) begin
      if (a.chroma.u_mag_follows_v) cover_u_follows_v++;
      if (a.chroma.chosen_u_follows_v) cover_chosen_u_follows_v++;
      if (a.chroma.mode == CFL_PRED) cover_cfl++;
    end
    foreach (response_q[k]) if (response_q[k].serial < a.serial && !a.inter) cover_verdicts_past_inter++;
    a.verdict_seen = 1;
    a.verdict_cycle = cycle;
    open_tag[tag] = null;
    verdict_areas++;
    pending[a.bank]--;
    update_use();
    last_verdict_cycle = cycle;
    if (a.measure_latency && !a.inter) begin
      int latency = int'(cycle - a.last_cycle);
      latency_samples++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > latency_worst_shape[a.shape]) latency_worst_shape[a.shape] = latency;
      if (a.after_node_start) begin
        latency_first_samples++;
        if (latency > latency_worst_first) latency_worst_first = latency;
      end
      if (lanes > 0 && latency > 16 + 128 / lanes)
        fail($sformatf("%s: verdict %0d cycles after its last beat, limit %0d", a.describe(), latency,
                       16 + 128 / lanes));
    end
    if (measure_throughput && !a.inter) begin
      if (a.sb.stream_position == 0) window_start = cycle;
      else if (a.sb.stream_position <= 2) begin
        window_end = cycle;
        window_blocks += a.blocks();
      end
    end
  endfunction

  function automatic void node_verdict(logic [63:0] v);
    node_c n;
    area_c list[$];
    logic [63:0] want;
    if (node_expect.size() == 0) begin
      fail($sformatf("node verdict 0x%016h with no node ended", v));
      return;
    end
    n = node_expect.pop_front();
    n.collect_areas(list);
    foreach (list[k])
      if (!list[k].verdict_seen) fail($sformatf("%s verdict before that of its %s", n.describe(), list[k].describe()));
    foreach (n.children[k])
      if (!n.children[k].verdict_seen) fail($sformatf("%s verdict before that of a child", n.describe()));
    n.decide();
    want = node_verdict_word(n.level, n.nx, n.ny, n.winner, n.best);
    if (v !== want)
      fail($sformatf("%s: got 0x%016h, expected 0x%016h (partition %0d/%0d, cost %0d/%0d)", n.describe(), v, want,
                     v[53:50], want[53:50], v[23:0], want[23:0]));
    else node_checks++;
    n.verdict_seen = 1;
  endfunction

  function automatic void verdict_accept(logic [63:0] v);
    case (v[63:62])
      2'd0: area_verdict(v);
      2'd1: node_verdict(v);
      default: fail($sformatf("verdict 0x%016h of kind %0d", v, v[63:62]));
    endcase
  endfunction

  // Output checks in every core cycle
  function automatic void check_outputs(bit in_reset);
    if (in_reset) core_reset_seen = 1;
    if (x_check && core_reset_seen) begin
      if ($isunknown(luma_ready)) fail("luma_ready unknown");
      if ($isunknown(pred_req_valid)) fail("pred_req_valid unknown");
      if ($isunknown(pred_rsp_ready)) fail("pred_rsp_ready unknown");
      if ($isunknown(src_tready)) fail("src_tready unknown");
      if ($isunknown(verdict_valid)) fail("verdict_valid unknown");
      if (pred_req_valid === 1'b1 && $isunknown(pred_req_data)) fail("pred_req_data unknown while valid");
      if (verdict_valid === 1'b1 && $isunknown(verdict_data)) fail("verdict_data unknown while valid");
      if (!in_reset && $isunknown(pred_req_data)) fail("pred_req_data unknown after reset");
      if (!in_reset && $isunknown(verdict_data)) fail("verdict_data unknown after reset");
    end
    if (!x_check || !core_reset_seen) return;
    if (in_reset) begin
      // the reset clears the configuration, so the streams wait for the ring again
      ready_forbidden = 1;
      if (luma_ready !== 1'b0 || pred_rsp_ready !== 1'b0 || src_tready !== 1'b0 || pred_req_valid !== 1'b0
          || verdict_valid !== 1'b0)
        fail($sformatf("core in reset: luma_ready %b pred_rsp_ready %b src_tready %b pred_req_valid %b verdict_valid %b",
                       luma_ready, pred_rsp_ready, src_tready, pred_req_valid, verdict_valid));
    end else if (ready_forbidden) begin
      if (luma_ready !== 1'b0) fail("luma_ready high before the engine was accepting");
      if (src_tready !== 1'b0) fail("src_tready high before the engine was accepting");
    end
    if (sb_start_forbidden && luma_have && luma_cur.sb_start && luma_ready === 1'b1)
      fail("luma_ready high at an sb_start beat while disabled");
  endfunction

  // Core clock process
  always @(posedge clk) begin
    bit core_was_in_reset;
    cycle++;
    core_was_in_reset = core_reset_pipe[2];
    core_reset_pipe = {core_reset_pipe[1:0], !rst_n};
    check_outputs(core_was_in_reset);

    if (rst_n) begin
      if (luma_have && luma_ready === 1'b1) begin
        luma_accept(luma_cur);
        luma_have = 0;
      end
      if (src_shown && src_tready === 1'b1) begin
        if (trace) $display("[%0t] source beat %0d of superblock %0d", $realtime, src_beat, src_cur.serial);
        source_accept();
        src_shown = 0;
      end
      if (pred_req_valid === 1'b1 && pred_req_ready) request_accept();
      if (rsp_shown && pred_rsp_ready === 1'b1) begin
        rsp_shown = 0;
        rsp_beat++;
        if (rsp_beat == rsp_cur.blocks()) begin
          void'(response_q.pop_front());
          rsp_cur.returned = 1;
          rsp_cur.response_cycle = cycle;
          outstanding--;
          rsp_have = 0;
          rsp_beat = 0;
        end
      end
      if (verdict_valid === 1'b1 && verdict_ready) verdict_accept(verdict_data);
    end

    // luma
    if (!luma_have) begin
      luma_valid <= 0;
      if (luma_run && luma_q.size() > 0 && (luma_gap == 0 || !chance(luma_gap))
          && (!luma_q[0].gate || idle_for_gate())) begin
        luma_cur = luma_q.pop_front();
        luma_have = 1;
        luma_valid <= 1;
        luma_data <= luma_cur.data;
      end
    end

    // source
    if (!src_have && src_q.size() > 0 && src_run) begin
      src_cur = src_q.pop_front();
      src_have = 1;
      src_beat = 0;
      if (trace) $display("[%0t] source superblock %0d next", $realtime, src_cur.serial);
    end
    if (!src_shown) begin
      src_tvalid <= 0;
      src_tlast <= 0;
      if (src_have && src_run && (src_gap == 0 || !chance(src_gap))) begin
        src_shown = 1;
        src_tvalid <= 1;
        src_tdata <= source_beat(src_cur.u, src_cur.v, src_beat) | {48'(random32()), 80'd0};
        src_tlast <= (src_beat == 255);
      end
    end
    if (src_shown && src_tready !== 1'b1 && src_beat == 0) begin
      if (src_cur.stream_position >= 2 && !stream[src_cur.stream_position - 2].luma_ended) cover_release_wait++;
    end

    // prediction returns
    if (!rsp_have && response_q.size() > 0 && !pred_hold
        && cycle >= response_q[0].request_cycle + pred_delay + response_q[0].extra_delay) begin
      rsp_cur = response_q[0];
      rsp_have = 1;
      rsp_beat = 0;
      make_inter_prediction(rsp_cur);
    end
    if (!rsp_shown) begin
      pred_rsp_valid <= 0;
      if (rsp_have && !pred_hold && (rsp_gap == 0 || !chance(rsp_gap))) begin
        rsp_shown = 1;
        pred_rsp_valid <= 1;
        pred_rsp_data <= {pack_block(rsp_cur.pred_v[rsp_beat]), pack_block(rsp_cur.pred_u[rsp_beat])};
      end
    end

    pred_req_ready <= (req_ready_percent >= 100) || chance(req_ready_percent);
    verdict_ready <= (cycle >= verdict_stall_until) && ((verdict_ready_percent >= 100) || chance(verdict_ready_percent));
    if (verdict_valid === 1'b1 && !verdict_ready && started_areas > verdict_areas) cover_area_queue_stall++;
  end

  // Configuration ring

  longint ring_cycle = 0;
  ring_pkt_c ring_tx_q[$];
  ring_pkt_c tx_cur;
  bit tx_have;
  int tx_index = 0;
  int tx_gap_left = 0;
  int ring_gap = 2;
  bit ring_tx_run = 1;
  ring_pkt_c ring_in_pkt;
  int ring_in_index = -1;
  int packet_ids = 0;
  longint ring_lenient_until = 0;

  // receive side framing, as the node sees ring_in
  int rx_index = -1;
  bit rx_addressed;
  ring_pkt_c rx_pkt;

  logic [7:0] exp_value[longint];
  int exp_kind[longint];      // 0 exact, 1 addressed byte 0, 2 addressed data byte
  ring_pkt_c exp_pkt[longint];
  int exp_index[longint];

  function automatic void ring_expect_input(logic [7:0] b, ring_pkt_c pkt, int index);
    longint at = ring_cycle + 16;
    if (rx_index < 0) begin
      if (!b[7]) begin
        if (b != 0) begin
          exp_value[at] = b;
          exp_kind[at] = 0;
        end
        return;
      end
      rx_index = 0;
      rx_pkt = pkt;
      rx_addressed = (b[4:0] == 0) && !b[6] && !b[5];
      if (pkt != null) pkt.start_cycle = ring_cycle;
      if (pkt == null || index != 0) fail($sformatf("ring parser started a packet at a byte the bench did not mean (0x%02h)", b));
    end else if (pkt != rx_pkt || index != rx_index) begin
      // after the bench cut a packet short at a ring reset, the node takes idle bytes as the
      // rest of it until the reset reaches the node
      if (rx_pkt == null || !rx_pkt.lost) fail("ring packet framing lost on the input side");
    end
    exp_pkt[at] = rx_pkt;
    exp_index[at] = rx_index;
    if (rx_index == 0) begin
      if (rx_addressed) begin
        exp_kind[at] = 1;
        exp_value[at] = b;
      end else begin
        exp_kind[at] = 0;
        exp_value[at] = (b[4:0] != 0) ? b - 8'd1 : b;
      end
    end else if (rx_index >= 3 && rx_addressed) begin
      exp_kind[at] = 2;
      exp_value[at] = b;
    end else begin
      exp_kind[at] = 0;
      exp_value[at] = b;
    end
    rx_index++;
    if (rx_index == 11) begin
      if (rx_pkt != null && pkt == rx_pkt) rx_pkt.complete_in = 1;
      rx_index = -1;
    end
  endfunction

  function automatic void ring_lose_inside();
    longint keys[$];
    foreach (exp_value[k]) keys.push_back(k);
    foreach (keys[i]) begin
      longint k = keys[i];
      if (k >= ring_cycle) begin
        if (exp_pkt.exists(k) && exp_pkt[k] != null) begin
          ring_pkt_c p = exp_pkt[k];
          if (exp_index[k] == 0) p.lost = 1;
          else p.truncated = 1;
          p.done = 1;
        end
        exp_value.delete(k);
        exp_kind.delete(k);
        if (exp_pkt.exists(k)) exp_pkt.delete(k);
        if (exp_index.exists(k)) exp_index.delete(k);
      end
    end
    rx_index = -1;
    rx_pkt = null;
  endfunction

  function automatic void ring_served(ring_pkt_c p);
    case (p.cmd)
      CMD_WRITE: begin
        case (p.regnum)
          REG_CONTROL: begin
            enable = p.data[0];
            if (p.data[1]) armed = 1;
          end
          REG_LAMBDA0: lambda[0] = int'(p.data[15:0]);
          REG_LAMBDA1: lambda[1] = int'(p.data[15:0]);
          REG_TABLE_VALID: begin
            if (p.data[0]) table_valid[0] = 1;
            if (p.data[1]) table_valid[1] = 1;
          end
          default: fail($sformatf("%s served, but the register does not exist", p.describe()));
        endcase
        cfg_epoch++;
        update_use();
      end
      CMD_TABLE: begin
        banks[p.bank][p.regnum] = p.data;
        unpack_rates(banks[p.bank], bank_rates[p.bank]);
      end
      default: ;
    endcase
  endfunction

  function automatic void ring_check_output(logic [7:0] b);
    longint at = ring_cycle;
    logic [7:0] want = exp_value.exists(at) ? exp_value[at] : 8'h00;
    int kind = exp_kind.exists(at) ? exp_kind[at] : 0;
    ring_pkt_c p = exp_pkt.exists(at) ? exp_pkt[at] : null;
    if ($isunknown(b)) begin
      fail("ring_out unknown");
      return;
    end
    case (kind)
      0: begin
        if (b !== want)
          fail($sformatf("ring_out 0x%02h, expected 0x%02h (%s byte %0d)", b, want,
                         (p != null) ? p.describe() : "idle", exp_index.exists(at) ? exp_index[at] : -1));
        else ring_checks++;
      end
      1: begin
        p.out_cycle = ring_cycle;
        p.answer_cycle = cycle;
        if (b === 8'hC0) p.served = 1;
        else if (b === 8'hA0) p.refused = 1;
        else fail($sformatf("%s left with byte 0 0x%02h, neither served nor refused", p.describe(), b));
        if (p.expect_outcome == EXPECT_SERVED && !p.served)
          fail($sformatf("%s refused, expected served", p.describe()));
        else if (p.expect_outcome == EXPECT_REFUSED && !p.refused)
          fail($sformatf("%s served, expected refused", p.describe()));
        else ring_checks++;
        if (p.served) ring_served(p);
      end
      default: begin
        int k = exp_index[at] - 3;
        if (p.cmd == CMD_READ && p.served) begin
          p.rdata[8 * k +: 8] = b;
        end else if (p.served && b !== want) begin
          fail($sformatf("%s data byte %0d changed to 0x%02h", p.describe(), k, b));
        end
        p.rdata_count++;
      end
    endcase
    if (p != null && exp_index[at] == 10) begin
      if (p.cmd == CMD_READ && p.served && p.check_read) begin
        if (((p.rdata ^ p.read_value) & p.read_mask) != 0)
          fail($sformatf("%s read 0x%016h, expected 0x%016h under mask 0x%016h", p.describe(), p.rdata,
                         p.read_value, p.read_mask));
        else ring_checks++;
      end
      p.done = 1;
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [7:0] sampled_in;
    ring_pkt_c sampled_pkt;
    int sampled_index;
    bit ring_was_in_reset;
    bit ring_down;
    ring_cycle++;
    sampled_in = ring_in;
    sampled_pkt = ring_in_pkt;
    sampled_index = ring_in_index;
    ring_was_in_reset = ring_reset_pipe[2];
    ring_reset_pipe = {ring_reset_pipe[1:0], !ring_rst_n};
    ring_down = !ring_rst_n || ring_reset_pipe != 0;

    // The ring's outputs are undefined until its first reset has acted, as the core's are
    if (ring_was_in_reset) ring_reset_seen = 1;
    if (ring_was_in_reset) begin
      ring_lose_inside();
      if (ring_out !== 8'h00) fail($sformatf("ring_out 0x%02h during ring reset", ring_out));
    end else if (ring_reset_seen) begin
      ring_check_output(ring_out);
      ring_expect_input(sampled_in, sampled_pkt, sampled_index);
    end
    foreach (exp_value[k]) begin
      if (k < ring_cycle - 64) begin
        exp_value.delete(k);
        if (exp_kind.exists(k)) exp_kind.delete(k);
        if (exp_pkt.exists(k)) exp_pkt.delete(k);
        if (exp_index.exists(k)) exp_index.delete(k);
      end
      break;
    end

    // transmit, holding packets until the node is out of reset
    if (!ring_tx_run || (ring_down && !tx_have)) begin
      ring_in <= 8'h00;
      ring_in_pkt <= null;
      ring_in_index <= -1;
    end else if (tx_have) begin
      ring_in <= tx_cur.bytes[tx_index];
      ring_in_pkt <= tx_cur;
      ring_in_index <= tx_index;
      tx_index++;
      if (tx_index == 11) begin
        tx_have = 0;
        tx_gap_left = ring_gap;
      end
    end else if (tx_gap_left > 0 || ring_tx_q.size() == 0) begin
      if (tx_gap_left > 0) tx_gap_left--;
      ring_in <= 8'h00;
      ring_in_pkt <= null;
      ring_in_index <= -1;
    end else begin
      tx_cur = ring_tx_q.pop_front();
      tx_have = 1;
      tx_cur.sent = 1;
      ring_in <= tx_cur.bytes[0];
      ring_in_pkt <= tx_cur;
      ring_in_index <= 0;
      tx_index = 1;
    end
  end

  // drop what the bench still had to send of a packet
  task automatic ring_abort_partial();
    if (tx_have) begin
      tx_cur.lost = 1;
      tx_cur.done = 1;
      tx_have = 0;
    end
  endtask

  task automatic ring_send(ring_pkt_c p);
    p.id = packet_ids++;
    ring_tx_q.push_back(p);
  endtask

  task automatic ring_wait(ring_pkt_c p);
    longint limit = ring_cycle + 400;
    while (!p.done) begin
      @(posedge ring_clk);
      if (ring_cycle > limit) begin
        fail($sformatf("%s never came back", p.describe()));
        return;
      end
    end
  endtask

  // Ring operations run one at a time in the process below, so that their code exists once
  localparam int OP_COMMAND = 0;
  localparam int OP_READ = 1;
  localparam int OP_LOAD = 2;
  localparam int OP_ENABLE = 3;

  ring_op_c ring_ops[$];

  // Resume just after a ring edge, once the ring process has run for it
  task automatic ring_sync();
    @(posedge ring_clk);
    #0.1;
  endtask

  task automatic wait_ring_cycle(longint target);
    while (ring_cycle < target) ring_sync();
  endtask

  // One command, retried while a reset allows a refusal. Packets close behind others get no
  // leniency, because a command finishes before the next packet's last byte arrives.
  task automatic do_command(int cmd, int bank, int regnum, logic [63:0] data, int expect_outcome,
                            output ring_pkt_c p);
    for (int attempt = 0; attempt < 6; attempt++) begin
      bit lenient = ring_cycle < ring_lenient_until;
      p = new(cmd, bank, regnum, data);
      p.expect_outcome = (expect_outcome == EXPECT_SERVED && lenient) ? EXPECT_EITHER : expect_outcome;
      ring_send(p);
      ring_wait(p);
      if (p.served || expect_outcome != EXPECT_SERVED) return;
      $display("[%0t] %s refused just after a reset, sent again", $realtime, p.describe());
    end
    fail($sformatf("%s refused six times", p.describe()));
  endtask

  // Reads check every bit that the model can know for the whole read window
  task automatic do_read(ring_op_c op);
    ring_pkt_c p;
    int epoch_cfg = cfg_epoch;
    int epoch_use0 = use_epoch[0];
    int epoch_use1 = use_epoch[1];
    logic [63:0] mask = '1;
    longint start = cycle;
    do_command(CMD_READ, 0, op.regnum, 0, op.expect_outcome, p);
    op.pkt = p;
    op.value = p.rdata;
    $display("[%0t] ring read 0x%02h: %s 0x%016h", $realtime, op.regnum,
             p.served ? "served" : p.refused ? "refused" : "lost", p.rdata);
    if (!p.served) return;
    if (op.regnum == REG_STATUS) begin
      if (lanes == 0) begin
        lanes = int'(p.rdata[11:8]);
        $display("FIGURE lanes %0d", lanes);
        if (lanes == 0) fail("STATUS reports no cost lanes");
      end
      if (use_epoch[0] != epoch_use0 || use_change_cycle[0] + 200 > start) mask[1] = 0;
      if (use_epoch[1] != epoch_use1 || use_change_cycle[1] + 200 > start) mask[2] = 0;
    end
    if (cfg_epoch != epoch_cfg) mask = (op.regnum == REG_STATUS) ? 64'hF00 : 64'h0;
    if (((p.rdata ^ register_value(op.regnum)) & mask) != 0)
      fail($sformatf("register 0x%02h read 0x%016h, expected 0x%016h under mask 0x%016h", op.regnum, p.rdata,
                     register_value(op.regnum), mask));
    else ring_checks++;
  endtask

  // Used rows of a bank, sent back to back and retried where refused. Only a bank in use or
  // a reset may refuse them.
  task automatic do_load(ring_op_c op);
    ring_pkt_c sent[$];
    ring_pkt_c p;
    for (int r = 0; r < 256; r++) begin
      if (!row_used(r)) continue;
      p = new(CMD_TABLE, op.bank, r, op.rows[r]);
      p.expect_outcome = (in_use_view[op.bank] || ring_cycle < ring_lenient_until) ? EXPECT_EITHER : EXPECT_SERVED;
      ring_send(p);
      sent.push_back(p);
    end
    foreach (sent[k]) ring_wait(sent[k]);
    for (int k = 0; k < sent.size() + 2; k++) begin
      int cmd = (k < sent.size()) ? CMD_TABLE : CMD_WRITE;
      int regnum = (k < sent.size()) ? sent[k].regnum
                   : (k == sent.size()) ? ((op.bank == 0) ? REG_LAMBDA0 : REG_LAMBDA1) : REG_TABLE_VALID;
      logic [63:0] data = (k < sent.size()) ? sent[k].data
                          : (k == sent.size()) ? 64'(op.lambda_value) : ((op.bank == 0) ? 64'h1 : 64'h2);
      if (k < sent.size() && sent[k].served) continue;
      do_command(cmd, op.bank, regnum, data, EXPECT_SERVED, p);
    end
  endtask

  // Enable, with the readiness check lifted once the packet leaves
  task automatic do_enable(ring_op_c op);
    ring_pkt_c p;
    for (int attempt = 0; attempt < 6; attempt++) begin
      p = new(CMD_WRITE, 0, REG_CONTROL, {62'd0, op.arm, 1'b1});
      p.expect_outcome = EXPECT_EITHER;
      ring_send(p);
      while (!p.sent) @(posedge ring_clk);
      ready_forbidden = 0;
      sb_start_forbidden = 0;
      src_first_forbidden = 0;
      ring_wait(p);
      if (p.served) return;
    end
    fail("enable write refused six times");
  endtask

  initial begin
    ring_op_c op;
    forever begin
      while (ring_ops.size() == 0) @(posedge ring_clk);
      op = ring_ops[0];
      case (op.kind)
        OP_COMMAND: do_command(op.cmd, op.bank, op.regnum, op.data, op.expect_outcome, op.pkt);
        OP_READ: do_read(op);
        OP_LOAD: do_load(op);
        default: do_enable(op);
      endcase
      op.done = 1;
      void'(ring_ops.pop_front());
    end
  end

  task automatic ring_run(ring_op_c op);
    ring_ops.push_back(op);
    while (!op.done) @(posedge ring_clk);
  endtask

  task automatic ring_command(int cmd, int bank, int regnum, logic [63:0] data, int expect_outcome,
                              output ring_pkt_c p);
    ring_op_c op = new(OP_COMMAND);
    op.cmd = cmd;
    op.bank = bank;
    op.regnum = regnum;
    op.data = data;
    op.expect_outcome = expect_outcome;
    ring_run(op);
    p = op.pkt;
  endtask

  task automatic ring_write(int regnum, logic [63:0] data, int expect_outcome = EXPECT_SERVED);
    ring_pkt_c p;
    ring_command(CMD_WRITE, 0, regnum, data, expect_outcome, p);
  endtask

  task automatic ring_read(int regnum, output logic [63:0] value, input int expect_outcome = EXPECT_SERVED);
    ring_op_c op = new(OP_READ);
    op.regnum = regnum;
    op.expect_outcome = expect_outcome;
    ring_run(op);
    value = op.value;
  endtask

  task automatic load_bank(int b, bank_t rows, int lambda_value);
    ring_op_c op = new(OP_LOAD);
    op.bank = b;
    op.rows = rows;
    op.lambda_value = lambda_value;
    ring_run(op);
  endtask

  task automatic enable_engine(bit arm = 0);
    ring_op_c op = new(OP_ENABLE);
    op.arm = arm;
    ring_run(op);
  endtask

  // Resets

  // Both resets fall after time 0, so that asynchronous resets see an edge
  task automatic reset_all();
    #0.5;
    rst_n = 0;
    ring_rst_n = 0;
    ready_forbidden = 1;
    luma_run = 0;
    src_run = 0;
    ring_tx_run = 0;
    #0.1 x_check = 1;
    repeat (5) @(posedge ring_clk);
    #2.1 ring_rst_n = 1;
    ring_tx_run = 1;
    @(posedge ring_clk);
    #3.3 rst_n = 1;
    luma_run = 1;
    src_run = 1;
    repeat (2) @(posedge ring_clk);
  endtask

  // Bench state that a core reset drops
  task automatic drop_core_state();
    luma_q.delete();
    luma_have = 0;
    src_q.delete();
    src_have = 0;
    src_shown = 0;
    src_beat = 0;
    request_expect.delete();
    response_q.delete();
    rsp_have = 0;
    rsp_shown = 0;
    rsp_beat = 0;
    outstanding = 0;
    foreach (open_tag[k]) open_tag[k] = null;
    node_expect.delete();
    stream.delete();
    started_areas = 0;
    verdict_areas = 0;
    area_count = 0;
    sb_count = 0;
    awaiting_sb_start = 1;
    pending[0] = 0;
    pending[1] = 0;
    enable = 0;
    armed = 0;
    active = 0;
    lambda[0] = 0;
    lambda[1] = 0;
    table_valid[0] = 0;
    table_valid[1] = 0;
    cfg_epoch++;
    update_use();
  endtask

  // Stimulus

  int area_serial = 0;
  int sb_serial = 0;
  sb_c last_generated;
  walk_cfg_t walk;

  function automatic sb_c new_superblock(bit frame_start, bit col0, int flat_percent = 8);
    sb_c sb = new();
    walk_builder builder = new();
    sb.serial = sb_serial++;
    sb.frame_start = frame_start;
    sb.col0 = col0;
    stimulus::make_content(sb, col0 ? null : last_generated, flat_percent);
    builder.build(sb, walk, area_serial);
    last_generated = sb;
    return sb;
  endfunction

  function automatic sb_c new_corner_superblock(bit frame_start);
    sb_c sb = new();
    walk_builder builder = new();
    sb.serial = sb_serial++;
    sb.frame_start = frame_start;
    sb.col0 = 1;
    stimulus::make_content(sb, null, 8);
    builder.build_corner(sb, walk, area_serial);
    last_generated = sb;
    return sb;
  endfunction

  task automatic queue_source(sb_c sb);
    sb.stream_position = stream.size();
    stream.push_back(sb);
    src_q.push_back(sb);
  endtask

  task automatic queue_luma(sb_c sb);
    foreach (sb.beats[k]) luma_q.push_back(sb.beats[k]);
  endtask

  task automatic queue_superblock(sb_c sb);
    queue_source(sb);
    queue_luma(sb);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit busy();
    return luma_q.size() > 0 || luma_have || src_q.size() > 0 || src_have
           || started_areas != verdict_areas || node_expect.size() > 0 || request_expect.size() > 0
           || response_q.size() > 0 || !stream_walks_ended();
  endfunction

  function automatic void report_state();
    $display("ports: luma_valid %b luma_ready %b src_tvalid %b src_tready %b pred_req_valid %b pred_rsp_valid %b pred_rsp_ready %b verdict_valid %b verdict_ready %b, enable %b, accepting %b",
             luma_valid, luma_ready, src_tvalid, src_tready, pred_req_valid, pred_rsp_valid, pred_rsp_ready,
             verdict_valid, verdict_ready, enable, accepting());
    $display("state: %0d beats and %0d source superblocks left, %0d of %0d area verdicts, %0d node verdicts due, %0d requests due, %0d returns due, %0d ring operations",
             luma_q.size(), src_q.size(), verdict_areas, started_areas, node_expect.size(), request_expect.size(),
             response_q.size(), ring_ops.size());
  endfunction

  event stop_run;

  // Wait until every queued beat, request, verdict and source beat has gone
  task automatic drain(int limit = 200000);
    longint start = cycle;
    while (busy()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("no progress while draining");
        -> stop_run;
      end
    end
    wait_cycles(20);
  endtask

  function automatic bit stream_walks_ended();
    foreach (stream[k]) if (!stream[k].luma_ended) return 0;
    return 1;
  endfunction

  task automatic finish_run();
    $display("checked: %0d area verdicts (%0d intra, %0d inter), %0d node verdicts, %0d requests, %0d ring bytes and reads",
             area_checks, intra_checks, inter_checks, node_checks, request_checks, ring_checks);
    $display("coverage: CfL chosen %0d, U magnitude follows V sign %0d (chosen %0d), node overlap %0d, source overlap %0d",
             cover_cfl, cover_u_follows_v, cover_chosen_u_follows_v, cover_node_overlap, cover_source_overlap);
    $display("coverage: release waits %0d, most outstanding requests %0d, intra verdicts past a waiting inter area %0d, stale beats %0d, verdict stall cycles %0d",
             cover_release_wait, cover_outstanding_max, cover_verdicts_past_inter, cover_stale_dropped,
             cover_area_queue_stall);
    for (int m = 0; m < 16; m++) if (mode_count[m] > 0) $display("mode %0d: %0d verdicts", m, mode_count[m]);
    report_state();
    if (area_checks == 0) fail("no area verdict was checked");
    if (node_checks == 0) fail("no node verdict was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic require(bit condition, string what);
    if (!condition) fail($sformatf("run did not reach: %s", what));
    else $display("reached: %s", what);
  endtask

  // Common start: reset, bank 0, enable, STATUS
  bank_t table_a;
  bank_t table_b;

  task automatic start_engine(int lambda0 = 700);
    logic [63:0] value;
    reset_all();
    stimulus::random_bank(table_a, 1);
    load_bank(0, table_a, lambda0);
    enable_engine();
    ring_read(REG_STATUS, value);
  endtask

  // Runs

  localparam int NARROW_SUPERBLOCKS = 16;
  localparam int NARROW_DELAY_FIRST = 20;
  localparam int NARROW_DELAY_STEP = 4;

  task automatic run_workload();
    sb_c sb;
    walk.full = 1;
    walk.p_cost = 30;
    walk.p_inter = 0;
    walk.p_junk = 0;
    walk.p_saturate = 0;
    walk.garbage = 1;
    start_engine();
    measure_throughput = 1;
    for (int k = 0; k < 3; k++) begin
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    walk = default_walk();
    walk.p_inter = 15;
    sb = new_superblock(0, 0);
    queue_superblock(sb);
    drain();
    if (window_start < 0 || window_end <= window_start || window_blocks == 0) fail("no steady window measured");
    else begin
      longint cycles = window_end - window_start;
      int per = int'((cycles + window_blocks - 1) / window_blocks);
      $display("steady window: %0d cycles for %0d chroma 4x4 evaluations (%0.2f each)", cycles, window_blocks,
               real'(cycles) / real'(window_blocks));
      $display("FIGURE evaluation_cycles %0d", per);
      if (lanes > 0 && per * lanes > 96) fail($sformatf("%0d cycles per evaluation at %0d lanes exceeds 96 / lanes", per, lanes));
    end
    require(cover_node_overlap > 0, "nodes back to back with areas of the previous one waiting");
    require(cover_chosen_u_follows_v > 0, "chosen CfL U magnitude that depends on V's sign");
  endtask

  // Superblocks that start a row, each with its first area in the second 16x16 node. The engine
  // learns that a superblock starts a row only from its first luma beat, and that area must still
  // meet the latency limit. Each source goes two superblocks ahead of its luma, and some walks end
  // with a pair of areas, so that the next superblock meets the engine at different points of its
  // work.
  localparam int LEADS[16] = '{4, 0, 4, 0, 5, 0, 6, 5, 6, 4, 5, 6, 5, 4, 0, 2};
  localparam bit TAILS[16] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0};
  task automatic latency_row_starts();
    int rows = $size(TAILS);
    sb_c sbs[$];
    for (int k = 0; k < rows; k++) begin
      sb_c sb = new();
      walk_builder builder = new();
      int lead_beat = -1;
      int node_end = -1;
      sb.serial = sb_serial++;
      sb.col0 = 1;
      stimulus::make_content(sb, null, 8);
      builder.build_second_node(sb, walk, area_serial, LEADS[k], TAILS[k]);
      last_generated = sb;
      foreach (sb.areas[i]) sb.areas[i].measure_latency = 1;

      // hold the first node's end beat until the engine is idle, then send the rest at once
      foreach (sb.beats[i]) begin
        if (lead_beat < 0 && sb.beats[i].area_first) lead_beat = i;
        if (node_end < 0 && sb.beats[i].end_node != null && sb.beats[i].end_node.level == 1) node_end = i;
      end
      for (int i = node_end; i <= lead_beat; i++) sb.beats[i].gate = (i == node_end);
      sb.beats[lead_beat].area.after_node_start = 1;
      sbs.push_back(sb);
    end

    queue_source(sbs[0]);
    queue_source(sbs[1]);
    for (int k = 0; k < rows; k++) begin
      while (!sbs[k].src_complete || (k + 1 < rows && !sbs[k + 1].src_complete)) @(posedge clk);
      wait_cycles(200);
      queue_luma(sbs[k]);
      while (!sbs[k].luma_ended || started_areas != verdict_areas || node_expect.size() > 0) @(posedge clk);
      wait_cycles(20);
      if (k + 2 < rows) queue_source(sbs[k + 2]);
    end
    drain();
    $display("latency: worst %0d cycles with the row starts included", latency_worst);
  endtask

  task automatic run_latency();
    sb_c sbs[2];
    walk.p_children = 60;
    walk.p_area8 = 40;
    walk.p_pair = 45;
    walk.p_single_pair = 20;
    walk.p_cost = 40;
    walk.p_inter = 0;
    walk.p_junk = 5;
    walk.latency_gates = 1;
    start_engine();
    for (int k = 0; k < 2; k++) begin
      sbs[k] = new_superblock(k == 0, k == 0);
      foreach (sbs[k].areas[i]) sbs[k].areas[i].measure_latency = 1;
      // half of the areas that follow an end or cost beat come at once after it
      for (int i = 1; i < sbs[k].beats.size(); i++) begin
        beat_c b = sbs[k].beats[i];
        if (b.area_first && sbs[k].beats[i - 1].area == null && chance(50)) begin
          b.area.after_node_start = 1;
          b.gate = 0;
          sbs[k].beats[i - 1].gate = 1;
        end
      end
    end
    // source of both superblocks first
    queue_source(sbs[0]);
    queue_source(sbs[1]);
    while (!sbs[0].src_complete) @(posedge clk);
    wait_cycles(100);
    queue_luma(sbs[0]);
    while (!sbs[1].src_complete || luma_q.size() > 0) @(posedge clk);
    queue_luma(sbs[1]);
    drain();
    $display("latency: worst %0d cycles over %0d areas; by shape SPLIT %0d HORZ %0d VERT %0d HORZ_4 %0d VERT_4 %0d",
             latency_worst, latency_samples, latency_worst_shape[0], latency_worst_shape[1], latency_worst_shape[2],
             latency_worst_shape[3], latency_worst_shape[4]);
    $display("latency: worst %0d cycles over %0d areas that came at once after an end or cost beat",
             latency_worst_first, latency_first_samples);
    $display("FIGURE intra_latency_cycles %0d", latency_worst);
    // new rows: the first node has no areas, the second opens at once after its end beat
    latency_row_starts();
    require(latency_first_samples > 0, "areas right after an end or cost beat measured");
    for (int s = 0; s < 5; s++) require(latency_worst_shape[s] > 0, $sformatf("latency of shape %0d measured", s));
  endtask

  task automatic run_core_reset();
    sb_c sb;
    ring_pkt_c p;
    logic [63:0] value;
    beat_c stale[$];
    walk.p_inter = 35;
    pred_delay = 300;
    start_engine();
    for (int k = 0; k < 2; k++) begin
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    // wait for predictions outstanding
    while (outstanding < 2 && cycle < 60000) @(posedge clk);
    require(outstanding >= 2, "core reset with predictions outstanding");
    // hold the verdict port, so that a verdict waits there when the reset comes
    verdict_stall_until = cycle + 1000000;
    begin
      longint limit = cycle + 2000;
      while (verdict_valid !== 1'b1 && cycle < limit) @(posedge clk);
    end
    require(verdict_valid === 1'b1, "core reset with a verdict waiting at the port");
    wait_cycles(below(7));
    // keep a few beats of the interrupted walk to send after the reset
    for (int k = 0; k < 3 && k < luma_q.size(); k++) begin
      beat_c b = new();
      b.data = luma_q[k].data;
      b.data[253] = 0;
      b.data[252] = 0;
      b.stale = 1;
      stale.push_back(b);
    end
    #0.21 rst_n = 0;
    luma_run = 0;
    src_run = 0;
    drop_core_state();
    repeat (5) @(posedge ring_clk);
    // first core cycle after the reset: stale beats, then a new frame, source beat 0
    foreach (stale[k]) luma_q.push_back(stale[k]);
    walk = default_walk();
    walk.p_inter = 20;
    pred_delay = 40;
    sb = new_superblock(1, 1);
    queue_superblock(sb);
    @(negedge clk);
    luma_run = 1;
    src_run = 1;
    @(posedge clk);
    #0.1 rst_n = 1;
    verdict_stall_until = 0;
    // first ring cycle after the reset: a write and a read
    @(posedge ring_clk);
    ring_lenient_until = ring_cycle + 40;
    p = new(CMD_WRITE, 0, REG_LAMBDA1, 64'h1234);
    p.expect_outcome = EXPECT_EITHER;
    ring_send(p);
    ring_wait(p);
    if (p.served) lambda[1] = 32'h1234;
    ring_read(REG_LAMBDA1, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_TABLE_VALID, value);
    wait_cycles(300);
    if (!luma_have || luma_q.size() + 1 < sb.beats.size() + stale.size())
      fail("luma beats taken before the tables were valid again");
    // reload and continue
    load_bank(0, table_a, 650);
    enable_engine();
    ring_read(REG_STATUS, value);
    drain();
    require(cover_stale_dropped == stale.size(), "stale beats after the reset taken and dropped");
    // reset the core again while a superblock's source streams in
    sb = new_superblock(0, 0);
    queue_source(sb);
    begin
      longint limit = cycle + 5000;
      while (src_beat < 100 && cycle < limit) @(posedge clk);
    end
    #0.1 require(src_tready === 1'b1, "source port ready as the core reset starts");
    rst_n = 0;
    luma_run = 0;
    src_run = 0;
    drop_core_state();
    repeat (5) @(posedge ring_clk);
    #0.1 rst_n = 1;
    wait_cycles(100);
    sweep_core_reset(1);
    sweep_core_reset(0);
  endtask

  localparam int SWEEP_LAMBDA = 650;
  localparam int SWEEP_QUIET = 64;

  // Configure the engine again after a core reset, which leaves bank 0 in its SRAM
  task automatic restart_engine();
    luma_run = 1;
    src_run = 1;
    ring_lenient_until = ring_cycle + 40;
    ring_write(REG_TABLE_VALID, 64'h1);
    ring_write(REG_LAMBDA0, SWEEP_LAMBDA);
    enable_engine();
  endtask

  // Send a frame of one 16x16 node with two 16x8 areas, its source first, and return the last area
  task automatic send_corner(bit inter, output area_c last);
    sb_c sb;
    walk = default_walk();
    walk.p_inter = inter ? 100 : 0;
    sb = new_corner_superblock(1);
    queue_source(sb);
    while (!sb.src_complete) @(posedge clk);
    queue_luma(sb);
    last = sb.areas[sb.areas.size() - 1];
  endtask

  // Return the cycle of the area's last prediction return beat (inter) or last luma beat (intra)
  task automatic costing_start(area_c a, output longint at);
    if (a.inter) begin
      while (!a.returned) @(posedge clk);
      at = a.response_cycle;
    end else begin
      while (!a.complete) @(posedge clk);
      at = a.last_cycle;
    end
  endtask

  // Hold rst_n low for the minimum time, then expect no verdict while nothing is sent
  task automatic short_core_reset();
    #0.1 rst_n = 0;
    drop_core_state();
    #32;
    rst_n = 1;
    repeat (SWEEP_QUIET) begin
      @(posedge clk);
      if (verdict_valid === 1'b1) fail($sformatf("verdict 0x%016h after a core reset with nothing sent", verdict_data));
    end
  endtask

  // Step a minimum-length core reset one cycle at a time across the costing of the last area of a
  // frame, from its last prediction return beat or last luma beat up to its verdict
  task automatic sweep_core_reset(bit inter);
    area_c a;
    longint start;
    int span;
    string kind = inter ? "inter" : "intra";
    restart_engine();
    send_corner(inter, a);
    costing_start(a, start);
    drain();
    span = int'(a.verdict_cycle - start);
    $display("[%0t] %s costing: verdict %0d cycles after its start, sweeping the core reset over it", $realtime,
             kind, span);
    short_core_reset();
    for (int delay = 0; delay <= span; delay++) begin
      restart_engine();
      send_corner(inter, a);
      costing_start(a, start);
      while (cycle < start + delay) @(posedge clk);
      short_core_reset();
    end
    require(span > 0, $sformatf("core resets swept over an %s costing", kind));
  endtask

  task automatic run_ring_reset();
    sb_c sb;
    ring_pkt_c p;
    ring_pkt_c through;
    logic [63:0] value;
    start_engine();
    for (int k = 0; k < 2; k++) begin
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    wait_cycles(1500);
    ring_write(REG_LAMBDA1, 64'h0321);
    // a write inside the node when the ring resets, after a packet for another node
    through = new(CMD_WRITE, 0, REG_LAMBDA0, 64'hFFFF, 3);
    through.expect_outcome = EXPECT_EITHER;
    ring_send(through);
    p = new(CMD_WRITE, 0, REG_LAMBDA1, 64'h0BAD);
    p.expect_outcome = EXPECT_EITHER;
    ring_send(p);
    while (p.start_cycle < 0) @(posedge ring_clk);
    repeat (5) @(posedge ring_clk);
    #1.0 ring_rst_n = 0;
    ring_tx_run = 0;
    ring_abort_partial();
    repeat (4) @(posedge ring_clk);
    // first ring cycle after the reset: a read
    ring_lenient_until = ring_cycle + 40;
    begin
      ring_pkt_c r = new(CMD_READ, 0, REG_LAMBDA1, 0);
      r.id = packet_ids++;
      r.expect_outcome = EXPECT_SERVED;
      r.check_read = 1;
      r.read_value = 64'h0321;
      r.read_mask = '1;
      @(negedge ring_clk);
      ring_tx_q.push_front(r);
      ring_tx_run = 1;
      @(posedge ring_clk);
      #1.0 ring_rst_n = 1;
      ring_wait(r);
      require(r.served, "read in the first ring cycle after the ring reset served");
    end
    require(p.lost || p.truncated, "packet inside the node lost at the ring reset");
    ring_read(REG_LAMBDA1, value);
    ring_read(REG_LAMBDA0, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_TABLE_VALID, value);
    ring_read(REG_STATUS, value);
    // a ring reset while a read's data leaves
    p = new(CMD_READ, 0, REG_CONTROL, 0);
    p.expect_outcome = EXPECT_SERVED;
    ring_send(p);
    while (p.out_cycle < 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #1.0 ring_rst_n = 0;
    ring_tx_run = 0;
    repeat (4) @(posedge ring_clk);
    #1.0 ring_rst_n = 1;
    ring_tx_run = 1;
    ring_lenient_until = ring_cycle + 40;
    require(p.truncated, "read data cut by a ring reset");
    ring_read(REG_CONTROL, value);
    drain();
  endtask

  task automatic run_backpressure();
    sb_c sb;
    walk.p_inter = 20;
    start_engine();
    luma_gap = 30;
    src_gap = 30;
    req_ready_percent = 50;
    rsp_gap = 40;
    verdict_ready_percent = 60;
    pred_delay = 25;
    for (int k = 0; k < 2; k++) begin
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    while (started_areas < 60) @(posedge clk);
    verdict_stall_until = cycle + 2500;
    wait_cycles(2600);
    luma_gap = 0;
    verdict_ready_percent = 20;
    wait_cycles(1500);
    verdict_ready_percent = 60;
    drain();
    require(cover_area_queue_stall > 1000, "verdict port held while areas wait");
    slow_verdicts();
  endtask

  localparam int SLOW_LAMBDA = 65535;
  localparam int SLOW_VERDICT_PERCENT = 2;
  localparam int SLOW_SUPERBLOCKS = 8;

  // A verdict port slower than the evaluations, so that area starts wait for room in the verdict
  // queue and the node queue fills. Zero-sign CfL wins every intra area, so that its verdict holds
  // the U-plane DC cost.
  task automatic slow_verdicts();
    bank_t zero_sign;
    sb_c sb;
    int stalls = cover_area_queue_stall;
    int nodes_due = 0;
    stimulus::zero_sign_bank(zero_sign);
    load_bank(1, zero_sign, SLOW_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    luma_gap = 0;
    src_gap = 0;
    rsp_gap = 0;
    req_ready_percent = 100;
    // full nodes alternate with the default walk, whose nodes often end back to back
    walk = default_walk();
    for (int k = 0; k < SLOW_SUPERBLOCKS; k++) begin
      walk.full = k % 2 == 0;
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    verdict_ready_percent = SLOW_VERDICT_PERCENT;
    while (luma_q.size() > 0) begin
      if (node_expect.size() > nodes_due) nodes_due = node_expect.size();
      @(posedge clk);
    end
    verdict_ready_percent = 100;
    drain();
    $display("[%0t] slow verdict port: at most %0d node verdicts due", $realtime, nodes_due);
    require(active == 1, "swap to the zero-sign bank");
    require(cover_area_queue_stall > stalls + 1000, "verdict port slower than the evaluations");
    require(nodes_due > 16, "node verdicts due beyond the node queue");
  endtask

  // Writes swept across an area's first beat

  // The decision cycle of a ring command is not visible at the ports. The sweeps therefore place
  // the first beat at an offset, in clk cycles, from the cycle the packet's first byte went on the
  // ring. The boundary between served and refused is found by halving, then crossed one cycle at
  // a time. The decision delay can vary by a cycle with the phase of clk against ring_clk.
  localparam int TRIAL_LAMBDA = 0;
  localparam int TRIAL_ROW = 1;
  localparam int TRIAL_VALID = 2;
  localparam int OFFSET_FIRST = 2;
  localparam int STEPS_BELOW = 4;
  localparam int STEPS_ABOVE = 4;
  localparam int SWEEP_TRIALS = 32;

  int sweep_refused[$];
  int sweep_served[$];
  int lambda_refused = -1;
  int lambda_served = -1;
  int sweep_answer;
  int sweep_base;
  int sweep_offered[int];

  function automatic sb_c new_column_superblock(bit frame_start, bit inter);
    sb_c sb = new();
    walk_builder builder = new();
    sb.serial = sb_serial++;
    sb.frame_start = frame_start;
    sb.col0 = 1;
    stimulus::make_content(sb, null, 8);
    builder.build_column(sb, walk, area_serial, inter);
    last_generated = sb;
    return sb;
  endfunction

  // Send a packet between ring edges and resume once its first byte is on the ring
  task automatic send_marked(ring_pkt_c p, output longint sent_at);
    ring_sync();
    ring_send(p);
    do ring_sync(); while (!p.sent);
    sent_at = cycle;
  endtask

  function automatic void sweep_start();
    sweep_refused.delete();
    sweep_served.delete();
    sweep_answer = -1;
    sweep_base = -1;
    sweep_offered.delete();
  endfunction

  function automatic bit offset_seen(int offset);
    foreach (sweep_refused[k]) if (sweep_refused[k] == offset) return 1;
    foreach (sweep_served[k]) if (sweep_served[k] == offset) return 1;
    return 0;
  endfunction

  function automatic int highest_refused();
    int low = -1;
    foreach (sweep_refused[k]) if (sweep_refused[k] > low) low = sweep_refused[k];
    return low;
  endfunction

  function automatic int lowest_served();
    int high = -1;
    foreach (sweep_served[k]) if (high < 0 || sweep_served[k] < high) high = sweep_served[k];
    return high;
  endfunction

  // Offset of the next trial: a surely refused one, then two ring cycles before the answer,
  // then halving until the outcomes are a cycle apart, then each offset near that boundary in
  // turn. The port can take a beat a cycle or two later than offered, so a missed offset is
  // offered again from up to two cycles earlier, least tried first, and given up after two tries
  // from each.
  function automatic bit sweep_next(output int offset);
    int trials = sweep_refused.size() + sweep_served.size();
    int low = highest_refused();
    int high = lowest_served();
    offset = 0;
    if (trials >= SWEEP_TRIALS) return 0;
    if (trials == 0) begin
      offset = OFFSET_FIRST;
      return 1;
    end
    if (trials == 1) begin
      offset = sweep_answer - int'(16.0 / period_ns);
      return 1;
    end
    if (low < 0 || high < 0) return 0;
    if (sweep_base < 0 && high - low > 1) begin
      offset = (low + high) / 2;
      return 1;
    end
    if (sweep_base < 0) sweep_base = high;
    for (int k = sweep_base - STEPS_BELOW; k < sweep_base + STEPS_ABOVE; k++)
      if (!offset_seen(k)) begin
        int tries = -1;
        for (int early = 0; early <= 2; early++) begin
          int n = sweep_offered.exists(k - early) ? sweep_offered[k - early] : 0;
          if (tries < 0 || n < tries) begin
            tries = n;
            offset = k - early;
          end
        end
        if (tries < 2) return 1;
      end
    return 0;
  endfunction

  // Send a write and offer an area's first beat so that the port takes it offset cycles after the
  // packet's first byte. The area's remaining beats must still be held. The answer tells which
  // lambda and rates the whole area must have, and its verdict is checked against them.
  task automatic sweep_trial(beat_c first, ring_pkt_c p, int offset, string what);
    area_c a = first.area;
    longint sent_at;
    int taken;
    p.expect_outcome = EXPECT_EITHER;
    send_marked(p, sent_at);
    @(negedge clk);
    while (cycle + 2 < sent_at + offset) @(negedge clk);
    luma_q.push_back(first);
    ring_wait(p);
    while (!a.started) @(posedge clk);
    taken = int'(a.first_cycle - sent_at);
    sweep_offered[offset] = sweep_offered.exists(offset) ? sweep_offered[offset] + 1 : 1;
    if (sweep_answer < 0) sweep_answer = int'(p.answer_cycle - sent_at);
    $display("[%0t] %s: first beat of %s offered for %0d, taken %0d cycles after the packet's first byte, %s after %0d",
             $realtime, what, a.describe(), offset, taken, p.served ? "served" : "refused",
             int'(p.answer_cycle - sent_at));
    if (!p.served && !p.refused) fail($sformatf("%s neither served nor refused", what));
    if (p.served) begin
      sweep_served.push_back(taken);
      a.lambda = lambda[a.bank];
      a.rates = bank_rates[a.bank];
    end else sweep_refused.push_back(taken);
  endtask

  // Both answers seen, a served and a refused first beat at most a cycle apart, several of each
  // near the boundary, and no refusal above a served offset other than at a shared offset. Every
  // command takes the same path to the core (interface specification, Configuration ring), so row
  // and TABLE_VALID writes must also keep to the boundary of the lambda writes swept before them
  // in the same setting.
  task automatic sweep_finish(int kind, string what);
    int low = highest_refused();
    int high = lowest_served();
    int gap = -1;
    int near_refused = 0;
    int near_served = 0;
    foreach (sweep_refused[k]) if (sweep_refused[k] >= low - STEPS_BELOW + 1) near_refused++;
    foreach (sweep_served[k]) if (sweep_served[k] <= high + STEPS_ABOVE - 1) near_served++;
    $display("%s: %0d trials, refused up to offset %0d, served from offset %0d", what,
             sweep_refused.size() + sweep_served.size(), low, high);
    foreach (sweep_refused[r])
      foreach (sweep_served[s]) begin
        int apart = (sweep_refused[r] > sweep_served[s]) ? sweep_refused[r] - sweep_served[s]
                    : sweep_served[s] - sweep_refused[r];
        if (gap < 0 || apart < gap) gap = apart;
      end
    require(sweep_refused.size() > 0 && sweep_served.size() > 0, $sformatf("%s served and refused", what));
    require(gap >= 0 && gap <= 1, $sformatf("%s served and refused at first beats a cycle apart", what));
    require(near_refused >= 3 && near_served >= 3,
            $sformatf("%s with three trials on each side within %0d cycles of the boundary", what, STEPS_BELOW));
    if (high >= 0 && low > high)
      fail($sformatf("%s refused with the first beat at offset %0d, but served at offset %0d", what, low, high));
    else ring_checks++;
    if (kind == TRIAL_LAMBDA) begin
      lambda_refused = low;
      lambda_served = high;
    end else if (lambda_served < 0) fail($sformatf("%s swept with no lambda boundary to compare", what));
    else if (high >= 0 && lambda_refused > high)
      fail($sformatf("%s served with the first beat at offset %0d, where a lambda write was refused at %0d", what,
                     high, lambda_refused));
    else if (low > lambda_served)
      fail($sformatf("%s refused with the first beat at offset %0d, where a lambda write was served at %0d", what,
                     low, lambda_served));
    else ring_checks++;
  endtask

  function automatic ring_pkt_c sweep_packet(int kind, int bank, area_c a);
    ring_pkt_c p;
    case (kind)
      TRIAL_LAMBDA: p = new(CMD_WRITE, 0, (bank == 0) ? REG_LAMBDA0 : REG_LAMBDA1, 64'(between(20000, 60000)));
      TRIAL_ROW: p = new(CMD_TABLE, bank, 2 * a.y_mode[3], {random32(), random32()});
      default: p = new(CMD_WRITE, 0, REG_TABLE_VALID, (bank == 0) ? 64'h1 : 64'h2);
    endcase
    return p;
  endfunction

  function automatic string sweep_name(int kind, int bank);
    case (kind)
      TRIAL_LAMBDA: return $sformatf("LAMBDA%0d write", bank);
      TRIAL_ROW: return $sformatf("bank %0d row write", bank);
      default: return $sformatf("TABLE_VALID write of bank %0d", bank);
    endcase
  endfunction

  function automatic string sweep_kind(int kind);
    case (kind)
      TRIAL_LAMBDA: return "lambda";
      TRIAL_ROW: return "row";
      default: return "TABLE_VALID";
    endcase
  endfunction

  // Rows are read after an area's last beat and TABLE_VALID of a valid bank changes nothing, so the
  // refusal window of row and TABLE_VALID writes is not visible at the ports. Only a boundary more
  // than a cycle away from that of the lambda writes is seen.

  // Input A: a write to the bank that the next frame swaps to, swept across that frame's first
  // beat, which is the first beat of an intra SPLIT area
  task automatic swap_sweep(int kind);
    int offset;
    sweep_start();
    while (sweep_next(offset)) begin
      sb_c sb;
      ring_pkt_c p;
      int target;
      drain();
      target = 1 - active;
      ring_write(REG_CONTROL, 64'h3);
      sb = new_column_superblock(1, 0);
      queue_source(sb);
      p = sweep_packet(kind, target, sb.beats[0].area);
      sweep_trial(sb.beats[0], p, offset, sweep_name(kind, target));
      require(active == target, "swap at the swept frame start");
      for (int k = 1; k < sb.beats.size(); k++) luma_q.push_back(sb.beats[k]);
    end
    drain();
    sweep_finish(kind, $sformatf("%s writes across a swap", sweep_kind(kind)));
  endtask

  // Input B: the active bank while disabled inside a superblock, one trial at each area after the
  // first of a column superblock
  task automatic disabled_sweep(int kind);
    int offset;
    sweep_start();
    while (sweep_next(offset)) begin
      sb_c sb;
      int next = 0;
      if (!enable) enable_engine();
      sb = new_column_superblock(0, kind == TRIAL_LAMBDA);
      queue_source(sb);
      for (int area = 0; area < sb.areas.size(); area++) begin
        area_c a = sb.areas[area];
        ring_pkt_c p;
        int first = -1;
        foreach (sb.beats[k]) if (sb.beats[k].area == a && sb.beats[k].area_first) first = k;
        for (; next < first; next++) luma_q.push_back(sb.beats[next]);
        if (area == 0) begin
          next++;
          luma_q.push_back(sb.beats[first]);
          continue;
        end
        while (luma_q.size() > 0 || luma_have || started_areas != verdict_areas) @(posedge clk);
        if (enable) begin
          ring_write(REG_CONTROL, 64'h0);
          sb_start_forbidden = 1;
          src_first_forbidden = 1;
        end
        wait_cycles(40);
        if (!sweep_next(offset)) break;
        p = sweep_packet(kind, 0, a);
        sweep_trial(sb.beats[first], p, offset, sweep_name(kind, 0));
        next = first + 1;
      end
      for (; next < sb.beats.size(); next++) luma_q.push_back(sb.beats[next]);
      while (!sb.luma_ended || started_areas != verdict_areas) @(posedge clk);
    end
    enable_engine();
    drain();
    sweep_finish(kind, $sformatf("%s writes while disabled", sweep_kind(kind)));
  endtask

  task automatic run_bank_swap();
    sb_c sb;
    sb_c sb_swap;
    ring_pkt_c p;
    logic [63:0] value;
    area_c held;
    area_c pair;
    walk.p_inter = 0;
    start_engine();
    sb = new_superblock(1, 1);
    walk = default_walk();
    walk.p_inter = 0;
    queue_superblock(sb);
    stimulus::random_bank(table_b, 1);
    load_bank(1, table_b, 1100);
    ring_write(REG_CONTROL, 64'h3);
    ring_read(REG_CONTROL, value);
    // next frame: its first superblock carries an inter area held by the predictor
    begin
      sb_c tail_sb;
      walk.p_inter = 0;
      walk.p_pair = 100;
      walk.p_single_pair = 0;
      walk.shuffle = 0;
      tail_sb = new_superblock(0, 0);
      walk = default_walk();
      walk.p_inter = 0;
      // A held prediction stops the walk once the comparator queue is full behind its node's end
      // beat, so both areas go into the last 16x16 node: the 8x16 pair with its second area inter,
      // then the 16x8 pair, whose beats are moved behind it.
      begin
        node_c last = tail_sb.root.children[3].children[3];
        area_c horz[$];
        area_c vert[$];
        beat_c moved[$];
        int at;
        foreach (last.areas[k]) begin
          if (last.areas[k].shape == SHAPE_HORZ4) horz.push_back(last.areas[k]);
          if (last.areas[k].shape == SHAPE_VERT4) vert.push_back(last.areas[k]);
        end
        pair = null;
        held = null;
        if (horz.size() == 2 && vert.size() == 2) begin
          pair = horz[1];
          held = vert[1];
          for (int k = tail_sb.beats.size() - 1; k >= 0; k--)
            if (tail_sb.beats[k].area == horz[0] || tail_sb.beats[k].area == horz[1]) begin
              moved.push_front(tail_sb.beats[k]);
              tail_sb.beats.delete(k);
            end
          at = -1;
          foreach (tail_sb.beats[k]) if (tail_sb.beats[k].area == held) at = k;
          foreach (moved[k]) tail_sb.beats.insert(at + 1 + k, moved[k]);
        end
      end
      if (held != null) begin
        // turn it into an inter area
        held.inter = 1;
        held.y_mode[shape_subs(held.shape) - 1] = 14;
        foreach (tail_sb.beats[k])
          if (tail_sb.beats[k].area == held && tail_sb.beats[k].area_last)
            tail_sb.beats[k].data[191:188] = 4'd14;
      end
      queue_superblock(tail_sb);
      pred_hold = 1;
      sb_swap = new_superblock(1, 1);
      queue_superblock(sb_swap);
      require(pair != null && held != null, "16x8 area and held inter area in the last superblock of the frame");
      while (!sb_swap.luma_started) @(posedge clk);
      require(pair.started && !pair.verdict_seen, "16x8 area of bank 0 in flight at the swap");
    end
    require(active == 1, "active bank swapped at the frame start");
    wait_cycles(200);
    require(!held.verdict_seen, "inter area of bank 0 still waiting");
    // bank 0 is busy with the held area: every write to it is refused
    begin
      ring_pkt_c q;
      ring_command(CMD_TABLE, 0, 5, 64'h0102_0304_0506_0708, EXPECT_REFUSED, q);
      ring_command(CMD_WRITE, 0, REG_LAMBDA0, 64'd999, EXPECT_REFUSED, q);
      ring_command(CMD_WRITE, 0, REG_TABLE_VALID, 64'h1, EXPECT_REFUSED, q);
      ring_command(CMD_TABLE, 1, 5, 64'h0102_0304_0506_0708, EXPECT_REFUSED, q);
    end
    ring_read(REG_STATUS, value);
    pred_hold = 0;
    while (!held.verdict_seen) @(posedge clk);
    while (pending[0] > 0) @(posedge clk);
    wait_cycles(300);
    // bank 0 is free again
    begin
      bank_t changed = table_a;
      changed[0] = {8{8'd3}};
      changed[1] = {8{8'd200}};
      for (int r = 0; r < 2; r++) begin
        ring_pkt_c q;
        ring_command(CMD_TABLE, 0, r, changed[r], EXPECT_SERVED, q);
      end
      ring_write(REG_LAMBDA0, 64'd333);
    end
    ring_read(REG_STATUS, value);
    // swap back at the next frame and use the changed bank 0
    ring_write(REG_CONTROL, 64'h3);
    walk.p_inter = 10;
    sb = new_superblock(1, 1);
    queue_superblock(sb);
    drain();
    require(active == 0, "active bank swapped back");
    walk = default_walk();
    walk.p_inter = 0;
    swap_sweep(TRIAL_LAMBDA);
    swap_sweep(TRIAL_ROW);
    swap_sweep(TRIAL_VALID);
  endtask

  // CfL rates of bank 0 rewritten between two areas of a walk. The disable is served while areas of
  // bank 0 wait, so it cannot drop the rates, and the write to the idle bank must drop them itself.
  localparam int REWRITE_LAMBDA = 55000;

  task automatic rewrite_idle_bank(area_c after, int round, output longint rewrite_cycle);
    beat_c next;
    int waiting;
    ring_pkt_c p;
    logic [63:0] value;
    string what;
    while (!after.started) @(posedge clk);

    // disable with areas of bank 0 still waiting
    fork
      ring_write(REG_CONTROL, 64'h0);
      begin
        wait (!enable);
        waiting = pending[0];
        next = null;
        foreach (luma_q[k])
          if (next == null && luma_q[k].area_first) next = luma_q[k];
        if (next != null) next.gate = 1;
      end
    join
    require(waiting > 0, $sformatf("areas of bank 0 waiting at disable %0d", round));
    require(next != null, $sformatf("an area left in the walk after disable %0d", round));
    if (next == null) return;

    // hold the next area until bank 0 leaves use
    while (!(luma_q.size() > 0 && luma_q[0] == next)) @(posedge clk);
    luma_run = 0;
    while (started_areas != verdict_areas || in_use_view[0]) @(posedge clk);
    wait_cycles(100);
    ring_read(REG_STATUS, value);
    require(value[1] == 1'b0, $sformatf("bank 0 out of use before rewrite %0d", round));

    // rewrite lambda, then the sign row and an alpha row
    if (round == 0) begin
      what = "lambda";
      ring_write(REG_LAMBDA0, 64'd21000);
    end else begin
      what = "rows 48 and 34";
      ring_command(CMD_TABLE, 0, 48, {32'(random32()), 32'(random32())} & {8{8'h3F}}, EXPECT_SERVED, p);
      ring_command(CMD_TABLE, 0, 34, {32'(random32()), 32'(random32())} & {8{8'h7F}}, EXPECT_SERVED, p);
    end
    rewrite_cycle = cycle;
    $display("[%0t] bank 0 rewritten before area %0d: %s", $realtime, next.area.serial,
             what);

    // let the walk go on, and enable
    luma_run = 1;
    ring_write(REG_CONTROL, 64'h1);
  endtask

  task automatic run_rewrite_idle_bank();
    bank_t rows;
    sb_c sb;
    sb_c later;
    area_c order[$];
    longint rewrite_cycle[2];
    int cfl_after[2];

    // bank 0 with a high lambda and free CfL uv rates, taken at the next frame
    stimulus::random_bank(rows, 1);
    for (int y = 0; y < 13; y++) rows[2 * y + 1][8 * 5 +: 8] = 8'd0;
    load_bank(0, rows, REWRITE_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    walk = default_walk();
    walk.p_inter = 0;
    walk.p_children = 100;
    walk.p_pair = 0;
    sb = new_superblock(1, 1);
    later = new_superblock(0, 0);
    $display("rewrite: %0d areas in the first superblock, %0d in the second", sb.areas.size(), later.areas.size());
    foreach (sb.beats[k]) if (sb.beats[k].area_first) order.push_back(sb.beats[k].area);
    queue_superblock(sb);
    queue_superblock(later);

    // one rewrite of lambda, then one of the rows, each between two areas
    rewrite_idle_bank(order[order.size() / 4], 0, rewrite_cycle[0]);
    rewrite_idle_bank(order[order.size() / 2 + 2], 1, rewrite_cycle[1]);
    drain();
    require(active == 0, "swap to the rewritten bank");

    // CfL must have won after each rewrite
    cfl_after = '{0, 0};
    foreach (sb.areas[k]) begin
      area_c a = sb.areas[k];
      if (a.inter || a.chroma.mode != CFL_PRED) continue;
      if (a.first_cycle > rewrite_cycle[1]) cfl_after[1]++;
      else if (a.first_cycle > rewrite_cycle[0]) cfl_after[0]++;
    end
    foreach (later.areas[k]) if (!later.areas[k].inter && later.areas[k].chroma.mode == CFL_PRED) cfl_after[1]++;
    $display("rewrite: CfL chosen by %0d areas after the lambda write, %0d after the row writes", cfl_after[0],
             cfl_after[1]);
    require(cfl_after[0] > 0 && cfl_after[1] > 0, "CfL verdicts after both rewrites");
  endtask

  task automatic run_config();
    logic [63:0] value;
    ring_pkt_c p;
    bank_t ties;
    sb_c sb;
    reset_all();
    // registers after reset
    ring_lenient_until = ring_cycle + 40;
    ring_read(REG_CONTROL, value);
    ring_read(REG_LAMBDA0, value);
    ring_read(REG_LAMBDA1, value);
    ring_read(REG_TABLE_VALID, value);
    ring_read(REG_STATUS, value);
    // packets for other nodes, and packets already answered
    for (int hop = 1; hop < 32; hop += 5) begin
      p = new(CMD_WRITE, 0, REG_LAMBDA0, 64'hFFFF, hop);
      ring_send(p);
    end
    p = new(CMD_WRITE, 0, REG_LAMBDA0, 64'hFFFF, 0, 1, 0);
    ring_send(p);
    p = new(CMD_READ, 0, REG_LAMBDA0, 64'h5555, 0, 0, 1);
    ring_send(p);
    p = new(CMD_WRITE, 0, REG_LAMBDA0, 64'hFFFF, 4, 1, 1);
    ring_send(p);
    ring_wait(p);
    ring_read(REG_LAMBDA0, value);
    // lambdas keep 16 bits
    ring_write(REG_LAMBDA0, 64'hABCD_0000_0000_1234);
    ring_read(REG_LAMBDA0, value);
    ring_write(REG_LAMBDA1, 64'hFFFF_FFFF_FFFF_8001);
    ring_read(REG_LAMBDA1, value);
    // registers that do not exist
    ring_command(CMD_WRITE, 0, 5, 64'h1, EXPECT_REFUSED, p);
    ring_command(CMD_READ, 0, 8'h7F, 64'h0, EXPECT_REFUSED, p);
    ring_command(CMD_WRITE, 0, 8'hFF, 64'h1, EXPECT_REFUSED, p);
    // table valid sets, never clears
    stimulus::random_bank(table_a, 1);
    load_bank(0, table_a, 800);
    ring_write(REG_TABLE_VALID, 64'h0);
    ring_read(REG_TABLE_VALID, value);
    // arm without a valid bank 1, then enable: bank 0 busy
    ring_write(REG_CONTROL, 64'h2);
    ring_read(REG_CONTROL, value);
    ring_write(REG_CONTROL, 64'h0);
    ring_read(REG_CONTROL, value);
    enable_engine();
    ring_read(REG_STATUS, value);
    ring_command(CMD_TABLE, 0, 3, 64'h0, EXPECT_REFUSED, p);
    ring_command(CMD_WRITE, 0, REG_LAMBDA0, 64'd5, EXPECT_REFUSED, p);
    ring_command(CMD_WRITE, 0, REG_TABLE_VALID, 64'h1, EXPECT_REFUSED, p);
    ring_command(CMD_WRITE, 0, REG_LAMBDA1, 64'd77, EXPECT_SERVED, p);
    ring_read(REG_LAMBDA0, value);
    ring_read(REG_LAMBDA1, value);
    // back-to-back packets: every one served, each read returns the write just before it
    begin
      ring_pkt_c burst[8];
      int saved = ring_gap;
      ring_gap = 0;
      for (int k = 0; k < 8; k++) begin
        if (k % 2 == 0) begin
          burst[k] = new(CMD_WRITE, 0, REG_LAMBDA1, 64'(100 + k));
        end else begin
          burst[k] = new(CMD_READ, 0, REG_LAMBDA1, 64'h0);
          burst[k].check_read = 1;
          burst[k].read_value = 64'(100 + k - 1);
          burst[k].read_mask = '1;
        end
        burst[k].expect_outcome = EXPECT_SERVED;
        ring_send(burst[k]);
      end
      foreach (burst[k]) ring_wait(burst[k]);
      ring_gap = saved;
      foreach (burst[k]) begin
        string kind = (burst[k].cmd == CMD_READ) ? "read" : "write";
        string outcome = burst[k].served ? "served" : "refused";
        $display("back-to-back %s %0d %s, started at ring cycle %0d", kind, k, outcome, burst[k].start_cycle);
      end
      for (int k = 1; k < 8; k++)
        if (burst[k].start_cycle != burst[k - 1].start_cycle + 11)
          fail($sformatf("back-to-back packet %0d started %0d ring cycles after the one before, not 11", k,
                         burst[k].start_cycle - burst[k - 1].start_cycle));
      ring_read(REG_LAMBDA1, value);
    end
    // traffic: flat content with tie-heavy rates and saturating costs, in bank 1
    stimulus::tie_bank(ties);
    load_bank(1, ties, 256);
    ring_write(REG_CONTROL, 64'h3);
    walk.p_saturate = 30;
    walk.p_cost = 70;
    walk.p_children = 70;
    walk.p_area8 = 30;
    walk.p_inter = 5;
    sb = new_superblock(1, 1, 70);
    queue_superblock(sb);
    drain();
    require(active == 1, "swap to the tie-heavy bank");
    ring_read(REG_STATUS, value);
    run_steered();
    run_rewrite_idle_bank();
  endtask

  // Give an intra area another luma mode, on the beat that carries it
  function automatic void set_luma_mode(area_c a, int mode);
    a.y_mode[shape_subs(a.shape) - 1] = mode;
    foreach (a.sb.beats[i])
      if (a.sb.beats[i].area == a && a.sb.beats[i].area_last) a.sb.beats[i].data[191:188] = 4'(mode);
  endfunction

  localparam int STEER_SUPERBLOCKS = 8;
  localparam int STEER_LAMBDA = 65535;
  localparam int SMOOTH_SUPERBLOCKS = 12;

  // Tables that make one candidate win, so that the verdicts cost each intra mode's prediction and
  // the zero-sign CfL term. Bank 0 is idle behind the tie-heavy bank, bank 1 behind bank 0.
  task automatic run_steered();
    bank_t steer;
    bank_t zero_sign;
    sb_c sb;
    int shown = 0;
    // every intra mode in turn over 16x8 and 8x16 areas of noisy chroma
    stimulus::steer_bank(steer);
    load_bank(0, steer, STEER_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    walk = default_walk();
    walk.p_children = 0;
    walk.p_pair = 100;
    walk.p_single_pair = 0;
    walk.p_cost = 0;
    walk.p_inter = 0;
    for (int k = 0; k < STEER_SUPERBLOCKS; k++) begin
      sb = new_superblock(k == 0, 1);
      stimulus::noisy_chroma(sb);
      foreach (sb.areas[i]) set_luma_mode(sb.areas[i], shown++ % 13);
      queue_superblock(sb);
    end
    // SMOOTH_PRED rounds two weighted sums at once, so a carry between them is rare: give it more areas
    for (int k = 0; k < SMOOTH_SUPERBLOCKS; k++) begin
      sb = new_superblock(0, 1);
      stimulus::noisy_chroma(sb);
      foreach (sb.areas[i]) set_luma_mode(sb.areas[i], SMOOTH_PRED);
      queue_superblock(sb);
    end
    drain();
    require(active == 0, "swap to the steering bank");
    for (int m = 0; m < 13; m++) require(mode_count[m] > 0, $sformatf("verdicts with chroma mode %0d", m));
    // zero-sign CfL on every intra area, with inter areas between the costings
    stimulus::zero_sign_bank(zero_sign);
    load_bank(1, zero_sign, STEER_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    walk = default_walk();
    walk.p_inter = 30;
    for (int k = 0; k < 2; k++) begin
      sb = new_superblock(k == 0, k == 0);
      queue_superblock(sb);
    end
    drain();
    require(active == 1, "swap to the zero-sign bank");
  endtask

  // Pair areas of a 16x16 node whose lower area turns inter while its chroma block is costed on
  // demand, and whose upper area, costed in the background, reaches the engine with its AC on an
  // idle job queue. The left 4x16 area that follows is inter, and its prediction return is one
  // cycle later in every node, so that its inter issue steps across the upper area's CfL start in
  // the next node. The lead is junk beats, long enough for the background costing to finish the
  // upper block but not the lower one.
  localparam int RACE_NODES = 15;
  localparam int RACE_TAIL_JUNK = 60;
  localparam int RACE_DELAY_BASE = 74;
  localparam int RACE_LAMBDA = 65535;

  // CfL wins every intra area with U sign NEG at one magnitude and V sign ZERO
  function automatic void race_bank(output bank_t bank, input int magnitude);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    for (int k = 0; k < 13 * 14; k++) bank[2 * (k / 14) + (k % 14) / 8][8 * (k % 14 % 8) +: 8] = (k % 14 == 13) ? 8'd0 : 8'd255;
    for (int k = 0; k < 96; k++)
      bank[32 + 2 * (k / 16) + (k % 16) / 8][8 * (k % 8) +: 8] = (k % 16 == magnitude - 1) ? 8'd0 : 8'd255;
    bank[48] = {{5{8'd255}}, 8'd0, {2{8'd255}}};
  endfunction

  function automatic void race_leaf(walk_builder builder, node_c node, int lead, int trial);
    // the first node has no areas, so that the walk starts on an end beat
    if (trial > 0) begin
      area_c lower = builder.make_area(node, SHAPE_HORZ4, 2 * node.nx, 2 * node.ny + 2);
      area_c upper = builder.make_area(node, SHAPE_HORZ4, 2 * node.nx, 2 * node.ny);
      lower.inter = 1;
      lower.y_mode[shape_subs(SHAPE_HORZ4) - 1] = INTER_MODE;
      upper.inter = 0;
      upper.y_mode[shape_subs(SHAPE_HORZ4) - 1] = below(13);
      for (int k = 0; k < lead; k++) builder.add_junk();
      builder.emit_area(lower);
      builder.emit_area(upper);
      if (trial < RACE_NODES) begin
        area_c left = builder.make_area(node, SHAPE_VERT4, 2 * node.nx, 2 * node.ny);
        left.inter = 1;
        left.y_mode[shape_subs(SHAPE_VERT4) - 1] = INTER_MODE;
        left.extra_delay = RACE_DELAY_BASE + trial;
        builder.emit_area(left);
      end
      for (int k = 0; k < RACE_TAIL_JUNK; k++) builder.add_junk();
    end
  endfunction

  function automatic void race_end(walk_builder builder, node_c node);
    beat_c end_b = builder.add_beat(end_beat(node.level, node.nx, node.ny));
    end_b.end_node = node;
  endfunction

  // Walk of 16x16 nodes without children, in Z order
  function automatic sb_c race_superblock(int lead);
    sb_c sb = new();
    walk_builder builder = new();
    sb.serial = sb_serial++;
    sb.frame_start = 1;
    sb.col0 = 1;
    stimulus::make_content(sb, null, 8);
    builder.cfg = walk;
    builder.cfg.garbage = 0;
    builder.sb = sb;
    builder.area_serial = area_serial;
    builder.first_beat = 1;
    sb.root = new(3, 0, 0);
    sb.root.sb = sb;
    for (int q = 0; q < 4; q++) begin
      node_c quarter = new(2, 4 * (q % 2), 4 * (q / 2));
      quarter.sb = sb;
      sb.root.children.push_back(quarter);
      for (int k = 0; k < 4; k++) begin
        node_c node = new(1, quarter.nx + 2 * (k % 2), quarter.ny + 2 * (k / 2));
        node.sb = sb;
        quarter.children.push_back(node);
        race_leaf(builder, node, lead, 4 * q + k);
        race_end(builder, node);
      end
      race_end(builder, quarter);
    end
    race_end(builder, sb.root);
    area_serial = builder.area_serial;
    last_generated = sb;
    return sb;
  endfunction

  // The CfL lane cycle that meets a stray intra call carries U NEG magnitudes LANES+1 to 2*LANES of
  // the second half, so the bank makes one of them win and a wrong SATD shows in the cost.
  task automatic run_grant_race();
    bank_t steer;
    sb_c sb;
    int lead = (lanes == 8) ? 20 : 28;
    int won = 0;
    $display("[%0t] grant race: %0d nodes of pair areas, lead %0d beats", $realtime, RACE_NODES, lead);
    race_bank(steer, lanes + 2);
    load_bank(1, steer, RACE_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    pred_delay = 1;
    rsp_gap = 0;
    req_ready_percent = 100;
    verdict_ready_percent = 100;
    sb = race_superblock(lead);
    queue_source(sb);
    while (!sb.src_complete) @(posedge clk);
    queue_luma(sb);
    drain();
    foreach (sb.areas[k])
      if (!sb.areas[k].inter && sb.areas[k].chroma.mode == CFL_PRED && sb.areas[k].chroma.joint == 2
          && sb.areas[k].chroma.mag_u == lanes + 1) won++;
    require(active == 1, "swap to the pair area bank");
    $display("[%0t] grant race: %0d of %0d upper pair areas chose the steered CfL", $realtime, won, RACE_NODES);
    require(won == RACE_NODES, "CfL with the steered U magnitude on every upper pair area");
  endtask

  task automatic run_long_pred();
    sb_c sb;
    walk.p_inter = 0;
    start_engine();
    pred_delay = 400;
    sb = new_superblock(1, 1);
    // eleven inter areas early in the walk, taken in beat order from the third area on
    begin
      int made = 0;
      int seen = 0;
      foreach (sb.beats[j])
        if (sb.beats[j].area_first) begin
          area_c a = sb.beats[j].area;
          seen++;
          if (made < 11 && seen > 2) begin
            a.inter = 1;
            a.y_mode[shape_subs(a.shape) - 1] = 13 + made % 3;
            foreach (sb.beats[i])
              if (sb.beats[i].area == a && sb.beats[i].area_last) sb.beats[i].data[191:188] = 4'(13 + made % 3);
            made++;
          end
        end
    end
    // The source goes first: areas wait for a complete source, and the job queue would stop the
    // walk before eight requests were out.
    begin
      sb_c first = sb;
      queue_source(first);
      walk.p_inter = 0;
      sb = new_superblock(0, 0);
      queue_source(sb);
      while (!first.src_complete) @(posedge clk);
      queue_luma(first);
      queue_luma(sb);
    end
    drain();
    require(cover_outstanding_max == 8, "eight predictions outstanding");
    require(cover_verdicts_past_inter > 0, "intra verdicts of later areas while an inter area waits");
    run_grant_race();
  endtask

  // Sparse walk: every 16x16 node split into four 8x8 nodes, one of which holds one intra area
  // (SPLIT, HORZ or VERT), and no cost beats
  function automatic void sparse_node(walk_builder builder, node_c node, bit with_area, int shape);
    beat_c end_b;
    node.sb = builder.sb;
    if (node.level > 0) begin
      int step = (node.level == 3) ? 4 : (node.level == 2) ? 2 : 1;
      int area_child = below(4);
      int area_shape = between(SHAPE_SPLIT, SHAPE_VERT);
      for (int k = 0; k < 4; k++) begin
        node_c child = new(node.level - 1, node.nx + step * (k % 2), node.ny + step * (k / 2));
        node.children.push_back(child);
        sparse_node(builder, child, node.level == 1 && k == area_child, area_shape);
      end
    end else if (with_area) begin
      builder.emit_area(builder.make_area(node, shape, 2 * node.nx, 2 * node.ny));
    end
    end_b = builder.add_beat(end_beat(node.level, node.nx, node.ny));
    end_b.end_node = node;
  endfunction

  function automatic sb_c new_sparse_superblock(bit frame_start, bit col0);
    sb_c sb = new();
    walk_builder builder = new();
    sb.serial = sb_serial++;
    sb.frame_start = frame_start;
    sb.col0 = col0;
    stimulus::make_content(sb, col0 ? null : last_generated, 8);
    builder.cfg = walk;
    builder.sb = sb;
    builder.area_serial = area_serial;
    builder.first_beat = 1;
    sb.root = new(3, 0, 0);
    sparse_node(builder, sb.root, 0, SHAPE_SPLIT);
    area_serial = builder.area_serial;
    last_generated = sb;
    return sb;
  endfunction

  // Each superblock is measured from its first area verdict to its last. Every area of this walk
  // is one chroma 4x4 evaluation, so the window holds one evaluation fewer than the superblock has
  // areas. The figure is the slowest superblock's average, rounded up.
  localparam int SPARSE_SUPERBLOCKS = 3;

  task automatic run_sparse();
    sb_c sbs[SPARSE_SUPERBLOCKS];
    int held[SPARSE_SUPERBLOCKS];
    bit counting = 1;
    int measured = 0;
    int worst = 0;
    walk.p_inter = 0;
    start_engine();
    if (lanes == 0) fail("no lane count read from STATUS");

    // queue every source at once. The engine takes the third only after the first is released.
    for (int k = 0; k < SPARSE_SUPERBLOCKS; k++) begin
      sbs[k] = new_sparse_superblock(k == 0, k == 0);
      if (sbs[k].areas.size() != 16) fail($sformatf("sparse walk of superblock %0d has %0d areas", k,
                                                    sbs[k].areas.size()));
      held[k] = 0;
      queue_source(sbs[k]);
    end

    // count the cycles in which the engine holds a luma beat back
    fork
      while (counting) begin
        @(posedge clk);
        if (luma_valid && luma_ready !== 1'b1 && luma_cur != null)
          held[luma_cur.sb.serial - sbs[0].serial]++;
      end
    join_none

    // offer each superblock's luma once its source is complete
    for (int k = 0; k < SPARSE_SUPERBLOCKS; k++) begin
      while (!sbs[k].src_complete) @(posedge clk);
      queue_luma(sbs[k]);
    end
    drain();
    counting = 0;

    foreach (sbs[k]) begin
      longint first = -1;
      longint last = -1;
      int evaluations = sbs[k].areas.size() - 1;
      foreach (sbs[k].areas[i]) begin
        area_c a = sbs[k].areas[i];
        if (!a.verdict_seen) continue;
        if (first < 0 || a.verdict_cycle < first) first = a.verdict_cycle;
        if (a.verdict_cycle > last) last = a.verdict_cycle;
      end
      if (sbs[k].area_verdicts_missing() > 0 || evaluations < 1 || last <= first) begin
        fail($sformatf("superblock %0d: no window measured", k));
      end else begin
        int per = int'((last - first + evaluations - 1) / evaluations);
        $display("sparse: superblock %0d, %0d cycles for %0d evaluations (%0.2f each), luma held back %0d cycles over %0d beats",
                 k, last - first, evaluations, real'(last - first) / real'(evaluations), held[k], sbs[k].beats.size());
        if (per > worst) worst = per;
        measured++;
      end
    end
    $display("sparse: %0d area and %0d node verdicts checked against the model", area_checks, node_checks);
    if (measured == SPARSE_SUPERBLOCKS) begin
      $display("FIGURE sparse_evaluation_cycles %0d", worst);
      if (worst * lanes > 96)
        fail($sformatf("%0d cycles per sparse evaluation at %0d lanes exceeds 96 / lanes", worst, lanes));
    end
  endtask

  task automatic run_source_ahead();
    sb_c sbs[4];
    walk.p_inter = 10;
    walk.p_left_area = 80;
    start_engine();
    pred_delay = 60;
    for (int k = 0; k < 4; k++) sbs[k] = new_superblock(k == 0, k == 0);
    // the first superblock's inter areas stay with the predictor a while
    foreach (sbs[0].areas[k]) if (sbs[0].areas[k].inter) sbs[0].areas[k].extra_delay = 1500;
    for (int k = 0; k < 4; k++) queue_source(sbs[k]);
    while (!sbs[1].src_complete) @(posedge clk);
    wait_cycles(50);
    require(!sbs[2].src_started, "source of superblock 2 held while superblock 0 is not released");
    for (int k = 0; k < 4; k++) queue_luma(sbs[k]);
    drain();
    require(cover_release_wait > 0, "source held at a bank release");
    require(cover_source_overlap > 0, "source streaming in while the previous superblock is costed");
  endtask

  task automatic run_enable();
    sb_c sbs[4];
    logic [63:0] value;
    walk.p_inter = 10;
    start_engine();
    for (int k = 0; k < 4; k++) begin
      sbs[k] = new_superblock(k == 0, k == 0);
      queue_superblock(sbs[k]);
    end
    // clear enable in the middle of superblock 1
    while (!sbs[1].luma_started) @(posedge clk);
    wait_cycles(200);
    begin
      ring_pkt_c p;
      ring_command(CMD_WRITE, 0, REG_CONTROL, 64'h0, EXPECT_SERVED, p);
    end
    sb_start_forbidden = 1;
    src_first_forbidden = 1;
    ring_read(REG_STATUS, value);
    // the walk in progress finishes and its verdicts leave
    wait_cycles(4000);
    while (started_areas != verdict_areas || node_expect.size() > 0) @(posedge clk);
    require(luma_have && luma_cur.sb_start, "luma held at the next sb_start beat");
    require(!src_have || src_beat == 0, "source held at a superblock boundary");
    require(sbs[1].luma_ended, "walk in progress finished while disabled");
    // bank 0 is idle while disabled: its lambda can change
    wait_cycles(300);
    ring_write(REG_LAMBDA0, 64'd1500);
    ring_read(REG_LAMBDA0, value);
    ring_read(REG_STATUS, value);
    enable_engine();
    drain();
    disabled_sweep(TRIAL_LAMBDA);
    disabled_sweep(TRIAL_ROW);
  endtask

  // Superblocks each sent after its left neighbour was released, so that the left column comes
  // from the edge register
  task automatic narrow_left_from_edge();
    sb_c sb;
    walk = default_walk();
    walk.p_children = 100;
    walk.p_inter = 0;
    walk.p_left_area = 100;
    for (int k = 0; k < 2; k++) begin
      wait_cycles(100);
      sb = new_superblock(0, 0);
      queue_superblock(sb);
      drain(30000);
      $display("[%0t] superblock %0d costed with its left column from the released neighbour", $realtime, sb.serial);
    end
  endtask

  // A row of superblocks without areas, walked while their source is held back
  task automatic narrow_empty_row();
    sb_c sbs[8];
    int ahead = 0;
    walk = default_walk();
    walk.p_children = 0;
    walk.p_area8 = 0;
    walk.p_pair = 0;
    walk.p_inter = 0;

    // Queue the row with the source stopped
    src_run = 0;
    foreach (sbs[k]) begin
      sbs[k] = new_superblock(0, k == 0);
      queue_superblock(sbs[k]);
    end
    wait_cycles(3000);
    foreach (sbs[k]) if (sbs[k].luma_ended) ahead++;
    $display("[%0t] %0d of %0d walks ended with the source held", $realtime, ahead, $size(sbs));
    require(!sbs[0].src_started, "row walked while its source is held");

    // Release the source and expect every superblock to finish
    src_run = 1;
    drain(30000);
    foreach (sbs[k])
      if (!sbs[k].luma_ended || !sbs[k].src_complete)
        fail($sformatf("superblock %0d of the held row never finished", sbs[k].serial));
  endtask

  // A frame one superblock wide, then a row whose superblocks are walked ahead of their source
  task automatic run_narrow_frame();
    sb_c sb;
    sb_c empty_sb;
    sb_c late_sb;
    bank_t left_mode;
    start_engine();
    // Make H_PRED win every area from the first frame start on, so that each verdict costs the left
    // neighbours, which a superblock that starts a row does not have
    stimulus::one_mode_bank(left_mode, H_PRED);
    load_bank(1, left_mode, STEER_LAMBDA);
    ring_write(REG_CONTROL, 64'h3);
    // Column-0 superblocks with the source complete before the luma, which starts a little later
    // each time, so that the first area lands at every point of the engine's work on the node
    walk.p_inter = 0;
    walk.garbage = 0;
    for (int k = 0; k < NARROW_SUPERBLOCKS; k++) begin
      sb = new_corner_superblock(k == 0);
      queue_source(sb);
      while (!sb.src_complete) @(posedge clk);
      wait_cycles(NARROW_DELAY_FIRST + NARROW_DELAY_STEP * k);
      queue_luma(sb);
      drain();
    end
    // new row: a superblock without areas, walked while its source is held back
    walk = default_walk();
    walk.p_children = 0;
    walk.p_area8 = 0;
    walk.p_pair = 0;
    walk.p_inter = 0;
    src_run = 0;
    empty_sb = new_superblock(0, 1);
    queue_superblock(empty_sb);
    while (!empty_sb.luma_ended || node_expect.size() > 0) @(posedge clk);
    wait_cycles(300);
    require(!empty_sb.src_started, "walk without areas ended before its source started");
    // then a superblock with areas on its left column, its luma well ahead of its source
    walk = default_walk();
    walk.p_inter = 0;
    walk.p_left_area = 100;
    late_sb = new_superblock(0, 0);
    queue_superblock(late_sb);
    wait_cycles(2000);
    require(late_sb.luma_started, "luma of the next superblock taken while the source is held");
    src_run = 1;
    drain(30000);
    require(sb_count == NARROW_SUPERBLOCKS + 2, "every superblock walked");
    require(active == 1, "swap to the bank that makes H_PRED win");
    narrow_left_from_edge();
    narrow_empty_row();
  endtask

  // Core and ring resets of four ring periods swept across a command's crossing
  task automatic run_crossing();
    logic [63:0] value;
    int value_now;
    int phases = 0;
    sb_c sb;
    reset_all();
    ring_lenient_until = ring_cycle + 40;
    // core resets
    for (int d = 7; d <= 15; d++)
      for (int frac = 0; frac < 3; frac++) begin
        ring_pkt_c p;
        logic [63:0] wdata = 64'(16'h100 + 16 * d + frac);
        p = new(CMD_WRITE, 0, REG_LAMBDA1, wdata);
        p.expect_outcome = EXPECT_EITHER;
        ring_send(p);
        while (p.start_cycle < 0) ring_sync();
        wait_ring_cycle(p.start_cycle + d);
        #(0.9 + 2.4 * frac);
        rst_n = 0;
        #32;
        rst_n = 1;
        ring_wait(p);
        if (p.served) phases |= 1;
        else phases |= 2;
        drop_core_state();
        ring_lenient_until = ring_cycle + 60;
        repeat (4) @(posedge ring_clk);
        ring_read(REG_LAMBDA1, value);
        ring_read(REG_CONTROL, value);
      end
    require(phases == 3, "core resets that left commands served and refused");
    // ring resets
    value_now = 0;
    for (int d = 2; d <= 18; d += 2) begin
      ring_pkt_c p;
      logic [63:0] wdata = 64'(16'h200 + d);
      int old = lambda[1];
      p = new(CMD_WRITE, 0, REG_LAMBDA1, wdata);
      p.expect_outcome = EXPECT_EITHER;
      ring_send(p);
      while (p.start_cycle < 0) ring_sync();
      wait_ring_cycle(p.start_cycle + d);
      #0.9 ring_rst_n = 0;
      ring_tx_run = 0;
      ring_abort_partial();
      repeat (4) @(posedge ring_clk);
      #1.0 ring_rst_n = 1;
      ring_tx_run = 1;
      ring_lenient_until = ring_cycle + 60;
      repeat (2) @(posedge ring_clk);
      begin
        ring_pkt_c r;
        ring_command(CMD_READ, 0, REG_LAMBDA1, 0, EXPECT_SERVED, r);
        if (r.served) begin
          if (r.rdata != 64'(old) && r.rdata != wdata)
            fail($sformatf("LAMBDA1 read 0x%0h after a ring reset, neither old 0x%0h nor new 0x%0h", r.rdata, old, wdata));
          else ring_checks++;
          if (!p.complete_in && r.rdata != 64'(old))
            fail("a write applied although its last byte reached the node in reset");
          if (p.served && r.rdata != wdata) fail("a served write was not applied");
          lambda[1] = int'(r.rdata[15:0]);
          cfg_epoch++;
        end
      end
    end
    // the engine still works
    stimulus::random_bank(table_a, 1);
    load_bank(0, table_a, 600);
    enable_engine();
    ring_read(REG_STATUS, value);
    walk.p_children = 30;
    walk.p_inter = 10;
    sb = new_superblock(1, 1);
    queue_superblock(sb);
    drain();
  endtask

  // Watchdog
  int watchdog_us = 400;

  initial begin
    #(watchdog_us * 1us);
    report_state();
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    -> stop_run;
  end

  initial begin
    @(stop_run);
    finish_run();
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("pred_delay=%d", pred_delay)) ;
    trace = $test$plusargs("trace");
    seed_random(seed + test_name.len() * 7919);
    walk = default_walk();
    for (int m = 0; m < 16; m++) mode_count[m] = 0;
    $display("pce_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "bank_swap": run_bank_swap();
      "config": run_config();
      "long_pred": run_long_pred();
      "source_ahead": run_source_ahead();
      "sparse": run_sparse();
      "enable": run_enable();
      "crossing": run_crossing();
      "narrow_frame": run_narrow_frame();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    -> stop_run;
  end

endmodule
