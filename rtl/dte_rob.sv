// =============================================================================
// dte_rob.sv
// Reorder buffer with completion path and head reader
// =============================================================================

module dte_rob (
  input  logic          clk,
  input  logic          reset,
  input  logic          close,
  input  logic          scan_enable,

  input  logic          cpl_valid,
  input  logic [7:0]    cpl_tag,
  input  logic [511:0]  cpl_data,
  output logic          cpl_credit,

  output logic [7:0]    lookup_tag,
  input  logic          lookup_outstanding,
  input  logic          lookup_list,
  input  logic [5:0]    lookup_slot,
  output logic          cpl_take,
  input  logic [8:0]    head_pos,
  input  logic [1:0]    head_done,
  input  logic [1:0]    head_list,
  input  logic [1:0]    head_empty,
  input  logic [8:0]    ring_used,
  output logic [1:0]    pass_count,

  output logic          dq_write_valid,
  output logic [5:0]    dq_write_slot,
  output logic [511:0]  dq_write_data,

  output logic [3:0]    rob_lo_ce,
  output logic [3:0]    rob_lo_we,
  output logic [23:0]   rob_lo_addr,
  output logic [255:0]  rob_lo_wdata,
  input  logic [1023:0] rob_lo_rdata,
  output logic [3:0]    rob_hi_ce,
  output logic [3:0]    rob_hi_we,
  output logic [23:0]   rob_hi_addr,
  output logic [255:0]  rob_hi_wdata,
  input  logic [1023:0] rob_hi_rdata,

  output logic          meta_ren,
  output logic [6:0]    meta_raddr,
  input  logic [63:0]   meta_rdata,
  input  logic [8:0]    meta_wptr,

  output logic          line_valid,
  output logic [511:0]  line_data,
  output logic [31:0]   line_meta,
  input  logic          line_pop,

  output logic          stray_event
);

  localparam int          POOL         = 4;
  localparam int          BANKS        = 4;
  localparam int          META_DEPTH   = 8;
  localparam logic [2:0]  CPL_CREDITS  = 3'd5;
  localparam logic [3:0]  READ_CREDITS = 4'd8;
  localparam logic [31:0] META_JOB_END = 32'h0400_0000;

  // -----------------------------------------------------------------------------
  // Completion register
  // -----------------------------------------------------------------------------

  logic         cpl_clk;
  logic         cpl_pending;
  logic         cpl_held;
  logic [7:0]   cpl_tag_q;
  logic [511:0] cpl_data_q;

  dte_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (cpl_valid),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_tag_q  <= cpl_tag;
    cpl_data_q <= cpl_data;
  end

  // A completion that can go nowhere stays for another cycle. That happens only
  // with every credit inside, so no new completion can arrive meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_pending <= 1'b0;
    end else begin
      cpl_pending <= cpl_valid || cpl_held;
    end
  end

  assign lookup_tag = cpl_tag_q;

  // -----------------------------------------------------------------------------
  // Head pass decision
  // -----------------------------------------------------------------------------

  logic [3:0] read_credits;
  logic [3:0] meta_ready;
  logic [7:0] head_tag;
  logic [7:0] next_tag;
  logic       slot0_valid;
  logic       slot1_valid;
  logic       slot0_list;
  logic       slot0_empty;
  logic       slot0_data;
  logic       slot1_empty;
  logic       slot1_data;
  logic       slot0_bypass;
  logic       slot1_bypass;
  logic       slot0_ready;
  logic       slot1_ready;
  logic       read_credit_free;
  logic       pass0;
  logic       pass1;

  assign head_tag    = head_pos[7:0];
  assign next_tag    = head_tag + 8'd1;
  assign slot0_valid = ring_used != 9'd0;
  assign slot1_valid = ring_used > 9'd1;

  assign slot0_list  = slot0_valid && head_list[0];
  assign slot0_empty = slot0_valid && head_empty[0];
  assign slot0_data  = slot0_valid && !head_list[0] && !head_empty[0];
  assign slot1_empty = slot1_valid && head_empty[1];
  assign slot1_data  = slot1_valid && !head_list[1] && !head_empty[1];

  // An allocated list or data slot that is not done is outstanding, so a
  // completion in the register with its tag is its own line.
  assign slot0_bypass = cpl_pending && cpl_tag_q == head_tag && !head_done[0];
  assign slot1_bypass = cpl_pending && cpl_tag_q == next_tag && !head_done[1];
  assign slot0_ready  = head_done[0] || slot0_bypass;
  assign slot1_ready  = head_done[1] || slot1_bypass;

  assign read_credit_free = read_credits != 4'd0;

  assign pass0 = (slot0_list && slot0_ready)
              || (slot0_empty && read_credit_free)
              || (slot0_data && slot0_ready && read_credit_free && meta_ready != 4'd0);

  assign pass1 = pass0 && slot0_list
              && ((slot1_empty && read_credit_free)
               || (slot1_data && slot1_ready && read_credit_free && meta_ready > 4'd1));

  assign pass_count = pass1 ? 2'd2 : {1'b0, pass0};

  // Data candidate
  logic       cand_second;
  logic       cand_valid;
  logic       cand_done;
  logic       cand_bypass;
  logic       cand_pass;
  logic       empty_pass;
  logic [7:0] cand_tag;
  logic [2:0] cand_index;

  assign cand_second = slot0_list;
  assign cand_valid  = slot0_data || (slot0_list && slot1_data);
  assign cand_tag    = cand_second ? next_tag : head_tag;
  assign cand_done   = cand_second ? head_done[1] : head_done[0];
  assign cand_bypass = cand_valid && (cand_second ? slot1_bypass : slot0_bypass);
  assign cand_pass   = cand_second ? (pass1 && slot1_data) : (pass0 && slot0_data);
  assign empty_pass  = (pass0 && slot0_empty) || (pass1 && slot1_empty);
  assign cand_index  = head_pos[2:0] + {2'd0, cand_second};

  // -----------------------------------------------------------------------------
  // Write pool
  // -----------------------------------------------------------------------------

  logic [POOL-1:0]        pool_valid;
  logic [POOL-1:0][7:0]   pool_tag;
  logic [POOL-1:0][511:0] pool_data;
  logic [POOL*POOL-1:0]   pool_older;
  logic [POOL-1:0]        pool_clk;
  logic [POOL-1:0]        pool_hit;
  logic [POOL-1:0]        pool_waiting;
  logic [POOL-1:0]        pool_pick;
  logic [POOL-1:0]        pool_free;
  logic [POOL-1:0]        pool_insert;
  logic [POOL-1:0]        pool_leave;
  logic                   pool_full;
  logic                   pool_any_waiting;
  logic                   pool_grant;
  logic                   pool_forward;
  logic                   cand_in_pool;
  logic                   cpl_to_pool;

  assign pool_full = &pool_valid;

  for (genvar k = 0; k < POOL; k++) begin : g_pool_hit
    assign pool_hit[k]     = pool_valid[k] && cand_valid && pool_tag[k] == cand_tag;
    assign pool_waiting[k] = pool_valid[k] && !pool_hit[k];
  end

  assign cand_in_pool     = |pool_hit;
  assign pool_any_waiting = |pool_waiting;

  // Oldest waiting entry
  always_comb begin
    for (int k = 0; k < POOL; k++) begin
      pool_pick[k] = pool_waiting[k];
      for (int j = 0; j < POOL; j++) begin
        if (j != k && pool_waiting[j] && pool_older[POOL*j + k]) begin
          pool_pick[k] = 1'b0;
        end
      end
    end
  end

  // Lowest free entry
  always_comb begin
    pool_free = '0;
    for (int k = POOL - 1; k >= 0; k--) begin
      if (!pool_valid[k]) begin
        pool_free = '0;
        pool_free[k] = 1'b1;
      end
    end
  end

  assign pool_insert = {POOL{cpl_to_pool}} & pool_free;
  assign pool_leave  = ({POOL{pool_grant}} & pool_pick) | ({POOL{pool_forward}} & pool_hit);

  for (genvar k = 0; k < POOL; k++) begin : g_pool
    logic [7:0]   tag_q;
    logic [511:0] data_q;

    dte_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (pool_insert[k]),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (pool_clk[k])
    );

    always_ff @(posedge pool_clk[k]) begin
      tag_q  <= cpl_tag_q;
      data_q <= cpl_data_q;
    end

    assign pool_tag[k]  = tag_q;
    assign pool_data[k] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_valid <= '0;
      pool_older <= '0;
    end else begin
      for (int k = 0; k < POOL; k++) begin
        pool_valid[k] <= pool_insert[k] || (pool_valid[k] && !pool_leave[k]);
        if (pool_insert[k]) begin
          for (int j = 0; j < POOL; j++) begin
            pool_older[POOL*k + j] <= 1'b0;
            pool_older[POOL*j + k] <= j != k;
          end
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Write bus
  // -----------------------------------------------------------------------------

  // One 512-bit bus feeds every bank. Its source is chosen from registers only:
  // the head's own line in the completion register, else the oldest waiting
  // pool entry, else the completion register. The late head read only gates
  // the write, and a blocked write leaves the bus idle for that cycle.
  logic         bus_from_pool;
  logic         bus_blocked;
  logic         bus_write;
  logic [7:0]   bus_tag;
  logic [511:0] bus_data;
  logic [7:0]   pick_tag;
  logic [511:0] pick_data;
  logic         head_bank_read;
  logic [1:0]   read_bank;
  logic [5:0]   read_row;

  always_comb begin
    pick_tag  = '0;
    pick_data = '0;
    for (int k = 0; k < POOL; k++) begin
      pick_tag  = pick_tag | ({8{pool_pick[k]}} & pool_tag[k]);
      pick_data = pick_data | ({512{pool_pick[k]}} & pool_data[k]);
    end
  end

  assign bus_from_pool = pool_any_waiting && !cand_bypass;
  assign bus_tag       = bus_from_pool ? pick_tag : cpl_tag_q;
  assign bus_data      = bus_from_pool ? pick_data : cpl_data_q;

  assign head_bank_read = cand_pass && !cand_bypass && !cand_in_pool;
  assign read_bank      = cand_tag[1:0];
  assign read_row       = cand_tag[7:2];
  assign bus_blocked    = head_bank_read && bus_tag[1:0] == read_bank;
  assign pool_grant     = bus_from_pool && !bus_blocked;
  assign pool_forward   = cand_pass && cand_in_pool;

  // -----------------------------------------------------------------------------
  // Completion handling
  // -----------------------------------------------------------------------------

  logic cpl_drop;
  logic cpl_list;
  logic cpl_line;
  logic cpl_forwarded;
  logic cpl_written;
  logic cpl_leaves;

  assign cpl_drop = cpl_pending && !lookup_outstanding;
  assign cpl_list = cpl_pending && lookup_outstanding && lookup_list;
  assign cpl_line = cpl_pending && lookup_outstanding && !lookup_list;

  // The head's own line in the register is forwarded if the head passes and
  // written otherwise, so it always leaves.
  assign cpl_forwarded = cand_bypass && cand_pass;
  assign cpl_written   = cpl_line && !bus_from_pool && !bus_blocked && !cpl_forwarded;
  assign cpl_leaves    = cpl_written || cpl_forwarded;
  assign cpl_to_pool   = cpl_line && !cpl_leaves && !pool_full;
  assign cpl_held      = cpl_line && !cpl_leaves && pool_full;
  assign cpl_take      = cpl_pending && lookup_outstanding && !cpl_held;
  assign bus_write     = pool_grant || cpl_written;

  assign dq_write_valid = cpl_list;
  assign dq_write_slot  = lookup_slot;
  assign dq_write_data  = cpl_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_event <= 1'b0;
    end else begin
      stray_event <= cpl_drop;
    end
  end

  // -----------------------------------------------------------------------------
  // Bank pins
  // -----------------------------------------------------------------------------

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank]  = head_bank_read && read_bank == 2'(bank);
    assign bank_write[bank] = bus_write && bus_tag[1:0] == 2'(bank);

    assign rob_lo_ce[bank]            = bank_read[bank] || bank_write[bank];
    assign rob_lo_we[bank]            = bank_write[bank];
    assign rob_lo_addr[6*bank +: 6]   = bank_read[bank] ? read_row : bus_tag[7:2];
    assign rob_hi_ce[bank]            = bank_read[bank] || bank_write[bank];
    assign rob_hi_we[bank]            = bank_write[bank];
    assign rob_hi_addr[6*bank +: 6]   = bank_read[bank] ? read_row : bus_tag[7:2];
  end

  assign rob_lo_wdata = bus_data[255:0];
  assign rob_hi_wdata = bus_data[511:256];

  // -----------------------------------------------------------------------------
  // Completion credits
  // -----------------------------------------------------------------------------

  logic [2:0] credit_owed;
  logic [1:0] credit_return;
  logic       credit_send;

  assign credit_return = 2'(cpl_drop || cpl_list || cpl_leaves)
                       + 2'(pool_grant)
                       + 2'(pool_forward);
  assign credit_send   = credit_owed != 3'd0 && !close;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= CPL_CREDITS;
    end else begin
      credit_owed <= credit_owed + 3'(credit_return) - 3'(credit_send);
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      cpl_credit <= 1'b0;
    end else begin
      cpl_credit <= credit_send;
    end
  end

  // -----------------------------------------------------------------------------
  // Metadata read-ahead
  // -----------------------------------------------------------------------------

  // meta_ahead counts ring positions from the head whose word has been read,
  // and meta_ready those whose half is already in the buffer. List and empty
  // slots pass without metadata, so the head can overtake the read pointer,
  // which then restarts at the head.
  logic [8:0]  meta_rptr;
  logic [3:0]  meta_ahead;
  logic [8:0]  meta_available;
  logic        meta_rptr_odd;
  logic [1:0]  meta_step;
  logic [4:0]  meta_after;
  logic        meta_overtaken;
  logic [1:0]  meta_arrive;
  logic [2:0]  meta_arrive_index;
  logic [META_DEPTH-1:0][31:0] meta_buffer;
  logic [META_DEPTH-1:0] meta_clk;
  logic [META_DEPTH-1:0] meta_write;

  assign meta_available = meta_wptr - meta_rptr;
  assign meta_rptr_odd  = meta_rptr[0];

  always_comb begin
    meta_step = 2'd0;
    if (!meta_rptr_odd && meta_available >= 9'd2 && meta_available <= 9'd256 && meta_ahead <= 4'd6) begin
      meta_step = 2'd2;
    end else if (meta_available != 9'd0 && meta_available <= 9'd256 && meta_ahead <= 4'd7) begin
      meta_step = 2'd1;
    end
  end

  assign meta_ren       = meta_step != 2'd0;
  assign meta_raddr     = meta_rptr[7:1];
  assign meta_after     = 5'(meta_ahead) + 5'(meta_step);
  assign meta_overtaken = meta_after < 5'(pass_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_rptr         <= '0;
      meta_ahead        <= '0;
      meta_ready        <= '0;
      meta_arrive       <= '0;
      meta_arrive_index <= '0;
    end else begin
      meta_arrive       <= meta_step;
      meta_arrive_index <= meta_rptr[2:0];
      if (meta_overtaken) begin
        meta_rptr  <= head_pos + 9'(pass_count);
        meta_ahead <= '0;
      end else begin
        meta_rptr  <= meta_rptr + 9'(meta_step);
        meta_ahead <= 4'(meta_after - 5'(pass_count));
      end
      if (meta_ahead < 4'(pass_count)) begin
        meta_ready <= '0;
      end else begin
        meta_ready <= meta_ahead - 4'(pass_count);
      end
    end
  end

  // A buffer entry always holds the half of its own parity.
  for (genvar entry = 0; entry < META_DEPTH; entry++) begin : g_meta
    assign meta_write[entry] = (meta_arrive != 2'd0 && meta_arrive_index == 3'(entry))
                            || (meta_arrive == 2'd2 && meta_arrive_index + 3'd1 == 3'(entry));

    dte_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_write[entry]),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (meta_clk[entry])
    );

    logic [31:0] half_q;

    always_ff @(posedge meta_clk[entry]) begin
      half_q <= meta_rdata[32*(entry%2) +: 32];
    end

    assign meta_buffer[entry] = half_q;
  end

  // -----------------------------------------------------------------------------
  // Read path
  // -----------------------------------------------------------------------------

  logic         read_take;
  logic         forward_load;
  logic         forward_clk;
  logic [511:0] forward_data;
  logic [511:0] pool_hit_data;
  logic         read_clk;
  logic         read_valid;
  logic         read_forward;
  logic [1:0]   read_bank_q;
  logic [31:0]  read_meta;
  logic         line_clk;
  logic [511:0] bank_line;

  assign read_take    = cand_pass || empty_pass;
  assign forward_load = cand_bypass || cand_in_pool;

  always_comb begin
    pool_hit_data = '0;
    for (int k = 0; k < POOL; k++) begin
      pool_hit_data = pool_hit_data | ({512{pool_hit[k]}} & pool_data[k]);
    end
  end

  dte_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= cand_bypass ? cpl_data_q : pool_hit_data;
  end

  dte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_take),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_forward <= forward_load;
    read_bank_q  <= read_bank;
    read_meta    <= empty_pass ? META_JOB_END : meta_buffer[cand_index];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_credits <= READ_CREDITS;
    end else begin
      read_valid   <= read_take;
      read_credits <= read_credits - 4'(read_take) + 4'(line_pop);
    end
  end

  // Bank read data is valid the cycle after the read
  always_comb begin
    bank_line = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_bank_q == 2'(bank)) begin
        bank_line = {rob_hi_rdata[256*bank +: 256], rob_lo_rdata[256*bank +: 256]};
      end
    end
  end

  dte_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_valid),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= read_forward ? forward_data : bank_line;
    line_meta <= read_meta;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= read_valid;
    end
  end

  // -----------------------------------------------------------------------------
  // Assertions
  // -----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(cpl_valid && cpl_held));
      assert (!(cpl_to_pool && pool_full));
      assert (!cand_pass || cand_done || cand_bypass);
      assert (!(read_take && read_credits == 4'd0));
      assert (read_credits <= READ_CREDITS);
      assert (!(line_pop && read_credits == READ_CREDITS));
      assert (credit_owed <= CPL_CREDITS);
      assert (meta_ahead <= 4'd8);
      assert (meta_ready <= meta_ahead);
      assert (!(slot0_list && slot0_empty));
      assert (!(cpl_take && cpl_held));
    end
  end

endmodule
