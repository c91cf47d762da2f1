module sadr_acs #(
  parameter int STATE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              preload,
  input  logic              init,
  input  logic              start_state,
  input  logic [1:0]        known1,
  input  logic [1:0]        known2,
  input  logic [1:0]        known3,
  input  logic [9:0]        base_u,
  input  logic [9:0]        base_v,
  input  logic [8:0]        tap2_u,
  input  logic [8:0]        tap2_v,
  input  logic [3:0][8:0]   tap3,
  input  logic [3:0][8:0]   tap4,
  input  logic [3:0][15:0]  pred_metric,
  input  logic [3:0][11:0]  pred_term,
  input  logic [3:0][1:0]   pred_older1,
  input  logic [3:0][9:0]   pred_tail_u,
  input  logic [3:0][9:0]   pred_tail_v,
  output logic [15:0]       metric,
  output logic [11:0]       u,
  output logic [11:0]       v,
  output logic [1:0]        older1,
  output logic [9:0]        tail_u,
  output logic [9:0]        tail_v,
  output logic [7:0]        field
);

  localparam logic       SUBSET = STATE[2];
  localparam logic [1:0] SYMBOL = STATE[1:0];
  localparam logic [1:0] PRED_SYMBOL0 = SUBSET ? 2'd1 : 2'd0;
  localparam logic [1:0] PRED_SYMBOL1 = SUBSET ? 2'd2 : 2'd3;

  logic [1:0]  older2;
  logic [1:0]  older1_v;
  logic [1:0]  older2_v;
  logic [8:0]  tap3_u;
  logic [8:0]  tap3_v;
  logic [8:0]  tap4_u;
  logic [8:0]  tap4_v;
  wire  [3:0][15:0] candidate;
  wire  [3:0][15:0] difference;
  wire  [3:0][11:0] next_u;
  wire  [3:0][11:0] next_v;
  logic        take1;
  logic        take3;
  logic        take_high;
  logic        keep1;
  logic        keep_high;
  logic [1:0]  choice;
  logic [3:0]  behind;
  wire  [3:0][4:0] pair_reliability;
  logic [4:0]  reliability;
  logic [1:0]  pred_symbol;
  logic [15:0] start_metric;
  logic [15:0] best01;
  logic [15:0] best23;
  logic [15:0] low_metric;
  logic [11:0] next01_u;
  logic [11:0] next01_v;
  logic [11:0] next23_u;
  logic [11:0] next23_v;

  // own tail as a predecessor: rho_2 to rho_4 over the survivor
  assign older1_v = {~older1[0], older1[1]};
  assign older2_v = {~older2[0], older2[1]};
  assign tap3_u = tap3[older1];
  assign tap3_v = tap3[older1_v];
  assign tap4_u = tap4[older2];
  assign tap4_v = tap4[older2_v];
  assign tail_u = {tap2_u[8], tap2_u} + {tap3_u[8], tap3_u} + {tap4_u[8], tap4_u};
  assign tail_v = {tap2_v[8], tap2_v} + {tap3_v[8], tap3_v} + {tap4_v[8], tap4_v};

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    logic [15:0] branch;

    assign branch = {{4{pred_term[c][11]}}, pred_term[c]};

    if (SYMBOL[1]) begin : g_minus
      assign candidate[c] = pred_metric[c] - branch;
    end else begin : g_plus
      assign candidate[c] = pred_metric[c] + branch;
    end
  end

  // Each pairing of the final compare is subtracted beside the pair compares, and
  // the next U and V are formed for every candidate. Both sit in modules of their
  // own, because synthesis otherwise moves the selects in front of the subtractors,
  // which puts a third carry chain into the loop.
  sadr_acs_difference u_difference (
    .candidate(candidate),
    .difference(difference)
  );

  sadr_acs_terms u_terms (
    .base_u(base_u),
    .base_v(base_v),
    .pred_tail_u(pred_tail_u),
    .pred_tail_v(pred_tail_v),
    .next_u(next_u),
    .next_v(next_v)
  );

  // compare in pairs, then the winners by the sign of their difference
  assign take1 = greater(candidate[1], candidate[0]);
  assign take3 = greater(candidate[3], candidate[2]);

  for (genvar k = 0; k < 4; k++) begin : g_behind
    assign behind[k] = difference[k][15];
  end

  assign take_high = ~behind[{take3, take1}];
  assign choice = take_high ? {1'b1, take3} : {1'b0, take1};

  // reliability of every pairing, from its difference minus one
  for (genvar k = 0; k < 4; k++) begin : g_reliability
    logic [5:0] ahead_low;
    logic       ahead_saturated;
    logic       behind_saturated;
    logic [4:0] ahead_reliability;
    logic [4:0] behind_reliability;

    assign ahead_low = {1'b0, difference[k][7:3]} + {5'd0, &difference[k][2:0]};
    assign ahead_saturated = |difference[k][15:8] || ahead_low[5];
    assign behind_saturated = ~&difference[k][15:8];
    assign ahead_reliability = ahead_saturated ? 5'd31 : ahead_low[4:0];
    assign behind_reliability = behind_saturated ? 5'd31 : ~difference[k][7:3];
    assign pair_reliability[k] = behind[k] ? behind_reliability : ahead_reliability;
  end

  assign reliability = pair_reliability[{take3, take1}];
  assign pred_symbol = choice[1] ? PRED_SYMBOL1 : PRED_SYMBOL0;
  assign field = {choice[0], pred_symbol, reliability};

  // The first step keeps candidate 0, whose tail then holds the known symbols.
  assign keep1 = take1 && !init;
  assign keep_high = take_high && !init;
  assign start_metric = start_state ? 16'h0000 : 16'hF000;
  assign best01 = take1 ? candidate[1] : candidate[0];
  assign best23 = take3 ? candidate[3] : candidate[2];
  assign low_metric = init ? start_metric : best01;
  assign next01_u = keep1 ? next_u[1] : next_u[0];
  assign next01_v = keep1 ? next_v[1] : next_v[0];
  assign next23_u = take3 ? next_u[3] : next_u[2];
  assign next23_v = take3 ? next_v[3] : next_v[2];

  // The compare is wrong only for a difference of exactly 2^15. With 8-bit x and rho a
  // branch metric stays within 1,280, so candidates never differ by more than 9,216.
  function automatic logic greater(input logic [15:0] later, input logic [15:0] earlier);
    return later[15] ^ earlier[15] ^ (later[14:0] > earlier[14:0]);
  endfunction

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      u <= '0;
      v <= '0;
      older1 <= '0;
      older2 <= '0;
    end else begin
      metric <= keep_high ? best23 : low_metric;
      u <= keep_high ? next23_u : next01_u;
      v <= keep_high ? next23_v : next01_v;
      if (preload) begin
        older1 <= known2;
        older2 <= known3;
      end else if (init) begin
        older1 <= known1;
        older2 <= pred_older1[0];
      end else begin
        older1 <= pred_symbol;
        older2 <= pred_older1[choice];
      end
    end
  end

endmodule
