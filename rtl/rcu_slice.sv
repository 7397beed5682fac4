module rcu_slice
  import rcu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [PORTS-1:0]                        dsp_valid,
  input  logic [PORTS*SLICE_LANE_W-1:0]           dsp_lane,
  input  logic [PORTS*LINE_W-1:0]                 dsp_line,
  input  logic [PORTS*RECORD_W-1:0]               dsp_record,
  output logic [PORTS-1:0]                        dsp_hold,

  input  logic                                    rd_valid,
  input  logic [LINE_W-1:0]                       rd_line,
  output logic                                    rd_staged,

  input  logic                                    beat_valid,
  input  logic                                    beat_odd,
  output logic [SLICE_LANES/2*RECORD_W-1:0]       beat_data,
  output logic [SLICE_LANES/2-1:0]                beat_lanes,

  input  logic                                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                    scan_mode,
  input  logic [SLICE_CHAINS-1:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]                 scan_out
);

  logic [PORTS-1:0]                   head_valid;
  logic [PORTS-1:0][SLICE_LANE_W-1:0] head_lane;
  logic [PORTS-1:0][LINE_W-1:0]       head_line;
  logic [PORTS-1:0][RECORD_W-1:0]     head_record;
  logic [PORTS-1:0]                   granted;
  logic [PORTS-1:0]                   probe_hit;
  (* keep *) logic [PORTS-1:0]        lost;
  (* keep *) logic                    any_lost;

  logic [SLICE_LANES-1:0][PORTS-1:0]    grant;
  logic [SLICE_LANES-1:0]               write;
  logic [SLICE_LANES-1:0][LINE_W-1:0]   write_line;
  logic [SLICE_LANES-1:0][RECORD_W-1:0] read_record;
  logic [LINE_W-1:0]                    stage_line;
  logic                                 stage_request;
  logic                                 stage;
  logic [SLICE_LANES-1:0]               staged;
  logic                                 set_hit;

  // port buffers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rcu_slice_port u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .dsp_valid   (dsp_valid[p]),
      .dsp_lane    (dsp_lane[p*SLICE_LANE_W +: SLICE_LANE_W]),
      .dsp_line    (dsp_line[p*LINE_W +: LINE_W]),
      .dsp_record  (dsp_record[p*RECORD_W +: RECORD_W]),
      .head_valid  (head_valid[p]),
      .head_lane   (head_lane[p]),
      .head_line   (head_line[p]),
      .head_record (head_record[p]),
      .granted     (granted[p]),
      .probe_line  (stage_line),
      .probe_hit   (probe_hit[p])
    );
  end

  // the lane memories' read data holds the staged line until the next read, so the slice keeps
  // no copy of it
  for (genvar b = 0; b < SLICE_LANES; b++) begin : g_bank
    rcu_slice_bank #(
      .LANE (b)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .head_valid   (head_valid),
      .head_lane    (head_lane),
      .head_line    (head_line),
      .head_record  (head_record),
      .grant        (grant[b]),
      .write        (write[b]),
      .write_line   (write_line[b]),
      .read_request (stage_request),
      .read         (stage),
      .read_line    (stage_line),
      .read_record  (read_record[b])
    );
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < SLICE_LANES; b++) begin
      granted = granted | grant[b];
    end
  end

  // hold
  // each hold register loads the shared any_lost with no gate between, so that holding only the
  // losing ports is a change of wiring to lost[p]. The registers need no reset because no port
  // has a head during reset, which keeps any_lost low.
  assign lost = head_valid & ~granted;
  assign any_lost = |lost;

  // keep stops synthesis merging the four registers
  for (genvar p = 0; p < PORTS; p++) begin : g_hold
    (* keep *)
    always_ff @(posedge clk) begin
      dsp_hold[p] <= any_lost;
    end
  end

  // valid bits
  rcu_slice_valid u_valid (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (write),
    .write_line (write_line),
    .stage      (stage),
    .stage_line (stage_line),
    .staged     (staged),
    .set_hit    (set_hit)
  );

  // read staging and beats
  rcu_slice_stage u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_line     (rd_line),
    .rd_staged   (rd_staged),
    .beat_valid  (beat_valid),
    .beat_odd    (beat_odd),
    .beat_data   (beat_data),
    .beat_lanes  (beat_lanes),
    .line        (stage_line),
    .busy        (|probe_hit || set_hit),
    .request     (stage_request),
    .stage       (stage),
    .staged      (staged),
    .read_record (read_record)
  );

  assign scan_out = '0;

  // dispatch rule of the top
  // The check starts once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic             checks_on = 1'b0;
  logic [PORTS-1:0] hold_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
      hold_last <= '0;
    end else begin
      hold_last <= dsp_hold;
      for (int p = 0; p < PORTS; p++) begin
        if (checks_on && dsp_valid[p]) begin
          assert (!hold_last[p]);
        end
      end
    end
  end
`endif

endmodule
