module rcu_sched
  import rcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // line table
  input  logic [LINES-1:0]                     complete_lines,
  output logic [LINES-1:0]                     candidate_select,
  input  logic                                 candidate_stolen,
  input  logic [WARP_W-1:0]                    candidate_warp,
  input  logic                                 candidate_slot,
  input  logic [REG_W-1:0]                     candidate_reg,
  output logic                                 start_valid,
  output logic [LINE_W-1:0]                    start_line,
  output logic                                 free_valid,
  output logic [LINE_W-1:0]                    free_line,

  // dispatch registers
  input  logic [PORTS-1:0]                     held_valid,
  input  logic [PORTS-1:0][LINE_W-1:0]         held_line,

  // eviction commit
  input  logic                                 commit,
  input  logic [LINE_W-1:0]                    commit_line,
  input  logic [WARP_W-1:0]                    commit_warp,
  input  logic                                 commit_slot,
  input  logic [REG_W-1:0]                     commit_reg,
  output logic                                 parts_full,
  output logic [4:0]                           parts_waiting,
  output logic                                 evict_pending,

  // slices
  output logic                                 rd_valid,
  output logic [LINE_W-1:0]                    rd_line,
  input  logic [SLICES-1:0]                    rd_staged,
  output logic                                 beat_valid,
  output logic                                 beat_odd,
  input  logic [SLICES-1:0][SLICE_LANES/2-1:0] beat_lanes,

  // spill units
  output logic                                 pack_valid,
  input  logic [SLICES-1:0]                    pack_busy,
  output logic [SLICES-1:0]                    drain_valid,
  output logic [SLICES-1:0][SLICE_LANES/2-1:0] drain_lanes,
  input  logic [SLICES-1:0]                    drain_ready,
  output logic                                 drain_taken,

  // writeback register
  input  logic                                 wb_free,
  input  logic                                 part_done,
  output logic                                 wb_load,
  output logic                                 wb_drain,
  output logic                                 wb_odd,
  output logic [WARP_W-1:0]                    wb_warp,
  output logic                                 wb_slot,
  output logic [REG_W-1:0]                     wb_reg,
  output logic                                 wb_last_line,
  output logic                                 wb_last_part
);

  localparam int PART_W = $clog2(PARTS);
  localparam int HALF = SLICE_LANES / 2;

  typedef enum logic [2:0] {
    R_IDLE,
    R_STAGE,
    R_LINE_WAIT,
    R_LINE_ODD,
    R_PACK_WAIT,
    R_PACK
  } read_state_t;

  typedef enum logic [2:0] {
    W_IDLE,
    W_LINE_EVEN,
    W_LINE_ODD,
    W_DRAIN_SENT,
    W_DRAIN_WAIT
  } write_state_t;

  // read engine
  read_state_t               read_state;
  logic                      read_spill;
  logic [LINE_W-1:0]         read_line;
  logic [WARP_W-1:0]         read_warp;
  logic                      read_slot;
  logic [REG_W-1:0]          read_reg;
  logic [SLICES-1:0]         read_staged;
  logic                      read_first;

  // packer of a victim's halves
  logic                      pack_active;
  logic                      pack_odd;
  logic [2:0]                pack_age;
  logic                      lanes_three;
  logic                      lanes_four;

  // candidate line
  logic                      candidate_valid;
  logic [LINE_W-1:0]         candidate_next;
  logic [LINES-1:0]          upper_lines;
  logic                      pick_found;
  logic [LINES-1:0]          pick_select;
  logic [LINE_W-1:0]         pick_line;
  logic                      candidate_known;
  logic [WARP_W-1:0]         owner_warp;
  logic                      owner_slot;
  logic [REG_W-1:0]          owner_reg;
  logic                      candidate_parts;
  logic                      candidate_held;
  logic                      candidate_ok;
  logic                      candidate_skip;

  // victim waiting to be read
  logic                      spill_pending;
  logic [LINE_W-1:0]         spill_line;
  logic                      spill_held;

  // writeback engine
  write_state_t              write_state;
  logic [1:0]                even_age;
  logic [1:0]                odd_age;
  logic                      odd_sent;
  logic                      drain_odd;
  logic [WARP_W-1:0]         line_warp;
  logic                      line_slot;
  logic [REG_W-1:0]          line_reg;

  // part list
  logic [PARTS-1:0]                  part_valid;
  logic [PARTS-1:0]                  part_packed;
  logic [PARTS-1:0][WARP_W-1:0]      part_warp;
  logic [PARTS-1:0]                  part_slot;
  logic [PARTS-1:0][REG_W-1:0]       part_reg;
  logic [PARTS-1:0][SLICES*SLICE_LANES-1:0] part_mask;
  logic [PART_W-1:0]                 part_tail;
  logic [PART_W-1:0]                 part_fill;
  logic [PART_W-1:0]                 part_drain;
  logic [PART_W-1:0]                 part_head;
  logic [4:0]                        part_count;
  logic                              part_write;
  logic [WARP_W-1:0]                 part_write_warp;
  logic                              part_write_slot;
  logic [REG_W-1:0]                  part_write_reg;

  logic                      staged_all;
  logic                      start_spill;
  logic                      start_read;
  logic                      drain_available;
  logic                      line_begin;
  logic                      drain_begin;
  logic                      offer_even;
  logic                      offer_odd;
  logic                      offer_drain;
  logic                      load_even;
  logic                      load_odd;
  logic                      load_drain;
  logic                      send_odd;
  logic                      pack_begin;
  logic                      pack_send_odd;
  logic                      pack_finish;

  // candidate pick, rotating from the line after the last one taken or skipped
  // upper_lines marks the lines from that point on, so the pick is a first-one search of the
  // complete lines there, or else of all of them, kept one-hot until the register.
  always_comb begin
    logic [LINES-1:0] upper;
    logic             upper_seen;
    logic             lower_seen;
    logic [LINES-1:0] upper_first;
    logic [LINES-1:0] lower_first;

    upper = complete_lines & upper_lines;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      upper_first[l] = upper[l] && !upper_seen;
      lower_first[l] = complete_lines[l] && !lower_seen;
      upper_seen = upper_seen || upper[l];
      lower_seen = lower_seen || complete_lines[l];
    end
    pick_found = lower_seen;
    pick_select = upper_seen ? upper_first : lower_first;
    pick_line = '0;
    for (int l = 0; l < LINES; l++) begin
      pick_line = pick_line | (pick_select[l] ? LINE_W'(l) : '0);
    end
  end

  always_comb begin
    candidate_parts = 1'b0;
    for (int i = 0; i < PARTS; i++) begin
      if (part_valid[i] && part_warp[i] == owner_warp && part_slot[i] == owner_slot) begin
        candidate_parts = 1'b1;
      end
    end
    candidate_held = 1'b0;
    spill_held = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (held_valid[p] && held_line[p] == candidate_next) begin
        candidate_held = 1'b1;
      end
      if (held_valid[p] && held_line[p] == spill_line) begin
        spill_held = 1'b1;
      end
    end
  end

  // A complete line waits while a dispatch register holds it or while its query has a spilled
  // part that has not drained; the pointer then moves past it.
  assign candidate_ok = candidate_known && !candidate_stolen && !candidate_parts && !candidate_held;
  assign candidate_skip = candidate_known && !candidate_stolen && candidate_parts;

  // read start
  assign start_spill = read_state == R_IDLE && spill_pending && !spill_held;
  assign start_read = read_state == R_IDLE && !spill_pending && candidate_ok;
  assign start_valid = start_spill || start_read;
  assign start_line = start_spill ? spill_line : candidate_next;

  assign staged_all = &(read_staged | rd_staged);
  assign free_valid = read_state == R_STAGE && staged_all;
  assign free_line = read_line;

  // writeback items, spill drains first
  assign drain_available = part_valid[part_drain] && part_packed[part_drain];
  assign drain_begin = write_state == W_IDLE && drain_available;
  assign line_begin = write_state == W_IDLE && !drain_available && read_state == R_LINE_WAIT && !pack_active;

  assign offer_even = write_state == W_LINE_EVEN && even_age == 2'd2;
  assign offer_odd = write_state == W_LINE_ODD && odd_sent && odd_age == 2'd2;
  assign offer_drain = write_state == W_DRAIN_WAIT && &drain_ready;
  assign load_even = offer_even && wb_free;
  assign load_odd = offer_odd && wb_free;
  assign load_drain = offer_drain && wb_free;

  // The odd beat command changes the slices' beat data two cycles later. It goes out once the
  // even half is in the writeback register, or right after the even command when the register
  // is known to be empty for the even half's first visible cycle.
  assign send_odd = read_state == R_LINE_ODD
                    && (write_state == W_LINE_ODD || load_even
                        || (read_first && write_state == W_LINE_EVEN && wb_free));

  // The odd beat command of a victim goes out as soon as the even half's last record is written
  // before the beat data changes, two cycles after the command; each spill unit writes one
  // record a cycle from the cycle of pack_valid.
  always_comb begin
    lanes_three = 1'b0;
    lanes_four = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (3'(beat_lanes[s][0]) + 3'(beat_lanes[s][1]) + 3'(beat_lanes[s][2]) + 3'(beat_lanes[s][3]) >= 3'd3) begin
        lanes_three = 1'b1;
      end
      if (&beat_lanes[s]) begin
        lanes_four = 1'b1;
      end
    end
  end

  assign pack_begin = read_state == R_PACK_WAIT && write_state != W_LINE_EVEN && write_state != W_LINE_ODD && !pack_active;
  assign pack_send_odd = read_state == R_PACK && pack_age >= 3'd2 && (!lanes_three || pack_age >= 3'd3) && (!lanes_four || pack_age >= 3'd4);
  assign pack_finish = pack_active && pack_odd && pack_age >= 3'd3 && !(|pack_busy);

  // read engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= R_IDLE;
      read_staged <= '0;
      read_first <= 1'b0;
      rd_valid <= 1'b0;
      beat_valid <= 1'b0;
      spill_pending <= 1'b0;
    end else begin
      rd_valid <= start_valid;
      beat_valid <= line_begin || send_odd || pack_begin || pack_send_odd;
      read_first <= line_begin;
      if (commit) begin
        spill_pending <= 1'b1;
      end else if (start_spill) begin
        spill_pending <= 1'b0;
      end
      case (read_state)
        R_IDLE: begin
          if (start_valid) begin
            read_state <= R_STAGE;
            read_staged <= '0;
          end
        end
        R_STAGE: begin
          read_staged <= read_staged | rd_staged;
          if (staged_all) begin
            read_state <= read_spill ? R_PACK_WAIT : R_LINE_WAIT;
          end
        end
        R_LINE_WAIT: begin
          if (line_begin) begin
            read_state <= R_LINE_ODD;
          end
        end
        R_LINE_ODD: begin
          if (send_odd) begin
            read_state <= R_IDLE;
          end
        end
        R_PACK_WAIT: begin
          if (pack_begin) begin
            read_state <= R_PACK;
          end
        end
        R_PACK: begin
          if (pack_send_odd) begin
            read_state <= R_IDLE;
          end
        end
        default: begin
          read_state <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      rd_line <= start_line;
      read_line <= start_line;
      read_spill <= start_spill;
      read_warp <= owner_warp;
      read_slot <= owner_slot;
      read_reg <= owner_reg;
    end
    if (line_begin || pack_begin) begin
      beat_odd <= 1'b0;
    end else if (send_odd || pack_send_odd) begin
      beat_odd <= 1'b1;
    end
    if (commit) begin
      spill_line <= commit_line;
    end
  end

  // One eviction at a time: space_ok counts only the records already packed, so the next commit
  // waits until the last half of the previous victim is in the spill memories.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pending <= 1'b0;
    end else if (commit) begin
      evict_pending <= 1'b1;
    end else if (pack_finish) begin
      evict_pending <= 1'b0;
    end
  end

  // packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_active <= 1'b0;
      pack_odd <= 1'b0;
      pack_age <= '0;
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= pack_active && pack_age == 3'd1;
      if (pack_begin) begin
        pack_active <= 1'b1;
        pack_odd <= 1'b0;
        pack_age <= '0;
      end else if (pack_send_odd) begin
        pack_odd <= 1'b1;
        pack_age <= '0;
      end else if (pack_finish) begin
        pack_active <= 1'b0;
      end else if (pack_age != 3'd7) begin
        pack_age <= pack_age + 3'd1;
      end
    end
  end

  // candidate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      if (start_read || candidate_skip) begin
        candidate_valid <= 1'b0;
      end else if (!candidate_valid) begin
        candidate_valid <= pick_found;
      end
    end
  end

  // The lines after the candidate are loaded while it is valid, not when it is taken, which
  // keeps the read decision off the 64 enables. The search reads them only once the candidate
  // has gone, and after the last line it starts again from line 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_lines <= '1;
    end else if (candidate_valid) begin
      logic passed;

      passed = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        upper_lines[l] <= passed || candidate_select[LINES-1];
        passed = passed || candidate_select[l];
      end
    end
  end

  // The candidate is also held one-hot, so that the line table reads its owner through an
  // AND-OR rather than a 64-way multiplexer behind a six-bit address.
  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      candidate_next <= pick_line;
      candidate_select <= pick_select;
    end
  end

  // The owner read is registered, and the candidate may start from the cycle after. The owner
  // of a complete line cannot change before it is read, and no part is added for its query, so
  // the registered owner stays valid while the candidate waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_known <= 1'b0;
    end else begin
      candidate_known <= candidate_valid && !start_read && !candidate_skip;
    end
  end

  always_ff @(posedge clk) begin
    owner_warp <= candidate_warp;
    owner_slot <= candidate_slot;
    owner_reg <= candidate_reg;
  end

  // writeback engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= W_IDLE;
      even_age <= '0;
      odd_age <= '0;
      odd_sent <= 1'b0;
      drain_odd <= 1'b0;
      drain_valid <= '0;
      drain_taken <= 1'b0;
    end else begin
      drain_valid <= '0;
      drain_taken <= load_drain;
      if (even_age != 2'd2) begin
        even_age <= even_age + 2'd1;
      end
      if (odd_age != 2'd2) begin
        odd_age <= odd_age + 2'd1;
      end
      if (send_odd) begin
        odd_sent <= 1'b1;
        odd_age <= '0;
      end
      case (write_state)
        W_IDLE: begin
          if (drain_begin) begin
            write_state <= W_DRAIN_SENT;
            drain_valid <= '1;
            drain_odd <= 1'b0;
          end else if (line_begin) begin
            write_state <= W_LINE_EVEN;
            even_age <= '0;
            odd_sent <= 1'b0;
          end
        end
        W_LINE_EVEN: begin
          if (load_even) begin
            write_state <= W_LINE_ODD;
          end
        end
        W_LINE_ODD: begin
          if (load_odd) begin
            write_state <= W_IDLE;
          end
        end
        W_DRAIN_SENT: begin
          write_state <= W_DRAIN_WAIT;
        end
        W_DRAIN_WAIT: begin
          if (load_drain) begin
            if (drain_odd) begin
              write_state <= W_IDLE;
            end else begin
              write_state <= W_DRAIN_SENT;
              drain_valid <= '1;
              drain_odd <= 1'b1;
            end
          end
        end
        default: begin
          write_state <= W_IDLE;
        end
      endcase
    end
  end

  // lanes of each half: slot j of slice s is lane 8s+2j in the even half, 8s+2j+1 in the odd
  always_ff @(posedge clk) begin
    if (drain_begin || (load_drain && !drain_odd)) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < HALF; j++) begin
          drain_lanes[s][j] <= part_mask[part_drain][s * SLICE_LANES + 2 * j + int'(!drain_begin)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_begin) begin
      line_warp <= read_warp;
      line_slot <= read_slot;
      line_reg <= read_reg;
    end
  end

  // The beat is offered without wb_free, which the writeback register adds at its own enable.
  assign wb_load = offer_even || offer_odd || offer_drain;
  assign wb_drain = write_state == W_DRAIN_WAIT;
  assign wb_odd = wb_drain ? drain_odd : write_state == W_LINE_ODD;
  assign wb_warp = wb_drain ? part_warp[part_drain] : line_warp;
  assign wb_slot = line_slot;
  assign wb_reg = wb_drain ? part_reg[part_drain] : line_reg;
  assign wb_last_line = write_state == W_LINE_ODD;
  assign wb_last_part = wb_drain && drain_odd;

  // part list
  // The entry is written in the cycle after the commit, which keeps the commit off the list's
  // registers. No line of the victim's query can be read by then, and the next commit waits
  // for the packing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_write <= 1'b0;
    end else begin
      part_write <= commit;
    end
  end

  always_ff @(posedge clk) begin
    part_write_warp <= commit_warp;
    part_write_slot <= commit_slot;
    part_write_reg <= commit_reg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      part_packed <= '0;
      part_tail <= '0;
      part_fill <= '0;
      part_drain <= '0;
      part_head <= '0;
      part_count <= '0;
    end else begin
      if (part_write) begin
        part_valid[part_tail] <= 1'b1;
        part_packed[part_tail] <= 1'b0;
        part_tail <= part_tail + PART_W'(1);
      end
      if (pack_finish) begin
        part_packed[part_fill] <= 1'b1;
        part_fill <= part_fill + PART_W'(1);
      end
      if (load_drain && drain_odd) begin
        part_drain <= part_drain + PART_W'(1);
      end
      if (part_done) begin
        part_valid[part_head] <= 1'b0;
        part_head <= part_head + PART_W'(1);
      end
      part_count <= part_count + 5'(part_write) - 5'(part_done);
    end
  end

  always_ff @(posedge clk) begin
    if (part_write) begin
      part_warp[part_tail] <= part_write_warp;
      part_slot[part_tail] <= part_write_slot;
      part_reg[part_tail] <= part_write_reg;
    end
    if (pack_valid) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < HALF; j++) begin
          part_mask[part_fill][s * SLICE_LANES + 2 * j + int'(pack_odd)] <= beat_lanes[s][j];
        end
      end
    end
  end

  assign parts_full = part_count == 5'(PARTS);
  assign parts_waiting = part_count;

  // checks, from the first reset on, since the state before it is undefined
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // no read while a dispatch register holds the line
  for (genvar p = 0; p < PORTS; p++) begin : g_check_held
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(rd_valid && held_valid[p] && held_line[p] == rd_line));
  end

  // a complete line is never read while its query has an undrained part
  for (genvar i = 0; i < PARTS; i++) begin : g_check_parts
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(rd_valid && !read_spill && part_valid[i] && part_warp[i] == read_warp && part_slot[i] == read_slot));
  end

  // a read only after both beats of the one before
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    rd_valid |-> !beat_valid);

  // the part list never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(commit && part_count == 5'(PARTS)));
`endif

endmodule
