module sadr_training #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   tsc,
  output logic         smp_rd_en,
  output logic [8:0]   smp_rd_addr,
  input  logic [63:0]  smp_rd_data,
  output logic         tbl_rd_en,
  output logic [8:0]   tbl_rd_addr,
  input  logic [63:0]  tbl_rd_data,
  output logic [2:0]   tau,
  output logic [159:0] h0,
  output logic [159:0] h1,
  output logic [11:0]  w11,
  output logic [11:0]  w01_re,
  output logic [11:0]  w01_im,
  output logic [51:0]  midamble,
  output logic         busy
);

  localparam int ROUNDS = (96 + LANES - 1) / LANES;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam logic [3:0] LAST_ROUND = 4'(ROUNDS - 1);
  localparam logic [4:0] LAST_OBSERVATION = 5'd17;
  localparam logic [4:0] STEP = 5'(LANES);
  localparam logic [8:0] FIRST_WORD = 9'd142;
  localparam logic [5:0] MIDAMBLE_WORD = 6'd60;

  // start delayed by one to nine cycles
  logic [8:0] started;
  logic       finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      busy <= 1'b0;
    end else begin
      started <= {started[7:0], start};
      busy <= start || (busy && !(finished && !started[0]));
    end
  end

  // reads, sample words in slots 0 and 1, table words a cycle after slots 0 to 2
  logic       issuing;
  logic [1:0] issue_slot;
  logic [4:0] issue_observation;
  logic [3:0] issue_round;
  logic [3:0] issue_tau;
  logic [3:0] issue_kind;
  logic [4:0] issue_kind_sum;
  logic       issue_window_end;
  logic       issue_round_end;

  assign issue_window_end = issue_slot == 2'd3;
  assign issue_round_end = issue_window_end && issue_observation == LAST_OBSERVATION;
  assign issue_kind_sum = {1'b0, issue_kind} + STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_slot <= '0;
      issue_observation <= '0;
      issue_round <= '0;
      issue_tau <= '0;
      issue_kind <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_slot <= '0;
      issue_observation <= '0;
      issue_round <= '0;
      issue_tau <= '0;
      issue_kind <= '0;
    end else if (issuing) begin
      issue_slot <= issue_slot + 2'd1;
      if (issue_window_end) begin
        issue_observation <= issue_round_end ? 5'd0 : issue_observation + 5'd1;
      end
      if (issue_round_end) begin
        issuing <= issue_round != LAST_ROUND;
        issue_round <= issue_round + 4'd1;
        if (issue_kind_sum >= 5'd12) begin
          issue_tau <= issue_tau + 4'd1;
          issue_kind <= 4'(issue_kind_sum - 5'd12);
        end else begin
          issue_kind <= issue_kind_sum[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_rd_en <= 1'b0;
      smp_rd_addr <= '0;
      tbl_rd_en <= 1'b0;
      tbl_rd_addr <= '0;
    end else begin
      smp_rd_en <= issuing && !issue_slot[1];
      smp_rd_addr <= FIRST_WORD + {3'd0, issue_observation, 1'b0} + {5'd0, issue_tau} + {8'd0, issue_slot[0]};
      if (start) begin
        tbl_rd_en <= 1'b1;
        tbl_rd_addr <= {tsc, MIDAMBLE_WORD};
      end else begin
        tbl_rd_en <= issuing && issue_slot != 2'd0;
        tbl_rd_addr <= {tsc, 6'(6'(issue_observation) * 6'd3 + 6'(issue_slot) - 6'd1)};
      end
    end
  end

  // presentation five cycles after the reads, products four cycles later
  logic       presenting;
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [4:0] present_observation;
  logic [3:0] present_round;
  logic [3:0] present_tau;
  logic [3:0] present_kind;
  logic [4:0] present_kind_sum;
  logic       present_window_end;
  logic       present_round_end;
  logic       computing;
  logic [4:0] compute_observation;
  logic [3:0] compute_round;
  logic       compute_round_end;
  logic       done_correlation;
  logic       done_product;

  assign slot_next = started[4] ? 2'd0 : (presenting || computing ? slot + 2'd1 : slot);
  assign present_window_end = slot == 2'd3;
  assign present_round_end = present_window_end && present_observation == LAST_OBSERVATION;
  assign present_kind_sum = {1'b0, present_kind} + STEP;
  assign compute_round_end = present_window_end && compute_observation == LAST_OBSERVATION;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presenting <= 1'b0;
      slot <= '0;
      present_observation <= '0;
      present_round <= '0;
      present_tau <= '0;
      present_kind <= '0;
      computing <= 1'b0;
      compute_observation <= '0;
      compute_round <= '0;
      done_correlation <= 1'b0;
      done_product <= 1'b0;
    end else begin
      slot <= slot_next;
      if (started[4]) begin
        presenting <= 1'b1;
        present_observation <= '0;
        present_round <= '0;
        present_tau <= '0;
        present_kind <= '0;
      end else if (presenting) begin
        if (present_window_end) begin
          present_observation <= present_round_end ? 5'd0 : present_observation + 5'd1;
        end
        if (present_round_end) begin
          presenting <= present_round != LAST_ROUND;
          present_round <= present_round + 4'd1;
          if (present_kind_sum >= 5'd12) begin
            present_tau <= present_tau + 4'd1;
            present_kind <= 4'(present_kind_sum - 5'd12);
          end else begin
            present_kind <= present_kind_sum[3:0];
          end
        end
      end
      if (started[8]) begin
        computing <= 1'b1;
        compute_observation <= '0;
        compute_round <= '0;
      end else if (computing && present_window_end) begin
        compute_observation <= compute_round_end ? 5'd0 : compute_observation + 5'd1;
        if (compute_round_end) begin
          computing <= compute_round != LAST_ROUND;
          compute_round <= compute_round + 4'd1;
        end
      end
      done_correlation <= computing && compute_round_end;
      done_product <= done_correlation;
    end
  end

  // gated clock for every data register outside the lanes
  logic data_clk;

  sadr_clock_gate u_data_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // read data: one register at each memory, then one per lane pair
  logic [63:0]            sample_source;
  logic [63:0]            table_source;
  logic [PAIRS-1:0][63:0] sample_pair;
  logic [PAIRS-1:0][63:0] table_pair;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_source <= '0;
      table_source <= '0;
      sample_pair <= '0;
      table_pair <= '0;
    end else begin
      sample_source <= smp_rd_data;
      table_source <= tbl_rd_data;
      for (int p = 0; p < PAIRS; p++) begin
        sample_pair[p] <= sample_source;
        table_pair[p] <= table_source;
      end
    end
  end

  // midamble and the symbols m[n + 4 - i] of each window
  logic       midamble_clk;
  logic [9:0] symbols;

  sadr_clock_gate u_midamble_gate (
    .clk(clk),
    .enable(started[2]),
    .test_enable(scan_en),
    .gated_clk(midamble_clk)
  );

  always_ff @(posedge midamble_clk or negedge rst_n) begin
    if (!rst_n) begin
      midamble <= '0;
    end else begin
      midamble <= table_source[51:0];
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (present_window_end) begin
      for (int i = 0; i < 5; i++) begin
        symbols[2 * i +: 2] <= midamble[2 * (present_observation + 5'(4 - i)) +: 2];
      end
    end
  end

  // lanes
  wire [LANES-1:0][73:0] hold;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wire [73:0] lane_hold;

    sadr_training_lane #(
      .INDEX(l),
      .LANES(LANES)
    ) u_lane (
      .clk(data_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(started[0]),
      .sample_word(sample_pair[l / 2]),
      .table_word(table_pair[l / 2]),
      .present(presenting),
      .slot(slot),
      .slot_next(slot_next),
      .first_tau(present_tau[2:0]),
      .fetch_advance(presenting && present_round_end),
      .compute_load(presenting && present_window_end && present_observation == 5'd0),
      .compute(computing),
      .compute_first(compute_observation == 5'd0),
      .compute_end(computing && compute_round_end),
      .symbols(symbols),
      .done_correlation(done_correlation),
      .done_product(done_product),
      .hold(lane_hold)
    );

    assign hold[l] = lane_hold;
  end

  // reduction
  sadr_training_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk(data_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(started[0]),
    .ready(done_product),
    .hold(hold),
    .tau(tau),
    .h0(h0),
    .h1(h1),
    .w11(w11),
    .w01_re(w01_re),
    .w01_im(w01_im),
    .done(finished)
  );

endmodule
