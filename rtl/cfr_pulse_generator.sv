// Pulse generator with one slot per cycle parity, scaling the pulse taps by the slot's error.
module cfr_pulse_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,               // read tap 0 in this cycle
  input  logic        load,                // error of the slot started two cycles before
  input  logic [31:0] error,
  input  logic        table_read,          // register-port read through this port
  output logic        table_enable,
  output logic [7:0]  table_address,
  input  logic [31:0] table_data,
  output logic [31:0] tap_data,
  output logic [31:0] contribution,
  output logic        contribution_valid
);

  // CLOCK GATE

  logic [7:0] head_tap;
  logic [7:0] tail_tap;
  logic [7:1] active;
  logic       clock_enable;
  logic       gated_clk;

  assign clock_enable = start | (|head_tap) | (|tail_tap) | table_enable | (|active) | table_read;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAP COUNTERS
  // A two-entry ring turning every cycle holds the next tap of each slot, 0 when the slot is free. The
  // allocator only starts a slot whose entry is at the head and free, and the ring keeps turning while
  // either slot runs, so the head always belongs to the current cycle parity.
  logic issue;

  assign issue = start | (|head_tap);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_tap <= 8'd0;
      tail_tap <= 8'd0;
      table_enable <= 1'b0;
      active <= '0;
    end else begin
      head_tap <= tail_tap;
      tail_tap <= head_tap + {7'd0, issue};
      table_enable <= issue;
      active <= {active[6:1], table_enable};
    end
  end

  always_ff @(posedge gated_clk) begin
    table_address <= head_tap;
  end

  assign contribution_valid = active[7];

  // TAP READ
  // The hop register holds the taps as Booth digits, so that the first product cycle starts at the select.
  logic [47:0] tap_digits;
  logic [47:0] tap_recoded;

  cfr_booth_recode #(
    .WIDTH  (16),
    .SIGNED (1'b1)
  ) u_recode_i (
    .value  (tap_data[31:16]),
    .digits (tap_recoded[47:24])
  );

  cfr_booth_recode #(
    .WIDTH  (16),
    .SIGNED (1'b1)
  ) u_recode_q (
    .value  (tap_data[15:0]),
    .digits (tap_recoded[23:0])
  );

  always_ff @(posedge gated_clk) begin
    tap_data <= table_data;
    tap_digits <= tap_recoded;
  end

  // SLOT ERRORS
  // The errors turn in a ring like the tap counters, with the head at the multipliers.
  logic [31:0] head_error;
  logic [31:0] tail_error;

  always_ff @(posedge gated_clk) begin
    head_error <= tail_error;
    if (load) begin
      tail_error <= error;
    end else begin
      tail_error <= head_error;
    end
  end

  // COMPLEX PRODUCT
  // Each part is one sum of two products, rounded in the final adder. The error parts are the multiplicands.
  logic [17:0] rounded_i;
  logic [17:0] rounded_q;

  cfr_product_sum #(
    .A_WIDTH       (16),
    .B_WIDTH       (16),
    .A_SIGNED      (1'b1),
    .B_SIGNED      (1'b1),
    .TERMS         (2),
    .SUM_WIDTH     (33),
    .ADDEND        (33'h4000),
    .DROP          (15),
    .NEGATE        (2'b01),
    .B_DIGITS      (1'b1),
    .FIRST_LEVELS  (4),
    .MIDDLE_LEVELS (2),
    .LATENCY       (3)
  ) u_product_i (
    .clk (gated_clk),
    .a   (head_error),
    .b   (tap_digits),
    .sum (rounded_i)
  );

  cfr_product_sum #(
    .A_WIDTH       (16),
    .B_WIDTH       (16),
    .A_SIGNED      (1'b1),
    .B_SIGNED      (1'b1),
    .TERMS         (2),
    .SUM_WIDTH     (33),
    .ADDEND        (33'h4000),
    .DROP          (15),
    .B_DIGITS      (1'b1),
    .FIRST_LEVELS  (4),
    .MIDDLE_LEVELS (2),
    .LATENCY       (3)
  ) u_product_q (
    .clk (gated_clk),
    .a   ({head_error[15:0], head_error[31:16]}),
    .b   (tap_digits),
    .sum (rounded_q)
  );

  // SATURATION

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge gated_clk) begin
    contribution <= {saturate(rounded_i), saturate(rounded_q)};
  end

endmodule
