// Sum of the squares of 16-bit values on a carry-save tree.
module cfr_square_sum #(
  parameter bit SIGNED = 1'b1,
  parameter int TERMS = 1,
  parameter int LATENCY = 2
) (
  input  logic                     clk,
  input  logic [16*TERMS-1:0]      value,
  output logic [31:0]              sum                               // modulo 2**32
);

  // SQUARE ROWS

  // Row i of a square holds x[i] at 2i and the cross terms x[i]*x[j] (i < j) at i+j+1. For a signed value the
  // cross terms with the sign bit x[15] are negative and sit inverted at i+16, which adds -(2**31 - 2**16) per
  // square to the sum, and x[15] itself sits at 30. Rows i and i+9 do not overlap and share one row.
  localparam int SINGLE_ROWS = SIGNED ? 15 : 16;
  localparam int TERM_ROWS = 9;
  localparam int ROWS = TERMS * TERM_ROWS;
  localparam logic [31:0] ADDEND = SIGNED ? 32'(TERMS * ((64'd1 << 16) - (64'd1 << 31))) : '0;

  // Odd terms take their rows in reverse order. In the plain order of two terms a carry of the first pipeline
  // register is always zero, since the low bits of a sum of two squares are bound.
  function automatic int row_index(input int term, input int row);
    return (term % 2 == 0) ? term * TERM_ROWS + row : term * TERM_ROWS + TERM_ROWS - 1 - row;
  endfunction

  function automatic logic [31:0] single_row_bits(input int i);
    logic [31:0] bits;
    bits = '0;
    if (i < SINGLE_ROWS) begin
      bits[2*i] = 1'b1;
      for (int c = 2 * i + 2; c <= i + SINGLE_ROWS; c++) begin
        bits[c] = 1'b1;
      end
      if (SIGNED) begin
        bits[i+16] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic logic [ROWS*32-1:0] row_bits();
    logic [ROWS*32-1:0] bits;
    logic [31:0] word;
    for (int t = 0; t < TERMS; t++) begin
      for (int r = 0; r < TERM_ROWS; r++) begin
        word = single_row_bits(r) | single_row_bits(r + 9);
        if (SIGNED && r == 0) begin
          word[30] = 1'b1;
        end
        bits[row_index(t, r)*32+:32] = word;
      end
    end
    return bits;
  endfunction

  logic [ROWS*32-1:0] rows;

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    logic [15:0] x;
    logic [31:0] single [18];

    assign x = value[16*t+:16];

    for (genvar i = 0; i < 18; i++) begin : gen_single
      if (i < SINGLE_ROWS) begin : gen_bits
        logic [31:0] cross_word;
        logic [31:0] sign_word;

        if (i < SINGLE_ROWS - 1) begin : gen_cross
          logic [SINGLE_ROWS-2-i:0] cross_terms;

          assign cross_terms = {(SINGLE_ROWS - 1 - i){x[i]}} & x[SINGLE_ROWS-1:i+1];
          assign cross_word = 32'(cross_terms) << (2 * i + 2);
        end else begin : gen_no_cross
          assign cross_word = '0;
        end

        if (SIGNED) begin : gen_signed
          logic sign_term;

          assign sign_term = ~(x[i] & x[15]);
          assign sign_word = 32'(sign_term) << (i + 16);
        end else begin : gen_unsigned
          assign sign_word = '0;
        end

        assign single[i] = (32'(x[i]) << (2 * i)) | cross_word | sign_word;
      end else begin : gen_empty
        assign single[i] = '0;
      end
    end

    for (genvar r = 0; r < TERM_ROWS; r++) begin : gen_row
      if (SIGNED && r == 0) begin : gen_first
        assign rows[row_index(t, r)*32+:32] = single[r] | single[r+9] | (32'(x[15]) << 30);
      end else begin : gen_folded
        assign rows[row_index(t, r)*32+:32] = single[r] | single[r+9];
      end
    end
  end

  // TREE

  // A lone unsigned square keeps its two top carries at zero after four levels, so its register goes after
  // three.
  localparam int FIRST_LEVELS = (!SIGNED && TERMS == 1) ? 3 : 4;

  cfr_sum_tree #(
    .WIDTH        (32),
    .ROWS         (ROWS),
    .ROW_VARIABLE (row_bits()),
    .ROW_ONE      ('0),
    .ADDEND       (ADDEND),
    .FIRST_LEVELS (FIRST_LEVELS),
    .MIDDLE_LEVELS(2),
    .LATENCY      (LATENCY)
  ) u_tree (
    .clk (clk),
    .rows(rows),
    .sum (sum)
  );

endmodule
