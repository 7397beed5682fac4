module cabinet_rcu
  import rcu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ret0_valid,
  output logic                     ret0_ready,
  input  logic [WARP_W-1:0]        ret0_warp,
  input  logic                     ret0_slot,
  input  logic [LANE_W-1:0]        ret0_lane,
  input  logic [COUNT_W-1:0]       ret0_count,
  input  logic [REG_W-1:0]         ret0_reg,
  input  logic [RECORD_W-1:0]      ret0_record,

  input  logic                     ret1_valid,
  output logic                     ret1_ready,
  input  logic [WARP_W-1:0]        ret1_warp,
  input  logic                     ret1_slot,
  input  logic [LANE_W-1:0]        ret1_lane,
  input  logic [COUNT_W-1:0]       ret1_count,
  input  logic [REG_W-1:0]         ret1_reg,
  input  logic [RECORD_W-1:0]      ret1_record,

  input  logic                     ret2_valid,
  output logic                     ret2_ready,
  input  logic [WARP_W-1:0]        ret2_warp,
  input  logic                     ret2_slot,
  input  logic [LANE_W-1:0]        ret2_lane,
  input  logic [COUNT_W-1:0]       ret2_count,
  input  logic [REG_W-1:0]         ret2_reg,
  input  logic [RECORD_W-1:0]      ret2_record,

  input  logic                     ret3_valid,
  output logic                     ret3_ready,
  input  logic [WARP_W-1:0]        ret3_warp,
  input  logic                     ret3_slot,
  input  logic [LANE_W-1:0]        ret3_lane,
  input  logic [COUNT_W-1:0]       ret3_count,
  input  logic [REG_W-1:0]         ret3_reg,
  input  logic [RECORD_W-1:0]      ret3_record,

  output logic                     wb_valid,
  input  logic                     wb_ready,
  output logic [1023:0]            wb_data,
  output logic [31:0]              wb_mask,
  output logic [WARP_W-1:0]        wb_warp,
  output logic [REG_W-1:0]         wb_reg,

  output logic                     cr_valid,
  output logic [WARP_W-1:0]        cr_warp,
  output logic                     cr_slot,

  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int HALF = SLICE_LANES / 2;
  // copies of each return port's lookup register, one for each quarter of the line table
  localparam int LOOKUP_COPIES = 4;

  // core reset
  logic                                   core_reset_n;
  logic                                   unit_reset_n;
  logic [SLICES-1:0]                      slice_reset_n;

  // return ports
  logic [PORTS-1:0]                       port_valid;
  logic [PORTS-1:0]                       port_ready;
  logic [PORTS-1:0][WARP_W-1:0]           port_warp;
  logic [PORTS-1:0]                       port_slot;
  logic [PORTS-1:0][LANE_W-1:0]           port_lane;
  logic [PORTS-1:0][COUNT_W-1:0]          port_count;
  logic [PORTS-1:0][REG_W-1:0]            port_reg;
  logic [PORTS-1:0][RECORD_W-1:0]         port_record;

  logic [PORTS-1:0]                       head_valid;
  logic [PORTS-1:0][WARP_W-1:0]           head_warp;
  logic [PORTS-1:0]                       head_slot;
  logic [PORTS-1:0][LANE_W-1:0]           head_lane;
  logic [PORTS-1:0][COUNT_W-1:0]          head_count;
  logic [PORTS-1:0][REG_W-1:0]            head_reg;
  logic [PORTS-1:0][LOOKUP_COPIES-1:0][WARP_W-1:0] lookup_warp;
  logic [PORTS-1:0][LOOKUP_COPIES-1:0]    lookup_slot;
  logic [PORTS-1:0][RECORD_W-1:0]         stage_record;
  logic [PORTS-1:0]                       ev_return;

  // allocation and dispatch
  logic [PORTS-1:0]                       stalled;
  logic [PORTS-1:0]                       advance;
  logic [PORTS-1:0][LINE_W-1:0]           advance_line;
  logic [PORTS-1:0][LANE_W-1:0]           advance_lane;
  logic [PORTS-1:0]                       held_valid;
  logic [PORTS-1:0][LINE_W-1:0]           held_line;

  logic [PORTS-1:0]                       update_valid;
  logic [PORTS-1:0][LINE_W-1:0]           update_line;
  logic [PORTS-1:0]                       update_new;
  logic [PORTS-1:0]                       update_complete;
  logic [PORTS-1:0][WARP_W-1:0]           update_warp;
  logic [PORTS-1:0]                       update_slot;
  logic [PORTS-1:0][REG_W-1:0]            update_reg;

  // line table
  logic [LINES-1:0]                       partial_lines;
  logic [LINES-1:0]                       complete_lines;
  logic [LINES-1:0]                       busy_lines;
  logic [LINES-1:0][7:0]                  ages;
  logic [LINES-1:0]                       stale_lines;
  logic [LINES-1:0]                       stale_set;
  logic [7:0]                             now;
  logic [LINES-1:0]                       candidate_select;
  logic [LINES-1:0][WARP_W-1:0]           owners_warp;
  logic [LINES-1:0]                       owners_slot;
  logic [WARP_W-1:0]                      read_warp;
  logic                                   read_slot;
  logic [REG_W-1:0]                       read_reg;
  logic [WARP_W-1:0]                      victim_warp;
  logic                                   victim_slot;
  logic [REG_W-1:0]                       victim_reg;

  // eviction
  logic                                   victim_valid;
  logic [LINE_W-1:0]                      victim_line;
  logic [LINES-1:0]                       victim_select;
  logic                                   evict_request;
  logic                                   commit;
  logic [LINE_W-1:0]                      commit_line;
  logic [WARP_W-1:0]                      commit_warp;
  logic                                   commit_slot;
  logic [REG_W-1:0]                       commit_reg;
  logic                                   parts_full;
  logic                                   evict_pending;
  logic [4:0]                             parts_waiting;

  // scheduler
  logic                                   start_valid;
  logic [LINE_W-1:0]                      start_line;
  logic                                   free_valid;
  logic [LINE_W-1:0]                      free_line;
  logic                                   rd_valid;
  logic [LINE_W-1:0]                      rd_line;
  logic                                   beat_valid;
  logic                                   beat_odd;
  logic                                   pack_valid;
  logic [SLICES-1:0]                      drain_valid;
  logic [SLICES-1:0][HALF-1:0]            drain_lanes;
  logic                                   drain_taken;

  // slices and spill units
  logic [SLICES-1:0][PORTS-1:0]           slice_valid;
  logic [PORTS*SLICE_LANE_W-1:0]          dsp_lane;
  logic [PORTS*LINE_W-1:0]                dsp_line;
  logic [PORTS*RECORD_W-1:0]              dsp_record;
  logic [SLICES-1:0][PORTS-1:0]           slice_hold;
  logic [SLICES-1:0]                      rd_staged;
  logic [SLICES-1:0][HALF-1:0][RECORD_W-1:0] beat_data;
  logic [SLICES-1:0][HALF-1:0]            beat_lanes;
  logic [SLICES-1:0]                      pack_busy;
  logic [SLICES-1:0]                      space_ok;
  logic [SLICES-1:0]                      drain_ready;
  logic [SLICES-1:0][HALF-1:0][RECORD_W-1:0] drain_data;

  // writeback and credit
  logic                                   wb_free;
  logic                                   wb_load;
  logic                                   wb_drain;
  logic                                   wb_odd;
  logic [WARP_W-1:0]                      wb_item_warp;
  logic                                   wb_item_slot;
  logic [REG_W-1:0]                       wb_item_reg;
  logic                                   wb_last_line;
  logic                                   wb_last_part;
  logic                                   accept_line;
  logic                                   accept_part;
  logic [WARP_W-1:0]                      accept_warp;
  logic                                   accept_slot;
  logic                                   credit;

  // registers
  logic [6:0]                             free_lines;
  logic [PORTS-1:0]                       ev_second_line;
  logic [PORTS-1:0]                       ev_second_line_low;
  logic                                   ev_eviction;
  logic                                   reg_req;
  logic                                   reg_write;
  logic [11:2]                            reg_addr;
  logic [31:0]                            reg_wdata;
  logic                                   reg_ack;
  logic [31:0]                            reg_rdata;
  logic                                   reg_err;
  // verilator lint_off UNUSEDSIGNAL
  logic                                   count_enable;
  // verilator lint_on UNUSEDSIGNAL

  // core reset
  rcu_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  // one register beside each slice and its spill unit
  // Synthesis merges registers that share an input, so these and the units' register below
  // carry keep, and each reset tree starts at its own register.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[s] <= core_reset_n;
    end
  end

  // The top's own units take the reset through a register, so that the synchronizer output
  // drives only the gates on the ready and valid outputs and not the tree of every
  // synchronous reset. The units then enter and leave reset a cycle after those gates.
  (* keep *)
  always_ff @(posedge clk) begin
    unit_reset_n <= core_reset_n;
  end

  // return ports
  assign port_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign port_warp = {ret3_warp, ret2_warp, ret1_warp, ret0_warp};
  assign port_slot = {ret3_slot, ret2_slot, ret1_slot, ret0_slot};
  assign port_lane = {ret3_lane, ret2_lane, ret1_lane, ret0_lane};
  assign port_count = {ret3_count, ret2_count, ret1_count, ret0_count};
  assign port_reg = {ret3_reg, ret2_reg, ret1_reg, ret0_reg};
  assign port_record = {ret3_record, ret2_record, ret1_record, ret0_record};
  assign ret0_ready = port_ready[0];
  assign ret1_ready = port_ready[1];
  assign ret2_ready = port_ready[2];
  assign ret3_ready = port_ready[3];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rcu_ret_input #(
      .LOOKUP_COPIES (LOOKUP_COPIES)
    ) u_input (
      .clk           (clk),
      .rst_n         (unit_reset_n),
      .reset_level_n (core_reset_n),
      .ret_valid     (port_valid[p]),
      .ret_ready     (port_ready[p]),
      .ret_warp      (port_warp[p]),
      .ret_slot      (port_slot[p]),
      .ret_lane      (port_lane[p]),
      .ret_count     (port_count[p]),
      .ret_reg       (port_reg[p]),
      .ret_record    (port_record[p]),
      .head_valid    (head_valid[p]),
      .head_warp     (head_warp[p]),
      .head_slot     (head_slot[p]),
      .head_lane     (head_lane[p]),
      .head_count    (head_count[p]),
      .head_reg      (head_reg[p]),
      .lookup_warp   (lookup_warp[p]),
      .lookup_slot   (lookup_slot[p]),
      .stage_advance (advance[p]),
      .stage_record  (stage_record[p]),
      .accepted      (ev_return[p])
    );
  end

  // allocation
  rcu_alloc #(
    .LOOKUP_COPIES (LOOKUP_COPIES)
  ) u_alloc (
    .clk                (clk),
    .rst_n              (unit_reset_n),
    .in_valid           (head_valid),
    .in_warp            (head_warp),
    .in_slot            (head_slot),
    .in_lane            (head_lane),
    .in_count           (head_count),
    .in_reg             (head_reg),
    .lookup_warp        (lookup_warp),
    .lookup_slot        (lookup_slot),
    .stalled            (stalled),
    .advance            (advance),
    .advance_line       (advance_line),
    .advance_lane       (advance_lane),
    .update_valid       (update_valid),
    .update_line        (update_line),
    .update_new         (update_new),
    .update_complete    (update_complete),
    .update_warp        (update_warp),
    .update_slot        (update_slot),
    .update_reg         (update_reg),
    .partial_lines      (partial_lines),
    .busy_lines         (busy_lines),
    .owner_warp         (owners_warp),
    .owner_slot         (owners_slot),
    .victim_warp        (victim_warp),
    .victim_slot        (victim_slot),
    .victim_reg         (victim_reg),
    .victim_valid       (victim_valid),
    .victim_line        (victim_line),
    .victim_select      (victim_select),
    .space_ok           (space_ok),
    .parts_full         (parts_full),
    .evict_pending      (evict_pending),
    .evict_request      (evict_request),
    .commit             (commit),
    .commit_line        (commit_line),
    .commit_warp        (commit_warp),
    .commit_slot        (commit_slot),
    .commit_reg         (commit_reg),
    .free_valid         (free_valid),
    .free_line          (free_line),
    .free_lines         (free_lines),
    .ev_second_line     (ev_second_line),
    .ev_second_line_low (ev_second_line_low),
    .ev_eviction        (ev_eviction)
  );

  // line table
  rcu_line_table u_line_table (
    .clk             (clk),
    .rst_n           (unit_reset_n),
    .update_valid    (update_valid),
    .update_line     (update_line),
    .update_new      (update_new),
    .update_complete (update_complete),
    .update_warp     (update_warp),
    .update_slot     (update_slot),
    .update_reg      (update_reg),
    .commit          (commit),
    .commit_line     (commit_line),
    .start_valid     (start_valid),
    .start_line      (start_line),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .stale_set       (stale_set),
    .partial_lines   (partial_lines),
    .complete_lines  (complete_lines),
    .busy_lines      (busy_lines),
    .ages            (ages),
    .stale_lines     (stale_lines),
    .now             (now),
    .owners_warp     (owners_warp),
    .owners_slot     (owners_slot),
    .candidate_select (candidate_select),
    .read_warp       (read_warp),
    .read_slot       (read_slot),
    .read_reg        (read_reg),
    .victim_select   (victim_select),
    .victim_warp     (victim_warp),
    .victim_slot     (victim_slot),
    .victim_reg      (victim_reg)
  );

  // victim search
  rcu_victim u_victim (
    .clk           (clk),
    .rst_n         (unit_reset_n),
    .partial_lines (partial_lines),
    .ages          (ages),
    .stale_lines   (stale_lines),
    .now           (now),
    .stale_set     (stale_set),
    .commit        (commit),
    .victim_valid  (victim_valid),
    .victim_line   (victim_line),
    .victim_select (victim_select)
  );

  // dispatch
  rcu_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (unit_reset_n),
    .advance        (advance),
    .advance_line   (advance_line),
    .advance_lane   (advance_lane),
    .advance_record (stage_record),
    .slice_hold     (slice_hold),
    .stalled        (stalled),
    .dsp_valid      (slice_valid),
    .dsp_lane       (dsp_lane),
    .dsp_line       (dsp_line),
    .dsp_record     (dsp_record),
    .held_valid     (held_valid),
    .held_line      (held_line)
  );

  // writeback scheduler
  rcu_sched u_sched (
    .clk            (clk),
    .rst_n          (unit_reset_n),
    .complete_lines (complete_lines),
    .candidate_select (candidate_select),
    .candidate_stolen (evict_request),
    .candidate_warp (read_warp),
    .candidate_slot (read_slot),
    .candidate_reg  (read_reg),
    .start_valid    (start_valid),
    .start_line     (start_line),
    .free_valid     (free_valid),
    .free_line      (free_line),
    // a stalled return waits in the dispatch registers with its line
    .held_valid     (held_valid | stalled),
    .held_line      (held_line),
    .commit         (commit),
    .commit_line    (commit_line),
    .commit_warp    (commit_warp),
    .commit_slot    (commit_slot),
    .commit_reg     (commit_reg),
    .parts_full     (parts_full),
    .evict_pending  (evict_pending),
    .parts_waiting  (parts_waiting),
    .rd_valid       (rd_valid),
    .rd_line        (rd_line),
    .rd_staged      (rd_staged),
    .beat_valid     (beat_valid),
    .beat_odd       (beat_odd),
    .beat_lanes     (beat_lanes),
    .pack_valid     (pack_valid),
    .pack_busy      (pack_busy),
    .drain_valid    (drain_valid),
    .drain_lanes    (drain_lanes),
    .drain_ready    (drain_ready),
    .drain_taken    (drain_taken),
    .wb_free        (wb_free),
    .part_done      (accept_part),
    .wb_load        (wb_load),
    .wb_drain       (wb_drain),
    .wb_odd         (wb_odd),
    .wb_warp        (wb_item_warp),
    .wb_slot        (wb_item_slot),
    .wb_reg         (wb_item_reg),
    .wb_last_line   (wb_last_line),
    .wb_last_part   (wb_last_part)
  );

  // slices and their spill units
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rcu_slice u_slice (
      .clk        (clk),
      .rst_n      (slice_reset_n[s]),
      .dsp_valid  (slice_valid[s]),
      .dsp_lane   (dsp_lane),
      .dsp_line   (dsp_line),
      .dsp_record (dsp_record),
      .dsp_hold   (slice_hold[s]),
      .rd_valid   (rd_valid),
      .rd_line    (rd_line),
      .rd_staged  (rd_staged[s]),
      .beat_valid (beat_valid),
      .beat_odd   (beat_odd),
      .beat_data  (beat_data[s]),
      .beat_lanes (beat_lanes[s]),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .scan_in    (scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out   (scan_out[s*SLICE_CHAINS +: SLICE_CHAINS])
    );

    rcu_spill u_spill (
      .clk         (clk),
      .rst_n       (slice_reset_n[s]),
      .beat_data   (beat_data[s]),
      .beat_lanes  (beat_lanes[s]),
      .pack_valid  (pack_valid),
      .pack_busy   (pack_busy[s]),
      .space_ok    (space_ok[s]),
      .drain_valid (drain_valid[s]),
      .drain_lanes (drain_lanes[s]),
      .drain_ready (drain_ready[s]),
      .drain_data  (drain_data[s]),
      .drain_taken (drain_taken),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode)
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[SLICES*SLICE_CHAINS +: TOP_CHAINS + 1] = '0;

  // writeback output register
  rcu_wb_out u_wb_out (
    .clk           (clk),
    .rst_n         (unit_reset_n),
    .reset_level_n (core_reset_n),
    .load          (wb_load),
    .drain         (wb_drain),
    .odd           (wb_odd),
    .warp          (wb_item_warp),
    .slot          (wb_item_slot),
    .register      (wb_item_reg),
    .last_line     (wb_last_line),
    .last_part     (wb_last_part),
    .beat_data     (beat_data),
    .beat_lanes    (beat_lanes),
    .drain_data    (drain_data),
    .drain_lanes   (drain_lanes),
    .free          (wb_free),
    .accept_line   (accept_line),
    .accept_part   (accept_part),
    .accept_warp   (accept_warp),
    .accept_slot   (accept_slot),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .wb_warp       (wb_warp),
    .wb_reg        (wb_reg)
  );

  // credit
  rcu_credit u_credit (
    .clk           (clk),
    .rst_n         (unit_reset_n),
    .reset_level_n (core_reset_n),
    .accept_line   (accept_line),
    .accept_warp   (accept_warp),
    .accept_slot   (accept_slot),
    .credit        (credit),
    .cr_valid      (cr_valid),
    .cr_warp       (cr_warp),
    .cr_slot       (cr_slot)
  );

  // APB bridge and core registers
  rcu_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_reset_n (core_reset_n),
    .req          (reg_req),
    .write        (reg_write),
    .addr         (reg_addr),
    .wdata        (reg_wdata),
    .ack          (reg_ack),
    .rdata        (reg_rdata),
    .err          (reg_err),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode)
  );

  rcu_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (unit_reset_n),
    .req                (reg_req),
    .write              (reg_write),
    .addr               (reg_addr),
    .wdata              (reg_wdata),
    .ack                (reg_ack),
    .rdata              (reg_rdata),
    .err                (reg_err),
    .ev_return          (ev_return),
    .ev_line_written    (credit),
    .ev_eviction        (ev_eviction),
    .ev_credit          (credit),
    .ev_second_line     (ev_second_line),
    .ev_second_line_low (ev_second_line_low),
    .free_lines         (free_lines),
    .parts_waiting      (parts_waiting),
    .count_en           (count_enable),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode)
  );

endmodule
