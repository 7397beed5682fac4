module rcu_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [11:2] addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,
  input  logic [3:0]  ev_return,
  input  logic        ev_line_written,
  input  logic        ev_eviction,
  input  logic        ev_credit,
  input  logic [3:0]  ev_second_line,
  input  logic [3:0]  ev_second_line_low,
  input  logic [6:0]  free_lines,
  input  logic [4:0]  parts_waiting,
  output logic        count_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [11:2] CTRL_ADDR = 10'h040;
  localparam logic [11:2] COUNT_CLEAR_ADDR = 10'h041;
  localparam logic [11:2] LINE_STATE_ADDR = 10'h042;
  localparam logic [11:2] RETURNS_ADDR = 10'h044;
  localparam logic [11:2] LINES_WRITTEN_ADDR = 10'h045;
  localparam logic [11:2] EVICTIONS_ADDR = 10'h046;
  localparam logic [11:2] CREDITS_ADDR = 10'h047;
  localparam logic [11:2] SECOND_LINES_ADDR = 10'h048;
  localparam logic [11:2] SECOND_LINES_LOW_ADDR = 10'h049;

  // request crossing
  logic req_seen;
  logic armed;
  logic serve;

  rcu_sync u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req),
    .q(req_seen)
  );

  // a request still high from before the reset is never served, because armed needs req low first
  assign serve = armed & req_seen & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      if (serve) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // register writes
  // the clear is registered once because it fans out to every counter and event bit
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_en <= 1'b1;
      clear <= 1'b0;
    end else begin
      if (serve & write & addr == CTRL_ADDR) begin
        count_en <= wdata[0];
      end
      clear <= serve & write & addr == COUNT_CLEAR_ADDR & wdata[0];
    end
  end

  // event registers
  logic [3:0] returns_event;
  logic       line_written_event;
  logic       eviction_event;
  logic       credit_event;
  logic [3:0] second_line_event;
  logic [3:0] second_line_low_event;

  always_ff @(posedge clk) begin
    if (!rst_n | clear | ~count_en) begin
      returns_event <= '0;
      line_written_event <= 1'b0;
      eviction_event <= 1'b0;
      credit_event <= 1'b0;
      second_line_event <= '0;
      second_line_low_event <= '0;
    end else begin
      returns_event <= ev_return;
      line_written_event <= ev_line_written;
      eviction_event <= ev_eviction;
      credit_event <= ev_credit;
      second_line_event <= ev_second_line;
      second_line_low_event <= ev_second_line_low;
    end
  end

  // counters
  // The counters form one packed register, so that synthesis keeps every bit as a register
  // under the name the RTL gives it rather than mapping the array as a memory.
  logic [2:0] increment [6];
  logic [5:0][31:0] counter;

  assign increment[0] = 3'(returns_event[0]) + 3'(returns_event[1]) + 3'(returns_event[2]) + 3'(returns_event[3]);
  assign increment[1] = 3'(line_written_event);
  assign increment[2] = 3'(eviction_event);
  assign increment[3] = 3'(credit_event);
  assign increment[4] = 3'(second_line_event[0]) + 3'(second_line_event[1]) + 3'(second_line_event[2]) + 3'(second_line_event[3]);
  assign increment[5] = 3'(second_line_low_event[0]) + 3'(second_line_low_event[1]) + 3'(second_line_low_event[2]) + 3'(second_line_low_event[3]);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (!rst_n | clear) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (addr)
      CTRL_ADDR: read_value = {31'd0, count_en};
      COUNT_CLEAR_ADDR: read_value = '0;
      LINE_STATE_ADDR: read_value = {19'd0, parts_waiting, 1'b0, free_lines};
      RETURNS_ADDR: read_value = counter[0];
      LINES_WRITTEN_ADDR: read_value = counter[1];
      EVICTIONS_ADDR: read_value = counter[2];
      CREDITS_ADDR: read_value = counter[3];
      SECOND_LINES_ADDR: read_value = counter[4];
      SECOND_LINES_LOW_ADDR: read_value = counter[5];
      default: read_error = 1'b1;
    endcase
  end

  // the response holding registers have no reset and load only when a request is served, so a response
  // already acknowledged stays stable through a core reset
  always_ff @(posedge clk) begin
    if (serve) begin
      rdata <= read_value;
      err <= read_error;
    end
  end

  // checks
  // They start once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on) !(ack && $past(ack)) || {rdata, err} == $past({rdata, err}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(ack && !$past(ack)) || $past(armed && req_seen));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(!ack && $past(ack)) || $past(!req_seen));
`endif

endmodule
