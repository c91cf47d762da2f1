module sadr_training_lane #(
  parameter int INDEX = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] sample_word,
  input  logic [63:0] table_word,
  input  logic        present,
  input  logic [1:0]  slot,
  input  logic [1:0]  slot_next,
  input  logic [2:0]  first_tau,
  input  logic        fetch_advance,
  input  logic        compute_load,
  input  logic        compute,
  input  logic        compute_first,
  input  logic        compute_end,
  input  logic [9:0]  symbols,
  input  logic        done_correlation,
  input  logic        done_product,
  output logic [73:0] hold
);

  localparam logic [3:0] KIND_ENERGY = 4'd10;
  localparam logic [3:0] KIND_CROSS = 4'd11;
  localparam logic [4:0] STEP = 5'(LANES);

  // jobs, kinds 0 to 4 are taps of branch 0, 5 to 9 taps of branch 1, then S and X
  logic [3:0] fetch_tau;
  logic [3:0] fetch_kind;
  logic [3:0] compute_kind;
  logic       finished_energy;
  logic [4:0] kind_sum;
  logic       fetch_tap;
  logic       fetch_branch;
  logic [2:0] fetch_tap_index;
  logic [1:0] sample_slot;
  logic [1:0] a_slot;

  assign kind_sum = {1'b0, fetch_kind} + STEP;
  assign fetch_tap = fetch_kind < 4'd10;
  assign fetch_branch = fetch_kind >= 4'd5;
  assign fetch_tap_index = fetch_branch ? 3'(fetch_kind - 4'd5) : fetch_kind[2:0];
  assign sample_slot = fetch_tau[2:0] == first_tau ? 2'd0 : 2'd1;
  assign a_slot = fetch_tap ? fetch_tap_index[2:1] : sample_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tau <= '0;
      fetch_kind <= '0;
      compute_kind <= '0;
      finished_energy <= 1'b0;
    end else begin
      if (start) begin
        fetch_tau <= '0;
        fetch_kind <= 4'(INDEX);
      end else if (fetch_advance) begin
        if (kind_sum >= 5'd12) begin
          fetch_tau <= fetch_tau + 4'd1;
          fetch_kind <= 4'(kind_sum - 5'd12);
        end else begin
          fetch_kind <= kind_sum[3:0];
        end
      end
      if (compute_load) begin
        compute_kind <= fetch_kind;
      end
      if (compute_end) begin
        finished_energy <= compute_kind >= KIND_ENERGY;
      end
    end
  end

  // operands of the next and the current observation
  logic        capture_a;
  logic        capture_b;
  logic        advance;
  logic        a_clk;
  logic        b_clk;
  logic        current_clk;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;

  assign capture_a = present && slot == a_slot;
  assign capture_b = present && slot == sample_slot;
  assign advance = present && slot == 2'd3;

  sadr_clock_gate u_a_gate (
    .clk(clk),
    .enable(capture_a),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  sadr_clock_gate u_b_gate (
    .clk(clk),
    .enable(capture_b),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  sadr_clock_gate u_current_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_next <= '0;
    end else if (!fetch_tap) begin
      a_next <= sample_word[63:32];
    end else if (fetch_tap_index[0]) begin
      a_next <= table_word[31:0];
    end else begin
      a_next <= table_word[63:32];
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_next <= '0;
    end else if (fetch_tap && !fetch_branch) begin
      b_next <= sample_word[63:32];
    end else begin
      b_next <= sample_word[31:0];
    end
  end

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      a_re <= a_next[31:16];
      a_im <= a_next[15:0];
      b_re <= b_next[31:16];
      b_im <= b_next[15:0];
    end
  end

  // one real product a cycle
  logic        compute_tap;
  logic        compute_cross;
  logic [2:0]  compute_tap_index;
  logic [15:0] factor_x;
  logic [15:0] factor_y;
  logic        product_clk;
  logic [31:0] product;
  logic [31:0] product_next;
  logic        sum_valid;
  logic        sum_im;
  logic        sum_negate;
  logic        sum_clear;

  assign compute_tap = compute_kind < 4'd10;
  assign compute_cross = compute_kind == KIND_CROSS;
  assign compute_tap_index = compute_kind >= 4'd5 ? 3'(compute_kind - 4'd5) : compute_kind[2:0];

  // The operand selects are decoded a cycle ahead, from the next slot and kind, so
  // that the slot count and its decode stay out of the multiplier path. One-hot over
  // a_re, a_im, b_re and b_im.
  logic       energy_next;
  logic [3:0] select_x;
  logic [3:0] select_y;

  assign energy_next = (compute_load ? fetch_kind : compute_kind) == KIND_ENERGY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_x <= 4'b0001;
      select_y <= 4'b0100;
    end else begin
      case (slot_next)
        2'd0: begin
          select_x <= 4'b0001;
          select_y <= energy_next ? 4'b0001 : 4'b0100;
        end
        2'd1: begin
          select_x <= 4'b0010;
          select_y <= energy_next ? 4'b0010 : 4'b1000;
        end
        2'd2: begin
          select_x <= energy_next ? 4'b0100 : 4'b0001;
          select_y <= energy_next ? 4'b0100 : 4'b1000;
        end
        default: begin
          select_x <= energy_next ? 4'b1000 : 4'b0010;
          select_y <= energy_next ? 4'b1000 : 4'b0100;
        end
      endcase
    end
  end

  assign factor_x = ({16{select_x[0]}} & a_re) | ({16{select_x[1]}} & a_im)
                  | ({16{select_x[2]}} & b_re) | ({16{select_x[3]}} & b_im);
  assign factor_y = ({16{select_y[0]}} & a_re) | ({16{select_y[1]}} & a_im)
                  | ({16{select_y[2]}} & b_re) | ({16{select_y[3]}} & b_im);

  sadr_clock_gate u_product_gate (
    .clk(clk),
    .enable(compute),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  sadr_multiplier u_multiplier (
    .multiplicand(factor_x),
    .multiplier(factor_y),
    .product(product_next)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_im <= 1'b0;
      sum_negate <= 1'b0;
      sum_clear <= 1'b0;
    end else begin
      sum_valid <= compute;
      sum_im <= slot[1];
      sum_negate <= (slot == 2'd1 && compute_tap) || (slot == 2'd2 && compute_cross);
      sum_clear <= compute_first && !slot[0];
    end
  end

  // sums, one adder for both parts
  logic [36:0] sum_re;
  logic [36:0] sum_im_value;
  logic [36:0] sum_base;
  logic [36:0] sum_term;
  logic [36:0] sum_next;
  logic        re_clk;
  logic        im_clk;

  assign sum_base = sum_clear ? 37'd0 : (sum_im ? sum_im_value : sum_re);
  assign sum_term = {{5{product[31]}}, product};
  assign sum_next = sum_base + (sum_term ^ {37{sum_negate}}) + {36'd0, sum_negate};

  sadr_clock_gate u_re_gate (
    .clk(clk),
    .enable(sum_valid && !sum_im),
    .test_enable(scan_en),
    .gated_clk(re_clk)
  );

  sadr_clock_gate u_im_gate (
    .clk(clk),
    .enable(sum_valid && sum_im),
    .test_enable(scan_en),
    .gated_clk(im_clk)
  );

  always_ff @(posedge re_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
    end else begin
      sum_re <= sum_next;
    end
  end

  always_ff @(posedge im_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_im_value <= '0;
    end else begin
      sum_im_value <= sum_next;
    end
  end

  // correlation with the midamble by additions only
  logic [1:0]  symbol;
  logic [15:0] correlation_part;
  logic        correlation_negate;
  logic [21:0] correlation_base;
  logic [21:0] correlation_term;
  logic [21:0] correlation_next;
  logic [21:0] correlation_re;
  logic [21:0] correlation_im;
  logic        correlation_re_clk;
  logic        correlation_im_clk;

  assign symbol = symbols[2 * compute_tap_index +: 2];
  assign correlation_part = slot == 2'd0 || slot == 2'd3 ? b_re : b_im;

  always_comb begin
    case (slot)
      2'd0: correlation_negate = symbol[1];
      2'd1: correlation_negate = symbol[0];
      2'd2: correlation_negate = symbol[1];
      default: correlation_negate = !symbol[0];
    endcase
  end

  assign correlation_base = compute_first && !slot[0] ? 22'd0 : (slot[1] ? correlation_im : correlation_re);
  assign correlation_term = {{6{correlation_part[15]}}, correlation_part};
  assign correlation_next = correlation_base + (correlation_term ^ {22{correlation_negate}}) + {21'd0, correlation_negate};

  sadr_clock_gate u_correlation_re_gate (
    .clk(clk),
    .enable(compute && compute_tap && !slot[1]),
    .test_enable(scan_en),
    .gated_clk(correlation_re_clk)
  );

  sadr_clock_gate u_correlation_im_gate (
    .clk(clk),
    .enable(compute && compute_tap && slot[1]),
    .test_enable(scan_en),
    .gated_clk(correlation_im_clk)
  );

  always_ff @(posedge correlation_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_re <= '0;
    end else begin
      correlation_re <= correlation_next;
    end
  end

  always_ff @(posedge correlation_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_im <= '0;
    end else begin
      correlation_im <= correlation_next;
    end
  end

  // c is final one cycle before h, so the two halves of the result load apart. Over
  // 18 observations c stays within 16 bits and needs no clamp.
  logic        low_clk;
  logic        high_clk;
  logic [31:0] hold_low;
  logic [41:0] hold_high;
  logic [15:0] tap_re;
  logic [15:0] tap_im;
  logic [15:0] correlation_re_out;
  logic [15:0] correlation_im_out;

  assign tap_re = saturate21(sum_re[36:16]);
  assign tap_im = saturate21(sum_im_value[36:16]);
  assign correlation_re_out = correlation_re[21:6];
  assign correlation_im_out = correlation_im[21:6];

  function automatic logic [15:0] saturate21(input logic [20:0] value);
    if (value[20] && !(&value[19:15])) begin
      return 16'h8000;
    end else if (!value[20] && |value[19:15]) begin
      return 16'h7FFF;
    end else begin
      return value[15:0];
    end
  endfunction

  sadr_clock_gate u_low_gate (
    .clk(clk),
    .enable((done_correlation && !finished_energy) || (done_product && finished_energy)),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  sadr_clock_gate u_high_gate (
    .clk(clk),
    .enable(done_product),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_low <= '0;
    end else if (finished_energy) begin
      hold_low <= sum_re[31:0];
    end else begin
      hold_low <= {correlation_re_out, correlation_im_out};
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_high <= '0;
    end else if (finished_energy) begin
      hold_high <= {sum_im_value, sum_re[36:32]};
    end else begin
      hold_high <= {10'd0, tap_re, tap_im};
    end
  end

  assign hold = {hold_high, hold_low};

endmodule
