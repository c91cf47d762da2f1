module sadr_whitening (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   tau,
  input  logic [159:0] h0,
  input  logic [159:0] h1,
  input  logic [11:0]  w11,
  input  logic [11:0]  w01_re,
  input  logic [11:0]  w01_im,
  output logic         smp_rd_en,
  output logic [8:0]   smp_rd_addr,
  input  logic [63:0]  smp_rd_data,
  output logic         left_wr_en,
  output logic [7:0]   left_addr,
  output logic [15:0]  left_data,
  output logic         right_wr_en,
  output logic [7:0]   right_addr,
  output logic [15:0]  right_data,
  output logic [63:0]  rho,
  output logic         busy
);

  // The taps pass the combiner twice, first for A and then for g. Four zeros follow g
  // into the matched filter for the autocorrelation, then symbols 3 to 70 and 93 to 160.
  localparam logic [7:0] PASS2_FIRST = 8'd6;
  localparam logic [7:0] PASS2_LAST = 8'd10;
  localparam logic [7:0] SAMPLE_FIRST = 8'd15;
  localparam logic [7:0] SAMPLE_LAST = 8'd150;
  localparam logic [7:0] LEFT_LAST = 8'd82;
  localparam logic [7:0] RHO_FIRST = 8'd16;
  localparam logic [7:0] RHO_LAST = 8'd19;
  localparam logic [7:0] LEFT_WRITE_FIRST = 8'd24;
  localparam logic [7:0] LEFT_WRITE_LAST = 8'd87;
  localparam logic [7:0] RIGHT_WRITE_FIRST = 8'd92;
  localparam logic [7:0] RIGHT_WRITE_LAST = 8'd155;
  localparam logic [7:0] DONE = 8'd156;
  localparam logic [7:0] LEFT_SYMBOL_SHIFT = 8'd12;
  localparam logic [7:0] RIGHT_SYMBOL_SHIFT = 8'd10;

  logic       running;
  logic [7:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
    end else if (running) begin
      running <= count != DONE;
      count <= count + 8'd1;
    end
  end

  assign busy = running;

  // sample reads, words past 319 are zero
  logic [7:0] read_item;
  logic [7:0] read_symbol;
  logic [8:0] read_word;
  logic       reading;

  assign read_item = count + 8'd3;
  assign reading = running && read_item >= SAMPLE_FIRST && read_item <= SAMPLE_LAST;
  assign read_symbol = read_item <= LEFT_LAST ? read_item - LEFT_SYMBOL_SHIFT : read_item + RIGHT_SYMBOL_SHIFT;
  assign read_word = {read_symbol, 1'b0} + {6'd0, tau};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_rd_en <= 1'b0;
      smp_rd_addr <= '0;
    end else begin
      smp_rd_en <= reading && read_word < 9'd320;
      smp_rd_addr <= read_word;
    end
  end

  logic data_clk;

  sadr_clock_gate u_data_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // combiner input
  logic        sample_valid;
  logic        sample_valid_next;
  logic [2:0]  tap_index;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic [11:0] weight11;
  logic [11:0] weight01_re;
  logic [11:0] weight01_im;
  logic [12:0] weight01_sum;
  logic [16:0] b_sum;
  logic [31:0] tap_b;

  assign tap_index = count < 8'd5 ? count[2:0] : 3'(count - PASS2_FIRST);
  assign tap_b = h1[32 * tap_index +: 32];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_valid_next <= 1'b0;
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
      b_sum <= '0;
      weight11 <= '0;
      weight01_re <= '0;
      weight01_im <= '0;
      weight01_sum <= '0;
    end else begin
      sample_valid_next <= smp_rd_en;
      sample_valid <= sample_valid_next;
      weight11 <= w11;
      weight01_re <= w01_re;
      weight01_im <= w01_im;
      weight01_sum <= {w01_re[11], w01_re} + {w01_im[11], w01_im};
      if (count < 8'd5 || (count >= PASS2_FIRST && count <= PASS2_LAST)) begin
        {a_re, a_im} <= h0[32 * tap_index +: 32];
        {b_re, b_im} <= tap_b;
        b_sum <= {tap_b[31], tap_b[31:16]} + {tap_b[15], tap_b[15:0]};
      end else if (sample_valid) begin
        {a_re, a_im, b_re, b_im} <= smp_rd_data;
        b_sum <= {smp_rd_data[31], smp_rd_data[31:16]} + {smp_rd_data[15], smp_rd_data[15:0]};
      end else begin
        {a_re, a_im, b_re, b_im} <= '0;
        b_sum <= '0;
      end
    end
  end

  // w11 a - w01 b, the complex product by three multiplications
  logic [27:0] w11_a_re;
  logic [27:0] w11_a_im;
  logic [27:0] w01_b_re;
  logic [27:0] w01_b_im;
  logic [29:0] w01_b_sum;
  logic [27:0] w11_a_re_next;
  logic [27:0] w11_a_im_next;
  logic [27:0] w01_b_re_next;
  logic [27:0] w01_b_im_next;
  logic [29:0] w01_b_sum_next;
  logic [29:0] combined_re;
  logic [29:0] combined_im;

  sadr_multiplier #(.WIDTH_A(16), .WIDTH_B(12)) u_w11_a_re (
    .multiplicand(a_re),
    .multiplier(weight11),
    .product(w11_a_re_next)
  );

  sadr_multiplier #(.WIDTH_A(16), .WIDTH_B(12)) u_w11_a_im (
    .multiplicand(a_im),
    .multiplier(weight11),
    .product(w11_a_im_next)
  );

  sadr_multiplier #(.WIDTH_A(16), .WIDTH_B(12)) u_w01_b_re (
    .multiplicand(b_re),
    .multiplier(weight01_re),
    .product(w01_b_re_next)
  );

  sadr_multiplier #(.WIDTH_A(16), .WIDTH_B(12)) u_w01_b_im (
    .multiplicand(b_im),
    .multiplier(weight01_im),
    .product(w01_b_im_next)
  );

  sadr_multiplier #(.WIDTH_A(17), .WIDTH_B(13)) u_w01_b_sum (
    .multiplicand(b_sum),
    .multiplier(weight01_sum),
    .product(w01_b_sum_next)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      w11_a_re <= '0;
      w11_a_im <= '0;
      w01_b_re <= '0;
      w01_b_im <= '0;
      w01_b_sum <= '0;
      combined_re <= '0;
      combined_im <= '0;
    end else begin
      w11_a_re <= w11_a_re_next;
      w11_a_im <= w11_a_im_next;
      w01_b_re <= w01_b_re_next;
      w01_b_im <= w01_b_im_next;
      w01_b_sum <= w01_b_sum_next;
      combined_re <= {{2{w11_a_re[27]}}, w11_a_re} - {{2{w01_b_re[27]}}, w01_b_re} + {{2{w01_b_im[27]}}, w01_b_im};
      combined_im <= {{2{w11_a_im[27]}}, w11_a_im} - w01_b_sum + {{2{w01_b_re[27]}}, w01_b_re} + {{2{w01_b_im[27]}}, w01_b_im};
    end
  end

  // scale A
  logic [27:0] magnitude;
  logic [27:0] magnitude_re;
  logic [27:0] magnitude_im;
  logic [4:0]  scale_a;
  logic [4:0]  length_a;

  assign magnitude_re = combined_re[29] ? 28'(-combined_re) : combined_re[27:0];
  assign magnitude_im = combined_im[29] ? 28'(-combined_im) : combined_im[27:0];
  assign length_a = bit_length28(magnitude);

  function automatic logic [4:0] bit_length28(input logic [27:0] value);
    logic [4:0] length;
    length = '0;
    for (int k = 0; k < 28; k++) begin
      if (value[k]) begin
        length = 5'(k + 1);
      end
    end
    return length;
  endfunction

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      scale_a <= '0;
    end else begin
      if (count == 8'd3) begin
        magnitude <= magnitude_re | magnitude_im;
      end else if (count <= 8'd7) begin
        magnitude <= magnitude | magnitude_re | magnitude_im;
      end
      if (count == 8'd8) begin
        scale_a <= length_a > 5'd9 ? length_a - 5'd9 : 5'd0;
      end
    end
  end

  // g and z
  logic [29:0] shifted_re;
  logic [29:0] shifted_im;
  logic [11:0] z_re;
  logic [11:0] z_im;

  assign shifted_re = $signed(combined_re) >>> scale_a;
  assign shifted_im = $signed(combined_im) >>> scale_a;
  assign z_re = saturate12(shifted_re);
  assign z_im = saturate12(shifted_im);

  function automatic logic [11:0] saturate12(input logic [29:0] value);
    if (value[29] && !(&value[28:11])) begin
      return 12'h800;
    end else if (!value[29] && |value[28:11]) begin
      return 12'h7FF;
    end else begin
      return value[11:0];
    end
  endfunction

  // matched filter, three multiplications a tap
  logic                 taking_g;
  logic                 taking_zero;
  logic                 coefficient_clk;
  logic [4:0][11:0]     window_re;
  logic [4:0][11:0]     window_im;
  logic [4:0][12:0]     window_sum;
  logic [4:0][9:0]      g_re;
  logic [4:0][9:0]      g_im;
  logic [4:0][10:0]     g_difference;

  assign taking_g = count >= 8'd9 && count <= 8'd13;
  assign taking_zero = count >= 8'd14 && count <= 8'd17;

  sadr_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(running && taking_g),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_re <= '0;
      g_im <= '0;
      g_difference <= '0;
    end else begin
      g_re <= {shifted_re[9:0], g_re[4:1]};
      g_im <= {shifted_im[9:0], g_im[4:1]};
      g_difference <= {{shifted_re[9], shifted_re[9:0]} - {shifted_im[9], shifted_im[9:0]}, g_difference[4:1]};
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_re <= '0;
      window_im <= '0;
      window_sum <= '0;
    end else begin
      if (taking_g) begin
        window_re[4] <= {{2{shifted_re[9]}}, shifted_re[9:0]};
        window_im[4] <= {{2{shifted_im[9]}}, shifted_im[9:0]};
        window_sum[4] <= {{3{shifted_re[9]}}, shifted_re[9:0]} + {{3{shifted_im[9]}}, shifted_im[9:0]};
      end else if (taking_zero) begin
        window_re[4] <= '0;
        window_im[4] <= '0;
        window_sum[4] <= '0;
      end else begin
        window_re[4] <= z_re;
        window_im[4] <= z_im;
        window_sum[4] <= {z_re[11], z_re} + {z_im[11], z_im};
      end
      for (int i = 0; i < 4; i++) begin
        window_re[i] <= window_re[i + 1];
        window_im[i] <= window_im[i + 1];
        window_sum[i] <= window_sum[i + 1];
      end
    end
  end

  // The five taps of each sum stay in carry-save form until the filtered output, so
  // their carry chain falls into the next cycle, which has time to spare.
  logic [26:0] sum_re;
  logic [26:0] sum_im;
  logic [26:0] sum_cross;
  logic [26:0] carry_re;
  logic [26:0] carry_im;
  logic [26:0] carry_cross;
  wire  [26:0] sum_re_next;
  wire  [26:0] sum_im_next;
  wire  [26:0] sum_cross_next;
  wire  [26:0] carry_re_next;
  wire  [26:0] carry_im_next;
  wire  [26:0] carry_cross_next;

  sadr_product_tree #(.WIDTH_A(12), .WIDTH_B(10), .TERMS(5), .WIDTH_P(27)) u_filter_re (
    .multiplicand(window_re),
    .multiplier(g_re),
    .sum(sum_re_next),
    .carry(carry_re_next)
  );

  sadr_product_tree #(.WIDTH_A(12), .WIDTH_B(10), .TERMS(5), .WIDTH_P(27)) u_filter_im (
    .multiplicand(window_im),
    .multiplier(g_im),
    .sum(sum_im_next),
    .carry(carry_im_next)
  );

  sadr_product_tree #(.WIDTH_A(13), .WIDTH_B(11), .TERMS(5), .WIDTH_P(27)) u_filter_cross (
    .multiplicand(window_sum),
    .multiplier(g_difference),
    .sum(sum_cross_next),
    .carry(carry_cross_next)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_cross <= '0;
      carry_re <= '0;
      carry_im <= '0;
      carry_cross <= '0;
    end else begin
      sum_re <= sum_re_next;
      sum_im <= sum_im_next;
      sum_cross <= sum_cross_next;
      carry_re <= carry_re_next;
      carry_im <= carry_im_next;
      carry_cross <= carry_cross_next;
    end
  end

  // Filtered output from the carry-save sums, three rows into two at a time. The
  // real part is subtracted as the complement of both its rows plus two.
  logic [1:0][26:0] re_rows_first;
  logic [1:0][26:0] re_rows;
  logic [1:0][26:0] im_rows_first;
  logic [1:0][26:0] im_rows_second;
  logic [1:0][26:0] im_rows_joined;
  logic [1:0][26:0] im_rows;
  logic [26:0]      filtered_re;
  logic [26:0]      filtered_im;

  assign re_rows_first = carry_save(sum_re, carry_re, sum_im, 1'b0);
  assign re_rows = carry_save(re_rows_first[0], re_rows_first[1], carry_im, 1'b0);
  assign im_rows_first = carry_save(sum_cross, carry_cross, ~sum_re, 1'b1);
  assign im_rows_second = carry_save(~carry_re, sum_im, carry_im, 1'b0);
  assign im_rows_joined = carry_save(im_rows_first[0], im_rows_first[1], im_rows_second[0], 1'b0);
  assign im_rows = carry_save(im_rows_joined[0], im_rows_joined[1], im_rows_second[1], 1'b0);

  sadr_adder #(.WIDTH(27)) u_filtered_re_adder (
    .augend(re_rows[0]),
    .addend(re_rows[1]),
    .carry_in(1'b0),
    .sum(filtered_re)
  );

  sadr_adder #(.WIDTH(27)) u_filtered_im_adder (
    .augend(im_rows[0]),
    .addend(im_rows[1]),
    .carry_in(1'b1),
    .sum(filtered_im)
  );

  // sum and carry of three rows, a one into the free carry bit
  function automatic logic [1:0][26:0] carry_save(input logic [26:0] a, input logic [26:0] b,
                                                  input logic [26:0] c, input logic one);
    logic [26:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {{majority[25:0], one}, a ^ b ^ c};
  endfunction

  // scale B, x and rho
  logic [4:0]  scale_b;
  logic [4:0]  length_b;
  logic [7:0]  x_re;
  logic [7:0]  x_im;

  assign length_b = bit_length27(filtered_re);
  assign x_re = saturate8($signed(filtered_re) >>> scale_b);
  assign x_im = saturate8($signed(filtered_im) >>> scale_b);

  function automatic logic [4:0] bit_length27(input logic [26:0] value);
    logic [4:0] length;
    length = '0;
    for (int k = 0; k < 27; k++) begin
      if (value[k]) begin
        length = 5'(k + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [7:0] saturate8(input logic [26:0] value);
    if (value[26] && !(&value[25:7])) begin
      return 8'h80;
    end else if (!value[26] && |value[25:7]) begin
      return 8'h7F;
    end else begin
      return value[7:0];
    end
  endfunction

  // rho_1 to rho_4 follow rho_full_0
  logic rho_clk;

  sadr_clock_gate u_rho_gate (
    .clk(clk),
    .enable(running && count >= RHO_FIRST && count <= RHO_LAST),
    .test_enable(scan_en),
    .gated_clk(rho_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_b <= '0;
    end else if (count == 8'd15) begin
      scale_b <= length_b > 5'd6 ? length_b - 5'd6 : 5'd0;
    end
  end

  always_ff @(posedge rho_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho <= '0;
    end else begin
      rho <= {x_re, x_im, rho[63:16]};
    end
  end

  // writes, left half at address 66 - k, right half at k - 93
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_wr_en <= 1'b0;
      right_wr_en <= 1'b0;
      left_addr <= '0;
      left_data <= '0;
    end else begin
      left_wr_en <= running && count >= LEFT_WRITE_FIRST && count <= LEFT_WRITE_LAST;
      right_wr_en <= running && count >= RIGHT_WRITE_FIRST && count <= RIGHT_WRITE_LAST;
      if (count <= LEFT_WRITE_LAST) begin
        left_addr <= LEFT_WRITE_LAST - count;
      end else begin
        left_addr <= count - RIGHT_WRITE_FIRST;
      end
      left_data <= {x_re, x_im};
    end
  end

  assign right_addr = left_addr;
  assign right_data = left_data;

endmodule
