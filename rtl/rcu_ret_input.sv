module rcu_ret_input
  import rcu_pkg::*;
#(
  // copies of the lookup register, one for each quarter of the line table
  parameter int LOOKUP_COPIES = 4
)
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_level_n,

  input  logic                ret_valid,
  output logic                ret_ready,
  input  logic [WARP_W-1:0]   ret_warp,
  input  logic                ret_slot,
  input  logic [LANE_W-1:0]   ret_lane,
  input  logic [COUNT_W-1:0]  ret_count,
  input  logic [REG_W-1:0]    ret_reg,
  input  logic [RECORD_W-1:0] ret_record,

  output logic                head_valid,
  output logic [WARP_W-1:0]   head_warp,
  output logic                head_slot,
  output logic [LANE_W-1:0]   head_lane,
  output logic [COUNT_W-1:0]  head_count,
  output logic [REG_W-1:0]    head_reg,
  output logic [LOOKUP_COPIES-1:0][WARP_W-1:0] lookup_warp,
  output logic [LOOKUP_COPIES-1:0]             lookup_slot,

  input  logic                stage_advance,
  output logic [RECORD_W-1:0] stage_record,

  output logic                accepted
);

  localparam int CTRL_W = WARP_W + 1 + LANE_W + COUNT_W + REG_W;

  logic                ready_q;
  logic                accept;
  logic                pop;
  logic [1:0]          count_q;
  logic [1:0]          count_next;
  logic [CTRL_W-1:0]   head_control;
  logic [CTRL_W-1:0]   skid_control;
  logic                head_load;
  logic                head_take;
  logic                stage_full;

  // Records wait here until their return leaves the allocation stage: two entries of the skid
  // buffer and one for the return held in the transport register.
  logic [2:0][RECORD_W-1:0] record;
  logic [1:0]          record_write;
  logic [1:0]          record_stage;

  // The port follows the transport register with a copy of its valid flag, so that the take
  // is formed here from the advance alone and the allocator's own take stays in the allocator.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
    end else if (head_take) begin
      stage_full <= head_valid;
    end
  end

  assign head_take = !stage_full || stage_advance;

  assign ret_ready = ready_q & reset_level_n;
  assign accept = ret_valid & ret_ready;
  assign head_valid = count_q != 2'd0;
  assign pop = head_valid & head_take;

  // skid buffer
  // The head entry sits in its own register, so the head leaves for the allocator straight from
  // flip-flops; the second entry moves up when the head is taken.
  assign count_next = count_q + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
      accepted <= accept;
    end
  end

  assign head_load = (count_q == 2'd0 && accept) || (pop && (count_q == 2'd2 || accept));

  (* keep *)
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_control <= (count_q == 2'd2) ? skid_control : {ret_reg, ret_count, ret_lane, ret_slot, ret_warp};
    end
    if (accept && count_q == 2'd1 && !pop) begin
      skid_control <= {ret_reg, ret_count, ret_lane, ret_slot, ret_warp};
    end
  end

  // The allocator's table search takes the head's query from copies of its register, one for
  // each quarter of the line table, which the placer can move to the tables while the head
  // stays by the pins; each copy drives 16 of the 64 compares. All carry keep, since synthesis
  // merges a register into an equal one that has it.
  for (genvar c = 0; c < LOOKUP_COPIES; c++) begin : g_lookup
    (* keep *)
    always_ff @(posedge clk) begin
      if (head_load) begin
        {lookup_slot[c], lookup_warp[c]} <= (count_q == 2'd2) ? skid_control[WARP_W:0] : {ret_slot, ret_warp};
      end
    end
  end

  assign head_warp = head_control[WARP_W-1:0];
  assign head_slot = head_control[WARP_W];
  assign head_lane = head_control[WARP_W+1 +: LANE_W];
  assign head_count = head_control[WARP_W+1+LANE_W +: COUNT_W];
  assign head_reg = head_control[WARP_W+1+LANE_W+COUNT_W +: REG_W];

  // record ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_stage <= '0;
    end else begin
      if (accept) begin
        record_write <= (record_write == 2'd2) ? 2'd0 : record_write + 2'd1;
      end
      if (stage_advance) begin
        record_stage <= (record_stage == 2'd2) ? 2'd0 : record_stage + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record[record_write] <= ret_record;
    end
  end

  assign stage_record = record[record_stage];

  // the skid buffer never takes a third return
  // The check starts once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (checks_on && rst_n && accept) begin
      assert (count_q != 2'd2);
    end
  end
`endif

endmodule
