// Partition cost engine testbench objects and stimulus

package pce_tb_pkg;
  import pce_model_pkg::*;

  typedef class sb_c;
  typedef class node_c;

  // Random numbers, identical in every simulator
  int unsigned rng_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n);
  endfunction

  function automatic int between(int lo, int hi);
    return lo + below(hi - lo + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int clip10(int x);
    return (x < 0) ? 0 : (x > 1023) ? 1023 : x;
  endfunction

  // Walk settings
  typedef struct {
    int p_children;     // 16x16 nodes with 8x8 children
    int p_area8;        // each of SPLIT, HORZ and VERT in an 8x8 node
    int p_pair;         // each of the HORZ_4 and VERT_4 alternatives
    int p_single_pair;  // a pair alternative with one area only
    int p_cost;         // a cost beat at a node (up to two)
    int p_inter;        // inter areas
    int p_junk;         // kind 3 beats between items
    int p_saturate;     // cost beats at or near the top of the range
    int p_left_area;    // extra areas on the superblock's left column
    bit full;           // every alternative at every 16x16 node
    bit shuffle;        // items in any order inside a node
    bit garbage;        // random bits in fields the engine ignores
    bit latency_gates;  // hold each area until the engine is idle
  } walk_cfg_t;

  function automatic walk_cfg_t default_walk();
    walk_cfg_t c;
    c.p_children = 60;
    c.p_area8 = 60;
    c.p_pair = 50;
    c.p_single_pair = 15;
    c.p_cost = 40;
    c.p_inter = 10;
    c.p_junk = 5;
    c.p_saturate = 3;
    c.p_left_area = 0;
    c.full = 0;
    c.shuffle = 1;
    c.garbage = 1;
    c.latency_gates = 0;
    return c;
  endfunction

  class area_c;
    int serial;
    sb_c sb;
    node_c node;
    int ax;
    int ay;
    int shape;
    bit inter;
    int distortion[4];
    int rate[4];
    int y_mode[4];
    logic [31:0] motion[4];
    luma_t recon;

    // filled in at the engine's boundary
    int tag = -1;
    int bank;
    int lambda;
    rates_t rates;
    int sb_index;
    bit started;
    bit complete;
    bit requested;
    bit returned;
    bit verdict_seen;
    longint first_cycle;
    longint last_cycle;
    longint request_cycle;
    longint response_cycle;
    longint verdict_cycle;
    bit expected_valid;
    logic [63:0] expected;
    int cost;
    chroma_t chroma;
    block_t pred_u[2];
    block_t pred_v[2];
    int extra_delay;
    bit measure_latency;
    bit after_node_start;

    function int blocks();
      return chroma_blocks(shape);
    endfunction

    function void chroma_origin(input int b, output int x0, output int y0);
      x0 = 4 * (ax / 2) + ((b == 1 && shape == SHAPE_HORZ4) ? 4 : 0);
      y0 = 4 * (ay / 2) + ((b == 1 && shape == SHAPE_VERT4) ? 4 : 0);
    endfunction

    function string describe();
      return $sformatf("area %0d (tag %0d, shape %0d at %0d,%0d, %s, sb %0d)", serial, tag, shape, ax, ay,
                       inter ? "inter" : "intra", sb_index);
    endfunction
  endclass

  class node_c;
    int level;
    int nx;
    int ny;
    int cost_partition[$];
    int cost_value[$];
    area_c areas[$];
    node_c children[$];
    sb_c sb;
    bit ended;
    bit verdict_seen;
    int winner;
    int best;

    function new(int level, int nx, int ny);
      this.level = level;
      this.nx = nx;
      this.ny = ny;
    endfunction

    // areas of this node and of every descendant
    function void collect_areas(ref area_c list[$]);
      foreach (areas[k]) list.push_back(areas[k]);
      foreach (children[k]) children[k].collect_areas(list);
    endfunction

    // Partition decision from the candidates that the walk produced
    function void decide();
      int part[64];
      int cost[64];
      int n = 0;
      foreach (cost_partition[k]) begin
        part[n] = cost_partition[k];
        cost[n] = cost_value[k];
        n++;
      end
      if (level == 0) begin
        foreach (areas[k]) begin
          part[n] = (areas[k].shape == SHAPE_SPLIT) ? 3 : (areas[k].shape == SHAPE_HORZ) ? 1 : 2;
          cost[n] = areas[k].cost;
          n++;
        end
      end else begin
        if (children.size() == 4) begin
          longint sum = 0;
          foreach (children[k]) sum += children[k].best;
          part[n] = 3;
          cost[n] = saturate(sum);
          n++;
        end
        if (level == 1) begin
          for (int shape = SHAPE_HORZ4; shape <= SHAPE_VERT4; shape++) begin
            longint sum = 0;
            bit first = 0;
            bit second = 0;
            foreach (areas[k]) begin
              if (areas[k].shape != shape) continue;
              if (areas[k].ax == 2 * nx && areas[k].ay == 2 * ny) first = 1;
              else second = 1;
              sum += areas[k].cost;
            end
            if (first && second) begin
              part[n] = (shape == SHAPE_HORZ4) ? 8 : 9;
              cost[n] = saturate(sum);
              n++;
            end
          end
        end
      end
      node_decision(n, part, cost, winner, best);
    endfunction

    function string describe();
      return $sformatf("node level %0d at %0d,%0d", level, nx, ny);
    endfunction
  endclass

  // One luma beat and what it means to the bench
  class beat_c;
    logic [255:0] data;
    sb_c sb;
    area_c area;
    bit area_first;
    bit area_last;
    node_c end_node;
    bit sb_start;
    bit stale;          // a beat before the first sb_start after a core reset
    bit gate;           // held until the engine is idle
  endclass

  class sb_c;
    int serial;
    bit col0;
    bit frame_start;
    plane_t u;
    plane_t v;
    column_t left_u;
    column_t left_v;
    int luma[64][64];
    beat_c beats[$];
    area_c areas[$];
    node_c root;

    // filled in at the engine's boundary
    int sb_index = -1;
    int stream_position = -1;
    bit luma_started;
    bit luma_ended;
    bit src_started;
    bit src_complete;
    longint src_first_cycle;
    longint src_done_cycle;
    longint luma_end_cycle;
    int areas_waiting;

    function int area_verdicts_missing();
      int n = 0;
      foreach (areas[k]) if (!areas[k].verdict_seen) n++;
      return n;
    endfunction
  endclass

  // Content and tables. They are class methods because Verilator copies a package
  // function into every caller, which made the bench too large to compile.
  class stimulus;

  static function void make_content(sb_c sb, sb_c previous, int flat_percent);
    int pattern[4][4];
    int level[4][4];
    int slope[4][4];
    int ku[4][4];
    int kv[4][4];
    int base_u[4][4];
    int base_v[4][4];
    int noise[4][4];
    for (int ry = 0; ry < 4; ry++)
      for (int rx = 0; rx < 4; rx++) begin
        pattern[ry][rx] = chance(flat_percent) ? 0 : between(1, 7);
        level[ry][rx] = between(64, 960);
        slope[ry][rx] = between(-24, 24);
        ku[ry][rx] = between(-24, 24);
        kv[ry][rx] = between(-24, 24);
        base_u[ry][rx] = between(200, 820);
        base_v[ry][rx] = between(200, 820);
        noise[ry][rx] = (pattern[ry][rx] == 0) ? 0 : between(0, 12);
      end

    // luma
    for (int k = 0; k < 4096; k++) begin
        int y = k / 64;
        int x = k % 64;
        int ry = y / 16;
        int rx = x / 16;
        int l = level[ry][rx];
        int s = slope[ry][rx];
        int value;
        case (pattern[ry][rx])
          0: value = l;
          1: value = l + s * (x % 16) - 8 * s;
          2: value = l + s * (y % 16) - 8 * s;
          3: value = ((x % 16) + (y % 16) < 14) ? l : 1023 - l;
          4: value = l + between(-200, 200);
          5: value = l + ((((x + 2 * y) % 12) < 6) ? 6 * s : -6 * s);
          6: value = (((x / 4) + (y / 4)) % 2 == 0) ? 0 : 1023;
          default: value = l + s * ((x % 16) - (y % 16));
        endcase
        if (noise[ry][rx] > 0) value += between(-noise[ry][rx], noise[ry][rx]);
        sb.luma[y][x] = clip10(value);
      end

    // chroma follows luma with a per-region slope, plus structure of its own
    for (int k = 0; k < 1024; k++) begin
        int y = k / 32;
        int x = k % 32;
        int ry = y / 8;
        int rx = x / 8;
        int avg = (sb.luma[2 * y][2 * x] + sb.luma[2 * y][2 * x + 1] + sb.luma[2 * y + 1][2 * x]
                   + sb.luma[2 * y + 1][2 * x + 1] + 2) / 4;
        int centred = avg - level[ry][rx];
        int nu = 0;
        int nv = 0;
        if (noise[ry][rx] > 0) begin
          nu = between(-noise[ry][rx], noise[ry][rx]);
          nv = between(-noise[ry][rx], noise[ry][rx]);
        end
        if (pattern[ry][rx] == 0) begin
          sb.u[y][x] = base_u[ry][rx];
          sb.v[y][x] = base_v[ry][rx];
        end else if (pattern[ry][rx] == 6) begin
          sb.u[y][x] = (avg > 511) ? 1023 : 0;
          sb.v[y][x] = (avg > 511) ? 0 : 1023;
        end else if (pattern[ry][rx] == 7) begin
          sb.u[y][x] = clip10(base_u[ry][rx] + 3 * slope[ry][rx] * ((x % 8) - 4) + nu);
          sb.v[y][x] = clip10(base_v[ry][rx] + 3 * slope[ry][rx] * ((y % 8) - 4) + nv);
        end else begin
          sb.u[y][x] = clip10(base_u[ry][rx] + (centred * ku[ry][rx]) / 16 + nu);
          sb.v[y][x] = clip10(base_v[ry][rx] + (centred * kv[ry][rx]) / 16 + nv);
        end
      end

    for (int y = 0; y < 32; y++) begin
      sb.left_u[y] = (previous != null) ? previous.u[y][31] : 0;
      sb.left_v[y] = (previous != null) ? previous.v[y][31] : 0;
    end
  endfunction

  static function void random_bank(output bank_t bank, input bit alpha_follows_v);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    // intra mode rates, CfL kept competitive
    for (int k = 0; k < 13 * 14; k++) begin
      int y = k / 14;
      int m = k % 14;
      bank[2 * y + m / 8][8 * (m % 8) +: 8] = 8'((m == 13) ? between(0, 40) : between(10, 200));
    end
    // alpha rates: the U context's best magnitude moves with V's sign
    for (int k = 0; k < 96; k++) begin
        int c = k / 16;
        int a = k % 16;
        int other = c % 3;
        int rate;
        if (!alpha_follows_v) rate = between(0, 120);
        else if (other == 0) rate = 6 * a + between(0, 4);
        else if (other == 1) rate = 10 * ((a > 7) ? a - 7 : 7 - a) + between(0, 4);
        else rate = 6 * (15 - a) + between(0, 4);
        bank[32 + 2 * c + a / 8][8 * (a % 8) +: 8] = 8'(rate);
      end
    for (int j = 0; j < 8; j++) bank[48][8 * j +: 8] = 8'(between(0, 60));
  endfunction

  // Many equal rates, so that ties decide
  static function void tie_bank(output bank_t bank);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    for (int r = 0; r < 26; r++) bank[r] = {8{8'd20}};
    for (int r = 32; r < 44; r++) bank[r] = {8{8'd5}};
    bank[48] = {8{8'd7}};
  endfunction

  // Each luma mode y makes chroma mode y the cheapest, so that the verdict costs that mode
  static function void steer_bank(output bank_t bank);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    for (int k = 0; k < 13 * 14; k++) begin
      int y = k / 14;
      int m = k % 14;
      bank[2 * y + m / 8][8 * (m % 8) +: 8] = 8'((m == y) ? 0 : 255);
    end
    for (int k = 0; k < 96; k++) bank[32 + 2 * (k / 16) + (k % 16) / 8][8 * (k % 8) +: 8] = 8'(between(0, 15));
    bank[48] = {8{8'd255}};
  endfunction

  // One intra chroma mode is the cheapest for every luma mode, so that each verdict costs it
  static function void one_mode_bank(output bank_t bank, input int mode);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    for (int k = 0; k < 13 * 14; k++) begin
      int y = k / 14;
      int m = k % 14;
      bank[2 * y + m / 8][8 * (m % 8) +: 8] = 8'((m == mode) ? 0 : 255);
    end
    for (int k = 0; k < 96; k++) bank[32 + 2 * (k / 16) + (k % 16) / 8][8 * (k % 8) +: 8] = 8'(between(0, 15));
    bank[48] = {8{8'd255}};
  endfunction

  // CfL with U sign ZERO and V sign NEG (joint sign 0) is the cheapest for every luma mode
  static function void zero_sign_bank(output bank_t bank);
    for (int r = 0; r < 256; r++) begin
      bank[r][63:32] = random32();
      bank[r][31:0] = random32();
    end
    for (int k = 0; k < 13 * 14; k++) begin
      int y = k / 14;
      int m = k % 14;
      bank[2 * y + m / 8][8 * (m % 8) +: 8] = 8'((m == 13) ? 0 : 255);
    end
    for (int k = 0; k < 96; k++) bank[32 + 2 * (k / 16) + (k % 16) / 8][8 * (k % 8) +: 8] = 8'(between(0, 15));
    bank[48] = {{7{8'd255}}, 8'd0};
  endfunction

  // Chroma of independent random samples, so that edge differences take every value
  static function void noisy_chroma(sb_c sb);
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++) begin
        sb.u[y][x] = below(1024);
        sb.v[y][x] = below(1024);
      end
  endfunction

  endclass

  // Walk generation

  class walk_builder;
    walk_cfg_t cfg;
    sb_c sb;
    int area_serial;
    bit first_beat;

    function logic [255:0] common_bits(logic [255:0] b);
      if (cfg.garbage) b[251] = random32() & 1;
      else b[251] = 0;
      b[253] = 0;
      b[252] = 0;
      if (first_beat) begin
        b[253] = 1;
        b[252] = sb.frame_start;
        b[251] = sb.col0;
      end
      return b;
    endfunction

    function beat_c add_beat(logic [255:0] data);
      beat_c beat = new();
      beat.data = common_bits(data);
      beat.sb = sb;
      beat.sb_start = first_beat;
      first_beat = 0;
      sb.beats.push_back(beat);
      return beat;
    endfunction

    function void add_junk();
      logic [255:0] b;
      for (int k = 0; k < 8; k++) b[32 * k +: 32] = random32();
      b[255:254] = 2'd3;
      void'(add_beat(b));
    endfunction

    function int cost_range(int level);
      case (level)
        0: return between(2000, 30000);
        1: return between(10000, 120000);
        2: return between(50000, 500000);
        default: return between(200000, 2000000);
      endcase
    endfunction

    function void add_cost(node_c node);
      int partition;
      int cost;
      int choices0[3] = '{0, 1, 2};
      int choices[9] = '{0, 1, 2, 4, 5, 6, 7, 8, 9};
      logic [255:0] b;
      partition = (node.level == 0) ? choices0[below(3)] : choices[below(9)];
      cost = cost_range(node.level);
      if (chance(cfg.p_saturate)) cost = chance(50) ? COST_MAX : COST_MAX - below(4000);
      if (node.cost_value.size() > 0 && chance(30)) cost = node.cost_value[0];
      node.cost_partition.push_back(partition);
      node.cost_value.push_back(cost);
      b = cost_beat(cost, node.level, node.nx, node.ny, partition);
      if (cfg.garbage)
        for (int k = 36; k < 251; k++) b[k] = random32() & 1;
      void'(add_beat(b));
    endfunction

    function area_c make_area(node_c node, int shape, int ax, int ay);
      area_c a = new();
      int subs = shape_subs(shape);
      a.serial = area_serial++;
      a.sb = sb;
      a.node = node;
      a.shape = shape;
      a.ax = ax;
      a.ay = ay;
      a.inter = chance(cfg.p_inter);
      for (int s = 0; s < 4; s++) begin
        a.distortion[s] = chance(5) ? between(0, 65535) : between(0, 3000);
        a.rate[s] = chance(5) ? between(0, 4095) : between(0, 1500);
        a.y_mode[s] = below(16);
        a.motion[s] = random32();
      end
      a.y_mode[subs - 1] = a.inter ? between(13, 15) : below(13);
      for (int k = 0; k < 256; k++) begin
          int r = k / 16;
          int c = k % 16;
          int ly = 4 * ay + r;
          int lx = 4 * ax + c;
          a.recon[r][c] = (ly < 64 && lx < 64) ? clip10(sb.luma[ly][lx] + between(-2, 2)) : 0;
        end
      node.areas.push_back(a);
      sb.areas.push_back(a);
      return a;
    endfunction

    function void emit_area(area_c a);
      int subs = shape_subs(a.shape);
      int units = shape_units(a.shape);
      for (int s = 0; s < subs; s++)
        for (int u = 0; u < units; u++) begin
          int dx;
          int dy;
          logic [159:0] recon;
          logic [255:0] b;
          beat_c beat;
          bit last_unit = (u == units - 1);
          unit_offset(a.shape, s, u, dx, dy);
          for (int y = 0; y < 4; y++)
            for (int x = 0; x < 4; x++)
              recon[10 * (4 * y + x) +: 10] = 10'(a.recon[4 * dy + y][4 * dx + x]);
          if (last_unit)
            b = unit_beat(recon, a.distortion[s], a.rate[s], a.y_mode[s], a.motion[s], a.ax, a.ay, a.shape,
                          s, u, 1, s == subs - 1);
          else if (cfg.garbage)
            b = unit_beat(recon, int'(random32() & 16'hFFFF), int'(random32() & 12'hFFF), below(16), random32(),
                          a.ax, a.ay, a.shape, s, u, 0, s == subs - 1);
          else
            b = unit_beat(recon, 0, 0, 0, 0, a.ax, a.ay, a.shape, s, u, 0, s == subs - 1);
          if (cfg.garbage)
            for (int k = 241; k < 251; k++) b[k] = random32() & 1;
          beat = add_beat(b);
          beat.area = a;
          beat.area_first = (s == 0 && u == 0);
          beat.area_last = (s == subs - 1 && last_unit);
          beat.gate = cfg.latency_gates && beat.area_first;
        end
    endfunction

    // item codes inside a node: 0 child k, 1 area k, 2 cost
    function void walk_node(node_c node);
      int kinds[$];
      int refs[$];
      area_c node_areas[$];
      int costs;
      logic [255:0] b;
      beat_c end_b;

      node.sb = sb;
      if (node.level > 0) begin
        bit with_children = (node.level > 1) || cfg.full || chance(cfg.p_children);
        if (with_children) begin
          int step = (node.level == 3) ? 4 : (node.level == 2) ? 2 : 1;
          for (int k = 0; k < 4; k++) begin
            node_c child = new(node.level - 1, node.nx + step * (k % 2), node.ny + step * (k / 2));
            node.children.push_back(child);
          end
        end
      end

      // deferred areas
      if (node.level == 0) begin
        for (int shape = SHAPE_SPLIT; shape <= SHAPE_VERT; shape++)
          if (cfg.full || chance(cfg.p_area8) || (cfg.p_left_area > 0 && node.nx == 0 && chance(cfg.p_left_area)))
            node_areas.push_back(make_area(node, shape, 2 * node.nx, 2 * node.ny));
      end else if (node.level == 1) begin
        for (int shape = SHAPE_HORZ4; shape <= SHAPE_VERT4; shape++)
          if (cfg.full || chance(cfg.p_pair) || (cfg.p_left_area > 0 && node.nx == 0 && chance(cfg.p_left_area))) begin
            bit only_one = !cfg.full && chance(cfg.p_single_pair);
            node_areas.push_back(make_area(node, shape, 2 * node.nx, 2 * node.ny));
            if (!only_one)
              node_areas.push_back(make_area(node, shape, 2 * node.nx + ((shape == SHAPE_VERT4) ? 2 : 0),
                                             2 * node.ny + ((shape == SHAPE_HORZ4) ? 2 : 0)));
          end
      end

      costs = 0;
      if (chance(cfg.p_cost)) costs = chance(30) ? 2 : 1;

      foreach (node.children[k]) begin
        kinds.push_back(0);
        refs.push_back(k);
      end
      foreach (node_areas[k]) begin
        int at = cfg.shuffle ? below(kinds.size() + 1) : kinds.size();
        kinds.insert(at, 1);
        refs.insert(at, k);
      end
      for (int k = 0; k < costs; k++) begin
        int at = cfg.shuffle ? below(kinds.size() + 1) : kinds.size();
        kinds.insert(at, 2);
        refs.insert(at, k);
      end

      foreach (kinds[k]) begin
        if (chance(cfg.p_junk) && !first_beat) add_junk();
        case (kinds[k])
          0: walk_node(node.children[refs[k]]);
          1: emit_area(node_areas[refs[k]]);
          default: add_cost(node);
        endcase
      end

      b = end_beat(node.level, node.nx, node.ny);
      if (cfg.garbage) begin
        for (int k = 0; k < 24; k++) b[k] = random32() & 1;
        for (int k = 32; k < 251; k++) b[k] = random32() & 1;
      end
      end_b = add_beat(b);
      end_b.end_node = node;
      node.ended = 0;
    endfunction

    // Walk with one 16x16 node of areas: the lower 16x8 area, then the upper one, in the first node
    function void build_corner(sb_c target, walk_cfg_t c, ref int serial);
      cfg = c;
      sb = target;
      area_serial = serial;
      first_beat = 1;
      sb.root = new(3, 0, 0);
      corner_node(sb.root);
      serial = area_serial;
    endfunction

    function void corner_node(node_c node);
      beat_c end_b;
      node.sb = sb;
      if (node.level > 1) begin
        int step = (node.level == 3) ? 4 : 2;
        for (int k = 0; k < 4; k++) begin
          node_c child = new(node.level - 1, node.nx + step * (k % 2), node.ny + step * (k / 2));
          node.children.push_back(child);
          corner_node(child);
        end
      end else if (node.nx == 0 && node.ny == 0) begin
        emit_area(make_area(node, SHAPE_HORZ4, 0, 2));
        emit_area(make_area(node, SHAPE_HORZ4, 0, 0));
      end
      end_b = add_beat(end_beat(node.level, node.nx, node.ny));
      end_b.end_node = node;
    endfunction

    // Walk with a cost beat alone in the first 16x16 node and areas in the second, which opens
    // with the area that covers its chroma block lead (0 and 2 4x4, 4 and 5 8x4, 6 4x8). With
    // tail set, the last 16x16 node holds a pair of 16x8 areas as well.
    function void build_second_node(sb_c target, walk_cfg_t c, ref int serial, input int lead, input bit tail);
      cfg = c;
      sb = target;
      area_serial = serial;
      first_beat = 1;
      sb.root = new(3, 0, 0);
      second_node(sb.root, lead, tail);
      serial = area_serial;
    endfunction

    function void second_node(node_c node, int lead, bit tail);
      beat_c end_b;
      node.sb = sb;
      if (node.level > 1 || (node.level == 1 && node.nx == 2 && node.ny == 0 && (lead == 0 || lead == 2))) begin
        int step = (node.level == 3) ? 4 : (node.level == 2) ? 2 : 1;
        for (int k = 0; k < 4; k++) begin
          node_c child = new(node.level - 1, node.nx + step * (k % 2), node.ny + step * (k / 2));
          node.children.push_back(child);
          second_node(child, lead, tail);
        end
      end else if (node.level == 1 && node.nx == 0 && node.ny == 0) begin
        add_cost(node);
      end else if (node.level == 1 && node.nx == 2 && node.ny == 0) begin
        case (lead)
          4: begin
            emit_area(make_area(node, SHAPE_HORZ4, 4, 0));
            emit_area(make_area(node, SHAPE_HORZ4, 4, 2));
          end
          5: begin
            emit_area(make_area(node, SHAPE_HORZ4, 4, 2));
            emit_area(make_area(node, SHAPE_HORZ4, 4, 0));
          end
          default: begin
            emit_area(make_area(node, SHAPE_VERT4, 4, 0));
            emit_area(make_area(node, SHAPE_VERT4, 6, 0));
          end
        endcase
      end else if (node.level == 1 && node.nx == 6 && node.ny == 6 && tail) begin
        emit_area(make_area(node, SHAPE_HORZ4, 12, 12));
        emit_area(make_area(node, SHAPE_HORZ4, 12, 14));
      end else if (node.level == 0 && node.nx == 2 && node.ny == lead / 2) begin
        emit_area(make_area(node, SHAPE_SPLIT, 4, 2 * node.ny));
        emit_area(make_area(node, SHAPE_HORZ, 4, 2 * node.ny));
      end
      end_b = add_beat(end_beat(node.level, node.nx, node.ny));
      end_b.end_node = node;
    endfunction

    // Walk with one SPLIT area, all intra or all inter, in each 8x8 node of the left column
    function void build_column(sb_c target, walk_cfg_t c, ref int serial, input bit inter);
      cfg = c;
      sb = target;
      area_serial = serial;
      first_beat = 1;
      sb.root = new(3, 0, 0);
      column_node(sb.root, inter);
      serial = area_serial;
    endfunction

    function void column_node(node_c node, bit inter);
      beat_c end_b;
      node.sb = sb;
      if (node.level > 1 || (node.level == 1 && node.nx == 0)) begin
        int step = (node.level == 3) ? 4 : (node.level == 2) ? 2 : 1;
        for (int k = 0; k < 4; k++) begin
          node_c child = new(node.level - 1, node.nx + step * (k % 2), node.ny + step * (k / 2));
          node.children.push_back(child);
          column_node(child, inter);
        end
      end else if (node.level == 0 && node.nx == 0) begin
        area_c a = make_area(node, SHAPE_SPLIT, 0, 2 * node.ny);
        a.inter = inter;
        a.y_mode[3] = inter ? between(13, 15) : below(13);
        emit_area(a);
      end
      end_b = add_beat(end_beat(node.level, node.nx, node.ny));
      end_b.end_node = node;
    endfunction

    function void build(sb_c target, walk_cfg_t c, ref int serial);
      cfg = c;
      sb = target;
      area_serial = serial;
      first_beat = 1;
      sb.root = new(3, 0, 0);
      walk_node(sb.root);
      serial = area_serial;
    endfunction
  endclass

  function automatic bit row_used(int row);
    return (row < 26) || (row >= 32 && row < 44) || (row == 48);
  endfunction

  // Ring packets

  localparam int EXPECT_SERVED = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int CMD_WRITE = 1;
  localparam int CMD_TABLE = 2;
  localparam int CMD_READ = 3;

  localparam int REG_CONTROL = 0;
  localparam int REG_LAMBDA0 = 1;
  localparam int REG_LAMBDA1 = 2;
  localparam int REG_TABLE_VALID = 3;
  localparam int REG_STATUS = 4;

  class ring_pkt_c;
    int id;
    logic [7:0] bytes[11];
    int cmd;
    int bank;
    int regnum;
    logic [63:0] data;
    bit addressed;
    int expect_outcome = EXPECT_EITHER;
    bit check_read;
    logic [63:0] read_value;
    logic [63:0] read_mask;
    longint start_cycle = -1;
    longint out_cycle = -1;
    longint answer_cycle = -1;  // core cycle in which the bench saw byte 0 come back
    bit sent;
    bit done;
    bit served;
    bit refused;
    bit lost;
    bit truncated;
    bit complete_in;        // every byte reached the node while it was out of reset
    logic [63:0] rdata;
    int rdata_count;

    function new(int cmd, int bank, int regnum, logic [63:0] data, int hop = 0, bit pre_served = 0,
                 bit pre_refused = 0);
      this.cmd = cmd;
      this.bank = bank;
      this.regnum = regnum;
      this.data = data;
      bytes[0] = {1'b1, pre_served, pre_refused, 5'(hop)};
      bytes[1] = {3'b000, 1'(bank), 4'(cmd)};
      bytes[2] = 8'(regnum);
      for (int k = 0; k < 8; k++) bytes[3 + k] = data[8 * k +: 8];
      addressed = (hop == 0) && !pre_served && !pre_refused;
    endfunction

    function string describe();
      return $sformatf("packet %0d (cmd %0d bank %0d reg 0x%02h data 0x%016h hop %0d)", id, cmd, bank, regnum,
                       data, bytes[0][4:0]);
    endfunction
  endclass

  class ring_op_c;
    int kind;
    int cmd;
    int bank;
    int regnum;
    logic [63:0] data;
    int expect_outcome = EXPECT_SERVED;
    bank_t rows;
    int lambda_value;
    bit arm;
    bit done;
    logic [63:0] value;
    ring_pkt_c pkt;

    function new(int kind);
      this.kind = kind;
    endfunction
  endclass

endpackage
