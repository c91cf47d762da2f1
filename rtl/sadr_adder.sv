module sadr_adder #(
  parameter int WIDTH = 16,
  parameter int BLOCK = 4
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = block_count();

  logic [BLOCKS:0] carry;

  assign carry[0] = carry_in;

  // Carry select, each block one bit longer than the one before, since its carry
  // arrives one select later. Area mapping folds the block sums back into a single
  // ripple chain unless they are kept.
  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int LOW = k * BLOCK + k * (k - 1) / 2;
    localparam int SIZE = LOW + BLOCK + k > WIDTH ? WIDTH - LOW : BLOCK + k;

    (* keep *) logic [SIZE:0] sum0;
    (* keep *) logic [SIZE:0] sum1;

    assign sum0 = {1'b0, augend[LOW +: SIZE]} + {1'b0, addend[LOW +: SIZE]};
    assign sum1 = {1'b0, augend[LOW +: SIZE]} + {1'b0, addend[LOW +: SIZE]} + (SIZE + 1)'(1);
    assign sum[LOW +: SIZE] = carry[k] ? sum1[SIZE-1:0] : sum0[SIZE-1:0];
    assign carry[k + 1] = carry[k] ? sum1[SIZE] : sum0[SIZE];
  end

  function automatic int block_count();
    int low;
    int count;
    low = 0;
    count = 0;
    while (low < WIDTH) begin
      low = low + BLOCK + count;
      count++;
    end
    return count;
  endfunction

endmodule
