// Crest factor reduction block: clip and two pulse-cancellation stages on two lanes.
module cfr #(
  parameter int GENERATORS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  in_data,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_phase,
  output logic [63:0]  out_data,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_phase,
  input  logic [127:0] cap_in_data,
  input  logic         cap_in_valid,
  input  logic         cap_in_frame,
  output logic [127:0] cap_out_data,
  output logic         cap_out_valid,
  output logic         cap_out_frame,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  // The register side is held in reset by either reset, so that reg_ack falls
  // at once when the core domain is reset alone.
  logic core_rst_sync_n;
  logic reg_side_rst_n;

  cfr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  cfr_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  // REGISTERS
  logic        clip_enable;
  logic [15:0] clip_threshold;
  logic        stage1_enable;
  logic [15:0] stage1_threshold;
  logic [15:0] stage1_gain;
  logic        stage2_enable;
  logic [15:0] stage2_threshold;
  logic [15:0] stage2_gain;
  logic [1:0]  phase_error;
  logic        stage1_idle;
  logic [1:0]  stage1_allocation;
  logic [1:0]  stage1_drop;
  logic [3:0]  stage1_regrowth;
  logic        stage2_idle;
  logic [1:0]  stage2_allocation;
  logic [1:0]  stage2_drop;
  logic [3:0]  stage2_regrowth;
  logic        stage1_table_access;
  logic        stage2_table_access;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] stage1_table_read_data;
  logic [31:0] stage2_table_read_data;

  cfr_registers #(
    .GENERATORS (GENERATORS)
  ) u_registers (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .reg_clk                (reg_clk),
    .reg_side_rst_n         (reg_side_rst_n),
    .port_rst_n             (reg_rst_n),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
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

  // INPUT AND PHASE CHECK
  logic [63:0] checked_sample;
  logic [1:0]  checked_valid;
  logic [1:0]  checked_phase;

  cfr_input u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_phase    (in_phase),
    .sample_out  (checked_sample),
    .valid_out   (checked_valid),
    .phase_out   (checked_phase),
    .phase_error (phase_error)
  );

  // CLIP
  logic [63:0] clipped_sample;
  logic [1:0]  clipped_valid;
  logic [1:0]  clipped_phase;
  logic [63:0] clip_magnitude;

  cfr_clip u_clip0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .enable        (clip_enable),
    .threshold     (clip_threshold),
    .sample_in     (checked_sample[31:0]),
    .valid_in      (checked_valid[0]),
    .phase_in      (checked_phase[0]),
    .sample_out    (clipped_sample[31:0]),
    .valid_out     (clipped_valid[0]),
    .phase_out     (clipped_phase[0]),
    .magnitude_out (clip_magnitude[31:0])
  );

  cfr_clip u_clip1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .enable        (clip_enable),
    .threshold     (clip_threshold),
    .sample_in     (checked_sample[63:32]),
    .valid_in      (checked_valid[1]),
    .phase_in      (checked_phase[1]),
    .sample_out    (clipped_sample[63:32]),
    .valid_out     (clipped_valid[1]),
    .phase_out     (clipped_phase[1]),
    .magnitude_out (clip_magnitude[63:32])
  );

  // CANCELLATION STAGES
  logic [63:0] stage1_sample;
  logic [1:0]  stage1_valid;
  logic [1:0]  stage1_phase;
  logic [63:0] stage2_sample;
  logic [1:0]  stage2_valid;
  logic [1:0]  stage2_phase;

  cfr_stage #(
    .GENERATORS          (GENERATORS),
    .USE_LOCAL_MAGNITUDE (1)
  ) u_stage1 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .enable             (stage1_enable),
    .threshold          (stage1_threshold),
    .gain               (stage1_gain),
    .sample_in          (clipped_sample),
    .valid_in           (clipped_valid),
    .phase_in           (clipped_phase),
    .local_magnitude_in (clip_magnitude),
    .sample_out         (stage1_sample),
    .valid_out          (stage1_valid),
    .phase_out          (stage1_phase),
    .idle               (stage1_idle),
    .allocation_event   (stage1_allocation),
    .drop_event         (stage1_drop),
    .regrowth_event     (stage1_regrowth),
    .table_access       (stage1_table_access),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (stage1_table_read_data)
  );

  // Stage 2 finds its local maxima on its own input magnitude.
  cfr_stage #(
    .GENERATORS          (GENERATORS),
    .USE_LOCAL_MAGNITUDE (0)
  ) u_stage2 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .enable             (stage2_enable),
    .threshold          (stage2_threshold),
    .gain               (stage2_gain),
    .sample_in          (stage1_sample),
    .valid_in           (stage1_valid),
    .phase_in           (stage1_phase),
    .local_magnitude_in (64'd0),
    .sample_out         (stage2_sample),
    .valid_out          (stage2_valid),
    .phase_out          (stage2_phase),
    .idle               (stage2_idle),
    .allocation_event   (stage2_allocation),
    .drop_event         (stage2_drop),
    .regrowth_event     (stage2_regrowth),
    .table_access       (stage2_table_access),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (stage2_table_read_data)
  );

  // OUTPUT
  cfr_output u_output (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .sample_in (stage2_sample),
    .valid_in  (stage2_valid),
    .phase_in  (stage2_phase),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_phase (out_phase)
  );

  // CAPTURE BUS
  cfr_capture_pipe u_capture (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .data_in   (cap_in_data),
    .valid_in  (cap_in_valid),
    .frame_in  (cap_in_frame),
    .data_out  (cap_out_data),
    .valid_out (cap_out_valid),
    .frame_out (cap_out_frame)
  );

  // SCAN
  // The chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
