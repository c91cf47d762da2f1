module sadr_training_reduce #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   ready,
  input  logic [LANES-1:0][73:0] hold,
  output logic [2:0]             tau,
  output logic [159:0]           h0,
  output logic [159:0]           h1,
  output logic [11:0]            w11,
  output logic [11:0]            w01_re,
  output logic [11:0]            w01_im,
  output logic                   done
);

  localparam logic [3:0] LAST_LANE = 4'(LANES - 1);

  // micro-operations
  typedef enum logic [3:0] {
    OP_IDLE,
    OP_TAP0,
    OP_TAP1_OWN,
    OP_TAP1_RE,
    OP_TAP1_IM,
    OP_ENERGY,
    OP_RESIDUAL_Q0,
    OP_RESIDUAL_Q1,
    OP_COMPARE,
    OP_KEEP_R11,
    OP_KEEP_R01_RE,
    OP_KEEP_R01_IM,
    OP_MAGNITUDE,
    OP_SHIFT,
    OP_WEIGHT
  } op_t;

  logic       active;
  logic       finishing;
  logic [3:0] lane;
  logic [3:0] job_tau;
  logic [3:0] job_kind;
  logic [2:0] step;
  logic       job_last;
  op_t        op;
  logic [2:0] tap_index;

  assign tap_index = job_kind >= 4'd5 ? 3'(job_kind - 4'd5) : job_kind[2:0];

  always_comb begin
    op = OP_IDLE;
    job_last = 1'b1;
    if (finishing) begin
      job_last = step == 3'd6;
      if (step <= 3'd2) begin
        op = OP_MAGNITUDE;
      end else if (step == 3'd3) begin
        op = OP_SHIFT;
      end else begin
        op = OP_WEIGHT;
      end
    end else if (active) begin
      if (job_kind < 4'd5) begin
        op = OP_TAP0;
      end else if (job_kind < 4'd10) begin
        job_last = step == 3'd2;
        case (step)
          3'd0: op = OP_TAP1_OWN;
          3'd1: op = OP_TAP1_RE;
          default: op = OP_TAP1_IM;
        endcase
      end else if (job_kind == 4'd10) begin
        op = OP_ENERGY;
      end else begin
        job_last = step == 3'd5;
        case (step)
          3'd0: op = OP_RESIDUAL_Q0;
          3'd1: op = OP_RESIDUAL_Q1;
          3'd2: op = OP_COMPARE;
          3'd3: op = OP_KEEP_R11;
          3'd4: op = OP_KEEP_R01_RE;
          default: op = OP_KEEP_R01_IM;
        endcase
      end
    end
  end

  // lanes of each round in order, then the weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      finishing <= 1'b0;
      lane <= '0;
      job_tau <= '0;
      job_kind <= '0;
      step <= '0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b0;
      finishing <= 1'b0;
      lane <= '0;
      job_tau <= '0;
      job_kind <= '0;
      step <= '0;
      done <= 1'b0;
    end else if (ready && !finishing && !done) begin
      active <= 1'b1;
      lane <= '0;
      step <= '0;
    end else if (finishing) begin
      step <= step + 3'd1;
      if (job_last) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end
    end else if (active) begin
      step <= job_last ? 3'd0 : step + 3'd1;
      if (job_last) begin
        if (job_kind == 4'd11) begin
          job_kind <= '0;
          job_tau <= job_tau + 4'd1;
        end else begin
          job_kind <= job_kind + 4'd1;
        end
        if (job_kind == 4'd11 && job_tau == 4'd7) begin
          active <= 1'b0;
          finishing <= 1'b1;
        end else if (lane == LAST_LANE) begin
          active <= 1'b0;
        end
        lane <= lane + 4'd1;
      end
    end
  end

  // selected lane result, c in 31:0 and h in 63:32, or the energy sums
  logic [73:0] result;
  logic [15:0] c_re;
  logic [15:0] c_im;
  logic [15:0] h_re;
  logic [15:0] h_im;

  assign result = hold[lane];
  assign c_re = result[31:16];
  assign c_im = result[15:0];
  assign h_re = result[63:48];
  assign h_im = result[47:32];

  // taps of the hypothesis in progress, newest first, so that h0 of tap i sits in
  // entry 4 while tap i of branch 1 is reduced
  logic [9:0][31:0] candidate;
  logic             candidate_clk;
  logic [15:0]      own_re;
  logic [15:0]      own_im;

  assign own_re = candidate[4][31:16];
  assign own_im = candidate[4][15:0];

  sadr_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(op == OP_TAP0 || op == OP_TAP1_IM),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= {candidate[8:0], h_re, h_im};
    end
  end

  // two products a cycle into one of four sums
  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [15:0] factor_c;
  logic [15:0] factor_d;
  logic        issue_valid;
  logic [1:0]  issue_target;
  logic        issue_clear;
  logic        issue_subtract;
  logic [31:0] product_ab;
  logic [31:0] product_cd;
  logic [31:0] product_ab_next;
  logic [31:0] product_cd_next;
  logic        product_valid;
  logic [1:0]  product_target;
  logic        product_clear;
  logic        product_subtract;
  logic        issue;

  assign issue = op == OP_TAP0 || op == OP_TAP1_OWN || op == OP_TAP1_RE || op == OP_TAP1_IM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
      factor_c <= '0;
      factor_d <= '0;
      issue_valid <= 1'b0;
      issue_target <= '0;
      issue_clear <= 1'b0;
      issue_subtract <= 1'b0;
      product_ab <= '0;
      product_cd <= '0;
      product_valid <= 1'b0;
      product_target <= '0;
      product_clear <= 1'b0;
      product_subtract <= 1'b0;
    end else begin
      factor_a <= c_re;
      factor_c <= c_im;
      case (op)
        OP_TAP1_RE: begin
          factor_b <= own_re;
          factor_d <= own_im;
        end
        OP_TAP1_IM: begin
          factor_b <= own_im;
          factor_d <= own_re;
        end
        default: begin
          factor_b <= h_re;
          factor_d <= h_im;
        end
      endcase
      issue_valid <= issue;
      case (op)
        OP_TAP1_OWN: issue_target <= 2'd1;
        OP_TAP1_RE: issue_target <= 2'd2;
        OP_TAP1_IM: issue_target <= 2'd3;
        default: issue_target <= 2'd0;
      endcase
      issue_clear <= tap_index == 3'd0;
      issue_subtract <= op == OP_TAP1_IM;
      product_ab <= product_ab_next;
      product_cd <= product_cd_next;
      product_valid <= issue_valid;
      product_target <= issue_target;
      product_clear <= issue_clear;
      product_subtract <= issue_subtract;
    end
  end

  sadr_multiplier u_multiplier_ab (
    .multiplicand(factor_a),
    .multiplier(factor_b),
    .product(product_ab_next)
  );

  sadr_multiplier u_multiplier_cd (
    .multiplicand(factor_c),
    .multiplier(factor_d),
    .product(product_cd_next)
  );

  wire  [3:0][34:0] sums;
  logic [32:0]      pair_sum;
  logic [34:0]      sum_base;

  assign pair_sum = {product_ab[31], product_ab} + ({product_cd[31], product_cd} ^ {33{product_subtract}}) + {32'd0, product_subtract};
  assign sum_base = product_clear ? 35'd0 : sums[product_target];

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic        sum_clk;
    logic [34:0] sum;

    sadr_clock_gate u_sum_gate (
      .clk(clk),
      .enable(product_valid && product_target == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= sum_base + {{2{pair_sum[32]}}, pair_sum};
      end
    end

    assign sums[k] = sum;
  end

  // wide arithmetic
  logic [37:0] energy_sum;
  logic [36:0] energy1;
  logic [43:0] residual;
  logic [43:0] best_residual;
  logic [41:0] r11;
  logic [41:0] r01_re;
  logic [41:0] r01_im;
  logic [40:0] magnitude;
  logic [4:0]  shift;
  logic        better;
  logic [43:0] operand_a;
  logic [43:0] operand_b;
  logic        subtract;
  wire  [43:0] wide;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    subtract = 1'b1;
    case (op)
      OP_ENERGY: begin
        operand_a = {{7{result[36]}}, result[36:0]};
        operand_b = {{7{result[73]}}, result[73:37]};
        subtract = 1'b0;
      end
      OP_RESIDUAL_Q0: begin
        operand_a = {{6{energy_sum[37]}}, energy_sum};
        operand_b = {{3{sums[0][34]}}, sums[0], 6'd0};
      end
      OP_RESIDUAL_Q1: begin
        operand_a = residual;
        operand_b = {{3{sums[1][34]}}, sums[1], 6'd0};
      end
      OP_KEEP_R11: begin
        operand_a = {{7{energy1[36]}}, energy1};
        operand_b = {{3{sums[1][34]}}, sums[1], 6'd0};
      end
      OP_KEEP_R01_RE: begin
        operand_a = {{7{result[36]}}, result[36:0]};
        operand_b = {{3{sums[2][34]}}, sums[2], 6'd0};
      end
      OP_KEEP_R01_IM: begin
        operand_a = {{7{result[73]}}, result[73:37]};
        operand_b = {{3{sums[3][34]}}, sums[3], 6'd0};
      end
      OP_MAGNITUDE: begin
        case (step)
          3'd0: operand_b = {{2{r11[41]}}, r11};
          3'd1: operand_b = {{2{r01_re[41]}}, r01_re};
          default: operand_b = {{2{r01_im[41]}}, r01_im};
        endcase
      end
      default: ;
    endcase
  end

  sadr_adder #(
    .WIDTH(44)
  ) u_wide_adder (
    .augend(operand_a),
    .addend(operand_b ^ {44{subtract}}),
    .carry_in(subtract),
    .sum(wide)
  );

  // weight shift
  logic [40:0] absolute;
  logic [5:0]  length;
  logic [41:0] weight_source;
  logic [11:0] weight;

  assign absolute = operand_b[41] ? wide[40:0] : operand_b[40:0];
  assign length = bit_length(magnitude);

  function automatic logic [5:0] bit_length(input logic [40:0] value);
    logic [5:0] count;
    count = '0;
    for (int k = 0; k < 41; k++) begin
      if (value[k]) begin
        count = 6'(k + 1);
      end
    end
    return count;
  endfunction

  always_comb begin
    case (step)
      3'd4: weight_source = r11;
      3'd5: weight_source = r01_re;
      default: weight_source = r01_im;
    endcase
  end

  assign weight = weight_source[{1'b0, shift} +: 12];

  // results
  logic energy_clk;
  logic residual_clk;
  logic r11_clk;
  logic r01_re_clk;
  logic r01_im_clk;
  logic magnitude_clk;
  logic w11_clk;
  logic w01_re_clk;
  logic w01_im_clk;

  sadr_clock_gate u_energy_gate (
    .clk(clk),
    .enable(op == OP_ENERGY),
    .test_enable(scan_en),
    .gated_clk(energy_clk)
  );

  sadr_clock_gate u_residual_gate (
    .clk(clk),
    .enable(op == OP_RESIDUAL_Q0 || op == OP_RESIDUAL_Q1),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  sadr_clock_gate u_r11_gate (
    .clk(clk),
    .enable(op == OP_KEEP_R11 && better),
    .test_enable(scan_en),
    .gated_clk(r11_clk)
  );

  sadr_clock_gate u_r01_re_gate (
    .clk(clk),
    .enable(op == OP_KEEP_R01_RE && better),
    .test_enable(scan_en),
    .gated_clk(r01_re_clk)
  );

  sadr_clock_gate u_r01_im_gate (
    .clk(clk),
    .enable(op == OP_KEEP_R01_IM && better),
    .test_enable(scan_en),
    .gated_clk(r01_im_clk)
  );

  sadr_clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(op == OP_MAGNITUDE),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  sadr_clock_gate u_w11_gate (
    .clk(clk),
    .enable(op == OP_WEIGHT && step == 3'd4),
    .test_enable(scan_en),
    .gated_clk(w11_clk)
  );

  sadr_clock_gate u_w01_re_gate (
    .clk(clk),
    .enable(op == OP_WEIGHT && step == 3'd5),
    .test_enable(scan_en),
    .gated_clk(w01_re_clk)
  );

  sadr_clock_gate u_w01_im_gate (
    .clk(clk),
    .enable(op == OP_WEIGHT && step == 3'd6),
    .test_enable(scan_en),
    .gated_clk(w01_im_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
      energy1 <= '0;
    end else begin
      energy_sum <= wide[37:0];
      energy1 <= result[73:37];
    end
  end

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      residual <= wide;
    end
  end

  always_ff @(posedge r11_clk or negedge rst_n) begin
    if (!rst_n) begin
      r11 <= '0;
      best_residual <= '0;
      tau <= '0;
    end else begin
      r11 <= wide[41:0];
      best_residual <= residual;
      tau <= job_tau[2:0];
    end
  end

  always_ff @(posedge r01_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      r01_re <= '0;
    end else begin
      r01_re <= wide[41:0];
    end
  end

  always_ff @(posedge r01_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      r01_im <= '0;
    end else begin
      r01_im <= wide[41:0];
    end
  end

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (step == 3'd0) begin
      magnitude <= absolute;
    end else begin
      magnitude <= magnitude | absolute;
    end
  end

  always_ff @(posedge w11_clk or negedge rst_n) begin
    if (!rst_n) begin
      w11 <= '0;
    end else begin
      w11 <= weight;
    end
  end

  always_ff @(posedge w01_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      w01_re <= '0;
    end else begin
      w01_re <= weight;
    end
  end

  always_ff @(posedge w01_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      w01_im <= '0;
    end else begin
      w01_im <= weight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      better <= 1'b0;
      shift <= '0;
    end else begin
      if (op == OP_COMPARE) begin
        better <= job_tau == 4'd0 || $signed(residual) < $signed(best_residual);
      end
      if (op == OP_SHIFT) begin
        shift <= length > 6'd11 ? 5'(length - 6'd11) : 5'd0;
      end
    end
  end

  // taps of the best hypothesis
  logic best_clk;

  sadr_clock_gate u_best_gate (
    .clk(clk),
    .enable(op == OP_KEEP_R11 && better),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      h0 <= '0;
      h1 <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        h0[32 * i +: 32] <= candidate[9 - i];
        h1[32 * i +: 32] <= candidate[4 - i];
      end
    end
  end

endmodule
