`timescale 1ns/1ps

module cabinet_rcu_tb;

  import rcu_ref_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h5243_5501;
  localparam int STARVE_SECOND_BOUND = 160;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_SCRATCH = 12'h004;
  localparam bit [11:0] ADDR_CORE_STATE = 12'h008;
  localparam bit [11:0] ADDR_CTRL = 12'h100;
  localparam bit [11:0] ADDR_COUNT_CLEAR = 12'h104;
  localparam bit [11:0] ADDR_LINE_STATE = 12'h108;
  localparam bit [11:0] ADDR_RETURNS = 12'h110;
  localparam bit [11:0] ADDR_LINES_WRITTEN = 12'h114;
  localparam bit [11:0] ADDR_EVICTIONS = 12'h118;
  localparam bit [11:0] ADDR_CREDITS = 12'h11c;
  localparam bit [11:0] ADDR_SECOND_LINES = 12'h120;
  localparam bit [11:0] ADDR_SECOND_LINES_LOW = 12'h124;

  typedef enum int {GEN_OFF, GEN_DISTINCT, GEN_RANDOM, GEN_SCATTER, GEN_CONFLICT, GEN_SAME} gen_mode_t;
  typedef enum int {WB_HIGH, WB_RANDOM, WB_BURSTS, WB_LOW} wb_mode_t;
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  typedef struct {
    int        query;
    int        lane;
    bit [63:0] value;
  } ret_t;

  real    period_ns;
  string  test_name;
  int     seed;
  bit     failed;
  bit     verbose;
  longint watchdog_cycles;

  rcu_ref model;

  // ports

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic        ret_valid[PORTS];
  logic [5:0]  ret_warp[PORTS];
  logic        ret_slot[PORTS];
  logic [4:0]  ret_lane[PORTS];
  logic [5:0]  ret_count[PORTS];
  logic [7:0]  ret_reg[PORTS];
  logic [63:0] ret_record[PORTS];
  wire  [PORTS-1:0] ret_ready;

  wire          wb_valid;
  logic         wb_ready;
  wire [1023:0] wb_data;
  wire [31:0]   wb_mask;
  wire [5:0]    wb_warp;
  wire [7:0]    wb_reg;

  wire          cr_valid;
  wire [5:0]    cr_warp;
  wire          cr_slot;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire  [26:0]  scan_out;

  cabinet_rcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ret0_valid(ret_valid[0]),
    .ret0_warp(ret_warp[0]),
    .ret0_slot(ret_slot[0]),
    .ret0_lane(ret_lane[0]),
    .ret0_count(ret_count[0]),
    .ret0_reg(ret_reg[0]),
    .ret0_record(ret_record[0]),
    .ret0_ready(ret_ready[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_warp(ret_warp[1]),
    .ret1_slot(ret_slot[1]),
    .ret1_lane(ret_lane[1]),
    .ret1_count(ret_count[1]),
    .ret1_reg(ret_reg[1]),
    .ret1_record(ret_record[1]),
    .ret1_ready(ret_ready[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_warp(ret_warp[2]),
    .ret2_slot(ret_slot[2]),
    .ret2_lane(ret_lane[2]),
    .ret2_count(ret_count[2]),
    .ret2_reg(ret_reg[2]),
    .ret2_record(ret_record[2]),
    .ret2_ready(ret_ready[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_warp(ret_warp[3]),
    .ret3_slot(ret_slot[3]),
    .ret3_lane(ret_lane[3]),
    .ret3_count(ret_count[3]),
    .ret3_reg(ret_reg[3]),
    .ret3_record(ret_record[3]),
    .ret3_ready(ret_ready[3]),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_mask(wb_mask),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .cr_valid(cr_valid),
    .cr_warp(cr_warp),
    .cr_slot(cr_slot),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(string reason);
    if (failed)
      return;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  function automatic void check(string error);
    if (error != "")
      fail(error);
  endfunction

  // traffic state

  gen_mode_t gen_mode;
  wb_mode_t  wb_mode;
  int        wb_percent;
  int        wb_run;
  int        pool_target;
  int        gen_queries_left;
  bit        random_count;
  int        live_limit;
  int        idle_percent;
  int        conflict_lane;

  int        pool[$];
  bit [31:0] pending[QUERIES];
  ret_t      port_queue[PORTS][$];
  ret_t      port_current[PORTS];
  bit        port_busy[PORTS];
  bit        port_orphan[PORTS];
  bit        accepted[PORTS];
  longint    port_wait[PORTS];
  longint    max_port_wait[PORTS];
  longint    stalled_cycles[PORTS];
  longint    return_bound;

  // core-side monitors

  longint    cycle;
  bit        checks_on;
  bit        previous_rst_n;
  longint    reset_fall_edge;
  longint    reset_rise_edge;
  longint    ready_deadline;
  bit        ready_seen[PORTS];
  bit        wb_stalled;
  bit [1023:0] held_data;
  bit [31:0] held_mask;
  bit [5:0]  held_warp;
  bit [7:0]  held_reg;
  longint    returns_history[8192];
  longint    accept_cycle[QUERIES][LANES];

  // core clock and per-edge work

  // whole picoseconds per phase, so the edges do not drift from the requested period
  task automatic core_clock_loop();
    int period_ps = int'(period_ns * 1000.0);
    int low_ps = period_ps / 2;
    int drive_ps = period_ps / 4;
    forever begin
      #(low_ps * 1ps);
      core_sample();
      clk = 1;
      #(drive_ps * 1ps);
      core_drive();
      #((period_ps - low_ps - drive_ps) * 1ps);
      clk = 0;
    end
  endtask

  function automatic void core_sample();
    cycle++;
    if (verbose)
      $display("%0d rst_n %b valid %b%b%b%b ready %b wb %b%b mask %h warp %0d reg %0d cr %b %0d.%0d",
               cycle, rst_n, ret_valid[3], ret_valid[2], ret_valid[1], ret_valid[0], ret_ready,
               wb_valid, wb_ready, wb_mask, wb_warp, wb_reg, cr_valid, cr_warp, cr_slot);
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

    if (!rst_n && previous_rst_n)
      reset_fall_edge = cycle;
    if (rst_n && !previous_rst_n) begin
      reset_rise_edge = cycle;
      ready_deadline = cycle + 17 + 5;
      for (int p = 0; p < PORTS; p++)
        ready_seen[p] = 0;
    end
    previous_rst_n = rst_n;

    for (int p = 0; p < PORTS; p++)
      accepted[p] = ret_valid[p] && ret_ready[p];

    if (!rst_n) begin
      if (checks_on) begin
        for (int p = 0; p < PORTS; p++)
          if (accepted[p])
            fail($sformatf("port %0d accepted a return while rst_n was low", p));
        if (wb_valid && wb_ready)
          fail("writeback beat accepted while rst_n was low");
        if (cr_valid)
          fail("credit given while rst_n was low");
      end
      for (int p = 0; p < PORTS; p++)
        accepted[p] = 0;
      wb_stalled = 0;
      returns_history[int'(cycle % 8192)] = model.returns;
      return;
    end

    // core reset window
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] && (cycle <= reset_fall_edge + 14 || cycle < reset_rise_edge + 17))
        fail($sformatf("port %0d accepted a return %0d cycles after rst_n fell and %0d after it rose", p,
                       cycle - reset_fall_edge, cycle - reset_rise_edge));
      if (ret_ready[p])
        ready_seen[p] = 1;
      if (reset_fall_edge > 0 && cycle == ready_deadline && !ready_seen[p])
        fail($sformatf("port %0d not ready %0d cycles after rst_n rose and %0d after it fell", p,
                       cycle - reset_rise_edge, cycle - reset_fall_edge));
    end

    // returns
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p]) begin
        if (port_orphan[p])
          fail($sformatf("port %0d accepted a return presented before the core reset", p));
        check(model.accept_return(cycle, port_current[p].query, port_current[p].lane,
                                  int'(ret_count[p]), ret_reg[p], ret_record[p]));
        accept_cycle[port_current[p].query][port_current[p].lane] = cycle;
        if (verbose)
          $display("%0d port %0d takes lane %0d of query %0d", cycle, p, port_current[p].lane,
                   port_current[p].query);
        port_wait[p] = 0;
      end else if (ret_valid[p]) begin
        stalled_cycles[p]++;
        if (wb_ready)
          port_wait[p]++;
        if (port_wait[p] > max_port_wait[p])
          max_port_wait[p] = port_wait[p];
        if (port_wait[p] > return_bound)
          fail($sformatf("return on port %0d waited %0d cycles", p, port_wait[p]));
      end else begin
        port_wait[p] = 0;
      end
    end
    returns_history[int'(cycle % 8192)] = model.returns;

    // writeback
    if (wb_stalled) begin
      if (!wb_valid)
        fail("wb_valid fell while the beat was stalled");
      if (wb_data != held_data || wb_mask != held_mask || wb_warp != held_warp || wb_reg != held_reg)
        fail("writeback outputs changed while the beat was stalled");
    end
    wb_stalled = wb_valid && !wb_ready;
    held_data = wb_data;
    held_mask = wb_mask;
    held_warp = wb_warp;
    held_reg = wb_reg;
    if (wb_valid && wb_ready)
      check(model.accept_beat(cycle, wb_mask, wb_data, wb_warp, wb_reg));

    // credit
    if (cr_valid)
      check(model.accept_credit(cycle, cr_warp, cr_slot));

    check(model.tick(cycle, wb_ready));
  endfunction

  function automatic void core_drive();
    for (int p = 0; p < PORTS; p++)
      if (accepted[p])
        port_busy[p] = 0;
    if (!rst_n)
      return;

    refill_pool();
    drive_wb_ready();
    conflict_lane = $urandom % 32;

    for (int p = 0; p < PORTS; p++) begin
      ret_t next;
      bit   found;
      if (port_busy[p])
        continue;
      found = 0;
      if (port_queue[p].size() > 0) begin
        next = port_queue[p].pop_front();
        found = 1;
      end else begin
        found = generate_return(p, next);
      end
      if (found) begin
        ret_valid[p] = 1;
        ret_warp[p] = next.query[6:1];
        ret_slot[p] = next.query[0];
        ret_lane[p] = next.lane[4:0];
        ret_count[p] = model.count[next.query][5:0];
        ret_reg[p] = model.dest[next.query];
        ret_record[p] = next.value;
        port_current[p] = next;
        port_busy[p] = 1;
      end else begin
        ret_valid[p] = 0;
      end
    end
  endfunction

  function automatic void drive_wb_ready();
    case (wb_mode)
      WB_HIGH: wb_ready = 1;
      WB_LOW: wb_ready = 0;
      WB_RANDOM: wb_ready = ($urandom % 100) < wb_percent;
      WB_BURSTS: begin
        if (wb_run <= 0) begin
          wb_ready = ($urandom % 100) < wb_percent;
          wb_run = 1 + $urandom % (wb_ready ? 24 : 40);
        end
        wb_run--;
      end
    endcase
  endfunction

  // query source

  function automatic int query_of(int warp, int slot);
    return 2 * warp + slot;
  endfunction

  function automatic int free_query();
    int start;
    if (model.live_count() >= live_limit)
      return -1;
    start = $urandom % QUERIES;
    for (int i = 0; i < QUERIES; i++) begin
      int q = (start + i) % QUERIES;
      if (!model.live[q])
        return q;
    end
    return -1;
  endfunction

  function automatic bit [31:0] random_lanes(int lanes_count);
    bit [31:0] lanes = 0;
    if (lanes_count >= LANES)
      return 32'hffff_ffff;
    while ($countones(lanes) < lanes_count)
      lanes[$urandom % LANES] = 1;
    return lanes;
  endfunction

  function automatic void open_query(int q, int lanes_count, bit [31:0] lanes);
    bit [7:0] reg_value;
    do
      reg_value = 8'($urandom);
    while (model.other_live(q) && reg_value == model.other_dest(q));
    check(model.open_query(q, lanes_count, reg_value, lanes));
    pending[q] = lanes;
  endfunction

  function automatic void refill_pool();
    for (int i = pool.size() - 1; i >= 0; i--)
      if (pending[pool[i]] == 0)
        pool.delete(i);
    while (gen_mode != GEN_OFF && pool.size() < pool_target && gen_queries_left > 0) begin
      int q = free_query();
      int lanes_count;
      if (q < 0)
        break;
      lanes_count = random_count ? 1 + $urandom % LANES : LANES;
      open_query(q, lanes_count, random_lanes(lanes_count));
      pool.push_back(q);
      gen_queries_left--;
    end
  endfunction

  function automatic int pick_lane(bit [31:0] lanes);
    int n = $countones(lanes);
    int k;
    if (n == 0)
      return -1;
    k = $urandom % n;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        if (k == 0)
          return lane;
        k--;
      end
    return -1;
  endfunction

  function automatic ret_t take_return(int q, int lane);
    ret_t r;
    pending[q][lane] = 0;
    r.query = q;
    r.lane = lane;
    r.value = {$urandom, $urandom};
    return r;
  endfunction

  function automatic bit generate_return(int p, output ret_t r);
    int q = -1;
    int lane = -1;
    if (gen_mode == GEN_OFF)
      return 0;
    if (idle_percent != 0 && ($urandom % 100) < idle_percent)
      return 0;
    case (gen_mode)
      GEN_DISTINCT: begin
        bit [31:0] lane_class = 32'h1111_1111 << p;
        foreach (pool[i])
          if (q < 0 && (pending[pool[i]] & lane_class) != 0)
            q = pool[i];
        if (q < 0)
          return 0;
        lane = pick_lane(pending[q] & lane_class);
      end
      GEN_RANDOM, GEN_CONFLICT: begin
        for (int attempt = 0; attempt < 8 && q < 0; attempt++) begin
          int wanted = (gen_mode == GEN_CONFLICT && ($urandom % 4) != 0) ? conflict_lane : $urandom % LANES;
          foreach (pool[i])
            if (q < 0 && pending[pool[i]][wanted]) begin
              q = pool[i];
              lane = wanted;
            end
        end
        if (q < 0)
          foreach (pool[i])
            if (q < 0 && pending[pool[i]] != 0) begin
              q = pool[i];
              lane = pick_lane(pending[q]);
            end
      end
      GEN_SCATTER: begin
        if (pool.size() > 0) begin
          q = pool[$urandom % pool.size()];
          lane = pick_lane(pending[q]);
        end
      end
      GEN_SAME: begin
        foreach (pool[i])
          if (q < 0 && pending[pool[i]] != 0) begin
            q = pool[i];
            lane = pick_lane(pending[q]);
          end
      end
      default: ;
    endcase
    if (q < 0 || lane < 0)
      return 0;
    r = take_return(q, lane);
    return 1;
  endfunction

  // directed traffic

  function automatic void push_return(int p, int q, int lane);
    if (!pending[q][lane])
      fail($sformatf("bench pushed lane %0d of query %0d twice", lane, q));
    port_queue[p].push_back(take_return(q, lane));
  endfunction

  // queued returns not yet presented go back to their queries
  function automatic void requeue();
    for (int p = 0; p < PORTS; p++) begin
      foreach (port_queue[p][i])
        pending[port_queue[p][i].query][port_queue[p][i].lane] = 1;
      port_queue[p].delete();
    end
  endfunction

  // every pending lane of every live query, spread over the ports
  function automatic void finish_all();
    for (int q = 0; q < QUERIES; q++)
      while (pending[q] != 0)
        push_return($urandom % PORTS, q, pick_lane(pending[q]));
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < PORTS; p++)
      if (port_busy[p] || port_queue[p].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_ports_empty(int bound);
    int waited = 0;
    while (!ports_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > bound)
        fail("queued returns not accepted in time");
    end
  endtask

  task automatic wait_idle(int bound);
    int waited = 0;
    while (!(gen_queries_left == 0 && pool.size() == 0 && ports_empty() && model.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > bound)
        fail($sformatf("traffic did not drain within %0d cycles (%0d queries live)", bound, model.live_count()));
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic run_traffic(gen_mode_t mode, int queries, int target, int drain_bound);
    gen_mode = mode;
    gen_queries_left = queries;
    pool_target = target;
    wait_idle(drain_bound);
    gen_mode = GEN_OFF;
  endtask

  // core reset from the bench: the traversal unit and scheduler go down with the core

  task automatic core_reset_begin();
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 0;
    model.reset();
    pool.delete();
    gen_queries_left = 0;
    for (int q = 0; q < QUERIES; q++)
      pending[q] = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      port_orphan[p] = port_busy[p];
      port_wait[p] = 0;
    end
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = 0;
      port_orphan[p] = 0;
    end
  endtask

  task automatic wait_ports_ready(int bound);
    int waited = 0;
    while (ret_ready != '1) begin
      @(posedge clk);
      waited++;
      if (waited > bound)
        fail("return ports not ready after reset");
    end
  endtask

  // APB master

  apb_state_t apb_state;
  bit         apb_pending;
  bit         apb_done;
  bit         apb_req_write;
  bit [11:0]  apb_req_addr;
  bit [31:0]  apb_req_wdata;
  bit [31:0]  apb_rdata_seen;
  bit         apb_err_seen;
  bit         apb_start_in_reset;
  bit         apb_wait_core;
  bit         apb_release_pending;
  bit         apb_abort;
  bit         apb_alive;
  longint     apb_setup_cycle;
  longint     pcycle;
  int         apb_waited;

  task automatic apb_clock_loop();
    #(1.373);
    forever begin
      apb_sample();
      pclk = 1;
      #(1.0);
      apb_drive();
      #(1.5);
      pclk = 0;
      #(2.5);
    end
  endtask

  function automatic void apb_sample();
    pcycle++;
    if (!presetn)
      apb_alive = 0;
    if (!presetn && apb_psel && apb_penable && apb_pready)
      fail("apb_pready high while presetn was low");
    case (apb_state)
      APB_SETUP: apb_state = APB_ACCESS;
      APB_ACCESS: begin
        if (apb_pready) begin
          apb_rdata_seen = apb_prdata;
          apb_err_seen = apb_pslverr;
          apb_state = APB_IDLE;
          apb_pending = 0;
          apb_done = 1;
          apb_alive = presetn;
        end else if (presetn) begin
          apb_waited++;
          if (apb_waited > 100)
            fail($sformatf("APB access to %h not ended in 100 pclk cycles", apb_req_addr));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void apb_drive();
    if (apb_release_pending) begin
      presetn = 1;
      apb_release_pending = 0;
    end
    if (apb_abort) begin
      apb_abort = 0;
      apb_state = APB_IDLE;
      if (apb_pending) begin
        apb_pending = 0;
        apb_err_seen = 1;
        apb_done = 1;
      end
    end
    case (apb_state)
      APB_IDLE: begin
        if (apb_pending && (presetn || apb_start_in_reset) && (!apb_wait_core || rst_n)) begin
          apb_psel = 1;
          apb_penable = 0;
          apb_pwrite = apb_req_write;
          apb_paddr = apb_req_addr;
          apb_pwdata = apb_req_wdata;
          apb_state = APB_SETUP;
          apb_setup_cycle = cycle;
          apb_waited = 0;
        end else begin
          apb_psel = 0;
          apb_penable = 0;
          apb_pwrite = 0;
          apb_paddr = 12'($urandom);
          apb_pwdata = $urandom;
        end
      end
      APB_ACCESS: apb_penable = 1;
      default: ;
    endcase
  endfunction

  task automatic apb_start(bit write, bit [11:0] addr, bit [31:0] wdata);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_done = 0;
    apb_pending = 1;
  endtask

  task automatic apb_finish(output bit [31:0] rdata, output bit err);
    wait (apb_done);
    rdata = apb_rdata_seen;
    err = apb_err_seen;
    apb_start_in_reset = 0;
    apb_wait_core = 0;
  endtask

  // zero wait states are checked once an access has shown the APB logic out of reset
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err);
    bit alive = apb_alive;
    apb_start(write, addr, wdata);
    apb_finish(rdata, err);
    if (alive && apb_alive && addr[11:2] <= 2 && apb_waited != 0)
      fail($sformatf("APB-domain register %h took %0d wait states", addr, apb_waited));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata, bit err_expected = 0);
    bit [31:0] rdata;
    bit err;
    apb_access(1, addr, wdata, rdata, err);
    if (err != err_expected)
      fail($sformatf("APB write to %h ended with pslverr %0d", addr, err));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] rdata, input bit err_expected = 0);
    bit err;
    apb_access(0, addr, 0, rdata, err);
    if (err != err_expected)
      fail($sformatf("APB read of %h ended with pslverr %0d", addr, err));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", addr, rdata & mask, expected & mask));
  endtask

  // a core register read with pslverr retried while the APB side still sees the core reset
  task automatic apb_read_core(bit [11:0] addr, output bit [31:0] rdata);
    bit err = 1;
    for (int attempt = 0; attempt < 40 && err; attempt++)
      apb_access(0, addr, 0, rdata, err);
    if (err)
      fail($sformatf("core register %h kept answering with pslverr", addr));
  endtask

  task automatic wait_core_state(bit value);
    bit [31:0] rdata;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(ADDR_CORE_STATE, rdata);
      if (rdata[0] == value)
        return;
    end
    fail($sformatf("CORE_STATE bit 0 never read %0d", value));
  endtask

  task automatic expect_counters(string phase);
    bit [31:0] rdata;
    apb_read(ADDR_RETURNS, rdata);
    if (rdata != 32'(model.returns))
      fail($sformatf("%s: RETURNS reads %0d, bench counted %0d", phase, rdata, model.returns));
    apb_read(ADDR_LINES_WRITTEN, rdata);
    if (rdata != 32'(model.lines_written))
      fail($sformatf("%s: LINES_WRITTEN reads %0d, bench counted %0d", phase, rdata, model.lines_written));
    apb_read(ADDR_EVICTIONS, rdata);
    if (rdata != 32'(model.spilled_parts))
      fail($sformatf("%s: EVICTIONS reads %0d, bench saw %0d spilled parts", phase, rdata, model.spilled_parts));
    apb_read(ADDR_CREDITS, rdata);
    if (rdata != 32'(model.credits))
      fail($sformatf("%s: CREDITS reads %0d, bench counted %0d", phase, rdata, model.credits));
  endtask

  // RETURNS read during traffic lies between the bench's counts around the access
  task automatic check_returns_in_flight();
    bit [31:0] rdata;
    longint low;
    longint high;
    apb_read(ADDR_RETURNS, rdata);
    low = returns_history[int'((apb_setup_cycle - 4) % 8192)];
    high = model.returns;
    if (rdata < 32'(low) || rdata > 32'(high))
      fail($sformatf("RETURNS read %0d during traffic, bench counted %0d to %0d", rdata, low, high));
  endtask

  // start-up

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    cycles(4);
    checks_on = 1;
    cycles(16);
    presetn = 1;
    #(period_ns * 0.35);
    rst_n = 1;
    wait_ports_ready(40);
  endtask

  function automatic void reset_statistics();
    for (int p = 0; p < PORTS; p++)
      max_port_wait[p] = 0;
  endfunction

  // slope of the final-line times over the steady part, so a line finishing early or late at
  // either end of the window does not move the figure
  function automatic real cycles_per_line(int skip_front, int skip_back, output longint from_cycle,
                                          output longint to_cycle);
    longint finals[$];
    real n;
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    foreach (model.items[i])
      if (model.items[i].final_line)
        finals.push_back(model.items[i].cycle);
    if (finals.size() < skip_front + skip_back + 16) begin
      fail("too few lines to measure the rate");
      return 0.0;
    end
    from_cycle = finals[skip_front];
    to_cycle = finals[finals.size() - 1 - skip_back];
    n = 0.0;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    for (int i = skip_front; i < finals.size() - skip_back; i++) begin
      n += 1.0;
      sum_x += real'(i);
      sum_y += real'(finals[i]);
      sum_xx += real'(i) * real'(i);
      sum_xy += real'(i) * real'(finals[i]);
    end
    return (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
  endfunction

  // runs

  task automatic test_workload();
    longint from_cycle;
    longint to_cycle;
    real rate;
    model.single_item = 1;
    random_count = 0;
    wb_mode = WB_HIGH;
    run_traffic(GEN_DISTINCT, 320, 3, 4000);
    rate = cycles_per_line(32, 16, from_cycle, to_cycle);
    $display("FIGURE cycles_per_line %0.3f", rate);
    $display("FIGURE workload_from_ns %0.1f", from_cycle * period_ns);
    $display("FIGURE workload_to_ns %0.1f", to_cycle * period_ns);
    if (rate > 8.0)
      fail($sformatf("distinct-lane workload takes %0.3f cycles a line, more than 8", rate));
  endtask

  task automatic test_random_lanes();
    longint from_cycle;
    longint to_cycle;
    real rate;
    model.single_item = 1;
    random_count = 0;
    wb_mode = WB_HIGH;
    run_traffic(GEN_RANDOM, 240, 8, 6000);
    rate = cycles_per_line(24, 16, from_cycle, to_cycle);
    $display("FIGURE cycles_per_line_random %0.3f", rate);
  endtask

  function automatic int first_spill_item(int from_item);
    for (int i = from_item; i < model.items.size(); i++)
      if (!model.items[i].final_line)
        return i;
    return -1;
  endfunction

  task automatic wait_spill(int from_item, int bound, output int item);
    item = -1;
    for (int waited = 0; waited < bound && item < 0; waited++) begin
      @(posedge clk);
      item = first_spill_item(from_item);
    end
    if (item < 0)
      fail("no spilled part was written");
  endtask

  // lines fill with one return each on port 0, oldest first
  task automatic open_idle_lines(int first_warp, int warps, int slot, int lanes_count);
    for (int w = first_warp; w < first_warp + warps; w++) begin
      open_query(query_of(w, slot), lanes_count, random_lanes(lanes_count));
      push_return(0, query_of(w, slot), pick_lane(pending[query_of(w, slot)]));
    end
  endtask

  // A waiting return taken into its skid buffer may still wait for a line, so under B0 the
  // evictions go on after the ports are empty. Returns once no part is written for quiet cycles.
  task automatic wait_parts_settled(int mark, int quiet, int bound);
    int parts = -1;
    int still = 0;
    for (int waited = 0; still < quiet; waited++) begin
      int now = 0;
      for (int i = mark; i < model.items.size(); i++)
        now += !model.items[i].final_line;
      still = now == parts ? still + 1 : 0;
      parts = now;
      if (waited > bound)
        fail($sformatf("spilled parts still written %0d cycles after the returns were taken", bound));
      cycles(1);
    end
  endtask

  // spilled parts written since item mark, in drain order
  int spilled[$];
  int race_outcomes[2];

  function automatic void collect_spilled(int mark);
    spilled.delete();
    for (int i = mark; i < model.items.size(); i++)
      if (!model.items[i].final_line)
        spilled.push_back(model.items[i].query);
  endfunction

  function automatic string query_list(int queries[$]);
    string text = "";
    foreach (queries[i])
      text = {text, $sformatf(" %0d", queries[i])};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit [31:0] part_lanes(int mark, int q);
    bit [31:0] lanes = 0;
    for (int i = mark; i < model.items.size(); i++)
      if (!model.items[i].final_line && model.items[i].query == q)
        lanes |= model.items[i].lanes;
    return lanes;
  endfunction

  // lines of warps 0 to 3 open a cycle apart and are the four oldest; warps 4 to 63 follow on
  // every port, with warps 10 and 11 set up to meet on lane 5 later
  task automatic race_fill(int count_a, bit [31:0] lanes_a);
    open_query(query_of(0, 0), count_a, lanes_a);
    push_return(0, query_of(0, 0), 0);
    for (int w = 1; w < 4; w++) begin
      open_query(query_of(w, 0), 2, random_lanes(2));
      push_return(0, query_of(w, 0), pick_lane(pending[query_of(w, 0)]));
    end
    wait_ports_empty(100);
    cycles(2);
    for (int w = 4; w < 64; w++) begin
      int q = query_of(w, 0);
      if (w == 10 || w == 11) begin
        open_query(q, 3, w == 10 ? 32'h0010_0022 : 32'h0020_0024);
        push_return(w % PORTS, q, w == 10 ? 1 : 2);
      end else begin
        open_query(q, 3, random_lanes(3));
        push_return(w % PORTS, q, pick_lane(pending[q]));
      end
    end
    wait_ports_empty(100);
    cycles(4);
  endtask

  // evictions that the waiting second lines of race_round need, with free_lines free and no
  // victim among their warps
  function automatic int waiting_evictions(int free_lines, int waiters, int waiting[2]);
    int none[$];
    serve_t outcome;
    for (int w = 0; w < 64; w++)
      model.hold_line(query_of(w, 0));
    for (int i = 0; i < waiters; i++)
      model.ask_line(2 * i, waiting[i], 0);
    outcome = model.serve(free_lines, none, LINES);
    return outcome.evictions;
  endfunction

  // every line partial, then one or two queries wait for a line while query A (the oldest line)
  // returns lane 9 skew cycles after the first waiter; hold_lead >= 0 adds a lane-bank conflict
  // on ports 2 and 3 that many cycles ahead of A's return, so the slices hold every port
  task automatic race_round(bit last_return, int skew, int waiters, int hold_lead);
    int query_a = query_of(0, 0);
    int waiting[2];
    int waiting_lane;
    int mark;
    int base;
    int span;
    bit a_spilled;
    int expected[$];
    int needed;
    int most;
    longint gap;
    bit [31:0] lanes;
    waiting[0] = query_of(40, 1);
    waiting[1] = query_of(41, 1);
    race_fill(last_return ? 2 : 4, last_return ? 32'h0000_0201 : 32'h0804_0201);
    mark = model.items.size();
    for (int i = 0; i < waiters; i++)
      open_query(waiting[i], 2, random_lanes(2));

    base = skew < 0 ? -skew : 0;
    if (hold_lead >= 0 && hold_lead - skew > base)
      base = hold_lead - skew;
    span = base + skew > base ? base + skew : base;
    for (int c = 0; c <= span; c++) begin
      if (c == base) begin
        waiting_lane = pick_lane(pending[waiting[0]]);
        push_return(0, waiting[0], waiting_lane);
        if (waiters > 1)
          push_return(2, waiting[1], pick_lane(pending[waiting[1]]));
      end
      if (c == base + skew)
        push_return(1, query_a, 9);
      if (hold_lead >= 0 && c == base + skew - hold_lead) begin
        push_return(2, query_of(10, 0), 5);
        push_return(3, query_of(11, 0), 5);
      end
      cycles(1);
    end
    wait_ports_empty(400);
    cycles(80);
    if (model.b0_rule)
      wait_parts_settled(mark, 100, 2000);
    collect_spilled(mark);
    gap = accept_cycle[query_a][9] - accept_cycle[waiting[0]][waiting_lane];
    a_spilled = spilled.size() > 0 && spilled[0] == query_a;
    lanes = part_lanes(mark, query_a);

    if (model.b0_rule) begin
      // The waiting queries are second lines, so each eviction adds a line until four are left.
      // A's old line, or its one-lane final line, gives back the line it takes, and a
      // four-lane A that spilled may take its new line before or after the waiting query.
      needed = waiting_evictions(last_return ? 1 : 0, waiters, waiting) + (a_spilled && last_return ? 1 : 0);
      most = needed + (a_spilled && !last_return ? 1 : 0);
      expected.delete();
      if (a_spilled)
        expected.push_back(query_a);
      for (int w = 1; w < 4; w++)
        expected.push_back(query_of(w, 0));
      if (spilled.size() < needed || spilled.size() > most)
        fail($sformatf("A's lane 9 %0d cycles after %0d waiting queries: spilled%s, %0d to %0d parts needed", gap,
                       waiters, query_list(spilled), needed, most));
      foreach (spilled[i])
        if (i < expected.size() ? spilled[i] != expected[i] : (spilled[i] >> 1) < 4 || (spilled[i] >> 1) > 7)
          fail($sformatf("A's lane 9 %0d cycles after %0d waiting queries: spilled%s, oldest first is%s and then warps 4 to 7",
                         gap, waiters, query_list(spilled), query_list(expected)));
      if (last_return && gap <= 0 && a_spilled)
        fail($sformatf("lane 9 of A taken %0d cycles after the waiting query, yet A spilled:%s", gap,
                       query_list(spilled)));
      if (last_return ? a_spilled && lanes != 32'h1 : lanes != 0 && lanes != 32'h1 && lanes != 32'h201)
        fail($sformatf("spilled part of A carries lanes %h", lanes));
    end else if (last_return) begin
      // A's line completes, so it is written back whole, or it was spilled before lane 9 came
      if (gap <= 0 && a_spilled)
        fail($sformatf("lane 9 of A taken %0d cycles after the waiting query, yet A spilled:%s", gap,
                       query_list(spilled)));
      if (a_spilled && lanes != 32'h1)
        fail($sformatf("spilled part of A carries lanes %h", lanes));
      // each eviction takes the oldest partial line, and every waiting line request is served
      expected.delete();
      if (a_spilled)
        expected.push_back(query_a);
      for (int w = 1; w < 4; w++)
        expected.push_back(query_of(w, 0));
      // a line of A serves one request: its old line, or a one-lane final line that is complete at its grant and so blocks eviction until it is free
      needed = waiters + (a_spilled ? 1 : 0) - 1;
      if (spilled.size() < needed || spilled.size() > expected.size())
        fail($sformatf("A's lane 9 %0d cycles after %0d waiting queries: spilled%s", gap, waiters,
                       query_list(spilled)));
      foreach (spilled[i])
        if (i < expected.size() && spilled[i] != expected[i])
          fail($sformatf("A's lane 9 %0d cycles after %0d waiting queries: spilled%s, oldest first is%s",
                         gap, waiters, query_list(spilled), query_list(expected)));
    end else begin
      // lane 9 of a four-lane A counts on its line or on a new one after the eviction
      foreach (spilled[i])
        if (spilled[i] != query_a && spilled[i] != query_of(1, 0))
          fail($sformatf("A's lane 9 %0d cycles after the waiting query: spilled%s, expected only A or B",
                         gap, query_list(spilled)));
      if (lanes != 0 && lanes != 32'h1 && lanes != 32'h201)
        fail($sformatf("spilled part of A carries lanes %h", lanes));
    end
    for (int i = 0; i < spilled.size(); i++)
      for (int j = i + 1; j < spilled.size(); j++)
        if (spilled[i] == spilled[j])
          fail($sformatf("query %0d spilled twice:%s", spilled[i], query_list(spilled)));
    if (verbose)
      $display("race last %0d skew %0d gap %0d waiters %0d hold %0d: spilled%s", last_return, skew, gap,
               waiters, hold_lead, query_list(spilled));
    race_outcomes[a_spilled]++;
    finish_all();
    wait_idle(4000);
  endtask

  // Every line is partial. Three lines take one return each, a cycle apart, and every other line
  // takes one after them, so those three are the oldest, in order, and idle for less than 128
  // cycles when three waiting queries arrive on port 3. Their lines pass to the waiting queries,
  // which join the rotation, so over 22 rounds every line is a victim once.
  task automatic young_victims(output longint first_worst, output longint next_worst);
    int rotation[$];
    int victims[3];
    int waiters[3];
    int expected[$];
    int mark;
    longint previous;
    first_worst = 0;
    next_worst = 0;
    for (int w = 0; w < 64; w++) begin
      int q = query_of(w, 0);
      open_query(q, 32, 32'hffff_ffff);
      push_return(w % PORTS, q, lowest_lane(pending[q]));
      rotation.push_back(q);
    end
    wait_ports_empty(400);
    // These returns all meet on lane 0. B0 holds only the ports that lose, so a port that lost
    // often still has returns to count after the ports are empty, and those would make its
    // lines younger than the victims.
    if (model.b0_rule)
      cycles(40);

    for (int round = 0; round < 22; round++) begin
      int count = round < 21 ? 3 : 1;
      for (int i = 0; i < count; i++) begin
        victims[i] = rotation[i];
        push_return(0, victims[i], lowest_lane(pending[victims[i]]));
      end
      // the ages are those of the counted returns, so the victims are counted before the others arrive
      wait_ports_empty(100);
      cycles(4);
      for (int i = count; i < rotation.size(); i++) begin
        bit [31:0] lanes = pending[rotation[i]] & (32'h1111_1111 << (i % PORTS));
        push_return(i % PORTS, rotation[i], lowest_lane(lanes != 0 ? lanes : pending[rotation[i]]));
      end
      wait_ports_empty(200);

      mark = model.items.size();
      for (int i = 0; i < count; i++) begin
        waiters[i] = query_of(3 * round + i, 1);
        open_query(waiters[i], 32, 32'hffff_ffff);
        push_return(3, waiters[i], lowest_lane(pending[waiters[i]]));
      end
      for (int waited = 0; waited < 600 && model.items.size() < mark + count; waited++)
        cycles(1);
      collect_spilled(mark);
      expected.delete();
      for (int i = 0; i < count; i++)
        expected.push_back(victims[i]);
      if (spilled != expected)
        fail($sformatf("young victims round %0d: spilled%s, oldest first is%s", round,
                       query_list(spilled), query_list(expected)));

      // A victim is found within two sweeps of the search, eight lines a cycle, and the next
      // commit waits only for the last one's records to be packed, one a cycle. The first part
      // also waits for the return's way to the allocation stage and for its own read and drain.
      previous = accept_cycle[waiters[0]][0];
      for (int i = 0; i < count; i++) begin
        longint written = model.items[mark + i].cycle;
        if (i == 0 && written - previous > first_worst)
          first_worst = written - previous;
        if (i > 0 && written - previous > next_worst)
          next_worst = written - previous;
        if (written - previous > (i == 0 ? 64 : 32))
          fail($sformatf("young victims round %0d: part %0d written %0d cycles after the %s", round, i,
                         written - previous, i == 0 ? "waiting return" : "part before it"));
        previous = written;
      end

      for (int i = 0; i < count; i++) begin
        void'(rotation.pop_front());
        rotation.push_back(waiters[i]);
      end
    end
    finish_all();
    wait_idle(20000);
  endtask

  task automatic test_evict();
    int item;
    int mark;
    int query_a;
    int query_b;
    int query_e;
    longint first_worst;
    longint next_worst;
    longint stream_worst;
    wb_mode = WB_HIGH;
    random_count = 1;

    // an idle old line against an older active line
    query_a = query_of(0, 0);
    query_b = query_of(1, 0);
    open_query(query_a, 32, 32'hffff_ffff);
    open_query(query_b, 32, 32'hffff_ffff);
    push_return(0, query_a, 0);
    push_return(0, query_b, 0);
    open_idle_lines(2, 62, 0, 32);
    wait_ports_empty(400);
    for (int lane = 1; lane <= 20; lane++) begin
      push_return(1, query_a, lane);
      cycles(1);
    end
    wait_ports_empty(200);
    cycles(8);
    mark = model.items.size();
    open_query(query_of(0, 1), 32, 32'hffff_ffff);
    push_return(2, query_of(0, 1), 0);
    wait_spill(mark, 400, item);
    if (model.items[item].query != query_b)
      fail($sformatf("evicted query %0d instead of the idle query %0d", model.items[item].query, query_b));
    finish_all();
    wait_idle(4000);

    // lanes 0 to 7 of a nine-lane query spilled, then lane 8 opens its final line, which in the
    // last variant completes while the part still waits behind a writeback stall
    for (int variant = 0; variant < 3; variant++) begin
      query_e = query_of(1, 0);
      open_query(query_e, 9, 32'h0000_01ff);
      for (int lane = 0; lane < 8; lane++)
        push_return(lane % 4, query_e, lane);
      wait_ports_empty(100);
      open_idle_lines(2, 62, 0, 2);
      open_idle_lines(0, 1, 0, 2);
      wait_ports_empty(400);
      cycles(4);
      mark = model.items.size();
      if (variant == 2)
        wb_mode = WB_LOW;
      open_query(query_of(0, 1), 2, 32'h3);
      push_return(0, query_of(0, 1), 0);
      if (variant == 0) begin
        // lane 8 meets the eviction of its own line
        push_return(1, query_e, 8);
      end else begin
        wait_ports_empty(400);
        push_return(0, query_e, 8);
      end
      wait_ports_empty(400);
      if (variant == 2) begin
        cycles(80);
        wb_mode = WB_HIGH;
      end
      finish_all();
      wait_idle(4000);
      if (variant > 0) begin
        int parts = 0;
        for (int i = mark; i < model.items.size(); i++)
          if (model.items[i].query == query_e && !model.items[i].final_line) begin
            parts++;
            if (model.items[i].lanes != 32'h0000_00ff)
              fail($sformatf("spilled part of the nine-lane query carries lanes %h", model.items[i].lanes));
          end
        if (parts != 1)
          fail($sformatf("nine-lane query left in %0d spilled parts, expected 1", parts));
      end
    end

    // the victim's line completes, or takes another return, around the commit
    race_outcomes = '{0, 0};
    for (int skew = -1; skew <= 12; skew++)
      race_round(1, skew, 1, -1);
    for (int skew = 0; skew <= 12; skew++)
      race_round(1, skew, 2, -1);
    for (int skew = 0; skew <= 10; skew++)
      for (int lead = -1; lead <= 2; lead++)
        race_round(0, skew, 1, lead);
    $display("FIGURE race_victim_spilled %0d", race_outcomes[1]);
    $display("FIGURE race_victim_kept %0d", race_outcomes[0]);
    if (race_outcomes[0] == 0 || race_outcomes[1] == 0)
      fail("the race rounds never straddled the eviction commit");

    // victims idle for less than 128 cycles, on every line
    young_victims(first_worst, next_worst);
    $display("FIGURE young_victim_first %0d", first_worst);
    $display("FIGURE young_victim_next %0d", next_worst);

    // victims while another port streams returns, on each port in turn
    streamed_victims(stream_worst);
    $display("FIGURE streamed_victim_worst %0d", stream_worst);

    // many more live queries than lines
    reset_statistics();
    run_traffic(GEN_SCATTER, 160, 72, 20000);
    if (model.spilled_parts < 20)
      fail($sformatf("only %0d spilled parts under pressure", model.spilled_parts));
    $display("FIGURE spilled_parts %0d", model.spilled_parts);
  endtask

  // returns of the queries in refresh_queries go out on one port back to back while refreshing is set
  bit refreshing;
  int refresh_queries[$];

  // no $urandom here, so the forked loop leaves the random stream of the test alone
  function automatic int lowest_lane(bit [31:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        return lane;
    return -1;
  endfunction

  task automatic refresh_loop(int port);
    while (refreshing) begin
      foreach (refresh_queries[i]) begin
        int q = refresh_queries[i];
        if (!refreshing)
          break;
        if ($countones(pending[q]) > 1)
          push_return(port, q, lowest_lane(pending[q]));
        while (refreshing && port_queue[port].size() > 1)
          cycles(1);
      end
      cycles(1);
    end
  endtask

  // The victim's read waits only for a dispatch register that holds the victim line. One port
  // streams returns to every other line, one a cycle, while a query on the next port waits for a
  // line, so the oldest line must spill as fast as with the other ports quiet.
  task automatic streamed_victims(output longint worst);
    int victim = query_of(63, 0);
    int victim_lane;
    int waiter;
    int waiting_lane;
    int mark;
    int item;
    int gaps;
    longint written;
    worst = 0;
    refresh_queries.delete();
    for (int w = 0; w < 63; w++) begin
      int q = query_of(w, 0);
      open_query(q, 32, 32'hffff_ffff);
      push_return(w % PORTS, q, lowest_lane(pending[q]));
      refresh_queries.push_back(q);
    end
    wait_ports_empty(400);

    for (int stream_port = 0; stream_port < PORTS; stream_port++) begin
      int waiting_port = (stream_port + 1) % PORTS;
      int victim_port = (stream_port + 2) % PORTS;

      // the victim takes the last free line, then every other line takes a return after it
      open_query(victim, 2, random_lanes(2));
      victim_lane = lowest_lane(pending[victim]);
      push_return(victim_port, victim, victim_lane);
      wait_ports_empty(100);
      refreshing = 1;
      fork
        refresh_loop(stream_port);
      join_none
      cycles(80);

      mark = model.items.size();
      waiter = query_of(stream_port, 1);
      open_query(waiter, 1, random_lanes(1));
      waiting_lane = lowest_lane(pending[waiter]);
      push_return(waiting_port, waiter, waiting_lane);
      gaps = 0;
      item = -1;
      for (int waited = 0; waited < 400 && item < 0; waited++) begin
        cycles(1);
        if (!ret_valid[stream_port])
          gaps++;
        item = first_spill_item(mark);
      end
      refreshing = 0;

      if (item < 0) begin
        fail($sformatf("no part written in 400 cycles while port %0d streamed returns to other lines",
                       stream_port));
        return;
      end
      written = model.items[item].cycle - accept_cycle[waiter][waiting_lane];
      if (written > worst)
        worst = written;
      if (model.items[item].query != victim || model.items[item].lanes != 32'(1) << victim_lane)
        fail($sformatf("port %0d streaming: part of query %0d with lanes %h, expected the oldest line's %0d",
                       stream_port, model.items[item].query, model.items[item].lanes, victim));
      if (written > 64)
        fail($sformatf("part written %0d cycles after the waiting return while port %0d streamed", written,
                       stream_port));
      if (gaps != 0)
        fail($sformatf("the stream on port %0d paused for %0d cycles", stream_port, gaps));

      // the waiting query's line and the victim's final line free the line again
      wait_ports_empty(100);
      push_return(victim_port, victim, lowest_lane(pending[victim]));
      for (int waited = 0; waited < 400 && (model.live[victim] || model.live[waiter]); waited++)
        cycles(1);
      if (model.live[victim] || model.live[waiter])
        fail($sformatf("port %0d streaming: the victim or the waiting query not credited", stream_port));
    end
    finish_all();
    wait_idle(8000);
  endtask

  // seventeen lines older than the rest spill one after another during a stall; sixteen parts
  // fill the part list and the seventeenth eviction waits for a drain
  task automatic spill_space();
    int victims[$];
    int victim_lanes[$];
    int waiting[$];
    int waiting_lanes[$];
    bit [31:0] line_state;
    bit [31:0] evictions_before;
    bit [31:0] evictions;
    int mark;
    int checked;
    int parts_expected;
    serve_t stalled;
    serve_t drained;
    wb_mode = WB_HIGH;
    apb_read(ADDR_EVICTIONS, evictions_before);
    for (int w = 0; w < 17; w++) begin
      int q = query_of(w, 0);
      open_query(q, 2, random_lanes(2));
      victim_lanes.push_back(pick_lane(pending[q]));
      push_return(0, q, victim_lanes[w]);
      victims.push_back(q);
    end
    wait_ports_empty(100);
    cycles(2);
    refresh_queries.delete();
    for (int w = 17; w < 64; w++) begin
      int q = query_of(w, 0);
      open_query(q, 32, 32'hffff_ffff);
      push_return(1 + w % 3, q, pick_lane(pending[q]));
      refresh_queries.push_back(q);
    end
    wait_ports_empty(100);
    mark = model.items.size();
    wb_mode = WB_LOW;
    refreshing = 1;
    fork
      refresh_loop(0);
    join_none
    for (int i = 0; i < 17; i++) begin
      int q = query_of(i, 1);
      open_query(q, 32, 32'hffff_ffff);
      waiting_lanes.push_back(pick_lane(pending[q]));
      push_return(3, q, waiting_lanes[i]);
      waiting.push_back(q);
    end
    for (int waited = 0; waited < 3000; waited += 64) begin
      apb_read(ADDR_LINE_STATE, line_state);
      if (line_state[12:8] >= 16)
        break;
    end
    cycles(200);
    apb_read(ADDR_LINE_STATE, line_state);
    apb_read(ADDR_EVICTIONS, evictions);
    $display("FIGURE stall_parts_full %0d", line_state[12:8]);
    if (line_state[12:8] != 16 || (line_state[6:0] != 0 && !model.b0_rule))
      fail($sformatf("stalled spill shows %0d parts and %0d free lines, expected 16 and 0",
                     line_state[12:8], line_state[6:0]));
    if (evictions - evictions_before != 16)
      fail($sformatf("%0d evictions committed during the stall, the part list holds 16",
                     evictions - evictions_before));

    // parts drain in eviction order, ahead of lines
    wb_mode = WB_HIGH;
    refreshing = 0;
    wait_ports_empty(2000);
    cycles(100);
    if (model.b0_rule)
      wait_parts_settled(mark, 100, 3000);
    collect_spilled(mark);
    parts_expected = 17;

    // Under B0 a waiting query whose warp's first line has not been evicted asks for a second
    // line, so the free lines and the parts follow from the order of the victims.
    if (model.b0_rule) begin
      serve_stall(spilled, 16, stalled);
      serve_stall(spilled, LINES, drained);
      parts_expected = drained.evictions;
      if (line_state[6:0] != 7'(stalled.free_after))
        fail($sformatf("stalled spill shows %0d free lines, the victims%s leave %0d", line_state[6:0],
                       query_list(spilled), stalled.free_after));
    end
    if (spilled.size() != parts_expected)
      fail($sformatf("%0d parts spilled for seventeen waiting queries:%s", spilled.size(),
                     query_list(spilled)));
    for (int i = mark; i < mark + 16 && i < model.items.size(); i++)
      if (model.items[i].final_line)
        fail($sformatf("line of query %0d written ahead of the waiting parts", model.items[i].query));

    // Eviction k is committed before waiting query k + 4 is taken (two skid entries, transport and
    // allocation hold the four ahead of it). While that is within 128 cycles of the next victim's
    // return, no two lines are stale, so the oldest remaining victim is exact.
    checked = 0;
    for (int k = 0; k + 4 < waiting.size() && k < spilled.size(); k++) begin
      longint committed_by = accept_cycle[waiting[k + 4]][waiting_lanes[k + 4]];
      if (committed_by - accept_cycle[victims[k + 1]][victim_lanes[k + 1]] >= 128)
        break;
      checked++;
      if (spilled[k] != victims[k])
        fail($sformatf("part %0d is query %0d, expected the oldest line's query %0d (parts%s)", k,
                       spilled[k], victims[k], query_list(spilled)));
    end
    $display("FIGURE stall_victims_checked %0d", checked);
    if (checked < 4)
      fail($sformatf("only %0d evictions of the stall fall inside the exact age window", checked));
    finish_all();
    wait_idle(6000);
  endtask

  // the waiting queries of spill_space served on port 3 in order, with the victims seen
  function automatic void serve_stall(int victims[$], int eviction_limit, output serve_t outcome);
    for (int w = 0; w < 64; w++)
      model.hold_line(query_of(w, 0));
    for (int i = 0; i < 17; i++)
      model.ask_line(3, query_of(i, 1), 0);
    outcome = model.serve(0, victims, eviction_limit);
  endfunction

  task automatic test_wb_stall();
    bit [31:0] line_state;
    wb_mode = WB_BURSTS;
    wb_percent = 50;
    random_count = 1;
    idle_percent = 20;
    run_traffic(GEN_SCATTER, 200, 40, 20000);
    idle_percent = 0;

    // every line partial with 31 records, then a long stall while new queries keep coming
    wb_mode = WB_HIGH;
    for (int w = 0; w < 64; w++) begin
      int q = query_of(w, 0);
      open_query(q, 32, 32'hffff_ffff);
      for (int i = 0; i < 31; i++)
        push_return(i % 4, q, pick_lane(pending[q]));
    end
    wait_ports_empty(2000);
    wb_mode = WB_LOW;
    for (int w = 0; w < 40; w++) begin
      int q = query_of(w, 1);
      open_query(q, 32, 32'hffff_ffff);
      for (int i = 0; i < 24; i++)
        push_return(i % 4, q, pick_lane(pending[q]));
    end
    cycles(1400);
    apb_read(ADDR_LINE_STATE, line_state);
    $display("FIGURE stalled_parts %0d", line_state[12:8]);
    if (line_state[12:8] == 0 || line_state[12:8] > 16)
      fail($sformatf("%0d spilled parts wait during the stall, room is for 1 to 16", line_state[12:8]));
    if (ports_empty())
      fail("every return was taken during the stall, so the spill never filled");
    wb_mode = WB_HIGH;
    wait_ports_empty(6000);
    wb_mode = WB_BURSTS;
    wb_percent = 60;
    finish_all();
    wait_idle(20000);

    spill_space();
    $display("FIGURE spilled_parts %0d", model.spilled_parts);
  endtask

  // both slots of warp 63 open lines on ports 0 and 1 in one cycle with free_lines lines free
  task automatic second_line_round(int free_lines, int swap, inout bit [31:0] second,
                                   inout bit [31:0] second_low);
    int low_query = query_of(63, swap);
    int high_query = query_of(63, 1 - swap);
    int no_victims[$];
    serve_t outcome;
    for (int w = 0; w < 64 - free_lines; w++) begin
      int q = query_of(w, 0);
      open_query(q, 2, random_lanes(2));
      push_return(w % PORTS, q, pick_lane(pending[q]));
    end
    wait_ports_empty(200);
    cycles(8);
    apb_expect(ADDR_LINE_STATE, 32'(free_lines), 32'h7f);
    open_query(low_query, 1, random_lanes(1));
    open_query(high_query, 1, random_lanes(1));
    push_return(0, low_query, pick_lane(pending[low_query]));
    push_return(1, high_query, pick_lane(pending[high_query]));
    for (int waited = 0; waited < 300 && (model.live[low_query] || model.live[high_query]); waited++)
      cycles(1);
    if (model.live[low_query] || model.live[high_query])
      fail($sformatf("both slots of warp 63 with %0d lines free not served", free_lines));
    // B0 refuses the higher port until the lower one's line is complete, and then grants a first line
    model.ask_line(0, low_query, 1);
    model.ask_line(1, high_query, 1);
    outcome = model.serve(free_lines, no_victims, LINES);
    second += 32'(outcome.second_lines);
    second_low += 32'(outcome.second_lines_low);
    apb_expect(ADDR_SECOND_LINES, second);
    apb_expect(ADDR_SECOND_LINES_LOW, second_low);
    finish_all();
    wait_idle(2000);
  endtask

  task automatic test_same_query();
    bit [31:0] second;
    bit [31:0] second_low;
    int free_counts[3] = '{5, 4, 2};
    model.single_item = 1;
    wb_mode = WB_HIGH;

    // one query on every port in one cycle
    for (int round = 0; round < 24; round++) begin
      int q = query_of(round, round % 2);
      int lanes_count = 4 + 4 * (round % 3);
      open_query(q, lanes_count, random_lanes(lanes_count));
      while (pending[q] != 0) begin
        for (int p = 0; p < PORTS; p++)
          push_return(p, q, pick_lane(pending[q]));
        wait_ports_empty(100);
      end
    end
    wait_idle(1000);

    // both slots of one warp open lines in one cycle
    for (int round = 0; round < 32; round++) begin
      int w = round % 64;
      int first_port = round % 3;
      int second_port = first_port + 1 + (round / 3) % (3 - first_port);
      open_query(query_of(w, 0), 1 + round % 2, random_lanes(1 + round % 2));
      open_query(query_of(w, 1), 1 + round % 3, random_lanes(1 + round % 3));
      push_return(first_port, query_of(w, round % 2), pick_lane(pending[query_of(w, round % 2)]));
      push_return(second_port, query_of(w, 1 - round % 2), pick_lane(pending[query_of(w, 1 - round % 2)]));
      wait_ports_empty(100);
      finish_all();
      wait_ports_empty(100);
    end
    wait_idle(1000);

    // the same with few lines free, where the higher port's grant is a second line with few left
    apb_read(ADDR_SECOND_LINES, second);
    apb_read(ADDR_SECOND_LINES_LOW, second_low);
    foreach (free_counts[i])
      for (int swap = 0; swap < 2; swap++)
        second_line_round(free_counts[i], swap, second, second_low);

    random_count = 1;
    live_limit = 56;
    run_traffic(GEN_SAME, 300, 6, 8000);
  endtask

  task automatic test_bank_conflict();
    int queries[PORTS];
    int idle_counts[4] = '{0, 12, 24, 32};
    int depths[8] = '{1, 1, 2, 3, 3, 3, 3, 3};
    bit [11:0] completing[8] = '{12'h00f, 12'h008, 12'h080, 12'h800, 12'h100, 12'h020, 12'h040, 12'hfff};
    model.single_item = 1;
    wb_mode = WB_HIGH;
    return_bound = 64;

    // four queries on one lane bank each cycle
    for (int p = 0; p < PORTS; p++) begin
      queries[p] = query_of(10 + p, 0);
      open_query(queries[p], 32, 32'hffff_ffff);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < PORTS; p++)
        push_return(p, queries[p], lane);
    wait_idle(2000);

    // two pairs, then a triple, on banks of one slice
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int p = 0; p < PORTS; p++) begin
        queries[p] = query_of(20 + 4 * pattern + p, 1);
        open_query(queries[p], 32, 32'hffff_ffff);
      end
      for (int step = 0; step < LANES; step++) begin
        push_return(0, queries[0], step);
        push_return(1, queries[1], step);
        push_return(2, queries[2], pattern == 0 ? step ^ 1 : step);
        push_return(3, queries[3], step ^ 2);
      end
      wait_idle(2000);
    end

    random_count = 1;
    live_limit = 56;
    reset_statistics();
    run_traffic(GEN_CONFLICT, 300, 10, 8000);
    $display("FIGURE conflict_max_wait %0d", max_wait());

    // last returns still in the slice at the read
    // Each group holds a different number of lines open, so the rounds take lines from other
    // parts of the line range.
    foreach (idle_counts[group]) begin
      open_idle_lines(32, idle_counts[group], 0, 2);
      wait_ports_empty(200);
      for (int last_port = 0; last_port < PORTS; last_port++)
        foreach (completing[shape]) begin
          int slice = (group + last_port) % 4;
          int lane = 8 * slice + (3 * last_port + shape + group) % 8;
          buffered_round(last_port, lane, depths[shape], completing[shape]);
        end
      finish_all();
      wait_idle(2000);
    end

    if (model.b0_rule)
      test_port_hold();
  endtask

  task automatic wait_credited(int queries[$], int bound);
    for (int waited = 0; waited < bound; waited++) begin
      bit waiting = 0;
      foreach (queries[i])
        waiting |= model.live[queries[i]];
      if (!waiting)
        return;
      cycles(1);
    end
    fail($sformatf("queries%s not credited within %0d cycles", query_list(queries), bound));
  endtask

  // Port last_port writes the bank of lane just before the round. When every port then presents
  // depth returns on that lane back to back, round robin ranks the port after it first and
  // last_port last, and the k-th return of rank r is written 4k + r cycles after the first step
  // reaches the bank. The slices get a line's read command four cycles after its last return, so
  // the return of rank 3 in the first step is still in the write stage at the read, and those of
  // the later steps are mostly still in a port buffer. Bit 4k + r of completing marks a return
  // that completes its line, and the others leave a lane in the far slice for after the round.
  task automatic buffered_round(int last_port, int lane, int depth, bit [11:0] completing);
    int early_lane = (lane + 8) % LANES;
    int far_lane = (lane + 16) % LANES;
    int primer = free_query();
    int queries[$];

    open_query(primer, 1, 32'h1 << lane);
    push_return(last_port, primer, lane);
    queries.push_back(primer);
    wait_ports_empty(100);
    wait_credited(queries, 200);

    // The pool refills only two ready lines a cycle, so the queries after the first step open
    // their lines ahead of the round, and no port waits for a line in it.
    queries.delete();
    for (int k = 0; k < depth; k++)
      for (int rank = 0; rank < PORTS; rank++) begin
        int q = free_query();
        bit [31:0] lanes = 32'h1 << lane;
        if (k > 0)
          lanes[early_lane] = 1;
        if (!completing[4 * k + rank])
          lanes[far_lane] = 1;
        open_query(q, $countones(lanes), lanes);
        if (k > 0)
          push_return(rank, q, early_lane);
        queries.push_back(q);
      end
    wait_ports_empty(100);
    cycles(8);

    foreach (queries[i])
      push_return((last_port + 1 + i) % PORTS, queries[i], lane);
    wait_ports_empty(100);
    cycles(16);

    foreach (queries[i])
      if (pending[queries[i]] != 0)
        push_return(i % PORTS, queries[i], far_lane);
    wait_ports_empty(100);
    wait_credited(queries, 400);
  endtask

  function automatic longint max_wait();
    longint most = 0;
    for (int p = 0; p < PORTS; p++)
      if (max_port_wait[p] > most)
        most = max_port_wait[p];
    return most;
  endfunction

  // The other slot's open line as the line table's own search finds it, once the update
  // registers have passed it on. In each round the first slots of warps 0 to 27 open lines, and
  // 16 cycles later each warp's second slot asks on port (warp + round) % 4 and must count as a
  // second line. Rounds first park 0, 18 or 36 fillers (warps 28 and up), which complete before
  // the second slots ask, so that the first lines stand on every part of the free list's order,
  // and every port's lookup meets each part. At least eight lines stay free throughout, so that
  // no grant is a second line with few left, under A0 or B0.
  task automatic other_slot_rounds();
    localparam int FIRSTS = 28;
    bit [31:0] second;
    bit [31:0] rdata;
    int no_victims[$];
    serve_t outcome;
    for (int round = 0; round < 12; round++) begin
      int first_slot = round % 2;
      int fillers = 18 * (round / 4);
      apb_read(ADDR_SECOND_LINES, second);
      for (int w = FIRSTS; w < FIRSTS + fillers; w++) begin
        open_query(query_of(w, 0), 2, random_lanes(2));
        push_return(w % PORTS, query_of(w, 0), pick_lane(pending[query_of(w, 0)]));
      end
      for (int w = 0; w < FIRSTS; w++) begin
        open_query(query_of(w, first_slot), 2, random_lanes(2));
        push_return(w % PORTS, query_of(w, first_slot), pick_lane(pending[query_of(w, first_slot)]));
      end
      wait_ports_empty(400);
      for (int w = FIRSTS; w < FIRSTS + fillers; w++)
        push_return(w % PORTS, query_of(w, 0), pick_lane(pending[query_of(w, 0)]));
      wait_ports_empty(400);
      rdata = 0;
      for (int waited = 0; waited < 40 && rdata[6:0] != 7'(LINES - FIRSTS); waited++) begin
        cycles(20);
        apb_read(ADDR_LINE_STATE, rdata);
      end
      if (rdata[6:0] != 7'(LINES - FIRSTS))
        fail($sformatf("other-slot round %0d: %0d lines free before the second slots ask, %0d expected",
                       round, rdata[6:0], LINES - FIRSTS));
      cycles(16);
      for (int w = 0; w < FIRSTS; w++) begin
        int q = query_of(w, 1 - first_slot);
        open_query(q, 1, random_lanes(1));
        push_return((w + round) % PORTS, q, pick_lane(pending[q]));
        model.hold_line(query_of(w, first_slot));
        model.ask_line((w + round) % PORTS, q, 1);
      end
      outcome = model.serve(LINES - FIRSTS, no_victims, LINES);
      wait_ports_empty(1000);
      finish_all();
      wait_idle(6000);
      apb_expect(ADDR_SECOND_LINES, second + 32'(outcome.second_lines));
    end
  endtask

  task automatic test_apb();
    bit [31:0] rdata;
    bit [31:0] frozen[6];
    int mark;
    int oldest[$];
    serve_t second_low;
    serve_t second_many;
    serve_t second_pair;
    serve_t second_table;
    serve_t stalled;
    bit [11:0] unmapped[8] = '{12'h00c, 12'h010, 12'h0fc, 12'h10c, 12'h128, 12'h200, 12'h800, 12'hffc};
    bit [11:0] counters[6] = '{ADDR_RETURNS, ADDR_LINES_WRITTEN, ADDR_EVICTIONS, ADDR_CREDITS,
                               ADDR_SECOND_LINES, ADDR_SECOND_LINES_LOW};
    bit [11:0] read_only[9] = '{ADDR_ID, ADDR_CORE_STATE, ADDR_LINE_STATE, ADDR_RETURNS,
                                ADDR_LINES_WRITTEN, ADDR_EVICTIONS, ADDR_CREDITS, ADDR_SECOND_LINES,
                                ADDR_SECOND_LINES_LOW};
    wb_mode = WB_HIGH;

    // reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_SCRATCH, 0);
    wait_core_state(0);
    apb_expect(ADDR_CTRL, 1);
    apb_expect(ADDR_COUNT_CLEAR, 0);
    apb_expect(ADDR_LINE_STATE, 32'h0000_0040, 32'h0000_1f7f);
    foreach (counters[i])
      apb_expect(counters[i], 0);

    // SCRATCH and address decode
    apb_write(ADDR_SCRATCH, 32'hffff_ffff);
    apb_expect(ADDR_SCRATCH, 32'hffff_ffff);
    apb_write(12'h007, 32'h1234_5678);
    apb_expect(ADDR_SCRATCH, 32'h1234_5678);
    apb_expect(12'h005, 32'h1234_5678);
    apb_expect(12'h003, ID_VALUE);

    // read-only registers ignore writes
    foreach (read_only[i])
      apb_write(read_only[i], 32'hffff_ffff);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CORE_STATE, 0, 32'h1);
    apb_expect(ADDR_LINE_STATE, 32'h0000_0040, 32'h0000_1f7f);
    foreach (counters[i])
      apb_expect(counters[i], 0);

    // CTRL
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    apb_expect(ADDR_CTRL, 0);
    apb_write(ADDR_CTRL, 32'hffff_ffff);
    apb_expect(ADDR_CTRL, 1);

    // unmapped offsets fail and change nothing
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], rdata, 1);
      apb_write(unmapped[i], 32'h0, 1);
    end
    apb_write(12'h10c, 32'h0, 1);
    apb_expect(ADDR_SCRATCH, 32'h1234_5678);
    apb_expect(ADDR_CTRL, 1);

    // counters against the bench under spill pressure, with reads in flight
    random_count = 1;
    gen_mode = GEN_SCATTER;
    gen_queries_left = 240;
    pool_target = 100;
    for (int i = 0; i < 12; i++) begin
      cycles(60 + $urandom % 60);
      check_returns_in_flight();
    end
    wait_idle(20000);
    gen_mode = GEN_OFF;
    if (model.spilled_parts == 0)
      fail("no eviction in the counter phase");
    expect_counters("after traffic");
    apb_expect(ADDR_LINE_STATE, 32'h0000_0040, 32'h0000_1f7f);

    // COUNT_EN low freezes the counters
    foreach (counters[i])
      apb_read(counters[i], frozen[i]);
    apb_write(ADDR_CTRL, 0);
    run_traffic(GEN_SCATTER, 40, 20, 8000);
    foreach (counters[i])
      apb_expect(counters[i], frozen[i]);
    apb_write(ADDR_CTRL, 1);

    // COUNT_CLEAR
    apb_write(ADDR_COUNT_CLEAR, 32'hffff_fffe);
    foreach (counters[i])
      apb_expect(counters[i], frozen[i]);
    apb_write(ADDR_COUNT_CLEAR, 1);
    foreach (counters[i])
      apb_expect(counters[i], 0);
    apb_expect(ADDR_COUNT_CLEAR, 0);
    model.reset();

    // second lines: 61 lines held, so the second slot of warp 60 asks with 3 left, which B0
    // refuses until an eviction of the oldest line leaves 4
    for (int w = 0; w < 61; w++)
      model.hold_line(query_of(w, 0));
    model.ask_line(0, query_of(60, 1), 1);
    oldest.push_back(query_of(0, 0));
    second_low = model.serve(3, oldest, LINES);
    model.hold_line(query_of(10, 0));
    model.ask_line(3, query_of(10, 1), 1);
    second_many = model.serve(LINES - 1, oldest, LINES);
    model.ask_line(1, query_of(20, 1), 1);
    model.ask_line(2, query_of(20, 0), 1);
    second_pair = model.serve(LINES, oldest, LINES);
    model.hold_line(query_of(11, 0));
    model.ask_line(2, query_of(11, 1), 1);
    second_table = model.serve(LINES - 1, oldest, LINES);
    open_idle_lines(0, 61, 0, 2);
    wait_ports_empty(200);
    cycles(8);
    apb_expect(ADDR_LINE_STATE, 32'h0000_0003, 32'h0000_1f7f);
    open_query(query_of(60, 1), 1, 32'h20);
    push_return(0, query_of(60, 1), 5);
    wait_ports_empty(100);
    finish_all();
    wait_idle(2000);
    open_query(query_of(10, 0), 2, 32'h3);
    push_return(0, query_of(10, 0), 0);
    wait_ports_empty(100);
    open_query(query_of(10, 1), 1, 32'h1);
    push_return(3, query_of(10, 1), 0);
    wait_ports_empty(100);
    finish_all();
    wait_idle(2000);
    // both slots of warp 20 in one cycle: the higher port's grant is the second line
    open_query(query_of(20, 0), 1, 32'h1);
    open_query(query_of(20, 1), 1, 32'h2);
    push_return(1, query_of(20, 1), 1);
    push_return(2, query_of(20, 0), 0);
    wait_idle(2000);
    // warp 11's second slot asks once its first slot's line stands in the line table, past the
    // update registers, so that the line table's own search for the other slot decides
    open_query(query_of(11, 0), 2, 32'h3);
    push_return(0, query_of(11, 0), 0);
    wait_ports_empty(100);
    cycles(16);
    open_query(query_of(11, 1), 1, 32'h1);
    push_return(2, query_of(11, 1), 0);
    wait_ports_empty(100);
    finish_all();
    wait_idle(2000);
    apb_expect(ADDR_SECOND_LINES, 32'(second_low.second_lines + second_many.second_lines + second_pair.second_lines
                                      + second_table.second_lines));
    apb_expect(ADDR_SECOND_LINES_LOW, 32'(second_low.second_lines_low + second_many.second_lines_low
                                          + second_pair.second_lines_low + second_table.second_lines_low));
    expect_counters("after second lines");
    other_slot_rounds();
    expect_counters("after the other-slot rounds");

    // one eviction during a writeback stall: the part waits in the spill
    for (int w = 0; w < 64; w++)
      model.hold_line(query_of(w, 0));
    model.ask_line(0, query_of(0, 1), 0);
    stalled = model.serve(0, oldest, LINES);
    wb_mode = WB_LOW;
    open_idle_lines(0, 64, 0, 2);
    wait_ports_empty(200);
    open_query(query_of(0, 1), 2, 32'h3);
    push_return(0, query_of(0, 1), 0);
    wait_ports_empty(400);
    cycles(40);
    apb_expect(ADDR_EVICTIONS, 32'(second_low.evictions + stalled.evictions));
    apb_expect(ADDR_LINE_STATE, 32'h0000_0100, 32'h0000_1f7f);

    // a line completes behind the waiting part, which must still drain first
    push_return(1, query_of(60, 0), pick_lane(pending[query_of(60, 0)]));
    wait_ports_empty(100);
    cycles(40);
    mark = model.items.size();
    wb_mode = WB_HIGH;
    for (int waited = 0; waited < 400 && model.items.size() < mark + 2; waited++)
      cycles(1);
    if (model.items.size() < mark + 2)
      fail("nothing written after the stall ended");
    if (model.items[mark].final_line)
      fail("a line was written ahead of the waiting spilled part");
    if (!model.items[mark + 1].final_line || model.items[mark + 1].query != query_of(60, 0))
      fail("the completed line of warp 60 did not follow the spilled part");
    finish_all();
    wait_idle(4000);
    apb_expect(ADDR_LINE_STATE, 32'h0000_0040, 32'h0000_1f7f);
    expect_counters("after the stalled eviction");
  endtask

  task automatic test_core_reset();
    bit [31:0] rdata;
    bit err;
    wb_mode = WB_RANDOM;
    wb_percent = 90;
    random_count = 1;
    apb_write(ADDR_SCRATCH, 32'h5a5a_0f0f);
    apb_write(ADDR_CTRL, 0);

    for (int round = 0; round < 3; round++) begin
      int hold = round == 0 ? 2 : (round == 1 ? 24 : 300);
      gen_mode = GEN_SCATTER;
      gen_queries_left = 1000;
      pool_target = 90;
      cycles(250 + 40 * round);
      // every port presents when rst_n falls
      while (ret_valid[0] !== 1 || ret_valid[1] !== 1 || ret_valid[2] !== 1 || ret_valid[3] !== 1)
        cycles(1);
      fork
        begin
          core_reset_begin();
          cycles(hold);
          gen_mode = GEN_SCATTER;
          gen_queries_left = 400;
          core_reset_end();
        end
        begin
          // the APB side keeps working and sees the reset
          if (round == 2) begin
            wait_core_state(1);
            apb_access(0, ADDR_RETURNS, 0, rdata, err);
            if (!err)
              fail("core register read during a core reset ended without pslverr");
            apb_access(1, ADDR_CTRL, 0, rdata, err);
            if (!err)
              fail("core register write during a core reset ended without pslverr");
          end
          apb_expect(ADDR_ID, ID_VALUE);
          apb_expect(ADDR_SCRATCH, 32'h5a5a_0f0f);
        end
      join
      cycles(400);
      gen_queries_left = 0;
      wait_idle(20000);
      gen_mode = GEN_OFF;
      wait_core_state(0);
      apb_expect(ADDR_CTRL, 1);
      expect_counters($sformatf("after core reset %0d", round));
      apb_write(ADDR_CTRL, 0);
    end
    apb_write(ADDR_CTRL, 1);
  endtask

  task automatic test_apb_reset();
    bit [31:0] rdata;
    bit err;
    wb_mode = WB_RANDOM;
    wb_percent = 85;
    random_count = 1;
    apb_write(ADDR_SCRATCH, 32'hdead_beef);

    for (int round = 0; round < 3; round++) begin
      gen_mode = GEN_SCATTER;
      gen_queries_left = 150;
      pool_target = 70;
      cycles(150);
      if (round == 1) begin
        // a core register access pending when presetn falls
        apb_start(0, ADDR_RETURNS, 0);
        @(posedge pclk);
        @(posedge pclk);
        #(0.7);
      end else if (round == 2) begin
        // an access that starts while the APB logic is in reset must wait
        apb_write(ADDR_CTRL, 0);
        @(posedge pclk);
        #(2.2);
      end else begin
        @(posedge pclk);
        #(3.1);
      end
      presetn = 0;
      apb_abort = 1;
      @(posedge pclk);
      #(1.5);
      if (round == 2) begin
        apb_start_in_reset = 1;
        apb_start(0, ADDR_ID, 0);
      end
      repeat (8) @(posedge pclk);
      if (round == 2) begin
        if (apb_done)
          fail("APB access completed while presetn was low");
        apb_abort = 1;
        @(posedge pclk);
        #(1.5);
        apb_start_in_reset = 0;
      end

      // access in the first cycle after presetn rises
      apb_release_pending = 1;
      apb_start(0, ADDR_SCRATCH, 0);
      apb_finish(rdata, err);
      if (err || rdata != 0)
        fail($sformatf("SCRATCH after the APB reset reads %h, pslverr %0d", rdata, err));
      apb_expect(ADDR_ID, ID_VALUE);
      wait_core_state(0);
      apb_read_core(ADDR_CTRL, rdata);
      if (rdata != (round == 2 ? 0 : 1))
        fail($sformatf("CTRL reads %0d after the APB reset", rdata));
      if (round != 2)
        check_returns_in_flight();
      apb_write(ADDR_SCRATCH, 32'hdead_beef ^ round);
      apb_write(ADDR_CTRL, 1);
      wait_idle(20000);
      gen_mode = GEN_OFF;
      if (round != 2)
        expect_counters($sformatf("after APB reset %0d", round));
    end
  endtask

  task automatic test_reset_apb_access();
    bit [31:0] rdata;
    bit [31:0] expected;
    bit err;
    int errors_seen = 0;
    int values_seen = 0;
    wb_mode = WB_HIGH;
    random_count = 1;

    for (int round = 0; round < 24; round++) begin
      bit write = 1'(round % 2);
      real delay = 0.9 + 2.9 * (round / 2);
      run_traffic(GEN_SCATTER, 20, 20, 4000);
      expected = write ? 32'h0 : 32'(model.returns);
      apb_write(ADDR_CTRL, 1);

      // the core reset meets the access at a different point each round
      if (write)
        apb_start(1, ADDR_CTRL, 0);
      else
        apb_start(0, ADDR_RETURNS, 0);
      wait (apb_state == APB_ACCESS);
      #(delay);
      rst_n = 0;
      model.reset();
      apb_finish(rdata, err);
      if (err)
        errors_seen++;
      else
        values_seen++;
      if (!write && !err && rdata != expected)
        fail($sformatf("read acknowledged around a core reset returned %h, expected %h", rdata, expected));

      // access in the first cycle after rst_n rises
      cycles(20 + round % 5);
      apb_wait_core = 1;
      apb_start(0, round % 4 < 2 ? ADDR_RETURNS : ADDR_CTRL, 0);
      #(period_ns * 0.35);
      rst_n = 1;
      apb_finish(rdata, err);
      if (!err && rdata != (round % 4 < 2 ? 0 : 1))
        fail($sformatf("first access after the core reset read %h", rdata));
      wait_ports_ready(40);
      apb_read_core(ADDR_CTRL, rdata);
      if (rdata != 1)
        fail($sformatf("CTRL reads %0d after a core reset met its write", rdata));
      apb_read_core(ADDR_RETURNS, rdata);
      if (rdata != 0)
        fail($sformatf("RETURNS reads %0d after the core reset", rdata));
    end
    $display("FIGURE reset_access_pslverr %0d", errors_seen);
    $display("FIGURE reset_access_completed %0d", values_seen);
    if (errors_seen == 0 || values_seen == 0)
      fail($sformatf("core reset met %0d pending and %0d acknowledged accesses", errors_seen, values_seen));
  endtask

  task automatic test_starve();
    longint worst = 0;
    wb_mode = WB_HIGH;

    for (int round = 0; round < 6; round++) begin
      int waiting_port = 1 + round % 3;
      int waiting_query = query_of(63, round % 2);
      int stream_warp = 0;
      longint presented;

      // all lines but one held by idle queries
      open_idle_lines(0, 63, 1, 2);
      wait_ports_empty(200);

      // port 0 (and in later rounds one more port) opens a one-lane query whenever a line comes
      // free, while the waiting port has a two-lane query to start
      open_query(waiting_query, 2, 32'h3);
      push_return(waiting_port, waiting_query, 0);
      push_return(waiting_port, waiting_query, 1);
      presented = cycle;
      for (int i = 0; i < 400 && model.live[waiting_query]; i++) begin
        for (int stream = 0; stream < (round >= 3 ? 2 : 1); stream++) begin
          int stream_port = stream == 0 ? 0 : (waiting_port == 3 ? 2 : 3);
          for (int tries = 0; tries < 63 && port_queue[stream_port].size() < 2; tries++) begin
            int q = query_of(stream_warp, 0);
            if (!model.live[q]) begin
              open_query(q, 1, random_lanes(1));
              push_return(stream_port, q, pick_lane(pending[q]));
            end
            stream_warp = (stream_warp + 1) % 63;
          end
        end
        cycles(1);
      end
      if (model.live[waiting_query])
        fail($sformatf("port %0d starved by the other ports", waiting_port));
      if (cycle - presented > worst)
        worst = cycle - presented;
      requeue();
      finish_all();
      wait_idle(8000);
    end
    $display("FIGURE starve_max_cycles %0d", worst);
    if (worst > 128)
      fail($sformatf("a query waiting for a line was credited after %0d cycles", worst));
    starve_complete_lines();
    if (model.b0_rule) begin
      wait_idle(20000);
      test_starve_second();
    end
  endtask

  // Every line completes during a stall, then one-lane queries stream on every port, so a freed
  // line completes again at once. The stream outlasts the model's completion bound, so a
  // complete line that is passed over for the lines that keep completing fails the run.
  task automatic starve_complete_lines();
    longint start;
    longint worst = 0;
    int stream_warp = 0;
    bit [63:0] waiting = '1;

    wb_mode = WB_LOW;
    for (int w = 0; w < 64; w++) begin
      open_query(query_of(w, 0), 1, random_lanes(1));
      push_return(w % PORTS, query_of(w, 0), pick_lane(pending[query_of(w, 0)]));
    end
    wait_ports_empty(400);
    cycles(20);

    wb_mode = WB_HIGH;
    start = cycle;
    while (cycle - start < model.completion_bound + 500) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int tries = 0; tries < 64 && port_queue[p].size() == 0; tries++) begin
          int q = query_of(stream_warp, 1);
          if (!model.live[q]) begin
            open_query(q, 1, random_lanes(1));
            push_return(p, q, pick_lane(pending[q]));
          end
          stream_warp = (stream_warp + 1) % 64;
        end
      end
      cycles(1);
      for (int w = 0; w < 64; w++)
        if (waiting[w] && !model.live[query_of(w, 0)]) begin
          waiting[w] = 0;
          if (cycle - start > worst)
            worst = cycle - start;
        end
    end
    requeue();
    finish_all();
    $display("FIGURE complete_line_max_cycles %0d", worst);
    if (waiting != 0)
      fail($sformatf("%0d lines complete before the stream were never written during it",
                     $countones(waiting)));
  endtask

  // Holders leave free_count lines free. Then the ports present, in one cycle, the first
  // returns that pattern names: 's' a second line (slot 1 of a warp whose slot 0 holds one of
  // the youngest lines), 'f' the first line of a free warp, 'a' and 'b' the two slots of one
  // free warp, 'm' the query of the port below, '-' nothing. Each port presents four returns
  // back to back on lanes of its own class, so a port that gets no line fills its skid buffer
  // and its ready falls, and no two ports meet on a lane bank.
  task automatic second_lines_case(int free_count, string pattern, inout int cases_refused);
    int holders = 64 - free_count;
    int fresh = 63;
    int pair_warp = 0;
    int queries[PORTS];
    bit [31:0] lanes[QUERIES];
    int none[$];
    int mark;
    int parts;
    bit [31:0] evictions;
    bit [31:0] second;
    bit [31:0] second_low;
    bit [31:0] rdata;
    serve_t outcome;

    open_idle_lines(0, holders, 0, 2);
    wait_ports_empty(200);
    cycles(8);
    apb_expect(ADDR_LINE_STATE, 32'(free_count), 32'h7f);
    apb_read(ADDR_EVICTIONS, evictions);
    apb_read(ADDR_SECOND_LINES, second);
    apb_read(ADDR_SECOND_LINES_LOW, second_low);

    for (int p = 0; p < PORTS; p++) begin
      case (pattern[p])
        "s": queries[p] = query_of(holders - 1 - p, 1);
        "f": begin
          queries[p] = query_of(fresh, 0);
          fresh--;
        end
        "a": begin
          pair_warp = fresh;
          fresh--;
          queries[p] = query_of(pair_warp, 0);
        end
        "b": queries[p] = query_of(pair_warp, 1);
        "m": queries[p] = queries[p - 1];
        default: queries[p] = -1;
      endcase
      if (queries[p] >= 0)
        lanes[queries[p]] |= 32'h0000_1111 << p;
    end
    for (int p = 0; p < PORTS; p++)
      if (queries[p] >= 0 && !model.live[queries[p]])
        open_query(queries[p], $countones(lanes[queries[p]]) + 1, lanes[queries[p]] | 32'h8000_0000);

    for (int w = 0; w < holders; w++)
      model.hold_line(query_of(w, 0));
    for (int p = 0; p < PORTS; p++)
      if (queries[p] >= 0)
        model.ask_line(p, queries[p], 0);
    outcome = model.serve(free_count, none, LINES);

    mark = model.items.size();
    for (int p = 0; p < PORTS; p++) begin
      stalled_cycles[p] = 0;
      if (queries[p] >= 0)
        for (int i = 0; i < 4; i++)
          push_return(p, queries[p], p + 4 * i);
    end
    wait_ports_empty(1000);
    wait_parts_settled(mark, 100, 2000);

    for (int p = 0; p < PORTS; p++)
      if (queries[p] >= 0 && (stalled_cycles[p] != 0) != outcome.refused[p])
        fail($sformatf("%0d free, ports %s: port %0d %s, the rule refuses %b", free_count, pattern, p,
                       held_text(stalled_cycles[p] != 0), outcome.refused));
    parts = 0;
    for (int i = mark; i < model.items.size(); i++)
      if (!model.items[i].final_line) begin
        parts++;
        if (model.items[i].query >= 2 * holders || model.items[i].query[0])
          fail($sformatf("%0d free, ports %s: query %0d spilled, which holds no old line", free_count, pattern,
                         model.items[i].query));
      end
    if (parts != outcome.evictions)
      fail($sformatf("%0d free, ports %s: %0d parts spilled, the rule needs %0d evictions", free_count, pattern,
                     parts, outcome.evictions));
    apb_expect(ADDR_EVICTIONS, evictions + 32'(outcome.evictions));
    apb_expect(ADDR_SECOND_LINES, second + 32'(outcome.second_lines));
    apb_expect(ADDR_SECOND_LINES_LOW, second_low + 32'(outcome.second_lines_low));
    apb_read(ADDR_LINE_STATE, rdata);
    if (rdata[6:0] != 7'(outcome.free_after))
      fail($sformatf("%0d free, ports %s: %0d lines free after the grants, the rule leaves %0d", free_count, pattern,
                     rdata[6:0], outcome.free_after));
    if (verbose)
      $display("%0d free, ports %s: refused %b, %0d evictions, %0d second lines", free_count, pattern,
               outcome.refused, outcome.evictions, outcome.second_lines);
    cases_refused += outcome.refused != 0;
    finish_all();
    wait_idle(6000);
  endtask

  // review findings DR-5 and DR-6: three, four and five free lines with several ports asking
  task automatic test_second_lines();
    string patterns[] = '{"ssss", "ss--", "-s-s", "fsss", "sfsf", "ffss", "abss", "sabs", "smss", "smsm",
                          "abab", "ffab"};
    int cases_refused = 0;
    wb_mode = WB_HIGH;
    watchdog_cycles = 200000;
    foreach (patterns[i])
      for (int free_count = 3; free_count <= 5; free_count++)
        second_lines_case(free_count, patterns[i], cases_refused);
    $display("FIGURE second_line_cases_refused %0d", cases_refused);
  endtask

  function automatic string held_text(bit held);
    if (held)
      return "was held";
    return "was not held";
  endfunction

  // a query of role with lane pending
  function automatic int query_with_lane(int role[$], int lane);
    foreach (role[i])
      if (pending[role[i]][lane])
        return role[i];
    fail($sformatf("no query left with lane %0d", lane));
    return -1;
  endfunction

  // opens count 32-lane queries of warps from first_warp on, slot 0, each with one return on port 0
  task automatic open_role(int first_warp, int count, output int role[$]);
    role.delete();
    for (int w = first_warp; w < first_warp + count; w++) begin
      open_query(query_of(w, 0), 32, 32'hffff_ffff);
      push_return(0, query_of(w, 0), (w * 7) % LANES);
      role.push_back(query_of(w, 0));
    end
    wait_ports_empty(200);
  endtask

  // a winner and a loser on one lane bank while the other two ports stream to other slices
  task automatic winner_and_loser(int winner, int loser, int lane);
    int slice = lane / 8;
    int others[$];
    int role[PORTS][$];
    int precondition[$];
    bit [PORTS-1:0] lost;
    for (int p = 0; p < PORTS; p++)
      open_role(8 + 3 * p, 3, role[p]);
    open_role(20, 1, precondition);
    cycles(20);
    for (int p = 0; p < PORTS; p++)
      if (p != winner && p != loser)
        others.push_back(p);

    // the loser writes the bank last, so round robin puts it last
    push_return(loser, precondition[0], lane);
    wait_ports_empty(100);
    cycles(12);
    if (model.bank_winner((1 << winner) | (1 << loser), loser) != winner)
      fail("round robin of the model does not pick the winner");

    for (int p = 0; p < PORTS; p++)
      stalled_cycles[p] = 0;
    for (int i = 0; i < 12; i++) begin
      int same_bank = 8 * slice + (lane + i) % 8;
      int first_other = 8 * ((slice + 1) % 4) + i % 8;
      int second_other = 8 * ((slice + 2) % 4) + i % 8;
      push_return(winner, query_with_lane(role[winner], same_bank), same_bank);
      push_return(loser, query_with_lane(role[loser], same_bank), same_bank);
      push_return(others[0], query_with_lane(role[others[0]], first_other), first_other);
      push_return(others[1], query_with_lane(role[others[1]], second_other), second_other);
    end
    wait_ports_empty(200);
    cycles(8);
    lost = 1 << loser;
    for (int p = 0; p < PORTS; p++)
      if ((stalled_cycles[p] != 0) != model.port_held(p, lost))
        fail($sformatf("port %0d winning lane %0d over port %0d: port %0d %s", winner, lane, loser, p,
                       held_text(stalled_cycles[p] != 0)));
    finish_all();
    wait_idle(4000);
  endtask

  // Port streamer writes lane after lane, sixteen returns to each, and the other port meets each
  // stream with one return on that lane once the streamer has won it twice. Round robin then
  // grants the other port at once, so only the streamer loses, and B0 holds it alone. A port
  // that is held while it presents fills its skid buffer and its ready falls.
  task automatic stream_and_meet(int streamer, int other);
    int stream_role[$];
    int meet_role[$];
    int filler_role[$];
    int active[2] = '{streamer, other};
    bit [PORTS-1:0] lost;
    open_role(8, 18, stream_role);
    open_role(26, 3, meet_role);
    open_role(29, 16, filler_role);
    cycles(20);
    lost = 1 << streamer;
    for (int lane = 0; lane < LANES; lane++) begin
      int filler_slice = (lane / 8 + 2) % 4;
      if (model.bank_winner((1 << streamer) | (1 << other), streamer) != other)
        fail("round robin of the model does not pick the other port");
      for (int p = 0; p < PORTS; p++)
        stalled_cycles[p] = 0;
      for (int i = 0; i < 16; i++)
        push_return(streamer, query_with_lane(stream_role, lane), lane);
      cycles(2);
      push_return(other, query_with_lane(meet_role, lane), lane);
      for (int i = 1; i <= 11; i++) begin
        int filler = 8 * filler_slice + (lane + i) % 8;
        push_return(other, query_with_lane(filler_role, filler), filler);
      end
      wait_ports_empty(200);
      cycles(8);
      foreach (active[i])
        if ((stalled_cycles[active[i]] != 0) != model.port_held(active[i], lost))
          fail($sformatf("port %0d meets the stream of port %0d on lane %0d: port %0d %s", other, streamer, lane,
                         active[i], held_text(stalled_cycles[active[i]] != 0)));
    end
    finish_all();
    wait_idle(4000);
  endtask

  task automatic test_port_hold();
    int pairs[4][2] = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}};
    wb_mode = WB_HIGH;
    model.single_item = 1;
    winner_and_loser(0, 1, 3);
    winner_and_loser(3, 2, 13);
    winner_and_loser(1, 3, 22);
    winner_and_loser(2, 0, 28);
    foreach (pairs[i])
      stream_and_meet(pairs[i][0], pairs[i][1]);
  endtask

  // Review finding DR-15 with a waiting second line: every line but one is held, ports stream
  // first lines of one lane that take each line as it comes free, and the waiting port asks for
  // its warp's second line, which B0 grants only with four lines left. The guard stops the
  // streams after 32 cycles, and evictions then gather the four lines.
  task automatic test_starve_second();
    longint worst = 0;
    wb_mode = WB_HIGH;
    for (int round = 0; round < 6; round++) begin
      int waiting_port = 1 + round % 3;
      int waiting_query = query_of(31, 0);
      int stream_warp = 0;
      longint presented;

      for (int w = 0; w < 31; w++) begin
        open_idle_lines(w, 1, 0, 2);
        open_idle_lines(w, 1, 1, 2);
      end
      open_idle_lines(31, 1, 1, 2);
      wait_ports_empty(200);

      open_query(waiting_query, 2, 32'h3);
      push_return(waiting_port, waiting_query, 0);
      push_return(waiting_port, waiting_query, 1);
      presented = cycle;
      // port 0 streams, and in the later rounds every other port too
      for (int i = 0; i < 600 && model.live[waiting_query]; i++) begin
        for (int stream_port = 0; stream_port < PORTS; stream_port++) begin
          if (stream_port == waiting_port || (round < 3 && stream_port != 0))
            continue;
          for (int tries = 0; tries < 32 && port_queue[stream_port].size() < 2; tries++) begin
            int q = query_of(32 + stream_warp, 0);
            if (!model.live[q]) begin
              open_query(q, 1, random_lanes(1));
              push_return(stream_port, q, pick_lane(pending[q]));
            end
            stream_warp = (stream_warp + 1) % 32;
          end
        end
        cycles(1);
      end
      if (model.live[waiting_query])
        fail($sformatf("second line on port %0d starved by the other ports", waiting_port));
      if (cycle - presented > worst)
        worst = cycle - presented;
      requeue();
      finish_all();
      wait_idle(8000);
    end
    $display("FIGURE starve_second_max_cycles %0d", worst);
    if (worst > STARVE_SECOND_BOUND)
      fail($sformatf("a query waiting for a second line was credited after %0d cycles", worst));
  endtask

  // main

  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    wb_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    for (int p = 0; p < PORTS; p++) begin
      ret_valid[p] = 0;
      ret_warp[p] = 0;
      ret_slot[p] = 0;
      ret_lane[p] = 0;
      ret_count[p] = 0;
      ret_reg[p] = 0;
      ret_record[p] = 0;
      port_busy[p] = 0;
      port_orphan[p] = 0;
      port_wait[p] = 0;
      max_port_wait[p] = 0;
      stalled_cycles[p] = 0;
    end

    for (int q = 0; q < QUERIES; q++)
      pending[q] = 0;
    for (int i = 0; i < 8192; i++)
      returns_history[i] = 0;

    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 0.943;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    model = new();
    failed = 0;
    cycle = 0;
    pcycle = 0;
    checks_on = 0;
    previous_rst_n = 0;
    reset_fall_edge = -100;
    reset_rise_edge = -100;
    ready_deadline = -1;
    watchdog_cycles = 60000;
    gen_mode = GEN_OFF;
    wb_mode = WB_HIGH;
    wb_percent = 100;
    wb_run = 0;
    pool_target = 0;
    gen_queries_left = 0;
    random_count = 0;
    live_limit = QUERIES;
    idle_percent = 0;
    return_bound = 1500;
    apb_state = APB_IDLE;
    apb_pending = 0;
    apb_done = 0;
    apb_start_in_reset = 0;
    apb_wait_core = 0;
    apb_release_pending = 0;
    apb_abort = 0;
    apb_alive = 0;
    wb_stalled = 0;

    fork
      core_clock_loop();
      apb_clock_loop();
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "random_lanes": test_random_lanes();
      "evict": test_evict();
      "wb_stall": test_wb_stall();
      "same_query": test_same_query();
      "bank_conflict": test_bank_conflict();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_apb_access": test_reset_apb_access();
      "starve": test_starve();
      "second_lines": test_second_lines();
      "port_hold": test_port_hold();
      "starve_second": test_starve_second();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000);
    cycles(20);
    if (!model.idle())
      fail("queries left open at the end");
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
