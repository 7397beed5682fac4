`timescale 1ns/1ps

package rcu_ref_pkg;

  localparam int LANES = 32;
  localparam int LINES = 64;
  localparam int QUERIES = 128;
  localparam int CREDIT_FIRST = 1;
  localparam int CREDIT_LAST = 3;
  localparam int PORTS = 4;
  localparam int FEW_LINES = 4;

  typedef struct {
    int          query;
    bit [31:0]   lanes;
    bit          final_line;
    longint      cycle;
  } item_t;

  // a return that may need a line, and whether it completes its query
  typedef struct {
    int          query;
    bit          last;
  } ask_t;

  typedef struct {
    bit [PORTS-1:0] refused;
    int          evictions;
    int          second_lines;
    int          second_lines_low;
    int          free_after;
    int          served;
  } serve_t;

  class rcu_ref;

    // query table, indexed by {warp, slot}
    bit          live[QUERIES];
    int          count[QUERIES];
    bit [7:0]    dest[QUERIES];
    bit [31:0]   issued[QUERIES];
    bit [31:0]   returned[QUERIES];
    bit [31:0]   written[QUERIES];
    bit [63:0]   record[QUERIES][LANES];
    bit          finished[QUERIES];
    longint      finish_cycle[QUERIES];
    int          parts[QUERIES];
    longint      returned_all_at[QUERIES];

    // writeback item in progress
    bit          odd_next;
    int          item_query;
    bit [31:0]   item_lanes;

    // bench-side counts
    longint      returns;
    longint      lines_written;
    longint      spilled_parts;
    longint      credits;
    longint      queries_opened;

    // each query must leave as one line when the bench keeps lines plentiful
    bit          single_item;

    // live time measured in cycles with wb_ready high
    longint      ready_cycles;
    longint      completion_bound;

    item_t       items[$];

    // allocation rule: B0 opens a warp's second line only while four lines are left
    bit          b0_rule;
    ask_t        asking[PORTS][$];
    bit          holding[QUERIES];

    function new();
      completion_bound = 4000;
      single_item = 0;
`ifdef B0_RULE
      b0_rule = 1;
