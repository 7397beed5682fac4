module rcu_free_list
  import rcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lines handed out this cycle, as a thermometer over the ready slots
  input  logic [3:0]             taken,

  input  logic                   free_valid,
  input  logic [LINE_W-1:0]      free_line,

  output logic [3:0][LINE_W-1:0] ready_line,
  output logic [3:0]             ready_valid,
  output logic [6:0]             free_count,
  output logic [3:0]             free_below,
  output logic                   pool_empty
);

  // Four free lines wait in ready slots, filled in order, so a grant never searches a vector.
  // The rest of the free lines sit in the pool vector, which refills the slots with its lowest
  // and highest line each cycle. A freed line goes straight to a slot when one is open, so it
  // can be granted in the next cycle.

  // The lines that leave the pool for a slot, and a freed line that finds no slot, reach the
  // pool register a cycle later, through the drop and put registers. The grant then drives
  // those few registers and not the pool's 64 bits, and the pool as seen by the picks is the
  // register with the last cycle's changes applied. The picked and freed lines are registered
  // decoded, one bit a line, so that applying them takes one gate and no compare; the grant
  // still drives only the three flags.

  localparam int GROUPS = (LINES + 7) / 8;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int PADDED = GROUPS * 8;

  logic [LINES-1:0]        pool_q;
  logic [LINES-1:0]        pool;
  logic [3:0][LINE_W-1:0]  slot_line_q;
  logic [3:0]              slot_valid_q;
  logic [6:0]              count_q;
  logic [3:0]              below_q;

  logic                    drop_low_q;
  logic                    drop_high_q;
  logic                    put_q;
  logic [LINES-1:0]        drop_low_hot_q;
  logic [LINES-1:0]        drop_high_hot_q;
  logic [LINES-1:0]        put_hot_q;

  logic                    low_valid;
  logic [LINE_W-1:0]       low_line;
  logic [LINE_W-1:0]       high_line;
  logic                    two_lines;

  logic [2:0][LINE_W-1:0]  fill_line;
  logic [2:0]              fill_valid;
  logic [4:0]              ready_is;
  logic [6:0][LINE_W-1:0]  merged_line;
  logic [6:0]              merged_valid;
  logic [4:0]              taken_is;
  logic [3:0][LINE_W-1:0]  slot_line_next;
  logic [3:0]              slot_valid_next;
  logic [2:0]              fill_used;
  logic                    free_placed;
  logic                    low_placed;
  logic                    high_placed;
  logic [1:0][4:0][6:0]    count_freed;
  logic [1:0][4:0][3:0]    below_freed;
  logic [4:0][6:0]         count_after;
  logic [4:0][3:0]         below_after;

  // pool with the last cycle's changes
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      pool[l] = pool_q[l];
      if (drop_low_q && drop_low_hot_q[l]) begin
        pool[l] = 1'b0;
      end
      if (drop_high_q && drop_high_hot_q[l]) begin
        pool[l] = 1'b0;
      end
      if (put_q && put_hot_q[l]) begin
        pool[l] = 1'b1;
      end
    end
  end

  // pool picks
  // Lowest and highest line in two levels, eight groups of eight, and whether the pool holds
  // two lines or more, so that no search runs along the whole vector.
  always_comb begin
    logic [PADDED-1:0]         padded;
    logic [GROUPS-1:0]         group_any;
    logic [GROUPS-1:0]         group_two;
    logic [GROUPS-1:0][2:0]    group_low;
    logic [GROUPS-1:0][2:0]    group_high;
    logic [GROUP_W-1:0]        low_group;
    logic [GROUP_W-1:0]        high_group;
    logic                      groups_two;

    padded = '0;
    padded[LINES-1:0] = pool;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8 * g +: 8];
      group_two[g] = 1'b0;
      group_low[g] = '0;
      group_high[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (padded[8 * g + i]) begin
          group_low[g] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (padded[8 * g + i]) begin
          group_high[g] = 3'(i);
        end
        for (int j = i + 1; j < 8; j++) begin
          group_two[g] = group_two[g] || (padded[8 * g + i] && padded[8 * g + j]);
        end
      end
    end

    low_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        low_group = GROUP_W'(g);
      end
    end
    high_group = '0;
    groups_two = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g]) begin
        high_group = GROUP_W'(g);
      end
      for (int h = g + 1; h < GROUPS; h++) begin
        groups_two = groups_two || (group_any[g] && group_any[h]);
      end
    end

    low_line = LINE_W'({low_group, group_low[low_group]});
    high_line = LINE_W'({high_group, group_high[high_group]});
    low_valid = |group_any;
    two_lines = groups_two || |group_two;
  end

  // fill candidates, freed line first
  always_comb begin
    if (free_valid) begin
      fill_line[0] = free_line;
      fill_line[1] = low_line;
      fill_line[2] = high_line;
      fill_valid[0] = 1'b1;
      fill_valid[1] = low_valid;
      fill_valid[2] = two_lines;
    end else begin
      fill_line[0] = low_line;
      fill_line[1] = high_line;
      fill_line[2] = high_line;
      fill_valid[0] = low_valid;
      fill_valid[1] = two_lines;
      fill_valid[2] = 1'b0;
    end
  end

  // ready slots followed by the candidates; the slots fill in order, so their valid bits are a
  // thermometer
  always_comb begin
    ready_is[0] = !slot_valid_q[0];
    for (int k = 1; k < 4; k++) begin
      ready_is[k] = slot_valid_q[k - 1] && !slot_valid_q[k];
    end
    ready_is[4] = slot_valid_q[3];
  end

  always_comb begin
    merged_line = '0;
    merged_valid = '0;
    for (int j = 0; j < 7; j++) begin
      for (int r = 0; r <= 4; r++) begin
        if (ready_is[r]) begin
          if (j < r) begin
            merged_line[j] = slot_line_q[j[1:0]];
            merged_valid[j] = 1'b1;
          end else if (j - r < 3) begin
            merged_line[j] = fill_line[j - r];
            merged_valid[j] = fill_valid[j - r];
          end
        end
      end
    end
  end

  // shift out the taken slots
  always_comb begin
    taken_is[0] = !taken[0];
    for (int g = 1; g < 4; g++) begin
      taken_is[g] = taken[g - 1] && !taken[g];
    end
    taken_is[4] = taken[3];
  end

  always_comb begin
    slot_line_next = '0;
    slot_valid_next = '0;
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g <= 4; g++) begin
        if (i + g < 7) begin
          slot_line_next[i] = slot_line_next[i] | (taken_is[g] ? merged_line[i + g] : '0);
          slot_valid_next[i] = slot_valid_next[i] | (taken_is[g] && merged_valid[i + g]);
        end
      end
    end
  end

  // candidate c lands in a slot when ready + c - taken < 4
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fill_used[c] = 1'b0;
      for (int r = 0; r <= 4; r++) begin
        for (int g = 0; g <= 4; g++) begin
          if (r + c - g < 4) begin
            fill_used[c] = fill_used[c] | (ready_is[r] && taken_is[g]);
          end
        end
      end
      fill_used[c] = fill_used[c] && fill_valid[c];
    end
  end

  assign free_placed = free_valid && fill_used[0];
  assign low_placed = free_valid ? fill_used[1] : fill_used[0];
  assign high_placed = free_valid ? fill_used[2] : fill_used[1];

  // free count, one candidate for each number of lines taken and for a freed line or none
  // The count's thresholds below 4, 5, 6 and 7 are registered with it, so the allocation stage
  // reads them from flip-flops. The freed line arrives late from the slices and only selects.
  always_comb begin
    for (int g = 0; g <= 4; g++) begin
      for (int f = 0; f < 2; f++) begin
        count_freed[f][g] = count_q + 7'(f) - 7'(g);
        for (int k = 0; k < 4; k++) begin
          below_freed[f][g][k] = count_freed[f][g] < 7'(4 + k);
        end
      end
      count_after[g] = free_valid ? count_freed[1][g] : count_freed[0][g];
      below_after[g] = free_valid ? below_freed[1][g] : below_freed[0][g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        slot_line_q[i] <= LINE_W'(i);
      end
      slot_valid_q <= 4'b1111;
      for (int l = 0; l < LINES; l++) begin
        pool_q[l] <= l >= 4;
      end
      count_q <= 7'(LINES);
      below_q <= '0;
      drop_low_q <= 1'b0;
      drop_high_q <= 1'b0;
      put_q <= 1'b0;
    end else begin
      slot_line_q <= slot_line_next;
      slot_valid_q <= slot_valid_next;
      pool_q <= pool;
      for (int g = 0; g <= 4; g++) begin
        if (taken_is[g]) begin
          count_q <= count_after[g];
          below_q <= below_after[g];
        end
      end
      drop_low_q <= low_placed;
      drop_high_q <= high_placed;
      put_q <= free_valid && !free_placed;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      drop_low_hot_q[l] <= low_line == LINE_W'(l);
      drop_high_hot_q[l] <= high_line == LINE_W'(l);
      put_hot_q[l] <= free_line == LINE_W'(l);
    end
  end

  assign ready_line = slot_line_q;
  assign ready_valid = slot_valid_q;
  assign free_count = count_q;
  assign pool_empty = !low_valid;

  assign free_below = below_q;

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // every line at most once in the free list, and never freed while free
  for (genvar i = 0; i < 4; i++) begin : g_check_slot
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(slot_valid_q[i] && pool[slot_line_q[i]]));
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !(slot_valid_q[i] && slot_valid_q[j] && slot_line_q[i] == slot_line_q[j]));
    end
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(free_valid && slot_valid_q[i] && slot_line_q[i] == free_line));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(free_valid && pool[free_line]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    int'(count_q) == $countones(pool) + $countones(slot_valid_q));

  // the registered thresholds follow the count
  for (genvar k = 0; k < 4; k++) begin : g_check_below
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      below_q[k] == (count_q < 7'(4 + k)));
  end

  // the slots stay a thermometer, and no more lines are taken than are ready
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot(ready_is) && $onehot(taken_is) && (taken & ~slot_valid_q) == '0);
`endif

endmodule
