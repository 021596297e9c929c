// Radix-4 Booth digits of a value, each as {negative, double, single}.
module cfr_booth_recode #(
  parameter int WIDTH = 16,
  parameter bit SIGNED = 1'b1,
  parameter bit PLUS_ONE = 1'b0                                      // digits of value + 1
) (
  input  logic [WIDTH-1:0]                               value,
  output logic [3*((WIDTH + (SIGNED ? 1 : 2)) / 2)-1:0] digits
);

  localparam int DIGITS = (WIDTH + (SIGNED ? 1 : 2)) / 2;

  // Bit 0 of the extended value is the bit below the LSB, which adds itself to the value of the digits.
  logic [2*DIGITS:0] extended;

  if (SIGNED) begin : gen_signed
    assign extended = {(2 * DIGITS)'(signed'(value)), PLUS_ONE};
  end else begin : gen_unsigned
    assign extended = {(2 * DIGITS)'(value), PLUS_ONE};
  end

  for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
    logic [2:0] window;

    assign window = extended[2*i+:3];
    assign digits[3*i] = window[1] ^ window[0];
    assign digits[3*i+1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digits[3*i+2] = window[2];
  end

endmodule
