module sadr_rsse #(
  parameter bit REVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] rho,
  input  logic [7:0]  history,
  output logic        buf_men,
  output logic        buf_wen,
  output logic        buf_ren,
  output logic [7:0]  buf_addr,
  output logic [15:0] buf_wdata,
  input  logic [15:0] buf_rdata,
  output logic        sv_men,
  output logic        sv_wen,
  output logic        sv_ren,
  output logic [5:0]  sv_addr,
  output logic [63:0] sv_wdata,
  input  logic [63:0] sv_rdata,
  output logic        busy
);

  // schedule, in cycles after start
  localparam logic [7:0] READ_LAST = 8'd62;
  localparam logic [7:0] PRELOAD = 8'd1;
  localparam logic [7:0] STEP_FIRST = 8'd4;
  localparam logic [7:0] STEP_LAST = 8'd67;
  localparam logic [7:0] BEST_FIRST = 8'd68;
  localparam logic [7:0] BEST_LAST = 8'd74;
  localparam logic [7:0] TRACE_READ_FIRST = 8'd72;
  localparam logic [7:0] TRACE_READ_LAST = 8'd135;
  localparam logic [7:0] PACK_FIRST = 8'd81;
  localparam logic [7:0] PACK_LAST = 8'd138;
  localparam logic [7:0] DONE = 8'd139;
  localparam logic [5:0] SOFT_WORDS_LAST = 6'd43;

  logic        running;
  logic [7:0]  count;
  logic        acs_on;
  logic        trace_on;
  logic        preload;
  logic        init;
  logic [5:0]  word_index;
  logic        stepping;
  logic        trace_reading;
  logic        ranking;
  logic        packing;
  logic        writing;
  logic [1:0]  phase;
  logic        acs_clk;
  logic        trace_clk;

  // sequence control
  assign stepping = count >= STEP_FIRST && count <= STEP_LAST;
  assign ranking = count >= BEST_FIRST && count <= BEST_LAST;
  assign trace_reading = count >= TRACE_READ_FIRST && count <= TRACE_READ_LAST;
  assign packing = count >= PACK_FIRST && count <= PACK_LAST;
  assign phase = ~count[1:0];
  assign writing = running && packing && phase != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      acs_on <= 1'b0;
      trace_on <= 1'b0;
      preload <= 1'b0;
      init <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= count != DONE;
        count <= count + 8'd1;
      end
      acs_on <= start || (acs_on && count != STEP_LAST);
      trace_on <= (running && count == STEP_LAST) || (trace_on && count != PACK_LAST);
      preload <= running && count == PRELOAD;
      init <= preload;
    end
  end

  assign busy = running;

  // symbol buffer, x reads from the start edge, then the soft words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      buf_ren <= 1'b0;
      buf_addr <= '0;
      word_index <= '0;
    end else begin
      if (start) begin
        buf_men <= 1'b1;
        buf_wen <= 1'b0;
        buf_ren <= 1'b1;
        buf_addr <= '0;
      end else if (running && count <= READ_LAST) begin
        buf_men <= 1'b1;
        buf_wen <= 1'b0;
        buf_ren <= 1'b1;
        buf_addr <= {2'b00, buf_addr[5:0] + 6'd1};
      end else if (writing) begin
        buf_men <= 1'b1;
        buf_wen <= 1'b1;
        buf_ren <= 1'b0;
        buf_addr <= {2'b10, word_index};
      end else begin
        buf_men <= 1'b0;
        buf_wen <= 1'b0;
        buf_ren <= 1'b0;
      end
      if (start) begin
        word_index <= SOFT_WORDS_LAST;
      end else if (writing) begin
        word_index <= word_index - 6'd1;
      end
    end
  end

  // survivor memory, one word per step, then read back from the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_men <= 1'b0;
      sv_wen <= 1'b0;
      sv_ren <= 1'b0;
      sv_addr <= '0;
    end else begin
      if (running && stepping) begin
        sv_men <= 1'b1;
        sv_wen <= 1'b1;
        sv_ren <= 1'b0;
        sv_addr <= count[5:0] - STEP_FIRST[5:0];
      end else if (running && trace_reading) begin
        sv_men <= 1'b1;
        sv_wen <= 1'b0;
        sv_ren <= 1'b1;
        sv_addr <= TRACE_READ_LAST[5:0] - count[5:0];
      end else begin
        sv_men <= 1'b0;
        sv_wen <= 1'b0;
        sv_ren <= 1'b0;
      end
    end
  end

  sadr_clock_gate u_acs_gate (
    .clk(clk),
    .enable(acs_on),
    .test_enable(scan_en),
    .gated_clk(acs_clk)
  );

  sadr_clock_gate u_trace_gate (
    .clk(clk),
    .enable(trace_on),
    .test_enable(scan_en),
    .gated_clk(trace_clk)
  );

  // channel terms, conjugated for the left half, in symbol order +re, +im, -im, -re
  logic [7:0]       rho1_re;
  logic [7:0]       rho1_im;
  logic [3:0][8:0]  tap2;
  logic [3:0][8:0]  tap3;
  logic [3:0][8:0]  tap4;
  logic [7:0]       known;
  logic [8:0]       known_tap2_u;
  logic [8:0]       known_tap2_v;
  logic [15:0]      x;
  logic [3:0][9:0]  base_u;
  logic [3:0][9:0]  base_v;

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho1_re <= '0;
      rho1_im <= '0;
      tap2 <= '0;
      tap3 <= '0;
      tap4 <= '0;
      known <= '0;
      known_tap2_u <= '0;
      known_tap2_v <= '0;
    end else begin
      rho1_re <= rho[15:8];
      rho1_im <= rho[7:0];
      tap2 <= taps(rho[31:16]);
      tap3 <= taps(rho[47:32]);
      tap4 <= taps(rho[63:48]);
      known <= history;
      known_tap2_u <= known_tap(rho[31:16], history[3:2]);
      known_tap2_v <= known_tap(rho[31:16], {~history[2], history[3]});
    end
  end

  // The first step's rho_2 term is selected here, ahead of the register, because the
  // select would otherwise sit in front of the tail and term adders.
  function automatic logic [8:0] known_tap(input logic [15:0] value, input logic [1:0] symbol);
    logic [3:0][8:0] all;
    all = taps(value);
    return all[symbol];
  endfunction

  function automatic logic [3:0][8:0] taps(input logic [15:0] value);
    logic [8:0] re;
    logic [8:0] im;
    re = {value[15], value[15:8]};
    im = {value[7], value[7:0]};
    taps[0] = re;
    taps[1] = REVERSE ? -im : im;
    taps[2] = REVERSE ? im : -im;
    taps[3] = -re;
  endfunction

  // next x and its rho_1 terms, one symbol ahead of the step
  logic [9:0] x_sum;
  logic [9:0] x_difference;
  logic [9:0] rho1_re2;
  logic [9:0] rho1_im2;

  assign x_sum = {{2{x[15]}}, x[15:8]} + {{2{x[7]}}, x[7:0]};
  assign x_difference = {{2{x[15]}}, x[15:8]} - {{2{x[7]}}, x[7:0]};
  assign rho1_re2 = {rho1_re[7], rho1_re, 1'b0};
  assign rho1_im2 = {rho1_im[7], rho1_im, 1'b0};

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      base_u <= '0;
      base_v <= '0;
    end else begin
      x <= buf_rdata;
      base_u[0] <= x_sum - rho1_re2;
      base_u[3] <= x_sum + rho1_re2;
      base_v[1] <= x_difference - rho1_re2;
      base_v[2] <= x_difference + rho1_re2;
      if (REVERSE) begin
        base_u[1] <= x_sum + rho1_im2;
        base_u[2] <= x_sum - rho1_im2;
        base_v[0] <= x_difference - rho1_im2;
        base_v[3] <= x_difference + rho1_im2;
      end else begin
        base_u[1] <= x_sum - rho1_im2;
        base_u[2] <= x_sum + rho1_im2;
        base_v[0] <= x_difference + rho1_im2;
        base_v[3] <= x_difference - rho1_im2;
      end
    end
  end

  // start from the four known symbols, through candidate 0 of every state
  logic [2:0]      start_state;
  wire  [3:0][8:0] tap2_u;
  wire  [3:0][8:0] tap2_v;

  assign start_state = {known[3] ^ known[2], known[1:0]};

  assign tap2_u[0] = init ? known_tap2_u : tap2[0];
  assign tap2_u[1] = init ? known_tap2_u : tap2[1];
  assign tap2_u[2] = tap2[2];
  assign tap2_u[3] = tap2[3];
  assign tap2_v[0] = init ? known_tap2_v : tap2[2];
  assign tap2_v[1] = init ? known_tap2_v : tap2[0];
  assign tap2_v[2] = tap2[3];
  assign tap2_v[3] = tap2[1];

  // eight states
  wire  [7:0][15:0] metric;
  wire  [7:0][11:0] state_u;
  wire  [7:0][11:0] state_v;
  wire  [7:0][1:0]  older1;
  wire  [7:0][9:0]  tail_u;
  wire  [7:0][9:0]  tail_v;
  wire  [7:0][7:0]  field;

  for (genvar n = 0; n < 8; n++) begin : g_state
    localparam int SUBSET = n / 4;
    localparam int SYMBOL0 = SUBSET == 1 ? 1 : 0;
    localparam int SYMBOL1 = SUBSET == 1 ? 2 : 3;
    localparam int PRED0 = SYMBOL0;
    localparam int PRED1 = 4 + SYMBOL0;
    localparam int PRED2 = SYMBOL1;
    localparam int PRED3 = 4 + SYMBOL1;

    wire [15:0] own_metric;
    wire [11:0] own_u;
    wire [11:0] own_v;
    wire [1:0]  own_older1;
    wire [9:0]  own_tail_u;
    wire [9:0]  own_tail_v;
    wire [7:0]  own_field;
    wire [3:0][11:0] pred_term;

    // symbols 0 and 3 take U of the predecessor, 1 and 2 take V
    if (n % 4 == 0 || n % 4 == 3) begin : g_term_u
      assign pred_term = {state_u[PRED3], state_u[PRED2], state_u[PRED1], state_u[PRED0]};
    end else begin : g_term_v
      assign pred_term = {state_v[PRED3], state_v[PRED2], state_v[PRED1], state_v[PRED0]};
    end

    sadr_acs #(
      .STATE(n)
    ) u_acs (
      .clk(acs_clk),
      .rst_n(rst_n),
      .preload(preload),
      .init(init),
      .start_state(start_state == n[2:0]),
      .known1(known[3:2]),
      .known2(known[5:4]),
      .known3(known[7:6]),
      .base_u(base_u[n % 4]),
      .base_v(base_v[n % 4]),
      .tap2_u(tap2_u[n % 4]),
      .tap2_v(tap2_v[n % 4]),
      .tap3(tap3),
      .tap4(tap4),
      .pred_metric({metric[PRED3], metric[PRED2], metric[PRED1], metric[PRED0]}),
      .pred_term(pred_term),
      .pred_older1({older1[PRED3], older1[PRED2], older1[PRED1], older1[PRED0]}),
      .pred_tail_u({tail_u[PRED3], tail_u[PRED2], tail_u[PRED1], tail_u[PRED0]}),
      .pred_tail_v({tail_v[PRED3], tail_v[PRED2], tail_v[PRED1], tail_v[PRED0]}),
      .metric(own_metric),
      .u(own_u),
      .v(own_v),
      .older1(own_older1),
      .tail_u(own_tail_u),
      .tail_v(own_tail_v),
      .field(own_field)
    );

    assign metric[n] = own_metric;
    assign state_u[n] = own_u;
    assign state_v[n] = own_v;
    assign older1[n] = own_older1;
    assign tail_u[n] = own_tail_u;
    assign tail_v[n] = own_tail_v;
    assign field[n] = own_field;
  end

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_wdata <= '0;
    end else begin
      sv_wdata <= field;
    end
  end

  // best final state, one compare a cycle
  logic [2:0] round;
  logic [2:0] lower;
  logic [2:0] upper;
  logic       upper_ahead;
  logic [3:0] pair_upper;
  logic [1:0] quad_upper;

  assign round = count[2:0] ^ 3'b100;

  always_comb begin
    case (round)
      3'd4: begin
        lower = {2'b00, pair_upper[0]};
        upper = {2'b01, pair_upper[1]};
      end
      3'd5: begin
        lower = {2'b10, pair_upper[2]};
        upper = {2'b11, pair_upper[3]};
      end
      3'd6: begin
        lower = {1'b0, quad_upper[0], quad_upper[0] ? pair_upper[1] : pair_upper[0]};
        upper = {1'b1, quad_upper[1], quad_upper[1] ? pair_upper[3] : pair_upper[2]};
      end
      default: begin
        lower = {round[1:0], 1'b0};
        upper = {round[1:0], 1'b1};
      end
    endcase
  end

  assign upper_ahead = greater(metric[upper], metric[lower]);

  function automatic logic greater(input logic [15:0] later, input logic [15:0] earlier);
    return later[15] ^ earlier[15] ^ (later[14:0] > earlier[14:0]);
  endfunction

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_upper <= '0;
      quad_upper <= '0;
    end else if (ranking) begin
      case (round)
        3'd0: pair_upper[0] <= upper_ahead;
        3'd1: pair_upper[1] <= upper_ahead;
        3'd2: pair_upper[2] <= upper_ahead;
        3'd3: pair_upper[3] <= upper_ahead;
        3'd4: quad_upper[0] <= upper_ahead;
        3'd5: quad_upper[1] <= upper_ahead;
        default: ;
      endcase
    end
  end

  // traceback, one survivor word a cycle from symbol 63 down
  logic [63:0] trace_word;
  logic [2:0]  state;
  logic [7:0]  trace_field;
  logic [4:0]  trace_reliability;
  logic [5:0]  soft_plus;
  logic [5:0]  soft_minus;
  logic [11:0] soft_pair;
  logic [11:0] held;

  assign trace_field = trace_word[8 * state +: 8];
  assign trace_reliability = packing ? trace_field[4:0] : 5'd0;
  assign soft_plus = {1'b0, trace_reliability};
  assign soft_minus = -soft_plus;
  assign soft_pair[5:0] = state[1] ? soft_minus : soft_plus;
  assign soft_pair[11:6] = state[0] ? soft_minus : soft_plus;

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_word <= '0;
      state <= '0;
      held <= '0;
      buf_wdata <= '0;
    end else begin
      trace_word <= sv_rdata;
      if (count == BEST_LAST) begin
        state <= upper_ahead ? upper : lower;
      end else begin
        state <= trace_field[7:5];
      end
      held <= soft_pair;
      case (phase)
        2'd1: buf_wdata <= {held[3:0], soft_pair};
        2'd2: buf_wdata <= {held[7:0], soft_pair[11:4]};
        default: buf_wdata <= {held, soft_pair[11:8]};
      endcase
    end
  end

endmodule
