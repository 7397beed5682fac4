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

  input  logic                        commit,

  output logic                        victim_valid,
  output logic [LINE_W-1:0]           victim_line,
  output logic [LINES-1:0]            victim_select
);

  // Every line of a sweep is measured against one reference, the timestamp of the sweep's last
  // lookup, so the order does not depend on when a group is looked at. A line whose last counted
  // return falls inside the sweep is left out, so a line that takes a return after its own
  // lookup is younger than the result. Such a return changes the result's stamp or clears its
  // stale flag, and the victim is offered only while both are as the search saw them. The check
  // is registered, so it lags the line table by a cycle, and the allocation stage covers that
  // cycle from its update registers.

  localparam int GROUP = 8;
  localparam int GROUPS = (LINES + GROUP - 1) / GROUP;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int PADDED = GROUPS * GROUP;

  logic [GROUP_W-1:0]                sweep;
  logic [AGE_W-1:0]                  reference;
  logic                              committed;
  logic [PADDED-1:0]                 partial_padded;
  logic [PADDED-1:0]                 stale_padded;
  logic [PADDED-1:0][AGE_W-1:0]      ages_padded;

  // stage 1: keys of one group
  logic [GROUP-1:0]                  look_valid;
  logic [GROUP-1:0][AGE_W-1:0]       look_key;
  logic [GROUP-1:0]                  first_candidate;
  logic [GROUP-1:0][AGE_W-1:0]       first_key;
  logic [GROUP_W-1:0]                first_group;
  logic                              first_last;
  logic [AGE_W-1:0]                  first_reference;

  // stage 2: oldest of the group
  logic                              group_found;
  logic [2:0]                        group_index;
  logic [AGE_W-1:0]                  group_key;
  logic                              second_found;
  logic [LINE_W-1:0]                 second_line;
  logic [AGE_W-1:0]                  second_key;
  logic                              second_last;
  logic [AGE_W-1:0]                  second_reference;

  // stage 3: oldest of the sweep
  logic                              best_valid;
  logic [LINE_W-1:0]                 best_line;
  logic [AGE_W-1:0]                  best_key;
  logic [AGE_W-1:0]                  best_stamp;
  logic [AGE_W-1:0]                  second_stamp;
  logic                              best_stays;
  logic                              best_next_valid;
  logic [LINE_W-1:0]                 best_next_line;
  logic [AGE_W-1:0]                  best_next_key;
  logic [AGE_W-1:0]                  best_next_stamp;

  // offered victim
  logic                              victim_found;
  logic [AGE_W-1:0]                  victim_stamp;
  logic                              victim_stale;
  logic                              victim_checked;
  logic [AGE_W-1:0]                  victim_age;
  logic                              victim_flag;
  logic                              victim_unchanged;

  // Candidates are ranked by {found, key}. On equal ranks the first argument, which holds the
  // lower line numbers, is the older.
  function automatic logic older_or_equal(logic found_a, logic [AGE_W-1:0] key_a,
                                          logic found_b, logic [AGE_W-1:0] key_b);
    return {found_a, key_a} >= {found_b, key_b};
  endfunction

  always_comb begin
    partial_padded = '0;
    stale_padded = '0;
    ages_padded = '0;
    partial_padded[LINES-1:0] = partial_lines;
    stale_padded[LINES-1:0] = stale_lines;
    ages_padded[LINES-1:0] = ages;
  end

  // sweep position and reference
  // The cycle after a commit starts a new sweep and drops the one in flight, which may still
  // hold the evicted line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      reference <= AGE_W'(GROUPS - 1);
      committed <= 1'b0;
    end else begin
      committed <= commit;
      if (committed || sweep == GROUP_W'(GROUPS - 1)) begin
        sweep <= '0;
        reference <= now + AGE_W'(GROUPS);
      end else begin
        sweep <= sweep + GROUP_W'(1);
      end
    end
  end

  // stage 1
  // A key of 128 or more marks the line stale, and a stale line ranks with the all-ones key.
  always_comb begin
    stale_set = '0;
    for (int j = 0; j < GROUP; j++) begin
      logic [AGE_W-1:0] key;
      logic             stale;
      key = reference - ages_padded[int'(sweep) * GROUP + j];
      stale = stale_padded[int'(sweep) * GROUP + j] || key[AGE_W-1];
      if (int'(sweep) * GROUP + j < LINES) begin
        stale_set[int'(sweep) * GROUP + j] = key[AGE_W-1];
      end
      look_valid[j] = partial_padded[int'(sweep) * GROUP + j] && (stale || key >= AGE_W'(GROUPS));
      look_key[j] = stale ? '1 : key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || committed) begin
      first_candidate <= '0;
      first_last <= 1'b0;
    end else begin
      first_candidate <= look_valid;
      first_last <= sweep == GROUP_W'(GROUPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    first_key <= look_key;
    first_group <= sweep;
    first_reference <= reference;
  end

  // stage 2
  // a tournament of three rounds
  always_comb begin
    logic [3:0]             round1_found;
    logic [3:0][2:0]        round1_index;
    logic [3:0][AGE_W-1:0]  round1_key;
    logic [1:0]             round2_found;
    logic [1:0][2:0]        round2_index;
    logic [1:0][AGE_W-1:0]  round2_key;

    for (int k = 0; k < 4; k++) begin
      if (older_or_equal(first_candidate[2 * k], first_key[2 * k],
                         first_candidate[2 * k + 1], first_key[2 * k + 1])) begin
        round1_found[k] = first_candidate[2 * k];
        round1_index[k] = 3'(2 * k);
        round1_key[k] = first_key[2 * k];
      end else begin
        round1_found[k] = first_candidate[2 * k + 1];
        round1_index[k] = 3'(2 * k + 1);
        round1_key[k] = first_key[2 * k + 1];
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (older_or_equal(round1_found[2 * k], round1_key[2 * k],
                         round1_found[2 * k + 1], round1_key[2 * k + 1])) begin
        round2_found[k] = round1_found[2 * k];
        round2_index[k] = round1_index[2 * k];
        round2_key[k] = round1_key[2 * k];
      end else begin
        round2_found[k] = round1_found[2 * k + 1];
        round2_index[k] = round1_index[2 * k + 1];
        round2_key[k] = round1_key[2 * k + 1];
      end
    end

    if (older_or_equal(round2_found[0], round2_key[0], round2_found[1], round2_key[1])) begin
      group_found = round2_found[0];
      group_index = round2_index[0];
      group_key = round2_key[0];
    end else begin
      group_found = round2_found[1];
      group_index = round2_index[1];
      group_key = round2_key[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || committed) begin
      second_found <= 1'b0;
      second_last <= 1'b0;
    end else begin
      second_found <= group_found;
      second_last <= first_last;
    end
  end

  always_ff @(posedge clk) begin
    second_line <= LINE_W'(int'(first_group) * GROUP + int'(group_index));
    second_key <= group_key;
    second_reference <= first_reference;
  end

  // stage 3
  // The line held from earlier groups has the lower number, so it wins on equal keys.
  assign second_stamp = second_reference - second_key;
  assign best_stays = older_or_equal(best_valid, best_key, second_found, second_key);

  always_comb begin
    if (best_stays) begin
      best_next_valid = best_valid;
      best_next_line = best_line;
      best_next_key = best_key;
      best_next_stamp = best_stamp;
    end else begin
      best_next_valid = second_found;
      best_next_line = second_line;
      best_next_key = second_key;
      best_next_stamp = second_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || committed || second_last) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= best_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_line <= best_next_line;
    best_key <= best_next_key;
    best_stamp <= best_next_stamp;
  end

  // result
  // The committed victim is withdrawn at once. A sweep that ends in the commit cycle or the
  // cycle after may still hold it and is not taken.
  always_ff @(posedge clk) begin
    if (!rst_n || commit) begin
      victim_found <= 1'b0;
    end else if (second_last && !committed) begin
      victim_found <= best_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || second_last) begin
      victim_checked <= 1'b0;
    end else begin
      victim_checked <= victim_unchanged;
    end
  end

  always_ff @(posedge clk) begin
    if (second_last) begin
      victim_line <= best_next_line;
      victim_stamp <= best_next_stamp;
      victim_stale <= &best_next_key;
      for (int l = 0; l < LINES; l++) begin
        victim_select[l] <= best_next_line == LINE_W'(l);
      end
    end
  end

  // A counted return rewrites the stamp and clears the stale flag. The victim's stamp and flag
  // are read over READ_GROUP neighbouring lines, then over READ_GROUP neighbouring groups, both
  // levels kept as wires, so that synthesis joins neighbouring lines first, as the line table's
  // reads do.
  localparam int READ_GROUP = 4;
  localparam int READ_GROUPS = (LINES + READ_GROUP - 1) / READ_GROUP;
  localparam int READ_SECTIONS = (READ_GROUPS + READ_GROUP - 1) / READ_GROUP;

  (* keep *) logic [READ_GROUPS-1:0][AGE_W:0]   victim_group;
  (* keep *) logic [READ_SECTIONS-1:0][AGE_W:0] victim_section;

  always_comb begin
    victim_group = '0;
    for (int l = 0; l < LINES; l++) begin
      victim_group[l / READ_GROUP] = victim_group[l / READ_GROUP]
                                     | (victim_select[l] ? {stale_lines[l], ages[l]} : '0);
    end
  end

  always_comb begin
    victim_section = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      victim_section[g / READ_GROUP] = victim_section[g / READ_GROUP] | victim_group[g];
    end
  end

  always_comb begin
    logic [AGE_W:0] victim_field;

    victim_field = '0;
    for (int s = 0; s < READ_SECTIONS; s++) begin
      victim_field = victim_field | victim_section[s];
    end
    {victim_flag, victim_age} = victim_field;
    victim_unchanged = victim_stale ? victim_flag : victim_age == victim_stamp;
  end

  assign victim_valid = victim_found && victim_checked;

endmodule
