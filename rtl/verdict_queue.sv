// Verdict queues and port
module verdict_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic [6:0]  res_tag,
  input  logic        res_inter,
  input  logic [3:0]  res_mode,
  input  logic [2:0]  res_sign,
  input  logic [3:0]  res_au,
  input  logic [3:0]  res_av,
  input  logic [23:0] res_cost,

  input  logic        node_verdict_valid,
  output logic        node_verdict_ready,
  input  logic [1:0]  node_verdict_level,
  input  logic [2:0]  node_verdict_x,
  input  logic [2:0]  node_verdict_y,
  input  logic [3:0]  node_verdict_partition,
  input  logic [23:0] node_verdict_cost,

  output logic        vq_area_pop,

  output logic        verdict_valid,
  output logic [63:0] verdict_data,
  input  logic        verdict_ready
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic [6:0]  tag;
    logic        inter;
    logic [3:0]  mode;
    logic [2:0]  sign;
    logic [3:0]  au;
    logic [3:0]  av;
    logic [23:0] cost;
  } area_t;

  typedef struct packed {
    logic [1:0]  level;
    logic [2:0]  x;
    logic [2:0]  y;
    logic [3:0]  partition;
    logic [23:0] cost;
  } node_t;

  area_t      area_queue [DEPTH];
  logic [3:0] area_write;
  logic [3:0] area_read;
  logic [4:0] area_count;
  logic       area_push;
  logic       area_pop;
  area_t      area_new;

  node_t      node_queue [DEPTH];
  logic [3:0] node_write;
  logic [3:0] node_read;
  logic [4:0] node_count;
  logic [4:0] node_count_next;
  logic       node_push;
  logic       node_pop;

  logic        stage_room;
  logic        take_area;
  logic        take_bypass;
  logic        take_node;
  logic        stage_push;
  area_t       area_word;
  node_t       node_word;
  logic [63:0] push_word;

  assign area_new = '{tag: res_tag, inter: res_inter, mode: res_mode, sign: res_sign,
                      au: res_au, av: res_av, cost: res_cost};

  // Feed the output stage while its second entry is free; areas first
  logic        port_valid;
  logic        skid_valid;
  logic [63:0] skid_data;

  assign stage_room  = ~skid_valid;
  logic        area_empty;
  logic        node_empty;

  assign take_area   = stage_room & ~area_empty;
  assign take_bypass = stage_room & area_empty & res_valid;
  assign take_node   = stage_room & area_empty & ~res_valid & ~node_empty;
  assign stage_push  = take_area | take_bypass | take_node;

  assign area_push = res_valid & ~take_bypass;
  assign area_pop = take_area;
  assign node_push = node_verdict_valid;
  assign node_pop = take_node;
  assign node_count_next = node_count + {4'd0, node_push} - {4'd0, node_pop};

  // Area queue, with its empty flag kept from the next count
  logic [4:0] area_count_next;

  assign area_count_next = area_count + {4'd0, area_push} - {4'd0, area_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      area_write <= 4'd0;
      area_read <= 4'd0;
      area_count <= 5'd0;
      area_empty <= 1'b1;
    end else begin
      area_write <= area_write + {3'd0, area_push};
      area_read <= area_read + {3'd0, area_pop};
      area_count <= area_count_next;
      area_empty <= area_count_next == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (area_push) begin
      area_queue[area_write] <= area_new;
    end
  end

  // Node queue
  always_ff @(posedge clk) begin
    if (rst) begin
      node_write <= 4'd0;
      node_read <= 4'd0;
      node_count <= 5'd0;
      node_empty <= 1'b1;
      node_verdict_ready <= 1'b0;
    end else begin
      node_write <= node_write + {3'd0, node_push};
      node_read <= node_read + {3'd0, node_pop};
      node_count <= node_count_next;
      node_empty <= node_count_next == 5'd0;
      // The comparator takes an end event on ready and delivers its verdict a cycle later without
      // holding it, so ready leaves room for one verdict that is already on its way
      node_verdict_ready <= node_count_next < 5'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(node_verdict_valid && node_count == 5'(DEPTH))) else $error("node verdict arrived at a full queue");
    end
  end

  always_ff @(posedge clk) begin
    if (node_push) begin
      node_queue[node_write] <= '{level: node_verdict_level, x: node_verdict_x, y: node_verdict_y,
                                  partition: node_verdict_partition, cost: node_verdict_cost};
    end
  end

  // Word for the output stage, with the result's own word chosen last
  logic [63:0] queued_word;
  logic [63:0] result_word;

  assign area_word = area_queue[area_read];
  assign node_word = node_queue[node_read];

  always_comb begin
    if (area_empty) begin
      queued_word = {2'b01, node_word.level, node_word.x, node_word.y, node_word.partition,
                     26'd0, node_word.cost};
    end else begin
      queued_word = {2'b00, area_word.tag, area_word.inter, area_word.mode, area_word.sign,
                     area_word.au, area_word.av, 15'd0, area_word.cost};
    end
  end

  assign result_word = {2'b00, res_tag, res_inter, res_mode, res_sign, res_au, res_av, 15'd0, res_cost};
  assign push_word   = (area_empty & res_valid) ? result_word : queued_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      vq_area_pop <= 1'b0;
    end else begin
      vq_area_pop <= take_area | take_bypass;
    end
  end

  // Output stage of two entries: the port register and a skid entry behind it. Only these
  // enables see verdict_ready; the queues look at the skid entry alone.
  logic port_load;
  logic port_fire;

  assign port_fire = port_valid & verdict_ready;
  assign port_load = ~port_valid | verdict_ready;

  assign verdict_valid = port_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid | stage_push;
      end
      if (port_load) begin
        skid_valid <= skid_valid & stage_push;
      end else begin
        skid_valid <= skid_valid | stage_push;
      end
    end
  end

  // Load the port whenever it is not held; its data is free while it is not valid.
  // The clock gate keeps verdict_ready down to one enable pin for the data.
  logic        port_hold;
  logic [63:0] load_word;
  logic        port_clk;

  assign port_hold = port_valid & ~verdict_ready;
  assign load_word = skid_valid ? skid_data : push_word;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (~port_hold | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    verdict_data <= load_word;
  end

  always_ff @(posedge clk) begin
    if (stage_room & port_valid) begin
      skid_data <= push_word;
    end
  end

endmodule
