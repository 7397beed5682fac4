module rcu_slice_port
  import rcu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dsp_valid,
  input  logic [SLICE_LANE_W-1:0] dsp_lane,
  input  logic [LINE_W-1:0]       dsp_line,
  input  logic [RECORD_W-1:0]     dsp_record,

  output logic                    head_valid,
  output logic [SLICE_LANE_W-1:0] head_lane,
  output logic [LINE_W-1:0]       head_line,
  output logic [RECORD_W-1:0]     head_record,
  input  logic                    granted,

  input  logic [LINE_W-1:0]       probe_line,
  output logic                    probe_hit
);

  // a loss holds the port, but the two returns already dispatched still arrive and may lose as
  // well, so three entries keep every return. Only a loss adds an entry, and every loss holds the
  // port, so the hold needs no separate term for a full buffer.
  localparam int DEPTH = 3;

  logic                    in_valid;
  logic [SLICE_LANE_W-1:0] in_lane;
  logic [LINE_W-1:0]       in_line;
  logic [RECORD_W-1:0]     in_record;

  logic [DEPTH-1:0]                   entry_valid;
  logic [DEPTH-1:0][SLICE_LANE_W-1:0] entry_lane;
  logic [DEPTH-1:0][LINE_W-1:0]       entry_line;
  logic [DEPTH-1:0][RECORD_W-1:0]     entry_record;
  logic [1:0]                         write_ptr;
  logic [1:0]                         read_ptr;
  logic [DEPTH-1:0]                   head_entry;
  logic                               head_input;

  logic             buffered;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] entry_valid_next;
  logic [1:0]       read_ptr_next;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dsp_valid) begin
      in_lane <= dsp_lane;
      in_line <= dsp_line;
      in_record <= dsp_record;
    end
  end

  // head is the oldest buffered entry, else the input register
  // the selects are registered one-hot so that the lane of the head reaches arbitration through a
  // single AND-OR
  assign buffered = !head_input;
  assign head_valid = buffered || in_valid;

  always_comb begin
    head_lane = {SLICE_LANE_W{head_input}} & in_lane;
    head_line = {LINE_W{head_input}} & in_line;
    head_record = {RECORD_W{head_input}} & in_record;
    for (int i = 0; i < DEPTH; i++) begin
      head_lane = head_lane | ({SLICE_LANE_W{head_entry[i]}} & entry_lane[i]);
      head_line = head_line | ({LINE_W{head_entry[i]}} & entry_line[i]);
      head_record = head_record | ({RECORD_W{head_entry[i]}} & entry_record[i]);
    end
  end

  // an input the head cannot write moves into the buffer
  assign push = in_valid && (buffered || !granted);
  assign pop = buffered && granted;

  always_comb begin
    entry_valid_next = entry_valid;
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && read_ptr == 2'(i)) begin
        entry_valid_next[i] = 1'b0;
      end
      if (push && write_ptr == 2'(i)) begin
        entry_valid_next[i] = 1'b1;
      end
    end
  end

  always_comb begin
    read_ptr_next = read_ptr;
    if (pop) begin
      read_ptr_next = (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      head_entry <= '0;
      head_input <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      read_ptr <= read_ptr_next;
      for (int i = 0; i < DEPTH; i++) begin
        head_entry[i] <= entry_valid_next[i] && read_ptr_next == 2'(i);
      end
      head_input <= entry_valid_next == '0;
    end
  end

  // the input is copied to the free entry whether or not it is written this cycle, which keeps
  // the arbitration result off the enables of the buffer. The entry at write_ptr is always free
  // while the input register is valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && write_ptr == 2'(i)) begin
        entry_lane[i] <= in_lane;
        entry_line[i] <= in_line;
        entry_record[i] <= in_record;
      end
    end
  end

  // pending read check
  always_comb begin
    probe_hit = in_valid && in_line == probe_line;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_line[i] == probe_line) begin
        probe_hit = 1'b1;
      end
    end
  end

  // buffer overflow
  // The check starts once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (checks_on && rst_n && in_valid) begin
      assert (!entry_valid[write_ptr]);
    end
  end
`endif

endmodule
