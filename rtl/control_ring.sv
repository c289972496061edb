// Configuration ring and registers
module control_ring #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_ring,
  input  logic        ring_rst_core,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output logic        cfg_enable,
  output logic        cfg_accepting,
  output logic        cfg_active_bank,
  output logic        cfg_swap_armed,
  output logic [1:0]  cfg_table_valid,
  output logic [15:0] cfg_lambda0,
  output logic [15:0] cfg_lambda1,
  output logic [15:0] lambda0_next,
  output logic [15:0] lambda1_next,

  input  logic        intake_claim,
  input  logic        intake_claim_bank,
  input  logic        intake_swap_take,
  input  logic        intake_area_open,
  input  logic        intake_area_bank,
  input  logic        res_valid,
  input  logic        res_bank,

  output logic        tbl_wr_valid,
  output logic        tbl_wr_bank,
  output logic [7:0]  tbl_wr_row,
  output logic [63:0] tbl_wr_data
);

  logic        ring_req;
  logic        core_req;
  logic        core_ack;
  logic        ring_ack;
  logic [3:0]  cmd_code;
  logic        cmd_bank;
  logic [7:0]  cmd_number;
  logic [63:0] cmd_data;
  logic        result_served;
  logic [63:0] result_data;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_rst_ring (core_rst_ring),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .cmd_req       (ring_req),
    .cmd_code      (cmd_code),
    .cmd_bank      (cmd_bank),
    .cmd_number    (cmd_number),
    .cmd_data      (cmd_data),
    .cmd_ack       (ring_ack),
    .result_served (result_served),
    .result_data   (result_data)
  );

  // Request into the core, acknowledge back to the ring
  synchronizer u_request_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (core_req)
  );

  synchronizer u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ring_ack)
  );

  control_registers #(.LANES(LANES)) u_control_registers (
    .clk              (clk),
    .rst              (rst),
    .ring_rst_core    (ring_rst_core),
    .cmd_req          (core_req),
    .cmd_code         (cmd_code),
    .cmd_bank         (cmd_bank),
    .cmd_number       (cmd_number),
    .cmd_data         (cmd_data),
    .cmd_ack          (core_ack),
    .result_served    (result_served),
    .result_data      (result_data),
    .cfg_enable       (cfg_enable),
    .cfg_accepting    (cfg_accepting),
    .cfg_active_bank  (cfg_active_bank),
    .cfg_swap_armed   (cfg_swap_armed),
    .cfg_table_valid  (cfg_table_valid),
    .cfg_lambda0      (cfg_lambda0),
    .cfg_lambda1      (cfg_lambda1),
    .lambda0_next     (lambda0_next),
    .lambda1_next     (lambda1_next),
    .intake_claim     (intake_claim),
    .intake_claim_bank(intake_claim_bank),
    .intake_swap_take (intake_swap_take),
    .intake_area_open (intake_area_open),
    .intake_area_bank (intake_area_bank),
    .res_valid        (res_valid),
    .res_bank         (res_bank),
    .tbl_wr_valid     (tbl_wr_valid),
    .tbl_wr_bank      (tbl_wr_bank),
    .tbl_wr_row       (tbl_wr_row),
    .tbl_wr_data      (tbl_wr_data)
  );

endmodule
