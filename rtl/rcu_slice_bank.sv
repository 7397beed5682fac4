module rcu_slice_bank
  import rcu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [PORTS-1:0]                   head_valid,
  input  logic [PORTS-1:0][SLICE_LANE_W-1:0] head_lane,
  input  logic [PORTS-1:0][LINE_W-1:0]       head_line,
  input  logic [PORTS-1:0][RECORD_W-1:0]     head_record,
  output logic [PORTS-1:0]                   grant,

  output logic                               write,
  output logic [LINE_W-1:0]                  write_line,

  input  logic                               read_request,
  input  logic                               read,
  input  logic [LINE_W-1:0]                  read_line,
  output logic [RECORD_W-1:0]                read_record
);

  logic [PORTS-1:0]            request;
  logic [1:0]                  first;
  logic [1:0]                  winner;
  logic [PORTS*PORTS-1:0]      beats;
  logic [RECORD_W-1:0]         write_record;

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    assign request[p] = head_valid[p] && head_lane[p] == SLICE_LANE_W'(LANE);
  end

  // round robin from the port after the last winner
  // the order (beats[q*PORTS + p] while port q comes before port p) is decoded from the pointer
  // while the requests are still on their way, so a grant waits only for the ports ahead of it
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        beats[q*PORTS + p] = 2'(q) - first < 2'(p) - first;
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p];
      for (int q = 0; q < PORTS; q++) begin
        if (request[q] && beats[q*PORTS + p]) begin
          grant[p] = 1'b0;
        end
      end
      if (grant[p]) begin
        winner = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (write) begin
      first <= winner + 2'd1;
    end
  end

  // write select
  always_comb begin
    write_line = '0;
    write_record = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_line = write_line | ({LINE_W{grant[p]}} & head_line[p]);
      write_record = write_record | ({RECORD_W{grant[p]}} & head_record[p]);
    end
  end

  assign write = |request;

  rcu_lane_mem u_mem (
    .clk               (clk),
    .scan_en           (scan_en),
    .wen               (write),
    .waddr             (write_line),
    .wdata             (write_record),
    .read_clock_enable (read_request),
    .ren               (read),
    .raddr             (read_line),
    .rdata             (read_record)
  );

  // read and write of one address on one edge
  // The check starts once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (checks_on && rst_n && write && read) begin
      assert (write_line != read_line);
    end
  end
`endif

endmodule
