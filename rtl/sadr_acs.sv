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
  logic [11:0] base_u_wide;
  logic [11:0] base_v_wide;
  wire  [3:0][15:0] candidate;
  logic        keep1;
  logic        keep3;
  logic        keep_high;
  logic [9:0]  tail01_u;
  logic [9:0]  tail01_v;
  logic [9:0]  tail23_u;
  logic [9:0]  tail23_v;
  logic [11:0] next01_u;
  logic [11:0] next01_v;
  logic [11:0] next23_u;
  logic [11:0] next23_v;
  logic [15:0] ahead;
  logic        take1;
  logic        take3;
  logic        take_high;
  logic [15:0] best01;
  logic [15:0] best23;
  logic [1:0]  choice;
  logic [5:0]  ahead_low;
  logic        ahead_saturated;
  logic        behind_saturated;
  logic [4:0]  ahead_reliability;
  logic [4:0]  behind_reliability;
  logic [4:0]  reliability;
  logic [1:0]  pred_symbol;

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

  // compare in pairs, then the winners
  assign take1 = greater(candidate[1], candidate[0]);
  assign take3 = greater(candidate[3], candidate[2]);
  assign best01 = take1 ? candidate[1] : candidate[0];
  assign best23 = take3 ? candidate[3] : candidate[2];
  assign ahead = best23 + ~best01;
  assign take_high = ~ahead[15];
  assign choice = take_high ? {1'b1, take3} : {1'b0, take1};

  // reliability from the final difference, ahead holds the difference minus one
  assign ahead_low = {1'b0, ahead[7:3]} + {5'd0, &ahead[2:0]};

  assign ahead_saturated = |ahead[15:8] || ahead_low[5];
  assign behind_saturated = ~&ahead[15:8];
  assign ahead_reliability = ahead_saturated ? 5'd31 : ahead_low[4:0];
  assign behind_reliability = behind_saturated ? 5'd31 : ~ahead[7:3];
  assign reliability = take_high ? ahead_reliability : behind_reliability;

  assign pred_symbol = choice[1] ? PRED_SYMBOL1 : PRED_SYMBOL0;

  // U and V of the two pair winners, ready with the final compare. The first step
  // keeps candidate 0, whose tail then holds the known symbols.
  assign keep1 = take1 && !init;
  assign keep3 = take3 && !init;
  assign keep_high = take_high && !init;
  assign tail01_u = keep1 ? pred_tail_u[1] : pred_tail_u[0];
  assign tail01_v = keep1 ? pred_tail_v[1] : pred_tail_v[0];
  assign tail23_u = keep3 ? pred_tail_u[3] : pred_tail_u[2];
  assign tail23_v = keep3 ? pred_tail_v[3] : pred_tail_v[2];
  assign base_u_wide = {{2{base_u[9]}}, base_u};
  assign base_v_wide = {{2{base_v[9]}}, base_v};
  assign next01_u = base_u_wide - {tail01_u[9], tail01_u, 1'b0};
  assign next01_v = base_v_wide - {tail01_v[9], tail01_v, 1'b0};
  assign next23_u = base_u_wide - {tail23_u[9], tail23_u, 1'b0};
  assign next23_v = base_v_wide - {tail23_v[9], tail23_v, 1'b0};
  assign field = {choice[0], pred_symbol, reliability};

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
      if (init) begin
        metric <= start_state ? 16'h0000 : 16'hF000;
      end else begin
        metric <= take_high ? best23 : best01;
      end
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
