// Register port and register file, split between reg_clk and core_clk.
module cfr_registers #(
  parameter int GENERATORS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        clip_enable,
  output logic [15:0] clip_threshold,
  output logic        stage1_enable,
  output logic [15:0] stage1_threshold,
  output logic [15:0] stage1_gain,
  output logic        stage2_enable,
  output logic [15:0] stage2_threshold,
  output logic [15:0] stage2_gain,
  input  logic [1:0]  phase_error,
  input  logic        stage1_idle,
  input  logic [1:0]  stage1_allocation,
  input  logic [1:0]  stage1_drop,
  input  logic [3:0]  stage1_regrowth,
  input  logic        stage2_idle,
  input  logic [1:0]  stage2_allocation,
  input  logic [1:0]  stage2_drop,
  input  logic [3:0]  stage2_regrowth,
  output logic        stage1_table_access,
  output logic        stage2_table_access,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] stage1_table_read_data,
  input  logic [31:0] stage2_table_read_data
);

  logic        request;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // REG_CLK SIDE
  cfr_register_port u_port (
    .clk          (reg_clk),
    .rst_n        (reg_side_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  // CORE_CLK SIDE
  cfr_register_file #(
    .GENERATORS (GENERATORS)
  ) u_file (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .port_rst_n             (port_rst_n),
    .request                (request),
    .hold_write             (hold_write),
    .hold_address           (hold_address),
    .hold_data              (hold_data),
    .acknowledge            (acknowledge),
    .read_data              (read_data),
    .clip_enable            (clip_enable),
    .clip_threshold         (clip_threshold),
    .stage1_enable          (stage1_enable),
    .stage1_threshold       (stage1_threshold),
    .stage1_gain            (stage1_gain),
    .stage2_enable          (stage2_enable),
    .stage2_threshold       (stage2_threshold),
    .stage2_gain            (stage2_gain),
    .phase_error            (phase_error),
    .stage1_idle            (stage1_idle),
    .stage1_allocation      (stage1_allocation),
    .stage1_drop            (stage1_drop),
    .stage1_regrowth        (stage1_regrowth),
    .stage2_idle            (stage2_idle),
    .stage2_allocation      (stage2_allocation),
    .stage2_drop            (stage2_drop),
    .stage2_regrowth        (stage2_regrowth),
    .stage1_table_access    (stage1_table_access),
    .stage2_table_access    (stage2_table_access),
    .table_write            (table_write),
    .table_address          (table_address),
    .table_write_data       (table_write_data),
    .stage1_table_read_data (stage1_table_read_data),
    .stage2_table_read_data (stage2_table_read_data)
  );

endmodule