`else
      b0_rule = 0;
`endif
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < QUERIES; q++) begin
        live[q] = 0;
        finished[q] = 0;
        parts[q] = 0;
        issued[q] = 0;
        returned[q] = 0;
        written[q] = 0;
      end
      odd_next = 0;
      item_query = -1;
      item_lanes = 0;
      returns = 0;
      lines_written = 0;
      spilled_parts = 0;
      credits = 0;
      queries_opened = 0;
      items.delete();
    endfunction

    function int live_count();
      int n = 0;
      for (int q = 0; q < QUERIES; q++)
        n += live[q];
      return n;
    endfunction

    function bit [7:0] other_dest(int q);
      return dest[q ^ 1];
    endfunction

    function bit other_live(int q);
      return live[q ^ 1];
    endfunction

    // source side

    function string open_query(int q, int lanes_count, bit [7:0] reg_value, bit [31:0] lanes);
      if (live[q])
        return $sformatf("bench opened query %0d twice", q);
      if ($countones(lanes) != lanes_count || lanes_count < 1 || lanes_count > LANES)
        return $sformatf("bench lane set of query %0d does not match count %0d", q, lanes_count);
      live[q] = 1;
      count[q] = lanes_count;
      dest[q] = reg_value;
      issued[q] = lanes;
      returned[q] = 0;
      written[q] = 0;
      finished[q] = 0;
      parts[q] = 0;
      queries_opened++;
      return "";
    endfunction

    function string accept_return(longint cycle, int q, int lane, int lanes_count,
                                  bit [7:0] reg_value, bit [63:0] value);
      if (!live[q])
        return $sformatf("return accepted for query %0d that is not live", q);
      if (!issued[q][lane] || returned[q][lane])
        return $sformatf("return of lane %0d of query %0d is not owed", lane, q);
      if (lanes_count != count[q] || reg_value != dest[q])
        return $sformatf("return of query %0d carries a wrong count or reg", q);
      returned[q][lane] = 1;
      record[q][lane] = value;
      returns++;
      if (returned[q] == issued[q])
        returned_all_at[q] = ready_cycles;
      return "";
    endfunction

    // writeback side

    function int find_query(bit [5:0] warp, bit [7:0] reg_value);
      for (int slot = 0; slot < 2; slot++) begin
        int q = 2 * int'(warp) + slot;
        if (live[q] && !finished[q] && dest[q] == reg_value)
          return q;
      end
      return -1;
    endfunction

    function string accept_beat(longint cycle, bit [31:0] mask, bit [1023:0] data,
                                bit [5:0] warp, bit [7:0] reg_value);
      int q;
      bit [31:0] parity;
      parity = odd_next ? 32'haaaa_aaaa : 32'h5555_5555;
      q = find_query(warp, reg_value);
      if (q < 0)
        return $sformatf("beat for warp %0d reg %0d matches no live query", warp, reg_value);
      if ((mask & ~parity) != 0)
        return $sformatf("%s beat of warp %0d has mask %h", odd_next ? "odd" : "even", warp, mask);
      for (int k = 0; k < LANES / 2; k++)
        if (mask[2 * k] && mask[2 * k + 1])
          return $sformatf("beat of warp %0d carries both lanes of slot %0d", warp, k);
      if (odd_next && q != item_query)
        return $sformatf("odd beat of warp %0d reg %0d belongs to another query than its even beat",
                         warp, reg_value);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane])
          continue;
        if (!returned[q][lane])
          return $sformatf("beat writes lane %0d of query %0d that was not returned", lane, q);
        if (written[q][lane])
          return $sformatf("beat writes lane %0d of query %0d a second time", lane, q);
        if (data[64 * (lane / 2) +: 64] != record[q][lane])
          return $sformatf("lane %0d of query %0d written as %h, returned as %h",
                           lane, q, data[64 * (lane / 2) +: 64], record[q][lane]);
        written[q][lane] = 1;
      end
      if (!odd_next) begin
        item_query = q;
        item_lanes = mask;
        odd_next = 1;
        return "";
      end
      item_lanes |= mask;
      odd_next = 0;
      if (item_lanes == 0)
        return $sformatf("item of query %0d carries no lane", q);
      if (written[q] == issued[q]) begin
        finished[q] = 1;
        finish_cycle[q] = cycle;
        lines_written++;
        items.push_back('{q, item_lanes, 1, cycle});
        if (single_item && parts[q] != 0)
          return $sformatf("query %0d was split although lines were never short", q);
      end else begin
        parts[q]++;
        spilled_parts++;
        items.push_back('{q, item_lanes, 0, cycle});
        if (single_item)
          return $sformatf("query %0d was split although lines were never short", q);
      end
      return "";
    endfunction

    function string accept_credit(longint cycle, bit [5:0] warp, bit slot);
      int q = 2 * int'(warp) + int'(slot);
      if (!live[q])
        return $sformatf("credit for warp %0d slot %0d that has no live query", warp, slot);
      if (!finished[q])
        return $sformatf("credit for warp %0d slot %0d before its query was written", warp, slot);
      if (cycle - finish_cycle[q] < longint'(CREDIT_FIRST) || cycle - finish_cycle[q] > longint'(CREDIT_LAST))
        return $sformatf("credit for warp %0d slot %0d %0d cycles after the final beat",
                         warp, slot, cycle - finish_cycle[q]);
      live[q] = 0;
      finished[q] = 0;
      credits++;
      return "";
    endfunction

    // per-cycle checks after all events of an edge
    function string tick(longint cycle, bit wb_ready);
      if (wb_ready)
        ready_cycles++;
      for (int q = 0; q < QUERIES; q++) begin
        if (!live[q])
          continue;
        if (finished[q] && cycle - finish_cycle[q] >= longint'(CREDIT_LAST))
          return $sformatf("no credit for warp %0d slot %0d within %0d cycles of its final beat",
                           q >> 1, q & 1, CREDIT_LAST);
        if (!finished[q] && returned[q] == issued[q] && ready_cycles - returned_all_at[q] > completion_bound)
          return $sformatf("query of warp %0d slot %0d not written %0d ready cycles after its last return",
                           q >> 1, q & 1, completion_bound);
      end
      return "";
    endfunction

    // line rules

    // lines_left is the free count less the lines granted to lower ports in the same cycle
    function bit may_open(bit second_line, int lines_left);
      if (lines_left < 1)
        return 0;
      return !(b0_rule && second_line && lines_left < FEW_LINES);
    endfunction

    // A0 holds every port on a lane-bank loss in a slice, B0 only the ports that lost
    function bit port_held(int port, bit [PORTS-1:0] lost);
      return b0_rule ? lost[port] : lost != 0;
    endfunction

    // round robin, from the port after the bank's last writer
    function int bank_winner(bit [PORTS-1:0] asking_ports, int last_writer);
      for (int i = 1; i <= PORTS; i++)
        if (asking_ports[(last_writer + i) % PORTS])
          return (last_writer + i) % PORTS;
      return -1;
    endfunction

    function void hold_line(int q);
      holding[q] = 1;
    endfunction

    function void ask_line(int port, int q, bit last);
      asking[port].push_back('{q, last});
    endfunction

    // Serves the asks, one a port at a time and the ports in order, from free_lines free
    // lines and the queries in holding. Where no ask can go on, a complete line is freed, or
    // else the oldest partial line is evicted: victims names their queries where the bench
    // knows them. Stops at eviction_limit evictions.
    function serve_t serve(int free_lines, int victims[$], int eviction_limit);
      serve_t result;
      bit open[QUERIES];
      bit closing[QUERIES];
      int completed = 0;
      int next_victim = 0;
      result.refused = 0;
      result.evictions = 0;
      result.second_lines = 0;
      result.second_lines_low = 0;
      result.served = 0;
      for (int q = 0; q < QUERIES; q++) begin
        open[q] = holding[q];
        closing[q] = 0;
      end
      for (int round = 0; round < 4000; round++) begin
        int taken = 0;
        bit changed = 0;
        bit left_over = 0;
        for (int p = 0; p < PORTS; p++) begin
          int q;
          int lines_left;
          bit second;
          if (asking[p].size() == 0)
            continue;
          q = asking[p][0].query;
          lines_left = free_lines - taken;
          second = open[q ^ 1];
          if (open[q] || may_open(second, lines_left)) begin
            if (!open[q]) begin
              taken++;
              open[q] = 1;
              if (second)
                result.second_lines++;
              if (second && lines_left < FEW_LINES)
                result.second_lines_low++;
            end
            if (asking[p][0].last)
              closing[q] = 1;
            void'(asking[p].pop_front());
            result.served++;
            changed = 1;
          end else begin
            if (round == 0)
              result.refused[p] = 1;
          end
          left_over |= asking[p].size() != 0;
        end
        free_lines -= taken;
        for (int q = 0; q < QUERIES; q++)
          if (closing[q]) begin
            open[q] = 0;
            closing[q] = 0;
            completed++;
            changed = 1;
          end
        if (!left_over)
          break;
        if (changed)
          continue;
        // no eviction while a line is complete or being read
        if (completed > 0) begin
          free_lines += completed;
          completed = 0;
          continue;
        end
        if (result.evictions == eviction_limit)
          break;
        result.evictions++;
        free_lines++;
        if (next_victim < victims.size()) begin
          open[victims[next_victim]] = 0;
          next_victim++;
        end
      end
      result.free_after = free_lines + completed;
      for (int p = 0; p < PORTS; p++)
        asking[p].delete();
      for (int q = 0; q < QUERIES; q++)
        holding[q] = 0;
      return result;
    endfunction

    function bit idle();
      return live_count() == 0 && !odd_next;
    endfunction

  endclass

endpackage
