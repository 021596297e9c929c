// Core side of the register port: registers, counters, status and pulse-table access.
module cfr_register_file #(
  parameter int GENERATORS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_rst_n,          // reg_rst_n, asynchronous
  input  logic        request,             // reg_clk domain
  input  logic        hold_write,          // reg_clk domain, stable while request is seen
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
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

  localparam int COUNTERS = 18;
  localparam logic [11:0] COUNTER_BASE = 12'h010;

  // HANDSHAKE SYNCHRONIZERS
  // reg_rst_n clears the request at its source at once, and the register side
  // accepts no new one before the third reg_clk edge after the reset ends,
  // later than port_live rises again. The request stages therefore hold zero
  // whenever port_live is low, and need no synchronous clear of their own.
  logic port_live;                 // reg_rst_n seen high, table accesses may run
  logic request_sync;

  cfr_sync u_port_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (port_rst_n),
    .data_out (port_live)
  );

  cfr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ACCESS DECODE
  logic table_wait;                // table access waiting for its stage to go idle
  logic table_done_1;              // table access performed one edge ago
  logic table_done_2;
  logic access_due;
  logic table1_select;
  logic table2_select;
  logic register_access;
  logic write_strobe;
  logic table1_refused;
  logic table2_refused;
  logic table1_pending;
  logic table2_pending;
  logic table_complete;
  logic complete;

  assign access_due = request_sync & ~acknowledge & ~table_wait & ~table_done_1 & ~table_done_2;
  assign table1_select = hold_address[11:8] == 4'h1;
  assign table2_select = hold_address[11:8] == 4'h2;
  assign register_access = access_due & ~table1_select & ~table2_select;
  assign write_strobe = register_access & hold_write;

  // PULSE-TABLE SEQUENCING
  // The enable is checked once, when the access falls due. No register write
  // can come while the access waits, so the stage stays disabled until it is
  // performed.
  assign table1_refused = access_due & table1_select & stage1_enable;
  assign table2_refused = access_due & table2_select & stage2_enable;
  assign table1_pending = table1_select & ((access_due & ~stage1_enable) | table_wait);
  assign table2_pending = table2_select & ((access_due & ~stage2_enable) | table_wait);
  assign stage1_table_access = port_live & table1_pending & stage1_idle;
  assign stage2_table_access = port_live & table2_pending & stage2_idle;
  assign table_write = hold_write;
  assign table_address = hold_address[7:0];
  assign table_write_data = hold_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      table_done_1 <= 1'b0;
      table_done_2 <= 1'b0;
    end else begin
      table_wait <= port_live & ((table1_pending & ~stage1_idle) | (table2_pending & ~stage2_idle));
      table_done_1 <= stage1_table_access | stage2_table_access;
      table_done_2 <= table_done_1;
    end
  end

  // The table read data is captured two edges after the access.
  assign table_complete = table_done_2;
  assign complete = register_access | table1_refused | table2_refused | table_complete;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (complete)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // REGISTER FILE CLOCK GATE
  // The gate is also open during reset, so that the registers behind it are
  // reset in a simulation whose reset makes no edge (low from time zero).
  logic register_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // CONTROL REGISTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_enable <= 1'b0;
      stage1_enable <= 1'b0;
      stage2_enable <= 1'b0;
      clip_threshold <= 16'hFFFF;
      stage1_threshold <= 16'hFFFF;
      stage1_gain <= 16'h8000;
      stage2_threshold <= 16'hFFFF;
      stage2_gain <= 16'h8000;
    end else if (write_strobe) begin
      case (hold_address)
        12'h001: begin
          clip_enable <= hold_data[0];
          stage1_enable <= hold_data[1];
          stage2_enable <= hold_data[2];
        end
        12'h004: clip_threshold <= hold_data[15:0];
        12'h008: stage1_threshold <= hold_data[15:0];
        12'h009: stage1_gain <= hold_data[15:0];
        12'h00C: stage2_threshold <= hold_data[15:0];
        12'h00D: stage2_gain <= hold_data[15:0];
        default: ;
      endcase
    end
  end

  // STICKY STATUS
  // An event at the edge of a write-one-to-clear keeps its bit set.
  logic       status_write;
  logic [1:0] phase_error_flag;
  logic       table1_error;
  logic       table2_error;

  assign status_write = write_strobe & (hold_address == 12'h002);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_flag <= '0;
      table1_error <= 1'b0;
      table2_error <= 1'b0;
    end else begin
      phase_error_flag <= phase_error | (phase_error_flag & ~({2{status_write}} & hold_data[3:2]));
      table1_error <= table1_refused | (table1_error & ~(status_write & hold_data[4]));
      table2_error <= table2_refused | (table2_error & ~(status_write & hold_data[5]));
    end
  end

  // COUNTERS
  // Order follows the register map from COUNTER_BASE on.
  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter_value [COUNTERS];

  assign counter_event = {phase_error, stage2_drop, stage1_drop, stage2_allocation, stage1_allocation,
                          stage2_regrowth, stage1_regrowth};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    cfr_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (counter_event[i]),
      .clear     (write_strobe && hold_address == COUNTER_BASE + 12'(i)),
      .count     (counter_value[i])
    );
  end

  // READ DATA
  logic [31:0] register_value;
  logic [4:0]  counter_index;
  logic        counter_select;

  assign counter_index = 5'(hold_address - COUNTER_BASE);
  assign counter_select = hold_address >= COUNTER_BASE && hold_address < COUNTER_BASE + 12'(COUNTERS);

  always_comb begin
    register_value = '0;
    if (counter_select)
      register_value = {16'd0, counter_value[counter_index]};
    else begin
      case (hold_address)
        12'h000: register_value = {28'd0, 4'(GENERATORS)};
        12'h001: register_value = {29'd0, stage2_enable, stage1_enable, clip_enable};
        12'h002: register_value = {26'd0, table2_error, table1_error, phase_error_flag, stage2_idle, stage1_idle};
        12'h004: register_value = {16'd0, clip_threshold};
        12'h008: register_value = {16'd0, stage1_threshold};
        12'h009: register_value = {16'd0, stage1_gain};
        12'h00C: register_value = {16'd0, stage2_threshold};
        12'h00D: register_value = {16'd0, stage2_gain};
        default: register_value = '0;
      endcase
    end
  end

  // A write, a refused access and an unlisted address all return zero.
  always_ff @(posedge register_clk) begin
    if (complete) begin
      if (hold_write || table1_refused || table2_refused)
        read_data <= '0;
      else if (table_complete)
        read_data <= table1_select ? stage1_table_read_data : stage2_table_read_data;
      else
        read_data <= register_value;
    end
  end

endmodule
