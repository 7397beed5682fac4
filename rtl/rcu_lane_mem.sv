module rcu_lane_mem (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // clock gates
  // Each clock pin pulses only in a cycle that writes or reads. The read data then holds from
  // one read to the next as before, since the macro loads it only on a read edge.
  rcu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rcu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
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
