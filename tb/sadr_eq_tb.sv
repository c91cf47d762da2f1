// LANES is the block's setting, which the bench needs for the end of training:
// the block's default, 6, unless make bench-lanes builds both at another value
module sadr_eq_tb #(
  parameter int LANES = 6
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam real SMP_PERIOD_NS = 38.462;
  localparam int CASES = 18;
  localparam int QUIET_CASES = 4;
  localparam int ALL_CASES = CASES + QUIET_CASES;
  localparam int BURST_LEN = 640;
  localparam int PACKET_LEN = 45;
  localparam int LATENCY = 1600;
  localparam int HEADER_CYCLE = 1556;
  localparam int CROSSING_EDGES = 5;
  localparam int RESET_SMP_CYCLES = 4;
  localparam int RELEASE_EDGES = 2;

  // the release count is exact only when the synchronizers' recovery time is
  // met, so no release is placed closer than this ahead of a sample edge
  localparam real RECOVERY_NS = 1.0;

  // training is active from schedule cycle 8 until TRAIN_END (plan, section
  // "Work and lanes": 72 ceil(96 / LANES) + 64 cycles); a read taken at cycle
  // TRAIN_END is outside training
  localparam int TRAIN_START = 8;
  localparam int TRAIN_END = TRAIN_START + 72 * ((96 + LANES - 1) / LANES) + 64;

  // the training run's stimulus spans the end of training over every allowed
  // LANES (6 to 12), so that one timing serves every build
  localparam int TRAIN_END_MIN = 648;
  localparam int TRAIN_END_MAX = 1224;
  localparam int MARGIN = 3;

  // tolerances where the specification gives no exact cycle
  localparam int IRQ_LAG = 6;
  localparam int ANSWER_WAIT = 10;
  localparam int BIST_LAG = 3;
  localparam int BIST_CLEAR = 16;
  localparam int SMP_RESET_SEEN = 3;

  // the controller's leave sequence clears the fail bits at this core edge
  // after bist_mode falls, counting the first edge that samples it low as one
  localparam int BIST_CLEAR_EDGE = 13;

  // traffic after a reset that is not itself about the first access starts
  // this many sample cycles after the release
  localparam int SETTLE_SMP_CYCLES = 8;

  localparam logic [31:0] ID_VALUE = 32'h5AD2_0001;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_ERROR = 8'h02;
  localparam logic [7:0] A_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] A_LOCK = 8'h04;
  localparam logic [7:0] A_TABLE_ADDR = 8'h05;
  localparam logic [7:0] A_TABLE_LO = 8'h06;
  localparam logic [7:0] A_TABLE_HI = 8'h07;

  localparam int F_FIFO = 0;
  localparam int F_LENGTH = 1;
  localparam int F_HELD = 2;
  localparam int F_LOCKED = 3;
  localparam int F_STATUS = 4;
  localparam int F_BUSY = 5;
  localparam int F_ORDER = 6;
  localparam int F_REQUEST = 7;

  localparam int P_NONE = 0;
  localparam int P_DONE = 1;
  localparam int P_BURST = 2;
  localparam int P_WRITE = 3;
  localparam int P_DROP = 4;

  localparam int T_NO = 0;
  localparam int T_YES = 1;
  localparam int T_MAYBE = 2;

  localparam int S_WAITING = 0;
  localparam int S_SENDING = 1;
  localparam int S_SENT = 2;
  localparam int S_ABSENT = 3;

  // ports
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic [31:0] in_data = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  wire out_valid;
  wire out_sop;
  wire [31:0] out_data;
  wire out_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  wire bist_done;
  wire [6:0] bist_fail;

  sadr_eq dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data),
    .out_irq(out_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run set-up
  string test_name;
  string then_name;
  int unsigned seed;
  real core_period_ns;
  longint core_period_fs;
  longint smp_period_fs;
  longint smp_offset_fs;
  real half_core_ns;
  real half_smp_ns;
  longint unsigned rng_state;
  bit clocks_ready = 1'b0;
  bit core_clock_held = 1'b0;
  longint smp_stretch_fs = 0;
  real watchdog_ns = 4.0e6;
  int errors = 0;
  bit trace = 1'b0;
  longint core_cycle = 0;
  longint core_edge_fs = 0;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // $realtime is read into a variable first, since inside an arithmetic
  // expression the simulator truncates it to whole nanoseconds
  function automatic longint now_fs();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1.0e6);
  endfunction

  function automatic real fs_to_ns(longint t);
    return real'(t) / 1.0e6;
  endfunction

  // core edges fall on multiples of 500 fs and sample edges 250 fs off them,
  // so an asynchronous event placed 125 fs off a 250 fs grid meets neither
  function automatic longint async_time(longint t);
    return t - (t % 250) + 125;
  endfunction

  task automatic wait_until_fs(longint t);
    longint delta;
    delta = t - now_fs();
    if (delta > 0)
      #(fs_to_ns(delta));
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 5) begin
      print_figures();
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void bench_error(string message);
    $display("BENCH FAIL: stimulus outside the modelled cases: %s", message);
    $finish;
  endfunction

  // case files
  logic [63:0] table_file [512];
  logic [31:0] burst_file [ALL_CASES * (BURST_LEN + 1)];
  logic [31:0] expect_file [ALL_CASES * PACKET_LEN];

  function automatic int open_case(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    return fd;
  endfunction

  function automatic void check_count(string path, int count, int expected);
    if (count != expected) begin
      $display("BENCH FAIL: %s holds %0d words, expected %0d", path, count, expected);
      $finish;
    end
  endfunction

  // one word a line, lines starting with # skipped
  task automatic read_words(string path, int expected, output logic [31:0] words [$]);
    int fd;
    string line;
    logic [31:0] value;
    fd = open_case(path);
    words.delete();
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        $display("BENCH FAIL: %s: unreadable line %s", path, line);
        $finish;
      end
      words.push_back(value);
    end
    $fclose(fd);
    check_count(path, words.size(), expected);
  endtask

  task automatic load_cases();
    int fd;
    int count;
    logic [63:0] value;
    logic [31:0] words [$];
    fd = open_case("tests/cases/table.hex");
    count = 0;
    while (count <= 512 && $fscanf(fd, "%h", value) == 1) begin
      if (count < 512)
        table_file[count] = value;
      count++;
    end
    $fclose(fd);
    check_count("tests/cases/table.hex", count, 512);
    fd = open_case("tests/cases/bursts.hex");
    count = 0;
    while (count <= CASES * (BURST_LEN + 1) && $fscanf(fd, "%h", value) == 1) begin
      if (count < CASES * (BURST_LEN + 1))
        burst_file[count] = value[31:0];
      count++;
    end
    $fclose(fd);
    check_count("tests/cases/bursts.hex", count, CASES * (BURST_LEN + 1));
    fd = open_case("tests/cases/expected.hex");
    count = 0;
    while (count <= CASES * PACKET_LEN && $fscanf(fd, "%h", value) == 1) begin
      if (count < CASES * PACKET_LEN)
        expect_file[count] = value[31:0];
      count++;
    end
    $fclose(fd);
    check_count("tests/cases/expected.hex", count, CASES * PACKET_LEN);
    read_words("tests/cases/quiet_bursts.hex", QUIET_CASES * (BURST_LEN + 1), words);
    foreach (words[i])
      burst_file[CASES * (BURST_LEN + 1) + i] = words[i];
    read_words("tests/cases/quiet_expected.hex", QUIET_CASES * PACKET_LEN, words);
    foreach (words[i])
      expect_file[CASES * PACKET_LEN + i] = words[i];
    for (int b = 0; b < ALL_CASES; b++) begin
      logic [31:0] request;
      logic [31:0] answer;
      request = burst_file[b * (BURST_LEN + 1)];
      answer = expect_file[b * PACKET_LEN];
      if (request[31:28] != 4'h1 || request[27:24] != 4'h0 || request[15:3] != '0 ||
          answer[31:28] != 4'h1 || answer[27:24] != 4'h0 || answer[15:11] != '0 || answer[7:3] != '0 ||
          answer[23:16] != request[23:16] || answer[2:0] != request[2:0]) begin
        $display("BENCH FAIL: case %0d: burst header %h and packet header %h do not agree", b, request, answer);
        $finish;
      end
    end
  endtask

  // clocks, a held core clock skips its rising edges and keeps its phase
  initial begin
    wait (clocks_ready);
    forever begin
      #(half_core_ns) core_clk = !core_clock_held;
      #(half_core_ns) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(fs_to_ns(smp_offset_fs));
    forever begin
      smp_clk = 1'b1;
      #(half_smp_ns) smp_clk = 1'b0;
      #(half_smp_ns);
      if (smp_stretch_fs != 0) begin
        #(fs_to_ns(smp_stretch_fs));
        smp_stretch_fs = 0;
      end
    end
  end

  // west stream driver and the words it hands over
  typedef struct {
    bit valid;
    bit sop;
    logic [31:0] data;
    int burst;
    int index;
    bit mark;
  } west_t;

  typedef struct {
    bit sop;
    logic [31:0] data;
    int burst;
    int index;
    longint due;
    bit uncertain;
  } taken_t;

  west_t west_queue [$];
  west_t driven = '{valid: 1'b0, sop: 1'b0, data: '0, burst: -1, index: -1, mark: 1'b0};
  taken_t pending;
  bit have_pending = 1'b0;
  taken_t due_queue [$];
  int dropped_words = 0;
  longint mark_fs = -1;
  bit overrun = 1'b0;

  always @(negedge smp_clk) begin
    if (west_queue.size() != 0)
      driven = west_queue.pop_front();
    else
      driven = '{valid: 1'b0, sop: 1'b0, data: '0, burst: -1, index: -1, mark: 1'b0};
    if (driven.mark)
      mark_fs = now_fs();
    in_valid = driven.valid;
    if (driven.valid) begin
      in_sop = driven.sop;
      in_data = driven.data;
    end else begin
      in_sop = random32() % 2 == 1;
      in_data = random32();
    end
    if (!scan_mode)
      scan_in = 8'(random32());
  end

  // edges since the later reset port rose, counted up to the first edge
  // that takes a word
  int release_edges = RELEASE_EDGES + 1;
  longint smp_edge_fs = 0;

  always @(posedge smp_clk) begin
    smp_edge_fs = now_fs();
    if (have_pending) begin
      pending.due = core_cycle + CROSSING_EDGES;
      due_queue.push_back(pending);
      have_pending = 1'b0;
    end
    // in scan_mode the sample reset port acts directly and only the core
    // release still passes the synchronizer into this domain
    if (!core_rst_n || (!smp_rst_n && !scan_mode))
      release_edges = 0;
    else if (release_edges <= RELEASE_EDGES)
      release_edges++;
    if (in_valid && scan_en)
      bench_error("west word sent during scan shift");
    if (in_valid) begin
      if (release_edges <= RELEASE_EDGES || !smp_rst_n) begin
        dropped_words++;
        if (trace)
          $display("%0.3f ns: %s %h dropped at release edge %0d", $realtime, in_sop ? "header" : "word", in_data,
                   release_edges);
      end else begin
        pending = '{sop: in_sop, data: in_data, burst: driven.burst, index: driven.index, due: 0, uncertain: overrun};
        have_pending = 1'b1;
      end
    end
  end

  // reference model of the ports and registers
  typedef struct {
    int burst;
    logic [7:0] tag;
    longint r;
    longint start;
    bit optional;
    int state;
    logic [2:0] hypothesis;
    bit failed;
  } packet_t;

  typedef struct {
    logic [31:0] header;
    longint read_cycle;
    bit optional;
    logic [31:0] value [4];
    int options;
    logic [31:0] mask;
  } answer_t;

  packet_t packets [$];
  answer_t answers [$];

  logic [7:0] flags;
  logic [7:0] flags_known;
  logic [7:0] irq_enable;
  logic [8:0] table_addr;
  bit staged;
  logic [31:0] staged_low;
  bit lock;
  bit held;
  logic [8:0] held_addr;
  logic [63:0] held_data;
  longint held_r;
  logic [63:0] table_model [512];
  logic [63:0] table_maybe [int];
  bit table_known [512];
  bit table_march [512];
  int parse_state;
  int samples_seen;
  int burst_index;
  bit burst_ok;
  logic [31:0] current_header;
  longint parser_reset_cycle = -1;
  bit bist_dirty = 1'b0;
  bit checks_on = 1'b0;

  bit irq_value = 1'b0;
  bit irq_known = 1'b0;
  longint irq_change_cycle = 0;

  int answer_phase = 0;
  int answer_idle = 0;
  logic [31:0] answer_data_last;
  int answers_checked = 0;
  int packet_words_checked = 0;

  logic [31:0] explicit_value [int];
  logic [31:0] explicit_mask [int];

  longint latencies [$];
  longint last_word_fs [$];
  bit monitor_active = 1'b0;
  logic [7:0] monitor_tag;
  int monitor_words;

  function automatic void update_irq();
    bit value;
    bit known;
    if ((flags & flags_known & irq_enable) != 0) begin
      value = 1'b1;
      known = 1'b1;
    end else if ((~flags_known & irq_enable) != 0) begin
      value = 1'b0;
      known = 1'b0;
    end else begin
      value = 1'b0;
      known = 1'b1;
    end
    if (value != irq_value || known != irq_known)
      irq_change_cycle = core_cycle;
    irq_value = value;
    irq_known = known;
  endfunction

  function automatic void set_flag(int index, bit certain);
    if (certain) begin
      flags[index] = 1'b1;
      flags_known[index] = 1'b1;
    end else if (!(flags_known[index] && flags[index])) begin
      flags_known[index] = 1'b0;
    end
    update_irq();
  endfunction

  function automatic void model_clear();
    packets.delete();
    answers.delete();
    flags = '0;
    flags_known = '1;
    irq_enable = '0;
    table_addr = '0;
    staged = 1'b0;
    staged_low = '0;
    lock = 1'b0;
    held = 1'b0;
    parse_state = P_NONE;
    parser_reset_cycle = -1;
    bist_dirty = 1'b0;
    due_queue.delete();
    have_pending = 1'b0;
    answer_phase = 0;
    answer_idle = 0;
    monitor_active = 1'b0;
    update_irq();
  endfunction

  function automatic logic [31:0] soft_word(int p, int k);
    logic [31:0] word;
    word = expect_file[packets[p].burst * PACKET_LEN + k];
    if (k == 0)
      word[23:16] = packets[p].tag;
    return word;
  endfunction

  function automatic int training_state(longint t);
    int state;
    state = T_NO;
    foreach (packets[p]) begin
      if (packets[p].state == S_ABSENT)
        continue;
      if (!packets[p].optional) begin
        if (t >= packets[p].r + TRAIN_START && t < packets[p].r + TRAIN_END)
          return T_YES;
      end else if (t >= packets[p].r + TRAIN_START - MARGIN && t < packets[p].r + TRAIN_END + MARGIN)
        state = T_MAYBE;
    end
    return state;
  endfunction

  function automatic bit code_ready(logic [2:0] code);
    for (int n = 0; n < 18; n++)
      for (int e = 0; e < 3; e++) begin
        int address;
        address = 64 * code + 3 * n + e;
        if (!table_known[address] || table_model[address] !== table_file[address])
          return 1'b0;
      end
    return table_known[64 * code + 60] && table_model[64 * code + 60] === table_file[64 * code + 60];
  endfunction

  function automatic void complete_burst(taken_t word);
    packet_t p;
    if (!burst_ok)
      bench_error("a burst made of words of several cases");
    if (!code_ready(current_header[2:0]))
      bench_error($sformatf("case %0d sent without the table of code %0d", burst_index, current_header[2:0]));
    p.burst = burst_index;
    p.tag = current_header[23:16];
    p.r = core_cycle;
    p.start = core_cycle + HEADER_CYCLE;
    p.optional = word.uncertain;
    p.state = S_WAITING;
    p.hypothesis = expect_file[burst_index * PACKET_LEN][10:8];
    p.failed = 1'b0;
    packets.push_back(p);
  endfunction

  function automatic void add_option(ref answer_t answer, input logic [31:0] value);
    for (int i = 0; i < answer.options; i++)
      if (((answer.value[i] ^ value) & answer.mask) == 0)
        return;
    if (answer.options < 4) begin
      answer.value[answer.options] = value;
      answer.options++;
    end else begin
      answer.mask = '0;
    end
  endfunction

  // the count and hypothesis fields may take either value while a burst is
  // between its cycle 8 and the end of its packet
  function automatic void status_options(ref answer_t answer, input longint t);
    int sent_sure;
    int sent_maybe;
    logic [2:0] hypothesis_old;
    logic [2:0] hypothesis_new;
    bit hypothesis_moving;
    int training;
    logic [31:0] base;
    sent_sure = 0;
    sent_maybe = 0;
    hypothesis_old = '0;
    hypothesis_new = '0;
    hypothesis_moving = 1'b0;
    answer.mask = '1;
    foreach (packets[p]) begin
      if (packets[p].state == S_ABSENT)
        continue;
      if (packets[p].optional && t >= packets[p].r + TRAIN_START - MARGIN) begin
        answer.mask[31:16] = '0;
        answer.mask[10:8] = '0;
      end
      if (t > packets[p].start + PACKET_LEN + MARGIN)
        sent_sure++;
      else if (t >= packets[p].start - MARGIN)
        sent_maybe++;
      if (t > packets[p].start + PACKET_LEN + MARGIN) begin
        hypothesis_old = packets[p].hypothesis;
        hypothesis_new = packets[p].hypothesis;
        hypothesis_moving = 1'b0;
      end else if (t >= packets[p].r + TRAIN_START - MARGIN) begin
        hypothesis_old = hypothesis_new;
        hypothesis_new = packets[p].hypothesis;
        hypothesis_moving = 1'b1;
      end
    end
    training = training_state(t);
    if (training == T_MAYBE)
      answer.mask[2] = 1'b0;
    if (held && t >= held_r + TRAIN_END - MARGIN)
      answer.mask[1] = 1'b0;
    base = '0;
    base[0] = lock;
    base[1] = held;
    base[2] = training == T_YES;
    answer.options = 0;
    for (int s = 0; s <= sent_maybe; s++) begin
      logic [31:0] value;
      value = base;
      value[31:16] = 16'(sent_sure + s);
      value[10:8] = hypothesis_new;
      add_option(answer, value);
      if (hypothesis_moving) begin
        value[10:8] = hypothesis_old;
        add_option(answer, value);
      end
    end
  endfunction

  function automatic void table_read(ref answer_t answer, input logic [7:0] address, input bit certain);
    int training;
    logic [63:0] word;
    training = training_state(core_cycle);
    if (training == T_YES) begin
      answer.value[0] = '0;
      set_flag(F_BUSY, certain);
      return;
    end
    word = table_model[table_addr];
    answer.value[0] = address == A_TABLE_LO ? word[31:0] : word[63:32];
    if (table_march[table_addr]) begin
      answer.value[0] = '0;
      add_option(answer, '1);
    end else if (!table_known[table_addr])
      answer.mask = '0;
    if (table_maybe.exists(int'(table_addr)))
      add_option(answer, address == A_TABLE_LO ? table_maybe[table_addr][31:0] : table_maybe[table_addr][63:32]);
    if (held && held_addr == table_addr)
      add_option(answer, address == A_TABLE_LO ? held_data[31:0] : held_data[63:32]);
    if (training == T_MAYBE) begin
      add_option(answer, '0);
      set_flag(F_BUSY, 1'b0);
    end
  endfunction

  function automatic void model_read(taken_t word);
    answer_t answer;
    logic [7:0] address;
    int tag;
    address = word.data[7:0];
    tag = int'(word.data[23:16]);
    answer.header = {4'h3, 4'h0, word.data[23:16], 8'h00, address};
    answer.read_cycle = core_cycle;
    answer.optional = word.uncertain;
    answer.options = 1;
    answer.mask = '1;
    answer.value[0] = '0;
    case (address)
      A_ID:
        answer.value[0] = ID_VALUE;
      A_STATUS:
        status_options(answer, core_cycle);
      A_ERROR: begin
        answer.value[0] = {24'h0, flags};
        answer.mask = {24'hFF_FFFF, flags_known};
      end
      A_IRQ_ENABLE:
        answer.value[0] = {24'h0, irq_enable};
      A_LOCK:
        answer.value[0] = {31'h0, lock};
      A_TABLE_ADDR:
        answer.value[0] = {23'h0, table_addr};
      A_TABLE_LO, A_TABLE_HI:
        table_read(answer, address, !word.uncertain);
      default:
        set_flag(F_REQUEST, !word.uncertain);
    endcase
    if (explicit_mask.exists(tag)) begin
      bit agrees;
      agrees = 1'b0;
      for (int i = 0; i < answer.options; i++)
        if (((answer.value[i] ^ explicit_value[tag]) & explicit_mask[tag]) == 0)
          agrees = 1'b1;
      if (!agrees || (explicit_mask[tag] & ~answer.mask) != 0)
        bench_error($sformatf("model predicts %h mask %h for address %h, the test expects %h mask %h",
                              answer.value[0], answer.mask, address, explicit_value[tag], explicit_mask[tag]));
      explicit_value.delete(tag);
      explicit_mask.delete(tag);
    end
    answers.push_back(answer);
  endfunction

  // a dropped write keeps the staged half and the address, and sets the
  // first flag that applies of LOCKED, ORDER and HELD
  function automatic void table_write(logic [31:0] high);
    int training;
    if (lock) begin
      set_flag(F_LOCKED, 1'b1);
      return;
    end
    if (!staged) begin
      set_flag(F_ORDER, 1'b1);
      return;
    end
    training = training_state(core_cycle);
    if (training == T_MAYBE)
      bench_error("table write near the end of training");
    if (held && core_cycle >= held_r + TRAIN_END - MARGIN)
      bench_error("table write while the held write is being made");
    if (training == T_YES) begin
      if (held) begin
        set_flag(F_HELD, 1'b1);
        return;
      end
      held = 1'b1;
      held_addr = table_addr;
      held_data = {high, staged_low};
      held_r = packets[packets.size() - 1].r;
    end else begin
      table_model[table_addr] = {high, staged_low};
      table_known[table_addr] = 1'b1;
      table_march[table_addr] = 1'b0;
      table_maybe.delete(int'(table_addr));
    end
    table_addr = table_addr + 9'd1;
    staged = 1'b0;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      A_ID, A_STATUS: ;
      A_ERROR: begin
        flags = flags & ~data[7:0];
        flags_known = flags_known | data[7:0];
        update_irq();
      end
      A_IRQ_ENABLE: begin
        irq_enable = data[7:0];
        update_irq();
      end
      A_LOCK:
        if (data[0])
          lock = 1'b1;
      A_TABLE_ADDR:
        table_addr = data[8:0];
      A_TABLE_LO: begin
        staged = 1'b1;
        staged_low = data;
      end
      A_TABLE_HI:
        table_write(data);
      default:
        set_flag(F_REQUEST, 1'b1);
    endcase
  endfunction

  function automatic void model_take(taken_t word);
    if (trace)
      $display("%0.3f ns cycle %0d: read %s %h%s", $realtime, core_cycle, word.sop ? "header" : "word", word.data,
               word.uncertain ? string'(" in flight at a sample reset") : string'(""));
    if (bist_dirty)
      return;
    if (word.sop) begin
      if (parse_state == P_BURST || parse_state == P_WRITE)
        set_flag(F_LENGTH, !word.uncertain);
      case (word.data[31:28])
        4'h1: begin
          parse_state = P_BURST;
          samples_seen = 0;
          burst_index = word.burst;
          burst_ok = word.burst >= 0 && word.index == 0;
          current_header = word.data;
        end
        4'h2: begin
          parse_state = P_WRITE;
          current_header = word.data;
        end
        4'h3: begin
          model_read(word);
          parse_state = P_DONE;
        end
        default: begin
          set_flag(F_REQUEST, !word.uncertain);
          parse_state = P_DROP;
        end
      endcase
    end else begin
      case (parse_state)
        P_DONE:
          set_flag(F_LENGTH, !word.uncertain);
        P_BURST: begin
          samples_seen = samples_seen + 1;
          if (word.burst != burst_index || word.index != samples_seen)
            burst_ok = 1'b0;
          if (samples_seen == BURST_LEN) begin
            complete_burst(word);
            parse_state = P_DONE;
          end
        end
        P_WRITE: begin
          if (word.uncertain)
            bench_error("configuration write completed while a sample reset was being seen");
          model_write(current_header[7:0], word.data);
          parse_state = P_DONE;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void model_tick();
    if (held && core_cycle >= held_r + TRAIN_END + MARGIN) begin
      table_model[held_addr] = held_data;
      table_known[held_addr] = 1'b1;
      table_march[held_addr] = 1'b0;
      held = 1'b0;
    end
    if (core_cycle == parser_reset_cycle)
      parse_state = P_NONE;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_fs = now_fs();
    while (due_queue.size() != 0 && due_queue[0].due <= core_cycle) begin
      taken_t word;
      word = due_queue.pop_front();
      model_take(word);
    end
    model_tick();
  end

  // reset and memory test events
  function automatic void core_reset_asserted();
    model_clear();
    checks_on = 1'b1;
    sadr_macro_pkg::checks_on = 1'b1;
  endfunction

  // words that the core would read within the next few cycles may or may not
  // be read before it sees the reset; later ones are lost
  function automatic void smp_reset_asserted();
    taken_t kept [$];
    have_pending = 1'b0;
    foreach (due_queue[i])
      if (due_queue[i].due <= core_cycle + SMP_RESET_SEEN) begin
        taken_t word;
        word = due_queue[i];
        word.uncertain = 1'b1;
        kept.push_back(word);
      end
    due_queue = kept;
    parser_reset_cycle = core_cycle + SMP_RESET_SEEN;
  endfunction

  longint bist_change_cycle = 0;
  bit bist_started = 1'b0;
  bit bist_done_seen = 1'b0;

  // fail bits that the running test must end with, and those already seen
  logic [6:0] fail_expected = '0;
  logic [6:0] fail_seen = '0;

  // with no test started, the block resumes once bist_mode falls; after a
  // test the model waits for the core reset that must follow
  task automatic set_bist_mode(bit value);
    bit tested;
    @(negedge core_clk);
    bist_mode = value;
    bist_change_cycle = core_cycle + 1;
    tested = bist_started;
    if (value) begin
      fail_seen = '0;
      foreach (packets[p])
        if (packets[p].state != S_SENT)
          packets[p].state = S_ABSENT;
      if (answers.size() != 0)
        bench_error("memory test entered with status answers waiting");
      bist_dirty = 1'b1;
    end else begin
      bist_started = 1'b0;
      bist_done_seen = 1'b0;
      if (!tested) begin
        repeat (BIST_LAG) @(negedge core_clk);
        bist_dirty = 1'b0;
      end
    end
  endtask

  task automatic pulse_bist_start(int cycles);
    @(negedge core_clk);
    bist_start = 1'b1;
    if (bist_mode)
      bist_started = 1'b1;
    repeat (cycles) @(negedge core_clk);
    bist_start = 1'b0;
  endtask

  // output checks, on the falling core edge after the registers load
  function automatic int packet_at(longint n);
    foreach (packets[p])
      if (packets[p].state != S_ABSENT && n >= packets[p].start && n < packets[p].start + PACKET_LEN)
        return p;
    return -1;
  endfunction

  function automatic string answer_text(answer_t answer);
    string text;
    text = $sformatf("%h", answer.value[0]);
    for (int i = 1; i < answer.options; i++)
      text = {text, $sformatf(" or %h", answer.value[i])};
    if (answer.mask != '1)
      text = {text, $sformatf(" under mask %h", answer.mask)};
    return text;
  endfunction

  function automatic bit answer_matches(answer_t answer, logic [31:0] data);
    for (int i = 0; i < answer.options; i++)
      if (((data ^ answer.value[i]) & answer.mask) == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_stream(longint n);
    int p;
    int k;
    logic [31:0] expected;
    p = packet_at(n);
    if (p >= 0 && packets[p].optional && n == packets[p].start) begin
      if (out_valid === 1'b1 && out_sop === 1'b1 && out_data === soft_word(p, 0)) begin
        packets[p].optional = 1'b0;
      end else begin
        packets[p].state = S_ABSENT;
        p = -1;
      end
    end
    if (p >= 0) begin
      k = int'(n - packets[p].start);
      expected = soft_word(p, k);
      if ((out_valid !== 1'b1 || out_sop !== (k == 0) || out_data !== expected) && !packets[p].failed) begin
        packets[p].failed = 1'b1;
        fail($sformatf("case %0d tag %h word %0d: out_valid %b out_sop %b out_data %h, expected %h",
                       packets[p].burst, packets[p].tag, k, out_valid, out_sop, out_data, expected));
      end
      packets[p].state = k == PACKET_LEN - 1 ? S_SENT : S_SENDING;
      packet_words_checked++;
      answer_phase = 0;
      answer_idle = 0;
      return;
    end
    if (answer_phase == 1) begin
      if (out_valid !== 1'b1 || out_sop !== 1'b0 || !answer_matches(answers[0], out_data))
        fail($sformatf("status answer %h: out_valid %b out_sop %b out_data %h, expected %s",
                       answers[0].header, out_valid, out_sop, out_data, answer_text(answers[0])));
      answer_data_last = out_data;
      void'(answers.pop_front());
      answers_checked++;
      answer_phase = 0;
      answer_idle = 0;
      return;
    end
    if (out_valid === 1'b1) begin
      answer_idle = 0;
      while (answers.size() != 0 && answers[0].optional && answers[0].header !== out_data)
        void'(answers.pop_front());
      if (out_sop !== 1'b1)
        fail($sformatf("payload word %h outside a packet", out_data));
      else if (answers.size() == 0)
        fail($sformatf("unexpected packet header %h", out_data));
      else if (answers[0].header !== out_data)
        fail($sformatf("status header %h, expected %h", out_data, answers[0].header));
      else if (n < answers[0].read_cycle)
        fail($sformatf("status header %h in cycle %0d, before its read in cycle %0d", out_data, n, answers[0].read_cycle));
      else begin
        answers[0].optional = 1'b0;
        answer_phase = 1;
      end
      return;
    end
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b", out_valid));
    if (answers.size() != 0 && n > answers[0].read_cycle && packet_at(n + 1) < 0) begin
      answer_idle++;
      if (answer_idle > ANSWER_WAIT) begin
        if (answers[0].optional)
          void'(answers.pop_front());
        else
          fail($sformatf("status answer %h read in cycle %0d not sent while the stream is free",
                         answers[0].header, answers[0].read_cycle));
        answer_idle = 0;
      end
    end else begin
      answer_idle = 0;
    end
  endfunction

  // a fail bit is sticky while bist_mode is high and clears once it falls
  function automatic void check_bist(longint n);
    logic [6:0] allowed;
    allowed = bist_mode || n < bist_change_cycle + BIST_CLEAR ? fail_expected : 7'd0;
    if ($isunknown(bist_fail) || (bist_fail & ~allowed) != 7'd0)
      fail($sformatf("bist_fail %b, where only %b may be set", bist_fail, allowed));
    else if (bist_mode && (bist_fail & fail_seen) != fail_seen)
      fail($sformatf("bist_fail %b cleared a bit of %b while bist_mode is high", bist_fail, fail_seen));
    else if (bist_mode)
      fail_seen = fail_seen | bist_fail;
    if (!bist_mode) begin
      if (n >= bist_change_cycle + BIST_LAG && bist_done !== 1'b0)
        fail("bist_done high while bist_mode is low");
    end else if (!bist_started) begin
      if (n >= bist_change_cycle + BIST_LAG && bist_done !== 1'b0)
        fail("bist_done high before the memory test was started");
    end else if (bist_done_seen) begin
      if (bist_done !== 1'b1)
        fail("bist_done fell while bist_mode is high");
      else if (bist_fail !== fail_expected)
        fail($sformatf("bist_fail %b after the memory test, expected %b", bist_fail, fail_expected));
    end else if (bist_done === 1'b1) begin
      bist_done_seen = 1'b1;
      if (bist_fail !== fail_expected)
        fail($sformatf("bist_fail %b when bist_done rose, expected %b", bist_fail, fail_expected));
    end
  endfunction

  function automatic void monitor_latency(longint n);
    if (out_valid === 1'b1 && out_sop === 1'b1 && out_data[31:28] == 4'h1) begin
      monitor_active = 1'b1;
      monitor_tag = out_data[23:16];
      monitor_words = 0;
    end else if (monitor_active && out_valid === 1'b1 && out_sop === 1'b0) begin
      monitor_words++;
      if (monitor_words == PACKET_LEN - 1) begin
        monitor_active = 1'b0;
        for (int p = packets.size() - 1; p >= 0; p--)
          if (packets[p].tag == monitor_tag && packets[p].r < n) begin
            latencies.push_back(n - packets[p].r);
            last_word_fs.push_back(core_edge_fs);
            break;
          end
      end
    end else begin
      monitor_active = 1'b0;
    end
  endfunction

  always @(negedge core_clk) begin
    longint n;
    n = core_cycle;
    if (trace && out_valid === 1'b1)
      $display("%0.3f ns cycle %0d: out %s %h", $realtime, n, out_sop ? "header" : "word", out_data);
    if (checks_on) begin
      monitor_latency(n);
      if (!core_rst_n) begin
        if (out_valid !== 1'b0)
          fail("out_valid high during core reset");
        if (out_irq !== 1'b0)
          fail("out_irq high during core reset");
        if (bist_done !== 1'b0 || bist_fail !== 7'd0)
          fail("memory test outputs set during core reset");
      end else begin
        check_bist(n);
        if (bist_mode || bist_dirty) begin
          if (n >= bist_change_cycle + BIST_LAG && out_valid !== 1'b0)
            fail("out_valid high in or after the memory test");
        end else begin
          check_stream(n);
        end
        if (irq_known && n >= irq_change_cycle + IRQ_LAG && out_irq !== irq_value)
          fail($sformatf("out_irq %b, expected %b (flags %b known %b, enable %b)",
                         out_irq, irq_value, flags, flags_known, irq_enable));
      end
    end
  end

  // stimulus
  logic [7:0] next_read_tag = 8'h00;
  logic [7:0] next_burst_tag = 8'h00;
  west_t no_words [$];

  function automatic west_t word_of(bit sop, logic [31:0] data, int burst = -1, int index = -1);
    return '{valid: 1'b1, sop: sop, data: data, burst: burst, index: index, mark: 1'b0};
  endfunction

  function automatic logic [31:0] header(logic [3:0] kind, logic [7:0] tag, logic [7:0] low);
    return {kind, 4'h0, tag, 8'h00, low};
  endfunction

  task automatic send_word(bit sop, logic [31:0] data, int burst = -1, int index = -1);
    west_queue.push_back(word_of(sop, data, burst, index));
  endtask

  task automatic send_idle(int cycles);
    repeat (cycles)
      west_queue.push_back('{valid: 1'b0, sop: 1'b0, data: '0, burst: -1, index: -1, mark: 1'b0});
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    send_word(1'b1, header(4'h2, 8'(random32()), address));
    send_word(1'b0, data);
  endtask

  function automatic west_t read_word(logic [7:0] address);
    west_t word;
    word = word_of(1'b1, header(4'h3, next_read_tag, address));
    next_read_tag++;
    return word;
  endfunction

  task automatic cfg_read(logic [7:0] address);
    west_queue.push_back(read_word(address));
  endtask

  function automatic west_t read_expect_word(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1);
    if (explicit_mask.exists(int'(next_read_tag)))
      bench_error("read tag reused before its answer was predicted");
    explicit_value[int'(next_read_tag)] = value;
    explicit_mask[int'(next_read_tag)] = mask;
    return read_word(address);
  endfunction

  task automatic cfg_read_expect(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1);
    west_queue.push_back(read_expect_word(address, value, mask));
  endtask

  // a flag set by a header is read with a later header
  task automatic expect_flags(logic [7:0] value);
    cfg_read(A_ID);
    cfg_read_expect(A_ERROR, {24'h0, value});
  endtask

  task automatic table_write_word(int address, logic [63:0] value);
    cfg_write(A_TABLE_ADDR, address);
    cfg_write(A_TABLE_LO, value[31:0]);
    cfg_write(A_TABLE_HI, value[63:32]);
  endtask

  task automatic table_read_word(int address);
    cfg_write(A_TABLE_ADDR, address);
    cfg_read(A_TABLE_LO);
    cfg_read(A_TABLE_HI);
  endtask

  task automatic load_code(int code);
    cfg_write(A_TABLE_ADDR, 64 * code);
    for (int i = 0; i < 54; i++) begin
      cfg_write(A_TABLE_LO, table_file[64 * code + i][31:0]);
      cfg_write(A_TABLE_HI, table_file[64 * code + i][63:32]);
    end
    table_write_word(64 * code + 60, table_file[64 * code + 60]);
  endtask

  function automatic int code_of(int index);
    return int'(burst_file[index * (BURST_LEN + 1)][2:0]);
  endfunction

  task automatic load_codes_of(int first, int last);
    bit [7:0] loaded;
    loaded = '0;
    for (int b = first; b <= last; b++)
      if (!loaded[code_of(b)]) begin
        loaded[code_of(b)] = 1'b1;
        load_code(code_of(b));
      end
  endtask

  // the second-to-last word is marked, so the take of the last one is known
  task automatic make_burst(int index, int length, ref west_t words [$]);
    logic [31:0] word;
    word = burst_file[index * (BURST_LEN + 1)];
    word[23:16] = next_burst_tag;
    next_burst_tag++;
    words.push_back(word_of(1'b1, word, index, 0));
    for (int i = 1; i <= length; i++)
      words.push_back(word_of(1'b0, burst_file[index * (BURST_LEN + 1) + i], index, i));
    words[words.size() - 2].mark = 1'b1;
  endtask

  task automatic send_burst(int index, int length = BURST_LEN);
    west_t words [$];
    make_burst(index, length, words);
    foreach (words[i])
      west_queue.push_back(words[i]);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // every queued word has been taken and read from the crossing FIFO
  task automatic drain_west();
    while (west_queue.size() != 0)
      @(posedge smp_clk);
    @(posedge smp_clk);
    @(posedge smp_clk);
    while (have_pending || due_queue.size() != 0)
      @(posedge core_clk);
    core_cycles(2);
  endtask

  task automatic drain_answers();
    drain_west();
    while (answers.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_packets();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      foreach (packets[p])
        if (packets[p].state == S_WAITING || packets[p].state == S_SENDING)
          busy = 1'b1;
      if (busy)
        @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet();
    drain_answers();
    wait_packets();
    drain_answers();
  endtask

  // R of the next burst whose last sample is read
  task automatic wait_burst(output longint r);
    int count;
    count = packets.size();
    while (packets.size() <= count) begin
      @(posedge core_clk);
      if (packets.size() < count)
        count = packets.size();
    end
    r = packets[packets.size() - 1].r;
  endtask

  task automatic send_burst_wait(int index, output longint r);
    send_burst(index);
    wait_burst(r);
  endtask

  // a header taken at a release edge would add an answer or set a flag
  function automatic west_t release_probe(bit header_only);
    logic [3:0] kinds [13];
    kinds = '{4'h0, 4'h1, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hF};
    case (random_range(0, header_only ? 3 : 4))
      0, 1: return read_word(8'(random_range(0, 8)));
      2: return word_of(1'b1, header(4'h2, 8'(random32()), 8'(random_range(3, 7))));
      3: return word_of(1'b1, header(kinds[random_range(0, 12)], 8'(random32()), 8'(random32())));
      default: return word_of(1'b0, random32());
    endcase
  endfunction

  // a release inside the recovery window moves to just after the edge
  function automatic longint clear_of_recovery(longint t);
    longint next_edge;
    next_edge = t + smp_period_fs - (t - smp_edge_fs) % smp_period_fs;
    if (next_edge - t < longint'(RECOVERY_NS * 1.0e6))
      return async_time(next_edge + 1);
    return t;
  endfunction

  // the selected ports fall together between clock edges and rise at their
  // own times; with flush, every word from the earlier release up to the
  // second edge after the later one is a dropped probe, and the words of
  // first follow from the third edge on
  task automatic reset_release(bit core, bit smp, real core_ns, real smp_ns, bit flush, west_t first [$]);
    longint start;
    longint core_time;
    longint smp_time;
    longint earlier;
    longint later;
    start = async_time(now_fs() + 1000);
    wait_until_fs(start);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_asserted();
    end
    if (smp) begin
      smp_rst_n = 1'b0;
      smp_reset_asserted();
    end
    core_time = clear_of_recovery(async_time(start + longint'(core_ns * 1.0e6)));
    smp_time = clear_of_recovery(async_time(start + longint'(smp_ns * 1.0e6)));
    earlier = !smp || (core && core_time < smp_time) ? core_time : smp_time;
    later = !smp || (core && core_time > smp_time) ? core_time : smp_time;
    if (trace)
      $display("%0.3f ns cycle %0d: reset%s%s asserted, released at %0.3f and %0.3f ns", $realtime, core_cycle,
               core ? string'(" core") : string'(""), smp ? string'(" sample") : string'(""),
               fs_to_ns(earlier), fs_to_ns(later));
    fork
      if (core) begin
        wait_until_fs(core_time);
        core_rst_n = 1'b1;
      end
      if (smp) begin
        wait_until_fs(smp_time);
        smp_rst_n = 1'b1;
      end
      begin
        @(posedge smp_clk);
        while (now_fs() + smp_period_fs < later) begin
          if (flush && now_fs() + smp_period_fs > earlier) begin
            west_queue.delete();
            west_queue.push_back(release_probe(1'b0));
          end
          @(posedge smp_clk);
        end
        if (flush) begin
          west_queue.delete();
          west_queue.push_back(release_probe(1'b0));
          west_queue.push_back(release_probe(1'b1));
        end
        foreach (first[i])
          west_queue.push_back(first[i]);
      end
    join
  endtask

  // length from the start of a reset_release called now to offset_fs after
  // the sample edge that is the given number of edges away
  function automatic real edge_length_ns(int edges, longint offset_fs);
    longint start;
    start = async_time(now_fs() + 1000);
    return fs_to_ns(smp_edge_fs + longint'(edges) * smp_period_fs + offset_fs - start);
  endfunction

  task automatic reset_pulse(bit core, bit smp, real length_ns, bit flush, west_t first [$]);
    reset_release(core, smp, length_ns, length_ns, flush, first);
  endtask

  task automatic reset(bit core, bit smp);
    reset_pulse(core, smp, min_reset_ns(), 1'b0, no_words);
    send_idle(SETTLE_SMP_CYCLES);
  endtask

  function automatic real min_reset_ns();
    return RESET_SMP_CYCLES * SMP_PERIOD_NS;
  endfunction

  // Both resets are released for three sample edges before the first one, so
  // that every synchronized reset rises and then falls with its port. One that
  // starts low gets no falling edge, and the simulator then leaves a register
  // behind a stopped clock gate at its start value, which silicon would clear.
  task automatic power_up();
    repeat (3) @(posedge smp_clk);
    reset(1'b1, 1'b1);
    for (int i = 0; i < 512; i++) begin
      table_known[i] = 1'b0;
      table_march[i] = 1'b0;
    end
  endtask

  task automatic expect_clear_registers();
    cfg_read_expect(A_STATUS, 32'h0);
    cfg_read_expect(A_ERROR, 32'h0);
    cfg_read_expect(A_IRQ_ENABLE, 32'h0);
    cfg_read_expect(A_LOCK, 32'h0);
    cfg_read_expect(A_TABLE_ADDR, 32'h0);
  endtask

  function automatic logic [31:0] status_after(int bursts, int last);
    return {16'(bursts), 5'h0, expect_file[last * PACKET_LEN][10:8], 8'h00};
  endfunction

  // runs
  task automatic run_workload();
    power_up();
    load_codes_of(0, CASES - 1);
    drain_west();
    $display("FIGURE bursts_start_ns %0.3f", $realtime);
    for (int b = 0; b < CASES; b++)
      send_burst(b);
    wait_quiet();
    $display("FIGURE bursts_end_ns %0.3f", $realtime);
    cfg_read_expect(A_STATUS, status_after(CASES, CASES - 1));
    cfg_read_expect(A_ERROR, 32'h0);
  endtask

  // the flag is the only one set when this starts
  task automatic irq_walk(int flag);
    cfg_write(A_IRQ_ENABLE, ~(32'h1 << flag));
    cfg_read_expect(A_ERROR, 32'h1 << flag);
    drain_west();
    core_cycles(IRQ_LAG + 2);
    cfg_write(A_IRQ_ENABLE, 32'h1 << flag);
    drain_west();
    core_cycles(IRQ_LAG + 2);
    cfg_write(A_ERROR, ~(32'h1 << flag));
    cfg_read_expect(A_ERROR, 32'h1 << flag);
    drain_west();
    core_cycles(IRQ_LAG + 2);
    cfg_write(A_ERROR, 32'h1 << flag);
    cfg_read_expect(A_ERROR, 32'h0);
    cfg_write(A_IRQ_ENABLE, 32'h0);
    drain_answers();
    core_cycles(IRQ_LAG + 2);
  endtask

  task automatic scan_probe();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_cycles(6000);
    repeat (16) begin
      @(negedge core_clk);
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h after shifting zeros", scan_out));
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  task automatic run_registers();
    int b;
    logic [3:0] kinds [4];
    scan_probe();
    power_up();

    // payload with no header since reset
    send_word(1'b0, 32'h2000_0004);
    send_word(1'b0, 32'h0000_0001);
    send_word(1'b0, 32'hFFFF_FFFF);
    drain_west();

    // reset values and read-only registers
    cfg_read_expect(A_ID, ID_VALUE);
    expect_clear_registers();
    cfg_write(A_ID, 32'h1234_5678);
    cfg_write(A_STATUS, 32'hFFFF_FFFF);
    cfg_read_expect(A_ID, ID_VALUE);
    cfg_read_expect(A_STATUS, 32'h0);
    cfg_read_expect(A_ERROR, 32'h0);

    // read-write registers keep their own bits
    cfg_write(A_IRQ_ENABLE, 32'hFFFF_FF00);
    cfg_read_expect(A_IRQ_ENABLE, 32'h0);
    cfg_write(A_IRQ_ENABLE, 32'h5A);
    cfg_read_expect(A_IRQ_ENABLE, 32'h5A);
    cfg_write(A_IRQ_ENABLE, 32'hA5);
    cfg_read_expect(A_IRQ_ENABLE, 32'hA5);
    cfg_write(A_IRQ_ENABLE, 32'h0);
    cfg_write(A_TABLE_ADDR, 32'hFFFF_FFFF);
    cfg_read_expect(A_TABLE_ADDR, 32'h1FF);
    cfg_write(A_TABLE_ADDR, 32'h0000_0AAA);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AA);
    cfg_write(A_TABLE_ADDR, 32'h155);
    cfg_read_expect(A_TABLE_ADDR, 32'h155);
    drain_answers();

    // unlisted addresses and unknown kinds
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h08 : i == 1 ? 8'h80 : i == 2 ? 8'hFF : 8'(random_range(9, 254));
      cfg_read_expect(address, 32'h0);
      cfg_read_expect(A_ERROR, 32'h80);
      cfg_write(A_ERROR, 32'h80);
      cfg_write(address, 32'hFFFF_FFFF);
      cfg_read_expect(A_ERROR, 32'h80);
      cfg_write(A_ERROR, 32'h80);
    end
    kinds = '{4'h0, 4'h4, 4'h7, 4'hF};
    foreach (kinds[i]) begin
      send_word(1'b1, header(kinds[i], 8'h5C, A_LOCK));
      send_word(1'b0, 32'h0000_0001);
      send_word(1'b0, 32'h0000_0001);
      expect_flags(8'h80);
      cfg_read_expect(A_LOCK, 32'h0);
      cfg_write(A_ERROR, 32'h80);
    end
    cfg_read_expect(A_ERROR, 32'h0);
    cfg_read(8'h08);
    drain_answers();
    irq_walk(F_REQUEST);

    // packets of the wrong length
    cfg_read(A_ID);
    send_word(1'b0, 32'h1);
    send_word(1'b0, 32'h2);
    cfg_read_expect(A_ERROR, 32'h2);
    cfg_write(A_ERROR, 32'h2);
    cfg_write(A_IRQ_ENABLE, 32'h3C);
    send_word(1'b0, 32'h0000_00FF);
    cfg_read_expect(A_IRQ_ENABLE, 32'h3C);
    cfg_read_expect(A_ERROR, 32'h2);
    cfg_write(A_ERROR, 32'h2);
    send_word(1'b1, header(4'h2, 8'h33, A_IRQ_ENABLE));
    expect_flags(8'h02);
    cfg_read_expect(A_IRQ_ENABLE, 32'h3C);
    cfg_write(A_ERROR, 32'h2);
    cfg_write(A_IRQ_ENABLE, 32'h0);
    cfg_read(A_ID);
    send_word(1'b0, 32'h1);
    drain_answers();
    irq_walk(F_LENGTH);

    // a partial burst, then a burst with extra words that is still processed
    b = random_range(0, CASES - 1);
    load_code(code_of(b));
    send_burst(b, 100);
    expect_flags(8'h02);
    cfg_write(A_ERROR, 32'h2);
    send_burst(b);
    send_word(1'b0, 32'h1);
    send_word(1'b0, 32'h2);
    send_word(1'b0, 32'h3);
    cfg_read_expect(A_ERROR, 32'h2);
    cfg_write(A_ERROR, 32'h2);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(1, b));

    // table word, half order and address wrap
    table_write_word(9'h0AA, 64'h0123_4567_89AB_CDEF);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AB);
    table_read_word(9'h0AA);
    cfg_write(A_TABLE_ADDR, 9'h0AB);
    cfg_write(A_TABLE_HI, 32'hDEAD_BEEF);
    cfg_read_expect(A_ERROR, 32'h40);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AB);
    cfg_write(A_TABLE_LO, 32'h1111_1111);
    cfg_write(A_TABLE_LO, 32'h2222_2222);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AB);
    cfg_write(A_TABLE_HI, 32'h3333_3333);
    cfg_write(A_TABLE_HI, 32'h4444_4444);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AC);
    table_read_word(9'h0AB);
    cfg_write(A_TABLE_ADDR, 9'h1FF);
    cfg_write(A_TABLE_LO, random32());
    cfg_write(A_TABLE_HI, random32());
    cfg_read_expect(A_TABLE_ADDR, 32'h0);
    table_read_word(9'h1FF);
    table_read_word(9'h0AC);
    drain_answers();
    irq_walk(F_ORDER);

    // lock
    cfg_write(A_LOCK, 32'h0);
    cfg_write(A_LOCK, 32'hFFFF_FFFE);
    cfg_read_expect(A_LOCK, 32'h0);
    cfg_read_expect(A_STATUS, status_after(1, b));
    table_write_word(9'h0AC, 64'h5555_6666_7777_8888);
    table_read_word(9'h0AC);
    cfg_write(A_LOCK, 32'h1);
    cfg_read_expect(A_LOCK, 32'h1);
    cfg_read_expect(A_STATUS, status_after(1, b) | 32'h1);
    cfg_write(A_TABLE_HI, 32'hBBBB_BBBB);
    cfg_read_expect(A_ERROR, 32'h08);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AC);
    cfg_write(A_ERROR, 32'h08);
    cfg_write(A_TABLE_ADDR, 9'h0AC);
    cfg_write(A_TABLE_LO, 32'h9999_9999);
    cfg_write(A_TABLE_HI, 32'hAAAA_AAAA);
    cfg_read_expect(A_ERROR, 32'h08);
    cfg_read_expect(A_TABLE_ADDR, 32'h0AC);
    cfg_write(A_TABLE_HI, 32'hCCCC_CCCC);
    cfg_read_expect(A_ERROR, 32'h08);
    cfg_read_expect(A_LOCK, 32'h1);
    table_read_word(9'h0AC);
    cfg_write(A_TABLE_ADDR, 9'h123);
    cfg_read_expect(A_TABLE_ADDR, 32'h123);
    drain_answers();
    irq_walk(F_LOCKED);
    cfg_write(A_IRQ_ENABLE, 32'hFF);
    cfg_write(A_TABLE_LO, 32'h0);
    cfg_write(A_TABLE_HI, 32'h0);
    drain_answers();
    core_cycles(IRQ_LAG + 2);

    // a core reset clears the lock, the flags and the staged half
    reset(1'b1, 1'b0);
    expect_clear_registers();
    table_read_word(9'h0AC);
    cfg_write(A_TABLE_HI, 32'h0);
    cfg_read_expect(A_ERROR, 32'h40);
    table_write_word(9'h0AC, 64'h0000_0001_0000_0002);
    table_read_word(9'h0AC);
    wait_quiet();
  endtask

  task automatic run_table();
    logic [63:0] value;
    int first;
    int second;
    power_up();

    // every word from the reset address on, wrapping back to zero
    for (int address = 0; address < 512; address++) begin
      value = (address % 64) < 54 || (address % 64) == 60 ? table_file[address] : random64();
      cfg_write(A_TABLE_LO, value[31:0]);
      cfg_write(A_TABLE_HI, value[63:32]);
    end
    cfg_read_expect(A_TABLE_ADDR, 32'h0);
    for (int address = 0; address < 512; address++) begin
      table_read_word(address);
      if (address % 64 == 63)
        drain_answers();
    end

    // halves out of order
    cfg_write(A_TABLE_ADDR, 9'h1F7);
    cfg_write(A_TABLE_HI, 32'h0F0F_0F0F);
    cfg_read_expect(A_ERROR, 32'h40);
    cfg_read_expect(A_TABLE_ADDR, 32'h1F7);
    table_read_word(9'h1F7);
    cfg_write(A_ERROR, 32'h40);
    table_write_word(9'h1F7, 64'hFEDC_BA98_7654_3210);
    cfg_write(A_TABLE_HI, 32'h0F0F_0F0F);
    cfg_read_expect(A_ERROR, 32'h40);
    cfg_read_expect(A_TABLE_ADDR, 32'h1F8);
    table_read_word(9'h1F7);
    table_read_word(9'h1F8);
    drain_answers();

    // two bursts on the loaded table
    first = random_range(0, CASES - 1);
    second = (first + random_range(1, CASES - 1)) % CASES;
    send_burst(first);
    send_burst(second);
    wait_quiet();

    // near-silent bursts, for which the weight and whitening shifts are zero
    for (int b = CASES; b < ALL_CASES; b++)
      send_burst(b);
    wait_quiet();
    table_write_reset();
  endtask

  // A core reset in mid-cycle lands in each core cycle around a table write
  // to 0x1C5 in turn. The write may be made or lost, but a partly cleared
  // address can only reach a word whose address bits are a subset of 0x1C5's,
  // so each of those is loaded first and must be kept.
  task automatic table_write_reset();
    int subsets [$];
    int made;
    int lost;
    for (int address = 0; address < 9'h1C5; address++)
      if ((address & ~9'h1C5) == 0)
        subsets.push_back(address);
    foreach (subsets[i])
      table_write_word(subsets[i], random64());
    made = 0;
    lost = 0;

    for (int delay = 0; delay < 24; delay++) begin
      logic [63:0] old_word;
      logic [63:0] new_word;
      west_t data;
      old_word = random64();
      new_word = ~old_word;
      table_write_word(9'h1C5, old_word);
      cfg_write(A_TABLE_ADDR, 9'h1C5);
      cfg_write(A_TABLE_LO, new_word[31:0]);
      drain_answers();

      // the reset, from the core edge after the high half is taken
      mark_fs = -1;
      send_word(1'b1, header(4'h2, 8'(random32()), A_TABLE_HI));
      data = word_of(1'b0, new_word[63:32]);
      data.mark = 1'b1;
      west_queue.push_back(data);
      while (mark_fs < 0)
        @(posedge smp_clk);
      @(posedge core_clk);
      core_cycles(delay);
      wait_until_fs(async_time(now_fs() + core_period_fs * (1 + delay % 3) / 4) - 1000);
      reset_pulse(1'b1, 1'b0, min_reset_ns(), 1'b0, no_words);
      send_idle(SETTLE_SMP_CYCLES);

      // every subset word kept, 0x1C5 old or new
      table_model[9'h1C5] = old_word;
      table_maybe[9'h1C5] = new_word;
      foreach (subsets[i])
        table_read_word(subsets[i]);
      table_read_word(9'h1C5);
      drain_answers();
      if (answer_data_last === new_word[63:32])
        made++;
      else
        lost++;
      table_maybe.delete(9'h1C5);
    end

    // both outcomes show that one reset fell while the write was at the pins
    $display("table write to 0x1C5 made after %0d of %0d core resets", made, made + lost);
    if (made == 0 || lost == 0)
      fail("the core resets did not straddle the table write");
  endtask

  task automatic run_training();
    longint r;
    int b;
    int c;
    int spare;
    power_up();
    b = random_range(0, CASES - 1);
    c = (b + 1) % CASES;
    load_code(code_of(b));
    load_code(code_of(c));
    spare = 64 * code_of(b) + 54;
    table_write_word(spare, 64'h1111_2222_3333_4444);
    table_write_word(spare + 1, 64'h5555_6666_7777_8888);
    table_write_word(spare + 2, 64'h9999_AAAA_BBBB_CCCC);
    table_write_word(spare + 3, 64'hDDDD_EEEE_FFFF_0000);
    cfg_write(A_IRQ_ENABLE, 32'h2C);
    drain_answers();

    // table reads and writes during training
    send_burst_wait(b, r);
    send_idle(1);
    cfg_read_expect(A_STATUS, 32'h4, 32'h0000_0007);
    cfg_write(A_TABLE_ADDR, spare);
    cfg_read_expect(A_TABLE_LO, 32'h0);
    cfg_read_expect(A_TABLE_HI, 32'h0);
    cfg_read_expect(A_ERROR, 32'h20);
    cfg_write(A_TABLE_LO, 32'hCAFE_0001);
    cfg_write(A_TABLE_HI, 32'hCAFE_0002);
    cfg_read_expect(A_STATUS, 32'h6, 32'h0000_0007);
    cfg_read_expect(A_TABLE_ADDR, spare + 1);
    cfg_write(A_TABLE_LO, 32'hBAD0_0001);
    cfg_write(A_TABLE_HI, 32'hBAD0_0002);
    cfg_read_expect(A_ERROR, 32'h24);
    cfg_read_expect(A_TABLE_ADDR, spare + 1);
    cfg_read_expect(A_TABLE_LO, 32'h0);
    drain_west();
    if (core_cycle > r + TRAIN_END_MIN - MARGIN)
      bench_error("training-window accesses took too long");
    wait_cycle(r + TRAIN_END_MAX + MARGIN + 2);
    cfg_read_expect(A_STATUS, 32'h0, 32'h0000_0007);
    cfg_read_expect(A_TABLE_ADDR, spare + 1);
    cfg_write(A_TABLE_HI, 32'h600D_0002);
    cfg_read_expect(A_TABLE_ADDR, spare + 2);
    table_read_word(spare);
    table_read_word(spare + 1);
    cfg_write(A_ERROR, 32'hFF);
    cfg_read_expect(A_ERROR, 32'h0);
    drain_answers();

    // a held write, then the lock, in one training window
    send_burst_wait(c, r);
    send_idle(1);
    cfg_write(A_TABLE_ADDR, spare + 2);
    cfg_write(A_TABLE_LO, 32'h7E57_0003);
    cfg_write(A_TABLE_HI, 32'h7E57_0004);
    cfg_write(A_LOCK, 32'h1);
    cfg_read_expect(A_STATUS, 32'h7, 32'h0000_0007);
    cfg_read_expect(A_LOCK, 32'h1);
    cfg_write(A_TABLE_LO, 32'hBAD0_0003);
    cfg_write(A_TABLE_HI, 32'hBAD0_0004);
    cfg_read_expect(A_ERROR, 32'h08);
    cfg_read_expect(A_TABLE_ADDR, spare + 3);
    drain_west();
    if (core_cycle > r + TRAIN_END_MIN - MARGIN)
      bench_error("training-window accesses took too long");
    wait_cycle(r + TRAIN_END_MAX + MARGIN + 2);
    cfg_read_expect(A_STATUS, 32'h1, 32'h0000_0007);
    table_read_word(spare + 2);
    table_read_word(spare + 3);
    cfg_write(A_TABLE_LO, 32'hBAD0_0005);
    cfg_write(A_TABLE_HI, 32'hBAD0_0006);
    cfg_read_expect(A_ERROR, 32'h08);
    table_read_word(spare + 2);
    wait_quiet();

    // a core reset clears the lock and keeps the table
    reset(1'b1, 1'b0);
    expect_clear_registers();
    table_read_word(spare);
    table_read_word(spare + 2);
    table_write_word(spare + 1, 64'h0BAD_F00D_0BAD_F00D);
    table_read_word(spare + 1);
    send_burst(b);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(1, b));

    // table reads in every cycle around the end of training, with a write
    // held there; reads reach the core every 4.5 cycles, so each burst
    // stretches one sample cycle after its last sample by another half core
    // cycle to move them onto the cycles in between
    for (int shift = 0; shift < 9; shift++) begin
      int reads;
      send_burst_wait(b, r);
      smp_stretch_fs = longint'(shift) * core_period_fs / 2;
      table_write_word(spare + 3, random64());
      cfg_write(A_TABLE_ADDR, spare + 3);
      drain_west();
      if (core_cycle > r + TRAIN_END_MIN - MARGIN - 20)
        bench_error("held write took too long");
      wait_cycle(r + TRAIN_END_MIN - MARGIN - 20);
      reads = (TRAIN_END_MAX - TRAIN_END_MIN + 2 * MARGIN + 40) * 2 / 9;
      for (int i = 0; i < reads; i++)
        cfg_read(i % 2 == 0 ? A_TABLE_LO : A_TABLE_HI);
      wait_quiet();
      cfg_write(A_ERROR, 32'hFF);
      table_read_word(spare + 3);
      cfg_read_expect(A_ERROR, 32'h0);
      drain_answers();
    end
  endtask

  task automatic run_status_flood();
    longint r;
    int b;
    logic [7:0] rotation [8];
    rotation = '{A_ID, A_STATUS, A_ERROR, A_IRQ_ENABLE, A_LOCK, A_TABLE_ADDR, A_TABLE_LO, A_TABLE_HI};
    power_up();
    b = random_range(0, CASES - 1);
    load_code(code_of(b));
    table_write_word(64 * code_of(b) + 62, random64());
    cfg_write(A_TABLE_ADDR, 64 * code_of(b) + 62);
    cfg_write(A_IRQ_ENABLE, 32'hFF);
    drain_answers();
    for (int round = 0; round < 2; round++) begin
      send_burst_wait(b, r);
      wait_cycle(r + HEADER_CYCLE - 160 + round * 20);
      for (int i = 0; i < 110; i++)
        cfg_read(rotation[(i + round) % 8]);
      drain_answers();
      cfg_read_expect(A_ERROR, 32'h0);
      drain_answers();
    end
    wait_quiet();
  endtask

  task automatic run_core_reset();
    longint r;
    int b;
    int c;
    west_t first [$];
    power_up();
    b = random_range(0, CASES - 1);
    c = random_range(0, CASES - 1);
    load_code(code_of(b));
    load_code(code_of(c));

    // registers set before the reset
    cfg_write(A_IRQ_ENABLE, 32'hFF);
    cfg_read(8'h10);
    cfg_write(A_TABLE_ADDR, 9'h1A5);
    cfg_write(A_TABLE_LO, 32'h1234_5678);
    cfg_write(A_LOCK, 32'h1);
    drain_answers();
    core_cycles(IRQ_LAG + 2);

    // mid-burst, with words sent during the reset
    send_burst(b);
    while (west_queue.size() > 300)
      @(posedge smp_clk);
    first.delete();
    first.push_back(read_word(A_STATUS));
    fork
      reset_pulse(1'b1, 1'b0, 12 * SMP_PERIOD_NS, 1'b1, first);
      begin
        repeat (3) @(posedge smp_clk);
        west_queue.delete();
        cfg_read(A_ID);
        send_word(1'b1, header(4'h2, 8'h01, A_LOCK));
        send_word(1'b0, 32'h1);
      end
    join
    cfg_read_expect(A_ERROR, 32'h0);
    cfg_read_expect(A_LOCK, 32'h0);
    cfg_read_expect(A_TABLE_ADDR, 32'h0);
    cfg_write(A_TABLE_HI, 32'h0);
    cfg_read_expect(A_ERROR, 32'h40);
    cfg_write(A_ERROR, 32'h40);
    drain_answers();

    // during processing; the next burst header is the first word after the release
    send_burst_wait(b, r);
    wait_cycle(r + random_range(20, 1200));
    first.delete();
    make_burst(c, BURST_LEN, first);
    reset_pulse(1'b1, 1'b0, min_reset_ns(), 1'b1, first);
    wait_burst(r);

    // in the soft-decision packet, with answers waiting
    wait_cycle(r + HEADER_CYCLE - 40);
    for (int i = 0; i < 8; i++)
      cfg_read(A_ID);
    wait_cycle(r + HEADER_CYCLE + random_range(1, 43));
    first.delete();
    first.push_back(read_word(A_ID));
    reset_pulse(1'b1, 1'b0, min_reset_ns() + 20.0, 1'b1, first);
    expect_clear_registers();
    drain_answers();
    core_cycles(LATENCY);

    // the table is kept and bursts run
    send_burst(c);
    send_burst(b);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(2, b));
    cfg_read_expect(A_ERROR, 32'h0);
  endtask

  // negative phases put the reset around the take of the last sample W: before
  // W, between W and the next smp_clk edge, and while the word crosses
  task automatic run_sample_reset();
    longint r;
    int b;
    int phases [$];
    west_t first [$];
    phases = '{-1, -2, -3, 1, 8, 1300, 1540, 1555, 1556, 1557, 1580, 1599, 1600};
    power_up();
    load_codes_of(0, CASES - 1);

    // registers that a sample reset keeps
    cfg_write(A_IRQ_ENABLE, 32'h82);
    cfg_read(8'h42);
    cfg_write(A_TABLE_ADDR, 9'h03D);
    cfg_write(A_TABLE_LO, 32'h600D_0001);
    drain_answers();

    b = random_range(0, CASES - 1);
    mark_fs = -1;
    send_burst(b);
    foreach (phases[i]) begin
      int next;
      longint last_take;
      next = (b + 1 + i) % CASES;
      if (phases[i] < 0) begin
        while (mark_fs < 0)
          @(posedge smp_clk);
        last_take = mark_fs + smp_period_fs + smp_period_fs / 2;
        case (phases[i])
          -1: wait_until_fs(last_take - 5_000_000);
          -2: wait_until_fs(last_take + 20_000_000);
          default: wait_until_fs(last_take + smp_period_fs + 2 * core_period_fs + core_period_fs / 2);
        endcase
      end else begin
        wait_burst(r);
        if (phases[i] == 1580) begin
          wait_cycle(r + HEADER_CYCLE - 60);
          for (int k = 0; k < 12; k++)
            cfg_read(k % 2 == 0 ? A_STATUS : A_TABLE_ADDR);
        end else begin
          send_burst(next);
        end
        wait_cycle(r + phases[i]);
      end
      mark_fs = -1;
      first.delete();
      make_burst(next, BURST_LEN, first);
      reset_pulse(1'b0, 1'b1, i % 3 == 0 ? min_reset_ns() : min_reset_ns() + random_range(1, 200), 1'b1, first);
      b = next;
    end
    wait_quiet();

    // registers, flags and the staged half are kept
    cfg_read_expect(A_IRQ_ENABLE, 32'h82);
    cfg_read_expect(A_ERROR, 32'h80);
    cfg_read_expect(A_TABLE_ADDR, 32'h03D);
    cfg_write(A_TABLE_HI, 32'h600D_0002);
    cfg_read_expect(A_ERROR, 32'h80);
    table_read_word(9'h03D);
    wait_quiet();
  endtask

  // stale words in the crossing FIFO are odd, so a stale word taken as the
  // data of the LOCK write would set the lock
  task automatic run_stale_fifo();
    west_t first [$];
    power_up();
    for (int i = 0; i < 20; i++)
      cfg_write(A_TABLE_ADDR, 32'hFFFF_FFFF);
    drain_answers();
    for (int step = 0; step < 32; step++) begin
      int fill;
      fill = step % 16;
      while (fill > 0) begin
        if (fill >= 2) begin
          cfg_write(A_TABLE_ADDR, 32'hFFFF_FFFF);
          fill -= 2;
        end else begin
          cfg_read(A_TABLE_ADDR);
          fill -= 1;
        end
      end
      drain_answers();
      send_word(1'b1, header(4'h2, 8'h77, A_LOCK));
      drain_west();
      core_cycles(step % 5);
      #(fs_to_ns(longint'(step) * 1_201_937 % smp_period_fs));
      first.delete();
      first.push_back(word_of(1'b0, 32'h0000_0001));
      if (step % 2 == 1)
        first.push_back(read_word(A_TABLE_ADDR));
      reset_pulse(1'b0, 1'b1, step % 4 == 3 ? min_reset_ns() + 11.3 : min_reset_ns(), 1'b1, first);
      cfg_read_expect(A_STATUS, 32'h0);
      cfg_read_expect(A_ERROR, 32'h0);
      drain_answers();
    end
    cfg_write(A_LOCK, 32'h1);
    cfg_read_expect(A_STATUS, 32'h1);
    wait_quiet();
  endtask

  task automatic random_state(bit allow_lock);
    int ops;
    ops = random_range(3, 10);
    for (int i = 0; i < ops; i++)
      case (random_range(0, 8))
        0: cfg_write(A_IRQ_ENABLE, random32());
        1: cfg_write(A_TABLE_ADDR, random32());
        2: cfg_write(A_TABLE_LO, random32());
        3: cfg_read(8'(random_range(8, 255)));
        4: begin
          cfg_write(A_TABLE_LO, random32());
          cfg_write(A_TABLE_HI, random32());
        end
        5: begin
          cfg_read(A_ID);
          send_word(1'b0, random32());
        end
        6: begin
          cfg_write(A_ERROR, random32());
          cfg_write(8'(random_range(0, 1)), random32());
        end
        7: if (allow_lock && random_range(0, 3) == 0)
             cfg_write(A_LOCK, 32'h1);
        default: cfg_read(8'(random_range(0, 7)));
      endcase
  endtask

  // every reset alone and both together, the later port rising up to three
  // sample cycles after the other, half of the releases next to a sample
  // edge; the packet that the reset cuts must set no flag
  task automatic release_edges_check(int b);
    west_t first [$];
    load_code(code_of(b));
    drain_answers();
    for (int i = 0; i < 60; i++) begin
      int kind;
      real earlier_ns;
      real later_ns;
      random_state(1'b0);
      drain_answers();
      core_cycles(IRQ_LAG + 2);

      // the cut packet
      case (random_range(0, 4))
        0: begin
          send_burst(b, random_range(1, 40));
          drain_west();
        end
        1: begin
          send_word(1'b1, header(4'h2, 8'(random32()), 8'(random_range(2, 7))));
          drain_west();
        end
        2: begin
          int left;
          send_burst(b, random_range(4, 20));
          left = random_range(0, 3);
          while (west_queue.size() > left)
            @(posedge smp_clk);
        end
        3: begin
          cfg_read(A_ID);
          drain_answers();
        end
        default: ;
      endcase

      kind = i % 5;
      earlier_ns = min_reset_ns() + real'(random_range(0, 19231)) / 1000.0;
      if (i % 4 == 1)
        later_ns = edge_length_ns(RESET_SMP_CYCLES + 3 + random_range(0, 2), longint'(random_range(0, 3)) * 250);
      else if (i % 4 == 3)
        later_ns = edge_length_ns(RESET_SMP_CYCLES + 3 + random_range(0, 2),
                                  -longint'(RECOVERY_NS * 1.0e6) - longint'(random_range(1, 4)) * 250);
      else if (kind >= 3)
        later_ns = earlier_ns + real'(random_range(500, 3 * 38462)) / 1000.0;
      else
        later_ns = min_reset_ns() + real'(random_range(0, 38461)) / 1000.0;
      first.delete();
      first.push_back(read_word(A_ERROR));
      first.push_back(read_word(A_STATUS));
      case (kind)
        0: reset_release(1'b1, 1'b0, later_ns, later_ns, 1'b1, first);
        1: reset_release(1'b0, 1'b1, later_ns, later_ns, 1'b1, first);
        2: reset_release(1'b1, 1'b1, later_ns, later_ns, 1'b1, first);
        3: reset_release(1'b1, 1'b1, later_ns, earlier_ns, 1'b1, first);
        default: reset_release(1'b1, 1'b1, earlier_ns, later_ns, 1'b1, first);
      endcase
      cfg_read(A_IRQ_ENABLE);
      cfg_read(A_TABLE_ADDR);
      cfg_read(A_LOCK);
      drain_answers();
    end
    load_code(code_of(b));
    send_burst(b);
    wait_quiet();
  endtask

  task automatic run_reset_min();
    longint r;
    int b;
    west_t first [$];
    power_up();
    b = random_range(0, CASES - 1);
    release_edges_check(b);

    // a reset asserted in each core cycle of one word's crossing
    for (int mode = 0; mode < 3; mode++)
      for (int k = -2; k < 12; k++) begin
        longint take;
        random_state(1'b1);
        drain_answers();
        @(posedge smp_clk);
        take = now_fs() + smp_period_fs;
        cfg_read(A_ID);
        wait_until_fs(take + longint'(k) * core_period_fs + longint'(random_range(0, int'(core_period_fs / 1000) - 1)) * 1000);
        first.delete();
        first.push_back(read_word(A_STATUS));
        if (mode == 2 && k % 2 == 0) begin
          real gap;
          gap = real'(random_range(1, 3 * int'(SMP_PERIOD_NS)));
          if (k % 4 == 0)
            reset_release(1'b1, 1'b1, min_reset_ns() + gap, min_reset_ns(), 1'b1, first);
          else
            reset_release(1'b1, 1'b1, min_reset_ns(), min_reset_ns() + gap, 1'b1, first);
        end else begin
          reset_pulse(mode != 1, mode != 0, min_reset_ns(), 1'b1, first);
        end
        cfg_read(A_ERROR);
        cfg_read(A_IRQ_ENABLE);
        cfg_read(A_TABLE_ADDR);
        cfg_read(A_LOCK);
        drain_answers();
        core_cycles(IRQ_LAG + 2);
      end

    // from traffic in flight, alone and together
    for (int i = 0; i < 6; i++) begin
      int mode;
      mode = i % 3;
      random_state(1'b0);
      drain_answers();
      if (lock)
        reset(1'b1, 1'b0);
      if (i < 3) begin
        table_write_word(64 * code_of(b) + 61, random64());
        load_code(code_of(b));
        drain_answers();
        send_burst_wait(b, r);
        wait_cycle(r + random_range(10, LATENCY + 10));
      end else begin
        send_burst(b, random_range(1, 600));
        core_cycles(random_range(0, 40));
      end
      reset(mode != 1, mode != 0);
      cfg_read(A_STATUS);
      cfg_read(A_ERROR);
      cfg_read(A_TABLE_ADDR);
      wait_quiet();
    end
    if (lock)
      reset(1'b1, 1'b0);
    load_code(code_of(b));
    send_burst(b);
    wait_quiet();
  endtask

  task automatic run_bist();
    longint r;
    int b;
    int c;
    longint started;
    longint march;
    power_up();
    b = random_range(0, CASES - 1);
    c = (b + 3) % CASES;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      table_write_word(1 << bit_index, random64());
      table_write_word(511 ^ (1 << bit_index), random64());
    end
    load_code(code_of(b));
    drain_answers();

    // bist_start alone does nothing
    send_burst_wait(b, r);
    wait_cycle(r + 200);
    pulse_bist_start(4);
    wait_quiet();

    // a short bist_mode pulse without a test loses the running burst and
    // keeps everything else, in each stage of the schedule
    cfg_write(A_IRQ_ENABLE, 32'h96);
    cfg_write(A_TABLE_ADDR, 9'h0F3);
    for (int stage = 0; stage < 5; stage++) begin
      int first_cycle [5];
      int last_cycle [5];
      first_cycle = '{8, 1232, 1400, 1472, 1556};
      last_cycle = '{1224, 1399, 1471, 1543, 1599};
      send_burst_wait(b, r);
      wait_cycle(r + random_range(first_cycle[stage], last_cycle[stage]));
      set_bist_mode(1'b1);
      core_cycles(random_range(1, 12));
      set_bist_mode(1'b0);
      wait_cycle(r + LATENCY + 20);
      cfg_read_expect(A_IRQ_ENABLE, 32'h96);
      cfg_read_expect(A_TABLE_ADDR, 32'h0F3);
      cfg_read_expect(A_ERROR, 32'h0);
    end
    send_burst(b);
    wait_quiet();
    cfg_write(A_IRQ_ENABLE, 32'h0);

    // entry in mid-burst, with the next burst arriving
    send_burst_wait(b, r);
    send_burst(c);
    wait_cycle(r + random_range(300, 1400));
    set_bist_mode(1'b1);
    core_cycles(20);
    cfg_read(A_ID);
    pulse_bist_start(2);
    started = core_cycle;
    while (bist_done !== 1'b1 && core_cycle < started + 400_000)
      @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("memory test did not finish");
    march = core_cycle - started;
    $display("memory test took %0d cycles", march);
    core_cycles(50);

    // exit in mid-burst, then a core reset and a table load
    send_burst(b);
    while (west_queue.size() > 300)
      @(posedge smp_clk);
    set_bist_mode(1'b0);
    core_cycles(30);
    reset_pulse(1'b1, 1'b0, min_reset_ns(), 1'b1, no_words);
    send_idle(SETTLE_SMP_CYCLES);
    for (int i = 0; i < 512; i++) begin
      table_known[i] = 1'b0;
      table_march[i] = 1'b1;
    end
    expect_clear_registers();

    // the march leaves all-zero or all-one words in the table
    table_read_word(0);
    table_read_word(511);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      table_read_word(1 << bit_index);
      table_read_word(511 ^ (1 << bit_index));
    end
    table_read_word(64 * code_of(b) + random_range(0, 53));
    drain_answers();
    load_code(code_of(b));
    load_code(code_of(c));
    send_burst(c);
    send_burst(b);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(2, b));

    // bist_mode held longer than a march does not start one
    wait_quiet();
    set_bist_mode(1'b1);
    core_cycles(int'(march) + 200);
    pulse_bist_start(1);
    started = core_cycle;
    while (bist_done !== 1'b1 && core_cycle < started + 400_000)
      @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("second memory test did not finish");
    core_cycles(20);
    set_bist_mode(1'b0);
    core_cycles(20);
    reset(1'b1, 1'b0);
    expect_clear_registers();

    // bist_mode falls in mid-march, then while the last reads drain, so
    // neither test ends and bist_done stays low. The drain takes the last
    // seven cycles or so before bist_done, and march - 6 is near its middle.
    for (int abort = 0; abort < 2; abort++) begin
      set_bist_mode(1'b1);
      core_cycles(20);
      pulse_bist_start(2);
      started = core_cycle;
      wait_cycle(started + (abort == 0 ? random_range(100, int'(march) - 100) : march - 6));
      set_bist_mode(1'b0);
      core_cycles(20);
      reset(1'b1, 1'b0);
      for (int i = 0; i < 512; i++) begin
        table_known[i] = 1'b0;
        table_march[i] = 1'b0;
      end
      expect_clear_registers();
    end
    stuck_bits();
    load_code(code_of(b));
    send_burst(b);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(1, b));
  endtask

  // a stuck read data bit in each macro that +stuck_macro names, 0 to 6 or all
  task automatic stuck_bits();
    string which;
    int macros [$];
    int width [7];
    int first_value;
    width = '{64, 64, 64, 16, 16, 64, 64};
    if (!$value$plusargs("stuck_macro=%s", which))
      return;
    if (which == "all") begin
      for (int m = 0; m < 7; m++)
        macros.push_back(m);
    end else if (which.len() == 1 && which[0] >= "0" && which[0] <= "6") begin
      macros.push_back(which.atoi());
    end else begin
      $display("BENCH FAIL: +stuck_macro=%s names no macro", which);
      $finish;
    end
    first_value = random_range(0, 1);
    drain_answers();

    foreach (macros[i]) begin
      int m;
      int index;
      int value;
      int expected;
      longint started;
      m = macros[i];
      index = random_range(0, width[m] - 1);
      value = (first_value + i) % 2;
      expected = m;
      void'($value$plusargs("stuck_bit=%d", index));
      void'($value$plusargs("stuck_value=%d", value));
      void'($value$plusargs("stuck_expect=%d", expected));
      if (index < 0 || index >= width[m] || value < 0 || value > 1 || expected < 0 || expected > 6) begin
        $display("BENCH FAIL: stuck bit %0d at %0d in macro %0d, expected macro %0d, is out of range",
                 index, value, m, expected);
        $finish;
      end
      $display("macro %0d: data bit %0d stuck at %0d", m, index, value);

      set_bist_mode(1'b1);
      core_cycles(20);
      sadr_macro_pkg::stuck_macro = m;
      sadr_macro_pkg::stuck_bit = index;
      sadr_macro_pkg::stuck_value = value[0];
      sadr_macro_pkg::stuck_placed = 0;
      sadr_macro_pkg::stuck_armed = 1'b1;
      @(negedge core_clk);
      if (sadr_macro_pkg::stuck_placed != 1)
        fail($sformatf("stuck bit placed in %0d macros for macro %0d", sadr_macro_pkg::stuck_placed, m));
      fail_expected = 7'(1 << expected);
      pulse_bist_start(2);
      started = core_cycle;
      while (bist_done !== 1'b1 && core_cycle < started + 400_000)
        @(posedge core_clk);
      if (bist_done !== 1'b1)
        fail($sformatf("memory test with a stuck bit in macro %0d did not finish", m));
      core_cycles(20);
      set_bist_mode(1'b0);
      core_cycles(BIST_CLEAR + 4);
      sadr_macro_pkg::stuck_armed = 1'b0;
      fail_expected = '0;

      reset(1'b1, 1'b0);
      for (int address = 0; address < 512; address++) begin
        table_known[address] = 1'b0;
        table_march[address] = 1'b1;
      end
      expect_clear_registers();
      drain_answers();
    end
  endtask

  // words beyond the crossing FIFO and answers beyond the status queue are
  // dropped, so every read of the overrun may go unanswered
  task automatic run_overrun();
    longint r;
    int b;
    logic [7:0] rotation [3];
    rotation = '{A_ID, A_IRQ_ENABLE, A_TABLE_ADDR};
    power_up();
    b = random_range(0, CASES - 1);
    load_code(code_of(b));
    cfg_write(A_TABLE_ADDR, 9'h1C3);
    cfg_write(A_IRQ_ENABLE, 32'h01);
    drain_answers();

    send_burst_wait(b, r);
    wait_cycle(r + HEADER_CYCLE - 60);
    @(posedge smp_clk);
    overrun = 1'b1;
    set_flag(F_FIFO, 1'b0);
    set_flag(F_STATUS, 1'b0);
    half_smp_ns = fs_to_ns(core_period_fs / 6 / 500 * 500);
    for (int i = 0; i < 300; i++)
      cfg_read(rotation[i % 3]);
    while (west_queue.size() != 0)
      @(posedge smp_clk);
    @(posedge smp_clk);
    half_smp_ns = fs_to_ns(smp_period_fs / 2);
    @(posedge smp_clk);
    @(posedge smp_clk);
    overrun = 1'b0;
    drain_answers();

    // the overrun must have set FIFO
    flags[F_FIFO] = 1'b1;
    flags_known[F_FIFO] = 1'b1;
    update_irq();
    cfg_read_expect(A_ERROR, 32'h01, 32'h01);
    cfg_write(A_ERROR, 32'hFF);
    cfg_read_expect(A_ERROR, 32'h00);
    cfg_read_expect(A_TABLE_ADDR, 32'h1C3);
    drain_answers();
    send_burst(b);
    wait_quiet();
  endtask

  // the sample reset is released alone, at least 1 ns after an edge and 2 ns
  // before the next, and the write header must be taken at that next edge.
  // Each round draws its release phase from its own quarter of that span.
  task automatic run_scan_reset();
    west_t first [$];
    longint start;
    power_up();
    cfg_read_expect(A_ID, ID_VALUE);
    drain_answers();

    for (int round = 0; round < 4; round++) begin
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] expected;
      real core_ns;
      real smp_ns;
      longint core_fs;
      longint span_fs;
      longint offset_fs;
      int edges;

      // nonzero, so a dropped write reads back as the reset value
      address = round % 2 == 0 ? A_TABLE_ADDR : A_IRQ_ENABLE;
      value = random32();
      if (address == A_TABLE_ADDR) begin
        value[8:0] = 9'(random_range(1, 511));
        expected = {23'h0, value[8:0]};
      end else begin
        value[7:0] = 8'(random_range(1, 255));
        expected = {24'h0, value[7:0]};
      end
      first.delete();
      first.push_back(word_of(1'b1, header(4'h2, 8'(random32()), address)));
      first.push_back(word_of(1'b0, value));
      first.push_back(read_expect_word(address, expected));
      first.push_back(read_expect_word(A_ERROR, 32'h0));

      // release times
      @(negedge smp_clk);
      start = async_time(now_fs() + 1000);
      core_ns = min_reset_ns() + real'(random_range(0, 38461)) / 1000.0;
      core_fs = clear_of_recovery(async_time(start + longint'(core_ns * 1.0e6)));
      edges = int'((core_fs - smp_edge_fs) / smp_period_fs) + 1 + RESET_SMP_CYCLES + random_range(0, 2);
      span_fs = smp_period_fs - 3_000_000;
      offset_fs = longint'(random_range(0, int'(span_fs / 1000) - 1)) * 1000;
      offset_fs = 1_000_000 + (longint'(round) * span_fs + offset_fs) / 4;
      smp_ns = edge_length_ns(edges, offset_fs);
      if (trace)
        $display("%0.3f ns: scan round %0d, sample release %0.3f ns after an edge", $realtime, round,
                 fs_to_ns(offset_fs));

      fork
        reset_release(1'b1, 1'b1, core_ns, smp_ns, 1'b0, first);
        begin
          wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
          scan_mode = 1'b1;
        end
        begin
          @(negedge core_clk);
          while (answers.size() == 0) begin
            if (out_valid !== 1'b0)
              fail($sformatf("out_valid high before the read of scan round %0d was taken", round));
            @(negedge core_clk);
          end
        end
      join
      drain_answers();
      core_cycles(IRQ_LAG + 2);
    end

    // a read in the first FIFO word
    first.delete();
    first.push_back(read_expect_word(A_ID, ID_VALUE));
    reset_pulse(1'b1, 1'b0, min_reset_ns(), 1'b1, first);
    drain_answers();
    core_cycles(IRQ_LAG + 2);

    // The core clock is held from before a core reset until after its release,
    // so only the reset itself can clear the synchronized write pointer. The
    // read that was answered must not be read again.
    @(negedge core_clk);
    core_clock_held = 1'b1;
    reset_pulse(1'b1, 1'b0, min_reset_ns() + real'(random_range(0, 38461)) / 1000.0, 1'b0, no_words);
    @(posedge smp_clk);
    core_clock_held = 1'b0;
    core_cycles(2 * ANSWER_WAIT);
    send_idle(SETTLE_SMP_CYCLES);
    cfg_read_expect(A_ERROR, 32'h0);
    cfg_read_expect(A_ID, ID_VALUE);
    drain_answers();

    // each reset alone and both together, with the west stream idle
    for (int i = 0; i < 6; i++) begin
      random_state(1'b0);
      drain_answers();
      core_cycles(IRQ_LAG + 2);
      reset_pulse(i % 3 != 1, i % 3 != 0, min_reset_ns() + real'(random_range(0, 40)), 1'b0, no_words);
      send_idle(RELEASE_EDGES + 1);
      cfg_read(A_STATUS);
      cfg_read(A_ERROR);
      cfg_read(A_IRQ_ENABLE);
      cfg_read(A_TABLE_ADDR);
      cfg_read(A_LOCK);
      drain_answers();
      core_cycles(IRQ_LAG + 2);
    end

    // back to functional mode, where the first two words are dropped again
    first.delete();
    first.push_back(read_expect_word(A_ID, ID_VALUE));
    first.push_back(read_expect_word(A_ERROR, 32'h0));
    start = async_time(now_fs() + 1000);
    fork
      reset_pulse(1'b1, 1'b1, min_reset_ns() + real'(random_range(0, 38461)) / 1000.0, 1'b1, first);
      begin
        wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
        scan_mode = 1'b0;
      end
    join
    expect_clear_registers();
    cfg_write(A_TABLE_ADDR, 9'h0C5);
    cfg_read_expect(A_TABLE_ADDR, 32'h0C5);
    drain_answers();

    // a sample reset alone releases through its synchronizer again
    first.delete();
    first.push_back(read_expect_word(A_TABLE_ADDR, 32'h0C5));
    first.push_back(read_expect_word(A_ERROR, 32'h0));
    reset_pulse(1'b0, 1'b1, min_reset_ns() + real'(random_range(0, 38461)) / 1000.0, 1'b1, first);
    drain_answers();
  endtask

  // with scan_mode high the march does not reach the macros, whose A_BIST_EN
  // must stay low, and each wrapper compares the word that its macro last read
  // and still holds with both march values, so every fail bit is set; two
  // bursts and a table read give every macro such a word before the test
  task automatic run_bist_scan_mode();
    int b;
    int c;
    int word_address;
    int cleared;
    longint start;
    longint started;
    longint window_start;
    longint window_edges;
    power_up();
    b = random_range(0, CASES - 1);
    c = (b + random_range(1, CASES - 1)) % CASES;
    load_code(code_of(b));
    load_code(code_of(c));
    drain_answers();

    // a functional read at every macro, both sample banks included
    send_burst(b);
    send_burst(c);
    wait_quiet();
    word_address = 64 * code_of(b) + random_range(0, 53);
    table_read_word(word_address);
    drain_answers();

    // scan_mode rises while both resets are low
    start = async_time(now_fs() + 1000);
    fork
      reset(1'b1, 1'b1);
      begin
        wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
        scan_mode = 1'b1;
        sadr_macro_pkg::bist_en_low_edges = '{default: 0};
        sadr_macro_pkg::bist_en_low = 1'b1;
        window_start = core_cycle;
      end
    join
    expect_clear_registers();
    drain_answers();

    // memory test
    set_bist_mode(1'b1);
    core_cycles(20);
    fail_expected = '1;
    pulse_bist_start(2);
    started = core_cycle;
    while (bist_done !== 1'b1 && core_cycle < started + 400_000)
      @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("memory test in scan_mode did not finish");
    $display("memory test in scan_mode took %0d cycles, bist_fail %b", core_cycle - started, bist_fail);
    core_cycles(20);

    // fail bits held until the clear edge
    set_bist_mode(1'b0);
    cleared = 0;
    for (int edge_count = 1; edge_count <= BIST_CLEAR && cleared == 0; edge_count++) begin
      @(negedge core_clk);
      if (bist_fail === 7'd0)
        cleared = edge_count;
      else if (bist_fail !== fail_expected)
        fail($sformatf("bist_fail %b at core edge %0d after bist_mode fell", bist_fail, edge_count));
    end
    if (cleared == 0)
      fail($sformatf("bist_fail still set %0d core edges after bist_mode fell", BIST_CLEAR));
    else if (cleared != BIST_CLEAR_EDGE)
      fail($sformatf("bist_fail cleared at core edge %0d after bist_mode fell, expected %0d", cleared, BIST_CLEAR_EDGE));
    else
      $display("bist_fail cleared at core edge %0d after bist_mode fell", cleared);
    fail_expected = '0;

    // scan_mode falls while both resets are low
    start = async_time(now_fs() + 1000);
    fork
      reset(1'b1, 1'b1);
      begin
        wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
        sadr_macro_pkg::bist_en_low = 1'b0;
        scan_mode = 1'b0;
        window_edges = core_cycle - window_start;
      end
    join
    foreach (sadr_macro_pkg::bist_en_low_edges[m])
      if (sadr_macro_pkg::bist_en_low_edges[m] != window_edges)
        fail($sformatf("macro %0d checked A_BIST_EN at %0d of %0d core edges in scan_mode", m,
                       sadr_macro_pkg::bist_en_low_edges[m], window_edges));
    $display("A_BIST_EN low at all seven macros for %0d core edges in scan_mode", window_edges);
    expect_clear_registers();

    // the table kept its words, then a table load and a burst
    table_read_word(word_address);
    drain_answers();
    load_code(code_of(b));
    send_burst(b);
    wait_quiet();
    cfg_read_expect(A_STATUS, status_after(1, b));
  endtask

  // figures and verdict
  bit figures_printed = 1'b0;

  function automatic void print_figures();
    longint low;
    longint high;
    if (figures_printed)
      return;
    figures_printed = 1'b1;
    if (latencies.size() != 0) begin
      low = latencies[0];
      high = latencies[0];
      foreach (latencies[i]) begin
        if (latencies[i] < low)
          low = latencies[i];
        if (latencies[i] > high)
          high = latencies[i];
      end
      $display("FIGURE latency_min_cycles %0d", low);
      $display("FIGURE latency_max_cycles %0d", high);
    end
    if (test_name == "workload" && latencies.size() == CASES)
      $display("FIGURE burst_period_ns %0.3f", fs_to_ns(last_word_fs[CASES - 1] - last_word_fs[0]) / (CASES - 1));
  endfunction

  task automatic finish_run();
    wait_quiet();
    core_cycles(20);
    print_figures();
    foreach (latencies[i])
      if (latencies[i] != LATENCY)
        fail($sformatf("latency %0d cycles, expected %0d", latencies[i], LATENCY));
    if (test_name == "workload" && latencies.size() != CASES)
      fail($sformatf("%0d soft-decision packets measured, expected %0d", latencies.size(), CASES));
    $display("%0d packet words and %0d status answers checked, %0d west words dropped in reset, %0.3f us simulated",
             packet_words_checked, answers_checked, dropped_words, fs_to_ns(now_fs()) / 1000.0);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.547;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random32());
    core_period_fs = longint'(core_period_ns * 1000.0) * 1000;
    smp_period_fs = longint'(SMP_PERIOD_NS * 1000.0) * 1000;
    half_core_ns = fs_to_ns(core_period_fs / 2);
    half_smp_ns = fs_to_ns(smp_period_fs / 2);
    smp_offset_fs = longint'(random_range(1, int'(core_period_fs / 1000) - 1)) * 1000 + 250;
    #0.000001;
    if (now_fs() == 0) begin
      $display("BENCH FAIL: the bench needs a time precision of 1 fs");
      $finish;
    end
    clocks_ready = 1'b1;
    load_cases();
    $display("test %s seed %0d core period %0.3f ns sample clock offset %0.6f ns",
             test_name, seed, core_period_ns, fs_to_ns(smp_offset_fs));
    $display("- LANES %0d, training ends at schedule cycle %0d", LANES, TRAIN_END);
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "table": run_table();
      "training": run_training();
      "status_flood": run_status_flood();
      "core_reset": run_core_reset();
      "sample_reset": run_sample_reset();
      "stale_fifo": run_stale_fifo();
      "reset_min": run_reset_min();
      "bist": run_bist();
      "overrun": run_overrun();
      "scan_reset": run_scan_reset();
      "bist_scan_mode": run_bist_scan_mode();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // a second run in the same simulation, since sign-off takes twelve runs at most
    if ($value$plusargs("then=%s", then_name)) begin
      wait_quiet();
      $display("then test %s", then_name);
      if (then_name == "bist_scan_mode")
        run_bist_scan_mode();
      else begin
        $display("BENCH FAIL: unknown test %s", then_name);
        $finish;
      end
    end
    finish_run();
  end

  initial begin
    #1;
    while (fs_to_ns(now_fs()) < watchdog_ns)
      #10000;
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
