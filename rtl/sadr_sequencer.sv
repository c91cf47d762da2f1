module sadr_sequencer #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       burst_end,
  input  logic [7:0] burst_tag,
  input  logic [2:0] burst_tsc,
  output logic       train_start,
  output logic       white_start,
  output logic       rsse_start,
  output logic       packet_start,
  output logic       train_active,
  output logic       train_done,
  output logic       table_to_training,
  output logic       buffers_to_whitening,
  output logic       buffers_to_packer,
  output logic [7:0] tag,
  output logic [2:0] tsc
);

  localparam int TRAIN_START = 8;
  localparam int TRAIN_END = TRAIN_START + 72 * ((96 + LANES - 1) / LANES) + 64;
  localparam int WHITE_START = 1232;
  localparam int RSSE_START = 1400;
  localparam int PACKER_FIRST_READ = 1554;
  localparam int PACKER_OWNS = 1550;
  localparam int LAST_WORD = 1600;

  // burst_end is high in cycle 1 of the schedule
  localparam logic [10:0] FIRST_COUNT = 11'd2;

  logic        running;
  logic [10:0] cycle;
  logic        running_next;
  logic [10:0] cycle_next;

  always_comb begin
    running_next = running;
    cycle_next = cycle;
    if (test_mode) begin
      running_next = 1'b0;
      cycle_next = '0;
    end else if (burst_end) begin
      running_next = 1'b1;
      cycle_next = FIRST_COUNT;
    end else if (running) begin
      running_next = cycle != 11'(LAST_WORD);
      cycle_next = cycle + 11'd1;
    end
  end

  // cycle holds c after edge R + c, and every flag below is registered from
  // the value that cycle takes at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      train_start <= 1'b0;
      white_start <= 1'b0;
      rsse_start <= 1'b0;
      packet_start <= 1'b0;
      train_active <= 1'b0;
      train_done <= 1'b0;
      table_to_training <= 1'b0;
      buffers_to_whitening <= 1'b0;
      buffers_to_packer <= 1'b0;
      tag <= '0;
      tsc <= '0;
    end else begin
      running <= running_next;
      cycle <= cycle_next;
      train_start <= running_next && cycle_next == 11'(TRAIN_START);
      white_start <= running_next && cycle_next == 11'(WHITE_START);
      rsse_start <= running_next && cycle_next == 11'(RSSE_START);
      packet_start <= running_next && cycle_next == 11'(PACKER_FIRST_READ - 1);
      train_active <= running_next && cycle_next >= 11'(TRAIN_START) && cycle_next < 11'(TRAIN_END);
      train_done <= running_next && cycle_next == 11'(TRAIN_END);
      table_to_training <= running_next && cycle_next > 11'(TRAIN_START) && cycle_next <= 11'(TRAIN_END);
      buffers_to_whitening <= running_next && cycle_next >= 11'(WHITE_START) && cycle_next <= 11'(RSSE_START);
      buffers_to_packer <= running_next && cycle_next >= 11'(PACKER_OWNS) && cycle_next <= 11'(LAST_WORD);
      if (burst_end && !test_mode) begin
        tag <= burst_tag;
        tsc <= burst_tsc;
      end
    end
  end

endmodule
