module rcu_slice_stage
  import rcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 rd_valid,
  input  logic [LINE_W-1:0]                    rd_line,
  output logic                                 rd_staged,

  input  logic                                 beat_valid,
  input  logic                                 beat_odd,
  output logic [SLICE_LANES/2-1:0][RECORD_W-1:0] beat_data,
  output logic [SLICE_LANES/2-1:0]             beat_lanes,

  output logic [LINE_W-1:0]                    line,
  input  logic                                 busy,
  output logic                                 request,
  output logic                                 stage,
  input  logic [SLICE_LANES-1:0]               staged,
  input  logic [SLICE_LANES-1:0][RECORD_W-1:0] read_record
);

  logic rd_valid_q;
  logic waiting;
  logic beat_valid_q;
  logic beat_odd_q;

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      line <= rd_line;
    end
  end

  always_ff @(posedge clk) begin
    beat_odd_q <= beat_odd;
  end

  // stage once no return for the line is left in the slice
  assign request = rd_valid_q || waiting;
  assign stage = request && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      rd_staged <= 1'b0;
    end else begin
      waiting <= request && busy;
      rd_staged <= stage;
    end
  end

  // beat output, from the lane memories' read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lanes <= '0;
    end else if (beat_valid_q) begin
      for (int j = 0; j < SLICE_LANES / 2; j++) begin
        beat_lanes[j] <= staged[2 * j + int'(beat_odd_q)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      for (int j = 0; j < SLICE_LANES / 2; j++) begin
        beat_data[j] <= read_record[2 * j + int'(beat_odd_q)];
      end
    end
  end

  // one read at a time
  // The check starts once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (checks_on && rst_n && rd_valid_q) begin
      assert (!waiting);
    end
  end
`endif

endmodule
