// Luma intake

module luma_intake (
  input  logic         clk,
  input  logic         rst,

  input  logic         luma_valid,
  input  logic [255:0] luma_data,
  output logic         luma_ready,

  input  logic         cfg_accepting,
  input  logic         cfg_active_bank,
  input  logic         cfg_swap_armed,
  input  logic [1:0]   cfg_table_valid,
  input  logic [15:0]  lambda0_next,
  input  logic [15:0]  lambda1_next,
  output logic         intake_claim,
  output logic         intake_claim_bank,
  output logic         intake_swap_take,
  output logic         intake_area_open,
  output logic         intake_area_bank,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_kind,
  output logic [6:0]   job_tag,
  output logic [2:0]   job_shape,
  output logic [2:0]   job_bx,
  output logic [2:0]   job_by,
  output logic [3:0]   job_node,
  output logic [11:0]  job_sb,
  output logic         job_sb_col0,
  output logic         job_bank,
  output logic         job_inter,
  output logic [3:0]   job_y_mode,
  output logic [22:0]  job_luma_cost,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [1:0]   ev_kind,
  output logic [1:0]   ev_level,
  output logic [2:0]   ev_node_x,
  output logic [2:0]   ev_node_y,
  output logic [3:0]   ev_partition,
  output logic [23:0]  ev_cost,
  output logic [6:0]   ev_tag,
  output logic [2:0]   ev_shape,
  input  logic         cmp_area_free,

  output logic [415:0] area_l,
  output logic [127:0] area_motion,
  output logic [17:0]  area_sum,
  output logic         done_valid,
  output logic [6:0]   done_tag,
  output logic [2:0]   done_shape,
  output logic         done_intra,

  output logic         slot_take,
  output logic         open_valid,
  output logic [6:0]   open_tag,
  output logic         open_split,
  input  logic [8:0]   slots_used,

  output logic         inter_push,
  output logic [6:0]   inter_push_tag,
  output logic [3:0]   inter_push_ax,
  output logic [3:0]   inter_push_ay,
  output logic [2:0]   inter_push_shape,
  output logic [11:0]  inter_push_sb,
  output logic         inter_push_bank,
  output logic [22:0]  inter_push_cost,
  input  logic [3:0]   inter_count,

  output logic         walk_end,
  input  logic         sb_release
);

  // Queue depths; superblocks started and not released, as in the source store
  localparam int JOB_DEPTH  = 4;
  localparam int EV_DEPTH   = 4;
  localparam int WALK_DEPTH = 4;

  localparam logic [1:0] JOB_OPEN  = 2'd0;
  localparam logic [1:0] JOB_READY = 2'd1;
  localparam logic [1:0] JOB_NODE  = 2'd2;
  localparam logic [1:0] EV_COST   = 2'd0;
  localparam logic [1:0] EV_END    = 2'd1;
  localparam logic [1:0] EV_AREA   = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  tag;
    logic [2:0]  shape;
    logic [2:0]  bx;
    logic [2:0]  by;
    logic [3:0]  node;
    logic [11:0] sb;
    logic        col0;
    logic        bank;
    logic        inter;
    logic [3:0]  y_mode;
    logic [22:0] luma_cost;
  } job_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  level;
    logic [2:0]  node_x;
    logic [2:0]  node_y;
    logic [3:0]  partition;
    logic [23:0] cost;
    logic [6:0]  tag;
    logic [2:0]  shape;
  } event_t;

  // Port register
  logic         ready_q;
  logic         beat_valid;
  logic [255:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= luma_valid & luma_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat <= luma_data;
  end

  assign luma_ready = ready_q & ~rst;

  // Beat fields
  logic [1:0]  f_kind;
  logic        f_sb_start;
  logic        f_frame_start;
  logic        f_col0;
  logic [15:0] f_distortion;
  logic [11:0] f_rate;
  logic [3:0]  f_y_mode;
  logic [31:0] f_motion;
  logic [3:0]  f_ax;
  logic [3:0]  f_ay;
  logic [2:0]  f_shape;
  logic [1:0]  f_sub;
  logic [1:0]  f_unit;
  logic        f_last_unit;
  logic        f_last_sub;
  logic [23:0] f_cost;
  logic [1:0]  f_level;
  logic [2:0]  f_node_x;
  logic [2:0]  f_node_y;
  logic [3:0]  f_partition;

  assign f_kind        = beat[255:254];
  assign f_sb_start    = beat[253];
  assign f_frame_start = beat[252];
  assign f_col0        = beat[251];
  assign f_distortion  = beat[175:160];
  assign f_rate        = beat[187:176];
  assign f_y_mode      = beat[191:188];
  assign f_motion      = beat[223:192];
  assign f_ax          = beat[227:224];
  assign f_ay          = beat[231:228];
  assign f_shape       = beat[234:232];
  assign f_sub         = beat[236:235];
  assign f_unit        = beat[238:237];
  assign f_last_unit   = beat[239];
  assign f_last_sub    = beat[240];
  assign f_cost        = beat[23:0];
  assign f_level       = beat[25:24];
  assign f_node_x      = beat[28:26];
  assign f_node_y      = beat[31:29];
  assign f_partition   = beat[35:32];

  // Superblock state
  logic        in_sb_q;
  logic [11:0] sb_q;
  logic        col0_q;
  logic [2:0]  unreleased_q;

  // Beat classification
  logic s1_take;
  logic s1_sb_start;
  logic s1_unit;
  logic s1_cost;
  logic s1_end;
  logic s1_first;
  logic s1_last;
  logic s1_sub_first;
  logic s1_last_unit;
  logic s1_end64;
  logic s1_end16;
  logic s1_intra;
  logic s1_inter_last;

  assign s1_take      = beat_valid & (f_kind != 2'd3) & (in_sb_q | f_sb_start);
  assign s1_sb_start  = s1_take & f_sb_start;
  assign s1_unit      = s1_take & (f_kind == 2'd0);
  assign s1_cost      = s1_take & (f_kind == 2'd1);
  assign s1_end       = s1_take & (f_kind == 2'd2);
  assign s1_first     = s1_unit & (f_sub == 2'd0) & (f_unit == 2'd0);
  assign s1_last      = s1_unit & f_last_sub & f_last_unit;
  assign s1_sub_first = s1_unit & (f_unit == 2'd0);
  assign s1_last_unit = s1_unit & f_last_unit;
  assign s1_end64     = s1_end & (f_level == 2'd3);
  assign s1_end16     = s1_end & (f_level == 2'd1);
  assign s1_intra     = f_y_mode < 4'd13;
  assign s1_inter_last = s1_last & ~s1_intra;

  logic [11:0] beat_sb;
  logic        beat_col0;
  logic        in_sb_next;

  assign beat_sb    = f_sb_start ? sb_q + 12'd1 : sb_q;
  assign beat_col0  = f_sb_start ? f_col0 : col0_q;
  assign in_sb_next = s1_end64 ? 1'b0 : (s1_sb_start | in_sb_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sb_q <= 1'b0;
      sb_q    <= 12'hfff;
      col0_q  <= 1'b0;
    end else begin
      in_sb_q <= in_sb_next;
      if (s1_sb_start) begin
        sb_q   <= beat_sb;
        col0_q <= f_col0;
      end
    end
  end

  // Count superblocks started and not yet released
  always_ff @(posedge clk) begin
    if (rst) begin
      unreleased_q <= 3'd0;
    end else begin
      unreleased_q <= unreleased_q + {2'b0, s1_sb_start} - {2'b0, sb_release};
    end
  end

  assign walk_end = s1_end64;

  // Rate bank and swap
  logic swap_now;
  logic bank_now;
  logic area_bank_q;
  logic beat_bank;

  assign swap_now  = s1_sb_start & f_frame_start & cfg_swap_armed & cfg_table_valid[~cfg_active_bank] & ~intake_swap_take;
  assign bank_now  = cfg_active_bank ^ intake_swap_take ^ swap_now;
  assign beat_bank = s1_first ? bank_now : area_bank_q;

  assign intake_claim      = s1_first | swap_now;
  assign intake_claim_bank = bank_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_swap_take <= 1'b0;
      intake_area_open <= 1'b0;
      intake_area_bank <= 1'b0;
      area_bank_q      <= 1'b0;
    end else begin
      intake_swap_take <= swap_now;
      intake_area_open <= s1_first;
      intake_area_bank <= bank_now;
      if (s1_first) begin
        area_bank_q <= bank_now;
      end
    end
  end

  // Area tags
  logic [6:0] next_tag_q;
  logic [6:0] area_tag_q;
  logic [6:0] beat_tag;
  logic [7:0] open_areas_q;

  assign beat_tag = s1_first ? next_tag_q : area_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag_q   <= 7'd0;
      area_tag_q   <= 7'd0;
      open_areas_q <= 8'd0;
    end else begin
      if (s1_first) begin
        next_tag_q <= next_tag_q + 7'd1;
        area_tag_q <= next_tag_q;
      end
      open_areas_q <= open_areas_q + {7'b0, s1_first} - {7'b0, cmp_area_free};
    end
  end

  assign slot_take  = s1_sub_first;
  assign open_valid = s1_first;
  assign open_tag   = next_tag_q;
  assign open_split = f_shape == 3'd0;

  // Unit position inside the area's chroma values
  logic [1:0] unit_x;
  logic [1:0] unit_y;
  logic       half;

  always_comb begin
    case (f_shape)
      3'd0: begin
        unit_x = {1'b0, f_sub[0]};
        unit_y = {1'b0, f_sub[1]};
      end
      3'd1, 3'd3: begin
        unit_x = f_unit;
        unit_y = f_sub;
      end
      default: begin
        unit_x = f_sub;
        unit_y = f_unit;
      end
    endcase
  end

  assign half = unit_x[1] | unit_y[1];

  // Subsample the unit: L = 2 x sum of each 2x2
  logic [12:0] unit_l [4];
  logic [4:0]  unit_index [4];

  for (genvar p = 0; p < 4; p++) begin : g_subsample
    localparam int X = 2 * (p % 2);
    localparam int Y = 2 * (p / 2);
    localparam logic [1:0] POSITION = p;
    logic [11:0] total;
    assign total = {2'b0, beat[10*(4*Y+X) +: 10]} + {2'b0, beat[10*(4*Y+X+1) +: 10]}
                 + {2'b0, beat[10*(4*Y+X+4) +: 10]} + {2'b0, beat[10*(4*Y+X+5) +: 10]};
    assign unit_l[p]     = {total, 1'b0};
    assign unit_index[p] = {half, unit_y[0], POSITION[1], unit_x[0], POSITION[0]};
  end

  // Open area's L values and motion
  logic [12:0] l_q [32];
  logic [31:0] motion_q [4];

  always_ff @(posedge clk) begin
    if (s1_unit) begin
      for (int p = 0; p < 4; p++) begin
        l_q[unit_index[p]] <= unit_l[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_last_unit) begin
      motion_q[f_sub] <= f_motion;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_area_l
    assign area_l[13*i +: 13] = l_q[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_area_motion
    assign area_motion[32*i +: 32] = motion_q[i];
  end

  // Jobs and events of the beat
  logic   s1_job_valid;
  job_t   s1_job;
  logic   s1_ev_valid;
  event_t s1_ev;
  logic [2:0] block_x;
  logic [2:0] block_y;
  logic       area_big;
  logic [3:0] area_partition;

  assign block_x  = f_ax[3:1];
  assign block_y  = f_ay[3:1];
  assign area_big = f_shape >= 3'd3;

  always_comb begin
    case (f_shape)
      3'd0:    area_partition = 4'd3;
      3'd1:    area_partition = 4'd1;
      3'd2:    area_partition = 4'd2;
      3'd3:    area_partition = 4'd8;
      default: area_partition = 4'd9;
    endcase
  end

  always_comb begin
    s1_job_valid    = s1_first | s1_last | s1_end16;
    s1_job.kind     = s1_end16 ? JOB_NODE : (s1_first ? JOB_OPEN : JOB_READY);
    s1_job.tag      = beat_tag;
    s1_job.shape    = s1_end16 ? 3'd0 : f_shape;
    s1_job.bx       = s1_end16 ? f_node_x : block_x;
    s1_job.by       = s1_end16 ? f_node_y : block_y;
    s1_job.node     = {s1_job.by[2], s1_job.bx[2], s1_job.by[1], s1_job.bx[1]};
    s1_job.sb       = beat_sb;
    s1_job.col0     = beat_col0;
    s1_job.bank     = beat_bank;
    s1_job.inter    = s1_last & ~s1_intra;
    s1_job.y_mode   = s1_last ? f_y_mode : 4'd0;
    s1_job.luma_cost = 23'd0;
  end

  always_comb begin
    s1_ev_valid     = s1_cost | s1_end | s1_last;
    s1_ev.kind      = s1_cost ? EV_COST : (s1_end ? EV_END : EV_AREA);
    s1_ev.level     = s1_last ? {1'b0, area_big} : f_level;
    s1_ev.node_x    = s1_last ? {block_x[2:1], block_x[0] & ~area_big} : f_node_x;
    s1_ev.node_y    = s1_last ? {block_y[2:1], block_y[0] & ~area_big} : f_node_y;
    s1_ev.partition = s1_cost ? f_partition : (s1_last ? area_partition : 4'd0);
    s1_ev.cost      = s1_cost ? f_cost : 24'd0;
    s1_ev.tag       = s1_last ? beat_tag : 7'd0;
    s1_ev.shape     = s1_last ? f_shape : 3'd0;
  end

  // Second stage
  logic        s2_unit;
  logic [12:0] s2_l [4];
  logic        s2_first;
  logic        s2_big;
  logic        s2_last;
  logic        s2_last_unit;
  logic        s2_first_sub;
  logic        s2_intra;
  logic [6:0]  s2_tag;
  logic [2:0]  s2_shape;
  logic [3:0]  s2_ax;
  logic [3:0]  s2_ay;
  logic        s2_bank;
  logic [21:0] s2_rate_low [2];
  logic [21:0] s2_rate_high [2];
  logic [15:0] s2_distortion;
  logic        s2_job_valid;
  job_t        s2_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_unit      <= 1'b0;
      s2_last      <= 1'b0;
      s2_last_unit <= 1'b0;
    end else begin
      s2_unit      <= s1_unit;
      s2_last      <= s1_last;
      s2_last_unit <= s1_last_unit;
    end
  end

  always_ff @(posedge clk) begin
    s2_l          <= unit_l;
    s2_first      <= s1_first;
    s2_big        <= area_big;
    s2_first_sub  <= f_sub == 2'd0;
    s2_intra      <= s1_intra;
    s2_tag        <= beat_tag;
    s2_shape      <= f_shape;
    s2_ax         <= f_ax;
    s2_ay         <= f_ay;
    s2_bank       <= beat_bank;
    s2_distortion <= f_distortion;
  end

  // Running sum of L, started at n/2 for the average's rounding
  logic [17:0] sum_q;
  logic [17:0] sum_base;

  assign sum_base = s2_first ? (s2_big ? 18'd16 : 18'd8) : sum_q;

  always_ff @(posedge clk) begin
    if (s2_unit) begin
      sum_q <= sum_base + {5'b0, s2_l[0]} + {5'b0, s2_l[1]} + {5'b0, s2_l[2]} + {5'b0, s2_l[3]};
    end
  end

  assign area_sum   = sum_q;
  assign done_valid = s2_unit & s2_last;
  assign done_tag   = s2_tag;
  assign done_shape = s2_shape;
  assign done_intra = s2_intra;

  // Lambda times rate in two halves, for both banks, because the area's bank is known only
  // from this beat on. The copy takes the register's next value, so that a write served in
  // the cycle a beat is taken weighs that beat as well.
  logic [15:0] lambda0_q;
  logic [15:0] lambda1_q;

  always_ff @(posedge clk) begin
    lambda0_q <= lambda0_next;
    lambda1_q <= lambda1_next;
  end

  always_ff @(posedge clk) begin
    s2_rate_low[0]  <= lambda0_q * f_rate[5:0];
    s2_rate_high[0] <= lambda0_q * f_rate[11:6];
    s2_rate_low[1]  <= lambda1_q * f_rate[5:0];
    s2_rate_high[1] <= lambda1_q * f_rate[11:6];
  end

  // Distortion and weighted rate of the sub-block
  logic [30:0] part_sum;

  assign part_sum = {3'b0, s2_rate_high[s2_bank], 6'b0} + {9'b0, s2_rate_low[s2_bank]} + {7'b0, s2_distortion, 8'b0};

  logic        s3_last;
  logic        s3_last_unit;
  logic        s3_first_sub;
  logic        s3_intra;
  logic [22:0] s3_part;
  logic [3:0]  s3_ax;
  logic [3:0]  s3_ay;
  logic        s3_job_valid;
  job_t        s3_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_last      <= 1'b0;
      s3_last_unit <= 1'b0;
    end else begin
      s3_last      <= s2_last;
      s3_last_unit <= s2_last_unit;
    end
  end

  always_ff @(posedge clk) begin
    s3_first_sub  <= s2_first_sub;
    s3_intra      <= s2_intra;
    s3_part       <= part_sum[30:8];
    s3_ax         <= s2_ax;
    s3_ay         <= s2_ay;
  end

  // Third stage: luma cost of the sub-block added to the area
  logic [22:0] cost_q;
  logic [22:0] cost_base;
  logic [22:0] cost_next;

  assign cost_base = s3_first_sub ? 23'd0 : cost_q;
  assign cost_next = cost_base + s3_part;

  always_ff @(posedge clk) begin
    if (s3_last_unit) begin
      cost_q <= cost_next;
    end
  end

  assign inter_push       = s3_last & ~s3_intra;
  assign inter_push_tag   = s3_job.tag;
  assign inter_push_ax    = s3_ax;
  assign inter_push_ay    = s3_ay;
  assign inter_push_shape = s3_job.shape;
  assign inter_push_sb    = s3_job.sb;
  assign inter_push_bank  = s3_job.bank;
  assign inter_push_cost  = cost_next;

  // Jobs leave in beat order; a ready job waits for its luma cost in stage 3
  logic job_push_s1;
  logic job_push_s2;
  logic job_push_s3;
  logic job_push;
  job_t job_entry;

  assign job_push_s3 = s3_job_valid;
  assign job_push_s2 = ~s3_job_valid & s2_job_valid & (s2_job.kind != JOB_READY);
  assign job_push_s1 = ~s3_job_valid & ~s2_job_valid & s1_job_valid & (s1_job.kind != JOB_READY);
  assign job_push    = job_push_s1 | job_push_s2 | job_push_s3;

  always_comb begin
    if (job_push_s3) begin
      job_entry = s3_job;
      if (s3_job.kind == JOB_READY) begin
        job_entry.luma_cost = cost_next;
      end
    end else if (job_push_s2) begin
      job_entry = s2_job;
    end else begin
      job_entry = s1_job;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_job_valid <= 1'b0;
      s3_job_valid <= 1'b0;
    end else begin
      s2_job_valid <= s1_job_valid & ~job_push_s1;
      s3_job_valid <= s2_job_valid & ~job_push_s2;
    end
  end

  always_ff @(posedge clk) begin
    s2_job <= s1_job;
    s3_job <= s2_job;
  end

  // Job queue: a head register at the port and a ring behind it, so that job_ready only
  // loads the head
  job_t       job_q;
  job_t       job_ring [JOB_DEPTH-1];
  logic [1:0] job_write_q;
  logic [1:0] job_read_q;
  logic [1:0] job_stored_q;
  logic [2:0] job_count_q;
  logic       job_valid_q;
  logic       job_pop;
  logic       job_head_load;
  logic       job_to_ring;
  logic       job_from_ring;

  assign job_pop       = job_valid_q & job_ready;
  assign job_head_load = ~job_valid_q | job_ready;
  assign job_from_ring = job_head_load & (job_stored_q != 2'd0);
  assign job_to_ring   = job_push & ~(job_head_load & (job_stored_q == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count_q  <= 3'd0;
      job_valid_q  <= 1'b0;
      job_write_q  <= 2'd0;
      job_read_q   <= 2'd0;
      job_stored_q <= 2'd0;
    end else begin
      job_count_q  <= job_count_q + {2'b0, job_push} - {2'b0, job_pop};
      job_stored_q <= job_stored_q + {1'b0, job_to_ring} - {1'b0, job_from_ring};
      if (job_head_load) begin
        job_valid_q <= (job_stored_q != 2'd0) | job_push;
      end
      if (job_to_ring) begin
        job_write_q <= (job_write_q == 2'(JOB_DEPTH - 2)) ? 2'd0 : job_write_q + 2'd1;
      end
      if (job_from_ring) begin
        job_read_q <= (job_read_q == 2'(JOB_DEPTH - 2)) ? 2'd0 : job_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_ring[job_write_q] <= job_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (job_head_load) begin
      job_q <= (job_stored_q != 2'd0) ? job_ring[job_read_q] : job_entry;
    end
  end

  assign job_valid     = job_valid_q;
  assign job_kind      = job_q.kind;
  assign job_tag       = job_q.tag;
  assign job_shape     = job_q.shape;
  assign job_bx        = job_q.bx;
  assign job_by        = job_q.by;
  assign job_node      = job_q.node;
  assign job_sb        = job_q.sb;
  assign job_sb_col0   = job_q.col0;
  assign job_bank      = job_q.bank;
  assign job_inter     = job_q.inter;
  assign job_y_mode    = job_q.y_mode;
  assign job_luma_cost = job_q.luma_cost;

  // Event queue, built like the job queue
  event_t     ev_q;
  event_t     ev_ring [EV_DEPTH-1];
  logic [1:0] ev_write_q;
  logic [1:0] ev_read_q;
  logic [1:0] ev_stored_q;
  logic [2:0] ev_count_q;
  logic       ev_valid_q;
  logic       ev_pop;
  logic       ev_head_load;
  logic       ev_to_ring;
  logic       ev_from_ring;

  assign ev_pop       = ev_valid_q & ev_ready;
  assign ev_head_load = ~ev_valid_q | ev_ready;
  assign ev_from_ring = ev_head_load & (ev_stored_q != 2'd0);
  assign ev_to_ring   = s1_ev_valid & ~(ev_head_load & (ev_stored_q == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_count_q  <= 3'd0;
      ev_valid_q  <= 1'b0;
      ev_write_q  <= 2'd0;
      ev_read_q   <= 2'd0;
      ev_stored_q <= 2'd0;
    end else begin
      ev_count_q  <= ev_count_q + {2'b0, s1_ev_valid} - {2'b0, ev_pop};
      ev_stored_q <= ev_stored_q + {1'b0, ev_to_ring} - {1'b0, ev_from_ring};
      if (ev_head_load) begin
        ev_valid_q <= (ev_stored_q != 2'd0) | s1_ev_valid;
      end
      if (ev_to_ring) begin
        ev_write_q <= (ev_write_q == 2'(EV_DEPTH - 2)) ? 2'd0 : ev_write_q + 2'd1;
      end
      if (ev_from_ring) begin
        ev_read_q <= (ev_read_q == 2'(EV_DEPTH - 2)) ? 2'd0 : ev_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_ev_valid) begin
      ev_ring[ev_write_q] <= s1_ev;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_head_load) begin
      ev_q <= (ev_stored_q != 2'd0) ? ev_ring[ev_read_q] : s1_ev;
    end
  end

  assign ev_valid     = ev_valid_q;
  assign ev_kind      = ev_q.kind;
  assign ev_level     = ev_q.level;
  assign ev_node_x    = ev_q.node_x;
  assign ev_node_y    = ev_q.node_y;
  assign ev_partition = ev_q.partition;
  assign ev_cost      = ev_q.cost;
  assign ev_tag       = ev_q.tag;
  assign ev_shape     = ev_q.shape;

  // Room for further beats, counting those already past the port
  logic        s2_inter_last;
  logic        s3_inter_last;
  logic [3:0]  jobs_held;
  logic [3:0]  events_held;
  logic [8:0]  tags_held;
  logic [9:0]  slots_held;
  logic [4:0]  inter_held;
  logic        room1;
  logic        room2;
  logic        start_ok;
  logic        ready_next;

  assign s2_inter_last = s2_last & ~s2_intra;
  assign s3_inter_last = s3_last & ~s3_intra;

  assign jobs_held   = {1'b0, job_count_q} + {3'b0, s1_job_valid} + {3'b0, s2_job_valid} + {3'b0, s3_job_valid};
  assign events_held = {1'b0, ev_count_q} + {3'b0, s1_ev_valid};
  assign tags_held   = {1'b0, open_areas_q} + {8'b0, s1_first};
  assign slots_held  = {1'b0, slots_used} + {9'b0, s1_sub_first};
  assign inter_held  = {1'b0, inter_count} + {4'b0, s1_inter_last} + {4'b0, s2_inter_last} + {4'b0, s3_inter_last};

  assign room1 = (jobs_held <= 4'(JOB_DEPTH - 1)) & (events_held <= 4'(EV_DEPTH - 1)) & (tags_held <= 9'd127)
               & (slots_held <= 10'd255) & (inter_held <= 5'd7);
  assign room2 = (jobs_held <= 4'(JOB_DEPTH - 2)) & (events_held <= 4'(EV_DEPTH - 2)) & (tags_held <= 9'd126)
               & (slots_held <= 10'd254) & (inter_held <= 5'd6);

  // A superblock may start only while accepting; near a boundary, take one beat at a time
  assign start_ok = cfg_accepting & ({1'b0, unreleased_q} + {3'b0, s1_sb_start} < 4'(WALK_DEPTH));

  always_comb begin
    if (start_ok) begin
      ready_next = room2 | (~ready_q & room1);
    end else begin
      ready_next = in_sb_next & ~ready_q & room1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
