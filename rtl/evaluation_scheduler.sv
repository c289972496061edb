// Evaluation scheduler
module evaluation_scheduler #(
  parameter int LANES = 8,
  parameter int INTRA_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [1:0]           job_kind,
  input  logic [6:0]           job_tag,
  input  logic [2:0]           job_shape,
  input  logic [2:0]           job_bx,
  input  logic [2:0]           job_by,
  input  logic [3:0]           job_node,
  input  logic [11:0]          job_sb,
  input  logic                 job_sb_col0,
  input  logic                 job_bank,
  input  logic                 job_inter,
  input  logic [3:0]           job_y_mode,
  input  logic [22:0]          job_luma_cost,

  input  logic                 ac_valid,
  output logic                 ac_ready,
  input  logic [6:0]           ac_tag,
  input  logic [447:0]         ac_data,

  input  logic                 inter_valid,
  output logic                 inter_ready,
  input  logic [6:0]           inter_tag,
  input  logic [2:0]           inter_shape,
  input  logic [2:0]           inter_bx,
  input  logic [2:0]           inter_by,
  input  logic [11:0]          inter_sb,
  input  logic                 inter_bank,
  input  logic [22:0]          inter_luma_cost,
  input  logic [639:0]         inter_pred,

  output logic                 srd_valid,
  input  logic                 srd_ready,
  output logic [11:0]          srd_sb,
  output logic [2:0]           srd_bx,
  output logic [2:0]           srd_by,
  output logic                 srd_left,
  input  logic                 srd_rsp_valid,
  input  logic [159:0]         srd_rsp_u,
  input  logic [159:0]         srd_rsp_v,
  input  logic [11:0]          src_filled,
  input  logic [11:0]          src_released,

  input  logic                 vq_area_pop,

  output logic                 intra_in_valid,
  output logic                 intra_in_w8,
  output logic                 intra_in_h8,
  output logic                 intra_in_half,
  output logic                 intra_in_have_above,
  output logic                 intra_in_have_left,
  output logic [79:0]          intra_in_above,
  output logic [79:0]          intra_in_left,
  output logic [9:0]           intra_in_corner,
  input  logic                 intra_out_valid,
  input  logic [2079:0]        intra_out_pred,
  input  logic [9:0]           intra_out_dc,

  output logic [LANES-1:0]     lane_in_valid,
  output logic [LANES-1:0]     lane_in_cfl,
  output logic [160*LANES-1:0] lane_in_src,
  output logic [160*LANES-1:0] lane_in_pred,
  output logic [224*LANES-1:0] lane_in_ac,
  output logic [10*LANES-1:0]  lane_in_dc,
  output logic [6*LANES-1:0]   lane_in_alpha,

  output logic [1:0]           issue_kind,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic                 issue_two_block,
  output logic [4:0]           issue_block,
  output logic                 issue_plane,
  output logic                 issue_half,
  output logic [1:0]           issue_window,

  output logic                 area_valid,
  output logic                 area_inter,
  output logic [6:0]           area_tag,
  output logic [11:0]          area_sb,
  output logic                 area_bank,
  output logic                 area_two_block,
  output logic [3:0]           area_y_mode,
  output logic [22:0]          area_luma,
  output logic [4:0]           area_block,
  input  logic                 area_ready,

  input  logic                 cache_valid,
  input  logic                 cache_bank,
  output logic                 refill_request,
  output logic                 refill_bank
);

  localparam int WINDOWS = (13 + LANES - 1) / LANES;
  localparam int CFL_WINDOWS = 16 / LANES;
  localparam int LEAD = INTRA_LATENCY + 1;
  localparam int SETS = 3;

  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_READY = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [1:0] ISSUE_INTRA = 2'd1;
  localparam logic [1:0] ISSUE_CFL = 2'd2;
  localparam logic [1:0] ISSUE_INTER = 2'd3;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_LOADING = 2'd1;
  localparam logic [1:0] SET_LOADED = 2'd2;

  // Group-aligned CfL issue needs a lane count that divides 16
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("evaluation_scheduler: LANES is %0d, only 4 and 8 are supported", LANES);
  end

  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  tag;
    logic [2:0]  shape;
    logic [2:0]  bx;
    logic [2:0]  by;
    logic [11:0] sb;
    logic        col0;
    logic        bank;
    logic        inter;
    logic [3:0]  y_mode;
    logic [22:0] luma;
  } job_t;

  // Chroma block of an area inside its node: 0-3 4x4, 4-5 8x4, 6-7 4x8
  function automatic logic [2:0] block_of(input logic [2:0] shape, input logic [2:0] bx, input logic [2:0] by);
    logic [2:0] block;
    block = {1'b0, by[0], bx[0]};
    if (shape == 3'd3) block = {2'b10, by[0]};
    if (shape == 3'd4) block = {2'b11, bx[0]};
    return block;
  endfunction

  // Blocks whose left neighbours lie outside the frame when the superblock starts a row
  function automatic logic left_edge(input logic [15:0] node, input logic [2:0] block);
    return node[2] == 1'b0 && node[0] == 1'b0 && (block[2:1] == 2'b10 || block[0] == 1'b0);
  endfunction

  function automatic logic [15:0] node_of(input job_t job);
    return {job.sb, job.by[2], job.bx[2], job.by[1], job.bx[1]};
  endfunction

  function automatic logic readable(input logic [11:0] sb, input logic [11:0] filled, input logic [11:0] released);
    logic [11:0] offset;
    logic [11:0] span;
    offset = sb - released;
    span = filled - released;
    return offset < span;
  endfunction

  // 4x4 block (px, py) of a node plane, sample (x, y) at 10*(8*y+x). Offsets
  // use conditions, because one front end read a constant times one bit as 0.
  function automatic logic [159:0] block_source(input logic [639:0] plane, input logic px, input logic py);
    logic [159:0] source;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        source[10*(4*r+c) +: 10] = plane[10*(8*((py ? 4 : 0) + r) + (px ? 4 : 0) + c) +: 10];
      end
    end
    return source;
  endfunction

  function automatic logic half_x(input logic [2:0] block, input logic half);
    logic x;
    x = block[0];
    if (block[2:1] == 2'b10) x = half;
    if (block[2:1] == 2'b11) x = block[0];
    return x;
  endfunction

  function automatic logic half_y(input logic [2:0] block, input logic half);
    logic y;
    y = block[1];
    if (block[2:1] == 2'b10) y = block[0];
    if (block[2:1] == 2'b11) y = half;
    return y;
  endfunction

  // Job descriptor queue with a registered head
  job_t       queue [16];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       head_valid;
  job_t       head;
  job_t       incoming;
  logic       push;
  logic       head_pop;
  logic       head_free;
  logic       queue_empty;
  logic       go_fast;
  logic       enqueue;
  logic       head_from_queue;
  logic       head_from_incoming;
  logic [4:0] occupancy_next;

  assign incoming = '{kind: job_kind, tag: job_tag, shape: job_shape, bx: job_bx, by: job_by, sb: job_sb,
                      col0: job_sb_col0, bank: job_bank, inter: job_inter, y_mode: job_y_mode, luma: job_luma_cost};
  assign push = job_valid && job_ready;
  assign queue_empty = write_pointer == read_pointer;
  assign head_free = !head_valid || head_pop;

  always_comb begin
    head_from_queue = head_free && !queue_empty;
    head_from_incoming = head_free && queue_empty && push && !go_fast;
    enqueue = push && !go_fast && !head_from_incoming;
    occupancy_next = write_pointer + 5'(enqueue) - read_pointer - 5'(head_from_queue);
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[write_pointer[3:0]] <= incoming;
    end
    if (head_from_queue) begin
      head <= queue[read_pointer[3:0]];
    end else if (head_from_incoming) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      head_valid <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(enqueue);
      read_pointer <= read_pointer + 5'(head_from_queue);
      if (head_free) head_valid <= head_from_queue || head_from_incoming;
      job_ready <= occupancy_next < 5'd15;
    end
  end

  // Intra sequencer state, declared ahead of the node sets that it holds
  logic       seq_active;
  logic [1:0] seq_set;
  logic       intra_call;
  logic [1:0] call_set;
  logic       operands_busy;
  logic [1:0] operands_set;

  // Node sets
  logic [639:0]    set_int [SETS][2];
  logic [79:0]     set_above [SETS][2];
  logic [79:0]     set_left [SETS][2];
  logic [9:0]      set_corner [SETS][2];
  logic [1:0]      set_state [SETS];
  logic            set_ended [SETS];
  logic [15:0]     set_node [SETS];
  logic [7:0]      set_costed [SETS];
  logic            set_col0 [SETS];
  logic [1:0]      set_order [SETS];
  logic [SETS-1:0] col0_fix;
  logic            col0_abort;
  logic [11:0]     last_sb;
  logic            last_seen;
  logic            last_col0;
  logic [9:0]      set_dc [SETS][8][2];
  logic [SETS-1:0] set_free;

  // A set is not reloaded under a block costing in progress
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_free[s] = (set_state[s] == SET_FREE || (set_state[s] == SET_LOADED && set_ended[s]))
                    && !(seq_active && seq_set == 2'(s))
                    && !(operands_busy && operands_set == 2'(s));
    end
  end

  // Source read port and response order
  typedef struct packed {
    logic       inter;
    logic [1:0] set;
    logic [3:0] slot;
    logic       last;
  } read_t;

  read_t       read_fifo [8];
  logic [3:0]  read_write;
  logic [3:0]  read_head;
  logic [3:0]  read_outstanding;
  logic        srd_take;
  read_t       srd_info;
  logic        request_space;
  logic [11:0] request_sb;
  logic [2:0]  request_bx;
  logic [2:0]  request_by;
  logic        request_left;
  read_t       request_info;

  assign srd_take = srd_valid && srd_ready;
  assign read_outstanding = read_write - read_head;
  assign request_space = (!srd_valid || srd_ready) && (read_outstanding + 4'(srd_valid && !srd_ready)) < 4'd7;

  // Head job decode
  logic            head_open;
  logic            head_end;
  logic            head_cfl;
  logic [15:0]     head_node;
  logic [SETS-1:0] head_match;
  logic [1:0]      head_set;
  logic            head_held;
  logic            head_loaded;

  assign head_open = head_valid && head.kind == KIND_OPEN;
  assign head_end = head_valid && head.kind == KIND_END;
  assign head_cfl = head_valid && head.kind == KIND_READY && !head.inter;
  assign head_node = node_of(head);

  // Any set can hold any node, so find the head's node by its number
  always_comb begin
    head_set = 2'd0;
    head_loaded = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      head_match[s] = set_node[s] == head_node;
      if (head_match[s]) head_set = 2'(s);
      if (head_match[s] && set_state[s] == SET_LOADED) head_loaded = 1'b1;
    end
    head_held = head_match != '0;
  end

  // Node loader
  logic [15:0] load_next;
  logic        loading;
  logic [15:0] load_node;
  logic [3:0]  load_slot;
  logic        load_start;
  logic [15:0] load_target;
  logic [1:0]  load_set;
  logic [1:0]  load_set_q;
  logic        demand;
  logic        load_grant;
  logic [3:0]  load_slot_next;
  logic        load_slot_last;
  logic [2:0]  load_nbx;
  logic [2:0]  load_nby;

  assign demand = head_open && !head_held && set_free != '0;

  // Readability is checked a cycle ahead, for the superblock that was the target then
  logic [11:0] checked_sb;
  logic        checked_readable;
  logic        inter_readable;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_sb <= 12'd0;
      checked_readable <= 1'b0;
      inter_readable <= 1'b0;
    end else begin
      checked_sb <= load_target[15:4];
      checked_readable <= readable(load_target[15:4], src_filled, src_released);
      inter_readable <= readable(inter_sb, src_filled, src_released);
    end
  end

  always_comb begin
    load_target = load_next;
    if (demand) load_target = head_node;
    // Load into whichever set frees first, so that a node that ends without areas hands its set on at once
    load_set = 2'd0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (set_free[s]) load_set = 2'(s);
    end
    load_start = !loading && set_free != '0 && checked_readable && checked_sb == load_target[15:4]
                 && !(head_end && node_of(head) == load_target);
  end

  assign load_nbx = {load_node[2], load_node[0], 1'b0};
  assign load_nby = {load_node[3], load_node[1], 1'b0};

  // Skip reads above the superblock
  always_comb begin
    load_slot_next = load_slot + 4'd1;
    if (load_nby == 3'd0 && load_slot == 4'd3) load_slot_next = 4'd6;
    load_slot_last = (load_nby == 3'd0) ? load_slot == 4'd7 : load_slot == 4'd8;
  end

  always_comb begin
    request_left = 1'b0;
    request_sb = load_node[15:4];
    request_bx = load_nbx + {2'b00, load_slot[0]};
    request_by = load_nby + {2'b00, load_slot[1]};
    if (load_slot == 4'd4 || load_slot == 4'd5) begin
      request_bx = load_nbx + {2'b00, load_slot[0]};
      request_by = load_nby - 3'd1;
    end
    if (load_slot == 4'd6 || load_slot == 4'd7) begin
      request_bx = load_nbx - 3'd1;
      request_by = load_nby + {2'b00, load_slot[0]};
      request_left = load_nbx == 3'd0;
    end
    if (load_slot == 4'd8) begin
      request_bx = load_nbx - 3'd1;
      request_by = load_nby - 3'd1;
      request_left = load_nbx == 3'd0;
    end
    request_info = '{inter: 1'b0, set: load_set_q, slot: load_slot, last: load_slot_last};
  end

  // Inter transactions
  localparam logic [2:0] INTER_IDLE = 3'd0;
  localparam logic [2:0] INTER_WAIT = 3'd1;
  localparam logic [2:0] INTER_READ = 3'd2;
  localparam logic [2:0] INTER_RESPONSE = 3'd3;
  localparam logic [2:0] INTER_ISSUE = 3'd4;

  // The transaction stays on its port until its lane cycle, when it is taken
  logic [2:0]   inter_state;
  logic [159:0] inter_src [2][2];
  logic         inter_read_index;
  logic         inter_two;
  logic         inter_ok;
  logic         inter_go;
  logic         inter_grant;
  logic         inter_request;

  assign inter_two = inter_shape == 3'd3 || inter_shape == 3'd4;
  assign inter_request = inter_state == INTER_READ;

  always_comb begin
    load_grant = loading && request_space;
    inter_grant = inter_request && !loading && request_space;
  end

  // Area operands, taken from the node set at AREA_OPEN
  logic         operands_valid;
  logic [6:0]   operands_tag;
  logic [2:0]   operands_block;
  logic         operands_two;
  logic         operands_bank;
  logic         operands_load;
  logic         operands_costed;

  // Credits
  logic [4:0] credits;

  // The AC entry is held here from the CfL start, so the port is free for the next one
  logic         ac_take;
  logic [447:0] ac_hold;

  assign ac_take = ac_valid && ac_ready;

  // CfL issue position: half, then window, then group (U NEG, U POS, V NEG, V POS)
  logic       cfl_active;
  logic [4:0] cfl_position;
  logic       cfl_two;
  logic       cfl_final;
  logic       cfl_loading;
  logic       cfl_loading_last;
  logic [4:0] cfl_next;
  logic [4:0] cfl_count;
  logic       go;
  logic       go_head;
  logic       start_ready;
  logic       lanes_clear;
  logic [LEAD-2:0] intra_history;

  assign cfl_count = operands_two ? 5'(8 * CFL_WINDOWS - 1) : 5'(4 * CFL_WINDOWS - 1);
  assign cfl_final = cfl_active && cfl_position == (cfl_two ? 5'(8 * CFL_WINDOWS - 1) : 5'(4 * CFL_WINDOWS - 1));

  // The next position comes from registers alone, because a start always finds the lanes idle
  always_comb begin
    logic continuing;
    continuing = cfl_active && !cfl_final;
    cfl_loading = go || continuing;
    cfl_next = continuing ? cfl_position + 5'd1 : 5'd0;
    cfl_loading_last = cfl_loading && cfl_next == (continuing ? (cfl_two ? 5'(8 * CFL_WINDOWS - 1) : 5'(4 * CFL_WINDOWS - 1)) : cfl_count);
  end

  // Start of an area: everything registered but the fast path for a job and AC arriving together on an idle queue
  // No intra call is made while an area is ready to start, so only calls already made are waited for
  assign lanes_clear = !(cfl_active && !cfl_final) && intra_history == '0;
  assign start_ready = operands_valid && operands_costed && credits != 5'd0 && cache_valid && cache_bank == operands_bank
                       && area_ready && set_state[operands_set] == SET_LOADED;
  assign go_head = head_cfl && start_ready && lanes_clear && operands_tag == head.tag
                   && ac_valid && !ac_ready && ac_tag == head.tag;
  assign go_fast = job_valid && job_ready && job_kind == KIND_READY && !job_inter && !head_valid && queue_empty
                   && start_ready && lanes_clear && operands_tag == job_tag
                   && ac_valid && !ac_ready && ac_tag == job_tag;
  assign go = go_head || go_fast;

  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      if (head.kind == KIND_OPEN) head_pop = head_loaded;
      if (head.kind == KIND_READY) head_pop = head.inter || go_head;
      if (head.kind == KIND_END) head_pop = 1'b1;
      if (head.kind == 2'd3) head_pop = 1'b1;
    end
  end

  // Take the operands of the next area once the lanes no longer need the current ones. An AREA_OPEN that
  // finds them taken leaves them, and its AREA_READY takes them later, so that jobs never wait on each other.
  assign operands_load = head_loaded && (!operands_busy || cfl_loading_last)
                         && ((head_open && !operands_valid) || (head_cfl && !(operands_valid && operands_tag == head.tag)));

  always_ff @(posedge clk) begin
    if (rst) begin
      operands_valid <= 1'b0;
      operands_busy <= 1'b0;
      ac_ready <= 1'b0;
    end else begin
      ac_ready <= go;
      if (operands_load) operands_valid <= 1'b1;
      else if (go || (head_valid && head.kind == KIND_READY && head.inter && head.tag == operands_tag)) operands_valid <= 1'b0;
      if (go) operands_busy <= 1'b1;
      else if (cfl_loading_last) operands_busy <= 1'b0;
    end
    if (go) begin
      ac_hold <= ac_data;
    end
    if (operands_load) begin
      operands_tag <= head.tag;
      operands_set <= head_set;
      operands_block <= block_of(head.shape, head.bx, head.by);
      operands_two <= head.shape == 3'd3 || head.shape == 3'd4;
      operands_bank <= head.bank;
    end
  end

  assign operands_costed = set_costed[operands_set][operands_block];
  // An intra area of the requested bank waits, so the reduction keeps the cache for it
  assign refill_request = operands_valid;
  assign refill_bank = operands_bank;

  // Intra sequencer: blocks of the next area first, then every block of the loaded node sets while no area waits
  logic [2:0]        seq_block;
  logic              seq_background;
  logic              seq_abort;
  logic              seq_pause;
  logic              seq_half;
  logic              seq_plane;
  logic [1:0]        seq_window;
  logic [8*SETS-1:0] uncosted;
  logic [1:0]        background_set;
  logic [2:0]        background_block;
  logic              background_any;
  logic [2:0]        call_block;
  logic              call_half;
  logic              call_plane;
  logic [1:0]        call_window;
  logic              call_first;
  logic              call_last;
  logic              call_pending;
  logic              call_two;
  logic              lanes_free_later;
  logic [4:0]        cfl_left;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int b = 0; b < 8; b++) begin
        uncosted[8*s + b] = set_state[s] == SET_LOADED && !set_ended[s] && !set_costed[s][b];
      end
    end
    background_any = uncosted != '0;
    background_set = 2'd0;
    background_block = 3'd0;
    // Rank the 8x4 and 4x8 blocks first, because only their two-block areas lack the time to cost on demand
    for (int i = 8 * SETS - 1; i >= 0; i--) begin
      logic [1:0] set;
      logic [2:0] block;
      set = set_order[i / 8];
      block = {!i[2], i[0], i[1]};
      if (uncosted[{set, block}]) begin
        background_set = set;
        background_block = block;
      end
    end
  end

  // First-column flag of a node loaded ahead of its superblock's jobs: the last job's flag if it is of the
  // same superblock, else a guess of column 0 for the first superblock after reset only. The first job of
  // the superblock to be pushed or to reach the head corrects a wrong guess before any of its areas starts.
  logic expected_col0;

  assign expected_col0 = (last_seen && last_sb == load_target[15:4]) ? last_col0 : load_target[15:4] == 12'd0;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      col0_fix[s] = set_state[s] != SET_FREE
                    && ((head_valid && head.sb == set_node[s][15:4] && head.col0 != set_col0[s])
                        || (last_seen && last_sb == set_node[s][15:4] && last_col0 != set_col0[s]));
    end
    col0_abort = seq_active && col0_fix[seq_set] && left_edge(set_node[seq_set], seq_block);
  end

  // CfL lane cycles still to come after this one
  assign cfl_left = cfl_active ? (cfl_two ? 5'(8 * CFL_WINDOWS - 1) : 5'(4 * CFL_WINDOWS - 1)) - cfl_position : 5'd0;
  assign lanes_free_later = cfl_left < 5'(LEAD);

  // The next call always comes from the sequencer registers, a block is chosen one cycle ahead
  logic       seq_first;
  logic       select_demand;
  logic       select_background;
  logic [1:0] select_set;

  always_comb begin
    select_demand = operands_valid && !operands_costed && set_state[operands_set] == SET_LOADED;
    select_background = background_any && !operands_valid;
    select_set = select_demand ? operands_set : background_set;
    seq_abort = seq_active && seq_background
                && ((operands_valid && !operands_costed && !(seq_set == operands_set && seq_block == operands_block))
                    || set_ended[seq_set]);
    // Hold every costing while an area with a costed block waits to start. A demand costing left running by an
    // area that turned inter is held too, so that no start path (queue head or fast path) meets one of its calls.
    seq_pause = operands_valid && operands_costed;
    call_set = seq_set;
    call_block = seq_block;
    call_half = seq_half;
    call_plane = seq_plane;
    call_window = seq_window;
    call_first = seq_first;
    call_pending = seq_active;
    call_two = call_block[2];
    call_last = call_window == 2'(WINDOWS - 1) && call_plane && (call_half || !call_two);
    intra_call = call_pending && !seq_abort && !seq_pause && !col0_abort && !inter_ok && lanes_free_later;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      seq_first <= 1'b0;
      seq_set <= 2'd0;
      seq_block <= 3'd0;
      seq_half <= 1'b0;
      seq_plane <= 1'b0;
      seq_window <= 2'd0;
      seq_background <= 1'b0;
    end else begin
      // Never choose a block of a set whose loading starts now
      if (!seq_active && (select_demand || select_background) && !(load_start && load_set == select_set)) begin
        seq_active <= 1'b1;
        seq_first <= 1'b1;
        seq_background <= !select_demand;
        seq_set <= select_set;
        seq_block <= select_demand ? operands_block : background_block;
        seq_half <= 1'b0;
        seq_plane <= 1'b0;
        seq_window <= 2'd0;
      end
      // Drop a background costing for an area that waits for its own block, which starts over later, or for a
      // node that has ended. An area whose block is costed only pauses it, so that no call in flight delays the
      // area's CfL start.
      if (seq_abort || col0_abort) begin
        seq_active <= 1'b0;
      end
      if (intra_call) begin
        seq_active <= !call_last;
        seq_first <= 1'b0;
        if (call_window == 2'(WINDOWS - 1)) begin
          seq_window <= 2'd0;
          seq_plane <= !call_plane;
          seq_half <= call_half ^ call_plane;
        end else begin
          seq_window <= call_window + 2'd1;
          seq_plane <= call_plane;
          seq_half <= call_half;
        end
      end
    end
  end

  // Predictor operands from the node set
  logic [639:0] call_int;
  logic [79:0]  call_above_row;
  logic [79:0]  call_left_column;
  logic [9:0]   call_corner_sample;
  logic [15:0]  call_node;
  logic         call_bx;
  logic         call_by;
  logic [79:0]  above_samples;
  logic [79:0]  left_samples;
  logic [9:0]   corner_sample;
  logic         have_above;
  logic         have_left;

  always_comb begin
    call_int = set_int[call_set][call_plane];
    call_above_row = set_above[call_set][call_plane];
    call_left_column = set_left[call_set][call_plane];
    call_corner_sample = set_corner[call_set][call_plane];
    call_node = set_node[call_set];
    call_bx = call_block[2:1] == 2'b11 ? call_block[0] : (call_block[2] ? 1'b0 : call_block[0]);
    call_by = call_block[2:1] == 2'b10 ? call_block[0] : (call_block[2] ? 1'b0 : call_block[1]);
    above_samples = '0;
    left_samples = '0;
    for (int i = 0; i < 8; i++) begin
      if (call_by) begin
        above_samples[10*i +: 10] = call_int[10*(8*3 + (((call_bx ? 4 : 0) + i) & 7)) +: 10];
      end else begin
        above_samples[10*i +: 10] = call_above_row[10*(((call_bx ? 4 : 0) + i) & 7) +: 10];
      end
      if (call_bx) begin
        left_samples[10*i +: 10] = call_int[10*(8*(((call_by ? 4 : 0) + i) & 7) + 3) +: 10];
      end else begin
        left_samples[10*i +: 10] = call_left_column[10*(((call_by ? 4 : 0) + i) & 7) +: 10];
      end
    end
    corner_sample = call_corner_sample;
    if (!call_by && call_bx) corner_sample = call_above_row[10*3 +: 10];
    if (call_by && !call_bx) corner_sample = call_left_column[10*3 +: 10];
    if (call_by && call_bx) corner_sample = call_int[10*(8*3 + 3) +: 10];
    have_above = call_by || {call_node[3], call_node[1]} != 2'b00;
    have_left = call_bx || {call_node[2], call_node[0]} != 2'b00 || !set_col0[call_set];
  end

  // Predictor call pipeline, lanes take its output in the cycle it appears
  logic       call_valid_d [1:LEAD-1];
  logic [1:0] call_set_d [1:LEAD-1];
  logic [2:0] call_block_d [1:LEAD-1];
  logic       call_half_d [1:LEAD-1];
  logic       call_plane_d [1:LEAD-1];
  logic [1:0] call_window_d [1:LEAD-1];
  logic       call_first_d [1:LEAD-1];
  logic       call_last_d [1:LEAD-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      intra_in_valid <= 1'b0;
      intra_history <= '0;
      for (int d = 1; d < LEAD; d++) begin
        call_valid_d[d] <= 1'b0;
      end
    end else begin
      intra_in_valid <= intra_call;
      intra_history <= {intra_history, intra_call};
      call_valid_d[1] <= intra_call;
      for (int d = 2; d < LEAD; d++) begin
        call_valid_d[d] <= call_valid_d[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    begin
      intra_in_w8 <= call_block[2:1] == 2'b10;
      intra_in_h8 <= call_block[2:1] == 2'b11;
      intra_in_half <= call_half;
      intra_in_have_above <= have_above;
      intra_in_have_left <= have_left;
      intra_in_above <= above_samples;
      intra_in_left <= left_samples;
      intra_in_corner <= corner_sample;
    end
    call_set_d[1] <= call_set;
    call_block_d[1] <= call_block;
    call_half_d[1] <= call_half;
    call_plane_d[1] <= call_plane;
    call_window_d[1] <= call_window;
    call_first_d[1] <= call_first;
    call_last_d[1] <= call_last;
    for (int d = 2; d < LEAD; d++) begin
      call_set_d[d] <= call_set_d[d-1];
      call_block_d[d] <= call_block_d[d-1];
      call_half_d[d] <= call_half_d[d-1];
      call_plane_d[d] <= call_plane_d[d-1];
      call_window_d[d] <= call_window_d[d-1];
      call_first_d[d] <= call_first_d[d-1];
      call_last_d[d] <= call_last_d[d-1];
    end
  end

  // Source half for the lanes: the intra call's, or the CfL area's
  logic         lane_call;
  logic [1:0]   lane_call_set;
  logic [2:0]   lane_call_block;
  logic         lane_call_half;
  logic         lane_call_plane;
  logic [1:0]   source_set;
  logic         source_plane;
  logic [2:0]   source_block;
  logic         source_half;
  logic [159:0] lane_source;

  assign lane_call = call_valid_d[LEAD-1];
  assign lane_call_set = call_set_d[LEAD-1];
  assign lane_call_block = call_block_d[LEAD-1];
  assign lane_call_half = call_half_d[LEAD-1];
  assign lane_call_plane = call_plane_d[LEAD-1];

  // Lane operand registers
  logic [LANES-1:0] lane_valid_q;
  logic             lane_cfl_q;
  logic             lane_inter_q;
  logic [159:0]     lane_src_q;
  logic [9:0]       lane_dc_q;
  logic [5:0]       lane_alpha_q [LANES];
  logic             lane_ac_half_q;
  logic [1:0]       lane_window_q;

  // CfL operands of the next lane cycle
  logic       next_half;
  logic [1:0] next_window;
  logic [1:0] next_group;
  logic       next_two;

  logic [1:0] select_set_q;
  logic       select_plane_q;
  logic       select_x_q;
  logic       select_y_q;

  always_comb begin
    logic [4:0] rest;
    next_two = (cfl_active && !cfl_final) ? cfl_two : operands_two;
    next_half = next_two ? cfl_next[0] : 1'b0;
    rest = next_two ? cfl_next >> 1 : cfl_next;
    next_window = 2'(rest & 5'(CFL_WINDOWS - 1));
    next_group = 2'(rest >> $clog2(CFL_WINDOWS));
    source_set = lane_call ? lane_call_set : operands_set;
    source_plane = lane_call ? lane_call_plane : next_group[1];
    source_block = lane_call ? lane_call_block : operands_block;
    source_half = lane_call ? lane_call_half : next_half;
    lane_source = block_source(set_int[select_set_q][select_plane_q], select_x_q, select_y_q);
  end

  // Select the lane source one cycle ahead, so that the wide node-set mux is driven from flip-flops. The
  // CfL position of the next cycle follows from this cycle's, and the area's operands from their load.

  always_ff @(posedge clk) begin
    logic       continuing;
    logic       two;
    logic [4:0] position;
    logic [4:0] rest;
    logic       half;
    logic       plane;
    logic [2:0] block;
    continuing = cfl_loading && !cfl_loading_last;
    two = next_two;
    position = continuing ? cfl_next + 5'd1 : 5'd0;
    half = two ? position[0] : 1'b0;
    rest = two ? position >> 1 : position;
    plane = rest[$clog2(CFL_WINDOWS) + 1];
    block = operands_load ? block_of(head.shape, head.bx, head.by) : operands_block;
    if (call_valid_d[LEAD-2]) begin
      select_set_q <= call_set_d[LEAD-2];
      select_plane_q <= call_plane_d[LEAD-2];
      select_x_q <= half_x(call_block_d[LEAD-2], call_half_d[LEAD-2]);
      select_y_q <= half_y(call_block_d[LEAD-2], call_half_d[LEAD-2]);
    end else begin
      select_set_q <= operands_load ? head_set : operands_set;
      select_plane_q <= plane;
      select_x_q <= half_x(block, half);
      select_y_q <= half_y(block, half);
    end
  end

  // Operands that matter only with a valid lane are loaded in every cycle
  always_ff @(posedge clk) begin
    lane_src_q <= lane_source;
    lane_dc_q <= set_dc[operands_set][operands_block][next_group[1]];
    lane_ac_half_q <= next_half;
    lane_window_q <= call_window_d[LEAD-1];
    for (int k = 0; k < LANES; k++) begin
      logic [5:0] magnitude;
      magnitude = 6'(int'(next_window) * LANES + k + 1);
      lane_alpha_q[k] <= next_group[0] ? magnitude : 6'd0 - magnitude;
    end
  end

  // Lane valid and issue tags
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= '0;
      lane_cfl_q <= 1'b0;
      lane_inter_q <= 1'b0;
      cfl_active <= 1'b0;
      cfl_position <= 5'd0;
      cfl_two <= 1'b0;
      issue_kind <= 2'd0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_two_block <= 1'b0;
      issue_block <= 5'd0;
      issue_plane <= 1'b0;
      issue_half <= 1'b0;
      issue_window <= 2'd0;
    end else begin
      lane_valid_q <= '0;
      lane_cfl_q <= 1'b0;
      lane_inter_q <= 1'b0;
      issue_kind <= 2'd0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      cfl_active <= cfl_loading;
      if (cfl_loading) begin
        cfl_position <= cfl_next;
        cfl_two <= next_two;
      end
      if (lane_call) begin
        issue_kind <= ISSUE_INTRA;
        issue_first <= call_first_d[LEAD-1];
        issue_last <= call_last_d[LEAD-1];
        issue_block <= {lane_call_set, lane_call_block};
        issue_plane <= lane_call_plane;
        issue_half <= lane_call_half;
        issue_window <= call_window_d[LEAD-1];
        for (int k = 0; k < LANES; k++) begin
          lane_valid_q[k] <= int'(call_window_d[LEAD-1]) * LANES + k < 13;
        end
      end
      if (cfl_loading) begin
        issue_kind <= ISSUE_CFL;
        issue_first <= go;
        issue_last <= cfl_loading_last;
        issue_two_block <= next_two;
        issue_block <= {4'd0, next_group[0]};
        issue_plane <= next_group[1];
        issue_half <= next_half;
        issue_window <= next_window;
        lane_cfl_q <= 1'b1;
        lane_valid_q <= '1;
      end
      if (inter_go) begin
        issue_kind <= ISSUE_INTER;
        issue_two_block <= inter_two;
        lane_inter_q <= 1'b1;
        for (int k = 0; k < 4 && k < LANES; k++) begin
          lane_valid_q[k] <= k < 2 || inter_two;
        end
      end
    end
  end

  // Lane inputs
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_in_valid[k] = lane_valid_q[k];
      lane_in_cfl[k] = lane_cfl_q;
      lane_in_src[160*k +: 160] = lane_src_q;
      lane_in_dc[10*k +: 10] = lane_dc_q;
      lane_in_alpha[6*k +: 6] = lane_alpha_q[k];
      lane_in_ac[224*k +: 224] = lane_ac_half_q ? ac_hold[447:224] : ac_hold[223:0];
      lane_in_pred[160*k +: 160] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (w * LANES + k < 13 && lane_window_q == 2'(w)) begin
          lane_in_pred[160*k +: 160] = intra_out_pred[160*(w*LANES + k) +: 160];
        end
      end
      if (k < 4 && lane_inter_q) begin
        lane_in_src[160*k +: 160] = inter_src[k / 2][k % 2];
        lane_in_pred[160*k +: 160] = inter_pred[160*k +: 160];
      end
    end
  end

  // Area descriptor for the reduction
  job_t start_job;

  assign start_job = go_fast ? incoming : head;

  always_ff @(posedge clk) begin
    if (rst) begin
      area_valid <= 1'b0;
    end else begin
      area_valid <= go || inter_go;
    end
    if (go) begin
      area_inter <= 1'b0;
      area_tag <= start_job.tag;
      area_sb <= start_job.sb;
      area_bank <= start_job.bank;
      area_two_block <= operands_two;
      area_y_mode <= start_job.y_mode;
      area_luma <= start_job.luma;
      area_block <= {operands_set, operands_block};
    end
    if (inter_go) begin
      area_inter <= 1'b1;
      area_tag <= inter_tag;
      area_sb <= inter_sb;
      area_bank <= inter_bank;
      area_two_block <= inter_two;
      area_y_mode <= 4'd15;
      area_luma <= inter_luma_cost;
      area_block <= 5'd0;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'd16;
    end else begin
      credits <= credits - 5'(go || inter_go) + 5'(vq_area_pop);
    end
  end

  assign inter_ok = inter_state == INTER_ISSUE && credits != 5'd0;
  assign inter_go = inter_ok && !go && !(cfl_active && !cfl_final) && intra_history == '0 && !intra_call;

  // Source read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      srd_valid <= 1'b0;
    end else if (!srd_valid || srd_ready) begin
      srd_valid <= load_grant || inter_grant;
    end
    if (load_grant) begin
      srd_sb <= request_sb;
      srd_bx <= request_bx;
      srd_by <= request_by;
      srd_left <= request_left;
      srd_info <= request_info;
    end else if (inter_grant) begin
      srd_sb <= inter_sb;
      srd_bx <= inter_bx + {2'b00, inter_read_index && inter_shape == 3'd3};
      srd_by <= inter_by + {2'b00, inter_read_index && inter_shape == 3'd4};
      srd_left <= 1'b0;
      srd_info <= '{inter: 1'b1, set: 2'd0, slot: {3'b000, inter_read_index}, last: inter_read_index || !inter_two};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_write <= 4'd0;
      read_head <= 4'd0;
    end else begin
      read_write <= read_write + 4'(srd_take);
      read_head <= read_head + 4'(srd_rsp_valid);
    end
    if (srd_take) begin
      read_fifo[read_write[2:0]] <= srd_info;
    end
  end

  // Loader state and set bookkeeping
  read_t       response;
  logic [15:0] end_node;

  // Hold the oldest outstanding read's tag in a register, so that the node-set write enables start at flip-flops
  always_ff @(posedge clk) begin
    logic [3:0] head_next;
    head_next = read_head + 4'(srd_rsp_valid);
    if (srd_take && read_write[2:0] == head_next[2:0]) response <= srd_info;
    else response <= read_fifo[head_next[2:0]];
  end
  assign end_node = node_of(head);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_next <= 16'd0;
      loading <= 1'b0;
      load_node <= 16'd0;
      load_set_q <= 2'd0;
      load_slot <= 4'd0;
      for (int s = 0; s < SETS; s++) begin
        set_state[s] <= SET_FREE;
        set_ended[s] <= 1'b0;
        set_node[s] <= 16'hffff;
        set_costed[s] <= 8'd0;
        set_col0[s] <= 1'b0;
        set_order[s] <= 2'(s);
      end
      last_sb <= 12'd0;
      last_col0 <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      if (push) begin
        last_sb <= job_sb;
        last_col0 <= job_sb_col0;
        last_seen <= 1'b1;
      end
      if (load_start) begin
        loading <= 1'b1;
        load_node <= load_target;
        load_set_q <= load_set;
        load_slot <= 4'd0;
        load_next <= load_target + 16'd1;
        set_state[load_set] <= SET_LOADING;
        set_ended[load_set] <= 1'b0;
        set_node[load_set] <= load_target;
        set_costed[load_set] <= 8'd0;
        set_col0[load_set] <= demand ? head.col0 : expected_col0;
        // Move the set to the back of the load order, which the background costing follows
        for (int r = 0; r < SETS - 1; r++) begin
          logic behind;
          behind = 1'b0;
          for (int k = 0; k <= r; k++) begin
            if (set_order[k] == load_set) behind = 1'b1;
          end
          set_order[r] <= behind ? set_order[r + 1] : set_order[r];
        end
        set_order[SETS - 1] <= load_set;
      end else if (load_grant) begin
        load_slot <= load_slot_next;
        loading <= !load_slot_last;
      end
      if (srd_rsp_valid && !response.inter && response.last) begin
        set_state[response.set] <= SET_LOADED;
      end
      if (head_end) begin
        for (int s = 0; s < SETS; s++) begin
          if (set_node[s] == end_node && !(load_start && load_set == 2'(s))) begin
            set_ended[s] <= 1'b1;
          end
        end
        if (load_next == end_node) begin
          load_next <= end_node + 16'd1;
        end
      end
      if (intra_call && call_last) begin
        set_costed[call_set][call_block] <= 1'b1;
      end
      // Correct a wrong first-column guess and cost its left-edge blocks again
      for (int s = 0; s < SETS; s++) begin
        if (col0_fix[s] && !(load_start && load_set == 2'(s))) begin
          set_col0[s] <= !set_col0[s];
          for (int b = 0; b < 8; b++) begin
            if (left_edge(set_node[s], 3'(b))) set_costed[s][b] <= 1'b0;
          end
        end
      end
    end
  end

  // Node set data from the source responses
  // Every write has a constant set, plane and part-select base under its own condition, because one
  // front end dropped writes whose part-select base came from the slot at run time.
  always_ff @(posedge clk) begin
    if (srd_rsp_valid && !response.inter) begin
      for (int s = 0; s < SETS; s++) begin
        for (int p = 0; p < 2; p++) begin
          logic [159:0] block;
          block = p == 0 ? srd_rsp_u : srd_rsp_v;
          for (int q = 0; q < 4; q++) begin
            if (response.set == 2'(s) && response.slot == 4'(q)) begin
              for (int r = 0; r < 4; r++) begin
                for (int c = 0; c < 4; c++) begin
                  set_int[s][p][10*(8*(4*(q/2) + r) + 4*(q%2) + c) +: 10] <= block[10*(4*r+c) +: 10];
                end
              end
            end
          end
          for (int h = 0; h < 2; h++) begin
            if (response.set == 2'(s) && response.slot == 4'(4 + h)) begin
              for (int c = 0; c < 4; c++) begin
                set_above[s][p][10*(4*h + c) +: 10] <= block[10*(12+c) +: 10];
              end
            end
            if (response.set == 2'(s) && response.slot == 4'(6 + h)) begin
              for (int r = 0; r < 4; r++) begin
                set_left[s][p][10*(4*h + r) +: 10] <= block[10*(4*r+3) +: 10];
              end
            end
          end
          if (response.set == 2'(s) && response.slot == 4'd8) begin
            set_corner[s][p] <= block[10*15 +: 10];
          end
        end
      end
    end
  end

  // DC values of the costed blocks
  always_ff @(posedge clk) begin
    if (issue_kind == ISSUE_INTRA && issue_window == 2'd0 && !issue_half) begin
      set_dc[issue_block[4:3]][issue_block[2:0]][issue_plane] <= intra_out_dc;
    end
  end

  // Inter transaction state
  always_ff @(posedge clk) begin
    if (rst) begin
      inter_state <= INTER_IDLE;
      inter_ready <= 1'b0;
      inter_read_index <= 1'b0;
    end else begin
      case (inter_state)
        INTER_IDLE: begin
          if (inter_valid && !inter_ready) begin
            inter_state <= INTER_WAIT;
          end
        end
        INTER_WAIT: begin
          inter_read_index <= 1'b0;
          if (inter_readable) begin
            inter_state <= INTER_READ;
          end
        end
        INTER_READ: begin
          if (inter_grant) begin
            inter_read_index <= 1'b1;
            if (inter_read_index || !inter_two) begin
              inter_state <= INTER_RESPONSE;
            end
          end
        end
        INTER_RESPONSE: begin
          if (srd_rsp_valid && response.inter && response.last) begin
            inter_state <= INTER_ISSUE;
          end
        end
        INTER_ISSUE: begin
          if (inter_go) begin
            inter_state <= INTER_IDLE;
          end
        end
        default: inter_state <= INTER_IDLE;
      endcase
      inter_ready <= inter_go;
    end
    if (srd_rsp_valid && response.inter) begin
      inter_src[response.slot[0]][0] <= srd_rsp_u;
      inter_src[response.slot[0]][1] <= srd_rsp_v;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lane_call && (cfl_loading || inter_go))) else $error("lane conflict between intra and CfL or inter");
      assert (!(cfl_loading && inter_go)) else $error("lane conflict between CfL and inter");
      assert (!(go && (cfl_active && !cfl_final))) else $error("CfL start during another area");
      assert (!(go && !set_costed[operands_set][operands_block])) else $error("CfL start before the intra candidates");
      assert (!(ac_ready && !ac_valid)) else $error("AC entry left its port before it was taken");
      assert (!(ac_ready && ac_tag != area_tag)) else $error("AC entry taken for another area");
      assert (credits <= 5'd16) else $error("credit count overflow");
      assert (!(intra_call && set_state[call_set] != SET_LOADED)) else $error("intra call on a set that is not loaded");
      assert (!(inter_state != INTER_IDLE && !inter_valid)) else $error("inter transaction left its port before its lane cycle");
      assert (intra_out_valid == (issue_kind == ISSUE_INTRA)) else $error("predictor output out of step with the intra lane operands");
      assert (!(lane_call || cfl_loading) || (select_set_q == source_set && select_plane_q == source_plane
              && select_x_q == half_x(source_block, source_half) && select_y_q == half_y(source_block, source_half)))
        else $error("lane source selected ahead differs from the lane operands");
    end
  end

endmodule
