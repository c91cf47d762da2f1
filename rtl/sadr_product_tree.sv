module sadr_product_tree #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 16,
  parameter int TERMS = 1,
  parameter int WIDTH_P = WIDTH_A + WIDTH_B
) (
  input  logic [TERMS-1:0][WIDTH_A-1:0] multiplicand,
  input  logic [TERMS-1:0][WIDTH_B-1:0] multiplier,
  output logic [WIDTH_P-1:0]            sum,
  output logic [WIDTH_P-1:0]            carry
);

  localparam int DIGITS = (WIDTH_B + 1) / 2;
  localparam int WIDTH_M = WIDTH_A + 1;
  localparam int ROWS = TERMS * DIGITS + TERMS;
  localparam int COUNT = ROWS + 1;
  localparam int LEVELS = tree_levels();
  localparam logic [WIDTH_P-1:0] CORRECTION = correction_constant();

  // Radix-4 Booth digits of every multiplier, sign-extended to an even width. Each
  // term gives one row a digit and one row of the ones that complete the negative
  // digits. Rows of one digit are adjacent, so most carry-save groups line up.
  wire [ROWS-1:0][WIDTH_P-1:0] row;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [2*DIGITS:0]  digits;
    logic [DIGITS-1:0]  negative;
    logic [WIDTH_P-1:0] ones;

    assign digits = {{(2 * DIGITS - WIDTH_B){multiplier[t][WIDTH_B-1]}}, multiplier[t], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_partial
      logic [2:0]         digit;
      logic [WIDTH_M-1:0] magnitude;
      logic [WIDTH_M:0]   partial;

      assign digit = digits[2 * j +: 3];
      assign negative[j] = digit[2] && !(digit[1] && digit[0]);

      always_comb begin
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[t][WIDTH_A-1], multiplicand[t]};
          3'b011, 3'b100: magnitude = {multiplicand[t], 1'b0};
          default: magnitude = '0;
        endcase
      end

      // Negative digits take the one's complement and get the one back in the row of
      // ones. The sign bit is stored inverted, and the correction constant replaces
      // every sign extension.
      assign partial = {~(magnitude[WIDTH_M-1] ^ negative[j]), magnitude ^ {WIDTH_M{negative[j]}}};
      assign row[TERMS * j + t] = WIDTH_P'(partial) << (2 * j);
    end

    always_comb begin
      ones = '0;
      for (int j = 0; j < DIGITS; j++) begin
        ones[2 * j] = negative[j];
      end
    end

    assign row[TERMS * DIGITS + t] = ones;
  end

  // -2^(WIDTH_A + 1) times the sum of 4^j over the digits of every term
  function automatic logic [WIDTH_P-1:0] correction_constant();
    logic [WIDTH_P-1:0] value;
    value = '0;
    for (int r = 0; r < TERMS * DIGITS; r++) begin
      value = value - (WIDTH_P'(1) << (WIDTH_M + 2 * (r % DIGITS)));
    end
    return value;
  endfunction

  // Carry-save levels, three rows into two until two are left. The tree sits in this
  // module so that synthesis can fold the constant and the zero ends of the rows.
  wire [WIDTH_P-1:0] tree [LEVELS+1][COUNT];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign tree[0][r] = row[r];
  end

  assign tree[0][ROWS] = CORRECTION;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int HEIGHT = height(l);
    localparam int GROUPS = HEIGHT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH_P-1:0] a = tree[l][3 * g];
      wire [WIDTH_P-1:0] b = tree[l][3 * g + 1];
      wire [WIDTH_P-1:0] c = tree[l][3 * g + 2];

      assign tree[l + 1][2 * g] = a ^ b ^ c;
      assign tree[l + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < HEIGHT; r++) begin : g_pass
      assign tree[l + 1][r - GROUPS] = tree[l][r];
    end

    for (genvar r = HEIGHT - GROUPS; r < COUNT; r++) begin : g_unused
      assign tree[l + 1][r] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

  function automatic int height(input int level);
    int rows;
    rows = COUNT;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows = COUNT;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

endmodule
