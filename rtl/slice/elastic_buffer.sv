// Elastic buffer and lane alignment
module elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [24:0] wr_data,
  input  logic        wr_link_up,
  input  logic        wr_link_align,
  input  logic        wr_code_error_toggle,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        release_q,
  output logic        elem_valid,
  output logic [23:0] elem_sample,
  output logic        elem_aligned,
  output logic        elem_pos0,
  output logic        lane_up,
  output logic        lane_mf_seen,
  output logic        link_align_core,
  output logic        code_error_event,
  output logic        overflow_event,
  output logic        underflow_event
);

  // A held multiframe start is dropped at this fill level
  localparam logic [5:0] HOLD_LIMIT = 6'd28;

  logic [24:0] entry_q [32];
  logic [5:0]  write_pointer_q;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_gray_q;
  logic [5:0]  read_gray_write;
  logic [5:0]  read_pointer_write;
  logic        full;
  logic        write_enable;
  logic        overflow_toggle_q;
  logic        mf_start_toggle_q;
  logic [5:0]  write_gray_read;
  logic [5:0]  write_pointer_read;
  logic [5:0]  write_pointer_read_q;
  logic [5:0]  read_pointer_q;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray_q;
  logic [5:0]  level_q;
  logic        not_empty;
  logic [31:0] start_flags;
  logic [31:0] next_start_flags;
  logic [25:0] head_q;
  logic        head_valid_q;
  logic        next_visible_q;
  logic        head_known;
  logic        head_start;
  logic        link_up_sync;
  logic        link_align_sync;
  logic        code_error_sync;
  logic        mf_start_sync;
  logic        overflow_sync;
  logic        code_error_previous_q;
  logic        mf_start_previous_q;
  logic        overflow_previous_q;
  logic [2:0]  slot_count_q;
  logic        slot;
  logic        aligned_q;
  logic        aligned_next;
  logic        holding;
  logic        release_join;
  logic        aligned_read;
  logic        read;
  logic        drain;
  logic        move;
  logic        underflow;
  logic        head_pending;
  logic        elem_valid_q;
  logic [23:0] elem_sample_q;
  logic        elem_pos0_q;
  logic        lane_up_q;
  logic        lane_mf_seen_q;
  logic        code_error_event_q;
  logic        overflow_event_q;
  logic        underflow_event_q;

  // Write side

  // Convert the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_pointer_write[i] = ^(read_gray_write >> i);
    end
  end

  assign full               = (write_pointer_q[5] != read_pointer_write[5]) & (write_pointer_q[4:0] == read_pointer_write[4:0]);
  assign write_enable       = wr_valid & !full;
  assign write_pointer_next = write_pointer_q + {5'd0, write_enable};

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      entry_q[write_pointer_q[4:0]] <= wr_data;
    end
  end

  // Gray pointer and event toggles
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer_q   <= 6'd0;
      write_gray_q      <= 6'd0;
      overflow_toggle_q <= 1'b0;
      mf_start_toggle_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
      if (wr_valid && full) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
      if (write_enable && wr_data[24]) begin
        mf_start_toggle_q <= !mf_start_toggle_q;
      end
    end
  end

  // Crossings
  sync_cell #(.WIDTH(6)) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray_q),
    .q   (read_gray_write)
  );

  sync_cell #(.WIDTH(6)) u_write_gray_sync (
    .clk (rd_clk),
    .d   (write_gray_q),
    .q   (write_gray_read)
  );

  sync_cell #(.WIDTH(1)) u_link_up_sync (
    .clk (rd_clk),
    .d   (wr_link_up),
    .q   (link_up_sync)
  );

  sync_cell #(.WIDTH(1)) u_link_align_sync (
    .clk (rd_clk),
    .d   (wr_link_align),
    .q   (link_align_sync)
  );

  sync_cell #(.WIDTH(1)) u_code_error_sync (
    .clk (rd_clk),
    .d   (wr_code_error_toggle),
    .q   (code_error_sync)
  );

  sync_cell #(.WIDTH(1)) u_mf_start_sync (
    .clk (rd_clk),
    .d   (mf_start_toggle_q),
    .q   (mf_start_sync)
  );

  sync_cell #(.WIDTH(1)) u_overflow_sync (
    .clk (rd_clk),
    .d   (overflow_toggle_q),
    .q   (overflow_sync)
  );

  // Read side

  // Convert the synchronized write pointer
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_pointer_read[i] = ^(write_gray_read >> i);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      write_pointer_read_q <= 6'd0;
      level_q              <= 6'd0;
    end else begin
      write_pointer_read_q <= write_pointer_read;
      level_q              <= write_pointer_read_q - read_pointer_q;
    end
  end

  assign not_empty = (write_pointer_read_q != read_pointer_q);

  // Fetch the head entry and the start flag of the entry behind it
  // The head is trusted only when the pointer stood still and the entry was
  // already visible in the cycle that fetched it, because the entry flops
  // belong to the write clock. The flag behind the head is trusted on the
  // same terms and gives the new head's flag in the cycle after a move.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      start_flags[i] = entry_q[i][24];
    end
  end

  assign next_start_flags = {start_flags[0], start_flags[31:1]};

  always_ff @(posedge rd_clk) begin
    head_q <= {next_start_flags[read_pointer_q[4:0]], entry_q[read_pointer_q[4:0]]};
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      head_valid_q   <= 1'b0;
      next_visible_q <= 1'b0;
    end else begin
      head_valid_q   <= not_empty & !move;
      next_visible_q <= not_empty & (write_pointer_read_q != read_pointer_q + 6'd1);
    end
  end

  // Take the head's flag from the last fetch after a move
  // head_valid_q is low only after a move or when the head was not yet
  // visible, and in the second case next_visible_q is low as well.
  assign head_known = head_valid_q | next_visible_q;
  assign head_start = head_valid_q ? head_q[24] : head_q[25];

  // Read slot every 8 cycles, restarted by the release
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      slot_count_q <= 3'd0;
    end else if (release_q) begin
      slot_count_q <= 3'd1;
    end else begin
      slot_count_q <= slot_count_q + 3'd1;
    end
  end

  assign slot = release_q | (slot_count_q == 3'd0);

  // Alignment decisions
  assign holding      = head_valid_q & head_q[24];
  assign release_join = !aligned_q & link_up_sync & release_q & holding;
  assign aligned_read = aligned_q & link_up_sync & slot & head_valid_q & !(release_q & !head_q[24]);
  assign read         = aligned_read | release_join;
  // An aligned lane moves only at a slot, so a count of 1 means that the
  // pointer moved in the last cycle and the new head is not fetched yet. A
  // release then reads nothing and the lane rejoins without an underflow.
  assign head_pending = (slot_count_q == 3'd1);
  assign underflow    = aligned_q & link_up_sync & slot & !head_valid_q & !head_pending;

  // Drop everything while the link is down, else all but a multiframe start
  // The lane drains one entry a cycle on the flag alone. At one entry every
  // second cycle, a lane whose held start aged out could reach the next
  // start only after its release, in every multiframe. The fill level lags a
  // move by one cycle, so a start is dropped for age only after the pointer
  // stood still.
  assign drain = !aligned_q & !release_join & head_known &
                 (!link_up_sync | !head_start | (head_valid_q & (level_q >= HOLD_LIMIT)));
  assign move  = read | drain;

  always_comb begin
    if (aligned_q) begin
      aligned_next = link_up_sync & (!slot | aligned_read);
    end else begin
      aligned_next = release_join;
    end
  end

  assign read_pointer_next = read_pointer_q + {5'd0, move};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer_q <= 6'd0;
      read_gray_q    <= 6'd0;
      aligned_q      <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
      aligned_q      <= aligned_next;
    end
  end

  // Element outputs
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      elem_valid_q  <= 1'b0;
      elem_sample_q <= 24'd0;
      elem_pos0_q   <= 1'b0;
    end else begin
      elem_valid_q <= slot;
      if (slot) begin
        elem_sample_q <= read ? head_q[23:0] : 24'd0;
        elem_pos0_q   <= release_q;
      end
    end
  end

  // Status and event pulses
  // The previous-value flops follow the synchronizers during reset too, so
  // that a toggle left over from the other domain gives no pulse at release.
  always_ff @(posedge rd_clk) begin
    code_error_previous_q <= code_error_sync;
    mf_start_previous_q   <= mf_start_sync;
    overflow_previous_q   <= overflow_sync;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      lane_up_q          <= 1'b0;
      lane_mf_seen_q     <= 1'b0;
      code_error_event_q <= 1'b0;
      overflow_event_q   <= 1'b0;
      underflow_event_q  <= 1'b0;
    end else begin
      lane_up_q          <= link_up_sync;
      lane_mf_seen_q     <= mf_start_sync ^ mf_start_previous_q;
      code_error_event_q <= code_error_sync ^ code_error_previous_q;
      overflow_event_q   <= overflow_sync ^ overflow_previous_q;
      underflow_event_q  <= underflow;
    end
  end

  assign elem_valid       = elem_valid_q;
  assign elem_sample      = elem_sample_q;
  assign elem_aligned     = aligned_q;
  assign elem_pos0        = elem_pos0_q;
  assign lane_up          = lane_up_q;
  assign lane_mf_seen     = lane_mf_seen_q;
  assign link_align_core  = link_align_sync;
  assign code_error_event = code_error_event_q;
  assign overflow_event   = overflow_event_q;
  assign underflow_event  = underflow_event_q;

  // Check that the read pointer stays behind the write pointer
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      read_behind_write : assert (level_q <= 6'd32);
    end
  end

endmodule
