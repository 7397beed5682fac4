module rcu_victim
  import rcu_pkg::*;
#(
  parameter int AGE_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LINES-1:0]            partial_lines,
  input  logic [LINES-1:0][AGE_W-1:0] ages,
  input  logic [LINES-1:0]            stale_lines,
  input  logic [AGE_W-1:0]            now,
  output logic [LINES-1:0]            stale_set,

  input  logic                        free_valid,
  input  logic [LINE_W-1:0]           free_line,
  input  logic                        commit,

  output logic                        victim_valid,
  output logic [LINE_W-1:0]           victim_line,
  output logic [LINES-1:0]            victim_select
);

  // The search sweeps eight lines a cycle and never stops, so a result is at most two sweeps old.
  // Ages are distances from a wrapping timestamp. A line whose distance reaches half the range
  // is marked stale and counts as the oldest from then on, and since every sweep passes each
  // line long before the distance can wrap, the order of lines idle for fewer than 2**(AGE_W-1)
  // cycles is exact. Among equally old lines the lowest line number wins.

  localparam int GROUP = 8;
  localparam int GROUPS = (LINES + GROUP - 1) / GROUP;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int PADDED = GROUPS * GROUP;

  logic [GROUP_W-1:0]                sweep;
  logic [PADDED-1:0]                 partial_padded;
  logic [PADDED-1:0]                 stale_padded;
  logic [PADDED-1:0][AGE_W-1:0]      ages_padded;

  // stage 1: distances of one group
  logic [GROUP-1:0]                  look_valid;
  logic [GROUP-1:0][AGE_W-1:0]       look_distance;
  logic                              first_valid;
  logic [GROUP-1:0]                  first_candidate;
  logic [GROUP-1:0][AGE_W-1:0]       first_distance;
  logic [GROUP_W-1:0]                first_group;
  logic                              first_last;

  // stage 2: oldest of the group
  logic                              group_found;
  logic [2:0]                        group_index;
  logic [AGE_W-1:0]                  group_distance;
  logic                              second_valid;
  logic                              second_found;
  logic [LINE_W-1:0]                 second_line;
  logic [AGE_W-1:0]                  second_distance;
  logic                              second_last;

  // stage 3: oldest and next oldest of the sweep
  logic                              best_valid;
  logic [LINE_W-1:0]                 best_line;
  logic [AGE_W-1:0]                  best_distance;
  logic                              runner_valid;
  logic [LINE_W-1:0]                 runner_line;
  logic [AGE_W-1:0]                  runner_distance;
  logic                              best_ok;
  logic                              runner_ok;
  logic                              over_best;
  logic                              over_runner;
  logic                              best_next_valid;
  logic [LINE_W-1:0]                 best_next_line;
  logic [AGE_W-1:0]                  best_next_distance;
  logic                              runner_next_valid;
  logic [LINE_W-1:0]                 runner_next_line;
  logic [AGE_W-1:0]                  runner_next_distance;
  logic                              spare_valid;
  logic [LINE_W-1:0]                 spare_line;

  always_comb begin
    partial_padded = '0;
    stale_padded = '0;
    ages_padded = '0;
    partial_padded[LINES-1:0] = partial_lines;
    stale_padded[LINES-1:0] = stale_lines;
    ages_padded[LINES-1:0] = ages;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else if (sweep == GROUP_W'(GROUPS - 1)) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + GROUP_W'(1);
    end
  end

  // stage 1
  always_comb begin
    stale_set = '0;
    for (int j = 0; j < GROUP; j++) begin
      look_valid[j] = partial_padded[int'(sweep) * GROUP + j];
      look_distance[j] = now - ages_padded[int'(sweep) * GROUP + j];
      if (int'(sweep) * GROUP + j < LINES) begin
        stale_set[int'(sweep) * GROUP + j] = look_distance[j][AGE_W-1];
      end
      if (stale_padded[int'(sweep) * GROUP + j] || look_distance[j][AGE_W-1]) begin
        look_distance[j] = '1;
      end
      if (!look_valid[j]) begin
        look_distance[j] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_candidate <= '0;
    end else begin
      first_valid <= 1'b1;
      first_candidate <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_distance <= look_distance;
    first_group <= sweep;
    first_last <= sweep == GROUP_W'(GROUPS - 1);
  end

  // stage 2
  // A tournament of three rounds; on equal distances the left side, with the lower line
  // numbers, wins.
  always_comb begin
    logic [3:0]             round1_found;
    logic [3:0][2:0]        round1_index;
    logic [3:0][AGE_W-1:0]  round1_distance;
    logic [1:0]             round2_found;
    logic [1:0][2:0]        round2_index;
    logic [1:0][AGE_W-1:0]  round2_distance;

    for (int k = 0; k < 4; k++) begin
      if (first_candidate[2 * k] && (!first_candidate[2 * k + 1] || first_distance[2 * k] >= first_distance[2 * k + 1])) begin
        round1_index[k] = 3'(2 * k);
        round1_distance[k] = first_distance[2 * k];
      end else begin
        round1_index[k] = 3'(2 * k + 1);
        round1_distance[k] = first_distance[2 * k + 1];
      end
      round1_found[k] = first_candidate[2 * k] || first_candidate[2 * k + 1];
    end

    for (int k = 0; k < 2; k++) begin
      if (round1_found[2 * k] && (!round1_found[2 * k + 1] || round1_distance[2 * k] >= round1_distance[2 * k + 1])) begin
        round2_index[k] = round1_index[2 * k];
        round2_distance[k] = round1_distance[2 * k];
      end else begin
        round2_index[k] = round1_index[2 * k + 1];
        round2_distance[k] = round1_distance[2 * k + 1];
      end
      round2_found[k] = round1_found[2 * k] || round1_found[2 * k + 1];
    end

    if (round2_found[0] && (!round2_found[1] || round2_distance[0] >= round2_distance[1])) begin
      group_index = round2_index[0];
      group_distance = round2_distance[0];
    end else begin
      group_index = round2_index[1];
      group_distance = round2_distance[1];
    end
    group_found = round2_found[0] || round2_found[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_found <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_found <= first_valid && group_found;
    end
  end

  always_ff @(posedge clk) begin
    second_line <= LINE_W'(int'(first_group) * GROUP + int'(group_index));
    second_distance <= group_distance;
    second_last <= first_last;
  end

  // stage 3
  // A line that is freed or evicted leaves the running search and the results. After a commit
  // the next oldest line of the last sweep takes over until the next sweep ends.
  assign best_ok = best_valid && !(free_valid && free_line == best_line) && !(commit && victim_line == best_line);
  assign runner_ok = runner_valid && !(free_valid && free_line == runner_line) && !(commit && victim_line == runner_line);
  assign over_best = second_found && (!best_ok || second_distance > best_distance);
  assign over_runner = second_found && (!runner_ok || second_distance > runner_distance);

  always_comb begin
    best_next_valid = best_ok;
    best_next_line = best_line;
    best_next_distance = best_distance;
    runner_next_valid = runner_ok;
    runner_next_line = runner_line;
    runner_next_distance = runner_distance;
    if (over_best) begin
      best_next_valid = 1'b1;
      best_next_line = second_line;
      best_next_distance = second_distance;
      if (best_ok) begin
        runner_next_valid = 1'b1;
        runner_next_line = best_line;
        runner_next_distance = best_distance;
      end
    end else if (over_runner) begin
      runner_next_valid = 1'b1;
      runner_next_line = second_line;
      runner_next_distance = second_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      runner_valid <= 1'b0;
      victim_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (second_valid && second_last) begin
      best_valid <= 1'b0;
      runner_valid <= 1'b0;
      victim_valid <= best_next_valid;
      spare_valid <= runner_next_valid;
    end else begin
      best_valid <= best_next_valid;
      runner_valid <= runner_next_valid;
      if (commit) begin
        victim_valid <= spare_valid && !(free_valid && free_line == spare_line) && victim_line != spare_line;
        spare_valid <= 1'b0;
      end else begin
        if (free_valid && free_line == victim_line) begin
          victim_valid <= 1'b0;
        end
        if (free_valid && free_line == spare_line) begin
          spare_valid <= 1'b0;
        end
      end
    end
  end

  // the victim also one-hot, for the owner read and the partial check at the commit
  always_ff @(posedge clk) begin
    if (second_valid && second_last) begin
      victim_line <= best_next_line;
      spare_line <= runner_next_line;
      for (int l = 0; l < LINES; l++) begin
        victim_select[l] <= best_next_line == LINE_W'(l);
      end
    end else if (commit) begin
      victim_line <= spare_line;
      for (int l = 0; l < LINES; l++) begin
        victim_select[l] <= spare_line == LINE_W'(l);
      end
    end
    best_line <= best_next_line;
    best_distance <= best_next_distance;
    runner_line <= runner_next_line;
    runner_distance <= runner_next_distance;
  end

endmodule
