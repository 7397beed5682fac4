`timescale 1ns/1ps

module b0_tb;

  localparam int PORTS = 4;
  localparam int LANES = 32;
  localparam int WARPS = 64;
  localparam int QUERIES = 2 * WARPS;
  localparam int LINES = 64;

  typedef struct {
    int query;
    int lane;
  } return_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [PORTS-1:0] ret_valid = '0;
  logic [5:0]       ret_warp[PORTS];
  logic             ret_slot[PORTS];
  logic [4:0]       ret_lane[PORTS];
  logic [5:0]       ret_count[PORTS];
  logic [7:0]       ret_reg[PORTS];
  logic [63:0]      ret_record[PORTS];
  wire  [PORTS-1:0] ret_ready;

  wire          wb_valid;
  logic         wb_ready = 1'b1;
  wire [1023:0] wb_data;
  wire [31:0]   wb_mask;
  wire [5:0]    wb_warp;
  wire [7:0]    wb_reg;
  wire          cr_valid;
  wire [5:0]    cr_warp;
  wire          cr_slot;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [26:0]   scan_out;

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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out)
  );

  // query state
  bit        live[QUERIES];
  int        count[QUERIES];
  bit [31:0] issued[QUERIES];
  bit [31:0] unsent[QUERIES];
  bit [31:0] written[QUERIES];
  return_t   queue[PORTS][$];
  return_t   current[PORTS];
  bit        busy[PORTS];

  longint    cycle;
  int        live_targets[] = '{56, 60, 64, 68, 90};
  string     patterns[] = '{"ssss", "sfsf", "fsss", "abss", "sabs", "fsab", "abab", "ffab", "fmss", "smss", "sfms",
                                 "smsm", "abms"};
  longint    returns_accepted;
  longint    lanes_written;
  longint    credits;
  bit        random_traffic;
  int        live_target;
  int        wb_percent;
  bit        failed;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("B0 BENCH FAIL %s (cycle %0d)", reason, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic bit [7:0] register_of(int q);
    return 8'(q);
  endfunction

  function automatic void open_query(int q, int lanes_count);
    bit [31:0] lanes = '0;
    if (live[q]) begin
      fail($sformatf("query %0d opened twice", q));
    end
    while ($countones(lanes) < lanes_count) begin
      lanes[$urandom % LANES] = 1'b1;
    end
    live[q] = 1;
    count[q] = lanes_count;
    issued[q] = lanes;
    unsent[q] = lanes;
    written[q] = '0;
  endfunction

  function automatic int next_lane(int q);
    for (int lane = 0; lane < LANES; lane++) begin
      if (unsent[q][lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic void push(int p, int q);
    int lane = next_lane(q);
    if (lane < 0) begin
      fail($sformatf("query %0d has no lane left", q));
    end
    unsent[q][lane] = 1'b0;
    queue[p].push_back('{q, lane});
  endfunction

  // random traffic keeps many queries live, so the free count stays low
  function automatic void random_step();
    int live_now = 0;
    foreach (live[q]) begin
      live_now += live[q];
    end
    if (live_now < live_target) begin
      int q = $urandom % QUERIES;
      if (!live[q]) begin
        open_query(q, 1 + $urandom % 6);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (queue[p].size() == 0 && ($urandom % 100) < 60) begin
        int start = $urandom % QUERIES;
        for (int i = 0; i < QUERIES; i++) begin
          int q = (start + i) % QUERIES;
          if (live[q] && unsent[q] != '0) begin
            push(p, q);
            break;
          end
        end
      end
    end
  endfunction

  // monitors, just ahead of the rising edge
  function automatic void sample();
    cycle++;
    if (cycle > 400000) begin
      fail("watchdog");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ret_valid[p] && ret_ready[p]) begin
        busy[p] = 0;
        returns_accepted++;
      end
    end
    if (wb_valid && wb_ready) begin
      int q = int'(wb_reg);
      if (!live[q] || q >> 1 != int'(wb_warp)) begin
        fail($sformatf("beat for warp %0d reg %0d matches no live query", wb_warp, wb_reg));
      end
      if ((wb_mask & ~issued[q]) != '0 || (wb_mask & written[q]) != '0) begin
        fail($sformatf("beat of query %0d writes lanes %h against issued %h written %h", q, wb_mask, issued[q],
                       written[q]));
      end
      written[q] |= wb_mask;
      lanes_written += $countones(wb_mask);
    end
    if (cr_valid) begin
      int q = 2 * int'(cr_warp) + int'(cr_slot);
      if (!live[q] || written[q] != issued[q]) begin
        fail($sformatf("credit for query %0d before its lanes were written", q));
      end
      live[q] = 0;
      credits++;
    end
  endfunction

  function automatic void drive();
    if (!rst_n) begin
      return;
    end
    if (random_traffic) begin
      random_step();
    end
    wb_ready = ($urandom % 100) < wb_percent;
    for (int p = 0; p < PORTS; p++) begin
      if (!busy[p]) begin
        if (queue[p].size() > 0) begin
          current[p] = queue[p].pop_front();
          busy[p] = 1;
        end
      end
      ret_valid[p] = busy[p];
      ret_warp[p] = 6'(current[p].query >> 1);
      ret_slot[p] = current[p].query[0];
      ret_lane[p] = 5'(current[p].lane);
      ret_count[p] = 6'(count[current[p].query]);
      ret_reg[p] = register_of(current[p].query);
      ret_record[p] = {32'(current[p].query), 32'(current[p].lane)};
    end
  endfunction

  initial begin
    forever begin
      #0.471;
      sample();
      clk = 1'b1;
      #0.236;
      drive();
      #0.236;
      clk = 1'b0;
    end
  end

  always #2.5 pclk = ~pclk;

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (busy[p] || queue[p].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ports(int bound);
    for (int waited = 0; !ports_idle(); waited++) begin
      if (waited > bound) begin
        fail("returns not accepted in time");
      end
      cycles(1);
    end
  endtask

  task automatic drain(int bound);
    for (int q = 0; q < QUERIES; q++) begin
      while (live[q] && unsent[q] != '0) begin
        push($urandom % PORTS, q);
      end
    end
    for (int waited = 0; ; waited++) begin
      bit any_live = 0;
      foreach (live[q]) begin
        any_live |= live[q];
      end
      if (!any_live && ports_idle()) begin
        break;
      end
      if (waited > bound) begin
        fail("traffic did not drain");
      end
      cycles(1);
    end
  endtask

  // Lines held by partial queries on slot 0 of the low warps leave free_count lines free. Then
  // the four ports present, in one cycle, the first returns of the queries that pattern names:
  // 's' a second line (slot 1 of a warp that holds a line), 'f' the first line of a free warp,
  // 'a' and 'b' the two slots of one free warp, and 'm' another lane of the query on the port
  // below.
  task automatic second_lines_case(int free_count, string pattern);
    int holders = LINES - free_count;
    int fresh = WARPS - 1;
    int pair_warp = 0;
    int queries[PORTS];
    int lanes_count[QUERIES];

    for (int w = 0; w < holders; w++) begin
      open_query(2 * w, 2);
      push(w % PORTS, 2 * w);
    end
    wait_ports(400);
    cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      case (pattern[p])
        "s": queries[p] = 2 * p + 1;
        "f": begin
          queries[p] = 2 * fresh;
          fresh--;
        end
        "a": begin
          pair_warp = fresh;
          fresh--;
          queries[p] = 2 * pair_warp;
        end
        "b": queries[p] = 2 * pair_warp + 1;
        default: queries[p] = queries[p - 1];
      endcase
      lanes_count[queries[p]]++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!live[queries[p]]) begin
        open_query(queries[p], lanes_count[queries[p]]);
      end
      push(p, queries[p]);
    end
    wait_ports(2000);
    drain(20000);
    $display("B0 BENCH case free %0d pattern %s done at cycle %0d", free_count, pattern, cycle);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    failed = 0;
    random_traffic = 0;
    wb_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      busy[p] = 0;
      current[p] = '{0, 0};
    end
    cycles(20);
    presetn = 1'b1;
    rst_n = 1'b1;
    while (ret_ready != '1) begin
      cycles(1);
    end

    foreach (patterns[i]) begin
      for (int free_count = 3; free_count <= 6; free_count++) begin
        second_lines_case(free_count, patterns[i]);
      end
    end

    // random traffic around the B0 threshold, then with every line taken
    random_traffic = 1;
    foreach (live_targets[i]) begin
      live_target = live_targets[i];
      wb_percent = 70;
      cycles(12000);
    end
    random_traffic = 0;
    wb_percent = 100;
    drain(40000);

    $display("B0 BENCH returns %0d lanes written %0d credits %0d", returns_accepted, lanes_written, credits);
    if (lanes_written != returns_accepted) begin
      fail("lanes written differ from returns accepted");
    end
    if (!failed) begin
      $display("B0 BENCH PASS");
    end
    $finish;
  end

endmodule
