module rcu_wb_out
  import rcu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           reset_level_n,

  input  logic                                           load,
  input  logic                                           drain,
  input  logic                                           odd,
  input  logic [WARP_W-1:0]                              warp,
  input  logic                                           slot,
  input  logic [REG_W-1:0]                               register,
  input  logic                                           last_line,
  input  logic                                           last_part,
  input  logic [SLICES-1:0][SLICE_LANES/2-1:0][RECORD_W-1:0] beat_data,
  input  logic [SLICES-1:0][SLICE_LANES/2-1:0]           beat_lanes,
  input  logic [SLICES-1:0][SLICE_LANES/2-1:0][RECORD_W-1:0] drain_data,
  input  logic [SLICES-1:0][SLICE_LANES/2-1:0]           drain_lanes,

  output logic                                           free,
  output logic                                           accept_line,
  output logic                                           accept_part,
  output logic [WARP_W-1:0]                              accept_warp,
  output logic                                           accept_slot,

  output logic                                           wb_valid,
  input  logic                                           wb_ready,
  output logic [SLICES*SLICE_LANES/2*RECORD_W-1:0]       wb_data,
  output logic [SLICES*SLICE_LANES-1:0]                  wb_mask,
  output logic [WARP_W-1:0]                              wb_warp,
  output logic [REG_W-1:0]                               wb_reg
);

  localparam int HALF = SLICE_LANES / 2;

  logic                                        valid_q;
  logic                                        accept;
  logic                                        asked;
  logic                                        held;
  logic                                        take;
  logic                                        line_q;
  logic                                        part_q;
  logic                                        slot_q;
  logic [SLICES-1:0][HALF-1:0]                 lanes;
  logic [SLICES*SLICE_LANES-1:0]               mask_next;

  // Slot k of the bus (slice k/4, slot k%4) carries lane 2k or 2k+1, as the beat's parity says.
  assign lanes = drain ? drain_lanes : beat_lanes;

  always_comb begin
    mask_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < HALF; j++) begin
        mask_next[s * SLICE_LANES + 2 * j + int'(odd)] = lanes[s][j];
      end
    end
  end

  assign free = !valid_q || wb_ready;
  assign accept = wb_valid && wb_ready;
  assign accept_line = accept && line_q;
  assign accept_part = accept && part_q;
  assign accept_warp = wb_warp;
  assign accept_slot = slot_q;

  // load enable
  // load offers a beat, which the register takes when it is free. It also takes every reset
  // cycle, so that the fields clear through the same enable. wb_ready enables about 1,071
  // registers along the edge, so it enters at the last gate, after the offer and the reset.
  assign asked = load || !rst_n;
  assign held = valid_q && rst_n;
  assign take = asked && (!held || wb_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load && free) begin
      valid_q <= 1'b1;
    end else if (wb_ready) begin
      valid_q <= 1'b0;
    end
  end

  // The transfer fields clear in reset, so that no control output is unknown after a reset
  // (found by the four-state reset simulation). The wide data register has no reset.
  always_ff @(posedge clk) begin
    if (take) begin
      wb_mask <= rst_n ? mask_next : '0;
      wb_warp <= rst_n ? warp : '0;
      wb_reg <= rst_n ? register : '0;
      wb_data <= drain ? drain_data : beat_data;
      line_q <= last_line;
      part_q <= last_part;
      slot_q <= slot;
    end
  end

  assign wb_valid = valid_q && reset_level_n;

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // one lane of each slot pair per beat
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    wb_valid |-> (wb_mask & (wb_mask >> 1) & {(SLICES * HALF){2'b01}}) == '0);

  // a stalled beat is never replaced
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    valid_q && !wb_ready |-> !take);
`endif

endmodule
