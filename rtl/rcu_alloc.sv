module rcu_alloc
  import rcu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // heads of the input stages
  input  logic [PORTS-1:0]                  in_valid,
  input  logic [PORTS-1:0][WARP_W-1:0]      in_warp,
  input  logic [PORTS-1:0]                  in_slot,
  input  logic [PORTS-1:0][LANE_W-1:0]      in_lane,
  input  logic [PORTS-1:0][COUNT_W-1:0]     in_count,
  input  logic [PORTS-1:0][REG_W-1:0]       in_reg,
  output logic [PORTS-1:0]                  in_take,

  // dispatch
  input  logic [PORTS-1:0]                  hold,
  output logic [PORTS-1:0]                  advance,
  output logic [PORTS-1:0][LINE_W-1:0]      advance_line,
  output logic [PORTS-1:0][LANE_W-1:0]      advance_lane,

  // line table update, one cycle after the count
  output logic [PORTS-1:0]                  update_valid,
  output logic [PORTS-1:0][LINE_W-1:0]      update_line,
  output logic [PORTS-1:0]                  update_new,
  output logic [PORTS-1:0]                  update_complete,
  output logic [PORTS-1:0][WARP_W-1:0]      update_warp,
  output logic [PORTS-1:0]                  update_slot,
  output logic [PORTS-1:0][REG_W-1:0]       update_reg,

  // line table state
  input  logic [LINES-1:0]                  partial_lines,
  input  logic [LINES-1:0]                  busy_lines,
  input  logic [LINES-1:0][WARP_W-1:0]      owner_warp,
  input  logic [LINES-1:0]                  owner_slot,
  input  logic [WARP_W-1:0]                 victim_warp,
  input  logic                              victim_slot,
  input  logic [REG_W-1:0]                  victim_reg,

  // eviction
  input  logic                              victim_valid,
  input  logic [LINE_W-1:0]                 victim_line,
  input  logic [SLICES-1:0]                 space_ok,
  input  logic                              parts_full,
  output logic                              evict_request,
  output logic                              commit,
  output logic [LINE_W-1:0]                 commit_line,
  output logic [WARP_W-1:0]                 commit_warp,
  output logic                              commit_slot,
  output logic [REG_W-1:0]                  commit_reg,

  // lines back from the scheduler
  input  logic                              free_valid,
  input  logic [LINE_W-1:0]                 free_line,

  // status and events
  output logic [6:0]                        free_lines,
  output logic [PORTS-1:0]                  ev_second_line,
  output logic [PORTS-1:0]                  ev_second_line_low,
  output logic                              ev_eviction
);

  localparam int QUERY_W = WARP_W + 1;
  localparam int QUERIES = 2 ** QUERY_W;
  localparam int WAIT_LIMIT = 32;

  // transport registers, the input of the allocation stage
  logic [PORTS-1:0]                  stage_valid;
  logic [PORTS-1:0][WARP_W-1:0]      stage_warp;
  logic [PORTS-1:0]                  stage_slot;
  logic [PORTS-1:0][LANE_W-1:0]      stage_lane;
  logic [PORTS-1:0][COUNT_W-1:0]     stage_count;
  logic [PORTS-1:0][REG_W-1:0]       stage_reg;
  logic [PORTS-1:0][QUERY_W-1:0]     stage_query;

  // query table: returns received, below the lane count until the query completes
  logic [QUERIES-1:0][COUNT_W-2:0]   query_received;
  logic [QUERIES-1:0]                write_hit;
  logic [QUERIES-1:0][COUNT_W-2:0]   write_received;

  // open line of each query, found by owner among the partial lines
  logic [PORTS-1:0][LINES-1:0]       owner_hit;
  logic [PORTS-1:0]                  open;
  logic [PORTS-1:0][LINE_W-1:0]      open_line;
  logic [PORTS-1:0][COUNT_W-2:0]     received;
  logic [PORTS-1:0]                  other_open;

  // merge
  logic [PORTS-1:0]                  eligible;
  logic [PORTS-1:0][PORTS-1:0]       same;
  logic [PORTS-1:0][PORTS-1:0]       member;
  logic [PORTS-1:0][PORTS-1:0]       leader;
  logic [PORTS-1:0][2:0]             members;
  logic [PORTS-1:0][COUNT_W-1:0]     received_next;
  logic [PORTS-1:0]                  complete;

  // grant
  logic [3:0][LINE_W-1:0]            ready_line;
  logic [3:0]                        ready_valid;
  logic [3:0]                        free_below;
  logic                              pool_empty;
  logic [PORTS-1:0]                  need;
  logic [PORTS-1:0]                  blocked;
  logic [PORTS-1:0]                  request;
  logic [PORTS:0][3:0]               taken;
  logic [PORTS-1:0][LINE_W-1:0]      new_line;
  (* keep *) logic [PORTS-1:0]       grant;
  logic [PORTS-1:0]                  group_grant;
  logic [PORTS-1:0][LINE_W-1:0]      group_line;
  logic [PORTS-1:0]                  waiting;

  // B0 second-line rule: B0 adds one gate a port, so that grant[p] also needs
  // !(second_line[p] & few_left[p]). Every use of grant[p] lies behind that point, including
  // the higher ports' line counts and the eviction request.
  (* keep *) logic [PORTS-1:0]       second_line;
  (* keep *) logic [PORTS-1:0]       few_left;

  // starvation guard
  logic [PORTS-1:0][5:0]             wait_count;
  logic [PORTS-1:0]                  starved;
  logic                              guard_valid;
  logic [1:0]                        guard_port;
  logic                              guard_served;
  logic [PORTS-1:0]                  guard_candidates;
  logic                              guard_found;
  logic [1:0]                        guard_next;

  // eviction
  logic                              lines_idle;
  logic                              victim_in_stage;
  logic                              victim_updating;
  logic [QUERY_W-1:0]                victim_query;

  // transport stage
  assign in_take = ~stage_valid | advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (in_take[p]) begin
          stage_valid[p] <= in_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (in_take[p] && in_valid[p]) begin
        stage_warp[p] <= in_warp[p];
        stage_slot[p] <= in_slot[p];
        stage_lane[p] <= in_lane[p];
        stage_count[p] <= in_count[p];
        stage_reg[p] <= in_reg[p];
      end
    end
  end

  // table read
  // A line granted in the last cycle is not yet in the line table, so the pending updates are
  // searched as well.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stage_query[p] = {stage_warp[p], stage_slot[p]};
      received[p] = query_received[stage_query[p]];
      open_line[p] = '0;
      other_open[p] = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        owner_hit[p][l] = partial_lines[l] && owner_warp[l] == stage_warp[p] && owner_slot[l] == stage_slot[p];
        open_line[p] = open_line[p] | (owner_hit[p][l] ? LINE_W'(l) : '0);
        other_open[p] = other_open[p] | (partial_lines[l] && owner_warp[l] == stage_warp[p] && owner_slot[l] != stage_slot[p]);
      end
      open[p] = |owner_hit[p];
      for (int u = 0; u < PORTS; u++) begin
        if (update_valid[u] && update_new[u] && !update_complete[u] && update_warp[u] == stage_warp[p]) begin
          if (update_slot[u] == stage_slot[p]) begin
            open[p] = 1'b1;
            open_line[p] = open_line[p] | update_line[u];
          end else begin
            other_open[p] = 1'b1;
          end
        end
      end
    end
  end

  // merge: returns of one query share one line, asked for by the lowest port
  assign eligible = stage_valid & ~hold;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        same[p][q] = stage_valid[p] && stage_valid[q] && stage_query[p] == stage_query[q];
        member[p][q] = same[p][q] && eligible[q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      members[p] = '0;
      for (int q = 0; q < PORTS; q++) begin
        leader[p][q] = member[p][q];
        for (int r = 0; r < q; r++) begin
          if (member[p][r]) begin
            leader[p][q] = 1'b0;
          end
        end
        members[p] = members[p] + 3'(member[p][q]);
      end
      received_next[p] = COUNT_W'(received[p]) + COUNT_W'(members[p]);
      complete[p] = received_next[p] == stage_count[p];
    end
  end

  // requests
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      need[p] = leader[p][p] && !open[p];
      blocked[p] = guard_valid && guard_port != 2'(p) && !same[p][guard_port];
      request[p] = need[p] && !blocked[p];
    end
  end

  // grant in port order, each port taking the next ready line
  assign taken[0] = '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    logic [3:0] left;
    logic       lower_other_slot;

    assign left = ready_valid & ~taken[p];
    assign grant[p] = request[p] && |left;
    assign taken[p + 1] = grant[p] ? {taken[p][2:0], 1'b1} : taken[p];

    always_comb begin
      new_line[p] = ready_line[0];
      for (int k = 1; k < 4; k++) begin
        if (taken[p][k - 1]) begin
          new_line[p] = ready_line[k];
        end
      end
    end

    // B0 readiness
    always_comb begin
      lower_other_slot = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (grant[q] && stage_warp[q] == stage_warp[p] && stage_slot[q] != stage_slot[p]) begin
          lower_other_slot = 1'b1;
        end
      end
    end

    assign second_line[p] = need[p] && (other_open[p] || lower_other_slot);
    assign few_left[p] = taken[p][2] ? free_below[3] : taken[p][1] ? free_below[2] : taken[p][0] ? free_below[1] : free_below[0];
  end

  // the group follows its leader's grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      group_grant[p] = 1'b0;
      group_line[p] = open_line[p];
      for (int q = 0; q < PORTS; q++) begin
        if (leader[p][q]) begin
          group_grant[p] = grant[q];
          if (!open[p]) begin
            group_line[p] = new_line[q];
          end
        end
      end
      advance[p] = eligible[p] && (open[p] || group_grant[p]);
      advance_line[p] = group_line[p];
      advance_lane[p] = stage_lane[p];
      waiting[p] = request[p] && !grant[p];
    end
  end

  // free list
  rcu_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .taken       (taken[PORTS]),
    .free_valid  (free_valid),
    .free_line   (free_line),
    .ready_line  (ready_line),
    .ready_valid (ready_valid),
    .free_count  (free_lines),
    .free_below  (free_below),
    .pool_empty  (pool_empty)
  );

  // query table write
  // Every port of one query computes the same count, so the port values are ORed. A query that
  // completes goes back to zero for the next query of its warp and slot.
  always_comb begin
    for (int i = 0; i < QUERIES; i++) begin
      write_hit[i] = 1'b0;
      write_received[i] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (stage_valid[p] && stage_query[p] == QUERY_W'(i)) begin
          write_hit[i] = write_hit[i] | advance[p];
          write_received[i] = write_received[i] | (complete[p] ? '0 : received_next[p][COUNT_W-2:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUERIES; i++) begin
      if (!rst_n) begin
        query_received[i] <= '0;
      end else if (write_hit[i]) begin
        query_received[i] <= write_received[i];
      end
    end
  end

  // line table update, written by the leader of each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        update_valid[p] <= advance[p] && leader[p][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      update_line[p] <= group_line[p];
      update_new[p] <= !open[p];
      update_complete[p] <= complete[p];
      update_warp[p] <= stage_warp[p];
      update_slot[p] <= stage_slot[p];
      update_reg[p] <= stage_reg[p];
    end
  end

  // starvation guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (!stage_valid[p] || open[p] || advance[p]) begin
          wait_count[p] <= '0;
        end else if (wait_count[p] != 6'(WAIT_LIMIT)) begin
          wait_count[p] <= wait_count[p] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      starved[p] = wait_count[p] == 6'(WAIT_LIMIT);
    end
  end

  // The owner keeps the guard until its return leaves the stage, then the next starved port
  // after it takes over.
  assign guard_served = !stage_valid[guard_port] || open[guard_port] || advance[guard_port];

  always_comb begin
    guard_candidates = starved;
    if (guard_valid) begin
      guard_candidates[guard_port] = 1'b0;
    end
    guard_found = 1'b0;
    guard_next = guard_port;
    for (int i = 1; i <= PORTS; i++) begin
      if (!guard_found && guard_candidates[2'(int'(guard_port) + i)]) begin
        guard_found = 1'b1;
        guard_next = 2'(int'(guard_port) + i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_valid <= 1'b0;
      guard_port <= '0;
    end else if (!guard_valid || guard_served) begin
      guard_valid <= guard_found;
      guard_port <= guard_next;
    end
  end

  // eviction request, taken from the final grant
  assign lines_idle = !(|busy_lines) && !(|(update_valid & update_complete));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_request <= 1'b0;
    end else begin
      evict_request <= |waiting && lines_idle && pool_empty;
    end
  end

  // eviction commit
  assign victim_query = {victim_warp, victim_slot};

  always_comb begin
    victim_in_stage = 1'b0;
    victim_updating = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (stage_valid[p] && stage_query[p] == victim_query) begin
        victim_in_stage = 1'b1;
      end
      if (update_valid[p] && update_line[p] == victim_line) begin
        victim_updating = 1'b1;
      end
    end
  end

  assign commit = evict_request && victim_valid && partial_lines[victim_line] && lines_idle
                  && !victim_in_stage && !victim_updating && &space_ok && !parts_full;
  assign commit_line = victim_line;
  assign commit_warp = victim_warp;
  assign commit_slot = victim_slot;
  assign commit_reg = victim_reg;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_second_line <= '0;
      ev_second_line_low <= '0;
      ev_eviction <= 1'b0;
    end else begin
      ev_second_line <= grant & second_line;
      ev_second_line_low <= grant & second_line & few_left;
      ev_eviction <= commit;
    end
  end

  // checks
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    // an open query has exactly one partial line
    assert property (@(posedge clk) disable iff (!rst_n)
      stage_valid[p] |-> $countones(owner_hit[p]) <= 1);
    // a granted line is free in the line table
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[p] && (partial_lines[new_line[p]] || busy_lines[new_line[p]])));
  end

  // eviction commit only for a partial line, with no return of its query in the stage, no line
  // complete or being read, and room in every spill memory and in the part list
  assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> partial_lines[victim_line] && busy_lines == '0 && space_ok == '1 && !parts_full
               && !(stage_valid[0] && stage_query[0] == victim_query)
               && !(stage_valid[1] && stage_query[1] == victim_query)
               && !(stage_valid[2] && stage_query[2] == victim_query)
               && !(stage_valid[3] && stage_query[3] == victim_query));

endmodule
