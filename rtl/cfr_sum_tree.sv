// Carry-save reduction of partial product rows, pipelined by hand, and the final adder.
module cfr_sum_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 9,
  parameter logic [ROWS*WIDTH-1:0] ROW_VARIABLE = '1,               // row bits that are not constant
  parameter logic [ROWS*WIDTH-1:0] ROW_ONE = '0,                    // value of the constant row bits
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter int DROP = 0,                                            // low bits left out of the result
  parameter int FIRST_LEVELS = 4,                                    // levels after the row logic in the first cycle
  parameter int MIDDLE_LEVELS = 2,                                   // levels in each later cycle
  parameter int LATENCY = 2
) (
  input  logic                       clk,
  input  logic [ROWS*WIDTH-1:0]      rows,
  output logic [WIDTH-DROP-1:0]      sum
);

  // TREE SHAPE

  // Each level adds groups of three rows into a sum row and a carry row.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // PIPELINE REGISTERS

  // A register follows the first FIRST_LEVELS levels and every MIDDLE_LEVELS levels after them, as long as the
  // latency lasts, so that the final adder gets a cycle of its own where it can. Levels left over join the final
  // adder, and latency left over delays the result.
  function automatic int boundary(input int stage);
    int level;
    level = FIRST_LEVELS + (stage - 1) * MIDDLE_LEVELS;
    return (level < LEVELS) ? level : LEVELS;
  endfunction

  function automatic int tree_stage_count();
    int level;
    int stages;
    level = 0;
    stages = 0;
    while (level < LEVELS && stages < LATENCY - 1) begin
      stages++;
      level = boundary(stages);
    end
    return stages;
  endfunction

  localparam int TREE_STAGES = tree_stage_count();
  localparam int OUTPUT_STAGES = LATENCY - TREE_STAGES;

  // Where the final adder has a cycle of its own, its low half is added in the cycle before, with the last levels,
  // and the final cycle adds the high half and the carry. Dropped columns give only their carry.
  localparam bit SPLIT_ADD = TREE_STAGES > 0 && boundary(TREE_STAGES) == LEVELS;
  localparam int SPLIT = (DROP > WIDTH / 2) ? DROP : WIDTH / 2;

  function automatic bit registered(input int level);
    bit hit;
    hit = 1'b0;
    for (int stage = 1; stage <= TREE_STAGES; stage++) begin
      if (boundary(stage) == level) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // CONSTANT BITS

  // Each bit is tracked as variable or constant through the levels, and only variable bits get pipeline
  // registers, to avoid registers that synthesis would remove as constant.
  function automatic logic [2*ROWS*WIDTH-1:0] tree_state(input int level);
    logic [ROWS*WIDTH-1:0] variable_plane;
    logic [ROWS*WIDTH-1:0] one_plane;
    logic [ROWS*WIDTH-1:0] next_variable;
    logic [ROWS*WIDTH-1:0] next_one;
    logic [WIDTH-1:0] variable_in [3];
    logic [WIDTH-1:0] one_in [3];
    logic [WIDTH-1:0] constant_one [3];
    logic [WIDTH-1:0] constant_zero [3];
    logic [WIDTH-1:0] carry_one;
    logic [WIDTH-1:0] carry_zero;
    int count;
    int groups;
    variable_plane = ROW_VARIABLE;
    one_plane = ROW_ONE & ~ROW_VARIABLE;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      next_variable = '0;
      next_one = '0;
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < 3; k++) begin
          variable_in[k] = variable_plane[(3*g+k)*WIDTH+:WIDTH];
          one_in[k] = one_plane[(3*g+k)*WIDTH+:WIDTH];
          constant_one[k] = ~variable_in[k] & one_in[k];
          constant_zero[k] = ~variable_in[k] & ~one_in[k];
        end
        next_variable[(2*g)*WIDTH+:WIDTH] = variable_in[0] | variable_in[1] | variable_in[2];
        next_one[(2*g)*WIDTH+:WIDTH] = ~(variable_in[0] | variable_in[1] | variable_in[2])
                                     & (one_in[0] ^ one_in[1] ^ one_in[2]);
        carry_one = (constant_one[0] & constant_one[1]) | (constant_one[0] & constant_one[2])
                  | (constant_one[1] & constant_one[2]);
        carry_zero = (constant_zero[0] & constant_zero[1]) | (constant_zero[0] & constant_zero[2])
                   | (constant_zero[1] & constant_zero[2]);
        next_variable[(2*g+1)*WIDTH+:WIDTH] = ~(carry_one | carry_zero) << 1;
        next_one[(2*g+1)*WIDTH+:WIDTH] = carry_one << 1;
      end
      for (int k = 3 * groups; k < count; k++) begin
        next_variable[(k-groups)*WIDTH+:WIDTH] = variable_plane[k*WIDTH+:WIDTH];
        next_one[(k-groups)*WIDTH+:WIDTH] = one_plane[k*WIDTH+:WIDTH];
      end
      variable_plane = next_variable;
      one_plane = next_one;
      count = count - groups;
    end
    return {variable_plane, one_plane};
  endfunction

  // Low columns that hold at most one nonzero bit from here on, with all columns below them, never carry. Their
  // bits are not registered where they are dropped from the result, and a result bit there is constant where its
  // column holds no variable bit.
  function automatic int first_carry_column(input logic [2*ROWS*WIDTH-1:0] state, input int row_count);
    int count;
    for (int p = 0; p < WIDTH; p++) begin
      count = ADDEND[p] ? 1 : 0;
      for (int k = 0; k < row_count; k++) begin
        if (state[ROWS*WIDTH+k*WIDTH+p] || state[k*WIDTH+p]) begin
          count++;
        end
      end
      if (count > 1) begin
        return p;
      end
    end
    return WIDTH;
  endfunction

  // CARRY-SAVE LEVELS

  for (genvar l = 0; l <= LEVELS; l++) begin : gen_level
    localparam int OUT_ROWS = rows_at(l);

    logic [WIDTH-1:0] level_rows [OUT_ROWS];

    if (l == 0) begin : gen_input
      for (genvar k = 0; k < ROWS; k++) begin : gen_row
        assign level_rows[k] = rows[k*WIDTH+:WIDTH];
      end
    end else begin : gen_reduce
      localparam int IN_ROWS = rows_at(l - 1);
      localparam int GROUPS = IN_ROWS / 3;

      logic [WIDTH-1:0] next [OUT_ROWS];

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = gen_level[l-1].level_rows[3*g];
        assign y = gen_level[l-1].level_rows[3*g+1];
        assign z = gen_level[l-1].level_rows[3*g+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign next[2*g] = x ^ y ^ z;
        assign next[2*g+1] = {majority, 1'b0};
      end

      for (genvar k = 3 * GROUPS; k < IN_ROWS; k++) begin : gen_pass
        assign next[k-GROUPS] = gen_level[l-1].level_rows[k];
      end

      for (genvar k = 0; k < OUT_ROWS; k++) begin : gen_row
        if (!registered(l)) begin : gen_wire
          assign level_rows[k] = next[k];
        end else begin : gen_stage
          localparam logic [2*ROWS*WIDTH-1:0] STATE = tree_state(l);
          localparam int CARRY_COLUMN = first_carry_column(STATE, OUT_ROWS);
          localparam int QUIET = (SPLIT_ADD && l == LEVELS) ? SPLIT : (CARRY_COLUMN < DROP) ? CARRY_COLUMN : DROP;

          for (genvar p = 0; p < WIDTH; p++) begin : gen_bit
            if (p < QUIET) begin : gen_quiet
              assign level_rows[k][p] = 1'b0;
            end else if (STATE[ROWS*WIDTH+k*WIDTH+p]) begin : gen_flop
              logic held;
              always_ff @(posedge clk) begin
                held <= next[k][p];
              end
              assign level_rows[k][p] = held;
            end else begin : gen_constant
              assign level_rows[k][p] = STATE[k*WIDTH+p];
            end
          end
        end
      end
    end
  end

  // FINAL ADDER

  localparam int FINAL_ROWS = rows_at(LEVELS);
  localparam logic [2*ROWS*WIDTH-1:0] FINAL_STATE = tree_state(LEVELS);
  localparam int FINAL_CARRY_COLUMN = first_carry_column(FINAL_STATE, FINAL_ROWS);

  function automatic bit column_variable(input int p);
    bit found;
    found = 1'b0;
    for (int k = 0; k < FINAL_ROWS; k++) begin
      found = found | FINAL_STATE[ROWS*WIDTH+k*WIDTH+p];
    end
    return found;
  endfunction

  function automatic bit column_one(input int p);
    bit found;
    found = ADDEND[p];
    for (int k = 0; k < FINAL_ROWS; k++) begin
      found = found | FINAL_STATE[k*WIDTH+p];
    end
    return found;
  endfunction

  function automatic bit result_constant(input int p);
    return p < FINAL_CARRY_COLUMN && !column_variable(p);
  endfunction

  logic [WIDTH-DROP-1:0] total;

  if (SPLIT_ADD) begin : gen_split_add
    // With the addend, two rows can carry twice out of the low half.
    localparam int CARRY_BITS = (ADDEND[SPLIT-1:0] != '0) ? 2 : 1;

    logic [SPLIT+CARRY_BITS-1:0] low_total;
    logic [CARRY_BITS-1:0]       low_carry;

    assign low_total = (SPLIT + CARRY_BITS)'(gen_level[LEVELS].gen_reduce.next[0][SPLIT-1:0])
                     + (SPLIT + CARRY_BITS)'(gen_level[LEVELS].gen_reduce.next[1][SPLIT-1:0])
                     + (SPLIT + CARRY_BITS)'(ADDEND[SPLIT-1:0]);

    if (FINAL_CARRY_COLUMN < SPLIT) begin : gen_carry
      always_ff @(posedge clk) begin
        low_carry <= low_total[SPLIT+:CARRY_BITS];
      end
    end else begin : gen_no_carry
      assign low_carry = '0;
    end

    for (genvar p = DROP; p < SPLIT; p++) begin : gen_low
      if (result_constant(p)) begin : gen_constant
        assign total[p-DROP] = column_one(p);
      end else begin : gen_flop
        logic held;
        always_ff @(posedge clk) begin
          held <= low_total[p];
        end
        assign total[p-DROP] = held;
      end
    end

    assign total[WIDTH-DROP-1:SPLIT-DROP] = gen_level[LEVELS].level_rows[0][WIDTH-1:SPLIT]
                                          + gen_level[LEVELS].level_rows[1][WIDTH-1:SPLIT]
                                          + ADDEND[WIDTH-1:SPLIT] + (WIDTH - SPLIT)'(low_carry);
  end else if (FINAL_ROWS > 1) begin : gen_add
    assign total = (WIDTH - DROP)'((gen_level[LEVELS].level_rows[0] + gen_level[LEVELS].level_rows[1] + ADDEND) >> DROP);
  end else begin : gen_single
    assign total = (WIDTH - DROP)'((gen_level[LEVELS].level_rows[0] + ADDEND) >> DROP);
  end

  for (genvar p = DROP; p < WIDTH; p++) begin : gen_result
    if (result_constant(p)) begin : gen_constant
      assign sum[p-DROP] = column_one(p);
    end else begin : gen_flop
      logic held [OUTPUT_STAGES];

      always_ff @(posedge clk) begin
        held[0] <= total[p-DROP];
        for (int k = 1; k < OUTPUT_STAGES; k++) begin
          held[k] <= held[k-1];
        end
      end

      assign sum[p-DROP] = held[OUTPUT_STAGES-1];
    end
  end

endmodule
