// Configuration registers
module control_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_core,

  input  logic        cmd_req,
  input  logic [3:0]  cmd_code,
  input  logic        cmd_bank,
  input  logic [7:0]  cmd_number,
  input  logic [63:0] cmd_data,
  output logic        cmd_ack,
  output logic        result_served,
  output logic [63:0] result_data,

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

  localparam logic [3:0] WRITE_REGISTER = 4'd1;
  localparam logic [3:0] WRITE_TABLE = 4'd2;
  localparam logic [3:0] READ_REGISTER = 4'd3;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] LAMBDA0 = 8'h01;
  localparam logic [7:0] LAMBDA1 = 8'h02;
  localparam logic [7:0] TABLE_VALID = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;

  logic        apply_pending;
  logic [3:0]  code;
  logic        bank;
  logic [7:0]  number;
  logic [63:0] data;

  logic [7:0]  area_count [2];
  logic [7:0]  area_count_next [2];
  logic [1:0]  bank_in_use;
  logic [1:0]  bank_claim;
  logic [1:0]  bank_busy;
  logic [1:0]  valid_request;
  logic        served;
  logic [63:0] read_value;

  logic        write_control;
  logic        write_lambda0;
  logic        write_lambda1;
  logic        write_table_valid;
  logic        write_table;

  logic        enable_next;
  logic        active_next;
  logic [1:0]  table_valid_next;

  // Capture the held command once its request is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= cmd_req & ~cmd_ack & ~apply_pending & ~ring_rst_core;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_req & ~cmd_ack & ~apply_pending) begin
      code <= cmd_code;
      bank <= cmd_bank;
      number <= cmd_number;
      data <= cmd_data;
    end
  end

  // Count a bank as busy from the cycle after the port takes a beat that starts an area of it
  // or swaps to it. A write served in that same cycle still acts before the beat, because the
  // intake copies lambda from its next value and reads rows only after the area's last beat.
  assign bank_claim[0] = intake_claim & ~intake_claim_bank;
  assign bank_claim[1] = intake_claim & intake_claim_bank;
  assign bank_busy = bank_in_use | bank_claim;

  assign valid_request = data[1:0] & bank_busy;

  // Decide the command
  always_comb begin
    write_control = 1'b0;
    write_lambda0 = 1'b0;
    write_lambda1 = 1'b0;
    write_table_valid = 1'b0;
    write_table = 1'b0;
    served = 1'b0;
    read_value = 64'd0;
    case (code)
      WRITE_REGISTER: begin
        case (number)
          CONTROL: write_control = 1'b1;
          LAMBDA0: write_lambda0 = ~bank_busy[0];
          LAMBDA1: write_lambda1 = ~bank_busy[1];
          TABLE_VALID: write_table_valid = valid_request == 2'b00;
          default: ;
        endcase
        served = write_control | write_lambda0 | write_lambda1 | write_table_valid;
      end
      WRITE_TABLE: begin
        write_table = ~bank_busy[bank];
        served = write_table;
      end
      READ_REGISTER: begin
        served = number <= STATUS;
        case (number)
          CONTROL: read_value = {62'd0, cfg_swap_armed, cfg_enable};
          LAMBDA0: read_value = {48'd0, cfg_lambda0};
          LAMBDA1: read_value = {48'd0, cfg_lambda1};
          TABLE_VALID: read_value = {62'd0, cfg_table_valid};
          STATUS: read_value = {52'd0, 4'(LANES), 4'd0, cfg_accepting, bank_in_use, cfg_active_bank};
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  // Answer and hold the result until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ack <= 1'b0;
      result_served <= 1'b0;
      result_data <= 64'd0;
    end else if (apply_pending) begin
      cmd_ack <= 1'b1;
      result_served <= served;
      result_data <= read_value;
    end else if (~cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  // Update the configuration
  assign enable_next = (apply_pending & write_control) ? data[0] : cfg_enable;
  assign active_next = cfg_active_bank ^ intake_swap_take;
  assign table_valid_next = (apply_pending & write_table_valid) ? (cfg_table_valid | data[1:0]) : cfg_table_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_active_bank <= 1'b0;
      cfg_table_valid <= 2'b00;
      cfg_accepting <= 1'b0;
    end else begin
      cfg_enable <= enable_next;
      cfg_active_bank <= active_next;
      cfg_table_valid <= table_valid_next;
      cfg_accepting <= enable_next & table_valid_next[active_next];
    end
  end

  // Let an arming write win over a swap in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_swap_armed <= 1'b0;
    end else if (apply_pending & write_control & data[1]) begin
      cfg_swap_armed <= 1'b1;
    end else if (intake_swap_take) begin
      cfg_swap_armed <= 1'b0;
    end
  end

  assign lambda0_next = (apply_pending & write_lambda0) ? data[15:0] : cfg_lambda0;
  assign lambda1_next = (apply_pending & write_lambda1) ? data[15:0] : cfg_lambda1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_lambda0 <= 16'd0;
      cfg_lambda1 <= 16'd0;
    end else begin
      cfg_lambda0 <= lambda0_next;
      cfg_lambda1 <= lambda1_next;
    end
  end

  // Count areas per rate bank until their verdict
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      area_count_next[b] = area_count[b];
      if ((intake_area_open & (intake_area_bank == b[0])) & ~(res_valid & (res_bank == b[0]))) begin
        area_count_next[b] = area_count[b] + 8'd1;
      end else if (~(intake_area_open & (intake_area_bank == b[0])) & (res_valid & (res_bank == b[0]))) begin
        area_count_next[b] = area_count[b] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      area_count[0] <= 8'd0;
      area_count[1] <= 8'd0;
    end else begin
      area_count[0] <= area_count_next[0];
      area_count[1] <= area_count_next[1];
    end
  end

  // Register bank use from the next state, because the table write enables hang on it
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_in_use <= 2'b00;
    end else begin
      bank_in_use[0] <= (enable_next & ~active_next) | (area_count_next[0] != 8'd0) | bank_claim[0];
      bank_in_use[1] <= (enable_next & active_next) | (area_count_next[1] != 8'd0) | bank_claim[1];
    end
  end

  // Write table rows
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_wr_valid <= 1'b0;
    end else begin
      tbl_wr_valid <= apply_pending & write_table;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_pending & write_table) begin
      tbl_wr_bank <= bank;
      tbl_wr_row <= number;
      tbl_wr_data <= data;
    end
  end

endmodule
