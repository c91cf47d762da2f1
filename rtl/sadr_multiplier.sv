module sadr_multiplier #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 16
) (
  input  logic [WIDTH_A-1:0]         multiplicand,
  input  logic [WIDTH_B-1:0]         multiplier,
  output logic [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int DIGITS = (WIDTH_B + 1) / 2;
  localparam int WIDTH_P = WIDTH_A + WIDTH_B;
  localparam int WIDTH_M = WIDTH_A + 1;

  // radix-4 Booth digits of the multiplier, sign-extended to an even width
  logic [2*DIGITS:0]           digits;
  logic [DIGITS-1:0][WIDTH_M:0] partial;
  logic [DIGITS-1:0]           negative;

  assign digits = {{(2 * DIGITS - WIDTH_B){multiplier[WIDTH_B-1]}}, multiplier, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_partial
    logic [2:0]         digit;
    logic [WIDTH_M-1:0] magnitude;

    assign digit = digits[2 * j +: 3];
    assign negative[j] = digit[2] && !(digit[1] && digit[0]);

    always_comb begin
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[WIDTH_A-1], multiplicand};
        3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
        default: magnitude = '0;
      endcase
    end

    // Negative digits take the one's complement, and the missing one is added
    // separately. The sign bit is stored inverted, so one constant replaces every
    // sign extension.
    assign partial[j] = {~(magnitude[WIDTH_M-1] ^ negative[j]), magnitude ^ {WIDTH_M{negative[j]}}};
  end

  // -2^(WIDTH_A + 1) times the sum of 4^j over the digits
  function automatic logic [WIDTH_P-1:0] correction_constant();
    logic [WIDTH_P-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value = value - (WIDTH_P'(1) << (WIDTH_M + 2 * j));
    end
    return value;
  endfunction

  localparam logic [WIDTH_P-1:0] CORRECTION = correction_constant();

  always_comb begin
    product = CORRECTION;
    for (int j = 0; j < DIGITS; j++) begin
      product = product + (WIDTH_P'(partial[j]) << (2 * j)) + (WIDTH_P'(negative[j]) << (2 * j));
    end
  end

endmodule
