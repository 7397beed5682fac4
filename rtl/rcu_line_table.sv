module rcu_line_table
  import rcu_pkg::*;
#(
  parameter int AGE_W = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // counted returns, from the allocation stage
  input  logic [PORTS-1:0]                  update_valid,
  input  logic [PORTS-1:0][LINE_W-1:0]      update_line,
  input  logic [PORTS-1:0]                  update_new,
  input  logic [PORTS-1:0]                  update_complete,
  input  logic [PORTS-1:0][WARP_W-1:0]      update_warp,
  input  logic [PORTS-1:0]                  update_slot,
  input  logic [PORTS-1:0][REG_W-1:0]       update_reg,

  input  logic                              commit,
  input  logic [LINE_W-1:0]                 commit_line,

  // read command sent, and line staged by every slice
  input  logic                              start_valid,
  input  logic [LINE_W-1:0]                 start_line,
  input  logic                              free_valid,
  input  logic [LINE_W-1:0]                 free_line,

  input  logic [LINES-1:0]                  stale_set,

  output logic [LINES-1:0]                  partial_lines,
  output logic [LINES-1:0]                  complete_lines,
  output logic [LINES-1:0]                  busy_lines,
  output logic [LINES-1:0][AGE_W-1:0]       ages,
  output logic [LINES-1:0]                  stale_lines,
  output logic [AGE_W-1:0]                  now,
  output logic [LINES-1:0][WARP_W-1:0]      owners_warp,
  output logic [LINES-1:0]                  owners_slot,

  // owner of the scheduler's candidate and of the eviction victim
  input  logic [LINES-1:0]                  candidate_select,
  output logic [WARP_W-1:0]                 read_warp,
  output logic                              read_slot,
  output logic [REG_W-1:0]                  read_reg,
  input  logic [LINES-1:0]                  victim_select,
  output logic [WARP_W-1:0]                 victim_warp,
  output logic                              victim_slot,
  output logic [REG_W-1:0]                  victim_reg
);

  logic [LINES-1:0]              allocated;
  logic [LINES-1:0]              complete;
  logic [LINES-1:0]              evicted;
  logic [LINES-1:0]              reading;
  logic [LINES-1:0][WARP_W-1:0]  owner_warp;
  logic [LINES-1:0]              owner_slot;
  logic [LINES-1:0][REG_W-1:0]   owner_reg;
  logic [LINES-1:0][AGE_W-1:0]   age;
  logic [LINES-1:0]              stale;

  logic                          start_pending;
  logic [LINE_W-1:0]             start_pending_line;
  logic [LINES-1:0]              starting;

  logic [LINES-1:0]              touched;
  logic [LINES-1:0]              opened;
  logic [LINES-1:0]              finished;
  logic [LINES-1:0][WARP_W-1:0]  new_warp;
  logic [LINES-1:0]              new_slot;
  logic [LINES-1:0][REG_W-1:0]   new_reg;

  // timestamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + AGE_W'(1);
    end
  end

  // counted returns; ports in one cycle always name different lines
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      touched[l] = 1'b0;
      opened[l] = 1'b0;
      finished[l] = 1'b0;
      new_warp[l] = '0;
      new_slot[l] = 1'b0;
      new_reg[l] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (update_valid[p] && update_line[p] == LINE_W'(l)) begin
          touched[l] = 1'b1;
          opened[l] = opened[l] | update_new[p];
          finished[l] = finished[l] | update_complete[p];
          new_warp[l] = new_warp[l] | update_warp[p];
          new_slot[l] = new_slot[l] | update_slot[p];
          new_reg[l] = new_reg[l] | update_reg[p];
        end
      end
    end
  end

  // A read command reaches the state a cycle late, which keeps the scheduler's start off the
  // 64 state registers; meanwhile the line is hidden from the complete lines, and it stays busy
  // and not partial as it would have been.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_pending_line <= start_line;
  end

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      starting[l] = start_pending && start_pending_line == LINE_W'(l);
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      complete <= '0;
      evicted <= '0;
      reading <= '0;
      stale <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (free_valid && free_line == LINE_W'(l)) begin
          allocated[l] <= 1'b0;
          reading[l] <= 1'b0;
        end else if (starting[l]) begin
          complete[l] <= 1'b0;
          evicted[l] <= 1'b0;
          reading[l] <= 1'b1;
        end else if (commit && commit_line == LINE_W'(l)) begin
          evicted[l] <= 1'b1;
        end else if (touched[l]) begin
          allocated[l] <= 1'b1;
          complete[l] <= finished[l];
        end
        if (touched[l]) begin
          stale[l] <= 1'b0;
        end else if (stale_set[l]) begin
          stale[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (touched[l]) begin
        age[l] <= now;
      end
      if (opened[l]) begin
        owner_warp[l] <= new_warp[l];
        owner_slot[l] <= new_slot[l];
        owner_reg[l] <= new_reg[l];
      end
    end
  end

  assign partial_lines = allocated & ~complete & ~evicted & ~reading;
  assign complete_lines = complete & ~starting;
  assign busy_lines = complete | evicted | reading;
  assign ages = age;
  assign stale_lines = stale;

  // Field reads, selected one-hot by registers. Each read's OR over the lines is formed over
  // READ_GROUP neighbouring lines, then over READ_GROUP neighbouring groups, and both levels are
  // kept as wires, so that synthesis combines neighbouring lines first. The top lays the table out
  // line by line; a read whose gates pair lines from both ends of the table gathers them all in
  // the table's middle, where they filled the routing layers.
  localparam int READ_GROUP = 4;
  localparam int READ_GROUPS = (LINES + READ_GROUP - 1) / READ_GROUP;
  localparam int READ_SECTIONS = (READ_GROUPS + READ_GROUP - 1) / READ_GROUP;
  localparam int FIELD_W = WARP_W + 1 + REG_W;

  logic [LINES-1:0][FIELD_W-1:0]                  owner_field;
  (* keep *) logic [READ_GROUPS-1:0][FIELD_W-1:0]   read_group;
  (* keep *) logic [READ_GROUPS-1:0][FIELD_W-1:0]   victim_group;
  (* keep *) logic [READ_SECTIONS-1:0][FIELD_W-1:0] read_section;
  (* keep *) logic [READ_SECTIONS-1:0][FIELD_W-1:0] victim_section;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      owner_field[l] = {owner_warp[l], owner_slot[l], owner_reg[l]};
    end
  end

  always_comb begin
    read_group = '0;
    victim_group = '0;
    for (int l = 0; l < LINES; l++) begin
      read_group[l / READ_GROUP] = read_group[l / READ_GROUP]
                                   | (candidate_select[l] ? owner_field[l] : '0);
      victim_group[l / READ_GROUP] = victim_group[l / READ_GROUP]
                                     | (victim_select[l] ? owner_field[l] : '0);
    end
  end

  always_comb begin
    read_section = '0;
    victim_section = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      read_section[g / READ_GROUP] = read_section[g / READ_GROUP] | read_group[g];
      victim_section[g / READ_GROUP] = victim_section[g / READ_GROUP] | victim_group[g];
    end
  end

  always_comb begin
    logic [FIELD_W-1:0] read_field;
    logic [FIELD_W-1:0] victim_field;

    read_field = '0;
    victim_field = '0;
    for (int s = 0; s < READ_SECTIONS; s++) begin
      read_field = read_field | read_section[s];
      victim_field = victim_field | victim_section[s];
    end
    {read_warp, read_slot, read_reg} = read_field;
    {victim_warp, victim_slot, victim_reg} = victim_field;
  end

  assign owners_warp = owner_warp;
  assign owners_slot = owner_slot;

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // no two writers on one line
  for (genvar l = 0; l < LINES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(touched[l] && (complete[l] || evicted[l] || reading[l])));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(free_valid && free_line == LINE_W'(l) && !reading[l]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(start_valid && start_line == LINE_W'(l) && !(complete[l] || evicted[l])));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(commit && commit_line == LINE_W'(l) && (touched[l] || !allocated[l] || complete[l])));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check_new
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(update_valid[p] && update_new[p] && allocated[update_line[p]]));
  end
`endif

endmodule
