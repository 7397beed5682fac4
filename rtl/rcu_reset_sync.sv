module rcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic       released;
  logic [3:0] count;
  logic       stretched;

  rcu_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // stretch
  always_ff @(posedge clk) begin
    if (!released) begin
      count <= '0;
    end else if (count != 4'd15) begin
      count <= count + 4'd1;
    end
  end

  // the output flop is cleared with the chain, so the output falls without waiting for a clock edge
  // and reaches other domains straight from one flop
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stretched <= 1'b0;
    end else begin
      stretched <= released & (count == 4'd15);
    end
  end

  assign rst_n_out = stretched;

  // low for at least 16 sampled cycles before each release
  // The check starts once the input reset has been seen, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      checks_on <= 1'b1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  for (genvar cycle = 1; cycle <= 16; cycle++) begin : g_hold
    assert property (@(posedge clk) disable iff (!checks_on)
      !(rst_n_out && !$past(rst_n_out)) || !$past(rst_n_out, cycle));
  end
  /* verilator lint_on TICKCOUNT */
`endif

endmodule
