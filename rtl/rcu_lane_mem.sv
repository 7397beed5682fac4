module rcu_lane_mem (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read_clock_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // clock gates
  // wclk pulses only in a cycle that writes. rclk pulses while a read waits to stage, which
  // covers every cycle with ren set, so that its gate's enable comes straight from registers
  // rather than from the staging decision. The macro loads rdata only on an edge with ren set,
  // so the read data still holds from one read to the next.
  rcu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rcu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
