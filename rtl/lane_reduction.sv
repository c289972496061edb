// Lane reduction and area decision
module lane_reduction #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                cfg_enable,
  input  logic                cfg_active_bank,
  input  logic [1:0]          cfg_table_valid,
  input  logic [15:0]         cfg_lambda0,
  input  logic [15:0]         cfg_lambda1,
  input  logic                tbl_wr_valid,
  input  logic                tbl_wr_bank,

  input  logic [LANES-1:0]    lane_out_valid,
  input  logic [17*LANES-1:0] lane_out_satd,

  input  logic [1:0]          issue_kind,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic                issue_two_block,
  input  logic [4:0]          issue_block,
  input  logic                issue_plane,
  input  logic                issue_half,
  input  logic [1:0]          issue_window,

  input  logic                area_valid,
  input  logic                area_inter,
  input  logic [6:0]          area_tag,
  input  logic [11:0]         area_sb,
  input  logic                area_bank,
  input  logic                area_two_block,
  input  logic [3:0]          area_y_mode,
  input  logic [22:0]         area_luma,
  input  logic [4:0]          area_block,
  output logic                area_ready,

  output logic                cache_valid,
  output logic                cache_bank,
  input  logic                refill_request,
  input  logic                refill_bank,

  output logic                res_valid,
  output logic [6:0]          res_tag,
  output logic                res_inter,
  output logic [3:0]          res_mode,
  output logic [2:0]          res_sign,
  output logic [3:0]          res_au,
  output logic [3:0]          res_av,
  output logic [23:0]         res_cost,
  output logic                res_bank,
  output logic [11:0]         res_sb,

  output logic                ns_req_valid,
  output logic                ns_req_write,
  output logic [7:0]          ns_req_row,
  output logic [127:0]        ns_req_wdata,
  input  logic [127:0]        ns_rsp_data,

  output logic                rt_rd_valid,
  output logic                rt_rd_bank,
  output logic [7:0]          rt_rd_row,
  input  logic [63:0]         rt_rd_data
);

  localparam int LATENCY = 7;
  localparam int WINDOWS = 16 / LANES;
  localparam int PAIRS = LANES / 2;
  localparam int CANDIDATES = PAIRS + 1;

  localparam logic [1:0] ISSUE_INTRA = 2'd1;
  localparam logic [1:0] ISSUE_CFL = 2'd2;
  localparam logic [1:0] ISSUE_INTER = 2'd3;

  // Group-aligned CfL issue needs a lane count that divides 16
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("lane_reduction: LANES is %0d, only 4 and 8 are supported", LANES);
  end

  // Intra results of a block: modes 0-6 in row 0, modes 7-12 and the U DC SATD in row 1, 18 bits each
  function automatic int row_offset(input int m);
    return 18 * m + (m >= 7 ? 2 : 0);
  endfunction

  logic [16:0] satd [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      satd[k] = lane_out_satd[17*k +: 17];
    end
  end

  // Area parity, toggled by every CfL area
  logic area_parity;
  logic area_push;
  logic push_parity;

  assign area_push = area_valid && !area_inter;
  assign push_parity = area_push ? !area_parity : area_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      area_parity <= 1'b0;
    end else begin
      area_parity <= push_parity;
    end
  end

  // Issue tags delayed to the lane outputs
  logic [1:0] tag_kind [1:LATENCY];
  logic       tag_first [1:LATENCY];
  logic       tag_last [1:LATENCY];
  logic       tag_two [1:LATENCY];
  logic [4:0] tag_block [1:LATENCY];
  logic       tag_plane [1:LATENCY];
  logic       tag_half [1:LATENCY];
  logic [1:0] tag_window [1:LATENCY];
  logic       tag_parity [1:LATENCY];
  logic       tag_stale [1:LATENCY];
  logic       restart;
  logic       stale_now;

  // A block's costing can start again while an earlier costing of it is still in the lanes, after a
  // first-column correction. The earlier results must not reach the node store after the restart.
  assign restart = issue_kind == ISSUE_INTRA && issue_first;
  assign stale_now = tag_stale[LATENCY] || (restart && tag_block[LATENCY] == issue_block);

  always_ff @(posedge clk) begin
    tag_stale[1] <= 1'b0;
    for (int d = 2; d <= LATENCY; d++) begin
      tag_stale[d] <= tag_stale[d-1] || (restart && tag_kind[d-1] == ISSUE_INTRA && tag_block[d-1] == issue_block);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d <= LATENCY; d++) begin
        tag_kind[d] <= 2'd0;
      end
    end else begin
      tag_kind[1] <= issue_kind;
      for (int d = 2; d <= LATENCY; d++) begin
        tag_kind[d] <= tag_kind[d-1];
      end
    end
    tag_first[1] <= issue_first;
    tag_last[1] <= issue_last;
    tag_two[1] <= issue_two_block;
    tag_block[1] <= issue_block;
    tag_plane[1] <= issue_plane;
    tag_half[1] <= issue_half;
    tag_window[1] <= issue_window;
    tag_parity[1] <= push_parity;
    for (int d = 2; d <= LATENCY; d++) begin
      tag_first[d] <= tag_first[d-1];
      tag_last[d] <= tag_last[d-1];
      tag_two[d] <= tag_two[d-1];
      tag_block[d] <= tag_block[d-1];
      tag_plane[d] <= tag_plane[d-1];
      tag_half[d] <= tag_half[d-1];
      tag_window[d] <= tag_window[d-1];
      tag_parity[d] <= tag_parity[d-1];
    end
  end

  // Area contexts, one per parity
  logic [6:0]  context_tag [2];
  logic [11:0] context_sb [2];
  logic        context_bank [2];
  logic [3:0]  context_y_mode [2];
  logic [22:0] context_luma [2];
  logic [4:0]  context_block [2];
  logic [23:0] context_base [2];
  logic [17:0] context_su0 [2];
  logic [17:0] context_sv0 [2];
  logic [23:0] context_intra [2];
  logic [3:0]  context_mode [2];
  logic [1:0]  context_busy;
  logic [1:0]  context_intra_ok;
  logic [1:0]  context_intra_started;
  logic        res_from_area;
  logic        final_parity;

  assign area_ready = !context_busy[!area_parity];

  // Weighted rates: CfL cache, uv-mode rates of the area in setup
  logic [15:0] alpha_rate [6][16];
  logic [15:0] sign_rate [8];
  logic [15:0] uv_rate [14];

  // Rate reads: the uv-mode rows of an area, or a cache refill row
  localparam logic [1:0] DEST_UV_LOW = 2'd0;
  localparam logic [1:0] DEST_UV_HIGH = 2'd1;
  localparam logic [1:0] DEST_ALPHA = 2'd2;
  localparam logic [1:0] DEST_SIGN = 2'd3;

  logic        rate_read;
  logic        rate_read_bank;
  logic [7:0]  rate_read_row;
  logic [1:0]  rate_read_dest;
  logic [3:0]  rate_read_index;
  logic        read_valid_d [1:3];
  logic [1:0]  read_dest_d [1:3];
  logic [3:0]  read_index_d [1:3];
  logic        read_bank_d [1:3];
  logic        read_parity_d [1:3];
  logic        uv_second_parity;
  logic [2:0]  uv_second_delay;
  logic        uv_second_bank;
  logic [3:0]  uv_second_mode;
  logic        refilling;
  logic [3:0]  refill_index;
  logic [1:0]  refill_pace;
  logic        refill_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_rd_valid <= 1'b0;
      for (int d = 1; d <= 3; d++) begin
        read_valid_d[d] <= 1'b0;
      end
    end else begin
      rt_rd_valid <= rate_read;
      read_valid_d[1] <= rate_read;
      read_valid_d[2] <= read_valid_d[1];
      read_valid_d[3] <= read_valid_d[2];
    end
    if (rate_read) begin
      rt_rd_bank <= rate_read_bank;
      rt_rd_row <= rate_read_row;
    end
    read_dest_d[1] <= rate_read_dest;
    read_index_d[1] <= rate_read_index;
    read_bank_d[1] <= rate_read_bank;
    read_parity_d[1] <= uv_second_delay[2] ? uv_second_parity : push_parity;
    for (int d = 2; d <= 3; d++) begin
      read_dest_d[d] <= read_dest_d[d-1];
      read_index_d[d] <= read_index_d[d-1];
      read_bank_d[d] <= read_bank_d[d-1];
      read_parity_d[d] <= read_parity_d[d-1];
    end
  end

  // Weigh a row two entries per cycle, w(r) = (lambda * r) >> 8 over two stages
  logic [63:0] weigh_row;
  logic [2:0]  weigh_left;
  logic [1:0]  weigh_pair;
  logic [1:0]  weigh_dest;
  logic [3:0]  weigh_index;
  logic [15:0] weigh_lambda;
  logic        weigh_parity;
  logic        product_parity;
  logic        product_valid;
  logic [1:0]  product_dest;
  logic [3:0]  product_index;
  logic [3:0]  product_entry;
  logic [19:0] product_low [2];
  logic [19:0] product_high [2];
  logic [15:0] weighted [2];
  logic        weigh_step;
  logic [3:0]  weigh_entry;

  assign weigh_step = weigh_left != 3'd0;

  // The high uv row goes first with modes 12 and 13 in front, because the CfL rate is needed early
  always_comb begin
    weigh_entry = {weigh_pair, 1'b0};
    if (weigh_dest == DEST_UV_HIGH) weigh_entry = weigh_pair == 2'd0 ? 4'd12 : {1'b0, weigh_pair, 1'b0} + 4'd6;
    if (weigh_dest == DEST_UV_LOW) weigh_entry = {1'b0, weigh_pair, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_left <= 3'd0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= weigh_step;
      if (read_valid_d[3]) begin
        weigh_left <= read_dest_d[3] == DEST_UV_HIGH ? 3'd3 : 3'd4;
      end else if (weigh_step) begin
        weigh_left <= weigh_left - 3'd1;
      end
    end
    if (read_valid_d[3]) begin
      weigh_row <= read_dest_d[3] == DEST_UV_HIGH ? {16'd0, rt_rd_data[31:0], rt_rd_data[47:32]} : rt_rd_data;
      weigh_pair <= 2'd0;
      weigh_dest <= read_dest_d[3];
      weigh_index <= read_index_d[3];
      weigh_lambda <= read_bank_d[3] ? cfg_lambda1 : cfg_lambda0;
      weigh_parity <= read_parity_d[3];
    end else if (weigh_step) begin
      weigh_row <= {16'd0, weigh_row[63:16]};
      weigh_pair <= weigh_pair + 2'd1;
    end
    for (int k = 0; k < 2; k++) begin
      product_low[k] <= weigh_lambda * weigh_row[8*k +: 4];
      product_high[k] <= weigh_lambda * weigh_row[8*k+4 +: 4];
    end
    product_dest <= weigh_dest;
    product_index <= weigh_index;
    product_entry <= weigh_entry;
    product_parity <= weigh_parity;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [23:0] sum;
      sum = {product_high[k], 4'd0} + {4'd0, product_low[k]};
      weighted[k] = sum[23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int k = 0; k < 2; k++) begin
        case (product_dest)
          DEST_ALPHA: alpha_rate[product_index[3:1]][{product_index[0], product_entry[2:0]} + 4'(k)] <= weighted[k];
          DEST_SIGN: sign_rate[product_entry[2:0] + 3'(k)] <= weighted[k];
          default: uv_rate[product_entry + 4'(k)] <= weighted[k];
        endcase
      end
    end
  end

  // Area set-up: descriptors, rate reads, intra rows and the best intra mode
  logic [1:0] uv_done;
  logic       uv_last;
  logic       base_pending;
  logic       base_parity;

  assign uv_last = product_valid && product_dest == DEST_UV_LOW && product_entry == 4'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= 2'b00;
      uv_done <= 2'b00;
      uv_second_delay <= 3'd0;
      base_pending <= 1'b0;
    end else begin
      uv_second_delay <= {uv_second_delay[1:0], area_push};
      base_pending <= product_valid && product_dest == DEST_UV_HIGH && product_entry == 4'd12;
      if (area_push) begin
        context_busy[push_parity] <= 1'b1;
        uv_done[push_parity] <= 1'b0;
      end
      if (uv_last) uv_done[product_parity] <= 1'b1;
      if (res_from_area) context_busy[final_parity] <= 1'b0;
    end
    if (area_push) begin
      context_tag[push_parity] <= area_tag;
      context_sb[push_parity] <= area_sb;
      context_bank[push_parity] <= area_bank;
      context_y_mode[push_parity] <= area_y_mode;
      context_luma[push_parity] <= area_luma;
      context_block[push_parity] <= area_block;
      uv_second_bank <= area_bank;
      uv_second_mode <= area_y_mode;
      uv_second_parity <= push_parity;
    end
    base_parity <= product_parity;
    if (base_pending) begin
      context_base[base_parity] <= {1'b0, context_luma[base_parity]} + {8'd0, uv_rate[13]};
    end
  end

  // Intra sums of the block in progress
  logic [17:0] intra_sum [13];
  logic [17:0] intra_dc_u;
  logic [17:0] intra_sum_next [13];
  logic [17:0] intra_dc_u_next;
  logic        intra_at_output;

  assign intra_at_output = tag_kind[LATENCY] == ISSUE_INTRA;

  always_comb begin
    for (int m = 0; m < 13; m++) begin
      logic [16:0] add;
      add = '0;
      if (int'(tag_window[LATENCY]) == m / LANES) add = satd[m % LANES];
      intra_sum_next[m] = (tag_first[LATENCY] ? 18'd0 : intra_sum[m]) + {1'b0, add};
    end
    intra_dc_u_next = (tag_first[LATENCY] ? 18'd0 : intra_dc_u) + ((tag_window[LATENCY] == 2'd0 && !tag_plane[LATENCY]) ? {1'b0, satd[0]} : 18'd0);
  end

  always_ff @(posedge clk) begin
    if (intra_at_output) begin
      for (int m = 0; m < 13; m++) begin
        intra_sum[m] <= intra_sum_next[m];
      end
      intra_dc_u <= intra_dc_u_next;
    end
  end

  // Finished block results, written to node store rows 128 + 2 * block
  logic [255:0] written_row;
  logic [4:0]   written_block;
  logic         written_valid;
  logic [1:0]   written_pending;
  logic [23:0]  block_valid;
  logic         intra_row_send;
  logic         written_row_index;
  logic         written_cancel;
  logic         written_take;

  assign written_row_index = written_pending == 2'd1;
  assign written_cancel = restart && written_block == issue_block && written_pending != 2'd0;
  assign written_take = intra_at_output && tag_last[LATENCY] && !stale_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      written_pending <= 2'd0;
      block_valid <= 24'd0;
    end else begin
      if (restart) begin
        block_valid[issue_block] <= 1'b0;
        if (written_block == issue_block) written_valid <= 1'b0;
      end
      // Drop the rows of a restarted block that are still waiting for the port
      if (written_cancel) begin
        written_pending <= 2'd0;
      end else if (intra_row_send) begin
        written_pending <= written_pending - 2'd1;
        if (written_row_index) block_valid[written_block] <= 1'b1;
      end
      if (written_take) begin
        written_valid <= 1'b1;
        written_pending <= 2'd2;
        written_block <= tag_block[LATENCY];
      end
    end
    if (written_take) begin
      for (int m = 0; m < 13; m++) begin
        written_row[row_offset(m) +: 18] <= intra_sum_next[m];
      end
      written_row[126 +: 2] <= 2'd0;
      written_row[254 +: 2] <= 2'd0;
      written_row[row_offset(13) +: 18] <= intra_dc_u_next;
    end
  end

  // Intra rows of each area in turn, from the last finished block or the node store
  localparam logic [1:0] ROWS_IDLE = 2'd0;
  localparam logic [1:0] ROWS_FETCH = 2'd1;
  localparam logic [1:0] ROWS_FULL = 2'd2;

  logic [1:0]   rows_state;
  logic         rows_parity;
  logic [1:0]   rows_requested;
  logic [1:0]   rows_arrived;
  logic [255:0] rows;
  logic [1:0]   rows_waiting;
  logic         rows_from_written;
  logic         rows_wants_read;
  logic         setup_ns_read;
  logic [1:0]   ns_read_track [3];
  logic [4:0]   rows_block;

  assign rows_block = context_block[rows_parity];
  assign rows_from_written = rows_state == ROWS_FETCH && rows_requested == 2'd0 && written_valid && written_block == rows_block;
  assign rows_wants_read = rows_state == ROWS_FETCH && !rows_from_written && block_valid[rows_block] && rows_requested != 2'd2;

  // Best intra mode: C_m = S_m + w(R_uv[y][m]) plus the luma cost, in three steps
  logic        intra_step [2];
  logic        intra_parity [2];
  logic [23:0] intra_cost [13];
  logic [23:0] group_cost [4];
  logic [3:0]  group_mode [4];
  logic        start_intra;

  assign start_intra = rows_state == ROWS_FULL && uv_done[rows_parity] && !intra_step[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_state <= ROWS_IDLE;
      rows_parity <= 1'b1;
      rows_waiting <= 2'b00;
      rows_requested <= 2'd0;
      rows_arrived <= 2'b00;
    end else begin
      if (area_push) rows_waiting[push_parity] <= 1'b1;
      case (rows_state)
        ROWS_IDLE: begin
          if (rows_waiting[rows_parity]) begin
            rows_state <= ROWS_FETCH;
            rows_requested <= 2'd0;
            rows_arrived <= 2'b00;
          end
        end
        ROWS_FETCH: begin
          if (setup_ns_read) rows_requested <= rows_requested + 2'd1;
          if (ns_read_track[2][1]) rows_arrived[ns_read_track[2][0]] <= 1'b1;
          if (rows_from_written || rows_arrived == 2'b11) rows_state <= ROWS_FULL;
        end
        default: begin
          if (start_intra) begin
            rows_state <= ROWS_IDLE;
            rows_waiting[rows_parity] <= 1'b0;
            rows_parity <= !rows_parity;
          end
        end
      endcase
    end
    if (rows_from_written) begin
      rows <= written_row;
      context_su0[rows_parity] <= written_row[row_offset(13) +: 18];
    end
    if (ns_read_track[2][1]) begin
      // Select the half by a plain condition: a part-select base of a
      // constant times one bit was read as 0 by one synthesis front end
      if (ns_read_track[2][0]) begin
        rows[255:128] <= ns_rsp_data;
      end else begin
        rows[127:0] <= ns_rsp_data;
      end
      if (ns_read_track[2][0]) context_su0[rows_parity] <= ns_rsp_data[row_offset(13) - 128 +: 18];
    end
  end

  function automatic logic [3:0] first_least(input logic [23:0] c0, input logic [23:0] c1, input logic [23:0] c2,
                                             input logic [23:0] c3, input logic [3:0] present);
    logic [23:0] c [4];
    logic [3:0]  wins;
    c[0] = c0;
    c[1] = c1;
    c[2] = c2;
    c[3] = c3;
    for (int i = 0; i < 4; i++) begin
      wins[i] = present[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && present[j] && c[j] <= c[i]) wins[i] = 1'b0;
        if (j > i && present[j] && c[j] < c[i]) wins[i] = 1'b0;
      end
    end
    return wins;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      intra_step[0] <= 1'b0;
      intra_step[1] <= 1'b0;
      context_intra_ok <= 2'b00;
      context_intra_started <= 2'b00;
    end else begin
      intra_step[0] <= start_intra;
      intra_step[1] <= intra_step[0];
      if (area_push) context_intra_ok[push_parity] <= 1'b0;
      if (area_push) context_intra_started[push_parity] <= 1'b0;
      if (start_intra) context_intra_started[rows_parity] <= 1'b1;
      if (intra_step[1]) context_intra_ok[intra_parity[1]] <= 1'b1;
    end
    intra_parity[0] <= rows_parity;
    intra_parity[1] <= intra_parity[0];
    for (int m = 0; m < 13; m++) begin
      intra_cost[m] <= {6'd0, rows[row_offset(m) +: 18]} + {8'd0, uv_rate[m]} + {1'b0, context_luma[rows_parity]};
    end
    if (start_intra) begin
      context_sv0[rows_parity] <= rows[row_offset(0) +: 18] - rows[row_offset(13) +: 18];
    end
    for (int q = 0; q < 4; q++) begin
      logic [3:0] wins;
      wins = first_least(intra_cost[4*q], intra_cost[(4*q+1) % 13], intra_cost[(4*q+2) % 13], intra_cost[(4*q+3) % 13],
                         q == 3 ? 4'b0001 : 4'b1111);
      group_cost[q] <= '0;
      group_mode[q] <= '0;
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          group_cost[q] <= intra_cost[(4*q+i) % 13];
          group_mode[q] <= 4'(4*q + i);
        end
      end
    end
    if (intra_step[1]) begin
      logic [3:0] wins;
      wins = first_least(group_cost[0], group_cost[1], group_cost[2], group_cost[3], 4'b1111);
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          context_intra[intra_parity[1]] <= group_cost[i];
          context_mode[intra_parity[1]] <= group_mode[i];
        end
      end
    end
  end

  // CfL rates of the coming lane results, and the fixed part of the last group's joint costs
  logic        prepare_sign;
  logic        prepare_parity;
  logic [15:0] lane_rate [LANES][3];
  logic [23:0] joint_offset [3];
  logic [19:0] minimum [3][3];
  logic [3:0]  minimum_magnitude [3][3];
  logic [23:0] last_group_offset [3];

  assign prepare_sign = tag_block[LATENCY-1][0];
  assign prepare_parity = tag_parity[LATENCY-1];

  // The last group is V POS: context o is U's sign, joint sign 3 * o + 1
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      logic [17:0] part_u;
      part_u = context_su0[prepare_parity];
      if (o == 1) part_u = minimum[0][2][17:0];
      if (o == 2) part_u = minimum[1][2][17:0];
      last_group_offset[o] = context_base[prepare_parity] + {8'd0, sign_rate[3*o+1]} + {6'd0, part_u};
    end
  end

  // Loaded in every cycle, the values matter only ahead of a CfL result
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [3:0] entry;
      entry = {2'd0, tag_window[LATENCY-1]} * 4'(LANES) + 4'(k);
      for (int o = 0; o < 3; o++) begin
        lane_rate[k][o] <= prepare_sign ? alpha_rate[3 + o][entry] : alpha_rate[o][entry];
      end
    end
    for (int o = 0; o < 3; o++) begin
      joint_offset[o] <= (tag_plane[LATENCY-1] && prepare_sign) ? last_group_offset[o] : 24'd0;
    end
  end

  // First step: half pairing, rates and offsets, then the better lane of each pair
  logic        cfl_at_output;
  logic        cfl_complete;
  logic [16:0] half_satd [LANES];
  logic [17:0] candidate_satd [LANES];
  logic        step_valid;
  logic [1:0]  step_group;
  logic [1:0]  step_window;
  logic        step_parity;
  logic [23:0] step_value [3][PAIRS];
  logic        step_lane [3][PAIRS];

  assign cfl_at_output = tag_kind[LATENCY] == ISSUE_CFL;
  assign cfl_complete = cfl_at_output && (!tag_two[LATENCY] || tag_half[LATENCY]);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      candidate_satd[k] = {1'b0, satd[k]} + ((tag_two[LATENCY] && tag_half[LATENCY]) ? {1'b0, half_satd[k]} : 18'd0);
    end
  end

  // The second half of a candidate always follows its first half in the next cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      half_satd[k] <= satd[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= cfl_complete;
    end
    step_group <= {tag_plane[LATENCY], tag_block[LATENCY][0]};
    step_window <= tag_window[LATENCY];
    step_parity <= tag_parity[LATENCY];
    for (int o = 0; o < 3; o++) begin
      for (int m = 0; m < PAIRS; m++) begin
        logic [23:0] value_even;
        logic [23:0] value_odd;
        logic        odd_less;
        value_even = {6'd0, candidate_satd[2*m]} + {8'd0, lane_rate[2*m][o]} + joint_offset[o];
        value_odd = {6'd0, candidate_satd[2*m+1]} + {8'd0, lane_rate[2*m+1][o]} + joint_offset[o];
        odd_less = {1'b0, candidate_satd[2*m+1]} + {2'd0, lane_rate[2*m+1][o]} < {1'b0, candidate_satd[2*m]} + {2'd0, lane_rate[2*m][o]};
        step_value[o][m] <= odd_less ? value_odd : value_even;
        step_lane[o][m] <= odd_less;
      end
    end
  end

  // Second step: running minimum of each context over the windows of a group, smallest magnitude on a tie
  logic [23:0] running [3];
  logic [3:0]  running_magnitude [3];
  logic        group_done;
  logic        middle_done;
  logic        last_done;
  logic        middle_parity;
  logic        last_parity;

  assign group_done = step_valid && step_window == 2'(WINDOWS - 1);

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      logic [23:0] value [CANDIDATES];
      logic [3:0]  magnitude [CANDIDATES];
      logic        present [CANDIDATES];
      logic [23:0] best;
      logic [3:0]  best_magnitude;
      value[0] = running[o];
      magnitude[0] = running_magnitude[o];
      present[0] = step_window != 2'd0;
      for (int m = 0; m < PAIRS; m++) begin
        value[m+1] = step_value[o][m];
        magnitude[m+1] = 4'(int'(step_window) * LANES + 2 * m) + {3'd0, step_lane[o][m]};
        present[m+1] = 1'b1;
      end
      best = '0;
      best_magnitude = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        logic wins;
        wins = present[c];
        for (int d = 0; d < CANDIDATES; d++) begin
          if (d < c && present[d] && value[d] <= value[c]) wins = 1'b0;
          if (d > c && present[d] && value[d] < value[c]) wins = 1'b0;
        end
        best = best | (wins ? value[c] : 24'd0);
        best_magnitude = best_magnitude | (wins ? magnitude[c] : 4'd0);
      end
      if (step_valid) begin
        running[o] <= best;
        running_magnitude[o] <= best_magnitude;
      end
      if (group_done && step_group != 2'd3) begin
        minimum[step_group][o] <= best[19:0];
        minimum_magnitude[step_group][o] <= best_magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_done <= 1'b0;
      last_done <= 1'b0;
    end else begin
      middle_done <= group_done && step_group == 2'd2;
      last_done <= group_done && step_group == 2'd3;
    end
    if (group_done && step_group == 2'd2) middle_parity <= step_parity;
    if (group_done && step_group == 2'd3) last_parity <= step_parity;
  end

  // Joint signs without the last group: 0, 2, 3, 5 and 6
  localparam int JOINTS = 5;

  function automatic int joint_of(input int n);
    int table_j [5];
    table_j = '{0, 2, 3, 5, 6};
    return table_j[n];
  endfunction

  logic        joint_valid;
  logic        joint_parity;
  logic [23:0] joint_cost [JOINTS];
  logic [3:0]  joint_u [JOINTS];
  logic [3:0]  joint_v [JOINTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      joint_valid <= 1'b0;
    end else begin
      joint_valid <= middle_done;
    end
    joint_parity <= middle_parity;
    for (int n = 0; n < JOINTS; n++) begin
      int j;
      int sign_u;
      int sign_v;
      logic [19:0] part_u;
      logic [19:0] part_v;
      j = joint_of(n);
      sign_u = (j + 1) / 3;
      sign_v = (j + 1) % 3;
      part_u = {2'b00, context_su0[middle_parity]};
      part_v = {2'b00, context_sv0[middle_parity]};
      joint_u[n] <= 4'd0;
      joint_v[n] <= 4'd0;
      if (sign_u != 0) begin
        part_u = minimum[sign_u - 1][sign_v];
        joint_u[n] <= minimum_magnitude[sign_u - 1][sign_v];
      end
      if (sign_v != 0) begin
        part_v = minimum[2][sign_u];
        joint_v[n] <= minimum_magnitude[2][sign_u];
      end
      joint_cost[n] <= context_base[middle_parity] + {8'd0, sign_rate[j]} + {4'd0, part_u} + {4'd0, part_v};
    end
  end

  // Best of those joint signs, the smallest sign on a tie
  logic        early_valid;
  logic [23:0] early_cost;
  logic [2:0]  early_sign;
  logic [3:0]  early_u;
  logic [3:0]  early_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= joint_valid;
    end
    if (joint_valid) begin
      early_cost <= '0;
      early_sign <= '0;
      early_u <= '0;
      early_v <= '0;
      for (int c = 0; c < JOINTS; c++) begin
        logic wins;
        wins = 1'b1;
        for (int d = 0; d < JOINTS; d++) begin
          if (d < c && joint_cost[d] <= joint_cost[c]) wins = 1'b0;
          if (d > c && joint_cost[d] < joint_cost[c]) wins = 1'b0;
        end
        if (wins) begin
          early_cost <= joint_cost[c];
          early_sign <= 3'(joint_of(c));
          early_u <= joint_u[c];
          early_v <= joint_v[c];
        end
      end
    end
  end

  // Area decision: intra mode, early joint sign, or one of the last group's joint signs 1, 4 and 7
  logic        final_valid;
  logic [23:0] final_cost;
  logic [3:0]  final_mode;
  logic [2:0]  final_sign;
  logic [3:0]  final_u;
  logic [3:0]  final_v;

  assign final_valid = last_done;
  assign final_parity = last_parity;
  assign res_from_area = final_valid;

  always_comb begin
    logic [23:0] value [5];
    logic [3:0]  wins;
    logic        ahead [5][5];
    value[0] = context_intra[final_parity];
    value[1] = early_cost;
    for (int o = 0; o < 3; o++) begin
      value[o+2] = running[o];
    end
    // Rank on a tie: intra first, then joint signs in order
    for (int c = 0; c < 5; c++) begin
      for (int d = 0; d < 5; d++) begin
        ahead[c][d] = c < d;
      end
    end
    for (int o = 0; o < 3; o++) begin
      ahead[1][o+2] = int'(early_sign) < 3 * o + 1;
      ahead[o+2][1] = !(int'(early_sign) < 3 * o + 1);
    end
    final_cost = value[0];
    final_mode = context_mode[final_parity];
    final_sign = 3'd0;
    final_u = 4'd0;
    final_v = 4'd0;
    for (int c = 1; c < 5; c++) begin
      logic win;
      win = 1'b1;
      for (int d = 0; d < 5; d++) begin
        if (d != c && ahead[d][c] && value[d] <= value[c]) win = 1'b0;
        if (d != c && ahead[c][d] && value[d] < value[c]) win = 1'b0;
      end
      if (win) begin
        final_cost = value[c];
        final_mode = 4'd13;
        if (c == 1) begin
          final_sign = early_sign;
          final_u = early_u;
          final_v = early_v;
        end else begin
          final_sign = 3'(3 * (c - 2) + 1);
          final_u = c == 3 ? minimum_magnitude[0][2] : (c == 4 ? minimum_magnitude[1][2] : 4'd0);
          final_v = running_magnitude[c-2];
        end
      end
    end
  end

  // Inter descriptors, in issue order
  typedef struct packed {
    logic [6:0]  tag;
    logic [11:0] sb;
    logic        bank;
    logic [22:0] luma;
  } inter_t;

  inter_t     inter_fifo [4];
  logic [2:0] inter_write;
  logic [2:0] inter_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      inter_write <= 3'd0;
    end else begin
      inter_write <= inter_write + 3'(area_valid && area_inter);
    end
    if (area_valid && area_inter) begin
      inter_fifo[inter_write[1:0]] <= '{tag: area_tag, sb: area_sb, bank: area_bank, luma: area_luma};
    end
  end

  // Inter areas: sum of the block SATDs plus the luma cost
  logic        inter_at_output;
  logic        inter_sum_valid;
  logic [18:0] inter_sum;
  inter_t      inter_sum_area;
  logic        inter_cost_valid;
  logic [23:0] inter_cost;
  inter_t      inter_cost_area;

  assign inter_at_output = tag_kind[LATENCY] == ISSUE_INTER;

  always_ff @(posedge clk) begin
    if (rst) begin
      inter_sum_valid <= 1'b0;
      inter_cost_valid <= 1'b0;
      inter_read <= 3'd0;
    end else begin
      inter_sum_valid <= inter_at_output;
      inter_cost_valid <= inter_sum_valid;
      inter_read <= inter_read + 3'(inter_at_output);
    end
    inter_sum <= {2'b00, satd[0]} + {2'b00, satd[1]} + (tag_two[LATENCY] ? {2'b00, satd[2]} + {2'b00, satd[3]} : 19'd0);
    inter_sum_area <= inter_fifo[inter_read[1:0]];
    inter_cost <= {1'b0, inter_sum_area.luma} + {5'd0, inter_sum};
    inter_cost_area <= inter_sum_area;
  end

  // Result
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= final_valid || inter_cost_valid;
    end
    if (final_valid) begin
      res_tag <= context_tag[final_parity];
      res_inter <= 1'b0;
      res_mode <= final_mode;
      res_sign <= final_sign;
      res_au <= final_u;
      res_av <= final_v;
      res_cost <= final_cost;
      res_bank <= context_bank[final_parity];
      res_sb <= context_sb[final_parity];
    end else if (inter_cost_valid) begin
      res_tag <= inter_cost_area.tag;
      res_inter <= 1'b1;
      res_mode <= 4'd15;
      res_sign <= 3'd0;
      res_au <= 4'd0;
      res_av <= 4'd0;
      res_cost <= inter_cost;
      res_bank <= inter_cost_area.bank;
      res_sb <= inter_cost_area.sb;
    end
  end

  // Node store port: area costs first, then intra rows, then reads
  logic area_write_now;

  assign area_write_now = final_valid || inter_cost_valid;
  assign intra_row_send = !area_write_now && written_pending != 2'd0;
  assign setup_ns_read = !area_write_now && !intra_row_send && rows_wants_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      ns_req_valid <= 1'b0;
      ns_read_track[0] <= 2'b00;
      ns_read_track[1] <= 2'b00;
      ns_read_track[2] <= 2'b00;
    end else begin
      ns_req_valid <= area_write_now || intra_row_send || setup_ns_read;
      ns_read_track[0] <= setup_ns_read ? {1'b1, rows_requested[0]} : 2'b00;
      ns_read_track[1] <= ns_read_track[0];
      ns_read_track[2] <= ns_read_track[1];
    end
    ns_req_write <= area_write_now || intra_row_send;
    if (area_write_now) begin
      ns_req_row <= {1'b0, final_valid ? context_tag[final_parity] : inter_cost_area.tag};
      ns_req_wdata <= {104'd0, final_valid ? final_cost : inter_cost};
    end else if (intra_row_send) begin
      ns_req_row <= {2'b10, written_block, written_row_index};
      ns_req_wdata <= written_row_index ? written_row[255:128] : written_row[127:0];
    end else begin
      ns_req_row <= {2'b10, rows_block, rows_requested[0]};
      ns_req_wdata <= 128'd0;
    end
  end

  // Rate table reads: uv-mode rows of the area, or a cache refill
  logic busy;
  logic refill_start;
  logic refill_target;

  always_comb begin
    busy = area_valid || context_busy != 2'b00 || uv_second_delay != 3'd0 || read_valid_d[1] || read_valid_d[2]
           || read_valid_d[3] || weigh_step || product_valid || issue_kind == ISSUE_CFL;
    for (int d = 1; d <= LATENCY; d++) begin
      if (tag_kind[d] == ISSUE_CFL) busy = 1'b1;
    end
    refill_target = refill_request ? refill_bank : cfg_active_bank;
    refill_start = !refilling && !busy && (refill_request ? (!cache_valid || cache_bank != refill_bank)
                   : (cfg_enable && cfg_table_valid[cfg_active_bank] && (!cache_valid || cache_bank != cfg_active_bank)));
    rate_read = 1'b0;
    rate_read_bank = area_bank;
    rate_read_row = {3'd0, area_y_mode, 1'b1};
    rate_read_dest = DEST_UV_HIGH;
    rate_read_index = 4'd0;
    if (area_push) begin
      rate_read = 1'b1;
    end
    if (uv_second_delay[2]) begin
      rate_read = 1'b1;
      rate_read_bank = uv_second_bank;
      rate_read_row = {3'd0, uv_second_mode, 1'b0};
      rate_read_dest = DEST_UV_LOW;
    end
    if (refilling && refill_index != 4'd13 && refill_pace == 2'd0) begin
      rate_read = 1'b1;
      rate_read_bank = refill_bank_q;
      rate_read_row = refill_index == 4'd12 ? 8'd48 : 8'd32 + {4'd0, refill_index};
      rate_read_dest = refill_index == 4'd12 ? DEST_SIGN : DEST_ALPHA;
      rate_read_index = refill_index;
    end
  end

  // Drop the cache when its bank may leave use, because only then can the ring rewrite it. A bank that an
  // area waits for or is reduced with stays in use until that area's verdict, so its cache is kept. The
  // bank can then leave use and be rewritten with no further change of the configuration, so every served
  // write of its lambda or rows drops the cache and spoils a refill of it as well.
  logic config_enable_q;
  logic config_bank_q;
  logic config_change;
  logic [15:0] lambda_seen [2];
  logic [1:0]  bank_rewritten;
  logic cache_rewritten;
  logic refill_rewritten;
  logic refill_spoiled;
  logic refill_done;
  logic cache_held;
  logic refill_held;
  logic cache_drop;
  logic refill_spoil;

  function automatic logic bank_held(input logic bank, input logic request, input logic request_bank,
                                     input logic push, input logic push_bank, input logic [1:0] context_used,
                                     input logic context_bank0, input logic context_bank1);
    return (request && request_bank == bank) || (push && push_bank == bank)
           || (context_used[0] && context_bank0 == bank) || (context_used[1] && context_bank1 == bank);
  endfunction

  always_comb begin
    cache_held = bank_held(cache_bank, refill_request, refill_bank, area_push, area_bank, context_busy,
                           context_bank[0], context_bank[1]);
    refill_held = refill_request && refill_bank == refill_bank_q;
    cache_drop = (config_change && !cache_held) || cache_rewritten;
    refill_spoil = (config_change && !refill_held) || refill_rewritten;
  end

  // Register rewrites of each bank to keep the compare off the cache paths. The cycle of delay is safe,
  // because a write is served only to a bank without an open area, and no area reaches its CfL start a
  // cycle after its first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      lambda_seen[0] <= 16'd0;
      lambda_seen[1] <= 16'd0;
      bank_rewritten <= 2'b00;
    end else begin
      lambda_seen[0] <= cfg_lambda0;
      lambda_seen[1] <= cfg_lambda1;
      bank_rewritten[0] <= lambda_seen[0] != cfg_lambda0 || (tbl_wr_valid && !tbl_wr_bank);
      bank_rewritten[1] <= lambda_seen[1] != cfg_lambda1 || (tbl_wr_valid && tbl_wr_bank);
    end
  end

  assign cache_rewritten = bank_rewritten[cache_bank];
  assign refill_rewritten = bank_rewritten[refill_bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      config_enable_q <= 1'b0;
      config_bank_q <= 1'b0;
    end else begin
      config_enable_q <= cfg_enable;
      config_bank_q <= cfg_active_bank;
    end
  end

  assign config_change = config_enable_q != cfg_enable || config_bank_q != cfg_active_bank;
  assign refill_done = refill_index == 4'd13 && !read_valid_d[1] && !read_valid_d[2] && !read_valid_d[3] && !weigh_step && !product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      refilling <= 1'b0;
      refill_index <= 4'd0;
      refill_pace <= 2'd0;
      refill_spoiled <= 1'b0;
      refill_bank_q <= 1'b0;
      cache_valid <= 1'b0;
      cache_bank <= 1'b0;
    end else begin
      if (refill_start) begin
        refill_spoiled <= 1'b0;
        refilling <= 1'b1;
        refill_index <= 4'd0;
        refill_pace <= 2'd0;
        refill_bank_q <= refill_target;
        cache_valid <= 1'b0;
      end else if (refilling) begin
        refill_pace <= refill_pace + 2'd1;
        if (refill_index != 4'd13 && refill_pace == 2'd0) refill_index <= refill_index + 4'd1;
        if (refill_spoil) refill_spoiled <= 1'b1;
        if (refill_done) begin
          refilling <= 1'b0;
          cache_valid <= !refill_spoiled && !refill_spoil;
          cache_bank <= refill_bank_q;
        end
      end else if (cache_drop) begin
        cache_valid <= 1'b0;
      end
    end
  end

  // Checks on the fixed timing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(final_valid && inter_cost_valid)) else $error("intra and inter results in one cycle");
      assert (!(final_valid && !context_intra_ok[final_parity])) else $error("best intra mode not ready at the area decision");
      assert (!(area_push && context_busy[push_parity])) else $error("area context overwritten");
      assert (!(area_valid && area_inter && (inter_write - inter_read) == 3'd4)) else $error("inter descriptor queue overflow");
      assert (!(written_take && written_pending != 2'd0)) else $error("intra rows overwritten before written");
      assert (!(product_valid && product_dest == DEST_UV_HIGH && product_entry == 4'd12 && context_busy[!product_parity]
                && !context_intra_started[!product_parity])) else $error("uv-mode rates overwritten before the previous area used them");
      assert (!(area_push && refilling)) else $error("area started during a rate cache refill");
      assert (!(cache_valid && cache_held && refill_start)) else $error("rate cache refilled while an area of its bank waits or issues");
      assert (!(read_valid_d[3] && weigh_left > 3'd1)) else $error("rate row arrived while the previous row is weighed");
      assert (!(tag_kind[LATENCY] == 2'd0 && lane_out_valid != '0)) else $error("lane result without an issue");
    end
  end

endmodule
