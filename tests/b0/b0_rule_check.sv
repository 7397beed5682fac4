module b0_rule_check
  import rcu_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [PORTS-1:0]            took,
  input logic [PORTS-1:0]            took_copy,
  input logic [PORTS-1:0]            stage_valid,
  input logic [PORTS-1:0]            eligible,
  input logic [PORTS-1:0]            open,
  input logic [PORTS-1:0]            need,
  input logic [PORTS-1:0]            blocked,
  input logic [PORTS-1:0]            request,
  input logic [PORTS-1:0]            offer,
  input logic [PORTS-1:0]            grant,
  input logic [PORTS-1:0]            other_open,
  input logic [PORTS-1:0]            check_other,
  input logic [PORTS-1:0]            second_line,
  input logic [PORTS-1:0]            few_left,
  input logic [PORTS-1:0][PORTS-1:0] same,
  input logic [PORTS-1:0][PORTS-1:0] other_slot,
  input logic [3:0]                  free_below,
  input logic [3:0]                  ready_valid,
  input logic [6:0]                  free_lines
);

  localparam int FEW_LINES = 4;

  logic [PORTS-1:0]      former_asks;
  logic [PORTS-1:0]      former_second;
  logic [PORTS-1:0]      former_few;
  logic [PORTS-1:0]      rule_grant;
  logic [PORTS-1:0]      rule_second;
  logic [PORTS-1:0][7:0] rule_left;
  logic                  checks_on = 1'b0;

  longint                cycles_checked;
  longint                offers_checked;
  longint                refusals[8];
  longint                crowded[8];
  longint                warp_pairs;
  longint                warp_pair_refusals;
  longint                all_refused_three;
  longint                errors;

  // the two nets as the allocator formed them before they were moved ahead of the offer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      former_asks[p] = eligible[p] && !open[p] && !blocked[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      logic       lower_other;
      logic [2:0] lower_groups;

      lower_other = 1'b0;
      lower_groups = '0;
      for (int q = 0; q < p; q++) begin
        lower_other = lower_other | (former_asks[q] && other_slot[p][q]);
        lower_groups[0] = lower_groups[0] | former_asks[q];
        for (int r = q + 1; r < p; r++) begin
          lower_groups[1] = lower_groups[1] | (former_asks[q] && former_asks[r] && !same[r][q]);
        end
      end
      if (p == PORTS - 1) begin
        lower_groups[2] = former_asks[0] && former_asks[1] && former_asks[2] && !same[1][0] && !same[2][0]
                          && !same[2][1];
      end
      former_second[p] = need[p] && (other_open[p] || lower_other);
      former_few[p] = free_below[0] || (lower_groups[0] && free_below[1]) || (lower_groups[1] && free_below[2])
                      || (lower_groups[2] && free_below[3]);
    end
  end

  // The rule is formed as stated, port by port. A request takes the next ready line, and under
  // B0 a second line also needs four lines left after the grants of the lower ports. The other
  // slot's line comes from the allocator's direct search of the line table.
  always_comb begin
    int granted;

    granted = 0;
    for (int p = 0; p < PORTS; p++) begin
      rule_second[p] = check_other[p];
      for (int q = 0; q < p; q++) begin
        if (rule_grant[q] && other_slot[p][q]) begin
          rule_second[p] = 1'b1;
        end
      end
      rule_left[p] = 8'(free_lines) - 8'(granted);
      rule_grant[p] = request[p] && ready_valid[granted[1:0]] && rule_left[p] > 0;
`ifdef B0_RULE
      if (rule_second[p] && rule_left[p] < FEW_LINES) begin
        rule_grant[p] = 1'b0;
      end
`endif
      granted = granted + int'(rule_grant[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  function automatic void report(string message);
    errors++;
    $error("B0 CHECK FAIL %s at %0t", message, $time);
  endfunction

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      int asking;

      cycles_checked++;
      if (took_copy != took) begin
        report($sformatf("took copy %b against took %b", took_copy, took));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (offer[p]) begin
          offers_checked++;
          if ((second_line[p] && few_left[p]) != (former_second[p] && former_few[p])) begin
            report($sformatf("port %0d condition %b against %b before", p, second_line[p] && few_left[p],
                             former_second[p] && former_few[p]));
          end
        end
        if (grant[p] && (second_line[p] != former_second[p] || few_left[p] != former_few[p])) begin
          report($sformatf("port %0d counted events %b%b against %b%b before", p, second_line[p], few_left[p],
                           former_second[p], former_few[p]));
        end
      end
      if (grant != rule_grant) begin
        report($sformatf("grants %b against %b by the rule, requests %b, free %0d, ready %b", grant, rule_grant,
                         request, free_lines, ready_valid));
      end

      // cases reached
      asking = $countones(request & stage_valid);
      if (free_lines < 8 && asking >= 2) begin
        crowded[free_lines]++;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (request[p] && ready_valid[0] && rule_second[p] && rule_left[p] > 0 && rule_left[p] < FEW_LINES
            && free_lines < 8) begin
          refusals[free_lines]++;
        end
        for (int q = 0; q < p; q++) begin
          if (request[p] && request[q] && other_slot[p][q]) begin
            warp_pairs++;
            if (!grant[p] && grant[q]) begin
              warp_pair_refusals++;
            end
          end
        end
      end
      if (free_lines == 3 && request == '1 && grant == '0) begin
        all_refused_three++;
      end
    end
  end

  final begin
    $display("B0 CHECK cycles %0d offers %0d errors %0d", cycles_checked, offers_checked, errors);
    for (int n = 0; n < 8; n++) begin
      $display("B0 CHECK free %0d: cycles with two or more requests %0d, second lines held back %0d", n,
               crowded[n], refusals[n]);
    end
    $display("B0 CHECK both slots of a warp asking in one cycle %0d, higher one held back %0d", warp_pairs,
             warp_pair_refusals);
    $display("B0 CHECK three free lines and every port refused %0d", all_refused_three);
  end

endmodule

bind rcu_alloc b0_rule_check u_b0_rule_check (.*);
