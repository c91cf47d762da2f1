module sadr_regmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_write,
  input  logic        cmd_read,
  input  logic [7:0]  cmd_addr,
  input  logic [7:0]  cmd_tag,
  input  logic [31:0] cmd_data,
  input  logic        fifo_error,
  input  logic        length_error,
  input  logic        request_error,
  input  logic        train_active,
  input  logic        train_done,
  input  logic [2:0]  tau,
  input  logic        burst_sent,
  output logic        tbl_men,
  output logic        tbl_wen,
  output logic        tbl_ren,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic [63:0] tbl_rdata,
  output logic        answer_push,
  output logic [7:0]  answer_tag,
  output logic [7:0]  answer_addr,
  output logic [31:0] answer_data,
  input  logic        answer_full,
  output logic [2:0]  last_tau,
  output logic        irq
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_LOCK = 8'h04;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h05;
  localparam logic [7:0] ADDR_TABLE_LO = 8'h06;
  localparam logic [7:0] ADDR_TABLE_HI = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h5AD2_0001;

  localparam int FLAG_FIFO = 0;
  localparam int FLAG_LENGTH = 1;
  localparam int FLAG_HELD = 2;
  localparam int FLAG_LOCKED = 3;
  localparam int FLAG_STATUS = 4;
  localparam int FLAG_BUSY = 5;
  localparam int FLAG_ORDER = 6;
  localparam int FLAG_REQUEST = 7;

  logic [7:0]  error;
  logic [7:0]  irq_enable;
  logic        lock;
  logic [8:0]  table_addr;
  logic [31:0] staged_low;
  logic        staged;
  logic        held;
  logic [8:0]  held_addr;
  logic [63:0] held_data;
  logic [15:0] bursts;

  logic        pending;
  logic        pending_write;
  logic        pending_high;
  logic [7:0]  pending_tag;
  logic [8:0]  pending_addr;
  logic [63:0] pending_data;

  logic        read_wait;
  logic        read_return;
  logic        read_high;
  logic        return_high;
  logic [7:0]  read_tag;
  logic [7:0]  return_tag;
  logic [63:0] table_word;
  logic        from_table;
  logic [7:0]  status_tag;
  logic [7:0]  status_addr;
  logic [31:0] status_data;

  logic        listed;
  logic        table_read;
  logic        table_write;
  logic        write_refused;
  logic        new_op;
  logic        new_write;
  logic        hold_write;
  logic        launch_held;
  logic        launch_pending;
  logic        launch_new;
  logic        immediate_answer;
  logic [31:0] read_value;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;

  assign listed = cmd_addr <= ADDR_TABLE_HI;
  assign table_read = cmd_read && (cmd_addr == ADDR_TABLE_LO || cmd_addr == ADDR_TABLE_HI);
  assign table_write = cmd_write && cmd_addr == ADDR_TABLE_HI;

  // a refused high-half write changes neither the staged half nor the address
  assign write_refused = lock || !staged || (train_active && held);
  assign new_write = table_write && !write_refused && !train_active;
  assign hold_write = table_write && !write_refused && train_active;
  assign new_op = new_write || (table_read && !train_active);

  // table port: a held write goes first once training has ended, so a later
  // request waits one cycle in the pending slot
  assign launch_held = held && !train_active;
  assign launch_pending = pending && !launch_held && !train_active;
  assign launch_new = new_op && !launch_held && !pending;

  always_comb begin
    case (cmd_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {bursts, 5'd0, last_tau, 5'd0, train_active, held, lock};
      ADDR_ERROR: read_value = {24'd0, error};
      ADDR_IRQ_ENABLE: read_value = {24'd0, irq_enable};
      ADDR_LOCK: read_value = {31'd0, lock};
      ADDR_TABLE_ADDR: read_value = {23'd0, table_addr};
      default: read_value = '0;
    endcase
  end

  assign immediate_answer = cmd_read && !(table_read && !train_active);

  always_comb begin
    error_set = '0;
    error_set[FLAG_FIFO] = fifo_error;
    error_set[FLAG_LENGTH] = length_error;
    error_set[FLAG_REQUEST] = request_error || ((cmd_read || cmd_write) && !listed);
    error_set[FLAG_BUSY] = table_read && train_active;
    if (table_write) begin
      if (lock) begin
        error_set[FLAG_LOCKED] = 1'b1;
      end else if (!staged) begin
        error_set[FLAG_ORDER] = 1'b1;
      end else if (train_active && held) begin
        error_set[FLAG_HELD] = 1'b1;
      end
    end
    if ((immediate_answer || read_return) && answer_full) begin
      error_set[FLAG_STATUS] = 1'b1;
    end
  end

  assign error_clear = (cmd_write && cmd_addr == ADDR_ERROR) ? cmd_data[7:0] : 8'd0;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq_enable <= '0;
      lock <= 1'b0;
      table_addr <= '0;
      staged_low <= '0;
      staged <= 1'b0;
      bursts <= '0;
      last_tau <= '0;
      irq <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      irq <= |(error & irq_enable);
      if (cmd_write && cmd_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= cmd_data[7:0];
      end
      if (cmd_write && cmd_addr == ADDR_LOCK && cmd_data[0]) begin
        lock <= 1'b1;
      end
      if (cmd_write && cmd_addr == ADDR_TABLE_ADDR) begin
        table_addr <= cmd_data[8:0];
      end else if (new_write || hold_write) begin
        table_addr <= table_addr + 9'd1;
      end
      if (cmd_write && cmd_addr == ADDR_TABLE_LO) begin
        staged_low <= cmd_data;
        staged <= 1'b1;
      end else if (new_write || hold_write) begin
        staged <= 1'b0;
      end
      if (burst_sent) begin
        bursts <= bursts + 16'd1;
      end
      if (train_done) begin
        last_tau <= tau;
      end
    end
  end

  // held write and pending slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_high <= 1'b0;
      pending_tag <= '0;
      pending_addr <= '0;
      pending_data <= '0;
    end else begin
      if (hold_write) begin
        held <= 1'b1;
        held_addr <= table_addr;
        held_data <= {cmd_data, staged_low};
      end else if (launch_held) begin
        held <= 1'b0;
      end
      if (new_op && !launch_new) begin
        pending <= 1'b1;
        pending_write <= new_write;
        pending_high <= cmd_addr == ADDR_TABLE_HI;
        pending_tag <= cmd_tag;
        pending_addr <= table_addr;
        pending_data <= {cmd_data, staged_low};
      end else if (launch_pending) begin
        pending <= 1'b0;
      end
    end
  end

  // table port
  // no asynchronous reset here, because a core reset must leave the table intact: a clear in mid-cycle would
  // change the macro's inputs inside its hold time and could write a partly cleared word to another address.
  // the enables clear at the first edge with the reset low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_men <= 1'b0;
      tbl_wen <= 1'b0;
      tbl_ren <= 1'b0;
    end else begin
      tbl_men <= launch_held || launch_pending || launch_new;
      tbl_wen <= launch_held || (launch_pending && pending_write) || (launch_new && new_write);
      tbl_ren <= (launch_pending && !pending_write) || (launch_new && !new_write);
    end
  end

  always_ff @(posedge clk) begin
    if (launch_held) begin
      tbl_addr <= held_addr;
      tbl_wdata <= held_data;
    end else if (launch_pending) begin
      tbl_addr <= pending_addr;
      tbl_wdata <= pending_data;
    end else if (launch_new) begin
      tbl_addr <= table_addr;
      tbl_wdata <= {cmd_data, staged_low};
    end
  end

  // table reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_return <= 1'b0;
      read_high <= 1'b0;
      return_high <= 1'b0;
      read_tag <= '0;
      return_tag <= '0;
    end else begin
      read_wait <= (launch_pending && !pending_write) || (launch_new && !new_write);
      read_return <= read_wait;
      if (launch_pending) begin
        read_high <= pending_high;
        read_tag <= pending_tag;
      end else if (launch_new) begin
        read_high <= cmd_addr == ADDR_TABLE_HI;
        read_tag <= cmd_tag;
      end
      if (read_wait) begin
        return_high <= read_high;
        return_tag <= read_tag;
      end
    end
  end

  // read data register at the table pins, held at zero outside a table read
  // of the register map so that training reads do not toggle it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= tbl_rdata & {64{read_return}};
    end
  end

  // answers, in the order of their reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_push <= 1'b0;
      from_table <= 1'b0;
      status_tag <= '0;
      status_addr <= '0;
      status_data <= '0;
    end else begin
      answer_push <= (immediate_answer || read_return) && !answer_full;
      from_table <= read_return;
      if (immediate_answer) begin
        status_tag <= cmd_tag;
        status_addr <= cmd_addr;
        status_data <= read_value;
      end
    end
  end

  // answer fields, from the table register in the cycle after a table read
  // returns
  always_comb begin
    if (from_table) begin
      answer_tag = return_tag;
      answer_addr = return_high ? ADDR_TABLE_HI : ADDR_TABLE_LO;
      answer_data = return_high ? table_word[63:32] : table_word[31:0];
    end else begin
      answer_tag = status_tag;
      answer_addr = status_addr;
      answer_data = status_data;
    end
  end

endmodule
