module rcu_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  output logic        req,
  output logic        write,
  output logic [11:2] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [31:0] ID_VALUE = 32'h5243_5501;
  localparam logic [11:2] ID_ADDR = 10'h000;
  localparam logic [11:2] SCRATCH_ADDR = 10'h001;
  localparam logic [11:2] CORE_STATE_ADDR = 10'h002;

  logic        apb_rst_n;
  logic        core_up;
  logic        ack_seen;
  logic        busy;
  logic        waiting;
  logic        ready;
  logic        slverr;
  logic [31:0] read_data;
  logic [31:0] scratch;

  // resets and crossings
  rcu_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  rcu_sync u_core_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_up)
  );

  rcu_sync u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_seen)
  );

  // decode
  // a transfer starts on psel alone, so an access held in its access phase through a reset is still served
  logic start;
  logic local_hit;
  logic core_hit;
  logic unmapped;

  assign start = apb_psel & ~busy;
  assign local_hit = apb_paddr[11:2] == ID_ADDR || apb_paddr[11:2] == SCRATCH_ADDR || apb_paddr[11:2] == CORE_STATE_ADDR;
  assign core_hit = apb_paddr[11:8] == 4'h1;
  assign unmapped = ~local_hit & ~core_hit;

  // handshake
  logic core_access;
  logic launch;
  logic refuse;
  logic done;
  logic abort;

  assign core_access = start & core_hit | waiting;
  assign launch = core_access & core_up & ~ack_seen;
  assign refuse = core_access & ~core_up;
  assign done = req & ack_seen;
  assign abort = req & ~ack_seen & ~core_up;

  // the request fields have no reset and change only when an access starts, so a request cut short by
  // the apb reset still carries stable fields for as long as the core may see it
  always_ff @(posedge pclk) begin
    if (start & core_hit) begin
      write <= apb_pwrite;
      addr <= apb_paddr[11:2];
      wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      req <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
    end else begin
      busy <= start | busy & ~ready;
      waiting <= core_access & core_up & ack_seen;
      req <= launch | req & ~ack_seen & core_up;
      ready <= start & ~core_hit | refuse | done | abort;
      slverr <= start & unmapped | refuse | abort | done & err;
    end
  end

  // local registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      scratch <= '0;
    end else if (start & apb_pwrite & apb_paddr[11:2] == SCRATCH_ADDR) begin
      scratch <= apb_pwdata;
    end
  end

  // read data, zero outside the ready cycle
  always_ff @(posedge pclk) begin
    if (done) begin
      read_data <= rdata;
    end else if (start & apb_paddr[11:2] == ID_ADDR) begin
      read_data <= ID_VALUE;
    end else if (start & apb_paddr[11:2] == SCRATCH_ADDR) begin
      read_data <= scratch;
    end else if (start & apb_paddr[11:2] == CORE_STATE_ADDR) begin
      read_data <= {31'd0, ~core_up};
    end else begin
      read_data <= '0;
    end
  end

  // no transfer completes while the apb logic is in reset
  assign apb_pready = ready & apb_rst_n;
  assign apb_pslverr = slverr;
  assign apb_prdata = read_data;

  // checks
  // They start once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge pclk) disable iff (!apb_rst_n || !checks_on) !apb_pready || apb_psel && apb_penable);
  assert property (@(posedge pclk) disable iff (!apb_rst_n || !checks_on) !(req && $past(req)) || {write, addr, wdata} == $past({write, addr, wdata}));
  assert property (@(posedge pclk) disable iff (!apb_rst_n || !checks_on) !(req && !$past(req)) || $past(core_up && !ack_seen));
  assert property (@(posedge pclk) disable iff (!apb_rst_n || !checks_on) !req || busy && !ready);
`endif

endmodule
