module rcu_spill
  import rcu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [SLICE_LANES/2-1:0][RECORD_W-1:0] beat_data,
  input  logic [SLICE_LANES/2-1:0]               beat_lanes,
  input  logic                                   pack_valid,
  output logic                                   pack_busy,
  output logic                                   space_ok,

  input  logic                                   drain_valid,
  input  logic [SLICE_LANES/2-1:0]               drain_lanes,
  output logic                                   drain_ready,
  output logic [SLICE_LANES/2-1:0][RECORD_W-1:0] drain_data,
  input  logic                                   drain_taken,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                                   scan_en,
  input  logic                                   scan_mode
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int SLOTS = SLICE_LANES / 2;

  logic [SLOTS-1:0]        pack_mask;
  logic [SLOTS-1:0]        pack_left;
  logic [1:0]              pack_slot;
  logic                    write;
  logic [SPILL_ADDR_W-1:0] tail;

  logic [SLOTS-1:0]        drain_mask;
  logic [SLOTS-1:0]        drain_left;
  logic [1:0]              drain_slot;
  logic                    read;
  logic [SPILL_ADDR_W-1:0] head;
  logic                    capture;
  logic [1:0]              capture_slot;
  logic                    drain_open;
  logic                    drain_open_next;
  logic [RECORD_W-1:0]     read_record;

  logic [SPILL_ADDR_W:0]   count;
  logic [SPILL_ADDR_W:0]   count_next;

  // pack one record a cycle, lowest slot first
  assign pack_mask = pack_valid ? beat_lanes : pack_left;
  assign write = |pack_mask;

  always_comb begin
    pack_slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (pack_mask[j]) begin
        pack_slot = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_left <= '0;
      tail <= '0;
    end else begin
      pack_left <= pack_mask & (pack_mask - SLOTS'(1));
      if (write) begin
        tail <= tail + SPILL_ADDR_W'(1);
      end
    end
  end

  assign pack_busy = |pack_left;

  // drain one record a cycle from the head into the next named slot
  assign drain_mask = drain_valid ? drain_lanes : drain_left;
  assign read = |drain_mask;

  always_comb begin
    drain_slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (drain_mask[j]) begin
        drain_slot = 2'(j);
      end
    end
  end

  assign drain_open_next = drain_valid || (drain_open && !drain_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= '0;
      head <= '0;
      capture <= 1'b0;
      drain_open <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      drain_left <= drain_mask & (drain_mask - SLOTS'(1));
      if (read) begin
        head <= head + SPILL_ADDR_W'(1);
      end
      capture <= read;
      drain_open <= drain_open_next;
      drain_ready <= drain_open_next && !read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      capture_slot <= drain_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (capture && capture_slot == 2'(j)) begin
        drain_data[j] <= read_record;
      end
    end
  end

  rcu_spill_mem u_mem (
    .clk   (clk),
    .wen   (write),
    .waddr (tail),
    .wdata (beat_data[pack_slot]),
    .ren   (read),
    .raddr (head),
    .rdata (read_record)
  );

  // occupancy, until drained
  // The room check is made on the count for each step it can take, so that the drain command,
  // which arrives late from the scheduler, only selects the result.
  assign count_next = count + (SPILL_ADDR_W + 1)'(write) - (SPILL_ADDR_W + 1)'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      space_ok <= 1'b1;
    end else begin
      count <= count_next;
      case ({write, read})
        2'b10: space_ok <= count < (SPILL_ADDR_W + 1)'(SPILL_DEPTH - SLICE_LANES);
        2'b01: space_ok <= count <= (SPILL_ADDR_W + 1)'(SPILL_DEPTH - SLICE_LANES + 1);
        default: space_ok <= count <= (SPILL_ADDR_W + 1)'(SPILL_DEPTH - SLICE_LANES);
      endcase
    end
  end

  // overflow, underflow and handshake
  // The checks start once a reset has acted, since the state before it is undefined.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (checks_on && rst_n) begin
      if (write && read) begin
        assert (tail != head);
      end
      assert (space_ok == (count <= (SPILL_ADDR_W + 1)'(SPILL_DEPTH - SLICE_LANES)));
      if (write) begin
        assert (count < (SPILL_ADDR_W + 1)'(SPILL_DEPTH));
      end
      if (read) begin
        assert (count != '0);
      end
      if (pack_valid) begin
        assert (!pack_busy);
      end
      if (drain_valid) begin
        assert (!drain_open || drain_taken);
      end
      if (drain_taken) begin
        assert (drain_ready);
      end
    end
  end
`endif

endmodule
