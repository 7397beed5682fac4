module rcu_dispatch
  import rcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [PORTS-1:0]                    advance,
  input  logic [PORTS-1:0][LINE_W-1:0]        advance_line,
  input  logic [PORTS-1:0][LANE_W-1:0]        advance_lane,
  input  logic [PORTS-1:0][RECORD_W-1:0]      advance_record,

  input  logic [SLICES-1:0][PORTS-1:0]        slice_hold,
  output logic [PORTS-1:0]                    stalled,

  output logic [SLICES-1:0][PORTS-1:0]        dsp_valid,
  output logic [PORTS*SLICE_LANE_W-1:0]       dsp_lane,
  output logic [PORTS*LINE_W-1:0]             dsp_line,
  output logic [PORTS*RECORD_W-1:0]           dsp_record,

  // held lines, for the read check
  output logic [PORTS-1:0]                    held_valid,
  output logic [PORTS-1:0][LINE_W-1:0]        held_line
);

  logic [PORTS-1:0][SLICE_LANE_W-1:0] lane_q;
  logic [PORTS-1:0][LINE_W-1:0]       line_q;
  logic [PORTS-1:0][RECORD_W-1:0]     record_q;
  logic [SLICES-1:0][PORTS-1:0]       target_q;
  logic [SLICES-1:0][PORTS-1:0]       next_valid;
  logic [PORTS-1:0]                   hold;

  // any slice holding a port stops that port
  always_comb begin
    hold = '0;
    for (int s = 0; s < SLICES; s++) begin
      hold = hold | slice_hold[s];
    end
  end

  // A return that meets a hold waits in the bus registers, and the port's allocation stage
  // stops on the registered stall flag from the next cycle. The hold from the far slices then
  // ends at these registers and stays out of the allocation loop.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        next_valid[s][p] = stalled[p] ? target_q[s][p]
                                      : advance[p] && advance_lane[p][LANE_W-1:SLICE_LANE_W] == 2'(s);
      end
    end
  end

  // one valid register per port and slice, one bus register set per port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      stalled <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          dsp_valid[s][p] <= next_valid[s][p] && !hold[p];
        end
        stalled[p] <= hold[p] && (stalled[p] || advance[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    target_q <= next_valid;
  end

  // The bus registers load every cycle but a stall; a slice samples them only with its valid.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!stalled[p]) begin
        lane_q[p] <= advance_lane[p][SLICE_LANE_W-1:0];
        line_q[p] <= advance_line[p];
        record_q[p] <= advance_record[p];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_bus
    assign dsp_lane[p*SLICE_LANE_W +: SLICE_LANE_W] = lane_q[p];
    assign dsp_line[p*LINE_W +: LINE_W] = line_q[p];
    assign dsp_record[p*RECORD_W +: RECORD_W] = record_q[p];
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_valid[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        held_valid[p] = held_valid[p] | dsp_valid[s][p];
      end
    end
  end

  assign held_line = line_q;

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // no new return on a port after a cycle with its hold high
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      hold[p] |=> !held_valid[p]);
  end
`endif

endmodule
