module rcu_alloc
  import rcu_pkg::*;
#(
  // copies of each port's lookup register, one for each quarter of the line table
  parameter int LOOKUP_COPIES = 4
)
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
  input  logic [PORTS-1:0][LOOKUP_COPIES-1:0][WARP_W-1:0] lookup_warp,
  input  logic [PORTS-1:0][LOOKUP_COPIES-1:0] lookup_slot,

  // dispatch
  input  logic [PORTS-1:0]                  stalled,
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
  input  logic [LINES-1:0]                  victim_select,
  input  logic [SLICES-1:0]                 space_ok,
  input  logic                              parts_full,
  input  logic                              evict_pending,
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
  localparam int RECEIVED_W = COUNT_W - 1;
  localparam int WAIT_LIMIT = 32;

  // The query state of a return is looked up while it loads the transport register, from the
  // line table and the received counts as they stand then. What changes in that cycle and in
  // the cycles that the return waits is applied at the start of the allocation stage, from the
  // update registers, through match flags loaded with the return. So the allocation stage
  // starts from registers and needs no table search.

  // transport registers
  logic [PORTS-1:0]                  in_take;
  logic [PORTS-1:0]                  stage_valid;
  logic [PORTS-1:0][WARP_W-1:0]      stage_warp;
  logic [PORTS-1:0]                  stage_slot;
  logic [PORTS-1:0][LANE_W-1:0]      stage_lane;
  logic [PORTS-1:0][COUNT_W-1:0]     stage_count;
  logic [PORTS-1:0][REG_W-1:0]       stage_reg;
  logic [PORTS-1:0][QUERY_W-1:0]     stage_query;

  // query state as of the cycle before, and the matches that bring it up to date
  // The head's lookup and the waiting return's own state are both registered every cycle, and
  // took picks between them after the edge, which keeps the take off the end of the lookup.
  logic [PORTS-1:0]                  took;
  logic [PORTS-1:0][LINE_W-1:0]      head_line_q;
  logic [PORTS-1:0][RECEIVED_W-1:0]  head_received_q;
  logic [PORTS-1:0][LINE_W-1:0]      held_line_q;
  logic [PORTS-1:0][RECEIVED_W-1:0]  held_received_q;
  logic [PORTS-1:0][LINE_W-1:0]      stage_line;
  logic [PORTS-1:0][RECEIVED_W-1:0]  stage_received;
  logic [PORTS-1:0][PORTS-1:0]       own_hit;
  logic [PORTS-1:0][PORTS-1:0]       same_next;
  logic [PORTS-1:0][PORTS-1:0]       other_slot_next;

  // query table: returns received, below the lane count until the query completes
  logic [QUERIES-1:0][RECEIVED_W-1:0] query_received;
  logic [QUERIES-1:0]                write_hit;
  logic [QUERIES-1:0][RECEIVED_W-1:0] write_received;
  logic [PORTS-1:0][RECEIVED_W-1:0]  update_received;
  logic [PORTS-1:0][QUERY_W-1:0]     update_query;
  logic                              commit_q;

  // lookup of the heads
  logic [PORTS-1:0][QUERY_W-1:0]     head_query;
  logic [PORTS-1:0]                  head_open;
  logic [PORTS-1:0][LINE_W-1:0]      head_line;
  logic [PORTS-1:0][RECEIVED_W-1:0]  head_received;
  logic [PORTS-1:0]                  head_other;

  // query state in the allocation stage
  // open and the other slot are registered as they will stand after a take and after a hold,
  // with the last cycle's decisions applied, so the grant starts one gate after the flip-flops.
  logic [PORTS-1:0]                  open;
  logic [PORTS-1:0][LINE_W-1:0]      open_line;
  logic [PORTS-1:0][RECEIVED_W-1:0]  received;
  logic [PORTS-1:0]                  other_held;
  logic [PORTS-1:0]                  other_open;
  logic [PORTS-1:0]                  counted;
  logic [PORTS-1:0][PORTS-1:0]       own_take;
  logic [PORTS-1:0][PORTS-1:0]       own_hold;
  logic [PORTS-1:0][PORTS-1:0]       other_take;
  logic [PORTS-1:0][PORTS-1:0]       other_hold;
  logic [PORTS-1:0]                  open_on_take;
  logic [PORTS-1:0]                  open_on_hold;
  logic [PORTS-1:0]                  other_on_take;
  logic [PORTS-1:0]                  other_on_hold;
  logic [PORTS-1:0]                  done_on_take;
  logic [PORTS-1:0]                  done_on_hold;

  // merge
  logic [PORTS-1:0]                  eligible;
  logic [PORTS-1:0][PORTS-1:0]       same;
  logic [PORTS-1:0][PORTS-1:0]       other_slot;
  logic [PORTS-1:0][PORTS-1:0]       member;
  logic [PORTS-1:0][PORTS-1:0]       leader;
  logic [PORTS-1:0][2:0]             members;
  logic [PORTS-1:0][COUNT_W-1:0]     received_next;
  logic [PORTS-1:0]                  complete;

  // grant
  logic [3:0][LINE_W-1:0]            ready_line;
  logic [3:0]                        ready_valid;
  logic [3:0]                        free_below;
  logic [PORTS-1:0]                  lower_other;
  logic [PORTS-1:0][2:0]             lower_groups;
  logic                              pool_empty;
  logic [PORTS-1:0]                  need;
  logic [PORTS-1:0]                  blocked;
  logic [PORTS-1:0][2:0]             lower_claims;
  logic [3:0]                        claims;
  logic [3:0]                        taken;
  logic [PORTS-1:0][LINE_W-1:0]      new_line;
  logic [PORTS-1:0]                  grant;
  logic [PORTS-1:0]                  group_grant;
  logic [PORTS-1:0][LINE_W-1:0]      group_line;
  logic [PORTS-1:0]                  waiting;

  // B0 second-line rule. B0 changes the gate on each claim, so that claim[p] also needs
  // !(second_line[p] & few_left[p]); the grants, the lines counted below the higher ports, the
  // lines taken and so the eviction request all follow claim. second_line and few_left are
  // formed from the lower ports' requests rather than their grants, so that no B0 gate waits
  // for another. The grants come out the same: a lower port that asks and gets no line leaves
  // none for this port either, a lower port that B0 refuses had few lines left and so has this
  // one, and a lower port that B0 refuses never carries the only other slot of this port's warp,
  // since this port's query would then hold a line or have a lower port of its own.
  (* keep *) logic [PORTS-1:0]       request;
  logic [PORTS-1:0]                  offer;
  (* keep *) logic [PORTS-1:0]       claim;
  (* keep *) logic [PORTS-1:0]       second_line;
  (* keep *) logic [PORTS-1:0]       few_left;
  logic [PORTS-1:0]                  took_copy;
  logic [PORTS-1:0]                  head_valid_q;
  logic [PORTS-1:0]                  copy_other_open;
  (* keep *) logic [PORTS-2:0]       pending;

  // starvation guard
  logic [PORTS-1:0][5:0]             wait_count;
  logic [PORTS-1:0][5:0]             wait_next;
  logic [PORTS-1:0]                  starved;
  logic                              guard_valid;
  logic [1:0]                        guard_port;
  logic [PORTS-1:0]                  guard_owner;
  logic                              guard_served;
  logic [PORTS-1:0]                  guard_candidates;
  logic                              guard_found;
  logic [1:0]                        guard_next;

  // eviction
  logic                              lines_idle;
  logic                              victim_in_stage;
  logic                              victim_updating;
  logic                              victim_updated;
  logic [QUERY_W-1:0]                victim_query;

  // head lookup
  // Each quarter of the table compares against a copy of its own. The matches are gathered over
  // LOOK_GROUP neighbouring lines, then over LOOK_GROUP neighbouring groups, and both levels are
  // kept as wires, so that synthesis joins neighbouring lines first: the top lays the table out
  // line by line, and gates that pair lines from both ends of the table all stand in its middle.
  // A match's line number is gathered field by field: its place in the group, the group's place
  // in the section, and the section.
  localparam int LOOK_GROUP = 4;
  localparam int LOOK_GROUP_W = $clog2(LOOK_GROUP);
  localparam int LOOK_GROUPS = (LINES + LOOK_GROUP - 1) / LOOK_GROUP;
  localparam int LOOK_SECTIONS = (LOOK_GROUPS + LOOK_GROUP - 1) / LOOK_GROUP;

  logic [PORTS-1:0][LINES-1:0]                               line_open;
  logic [PORTS-1:0][LINES-1:0]                               line_other;
  (* keep *) logic [PORTS-1:0][LOOK_GROUPS-1:0]                group_open;
  (* keep *) logic [PORTS-1:0][LOOK_GROUPS-1:0]                group_other;
  (* keep *) logic [PORTS-1:0][LOOK_GROUPS-1:0][LOOK_GROUP_W-1:0] group_index;
  (* keep *) logic [PORTS-1:0][LOOK_SECTIONS-1:0]              section_open;
  (* keep *) logic [PORTS-1:0][LOOK_SECTIONS-1:0]              section_other;
  (* keep *) logic [PORTS-1:0][LOOK_SECTIONS-1:0][2*LOOK_GROUP_W-1:0] section_index;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        logic warp_hit;

        warp_hit = partial_lines[l] && owner_warp[l] == lookup_warp[p][l / (LINES / LOOKUP_COPIES)];
        line_open[p][l] = warp_hit && owner_slot[l] == lookup_slot[p][l / (LINES / LOOKUP_COPIES)];
        line_other[p][l] = warp_hit && owner_slot[l] != lookup_slot[p][l / (LINES / LOOKUP_COPIES)];
      end
    end
  end

  always_comb begin
    group_open = '0;
    group_other = '0;
    group_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        group_open[p][l / LOOK_GROUP] = group_open[p][l / LOOK_GROUP] | line_open[p][l];
        group_other[p][l / LOOK_GROUP] = group_other[p][l / LOOK_GROUP] | line_other[p][l];
        group_index[p][l / LOOK_GROUP] = group_index[p][l / LOOK_GROUP]
                                         | (line_open[p][l] ? LOOK_GROUP_W'(l % LOOK_GROUP) : '0);
      end
    end
  end

  always_comb begin
    section_open = '0;
    section_other = '0;
    section_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < LOOK_GROUPS; g++) begin
        section_open[p][g / LOOK_GROUP] = section_open[p][g / LOOK_GROUP] | group_open[p][g];
        section_other[p][g / LOOK_GROUP] = section_other[p][g / LOOK_GROUP] | group_other[p][g];
        section_index[p][g / LOOK_GROUP] = section_index[p][g / LOOK_GROUP]
            | (group_open[p][g] ? (2*LOOK_GROUP_W)'((g % LOOK_GROUP) * LOOK_GROUP) : '0)
            | (2*LOOK_GROUP_W)'(group_index[p][g]);
      end
    end
  end

  // The line table and the received counts lag the update registers by a cycle, so an update
  // of the head's query or of its warp's other slot overrides what the tables say.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS-1:0]  own_update;
      logic [PORTS-1:0]  other_update;
      logic              table_open;
      logic [LINE_W-1:0] table_line;
      logic              table_other;
      logic [LINE_W-1:0] update_open_line;
      logic [RECEIVED_W-1:0] update_count;
      logic [QUERY_W-1:0] lookup_query;

      lookup_query = {lookup_warp[p][0], lookup_slot[p][0]};
      head_query[p] = {in_warp[p], in_slot[p]};
      table_open = 1'b0;
      table_line = '0;
      table_other = 1'b0;
      for (int s = 0; s < LOOK_SECTIONS; s++) begin
        table_open = table_open | section_open[p][s];
        table_other = table_other | section_other[p][s];
        table_line = table_line | (section_open[p][s] ? LINE_W'(s * LOOK_GROUP * LOOK_GROUP) : '0)
                     | LINE_W'(section_index[p][s]);
      end

      update_open_line = '0;
      update_count = '0;
      for (int u = 0; u < PORTS; u++) begin
        own_update[u] = update_valid[u] && update_query[u] == lookup_query;
        other_update[u] = update_valid[u] && update_warp[u] == lookup_warp[p][0] && update_slot[u] != lookup_slot[p][0];
        update_open_line = update_open_line | (own_update[u] ? update_line[u] : '0);
        update_count = update_count | (own_update[u] ? update_received[u] : '0);
      end

      if (|own_update) begin
        head_open[p] = |(own_update & ~update_complete);
        head_line[p] = update_open_line;
        head_received[p] = update_count;
      end else begin
        head_open[p] = table_open;
        head_line[p] = table_line;
        head_received[p] = query_received[lookup_query];
      end
      head_other[p] = (|other_update) ? |(other_update & ~update_complete) : table_other;
    end
  end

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

  // Which ports carry one query, and which carry the two slots of one warp, is known before
  // the stage: the compares are made for every pairing of head and waiting return, and the
  // take selects among them.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      same_next[p][p] = in_take[p] ? in_valid[p] : stage_valid[p];
      other_slot_next[p][p] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        logic [3:0] query_equal;
        logic [3:0] other_query;

        query_equal = {in_valid[p] && in_valid[q] && head_query[p] == head_query[q],
                       in_valid[p] && stage_valid[q] && head_query[p] == stage_query[q],
                       stage_valid[p] && in_valid[q] && stage_query[p] == head_query[q],
                       stage_valid[p] && stage_valid[q] && stage_query[p] == stage_query[q]};
        other_query = {in_warp[p] == in_warp[q] && in_slot[p] != in_slot[q],
                       in_warp[p] == stage_warp[q] && in_slot[p] != stage_slot[q],
                       stage_warp[p] == in_warp[q] && stage_slot[p] != in_slot[q],
                       stage_warp[p] == stage_warp[q] && stage_slot[p] != stage_slot[q]};
        same_next[p][q] = query_equal[{in_take[p], in_take[q]}];
        other_slot_next[p][q] = other_query[{in_take[p], in_take[q]}];
        same_next[q][p] = same_next[p][q];
        other_slot_next[q][p] = other_slot_next[p][q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same <= '0;
    end else begin
      same <= same_next;
    end
  end

  always_ff @(posedge clk) begin
    other_slot <= other_slot_next;
  end

  // lookup and waiting state
  // The B0 readiness nets read a copy of took of their own, away from the load of the stage's
  // multiplexers. Both registers carry keep, since synthesis merges a register into an equal
  // one that has it.
  (* keep *)
  always_ff @(posedge clk) begin
    took <= in_take;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    took_copy <= in_take;
  end

  always_ff @(posedge clk) begin
    head_valid_q <= in_valid;
    head_line_q <= head_line;
    head_received_q <= head_received;
    held_line_q <= open_line;
    held_received_q <= received;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stage_line[p] = took[p] ? head_line_q[p] : held_line_q[p];
      stage_received[p] = took[p] ? head_received_q[p] : held_received_q[p];
    end
  end

  // line and count, with the last cycle's updates
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS-1:0] own_update;
      logic [LINE_W-1:0] update_open_line;
      logic [RECEIVED_W-1:0] update_count;

      stage_query[p] = {stage_warp[p], stage_slot[p]};
      update_open_line = '0;
      update_count = '0;
      for (int u = 0; u < PORTS; u++) begin
        own_update[u] = own_hit[p][u];
        update_open_line = update_open_line | (own_update[u] ? update_line[u] : '0);
        update_count = update_count | (own_update[u] ? update_received[u] : '0);
      end

      if (|own_update) begin
        open_line[p] = update_open_line;
        received[p] = update_count;
      end else begin
        open_line[p] = stage_line[p];
        received[p] = stage_received[p];
      end
    end
  end

  // open and other slot
  // Each flag is formed for both outcomes of this cycle's take, with the cycle's counted returns
  // and commit, and took picks one after the edge. own_hit marks the update registers that will
  // name the stage's query then. The other slot's line still counts as held in the cycle after
  // its query completes, as the line table shows it then.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int u = 0; u < PORTS; u++) begin
        own_take[p][u] = counted[u] && head_query[p] == stage_query[u];
        own_hold[p][u] = counted[u] && same[p][u];
        other_take[p][u] = counted[u] && in_warp[p] == stage_warp[u] && in_slot[p] != stage_slot[u];
        other_hold[p][u] = counted[u] && other_slot[p][u];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic open_evicted;
      logic other_evicted;
      logic held_other_evicted;

      open_evicted = commit && head_query[p] == victim_query;
      other_evicted = commit && in_warp[p] == victim_warp && in_slot[p] != victim_slot;
      held_other_evicted = commit && stage_warp[p] == victim_warp && stage_slot[p] != victim_slot;

      own_hit[p] <= in_take[p] ? own_take[p] : own_hold[p];
      open_on_take[p] <= |(own_take[p] & ~complete) || (head_open[p] && !(|own_take[p]) && !open_evicted);
      open_on_hold[p] <= |(own_hold[p] & ~complete) || (open[p] && !(|own_hold[p]));
      other_on_take[p] <= |(other_take[p] & ~complete)
                          || (head_other[p] && !(|other_take[p]) && !other_evicted);
      other_on_hold[p] <= |(other_hold[p] & ~complete)
                          || (other_held[p] && !(|other_hold[p]) && !held_other_evicted);
      done_on_take[p] <= |(other_take[p] & complete & open);
      done_on_hold[p] <= |(other_hold[p] & complete & open);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      open[p] = took[p] ? open_on_take[p] : open_on_hold[p];
      other_held[p] = took[p] ? other_on_take[p] : other_on_hold[p];
      other_open[p] = other_held[p] || (took[p] ? done_on_take[p] : done_on_hold[p]);
    end
  end

  // merge: returns of one query share one line, asked for by the lowest port
  assign eligible = stage_valid & ~stalled;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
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
    end
  end

  // The count is compared for every number of members in the group, so that the late member
  // count only selects among the results.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS:1] ends_at;

      for (int k = 1; k <= PORTS; k++) begin
        ends_at[k] = COUNT_W'(received[p]) + COUNT_W'(k) == stage_count[p];
      end
      complete[p] = 1'b0;
      for (int k = 1; k <= PORTS; k++) begin
        complete[p] = complete[p] | (members[p] == 3'(k) && ends_at[k]);
      end
    end
  end

  // requests
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      need[p] = leader[p][p] && !open[p];
      blocked[p] = guard_valid && !guard_owner[p] && !(|(guard_owner & same[p]));
      request[p] = need[p] && !blocked[p];
    end
  end

  // A claim is a request while some line is ready; every later use of a request goes through it.
  assign offer = request & {PORTS{ready_valid[0]}};

  // Each claim passes a gate of its own whose second input is tied high. B0 moves that input
  // by metal to !(second_line & few_left) from a spare gate, so the grants, the lines taken and
  // the eviction request follow the rule with no other change.
  for (genvar p = 0; p < PORTS; p++) begin : g_b0
    rcu_eco_gate u_gate (
      .a      (offer[p]),
      .enable (1'b1),
      .y      (claim[p])
    );
  end

  // grant: claims take the ready lines in port order
  // A claim implies a ready first slot and the slots fill in order, so a port is granted when,
  // for each count of lower claims that is reached, the slot at that count is ready.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lower_claims[p] = '0;
      for (int q = 0; q < p; q++) begin
        for (int k = 2; k >= 1; k--) begin
          lower_claims[p][k] = lower_claims[p][k] || (lower_claims[p][k - 1] && claim[q]);
        end
        lower_claims[p][0] = lower_claims[p][0] || claim[q];
      end
      grant[p] = claim[p] && (!lower_claims[p][0] || ready_valid[1])
                 && (!lower_claims[p][1] || ready_valid[2]) && (!lower_claims[p][2] || ready_valid[3]);
      if (lower_claims[p][2]) begin
        new_line[p] = ready_line[3];
      end else if (lower_claims[p][1]) begin
        new_line[p] = ready_line[2];
      end else if (lower_claims[p][0]) begin
        new_line[p] = ready_line[1];
      end else begin
        new_line[p] = ready_line[0];
      end
      waiting[p] = request[p] && !grant[p];
    end
  end

  // claims of all ports, at least one to four
  always_comb begin
    claims = '0;
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 3; k >= 1; k--) begin
        claims[k] = claims[k] || (claims[k - 1] && claim[q]);
      end
      claims[0] = claims[0] || claim[q];
    end
  end

  assign taken = claims & ready_valid;

  // B0 readiness
  // Only the B0 gate behind a port's offer and the counters behind its grant read these nets, so
  // they are formed for a port that offers and leave out what the offer already holds. A lower
  // port is pending when it is eligible and its query holds no line, which matches its request
  // as a group, since the ports of one query share their open flag. Lower ports count only while
  // the starvation guard is off, because under the guard no lower port can ask beside an
  // offering one. So second_line drops the port's own need, and neither net waits for the
  // leaders, the guard owner or the stage's own valid and open flags, whose loads make them late.
  // A held return always leaves the stage valid, so the head's valid flag stands for it after a
  // take alone.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      copy_other_open[p] = took_copy[p] ? other_on_take[p] || done_on_take[p]
                                        : other_on_hold[p] || done_on_hold[p];
    end
    for (int q = 0; q < PORTS - 1; q++) begin
      pending[q] = !stalled[q] && (took_copy[q] ? head_valid_q[q] && !open_on_take[q] : !open_on_hold[q]);
    end
  end

  // The lower requests are counted as distinct pending queries below the port. free_below is a
  // registered thermometer, so the count picks its entry as an OR.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lower_other[p] = 1'b0;
      lower_groups[p] = '0;
      for (int q = 0; q < p; q++) begin
        lower_other[p] = lower_other[p] | (pending[q] && other_slot[p][q]);
        lower_groups[p][0] = lower_groups[p][0] | pending[q];
        for (int r = q + 1; r < p; r++) begin
          lower_groups[p][1] = lower_groups[p][1] | (pending[q] && pending[r] && !same[r][q]);
        end
      end
      if (p == PORTS - 1) begin
        lower_groups[p][2] = pending[0] && pending[1] && pending[2] && !same[1][0] && !same[2][0] && !same[2][1];
      end
      second_line[p] = copy_other_open[p] || (!guard_valid && lower_other[p]);
      few_left[p] = free_below[0] || (!guard_valid && ((lower_groups[p][0] && free_below[1])
                    || (lower_groups[p][1] && free_below[2]) || (lower_groups[p][2] && free_below[3])));
    end
  end

  // the group follows the grant of its one requesting port
  // An eligible port's group is led at or below it, so the advance looks no higher.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [LINE_W-1:0] granted_line;
      group_grant[p] = 1'b0;
      granted_line = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q <= p) begin
          group_grant[p] = group_grant[p] | (same[p][q] && grant[q]);
        end
        granted_line = granted_line | ((same[p][q] && grant[q]) ? new_line[q] : '0);
      end
      group_line[p] = open[p] ? open_line[p] : granted_line;
      advance[p] = eligible[p] && (open[p] || group_grant[p]);
      advance_line[p] = group_line[p];
      advance_lane[p] = stage_lane[p];
    end
  end

  // free list
  rcu_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .taken       (taken),
    .free_valid  (free_valid),
    .free_line   (free_line),
    .ready_line  (ready_line),
    .ready_valid (ready_valid),
    .free_count  (free_lines),
    .free_below  (free_below),
    .pool_empty  (pool_empty)
  );

  // line table and query table update, written by the leader of each group
  // A leader's group is granted exactly when the leader is, so the count skips the group's OR.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      counted[p] = (leader[p][p] && open[p]) || grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= counted;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      update_line[p] <= group_line[p];
      update_new[p] <= !open[p];
      update_complete[p] <= complete[p];
      update_received[p] <= complete[p] ? '0 : received_next[p][RECEIVED_W-1:0];
      update_warp[p] <= stage_warp[p];
      update_slot[p] <= stage_slot[p];
      update_reg[p] <= stage_reg[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      update_query[p] = {update_warp[p], update_slot[p]};
    end
  end

  // At most one update names a query, so the ports' values are ORed. A query that completes
  // goes back to zero for the next query of its warp and slot.
  always_comb begin
    for (int i = 0; i < QUERIES; i++) begin
      write_hit[i] = 1'b0;
      write_received[i] = '0;
      for (int u = 0; u < PORTS; u++) begin
        if (update_valid[u] && update_query[u] == QUERY_W'(i)) begin
          write_hit[i] = 1'b1;
          write_received[i] = write_received[i] | update_received[u];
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

  // starvation guard
  // The next count is formed ahead of the advance, which only clears it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (!stage_valid[p] || open[p]) begin
        wait_next[p] = '0;
      end else if (wait_count[p] != 6'(WAIT_LIMIT)) begin
        wait_next[p] = wait_count[p] + 6'd1;
      end else begin
        wait_next[p] = wait_count[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        wait_count[p] <= advance[p] ? '0 : wait_next[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      starved[p] = wait_count[p] == 6'(WAIT_LIMIT);
    end
  end

  // The owner keeps the guard until its return leaves the stage, then the next starved port
  // after it takes over. guard_owner holds the owner one-hot, which keeps a multiplexer off
  // both ends of the grant.
  assign guard_served = |(guard_owner & (~stage_valid | open | advance));

  always_comb begin
    guard_candidates = starved;
    if (guard_valid) begin
      guard_candidates[guard_port] = 1'b0;
    end
    guard_found = 1'b0;
    guard_next = guard_port;
    for (int i = 1; i <= PORTS; i++) begin
      if (!guard_found && guard_candidates[guard_port + 2'(i)]) begin
        guard_found = 1'b1;
        guard_next = guard_port + 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_valid <= 1'b0;
      guard_port <= '0;
      guard_owner <= '0;
    end else if (!guard_valid || guard_served) begin
      guard_valid <= guard_found;
      guard_port <= guard_next;
      for (int p = 0; p < PORTS; p++) begin
        guard_owner[p] <= guard_found && guard_next == 2'(p);
      end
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
  // A query in the stage is the victim's exactly when its open line is the victim line, since
  // the victim line is partial at a commit and a partial line has one owner. That spares the
  // commit a search of the line table's owners.
  assign victim_query = {victim_warp, victim_slot};

  always_comb begin
    victim_in_stage = 1'b0;
    victim_updating = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (stage_valid[p] && open[p] && open_line[p] == victim_line) begin
        victim_in_stage = 1'b1;
      end
      if (update_valid[p] && update_line[p] == victim_line) begin
        victim_updating = 1'b1;
      end
    end
  end

  // The victim search withdraws a victim that took a return two cycles after the update, so the
  // commit also waits in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_updated <= 1'b0;
    end else begin
      victim_updated <= victim_updating;
    end
  end

  assign commit = evict_request && victim_valid && |(partial_lines & victim_select) && lines_idle
                  && !victim_in_stage && !victim_updating && !victim_updated && &space_ok && !parts_full
                  && !evict_pending;
  assign commit_line = victim_line;
  assign commit_warp = victim_warp;
  assign commit_slot = victim_slot;
  assign commit_reg = victim_reg;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_second_line <= '0;
      ev_second_line_low <= '0;
      commit_q <= 1'b0;
    end else begin
      ev_second_line <= grant & second_line;
      ev_second_line_low <= grant & second_line & few_left;
      commit_q <= commit;
    end
  end

  assign ev_eviction = commit_q;

  // checks
  // The query state carried with each return equals a direct search of the line table with
  // the last cycle's updates.
  logic [PORTS-1:0]                  check_open;
  logic [PORTS-1:0][LINE_W-1:0]      check_line;
  logic [PORTS-1:0]                  check_other;
  logic [PORTS-1:0][RECEIVED_W-1:0]  check_received;
  logic [PORTS-1:0][LINES-1:0]       check_hits;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      check_open[p] = 1'b0;
      check_line[p] = '0;
      check_other[p] = 1'b0;
      check_received[p] = query_received[stage_query[p]];
      for (int l = 0; l < LINES; l++) begin
        check_hits[p][l] = partial_lines[l] && owner_warp[l] == stage_warp[p] && owner_slot[l] == stage_slot[p];
        if (check_hits[p][l]) begin
          check_open[p] = 1'b1;
          check_line[p] = check_line[p] | LINE_W'(l);
        end
        if (partial_lines[l] && owner_warp[l] == stage_warp[p] && owner_slot[l] != stage_slot[p]) begin
          check_other[p] = 1'b1;
        end
      end
      for (int u = 0; u < PORTS; u++) begin
        if (update_valid[u] && update_query[u] == stage_query[p]) begin
          check_received[p] = update_received[u];
        end
        if (update_valid[u] && update_new[u] && !update_complete[u] && update_warp[u] == stage_warp[p]) begin
          if (update_slot[u] == stage_slot[p]) begin
            check_open[p] = 1'b1;
            check_line[p] = check_line[p] | update_line[u];
          end else begin
            check_other[p] = 1'b1;
          end
        end
      end
    end
  end

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    // an open query has exactly one partial line
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      stage_valid[p] |-> $countones(check_hits[p]) <= 1);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      stage_valid[p] |-> open[p] == check_open[p] && (!open[p] || open_line[p] == check_line[p])
                         && other_open[p] == check_other[p] && received[p] == check_received[p]);
    // a granted line is free in the line table
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(grant[p] && (partial_lines[new_line[p]] || busy_lines[new_line[p]])));
  end

  // eviction commit only for a partial line, with no return of its query in the stage, no line
  // complete or being read, no earlier eviction still packing, and room in every spill memory
  // and in the part list
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    commit |-> partial_lines[victim_line] && busy_lines == '0 && space_ok == '1 && !parts_full
               && !evict_pending
               && !(stage_valid[0] && stage_query[0] == victim_query)
               && !(stage_valid[1] && stage_query[1] == victim_query)
               && !(stage_valid[2] && stage_query[2] == victim_query)
               && !(stage_valid[3] && stage_query[3] == victim_query));
`endif

endmodule
