module rcu_credit
  import rcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_level_n,

  // second beat of a final line taken at this edge
  input  logic              accept_line,
  input  logic [WARP_W-1:0] accept_warp,
  input  logic              accept_slot,

  output logic              credit,

  output logic              cr_valid,
  output logic [WARP_W-1:0] cr_warp,
  output logic              cr_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= accept_line;
    end
  end

  logic [WARP_W-1:0] credit_warp;
  logic              credit_slot;

  // reset, so that no control output is unknown after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_warp <= '0;
      credit_slot <= 1'b0;
    end else if (accept_line) begin
      credit_warp <= accept_warp;
      credit_slot <= accept_slot;
    end
  end

  assign cr_valid = credit && reset_level_n;
  assign cr_warp = credit_warp;
  assign cr_slot = credit_slot;

endmodule
