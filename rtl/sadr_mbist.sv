module sadr_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_mode,
  input  logic       bist_start,
  output logic       test_mode,
  output logic       bist_en,
  output logic       bist_hold,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       bist_done
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    READY,
    RUN,
    FINISH,
    DONE,
    LEAVE
  } bist_state_t;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDR = 9'd511;

  // idle cycles around every change of bist_en, counted at the controller,
  // which is one register ahead of the macro pins
  localparam logic [2:0] GUARD = 3'd4;

  // last read to its sticky fail bit
  localparam logic [2:0] DRAIN = 3'd6;

  logic        start_sample;
  logic        start_last;
  logic        start_pending;
  logic        clock_enable;
  logic        gated_clk;

  bist_state_t state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  addr;
  logic        descending;
  logic        paired;
  logic        is_read;
  logic        read_value;
  logic        write_value;
  logic        element_end;

  // port registers on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      start_sample <= 1'b0;
      start_last <= 1'b0;
      start_pending <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      test_mode <= bist_mode;
      start_sample <= bist_start;
      start_last <= start_sample;
      start_pending <= test_mode && ((start_pending && state != READY) || (start_sample && !start_last));
      clock_enable <= bist_mode || test_mode || state != IDLE;
    end
  end

  sadr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign is_read = element != 3'd0 && !second;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign element_end = (!paired || second) && addr == (descending ? 9'd0 : TOP_ADDR);

  // controller
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      bist_en <= 1'b0;
      bist_hold <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      case (state)
        IDLE: begin
          if (test_mode) begin
            bist_hold <= 1'b1;
            wait_count <= GUARD;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (wait_count == 3'd0) begin
            bist_en <= 1'b1;
            wait_count <= GUARD;
            state <= ENABLE;
          end
        end
        ENABLE: begin
          if (wait_count == 3'd0) begin
            state <= READY;
          end
        end
        READY: begin
          if (!test_mode) begin
            wait_count <= GUARD;
            state <= LEAVE;
          end else if (start_pending) begin
            element <= '0;
            second <= 1'b0;
            addr <= '0;
            state <= RUN;
          end
        end
        RUN: begin
          if (!test_mode) begin
            wait_count <= GUARD;
            state <= LEAVE;
          end else begin
            bist_men <= 1'b1;
            bist_wen <= ~is_read;
            bist_ren <= is_read;
            bist_addr <= addr;
            bist_data <= is_read ? read_value : write_value;
            if (paired && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (element_end) begin
                element <= element + 3'd1;
                addr <= (element == 3'd2 || element == 3'd3) ? TOP_ADDR : 9'd0;
                if (element == LAST_ELEMENT) begin
                  wait_count <= DRAIN;
                  state <= FINISH;
                end
              end else if (descending) begin
                addr <= addr - 9'd1;
              end else begin
                addr <= addr + 9'd1;
              end
            end
          end
        end
        FINISH: begin
          if (!test_mode) begin
            wait_count <= GUARD;
            state <= LEAVE;
          end else if (wait_count == 3'd0) begin
            bist_done <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!test_mode) begin
            bist_done <= 1'b0;
            wait_count <= GUARD;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          bist_done <= 1'b0;
          if (wait_count == 3'd0) begin
            if (bist_en) begin
              bist_en <= 1'b0;
              wait_count <= GUARD;
            end else begin
              bist_hold <= 1'b0;
              bist_clear <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
