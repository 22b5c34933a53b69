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
  input  logic [7:0]    head_next,
  input  logic [1:0]    head_valid,
  input  logic [1:0]    head_done,
  input  logic [1:0]    head_list,
  input  logic [1:0]    head_empty,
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
  localparam logic [3:0]  CPL_CREDITS  = 4'd5;
  localparam logic [3:0]  READ_CREDITS = 4'd8;
  localparam logic [31:0] META_JOB_END = 32'h0400_0000;

  // -----------------------------------------------------------------------------
  // Completion register
  // -----------------------------------------------------------------------------

  logic         cpl_clk;
  logic         cpl_load;
  logic [2:0]   host_credits;
  logic [2:0]   host_granted;
  logic         cpl_pending;
  logic         cpl_retained;
  logic         cpl_keep;
  logic [7:0]   cpl_tag_q;
  logic [511:0] cpl_data_q;

  // Credits held by the host
  assign host_granted = host_credits + 3'(cpl_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      host_credits <= '0;
    end else begin
      host_credits <= cpl_valid ? host_granted - 3'd1 : host_granted;
    end
  end

  // The register loads whenever the host could send, not on cpl_valid,
  // because the gate is clocked well ahead of the mean arrival that the port
  // budget counts from. A credit pulse can only be used in the next cycle, by
  // which time the count holds it.
  assign cpl_load = host_credits != 3'd0;

  dte_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (cpl_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_tag_q  <= cpl_tag;
    cpl_data_q <= cpl_data;
  end

  // A line that can go nowhere stays for another cycle with its tag already
  // taken. That happens only with every credit inside, so the host holds none,
  // no new completion can arrive and the register is not loaded meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_pending  <= 1'b0;
      cpl_retained <= 1'b0;
    end else begin
      cpl_pending  <= cpl_valid || cpl_keep;
      cpl_retained <= cpl_keep;
    end
  end

  logic cpl_fresh;
  logic cpl_drop;
  logic cpl_list;
  logic cpl_line;

  assign lookup_tag = cpl_tag_q;
  assign cpl_fresh  = cpl_pending && !cpl_retained;
  assign cpl_take   = cpl_fresh;
  assign cpl_drop   = cpl_fresh && !lookup_outstanding;
  assign cpl_list   = cpl_fresh && lookup_outstanding && lookup_list;
  assign cpl_line   = cpl_retained || (cpl_fresh && lookup_outstanding && !lookup_list);

  // -----------------------------------------------------------------------------
  // Head pass decision
  // -----------------------------------------------------------------------------

  logic [3:0] read_credits;
  logic [3:0] meta_ready;
  logic [7:0] head_tag;
  logic [7:0] next_tag;
  logic [1:0] cpl_match;
  logic [1:0] cpl_bank_match;
  logic       slot0_list;
  logic       slot0_empty;
  logic       slot0_data;
  logic       slot1_empty;
  logic       slot1_data;
  logic       cpl_hit0;
  logic       cpl_hit1;
  logic       slot0_ready;
  logic       slot1_ready;
  logic       read_credit_free;
  logic       pass0;
  logic       pass1;

  assign head_tag = head_pos[7:0];
  assign next_tag = head_next;

  assign slot0_list  = head_valid[0] && head_list[0];
  assign slot0_empty = head_valid[0] && head_empty[0];
  assign slot0_data  = head_valid[0] && !head_list[0] && !head_empty[0];
  assign slot1_empty = head_valid[1] && head_empty[1];
  assign slot1_data  = head_valid[1] && !head_list[1] && !head_empty[1];

  // An allocated slot that is not done is outstanding, so a completion in the
  // register with its tag is its own line. A retained line is done already.
  assign cpl_hit0    = cpl_pending && cpl_match[0] && (cpl_retained || !head_done[0]);
  assign cpl_hit1    = cpl_pending && cpl_match[1] && (cpl_retained || !head_done[1]);
  assign slot0_ready = head_done[0] || cpl_hit0;
  assign slot1_ready = head_done[1] || cpl_hit1;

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
  logic       cand_bypass;
  logic       cand_pass;
  logic       empty_pass;
  logic [7:0] cand_tag;
  logic [1:0] cand_bank;
  logic [2:0] cand_index;
  logic [1:0] bypass_option;

  assign cand_second      = slot0_list;
  assign cand_valid       = slot0_data || (slot0_list && slot1_data);
  assign cand_tag         = cand_second ? next_tag : head_tag;
  assign cand_bank        = cand_tag[1:0];
  assign bypass_option[0] = slot0_data && cpl_hit0;
  assign bypass_option[1] = slot1_data && cpl_hit1;
  assign cand_bypass      = bypass_option[cand_second];
  assign cand_pass   = cand_second ? (pass1 && slot1_data) : (pass0 && slot0_data);
  assign empty_pass  = (pass0 && slot0_empty) || (pass1 && slot1_empty);
  assign cand_index  = head_pos[2:0] + {2'd0, cand_second};

  // -----------------------------------------------------------------------------
  // Write pool
  // -----------------------------------------------------------------------------

  logic [POOL-1:0]        pool_valid;
  logic [POOL-1:0][7:0]   pool_tag;
  logic [POOL-1:0][511:0] pool_data;
  logic [POOL-1:0][1:0]   pool_match;
  logic [POOL-1:0][1:0]   pool_bank_match;
  logic [POOL*POOL-1:0]   pool_older;
  logic [POOL-1:0]        pool_clk;
  logic [POOL-1:0]        pool_hit;
  logic [POOL-1:0]        pool_free;
  logic [POOL-1:0]        pool_load;
  logic [POOL-1:0]        pool_insert;
  logic [POOL-1:0]        pool_write;
  logic [POOL-1:0]        pool_forward;
  logic [POOL-1:0]        pool_leave;
  logic                   pool_full;
  logic                   cand_in_pool;
  logic                   forward_early;
  logic                   cand_from_bank;
  logic                   cpl_to_pool;

  assign pool_full = &pool_valid;

  // The pool holds only data lines of allocated slots, so a tag match alone
  // means that the candidate is a valid data slot.
  for (genvar k = 0; k < POOL; k++) begin : g_pool_hit
    assign pool_hit[k] = pool_valid[k] && pool_match[k][cand_second];
  end

  assign cand_in_pool   = |pool_hit;
  assign forward_early  = cand_bypass || cand_in_pool;
  assign cand_from_bank = cand_valid && !forward_early;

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

  // The free entry loads whatever the completion register holds, line,
  // list or dropped completion, and the late decision only sets its valid
  // flag. The load enable thus comes from registers alone and not through
  // the tag lookup, which the pool gates' enables could not meet without
  // clocking the pool registers late (specification, section 5.4). A loaded
  // entry that stays invalid is unused, and its age bits only rank it
  // youngest.
  assign pool_load   = {POOL{cpl_pending}} & pool_free;
  assign pool_insert = {POOL{cpl_to_pool}} & pool_free;
  assign pool_leave  = pool_write | pool_forward;

  for (genvar k = 0; k < POOL; k++) begin : g_pool
    logic [7:0]   tag_q;
    logic [511:0] data_q;

    dte_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (pool_load[k]),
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
        if (pool_load[k]) begin
          for (int j = 0; j < POOL; j++) begin
            pool_older[POOL*k + j] <= 1'b0;
            pool_older[POOL*j + k] <= j != k;
          end
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Candidate compares
  // -----------------------------------------------------------------------------

  // Each line's tag and bank are compared a cycle ahead with head+0 to head+3
  // and shifted by the pass count, so the selects of the 512-bit muxes start
  // from flops. Index 0 stands for the head slot and index 1 for the slot
  // after it. The compares are refreshed every cycle and only used for a
  // line whose valid flag is set. No flag is set in the first cycle after a
  // reset, when the compares still follow the old head.
  logic [3:0][7:0]      window_tag;
  logic [3:0]           cpl_in_match;
  logic [3:0]           cpl_in_bank;
  logic [3:0]           cpl_held_match;
  logic [3:0]           cpl_held_bank;
  logic [POOL-1:0][3:0] pool_held_match;
  logic [POOL-1:0][3:0] pool_held_bank;

  assign window_tag[0] = head_tag;
  assign window_tag[1] = next_tag;
  assign window_tag[2] = next_tag + 8'd1;
  assign window_tag[3] = next_tag + 8'd2;

  for (genvar offset = 0; offset < 4; offset++) begin : g_window
    assign cpl_in_match[offset]   = cpl_tag == window_tag[offset];
    assign cpl_in_bank[offset]    = cpl_tag[1:0] == window_tag[offset][1:0];
    assign cpl_held_match[offset] = cpl_tag_q == window_tag[offset];
    assign cpl_held_bank[offset]  = cpl_tag_q[1:0] == window_tag[offset][1:0];
  end

  // The completion register's compares are stored raw with the pass count
  // and shifted a cycle later, so that the completion port feeds only an
  // 8-bit compare before its flops and no late pass decision.
  logic [3:0] cpl_match_raw;
  logic [3:0] cpl_bank_raw;
  logic [1:0] pass_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_match_raw <= '0;
      cpl_bank_raw  <= '0;
      pass_count_q  <= '0;
    end else begin
      cpl_match_raw <= cpl_valid ? cpl_in_match : cpl_held_match;
      cpl_bank_raw  <= cpl_valid ? cpl_in_bank : cpl_held_bank;
      pass_count_q  <= pass_count;
    end
  end

  assign cpl_match      = 2'(cpl_match_raw >> pass_count_q);
  assign cpl_bank_match = 2'(cpl_bank_raw >> pass_count_q);

  for (genvar k = 0; k < POOL; k++) begin : g_pool_match
    for (genvar offset = 0; offset < 4; offset++) begin : g_window
      assign pool_held_match[k][offset] = pool_tag[k] == window_tag[offset];
      assign pool_held_bank[k][offset]  = pool_tag[k][1:0] == window_tag[offset][1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POOL; k++) begin
      if (reset) begin
        pool_match[k]      <= '0;
        pool_bank_match[k] <= '0;
      end else if (pool_load[k]) begin
        pool_match[k]      <= 2'(cpl_held_match >> pass_count);
        pool_bank_match[k] <= 2'(cpl_held_bank >> pass_count);
      end else begin
        pool_match[k]      <= 2'(pool_held_match[k] >> pass_count);
        pool_bank_match[k] <= 2'(pool_held_bank[k] >> pass_count);
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Write choice
  // -----------------------------------------------------------------------------

  // The bank that the head may read next cycle is the candidate's, known from
  // registers. The write goes to another bank when any line waits for one,
  // so the late pass decision only blocks the chosen write, and only when it
  // had to fall back to the candidate's bank.
  logic [1:0][POOL-1:0] option_clear;
  logic [1:0][POOL-1:0] option_pick;
  logic [1:0]           option_from_pool;
  logic [1:0]           option_any_clear;
  logic [POOL-1:0]      write_pick;
  logic                 cpl_waiting;
  logic                 write_from_pool;
  logic                 write_from_cpl;
  logic [7:0]           write_tag;
  logic [511:0]         write_data;
  logic                 write_line;
  logic                 write_conflict;
  logic                 write_commit;
  logic                 bank_read;

  function automatic logic [POOL-1:0] oldest(input logic [POOL-1:0] entries,
                                             input logic [POOL*POOL-1:0] older);
    for (int k = 0; k < POOL; k++) begin
      oldest[k] = entries[k];
      for (int j = 0; j < POOL; j++) begin
        if (j != k && entries[j] && older[POOL*j + k]) begin
          oldest[k] = 1'b0;
        end
      end
    end
  endfunction

  // Both candidate options are decided from flops, and the candidate only
  // picks one at the end, because the head flags come from the ring and
  // arrive late at the 512-bit write mux.
  // Priority: a pool line clear of the candidate's bank, the completion
  // register clear of it, then the oldest line left.
  for (genvar option = 0; option < 2; option++) begin : g_option
    logic [POOL-1:0] waiting;
    logic            cpl_clear;

    for (genvar k = 0; k < POOL; k++) begin : g_entry
      assign waiting[k]              = pool_valid[k] && !pool_match[k][option];
      assign option_clear[option][k] = pool_valid[k] && !pool_bank_match[k][option];
    end

    assign cpl_clear                = cpl_pending && !cpl_bank_match[option];
    assign option_any_clear[option] = option_clear[option] != '0 || cpl_clear;
    assign option_from_pool[option] = option_clear[option] != '0 || (waiting != '0 && !cpl_clear);
    assign option_pick[option]      = !option_from_pool[option] ? '0
                                    : option_clear[option] != '0 ? oldest(option_clear[option], pool_older)
                                    : oldest(waiting, pool_older);
  end

  assign cpl_waiting     = cpl_pending && !cand_bypass;
  assign write_from_pool = option_from_pool[cand_second];
  assign write_from_cpl  = !write_from_pool && cpl_waiting;
  assign write_pick      = option_pick[cand_second];

  always_comb begin
    write_tag  = write_from_cpl ? cpl_tag_q : '0;
    write_data = write_from_pool ? '0 : cpl_data_q;
    for (int k = 0; k < POOL; k++) begin
      write_tag  = write_tag | ({8{write_pick[k]}} & pool_tag[k]);
      write_data = write_data | ({512{write_pick[k]}} & pool_data[k]);
    end
  end

  assign write_line     = write_from_pool || (write_from_cpl && cpl_line);
  // The chosen line is in the candidate's bank exactly when nothing clear of
  // it waits, which avoids decoding the pick again.
  assign write_conflict = cand_from_bank && !option_any_clear[cand_second];
  assign bank_read      = cand_pass && cand_from_bank;
  assign write_commit   = write_line && !(cand_pass && write_conflict);
  assign pool_write     = {POOL{write_commit}} & write_pick;
  assign pool_forward   = {POOL{cand_pass}} & pool_hit;

  // -----------------------------------------------------------------------------
  // Completion handling
  // -----------------------------------------------------------------------------

  logic cpl_forwarded;
  logic cpl_written;
  logic cpl_leaves;

  assign cpl_forwarded = cand_pass && cand_bypass;
  assign cpl_written   = write_commit && write_from_cpl;
  assign cpl_leaves    = cpl_forwarded || cpl_written;
  assign cpl_to_pool   = cpl_line && !cpl_leaves && !pool_full;
  assign cpl_keep      = cpl_line && !cpl_leaves && pool_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_event <= 1'b0;
    end else begin
      stray_event <= cpl_drop;
    end
  end

  // -----------------------------------------------------------------------------
  // Displacement queue write stage
  // -----------------------------------------------------------------------------

  logic dq_clk;

  dte_clock_gate u_dq_gate (
    .clk         (clk),
    .enable      (cpl_list),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (dq_clk)
  );

  always_ff @(posedge dq_clk) begin
    dq_write_slot <= lookup_slot;
    dq_write_data <= cpl_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_write_valid <= 1'b0;
    end else begin
      dq_write_valid <= cpl_list;
    end
  end

  // -----------------------------------------------------------------------------
  // Bank write and read stage
  // -----------------------------------------------------------------------------

  // Every bank pin is driven from a register, so the bus has the whole next
  // cycle to cross the columns. A read and a write never meet at one bank.
  logic             write_clk;
  logic [511:0]     write_data_q;
  logic [BANKS-1:0] bank_ce_q;
  logic [BANKS-1:0] bank_we_q;
  logic [BANKS-1:0][5:0] bank_addr_q;

  dte_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_from_pool || write_from_cpl),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        bank_ce_q[bank] <= 1'b0;
        bank_we_q[bank] <= 1'b0;
      end else begin
        bank_ce_q[bank] <= (bank_read && cand_bank == 2'(bank))
                        || (write_commit && write_tag[1:0] == 2'(bank));
        bank_we_q[bank] <= write_commit && write_tag[1:0] == 2'(bank);
      end
      bank_addr_q[bank] <= (bank_read && cand_bank == 2'(bank)) ? cand_tag[7:2] : write_tag[7:2];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign rob_lo_ce[bank]          = bank_ce_q[bank];
    assign rob_lo_we[bank]          = bank_we_q[bank];
    assign rob_lo_addr[6*bank +: 6] = bank_addr_q[bank];
    assign rob_hi_ce[bank]          = bank_ce_q[bank];
    assign rob_hi_we[bank]          = bank_we_q[bank];
    assign rob_hi_addr[6*bank +: 6] = bank_addr_q[bank];
  end

  assign rob_lo_wdata = write_data_q[255:0];
  assign rob_hi_wdata = write_data_q[511:256];

  // -----------------------------------------------------------------------------
  // Completion credits
  // -----------------------------------------------------------------------------

  // A credit goes out in the cycle after its line leaves the register or the
  // pool, so the host can send again three cycles after it sent. Each cycle
  // returns at most one credit for a drop or a list line, one for a write and
  // one for a forward. The count left after each possible number of returns
  // is formed from the register alone, and the late returns only select one.
  logic            credit_cpl;
  logic [3:0]      credit_owed;
  logic [3:0][3:0] owed_after;
  logic [1:0]      hold_returns;
  logic [1:0]      pass_returns;
  logic [1:0]      credit_returns;
  logic            credit_send;

  for (genvar returns = 0; returns < 4; returns++) begin : g_owed
    assign owed_after[returns] = credit_owed != 4'd0 ? credit_owed + 4'(returns) - 4'd1
                               : returns != 0 ? 4'(returns) - 4'd1
                               : 4'd0;
  end

  assign credit_cpl     = cpl_drop || cpl_list;
  assign hold_returns   = 2'(credit_cpl) + 2'(write_line);
  assign pass_returns   = 2'(credit_cpl) + 2'(write_line && !write_conflict) + 2'(forward_early);
  assign credit_returns = cand_pass ? pass_returns : hold_returns;
  assign credit_send    = credit_owed != 4'd0 || credit_returns != 2'd0;

  // A credit dropped while the ports close is restored by the reset that
  // always follows one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= CPL_CREDITS;
    end else begin
      credit_owed <= owed_after[credit_returns];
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

  // A pass in cycle P reads its bank in P+1 and the data is captured at the
  // end of P+2. A forwarded line takes the same two stages to keep order.
  logic         read_take;
  logic [511:0] pool_hit_data;
  logic         forward_clk;
  logic [511:0] forward_data;
  logic         issue_clk;
  logic         issue_valid;
  logic         issue_forward;
  logic [1:0]   issue_bank;
  logic [31:0]  issue_meta;
  logic         fetch_clk;
  logic         fetch_valid;
  logic         fetch_forward;
  logic [1:0]   fetch_bank;
  logic [31:0]  fetch_meta;
  logic         held_clk;
  logic [511:0] held_data;
  logic         line_clk;
  logic [511:0] bank_line;

  assign read_take = cand_pass || empty_pass;

  always_comb begin
    pool_hit_data = '0;
    for (int k = 0; k < POOL; k++) begin
      pool_hit_data = pool_hit_data | ({512{pool_hit[k]}} & pool_data[k]);
    end
  end

  // Forward register loads on the registered match alone, so the late pass
  // decision only marks whether the loaded line moves on.
  dte_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_early),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= cand_bypass ? cpl_data_q : pool_hit_data;
  end

  dte_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_take),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_forward <= cand_pass && forward_early;
    issue_bank    <= cand_bank;
    issue_meta    <= empty_pass ? META_JOB_END : meta_buffer[cand_index];
  end

  dte_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_forward <= issue_forward;
    fetch_bank    <= issue_bank;
    fetch_meta    <= issue_meta;
  end

  dte_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue_valid && issue_forward),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= forward_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid  <= 1'b0;
      fetch_valid  <= 1'b0;
      read_credits <= READ_CREDITS;
    end else begin
      issue_valid  <= read_take;
      fetch_valid  <= issue_valid;
      read_credits <= read_credits - 4'(read_take) + 4'(line_pop);
    end
  end

  // Bank read data is valid the cycle after the macro read
  always_comb begin
    bank_line = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fetch_bank == 2'(bank)) begin
        bank_line = {rob_hi_rdata[256*bank +: 256], rob_lo_rdata[256*bank +: 256]};
      end
    end
  end

  dte_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= fetch_forward ? held_data : bank_line;
    line_meta <= fetch_meta;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= fetch_valid;
    end
  end

  // -----------------------------------------------------------------------------
  // Assertions
  // -----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(cpl_valid && cpl_keep));
      assert (!(cpl_load && cpl_keep));
      assert (!cpl_valid || cpl_load);
      assert (host_credits <= 3'(CPL_CREDITS));
      assert (!(cpl_to_pool && pool_full));
      assert (!cand_pass || cand_bypass || (cand_second ? head_done[1] : head_done[0]));
      assert (!cand_bypass || cpl_retained || (lookup_outstanding && !lookup_list));
      assert (!(read_take && read_credits == 4'd0));
      assert (read_credits <= READ_CREDITS);
      assert (!(line_pop && read_credits == READ_CREDITS));
      assert (credit_owed <= CPL_CREDITS);
      assert (meta_ahead <= 4'd8);
      assert (meta_ready <= meta_ahead);
      assert (!(slot0_list && slot0_empty));
      assert (!(write_commit && bank_read && write_tag[1:0] == cand_bank));
      assert (credit_send == (credit_owed != 4'd0 || credit_cpl || write_commit || (cand_pass && forward_early)));
      assert (!(cpl_forwarded && cpl_written));
      assert (!cand_in_pool || cand_valid);
      assert (!write_line || write_conflict == (cand_from_bank && write_tag[1:0] == cand_bank));
      assert (!head_valid[0] || next_tag == head_tag + 8'd1);
      assert (!cpl_pending || cpl_match == cpl_held_match[1:0]);
      assert (!cpl_pending || cpl_bank_match == cpl_held_bank[1:0]);
    end
  end

  for (genvar k = 0; k < POOL; k++) begin : g_pool_check
    always @(posedge clk) begin
      if (!reset) begin
        assert (!pool_valid[k] || pool_match[k] == pool_held_match[k][1:0]);
        assert (!pool_valid[k] || pool_bank_match[k] == pool_held_bank[k][1:0]);
      end
    end
  end

endmodule
