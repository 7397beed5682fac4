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

  logic [LINES-1:0]        pool_q;
  logic [3:0][LINE_W-1:0]  slot_line_q;
  logic [3:0]              slot_valid_q;
  logic [6:0]              count_q;

  logic                    low_valid;
  logic [LINE_W-1:0]       low_line;
  logic [LINE_W-1:0]       high_line;
  logic                    two_lines;

  logic [2:0][LINE_W-1:0]  fill_line;
  logic [2:0]              fill_valid;
  logic [2:0]              ready_count;
  logic [7:0][LINE_W-1:0]  merged_line;
  logic [7:0]              merged_valid;
  logic [2:0]              taken_count;
  logic [3:0][LINE_W-1:0]  slot_line_next;
  logic [3:0]              slot_valid_next;
  logic [2:0]              fill_used;
  logic                    free_placed;
  logic                    low_placed;
  logic                    high_placed;
  logic [LINES-1:0]        pool_next;

  // pool picks
  always_comb begin
    low_line = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (pool_q[l]) begin
        low_line = LINE_W'(l);
      end
    end
  end

  always_comb begin
    high_line = '0;
    for (int l = 0; l < LINES; l++) begin
      if (pool_q[l]) begin
        high_line = LINE_W'(l);
      end
    end
  end

  assign low_valid = |pool_q;
  assign two_lines = low_valid && low_line != high_line;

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

  // ready slots followed by the candidates
  always_comb begin
    ready_count = 3'(slot_valid_q[0]) + 3'(slot_valid_q[1]) + 3'(slot_valid_q[2]) + 3'(slot_valid_q[3]);
    merged_line = '0;
    merged_valid = '0;
    for (int j = 0; j < 8; j++) begin
      if (j < int'(ready_count)) begin
        merged_line[j] = slot_line_q[j[1:0]];
        merged_valid[j] = 1'b1;
      end else if (j - int'(ready_count) < 3) begin
        merged_line[j] = fill_line[2'(j - int'(ready_count))];
        merged_valid[j] = fill_valid[2'(j - int'(ready_count))];
      end
    end
  end

  // shift out the taken slots
  assign taken_count = 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);

  always_comb begin
    slot_line_next = '0;
    slot_valid_next = '0;
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g <= 4; g++) begin
        if (taken_count == 3'(g)) begin
          slot_line_next[i] = merged_line[i + g];
          slot_valid_next[i] = merged_valid[i + g];
        end
      end
    end
  end

  // candidate c lands in a slot when ready_count + c - taken_count < 4
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fill_used[c] = fill_valid[c] && (int'(ready_count) + c - int'(taken_count) < 4);
    end
  end

  assign free_placed = free_valid && fill_used[0];
  assign low_placed = free_valid ? fill_used[1] : fill_used[0];
  assign high_placed = free_valid ? fill_used[2] : fill_used[1];

  always_comb begin
    pool_next = pool_q;
    for (int l = 0; l < LINES; l++) begin
      if (low_placed && low_line == LINE_W'(l)) begin
        pool_next[l] = 1'b0;
      end
      if (high_placed && high_line == LINE_W'(l)) begin
        pool_next[l] = 1'b0;
      end
      if (free_valid && !free_placed && free_line == LINE_W'(l)) begin
        pool_next[l] = 1'b1;
      end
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
    end else begin
      slot_line_q <= slot_line_next;
      slot_valid_q <= slot_valid_next;
      pool_q <= pool_next;
      count_q <= count_q - 7'(taken_count) + 7'(free_valid);
    end
  end

  assign ready_line = slot_line_q;
  assign ready_valid = slot_valid_q;
  assign free_count = count_q;
  assign pool_empty = !low_valid;

  // free count below 4, 5, 6 and 7
  for (genvar k = 0; k < 4; k++) begin : g_below
    assign free_below[k] = count_q < 7'(4 + k);
  end

  // every line at most once in the free list, and never freed while free
  for (genvar i = 0; i < 4; i++) begin : g_check_slot
    assert property (@(posedge clk) disable iff (!rst_n)
      !(slot_valid_q[i] && pool_q[slot_line_q[i]]));
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(slot_valid_q[i] && slot_valid_q[j] && slot_line_q[i] == slot_line_q[j]));
    end
    assert property (@(posedge clk) disable iff (!rst_n)
      !(free_valid && slot_valid_q[i] && slot_line_q[i] == free_line));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(free_valid && pool_q[free_line]));

  assert property (@(posedge clk) disable iff (!rst_n)
    int'(count_q) == $countones(pool_q) + $countones(slot_valid_q));

  assert property (@(posedge clk) disable iff (!rst_n)
    int'(taken_count) <= int'(ready_count));

endmodule
