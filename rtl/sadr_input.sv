module sadr_input (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [31:0] in_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_port_n,
  input  logic        test_mode,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        swap,
  output logic        burst_end,
  output logic [7:0]  burst_tag,
  output logic [2:0]  burst_tsc,
  output logic        cmd_write,
  output logic        cmd_read,
  output logic [7:0]  cmd_addr,
  output logic [7:0]  cmd_tag,
  output logic [31:0] cmd_data,
  output logic        fifo_error,
  output logic        length_error,
  output logic        request_error
);

  localparam logic [3:0] KIND_BURST = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [9:0] LAST_SAMPLE = 10'd639;

  typedef enum logic [2:0] {
    IDLE,
    BURST,
    WRITE_DATA,
    COMPLETE,
    OVERRUN,
    DISCARD
  } parse_state_t;

  logic        core_active;
  logic        take;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_next;
  logic        room_next;
  logic        room;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_smp;
  logic [3:0]  rd_bin_smp;
  logic        full;
  logic        overflow_toggle;
  logic        slot_write;
  logic [2:0]  slot_index;
  logic [32:0] slot_word;
  logic [32:0] fifo [8];

  logic        smp_active;
  logic [3:0]  wr_gray_core;
  logic        overflow_core;
  logic        overflow_seen;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic        read;
  logic        word_valid;
  logic        word_sop;
  logic [31:0] word_data;

  parse_state_t state;
  parse_state_t state_next;
  logic [9:0]  sample_count;
  logic [7:0]  write_addr;
  logic        header;
  logic        payload;
  logic [3:0]  kind;
  logic        sample;
  logic        last;

  logic        rotate_valid;
  logic        rotate_odd;
  logic [1:0]  rotate_turns;
  logic [9:0]  rotate_index;
  logic        rotate_last;
  logic signed [16:0] rotate_i;
  logic signed [16:0] rotate_q;
  logic        scale_valid;
  logic [1:0]  scale_turns;
  logic [9:0]  scale_index;
  logic        scale_last;
  logic signed [15:0] scale_i;
  logic signed [15:0] scale_q;
  logic        turn_valid;
  logic [9:0]  turn_index;
  logic        turn_last;
  logic [31:0] turn_sample;
  logic [31:0] even_sample;

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == 16'sh8000) begin
      return 16'sh7fff;
    end else begin
      return -value;
    end
  endfunction

  function automatic logic signed [17:0] half_root(input logic signed [16:0] x);
    logic signed [17:0] wide;
    wide = 18'(x);
    return (wide >>> 1) + (wide >>> 3) + (wide >>> 4) + (wide >>> 6) + (wide >>> 8);
  endfunction

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] value);
    return {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  // sample domain, which sees a core reset at once and its release two edges
  // after the port, as it sees its own
  sadr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(smp_clk),
    .rst_n(core_rst_port_n),
    .d(1'b1),
    .q(core_active)
  );

  sadr_sync #(
    .WIDTH(4),
    .STAGES(2)
  ) u_read_pointer_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(rd_gray),
    .q(rd_gray_smp)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      take <= 1'b0;
    end else begin
      take <= in_valid & core_active;
    end
  end

  always_comb begin
    wr_next = wr_bin;
    if (!core_active) begin
      wr_next = '0;
    end else if (take && !full) begin
      wr_next = wr_bin + 4'd1;
    end
  end

  // room for the word that arrives now, worked out an edge ahead from the same pointers
  assign rd_bin_smp = to_binary(rd_gray_smp);
  assign room_next = wr_next - rd_bin_smp != 4'd8;
  assign full = !room;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      wr_bin <= wr_next;
      wr_gray <= to_gray(wr_next);
      if (!core_active) begin
        overflow_toggle <= 1'b0;
      end else if (take && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // FIFO write port
  // no reset here, because the core still reads FIFO words for two core cycles after a sample reset falls,
  // and a clear in mid-cycle could write a partly cleared word over one of them
  always_ff @(posedge smp_clk) begin
    room <= room_next;
    slot_write <= in_valid && core_active && room_next;
    slot_index <= wr_next[2:0];
    slot_word <= {in_sop, in_data};
  end

  always_ff @(posedge smp_clk) begin
    if (slot_write) begin
      fifo[slot_index] <= slot_word;
    end
  end

  // core domain
  // the write pointer and the overflow toggle take two stages more than the
  // sample reset, so the reset is always seen ahead of the cleared pointer
  sadr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_smp_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(smp_rst_n),
    .q(smp_active)
  );

  sadr_sync #(
    .WIDTH(4),
    .STAGES(4)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_gray),
    .q(wr_gray_core)
  );

  sadr_sync #(
    .WIDTH(1),
    .STAGES(4)
  ) u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overflow_toggle),
    .q(overflow_core)
  );

  assign read = smp_active && rd_gray != wr_gray_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      word_valid <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      word_valid <= read & ~test_mode;
      if (!smp_active) begin
        rd_bin <= '0;
        rd_gray <= '0;
      end else if (read) begin
        rd_bin <= rd_bin + 4'd1;
        rd_gray <= to_gray(rd_bin + 4'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sop <= 1'b0;
      word_data <= '0;
    end else if (read) begin
      {word_sop, word_data} <= fifo[rd_bin[2:0]];
    end
  end

  assign fifo_error = smp_active & (overflow_core ^ overflow_seen);

  // packet split
  assign header = word_valid & word_sop;
  assign payload = word_valid & ~word_sop;
  assign kind = word_data[31:28];
  assign sample = payload && state == BURST;
  assign last = sample && sample_count == LAST_SAMPLE;

  assign length_error = (header && (state == BURST || state == WRITE_DATA))
                      || (payload && state == COMPLETE);
  assign request_error = header && kind != KIND_BURST && kind != KIND_WRITE && kind != KIND_READ;

  assign cmd_read = header && kind == KIND_READ;
  assign cmd_write = payload && state == WRITE_DATA;
  assign cmd_addr = word_sop ? word_data[7:0] : write_addr;
  assign cmd_tag = word_data[23:16];
  assign cmd_data = word_data;

  always_comb begin
    state_next = state;
    if (header) begin
      case (kind)
        KIND_BURST: state_next = BURST;
        KIND_WRITE: state_next = WRITE_DATA;
        KIND_READ: state_next = COMPLETE;
        default: state_next = DISCARD;
      endcase
    end else if (payload) begin
      case (state)
        BURST: begin
          if (last) begin
            state_next = COMPLETE;
          end
        end
        WRITE_DATA: state_next = COMPLETE;
        COMPLETE: state_next = OVERRUN;
        default: begin
        end
      endcase
    end
    // a word already read is still handled, the next one needs a header
    if (!smp_active || test_mode) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sample_count <= '0;
      write_addr <= '0;
      burst_tag <= '0;
      burst_tsc <= '0;
    end else begin
      state <= state_next;
      if (header && kind == KIND_BURST) begin
        sample_count <= '0;
        burst_tag <= word_data[23:16];
        burst_tsc <= word_data[2:0];
      end else if (sample) begin
        sample_count <= sample_count + 10'd1;
      end
      if (header && kind == KIND_WRITE) begin
        write_addr <= word_data[7:0];
      end
    end
  end

  // derotation, sample n turned by -(n/4 mod 8) eighths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_odd <= 1'b0;
      rotate_turns <= '0;
      rotate_index <= '0;
      rotate_last <= 1'b0;
      rotate_i <= '0;
      rotate_q <= '0;
    end else begin
      rotate_valid <= sample;
      if (sample) begin
        rotate_odd <= sample_count[2];
        rotate_turns <= sample_count[4:3];
        rotate_index <= sample_count;
        rotate_last <= last;
        if (sample_count[2]) begin
          rotate_i <= 17'(signed'(word_data[31:16])) + 17'(signed'(word_data[15:0]));
          rotate_q <= 17'(signed'(word_data[15:0])) - 17'(signed'(word_data[31:16]));
        end else begin
          rotate_i <= 17'(signed'(word_data[31:16]));
          rotate_q <= 17'(signed'(word_data[15:0]));
        end
      end
    end
  end

  assign burst_end = rotate_valid & rotate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_turns <= '0;
      scale_index <= '0;
      scale_last <= 1'b0;
      scale_i <= '0;
      scale_q <= '0;
    end else begin
      scale_valid <= rotate_valid;
      if (rotate_valid) begin
        scale_turns <= rotate_turns;
        scale_index <= rotate_index;
        scale_last <= rotate_last;
        if (rotate_odd) begin
          scale_i <= sat16(half_root(rotate_i));
          scale_q <= sat16(half_root(rotate_q));
        end else begin
          scale_i <= rotate_i[15:0];
          scale_q <= rotate_q[15:0];
        end
      end
    end
  end

  // quarter turns one after another, since a double negation saturates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_index <= '0;
      turn_last <= 1'b0;
      turn_sample <= '0;
    end else begin
      turn_valid <= scale_valid;
      if (scale_valid) begin
        turn_index <= scale_index;
        turn_last <= scale_last;
        case (scale_turns)
          2'd0: turn_sample <= {scale_i, scale_q};
          2'd1: turn_sample <= {scale_q, negate(scale_i)};
          2'd2: turn_sample <= {negate(scale_i), negate(scale_q)};
          default: turn_sample <= {negate(scale_q), negate(negate(scale_i))};
        endcase
      end
    end
  end

  // two samples a bank word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      swap <= 1'b0;
    end else begin
      wr_en <= turn_valid & turn_index[0];
      swap <= turn_valid & turn_last;
      if (turn_valid && !turn_index[0]) begin
        even_sample <= turn_sample;
      end
      if (turn_valid && turn_index[0]) begin
        wr_addr <= turn_index[9:1];
        wr_data <= {even_sample, turn_sample};
      end
    end
  end

endmodule
