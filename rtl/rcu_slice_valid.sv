module rcu_slice_valid
  import rcu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [SLICE_LANES-1:0]                   write,
  input  logic [SLICE_LANES-1:0][LINE_W-1:0]       write_line,

  input  logic                                     stage,
  input  logic [LINE_W-1:0]                        stage_line,
  output logic [SLICE_LANES-1:0]                   staged,
  output logic                                     set_hit
);

  logic [LINES-1:0][SLICE_LANES-1:0]  valid;
  logic [SLICE_LANES-1:0]             row;
  logic [SLICE_LANES-1:0]             set;
  logic [SLICE_LANES-1:0][LINE_W-1:0] set_line;

  // the bits are set a cycle after the memory write, which keeps the decode off the arbitration
  // path. A line with a set still pending is not staged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set <= '0;
    end else begin
      set <= write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < SLICE_LANES; b++) begin
      if (write[b]) begin
        set_line[b] <= write_line[b];
      end
    end
  end

  always_comb begin
    set_hit = 1'b0;
    for (int b = 0; b < SLICE_LANES; b++) begin
      if (set[b] && set_line[b] == stage_line) begin
        set_hit = 1'b1;
      end
    end
  end

  // set after write, clear when staged
  for (genvar l = 0; l < LINES; l++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[l] <= '0;
      end else begin
        for (int b = 0; b < SLICE_LANES; b++) begin
          if (stage && stage_line == LINE_W'(l)) begin
            valid[l][b] <= 1'b0;
          end else if (set[b] && set_line[b] == LINE_W'(l)) begin
            valid[l][b] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    row = '0;
    for (int l = 0; l < LINES; l++) begin
      if (stage_line == LINE_W'(l)) begin
        row = valid[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (stage) begin
      staged <= row;
    end
  end

endmodule
