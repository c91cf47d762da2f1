`timescale 1ns/1fs

module tb_sadr_input;

  // clock edges fall on a 500 fs grid and resets 250 fs off it, so that no
  // reset meets an edge of either clock
  localparam real CORE_HALF_NS = 4.2735;
  localparam real SMP_HALF_NS = 19.231;
  localparam longint SMP_PERIOD_FS = 38_462_000;
  localparam int RESETS = 48;
  localparam int FINAL_WORDS = 200;

  // the core side loads FIFO words at the first two core edges after a
  // sample reset falls, and none from the third on
  localparam int SEEN_EDGES = 3;

  logic        smp_clk = 1'b0;
  logic        clk = 1'b0;
  logic        smp_port_n = 1'b1;
  logic        core_port_n = 1'b1;
  logic        smp_rst_n;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic        in_sop = 1'b0;
  logic [31:0] in_data = '0;

  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        swap;
  logic        burst_end;
  logic [7:0]  burst_tag;
  logic [2:0]  burst_tsc;
  logic        cmd_write;
  logic        cmd_read;
  logic [7:0]  cmd_addr;
  logic [7:0]  cmd_tag;
  logic [31:0] cmd_data;
  logic        fifo_error;
  logic        length_error;
  logic        request_error;

  sadr_reset_sync u_core_rst_sync (
    .clk(clk),
    .rst_in_n(core_port_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_n)
  );

  sadr_reset_sync u_smp_rst_sync (
    .clk(smp_clk),
    .rst_in_n(smp_port_n),
    .scan_mode(1'b0),
    .rst_out_n(smp_rst_n)
  );

  sadr_input u_input (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_port_n(core_port_n),
    .test_mode(1'b0),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .swap(swap),
    .burst_end(burst_end),
    .burst_tag(burst_tag),
    .burst_tsc(burst_tsc),
    .cmd_write(cmd_write),
    .cmd_read(cmd_read),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_data(cmd_data),
    .fifo_error(fifo_error),
    .length_error(length_error),
    .request_error(request_error)
  );

  int          seed = 1;
  bit          streaming = 1'b0;
  bit          checking = 1'b0;
  int          next_serial = 0;
  int          driven_serial = -1;
  int          offered = -1;
  bit          sent_sop [0:65535];
  bit          read_seen [0:65535];
  int          last_read = -1;
  int          reads = 0;
  int          reads_since = 0;
  longint      edges = 0;
  longint      fall_edge = 0;
  int          cut = 0;
  int          moves = 0;
  int          errors = 0;

  function automatic int random_below(int span);
    return int'($unsigned($random(seed)) % span);
  endfunction

  // clocks, with a random phase between them
  initial begin
    real core_start_ns;
    real smp_start_ns;
    void'($value$plusargs("seed=%d", seed));
    core_start_ns = real'(random_below(8547)) / 1000.0;
    smp_start_ns = real'(random_below(38462)) / 1000.0;
    fork
      begin
        #(core_start_ns);
        forever #(CORE_HALF_NS) clk = ~clk;
      end
      begin
        #(smp_start_ns);
        forever #(SMP_HALF_NS) smp_clk = ~smp_clk;
      end
    join
  end

  always @(posedge clk)
    edges++;

  // west stream: each word carries its serial number and its complement, so
  // that a partly cleared word cannot pass for another
  always @(negedge smp_clk) begin
    if (streaming && random_below(8) != 0) begin
      in_valid = 1'b1;
      in_sop = random_below(5) == 0;
      in_data = {~16'(next_serial), 16'(next_serial)};
      sent_sop[next_serial] = in_sop;
      driven_serial = next_serial;
      next_serial++;
    end else begin
      in_valid = 1'b0;
      in_sop = random_below(2) == 1;
      in_data = $random(seed);
    end
  end

  always @(posedge smp_clk)
    if (in_valid)
      offered = driven_serial;

  // FIFO write port moves only at smp_clk edges
  realtime smp_edge_time = -1.0;
  logic        slot_write_last = 1'bx;
  logic [2:0]  slot_index_last = 'x;
  logic [32:0] slot_word_last = 'x;

  always @(posedge smp_clk)
    smp_edge_time = $realtime;

  task automatic moved(string name);
    moves++;
    if (moves <= 10)
      $display("%s changed at %0.3f ns, between smp_clk edges", name, $realtime);
  endtask

  always @(u_input.slot_write or u_input.slot_index or u_input.slot_word) begin
    if (checking && $realtime != smp_edge_time) begin
      if (u_input.slot_write !== slot_write_last && !$isunknown(slot_write_last))
        moved("slot_write");
      if (u_input.slot_index !== slot_index_last && !$isunknown(slot_index_last))
        moved("slot_index");
      if (u_input.slot_word !== slot_word_last && !$isunknown(slot_word_last))
        moved("slot_word");
    end
    slot_write_last = u_input.slot_write;
    slot_index_last = u_input.slot_index;
    slot_word_last = u_input.slot_word;
  end

  // words that the core side reads from the FIFO
  task automatic word_error(string message);
    errors++;
    if (errors <= 10)
      $display("%0.3f ns: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    logic [31:0] data;
    int serial;
    data = u_input.word_data;
    serial = int'(data[15:0]);
    if (checking && u_input.word_valid !== 1'b0) begin
      if (u_input.word_valid !== 1'b1 || $isunknown(u_input.word_sop) || $isunknown(data))
        word_error($sformatf("word_valid %b word_sop %b word_data %h", u_input.word_valid, u_input.word_sop, data));
      else if (data[31:16] !== ~data[15:0] || serial >= next_serial)
        word_error($sformatf("word %h was never sent", data));
      else if (u_input.word_sop !== sent_sop[serial])
        word_error($sformatf("word %h read with sop %b, sent with %b", data, u_input.word_sop, sent_sop[serial]));
      else if (serial <= last_read)
        word_error($sformatf("word %h read after word %h", data, 16'(last_read)));
      else if (edges - fall_edge >= SEEN_EDGES && serial < cut)
        word_error($sformatf("word %h, taken before the last reset, read %0d core edges after it", data,
                             edges - fall_edge));
      else begin
        last_read = serial;
        read_seen[serial] = 1'b1;
        reads++;
        reads_since++;
      end
    end
  end

  // resets fall between clock edges and last 4 to 5 sample cycles
  task automatic reset_pulse(bit core, bit smp);
    if (core)
      core_port_n = 1'b0;
    if (smp)
      smp_port_n = 1'b0;
    fall_edge = edges;
    cut = offered + 1;
    #(real'(4 * SMP_PERIOD_FS + longint'(random_below(38462)) * 1000) / 1.0e6);
    core_port_n = 1'b1;
    smp_port_n = 1'b1;
  endtask

  initial begin
    longint phase_fs;

    // both resets from power-up
    repeat (3) @(posedge smp_clk);
    #(0.00025);
    reset_pulse(1'b1, 1'b1);
    repeat (4) @(posedge smp_clk);
    checking = 1'b1;
    streaming = 1'b1;

    // a sample reset at each phase of the sample cycle, every fourth one a
    // core reset, all with words streaming
    for (int k = 0; k < RESETS; k++) begin
      reads_since = 0;
      repeat (16 + random_below(24)) @(posedge smp_clk);
      if (reads_since == 0)
        word_error($sformatf("no word read before reset %0d", k));
      phase_fs = k * SMP_PERIOD_FS / RESETS / 500 * 500 + 250;
      #(real'(phase_fs) / 1.0e6);
      reset_pulse(k % 4 == 3, k % 4 != 3);
    end

    // every word of a final stretch without resets
    repeat (8) @(posedge smp_clk);
    begin
      int first;
      int last;
      int missing;
      missing = 0;
      first = next_serial;
      repeat (FINAL_WORDS) @(posedge smp_clk);
      streaming = 1'b0;
      last = next_serial;
      repeat (12) @(posedge smp_clk);
      for (int s = first; s < last; s++)
        if (!read_seen[s])
          missing++;
      if (missing != 0)
        word_error($sformatf("%0d of the %0d words sent after the last reset not read", missing, last - first));
    end

    $display("input: %0d resets, %0d words sent, %0d read, %0d write port moves between edges, %0d word errors",
             RESETS, next_serial, reads, moves, errors);
    if (moves == 0 && errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
