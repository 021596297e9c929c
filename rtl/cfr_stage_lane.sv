// One lane of a cancellation stage: detection, allocation, generators, delay line and subtraction.
module cfr_stage_lane #(
  parameter int GENERATORS = 3,
  parameter bit USE_LOCAL_MAGNITUDE = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic [15:0]              threshold,
  input  logic [15:0]              gain,
  input  logic [31:0]              sample_in,
  input  logic                     valid_in,
  input  logic                     phase_in,
  input  logic [31:0]              local_magnitude_in,
  output logic [31:0]              sample_out,
  output logic                     valid_out,
  output logic                     phase_out,
  output logic                     allocation_event,
  output logic                     drop_event,
  output logic [1:0]               regrowth_event,
  input  logic                     table_read,
  output logic [GENERATORS-1:0]    table_enable,
  output logic [GENERATORS*8-1:0]  table_address,
  input  logic [GENERATORS*32-1:0] table_data,
  output logic [31:0]              table_read_data
);

  // Positions are edges after the stage input register takes a sample. A slot's first tap address is
  // registered at 18 and its error enters the slot at 20, so that tap k of a peak meets the sample
  // 256 - 2k before it at the subtractor, whose difference register is at 283 and output at 284.
  // ERROR_LATENCY must equal the latency of cfr_peak_error, since a parent cannot read the localparam
  // of its instance.
  localparam int ERROR_LATENCY = 13;
  localparam int ERROR_POSITION = 19;
  localparam int START_POSITION = 17;
  localparam int ALLOCATION_POSITION = 8;
  localparam int READ_POSITION = 282;

  // A sample is written by the macro at 2 and read back at READ_POSITION - 1.
  localparam int DELAY_WORDS = READ_POSITION - 3;

  // THRESHOLD AND GAIN
  // Sampled once a cycle, one edge after the stage input. The square serves detection three cycles after the
  // stage input and the regrowth check three cycles after the stage output alike.
  logic [15:0] threshold_sampled;
  logic [15:0] gain_sampled;
  logic [15:0] threshold_aligned;
  logic [15:0] gain_aligned;
  logic [31:0] threshold_square;

  always_ff @(posedge clk) begin
    threshold_sampled <= threshold;
    gain_sampled <= gain;
  end

  cfr_square_sum #(
    .SIGNED  (1'b0),
    .TERMS   (1),
    .LATENCY (2)
  ) u_threshold_square (
    .clk   (clk),
    .value (threshold_sampled),
    .sum   (threshold_square)
  );

  cfr_delay #(
    .WIDTH (32),
    .DEPTH (2),
    .RESET (1'b0)
  ) u_setting_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({threshold_sampled, gain_sampled}),
    .data_out ({threshold_aligned, gain_aligned})
  );

  // VALID AND PHASE

  logic [1:0] flags_3;
  logic [1:0] flags_read;

  cfr_delay #(
    .WIDTH (2),
    .DEPTH (3),
    .RESET (1'b1)
  ) u_flag_delay_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({valid_in, phase_in}),
    .data_out (flags_3)
  );

  cfr_delay #(
    .WIDTH (2),
    .DEPTH (READ_POSITION - 3),
    .RESET (1'b1)
  ) u_flag_delay_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flags_3),
    .data_out (flags_read)
  );

  // DELAY LINE
  // The write data register also feeds the peak error.
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] delayed_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      read_address <= 9'(-DELAY_WORDS);
    end else begin
      write_address <= write_address + 9'd1;
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= sample_in;
    delayed_sample <= read_data;
  end

  cfr_sram_512x32 u_delay (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // PEAK DETECTION

  logic [31:0] magnitude;
  logic        peak;

  cfr_peak_detector #(
    .USE_LOCAL_MAGNITUDE (USE_LOCAL_MAGNITUDE)
  ) u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample           (sample_in),
    .local_magnitude  (local_magnitude_in),
    .valid_delayed    (flags_3[1]),
    .threshold_square (threshold_square),
    .magnitude        (magnitude),
    .peak             (peak)
  );

  // PEAK ERROR

  logic [31:0] error_sample;
  logic [31:0] error;
  logic [31:0] slot_error;

  cfr_delay #(
    .WIDTH (32),
    .DEPTH (2),
    .RESET (1'b0)
  ) u_error_sample_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_data),
    .data_out (error_sample)
  );

  cfr_peak_error u_peak_error (
    .clk       (clk),
    .sample    (error_sample),
    .magnitude (magnitude),
    .threshold (threshold_aligned),
    .gain      (gain_aligned),
    .error     (error)
  );

  cfr_delay #(
    .WIDTH (32),
    .DEPTH (ERROR_POSITION - 3 - ERROR_LATENCY),
    .RESET (1'b0)
  ) u_error_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (error),
    .data_out (slot_error)
  );

  // ALLOCATION

  logic [GENERATORS-1:0] allocated;
  logic [GENERATORS-1:0] start;
  logic [GENERATORS-1:0] load;

  cfr_allocator #(
    .GENERATORS (GENERATORS)
  ) u_allocator (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .peak       (peak),
    .allocation (allocation_event),
    .drop       (drop_event),
    .start      (allocated)
  );

  cfr_delay #(
    .WIDTH (GENERATORS),
    .DEPTH (START_POSITION - ALLOCATION_POSITION),
    .RESET (1'b1)
  ) u_start_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (allocated),
    .data_out (start)
  );

  cfr_delay #(
    .WIDTH (GENERATORS),
    .DEPTH (ERROR_POSITION - START_POSITION),
    .RESET (1'b1)
  ) u_load_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start),
    .data_out (load)
  );

  // GENERATORS

  logic [GENERATORS*32-1:0] contribution;
  logic [GENERATORS-1:0]    contribution_valid;
  logic [31:0]              tap_data [GENERATORS];

  for (genvar g = 0; g < GENERATORS; g++) begin : gen_generator
    cfr_pulse_generator u_generator (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .start              (start[g]),
      .load               (load[g]),
      .error              (slot_error),
      .table_read         ((g == 0) ? table_read : 1'b0),
      .table_enable       (table_enable[g]),
      .table_address      (table_address[g*8+:8]),
      .table_data         (table_data[g*32+:32]),
      .tap_data           (tap_data[g]),
      .contribution       (contribution[g*32+:32]),
      .contribution_valid (contribution_valid[g])
    );
  end

  assign table_read_data = tap_data[0];

  // SUM AND SUBTRACTION

  logic [17:0] sum_i;
  logic [17:0] sum_q;

  cfr_generator_sum #(
    .GENERATORS (GENERATORS)
  ) u_sum (
    .clk                (clk),
    .contribution       (contribution),
    .contribution_valid (contribution_valid),
    .sum_i              (sum_i),
    .sum_q              (sum_q)
  );

  cfr_subtractor u_subtractor (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (delayed_sample),
    .valid      (flags_read[1]),
    .phase      (flags_read[0]),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sample_out (sample_out),
    .valid_out  (valid_out),
    .phase_out  (phase_out)
  );

  // REGROWTH CHECK

  cfr_regrowth_check u_regrowth (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample           (sample_out),
    .valid            (valid_out),
    .phase            (phase_out),
    .threshold_square (threshold_square),
    .regrowth         (regrowth_event)
  );

endmodule
