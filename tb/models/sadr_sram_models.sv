module sadr_sram_model #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]     A_DIN,
  input  wire                 A_DLY,
  output wire [WIDTH-1:0]     A_DOUT,
  input  wire [WIDTH-1:0]     A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]     A_BIST_DIN,
  input  wire [WIDTH-1:0]     A_BIST_BM
);
  localparam string NAMES [7] = '{"u_sample_bank0", "u_sample_bank1", "u_coef_table", "u_white_left",
                                  "u_white_right", "u_survivor_left", "u_survivor_right"};

  wire [WIDTH-1:0] array_dout;
  wire [WIDTH-1:0] stuck;
  int index = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(ADDR_BITS)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(array_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  function automatic bit contains(string text, string name);
    for (int i = 0; i + name.len() <= text.len(); i++)
      if (text.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // the macro number comes from the wrapper's instance name, which the
  // netlists keep, so that the bench can name a macro without reaching inside
  initial begin
    string path;
    path = $sformatf("%m");
    foreach (NAMES[m])
      if (contains(path, NAMES[m]))
        index = m;
  end

  // stuck bit
  always @(sadr_macro_pkg::stuck_armed)
    if (sadr_macro_pkg::stuck_armed && sadr_macro_pkg::stuck_macro == index)
      sadr_macro_pkg::stuck_placed++;

  assign stuck = sadr_macro_pkg::stuck_armed && sadr_macro_pkg::stuck_macro == index ?
                 WIDTH'(1) << sadr_macro_pkg::stuck_bit : '0;
  assign A_DOUT = sadr_macro_pkg::stuck_value ? array_dout | stuck : array_dout & ~stuck;

  // both enables low at the edges either side of an A_BIST_EN change, judged
  // from the bench's first reset on, since a random start state may break it
  logic bist_en_last = 1'b0;
  logic access_last = 1'b0;
  bit seen = 1'b0;

  always @(posedge A_CLK) begin
    if (sadr_macro_pkg::checks_on && seen && A_BIST_EN !== bist_en_last && (access_last || A_MEN || A_BIST_MEN)) begin
      $display("BENCH FAIL: %m: A_BIST_EN changed to %b next to an access at %0.3f ns", A_BIST_EN, $realtime);
      $finish;
    end
    bist_en_last <= A_BIST_EN;
    access_last <= A_MEN | A_BIST_MEN;
    seen <= sadr_macro_pkg::checks_on;
  end

  // A_BIST_EN low at every edge while the bench asks for it, with the edges
  // counted per macro so that the bench sees that every macro was checked
  always @(posedge A_CLK)
    if (sadr_macro_pkg::bist_en_low) begin
      if (A_BIST_EN !== 1'b0) begin
        $display("BENCH FAIL: %m: A_BIST_EN is %b at %0.3f ns, where it must stay low", A_BIST_EN, $realtime);
        $finish;
      end
      if (index >= 0)
        sadr_macro_pkg::bist_en_low_edges[index]++;
    end

  // inputs held between rising A_CLK edges while a write is enabled
  // only the coefficient table must keep its words through a core reset. the working memories are written
  // again before they are read, so a write that a reset cuts short is harmless there and is not judged
  bit guarded;

  initial begin
    string path;
    path = $sformatf("%m");
    guarded = 1'b0;
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_coef_table")
        guarded = 1'b1;
  end

  typedef struct packed {
    logic                 men;
    logic                 wen;
    logic                 ren;
    logic [ADDR_BITS-1:0] addr;
    logic [WIDTH-1:0]     din;
    logic [WIDTH-1:0]     bm;
  } port_t;

  port_t port;
  port_t bist_port;
  port_t port_last;
  port_t bist_port_last;
  logic port_bist_en_last;
  realtime edge_time = 0.0;
  int moves = 0;
  string pins;

  assign port = '{A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM};
  assign bist_port = '{A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

  function automatic string moved(port_t was, port_t now, string prefix);
    string names;
    names = "";
    if (was.men !== now.men) names = {names, " ", prefix, "MEN"};
    if (was.wen !== now.wen) names = {names, " ", prefix, "WEN"};
    if (was.ren !== now.ren) names = {names, " ", prefix, "REN"};
    if (was.addr !== now.addr) names = {names, " ", prefix, "ADDR"};
    if (was.din !== now.din) names = {names, " ", prefix, "DIN"};
    if (was.bm !== now.bm) names = {names, " ", prefix, "BM"};
    return names;
  endfunction

  function automatic logic write_of(logic bist_en, port_t functional, port_t test);
    return bist_en ? test.men & test.wen : functional.men & functional.wen;
  endfunction

  always @(posedge A_CLK)
    edge_time = $realtime;

  // an unknown enable counts as low, so moves out of the start state pass
  always @(port or bist_port or A_BIST_EN) begin
    pins = moved(port_last, port, "A_");
    if (A_BIST_EN === 1'b1)
      pins = {pins, moved(bist_port_last, bist_port, "A_BIST_")};
    if (guarded && seen && pins != "" && $realtime != edge_time &&
        (write_of(port_bist_en_last, port_last, bist_port_last) === 1'b1 ||
         write_of(A_BIST_EN, port, bist_port) === 1'b1)) begin
      moves++;
      if (moves <= 5)
        $display("ERROR %m:%s changed at %0.3f ns, between A_CLK edges with a write enabled", pins, $realtime);
    end
    port_last = port;
    bist_port_last = bist_port;
    port_bist_en_last = A_BIST_EN;
  end

  final
    if (moves != 0)
      $display("BENCH FAIL: %m: %0d input changes between A_CLK edges with a write enabled", moves);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sadr_sram_model #(.WIDTH(64), .ADDR_BITS(9)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);
  sadr_sram_model #(.WIDTH(16), .ADDR_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sadr_sram_model #(.WIDTH(64), .ADDR_BITS(6)) u_model (.*);
endmodule
