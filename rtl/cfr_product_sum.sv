// Sum of signed or unsigned products on a radix-4 Booth carry-save tree.
module cfr_product_sum #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int TERMS = 1,
  parameter int SUM_WIDTH = A_WIDTH + B_WIDTH,
  parameter logic [SUM_WIDTH-1:0] ADDEND = '0,
  parameter int DROP = 0,                                            // low bits left out of the result
  parameter logic [TERMS-1:0] NEGATE = '0,                           // terms that are subtracted
  parameter bit B_DIGITS = 1'b0,                                     // b comes as digits of cfr_booth_recode
  parameter int FIRST_LEVELS = 3,                                    // carry-save levels after the Booth select
  parameter int MIDDLE_LEVELS = 2,
  parameter int LATENCY = 2
) (
  input  logic                          clk,
  input  logic [TERMS*A_WIDTH-1:0]      a,
  input  logic [TERMS*(B_DIGITS ? 3 * ((B_WIDTH + (B_SIGNED ? 1 : 2)) / 2) : B_WIDTH)-1:0] b,   // digits take 3 bits
  output logic [SUM_WIDTH-DROP-1:0]     sum
);

  // OPERAND ROLES

  // The operand that needs fewer Booth digits is recoded, the other one is the multiplicand. Digits that come in
  // ready are those of b.
  localparam bit RECODE_A = !B_DIGITS && (A_WIDTH + (A_SIGNED ? 0 : 1)) < (B_WIDTH + (B_SIGNED ? 0 : 1));
  localparam int M_WIDTH = RECODE_A ? B_WIDTH : A_WIDTH;
  localparam bit M_SIGNED = RECODE_A ? B_SIGNED : A_SIGNED;
  localparam int R_WIDTH = RECODE_A ? A_WIDTH : B_WIDTH;
  localparam bit R_SIGNED = RECODE_A ? A_SIGNED : B_SIGNED;

  localparam int PP_WIDTH = M_WIDTH + (M_SIGNED ? 1 : 2);            // holds twice the multiplicand
  localparam int DIGITS = (R_WIDTH + (R_SIGNED ? 1 : 2)) / 2;        // the row layout needs two or more
  localparam bit NEG_ROW = R_SIGNED || NEGATE != '0;                 // the last digit can be negative
  localparam int TERM_ROWS = DIGITS + (NEG_ROW ? 1 : 0);
  localparam int ROWS = TERMS * TERM_ROWS;
  localparam int WIDTH = SUM_WIDTH;
  localparam int FULL = WIDTH + 2 * DIGITS + PP_WIDTH + 2;

  // CONSTANT BITS

  // Each row bit is tracked as constant 0, constant 1 or variable (codes 0, 1, 2), so that the tree registers
  // only variable bits.
  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] ONE = 2'd1;
  localparam logic [1:0] VARIABLE = 2'd2;

  function automatic logic [1:0] state_not(input logic [1:0] x);
    return (x == VARIABLE) ? VARIABLE : {1'b0, ~x[0]};
  endfunction

  function automatic logic [1:0] state_and(input logic [1:0] x, input logic [1:0] y);
    if (x == ZERO || y == ZERO) begin
      return ZERO;
    end
    if (x == ONE && y == ONE) begin
      return ONE;
    end
    return VARIABLE;
  endfunction

  function automatic logic [1:0] state_or(input logic [1:0] x, input logic [1:0] y);
    return state_not(state_and(state_not(x), state_not(y)));
  endfunction

  function automatic logic [1:0] state_xor(input logic [1:0] x, input logic [1:0] y);
    if (x == VARIABLE || y == VARIABLE) begin
      return VARIABLE;
    end
    return {1'b0, x[0] ^ y[0]};
  endfunction

  // Recoded operand bit k of the extended word, k = 0 standing for the bit below the LSB
  function automatic logic [1:0] recoded_state(input int k);
    if (k == 0) begin
      return ZERO;
    end
    if (k - 1 < R_WIDTH || R_SIGNED) begin
      return VARIABLE;
    end
    return ZERO;
  endfunction

  function automatic logic [1:0] multiplicand_state(input int j);
    if (j < 0) begin
      return ZERO;
    end
    if (j < M_WIDTH || M_SIGNED) begin
      return VARIABLE;
    end
    return ZERO;
  endfunction

  // Bit states of the rows, as two planes {variable, one}
  function automatic logic [2*ROWS*WIDTH-1:0] row_state();
    logic [ROWS*WIDTH-1:0] variable_plane;
    logic [ROWS*WIDTH-1:0] one_plane;
    logic [1:0] bit_state [3];
    logic [1:0] one_state;
    logic [1:0] two_state;
    logic [1:0] neg_state;
    logic [1:0] previous_neg;
    logic [1:0] pp_state;
    logic [1:0] sign_state;
    int row;
    int position;
    variable_plane = '0;
    one_plane = '0;

    for (int t = 0; t < TERMS; t++) begin
      previous_neg = ZERO;
      for (int i = 0; i < DIGITS; i++) begin
        row = t * TERM_ROWS + i;
        for (int k = 0; k < 3; k++) begin
          bit_state[k] = recoded_state(2 * i + k);
        end
        one_state = state_xor(bit_state[1], bit_state[0]);
        two_state = state_or(state_and(bit_state[2], state_and(state_not(bit_state[1]), state_not(bit_state[0]))),
                             state_and(state_not(bit_state[2]), state_and(bit_state[1], bit_state[0])));
        // two sign copies on top of a digit can never select twice the multiplicand
        if (R_SIGNED && 2 * i + 1 >= R_WIDTH) begin
          two_state = ZERO;
        end
        neg_state = NEGATE[t] ? state_not(bit_state[2]) : bit_state[2];
        for (int j = 0; j < PP_WIDTH; j++) begin
          pp_state = state_xor(state_or(state_and(one_state, multiplicand_state(j)),
                                        state_and(two_state, multiplicand_state(j - 1))),
                               neg_state);
          if (j == PP_WIDTH - 1) begin
            sign_state = pp_state;
            pp_state = state_not(pp_state);
          end
          position = 2 * i + j;
          if (position < WIDTH) begin
            variable_plane[row*WIDTH+position] = (pp_state == VARIABLE);
            one_plane[row*WIDTH+position] = (pp_state == ONE);
          end
        end
        if (i == 0) begin
          for (int j = PP_WIDTH - 1; j <= PP_WIDTH + 1; j++) begin
            pp_state = (j == PP_WIDTH + 1) ? state_not(sign_state) : sign_state;
            if (j < WIDTH) begin
              variable_plane[row*WIDTH+j] = (pp_state == VARIABLE);
              one_plane[row*WIDTH+j] = (pp_state == ONE);
            end
          end
        end else begin
          if (2 * i - 2 < WIDTH) begin
            variable_plane[row*WIDTH+2*i-2] = (previous_neg == VARIABLE);
            one_plane[row*WIDTH+2*i-2] = (previous_neg == ONE);
          end
          for (int j = PP_WIDTH + 2 * i; j < WIDTH; j++) begin
            if (i == DIGITS - 1 || j == PP_WIDTH + 2 * i) begin
              one_plane[row*WIDTH+j] = 1'b1;
            end
          end
        end
        previous_neg = neg_state;
      end
      if (NEG_ROW && 2 * DIGITS - 2 < WIDTH) begin
        row = t * TERM_ROWS + DIGITS;
        variable_plane[row*WIDTH+2*DIGITS-2] = (previous_neg == VARIABLE);
        one_plane[row*WIDTH+2*DIGITS-2] = (previous_neg == ONE);
      end
    end

    return {variable_plane, one_plane};
  endfunction

  // PARTIAL PRODUCTS

  logic [ROWS*WIDTH-1:0] rows;

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    logic [M_WIDTH-1:0] multiplicand;
    logic [PP_WIDTH-1:0] multiplicand_ext;
    logic [3*DIGITS-1:0] digits;
    logic [DIGITS-1:0] neg;

    if (B_DIGITS) begin : gen_ready
      assign multiplicand = a[t*A_WIDTH+:A_WIDTH];
      assign digits = b[t*3*DIGITS+:3*DIGITS];
    end else if (RECODE_A) begin : gen_recode_a
      assign multiplicand = b[t*B_WIDTH+:B_WIDTH];

      cfr_booth_recode #(
        .WIDTH  (A_WIDTH),
        .SIGNED (A_SIGNED)
      ) u_recode (
        .value  (a[t*A_WIDTH+:A_WIDTH]),
        .digits (digits)
      );
    end else begin : gen_recode_b
      assign multiplicand = a[t*A_WIDTH+:A_WIDTH];

      cfr_booth_recode #(
        .WIDTH  (B_WIDTH),
        .SIGNED (B_SIGNED)
      ) u_recode (
        .value  (b[t*B_WIDTH+:B_WIDTH]),
        .digits (digits)
      );
    end

    if (M_SIGNED) begin : gen_signed_multiplicand
      assign multiplicand_ext = PP_WIDTH'(signed'(multiplicand));
    end else begin : gen_unsigned_multiplicand
      assign multiplicand_ext = PP_WIDTH'(multiplicand);
    end

    for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
      logic one;
      logic two;
      logic [PP_WIDTH-1:0] selected;
      logic [PP_WIDTH-1:0] pp;

      // A subtracted term takes every digit negated.
      assign one = digits[3*i];
      assign neg[i] = digits[3*i+2] ^ NEGATE[t];
      if (R_SIGNED && 2 * i + 1 >= R_WIDTH) begin : gen_single_only
        assign two = 1'b0;
      end else begin : gen_double
        assign two = digits[3*i+1];
      end
      assign selected = ({PP_WIDTH{one}} & multiplicand_ext) | ({PP_WIDTH{two}} & {multiplicand_ext[PP_WIDTH-2:0], 1'b0});
      assign pp = selected ^ {PP_WIDTH{neg[i]}};

      // Sign extension is replaced by the flipped sign bit and constant ones above each row.
      if (i == 0) begin : gen_first
        assign rows[(t*TERM_ROWS+i)*WIDTH+:WIDTH] = WIDTH'(FULL'({~pp[PP_WIDTH-1], pp[PP_WIDTH-1], pp[PP_WIDTH-1], pp[PP_WIDTH-2:0]}));
      end else if (i < DIGITS - 1) begin : gen_middle
        assign rows[(t*TERM_ROWS+i)*WIDTH+:WIDTH] = WIDTH'((FULL'({1'b1, ~pp[PP_WIDTH-1], pp[PP_WIDTH-2:0]}) << (2 * i))
                                                         | (FULL'(neg[i-1]) << (2 * i - 2)));
      end else begin : gen_last
        assign rows[(t*TERM_ROWS+i)*WIDTH+:WIDTH] = WIDTH'(({FULL{1'b1}} << (PP_WIDTH + 2 * i))
                                                         | (FULL'({~pp[PP_WIDTH-1], pp[PP_WIDTH-2:0]}) << (2 * i))
                                                         | (FULL'(neg[i-1]) << (2 * i - 2)));
      end
    end

    if (NEG_ROW) begin : gen_last_neg
      assign rows[(t*TERM_ROWS+DIGITS)*WIDTH+:WIDTH] = WIDTH'(FULL'(neg[DIGITS-1]) << (2 * DIGITS - 2));
    end
  end

  // TREE

  localparam logic [2*ROWS*WIDTH-1:0] STATE = row_state();

  // The Booth select takes about two adder levels of the first cycle.
  cfr_sum_tree #(
    .WIDTH        (WIDTH),
    .ROWS         (ROWS),
    .ROW_VARIABLE (STATE[2*ROWS*WIDTH-1:ROWS*WIDTH]),
    .ROW_ONE      (STATE[ROWS*WIDTH-1:0]),
    .ADDEND       (ADDEND),
    .DROP         (DROP),
    .FIRST_LEVELS (FIRST_LEVELS),
    .MIDDLE_LEVELS(MIDDLE_LEVELS),
    .LATENCY      (LATENCY)
  ) u_tree (
    .clk (clk),
    .rows(rows),
    .sum (sum)
  );

endmodule
