// One-cycle generator allocation with its own busy countdowns.
module cfr_allocator #(
  parameter int GENERATORS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  peak,
  output logic                  allocation,
  output logic                  drop,
  output logic [GENERATORS-1:0] start
);

  // SLOT COUNTDOWNS
  // Slots are grouped by cycle parity, which is the antenna while the phase alternates and keeps each
  // generator to one slot a cycle after a phase break. They sit in a two-entry ring that turns every
  // cycle, so the head always holds the slots of the current parity. A slot counts its 256 visits down
  // and is free at zero.
  logic [7:0] head_count [GENERATORS];
  logic [7:0] tail_count [GENERATORS];

  logic [GENERATORS-1:0] free;
  logic [GENERATORS-1:0] take;

  for (genvar g = 0; g < GENERATORS; g++) begin : gen_free
    assign free[g] = head_count[g] == 8'd0;
  end

  // LOWEST FREE SLOT
  always_comb begin
    take = '0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      if (free[g]) begin
        take = '0;
        take[g] = peak & enable;
      end
    end
  end

  assign allocation = peak & enable & (|free);
  assign drop = peak & enable & ~(|free);

  // BUSY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GENERATORS; g++) begin
        head_count[g] <= 8'd0;
        tail_count[g] <= 8'd0;
      end
      start <= '0;
    end else begin
      for (int g = 0; g < GENERATORS; g++) begin
        head_count[g] <= tail_count[g];
        if (take[g]) begin
          tail_count[g] <= 8'd255;
        end else if (!free[g]) begin
          tail_count[g] <= head_count[g] - 8'd1;
        end else begin
          tail_count[g] <= 8'd0;
        end
      end
      start <= take;
    end
  end

endmodule
