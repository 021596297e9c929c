// Reciprocal square root of a squared magnitude, from an even normalizing shift and a table.
module cfr_rsqrt #(
  parameter int LATENCY = 2
) (
  input  logic          clk,
  input  logic [31:0]   magnitude,
  output logic [15:0]   root,
  output logic [3:0]    half_shift
);

  // TABLE

  function automatic logic [15:0] table_entry(input int index);
    logic [63:0] quotient;
    logic [63:0] result;
    logic [63:0] trial;
    quotient = (64'd1 << 38) / 64'(index + 1);
    result = '0;
    for (int b = 19; b >= 0; b--) begin
      trial = result | (64'd1 << b);
      if (trial * trial <= quotient) begin
        result = trial;
      end
    end
    return result[15:0];
  endfunction

  // Indexes below 64 come only from a zero magnitude, whose result is free. They repeat entries 64 to 127, which
  // gave the smallest lookup.
  function automatic logic [256*16-1:0] build_table();
    logic [256*16-1:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[i*16+:16] = table_entry((i < 64) ? i + 64 : i);
    end
    return entries;
  endfunction

  localparam logic [256*16-1:0] TABLE = build_table();

  // NORMALIZE

  logic [15:0] pair_nonzero;
  logic [3:0] shift_half;
  logic [7:0] normalized;
  logic [7:0] index;
  logic [3:0] index_half;

  for (genvar p = 0; p < 16; p++) begin : gen_pair
    assign pair_nonzero[p] = magnitude[2*p+1] | magnitude[2*p];
  end

  always_comb begin
    shift_half = 4'd15;
    for (int p = 1; p < 16; p++) begin
      if (pair_nonzero[p]) begin
        shift_half = 4'(15 - p);
      end
    end
  end

  assign normalized = 8'((magnitude << {shift_half, 1'b0}) >> 24);

  always_ff @(posedge clk) begin
    index <= normalized;
    index_half <= shift_half;
  end

  // LOOKUP

  // Every entry lies between 32768 and 65029, so bit 15 is always set and is not registered.
  logic [14:0] root_stage [LATENCY-1];
  logic [3:0] half_stage [LATENCY-1];

  always_ff @(posedge clk) begin
    root_stage[0] <= TABLE[index*16+:15];
    half_stage[0] <= index_half;
  end

  // Extra latency is added after the table.
  for (genvar k = 1; k < LATENCY - 1; k++) begin : gen_delay
    always_ff @(posedge clk) begin
      root_stage[k] <= root_stage[k-1];
      half_stage[k] <= half_stage[k-1];
    end
  end

  assign root = {1'b1, root_stage[LATENCY-2]};
  assign half_shift = half_stage[LATENCY-2];

endmodule
