module sadr_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        packet_start,
  input  logic [7:0]  tag,
  input  logic [2:0]  tsc,
  input  logic [2:0]  tau,
  input  logic        answer_push,
  input  logic [7:0]  answer_tag,
  input  logic [7:0]  answer_addr,
  input  logic [31:0] answer_data,
  output logic        answer_full,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [15:0] left_rdata,
  input  logic [15:0] right_rdata,
  output logic        burst_sent,
  output logic        out_valid,
  output logic        out_sop,
  output logic [31:0] out_data
);

  localparam int QUEUE_DEPTH = 16;
  localparam logic [7:0] SOFT_BASE = 8'd128;
  localparam logic [5:0] SOFT_WORDS = 6'd44;

  logic [47:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_pop;
  logic [47:0] queue_front;

  logic        packet_begin;
  logic        read_valid;
  logic [31:0] soft_data;
  logic        soft_run;
  logic [5:0]  soft_index;
  logic        status_data;
  logic        status_start;

  assign queue_front = queue[queue_head];

  // a status packet needs two free cycles ahead of the soft-decision packet
  assign status_start = !test_mode && !soft_run && !packet_begin && !status_data && queue_count != 5'd0;
  assign queue_pop = status_data && !test_mode;

  // an answer pushed now lands at the next edge, after the register map has decided on the one behind it, so
  // it counts against the room
  assign answer_full = 6'(queue_count) + 6'(answer_push) >= 6'(QUEUE_DEPTH) + 6'(queue_pop);

  // answer queue
  always_ff @(posedge clk) begin
    if (answer_push) begin
      queue[queue_tail] <= {answer_tag, answer_addr, answer_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (answer_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      case ({answer_push, queue_pop})
        2'b10: queue_count <= queue_count + 5'd1;
        2'b01: queue_count <= queue_count - 5'd1;
        default: begin
        end
      endcase
    end
  end

  // buffer reads, one cycle ahead of the packet because every word is
  // registered at the buffer pins before it is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_valid <= 1'b0;
      soft_data <= '0;
    end else begin
      if (test_mode) begin
        rd_en <= 1'b0;
      end else if (packet_start) begin
        rd_en <= 1'b1;
        rd_addr <= SOFT_BASE;
      end else if (rd_en) begin
        rd_en <= rd_addr != SOFT_BASE + 8'(SOFT_WORDS) - 8'd1;
        rd_addr <= rd_addr + 8'd1;
      end
      read_valid <= rd_en;
      soft_data <= {left_rdata, right_rdata} & {32{read_valid}};
    end
  end

  // soft-decision packet: with packet_start high in cycle c, the header is
  // registered at edge c + 3 and word k at edge c + 4 + k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_begin <= 1'b0;
      soft_run <= 1'b0;
      soft_index <= '0;
      burst_sent <= 1'b0;
    end else if (test_mode) begin
      packet_begin <= 1'b0;
      soft_run <= 1'b0;
      soft_index <= '0;
      burst_sent <= 1'b0;
    end else begin
      packet_begin <= packet_start;
      if (packet_begin) begin
        soft_run <= 1'b1;
        soft_index <= '0;
      end else if (soft_run) begin
        soft_index <= soft_index + 6'd1;
        if (soft_index == SOFT_WORDS) begin
          soft_run <= 1'b0;
        end
      end
      burst_sent <= soft_run && soft_index == SOFT_WORDS;
    end
  end

  // east stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= 1'b0;
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= '0;
    end else begin
      status_data <= status_start;
      if (test_mode) begin
        out_valid <= 1'b0;
        out_sop <= 1'b0;
      end else if (soft_run) begin
        out_valid <= 1'b1;
        out_sop <= soft_index == 6'd0;
        if (soft_index == 6'd0) begin
          out_data <= {4'd1, 4'd0, tag, 5'd0, tau, 5'd0, tsc};
        end else begin
          out_data <= soft_data;
        end
      end else if (status_data) begin
        out_valid <= 1'b1;
        out_sop <= 1'b0;
        out_data <= queue_front[31:0];
      end else if (status_start) begin
        out_valid <= 1'b1;
        out_sop <= 1'b1;
        out_data <= {4'd3, 4'd0, queue_front[47:40], 8'd0, queue_front[39:32]};
      end else begin
        out_valid <= 1'b0;
        out_sop <= 1'b0;
      end
    end
  end

endmodule
