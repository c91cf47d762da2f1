module sadr_multiplier #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 16
) (
  input  logic [WIDTH_A-1:0]         multiplicand,
  input  logic [WIDTH_B-1:0]         multiplier,
  output logic [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int WIDTH_P = WIDTH_A + WIDTH_B;

  wire [WIDTH_P-1:0] sum;
  wire [WIDTH_P-1:0] carry;

  sadr_product_tree #(
    .WIDTH_A(WIDTH_A),
    .WIDTH_B(WIDTH_B)
  ) u_tree (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .sum(sum),
    .carry(carry)
  );

  sadr_adder #(
    .WIDTH(WIDTH_P)
  ) u_adder (
    .augend(sum),
    .addend(carry),
    .carry_in(1'b0),
    .sum(product)
  );

endmodule
