// Pulse-cancellation stage of two lanes sharing its pulse tables.
module cfr_stage #(
  parameter int GENERATORS = 3,
  parameter bit USE_LOCAL_MAGNITUDE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] threshold,
  input  logic [15:0] gain,
  input  logic [63:0] sample_in,
  input  logic [1:0]  valid_in,
  input  logic [1:0]  phase_in,
  input  logic [63:0] local_magnitude_in,
  output logic [63:0] sample_out,
  output logic [1:0]  valid_out,
  output logic [1:0]  phase_out,
  output logic        idle,
  output logic [1:0]  allocation_event,
  output logic [1:0]  drop_event,
  output logic [3:0]  regrowth_event,
  input  logic        table_access,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data
);

  // LANES
  // Each lane samples the threshold and gain itself, at the same edges, so that the lanes share no register
  // across the floor.

  logic                     table_read;
  logic [GENERATORS-1:0]    lane0_table_enable;
  logic [GENERATORS*8-1:0]  lane0_table_address;
  logic [GENERATORS*32-1:0] lane0_table_data;
  logic [GENERATORS-1:0]    lane1_table_enable;
  logic [GENERATORS*8-1:0]  lane1_table_address;
  logic [GENERATORS*32-1:0] lane1_table_data;

  cfr_stage_lane #(
    .GENERATORS          (GENERATORS),
    .USE_LOCAL_MAGNITUDE (USE_LOCAL_MAGNITUDE)
  ) u_lane0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .threshold          (threshold),
    .gain               (gain),
    .sample_in          (sample_in[31:0]),
    .valid_in           (valid_in[0]),
    .phase_in           (phase_in[0]),
    .local_magnitude_in (local_magnitude_in[31:0]),
    .sample_out         (sample_out[31:0]),
    .valid_out          (valid_out[0]),
    .phase_out          (phase_out[0]),
    .allocation_event   (allocation_event[0]),
    .drop_event         (drop_event[0]),
    .regrowth_event     (regrowth_event[1:0]),
    .table_read         (table_read),
    .table_enable       (lane0_table_enable),
    .table_address      (lane0_table_address),
    .table_data         (lane0_table_data),
    .table_read_data    (table_read_data)
  );

  cfr_stage_lane #(
    .GENERATORS          (GENERATORS),
    .USE_LOCAL_MAGNITUDE (USE_LOCAL_MAGNITUDE)
  ) u_lane1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .threshold          (threshold),
    .gain               (gain),
    .sample_in          (sample_in[63:32]),
    .valid_in           (valid_in[1]),
    .phase_in           (phase_in[1]),
    .local_magnitude_in (local_magnitude_in[63:32]),
    .sample_out         (sample_out[63:32]),
    .valid_out          (valid_out[1]),
    .phase_out          (phase_out[1]),
    .allocation_event   (allocation_event[1]),
    .drop_event         (drop_event[1]),
    .regrowth_event     (regrowth_event[3:2]),
    .table_read         (1'b0),
    .table_enable       (lane1_table_enable),
    .table_address      (lane1_table_address),
    .table_data         (lane1_table_data),
    .table_read_data    ()
  );

  // PULSE TABLES
  // Register-port accesses reach port 0 straight from the register file's registers, since the read
  // word is due two edges after the access. They only come while every generator is idle.
  for (genvar g = 0; g < GENERATORS; g++) begin : gen_table
    logic port0_access;

    assign port0_access = table_access & (table_write | (g == 0));

    cfr_sram_256x32 u_table (
      .clk                (clk),
      .port0_enable       (port0_access | lane0_table_enable[g]),
      .port0_write_enable (table_access & table_write),
      .port0_address      (table_access ? table_address : lane0_table_address[g*8+:8]),
      .port0_write_data   (table_write_data),
      .port0_read_data    (lane0_table_data[g*32+:32]),
      .port1_enable       (lane1_table_enable[g]),
      .port1_address      (lane1_table_address[g*8+:8]),
      .port1_read_data    (lane1_table_data[g*32+:32])
    );
  end

  // The read word is caught by lane 0's first generator, whose clock gate opens for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_access & ~table_write;
    end
  end

  // IDLE STATUS
  // Idle once no allocation was made at any of the last 527 edges.
  logic [9:0] idle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 10'd0;
      idle <= 1'b1;
    end else begin
      if (|allocation_event) begin
        idle_count <= 10'd527;
        idle <= 1'b0;
      end else begin
        if (idle_count != 10'd0) begin
          idle_count <= idle_count - 10'd1;
        end
        idle <= idle_count <= 10'd1;
      end
    end
  end

endmodule
