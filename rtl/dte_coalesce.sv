// =============================================================================
// dte_coalesce.sv
// Read coalescer from list pairs to line records
// =============================================================================

module dte_coalesce #(
  parameter int MERGE_SOURCES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         cjob_valid,
  output logic         cjob_ready,
  // Bits 2:0 of the base are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cjob_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cjob_count,
  input  logic [15:0]  cjob_id,

  input  logic         line_avail,
  input  logic [5:0]   line_slot,
  output logic         line_consumed,

  output logic         dq_read_valid,
  output logic [5:0]   dq_read_slot,
  input  logic         dq_read_grant,
  input  logic [255:0] dq_lo_rdata,
  input  logic [255:0] dq_hi_rdata,

  input  logic [1:0]   limit_lines,

  output logic         lrec_valid,
  input  logic         lrec_ready,
  output logic [57:0]  lrec_line,
  output logic [31:0]  lrec_meta,
  output logic         lrec_read_last,
  output logic         lrec_empty,

  output logic         pjob_valid,
  input  logic         pjob_ready,
  output logic [15:0]  pjob_id
);

  localparam bit TWO_SOURCES = MERGE_SOURCES > 1;

  // Block after address arithmetic, one per list pair.
  typedef struct packed {
    logic [57:0] line;
    logic [5:0]  first;
    logic [5:0]  last;
    logic [10:0] extra;
    logic [6:0]  first_len;
    logic        same;
    logic        next;
  } block_t;

  typedef struct packed {
    block_t      block1;
    block_t      block0;
    logic        valid1;
    logic        valid0;
    logic        job_last;
    logic        fits_first;
    logic        fits_last;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Job records
  // ---------------------------------------------------------------------------

  // The job ID goes to the packer when the job is taken, ahead of its records.
  logic        pending_valid;
  logic        pending_zero;
  logic [60:0] pending_base;
  logic [31:0] pending_count;
  logic        pending_clk;
  logic        job_load;

  assign pjob_valid = cjob_valid & ~pending_valid;
  assign pjob_id    = cjob_id;
  assign cjob_ready = pjob_ready & ~pending_valid;
  assign job_load   = cjob_valid & cjob_ready;

  dte_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (job_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (pending_clk)
  );

  logic pending_one;
  logic pending_two;
  logic pending_many;

  always_ff @(posedge pending_clk) begin
    pending_base  <= cjob_base[63:3];
    pending_count <= cjob_count;
    pending_one   <= cjob_count == 32'd1;
    pending_two   <= cjob_count == 32'd2;
    pending_many  <= cjob_count[31:1] != 31'd0;
  end

  logic        job_active;
  logic        job_zero;
  logic        job_first;
  logic [60:0] job_base;
  logic [31:0] job_remaining;
  logic        job_done;
  logic        activate;

  assign activate = pending_valid & (~job_active | job_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_zero  <= 1'b0;
    end else if (job_load) begin
      pending_valid <= 1'b1;
      pending_zero  <= cjob_count == 32'd0;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  // Two list lines (16 pairs). The slot is handed back as soon as the line
  // is captured, because the buffer then owns the data.
  logic [511:0] line_data [2];
  logic [1:0]   line_valid;
  logic [1:0]   line_release;
  logic         fill_index;
  logic         read_in_flight;

  assign dq_read_valid = line_avail & ~line_valid[fill_index] & ~read_in_flight;
  assign dq_read_slot  = line_slot;
  assign line_consumed = read_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_in_flight <= 1'b0;
      fill_index     <= 1'b0;
    end else begin
      read_in_flight <= dq_read_valid & dq_read_grant;
      fill_index     <= fill_index ^ read_in_flight;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_line
    logic         capture;
    logic         line_clk;
    logic [511:0] stored;

    assign capture          = read_in_flight & (fill_index == 1'(index));
    assign line_data[index] = stored;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored <= {dq_hi_rdata, dq_lo_rdata};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        line_valid[index] <= 1'b0;
      end else if (capture) begin
        line_valid[index] <= 1'b1;
      end else if (line_release[index]) begin
        line_valid[index] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair select
  // ---------------------------------------------------------------------------

  logic          head_line;
  logic [2:0]    head_pair;
  logic [3:0]    index0;
  logic [3:0]    index1;
  logic [1023:0] pair_ring;
  logic [63:0]   pair0;
  logic [63:0]   pair1;
  logic          take0;
  logic          take1;
  logic          remaining_one;
  logic          remaining_two;
  logic          remaining_many;
  logic          slot_free;
  logic          issue;
  logic          issue_last;
  logic          crossing;
  logic          wrap_second;

  assign index0    = {head_line, head_pair};
  assign index1    = index0 + 4'd1;
  assign pair_ring = {line_data[1], line_data[0]};
  assign pair0     = pair_ring[64*index0 +: 64];
  assign pair1     = pair_ring[64*index1 +: 64];


  assign take0       = job_active & ~job_zero & line_valid[head_line];
  assign take1       = TWO_SOURCES & take0 & remaining_many & line_valid[index1[3]];
  assign issue       = slot_free & job_active & (job_zero | take0);
  assign issue_last  = job_zero | (take1 ? remaining_two : remaining_one);
  assign job_done    = issue & issue_last;
  assign crossing    = (head_pair == 3'd7) | (take1 & (head_pair == 3'd6));
  assign wrap_second = take1 & (head_pair == 3'd7);

  // A finished job gives up its line even when pairs remain in it, because
  // the next job's list starts in a line of its own.
  always_comb begin
    line_release = 2'b00;
    if (issue & ~job_zero & (crossing | job_done)) begin
      line_release[head_line] = 1'b1;
    end
    if (issue & wrap_second & job_done) begin
      line_release[~head_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
      job_zero   <= 1'b0;
      job_first  <= 1'b0;
      head_line  <= 1'b0;
      head_pair  <= 3'd0;
    end else begin
      if (activate) begin
        job_active <= 1'b1;
        job_zero   <= pending_zero;
        job_first  <= 1'b1;
        head_pair  <= pending_base[2:0];
      end else if (job_done) begin
        job_active <= 1'b0;
      end else if (issue) begin
        job_first  <= 1'b0;
        head_pair  <= head_pair + (take1 ? 3'd2 : 3'd1);
      end
      if (issue & ~job_zero & job_done) begin
        head_line <= wrap_second ? head_line : ~head_line;
      end else if (issue & ~job_zero & crossing) begin
        head_line <= ~head_line;
      end
    end
  end

  logic base_clk;
  logic remaining_clk;

  dte_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (activate),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (base_clk)
  );

  // Bits 63:48 of a block address are the base's plus a carry of 0 to 2 out
  // of the lower 48 bits, so both increments are formed once per job.
  logic [15:0] job_high_one;
  logic [15:0] job_high_two;

  always_ff @(posedge base_clk) begin
    job_base     <= pending_base;
    job_high_one <= pending_base[60:45] + 16'd1;
    job_high_two <= pending_base[60:45] + 16'd2;
  end

  dte_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (activate | issue),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (remaining_clk)
  );

  // Both differences are formed ahead of the pair count, which settles late.
  logic [31:0] remaining_less_one;
  logic [31:0] remaining_less_two;

  assign remaining_less_one = job_remaining - 32'd1;
  assign remaining_less_two = job_remaining - 32'd2;

  always_ff @(posedge remaining_clk) begin
    if (activate) begin
      job_remaining <= pending_count;
    end else if (take1) begin
      job_remaining <= remaining_less_two;
    end else begin
      job_remaining <= remaining_less_one;
    end
  end

  // The count tests are registered with the count. Their next values need
  // only compares against small constants, so the pair decision starts from
  // flops instead of a 32-bit compare.
  logic       remaining_high_zero;
  logic [2:0] remaining_low;

  assign remaining_high_zero = job_remaining[31:3] == 29'd0;
  assign remaining_low       = job_remaining[2:0];

  always_ff @(posedge remaining_clk) begin
    if (activate) begin
      remaining_one  <= pending_one;
      remaining_two  <= pending_two;
      remaining_many <= pending_many;
    end else if (take1) begin
      remaining_one  <= remaining_high_zero & (remaining_low == 3'd3);
      remaining_two  <= remaining_high_zero & (remaining_low == 3'd4);
      remaining_many <= ~remaining_high_zero | (remaining_low >= 3'd4);
    end else begin
      remaining_one  <= remaining_high_zero & (remaining_low == 3'd2);
      remaining_two  <= remaining_high_zero & (remaining_low == 3'd3);
      remaining_many <= ~remaining_high_zero | (remaining_low >= 3'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot register
  // ---------------------------------------------------------------------------

  logic        slot_valid;
  logic [1:0]  slot_pair_valid;
  logic        slot_first;
  logic        slot_last;
  logic [63:0] slot_pair [2];
  logic [60:0] slot_base;
  logic [15:0] slot_high_one;
  logic [15:0] slot_high_two;
  logic        slot_clk;
  logic        stage_free;

  assign slot_free = ~slot_valid | stage_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (slot_free) begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_pair_valid <= {take1, take0};
      slot_first      <= job_first;
      slot_last       <= issue_last;
    end
  end

  dte_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_pair[0] <= pair0;
    slot_pair[1] <= pair1;
    slot_base     <= job_base;
    slot_high_one <= job_high_one;
    slot_high_two <= job_high_two;
  end

  // ---------------------------------------------------------------------------
  // Address stage
  // ---------------------------------------------------------------------------

  // Start line, end line, offsets and extra line count of each block. The
  // end line is summed from the pair directly, so that the relation stage
  // only compares.
  logic        stage_valid;
  logic [1:0]  stage_pair_valid;
  logic [1:0]  stage_empty;
  logic        stage_first;
  logic        stage_last;
  logic [47:6] stage_line_low [2];
  logic [47:6] stage_end_low [2];
  logic        stage_line_carry [2];
  logic [1:0]  stage_end_carry [2];
  logic [15:0] stage_high;
  logic [15:0] stage_high_one;
  logic [15:0] stage_high_two;
  logic [57:0] stage_line [2];
  logic [57:0] stage_end_line [2];
  logic [5:0]  stage_start [2];
  logic [5:0]  stage_end [2];
  logic [10:0] stage_extra [2];
  logic        stage_clk;
  logic        stage_move;
  logic        entry_ready;

  assign stage_free = ~stage_valid | entry_ready;
  assign stage_move = slot_valid & stage_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= slot_valid;
    end
  end

  dte_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_move),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (stage_clk)
  );

  for (genvar source = 0; source < 2; source++) begin : g_address
    logic [15:0] length;
    logic [48:0] start_low;
    // Bits 5:0 repeat the end offset, which is taken from the span.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [49:0] end_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  offset;
    logic [16:0] span;

    assign length          = slot_pair[source][63:48];
    assign start_low       = {1'b0, slot_base[44:0], 3'b000} + {1'b0, slot_pair[source][47:0]};
    assign end_low         = {2'b00, slot_base[44:0], 3'b000} + {2'b00, slot_pair[source][47:0]} + {34'd0, length} - 50'd1;
    assign offset          = start_low[5:0];
    assign span            = {11'd0, offset} + {1'b0, length} - 17'd1;

    always_ff @(posedge clk) begin
      if (stage_move) begin
        stage_pair_valid[source] <= slot_pair_valid[source];
        stage_empty[source]      <= length == 16'd0;
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_line_low[source]   <= start_low[47:6];
      stage_line_carry[source] <= start_low[48];
      stage_end_low[source]    <= end_low[47:6];
      stage_end_carry[source]  <= end_low[49:48];
      stage_start[source]    <= offset;
      stage_end[source]   <= span[5:0];
      stage_extra[source] <= span[16:6];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      stage_first <= slot_first;
      stage_last  <= slot_last;
    end
  end

  // The carries out of bit 47 pick the high part in the next stage.
  always_ff @(posedge stage_clk) begin
    stage_high     <= slot_base[60:45];
    stage_high_one <= slot_high_one;
    stage_high_two <= slot_high_two;
  end

  for (genvar source = 0; source < 2; source++) begin : g_high
    logic [15:0] line_high;
    logic [15:0] end_high;

    assign line_high              = stage_line_carry[source] ? stage_high_one : stage_high;
    assign end_high               = stage_end_carry[source][1] ? stage_high_two
                                  : (stage_end_carry[source][0] ? stage_high_one : stage_high);
    assign stage_line[source]     = {line_high, stage_line_low[source]};
    assign stage_end_line[source] = {end_high, stage_end_low[source]};
  end

  // ---------------------------------------------------------------------------
  // Relation stage
  // ---------------------------------------------------------------------------

  // Each block is compared with the end line of the block before it in the
  // same job, which is the open line when the merge logic reaches it. Empty
  // blocks are squeezed out here.
  logic        previous_valid;
  logic [57:0] previous_line;
  logic        previous_clk;
  logic [1:0]  nonempty;
  logic [57:0] end_line [2];
  logic [6:0]  first_len [2];
  logic [1:0]  has_previous;
  logic [57:0] compare_line [2];
  block_t      block [2];
  entry_t      entry_in;
  logic        entry_push;
  logic        stage_leave;

  assign stage_leave = stage_valid & entry_ready;

  for (genvar source = 0; source < 2; source++) begin : g_relation
    logic [6:0] tail_len;
    logic [6:0] whole_len;
    block_t     formed;

    assign nonempty[source] = (source == 0 || TWO_SOURCES) & stage_pair_valid[source] & ~stage_empty[source];
    assign end_line[source] = stage_end_line[source];
    assign tail_len         = 7'd64 - {1'b0, stage_start[source]};
    assign whole_len        = {1'b0, stage_end[source]} - {1'b0, stage_start[source]} + 7'd1;
    assign first_len[source] = (stage_extra[source] == 11'd0) ? whole_len : tail_len;

    assign block[source] = formed;

    always_comb begin
      formed.line      = stage_line[source];
      formed.first     = stage_start[source];
      formed.last      = stage_end[source];
      formed.extra     = stage_extra[source];
      formed.first_len = first_len[source];
      formed.same      = has_previous[source] & (stage_line[source] == compare_line[source]);
      formed.next      = has_previous[source]
                       & (stage_line[source][57:6] == compare_line[source][57:6])
                       & ({1'b0, stage_line[source][5:0]} == {1'b0, compare_line[source][5:0]} + 7'd1);
    end
  end

  assign has_previous[0] = previous_valid & ~stage_first;
  assign compare_line[0] = previous_line;
  assign has_previous[1] = nonempty[0] | has_previous[0];
  assign compare_line[1] = nonempty[0] ? end_line[0] : previous_line;

  always_comb begin
    entry_in            = '0;
    entry_in.block0     = (nonempty[0] | ~TWO_SOURCES) ? block[0] : block[1];
    entry_in.block1     = block[1];
    entry_in.valid0     = nonempty[0] | nonempty[1];
    entry_in.valid1     = nonempty[0] & nonempty[1];
    entry_in.job_last   = stage_last;
    entry_in.fits_first = ({1'b0, first_len[0]} + {1'b0, first_len[1]}) <= 8'd64;
    entry_in.fits_last  = ({2'b00, stage_end[0]} + {1'b0, first_len[1]}) <= 8'd63;
  end

  // A slot that holds only empty blocks and does not end its job is dropped.
  assign entry_push = stage_leave & (entry_in.valid0 | stage_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
    end else if (stage_leave) begin
      previous_valid <= nonempty[0] | nonempty[1] | has_previous[0];
    end
  end

  dte_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (stage_leave & (nonempty[0] | nonempty[1])),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_line <= nonempty[1] ? end_line[1] : end_line[0];
  end

  // ---------------------------------------------------------------------------
  // Entry skid buffer
  // ---------------------------------------------------------------------------

  // Two entries so that the stages above stall on a registered ready and
  // never on the merge decision.
  entry_t main_entry;
  entry_t skid_entry;
  logic   main_valid;
  logic   skid_valid;
  logic   main_pop;
  logic   main_load;
  logic   skid_load;
  logic   main_clk;
  logic   skid_clk;

  assign entry_ready = ~skid_valid;
  assign main_load   = (main_pop | ~main_valid) & (skid_valid | entry_push);
  assign skid_load   = entry_push & main_valid & ~main_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_pop | ~main_valid) begin
        main_valid <= skid_valid | entry_push;
        skid_valid <= 1'b0;
      end else if (entry_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  dte_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= skid_valid ? skid_entry : entry_in;
  end

  dte_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= entry_in;
  end

  // ---------------------------------------------------------------------------
  // Merge decision
  // ---------------------------------------------------------------------------

  // The open line is the line record still taking ranges. It is sent when a
  // later segment cannot join it, or one cycle after its job ends. At most
  // one record leaves per cycle, so a second block goes along only when the
  // first one sent nothing or the second one joins the first one's line.
  logic        open_valid;
  logic        open_closed;
  logic        open_empty;
  logic [57:0] open_line;
  logic [5:0]  open_first0;
  logic [5:0]  open_last0;
  logic [5:0]  open_first1;
  logic [5:0]  open_last1;
  logic        open_range1;
  logic [6:0]  open_bytes;
  logic [1:0]  read_lines;
  logic        half;
  logic        expanding;
  logic [10:0] expand_left;

  block_t      current;
  block_t      second;
  logic        current_valid;
  logic        has_second;
  logic        token;
  logic        open_live;
  logic        flush;
  logic [57:0] line_step;
  logic [57:0] segment_line;
  logic [5:0]  segment_first;
  logic [5:0]  segment_last;
  logic        segment_final;
  logic [6:0]  segment_len;
  logic        segment_merge;
  logic        segment_cont;
  logic        segment_emit;
  logic        second_valid;
  logic        second_merge;
  logic        second_cont;
  logic        second_go;
  logic        second_emit;
  logic [5:0]  second_last;
  logic [1:0]  lines_after;
  logic        entry_done;
  logic        pop_job_end;
  logic        need_emit;
  logic        can_emit;
  logic        advance;
  logic        emit;
  logic        step_wait;
  logic [51:0] page_step;
  logic        page_step_ready;

  assign current       = (TWO_SOURCES & half) ? main_entry.block1 : main_entry.block0;
  assign second        = main_entry.block1;
  assign has_second    = TWO_SOURCES & main_entry.valid1;
  assign current_valid = main_valid & ((TWO_SOURCES & half) ? has_second : main_entry.valid0);
  assign token         = main_valid & ~main_entry.valid0;
  assign open_live     = open_valid & ~open_closed;
  assign flush         = open_valid & open_closed;

  // Segment of the current block
  assign line_step     = {(open_line[5:0] == 6'd63) ? page_step : open_line[57:6], open_line[5:0] + 6'd1};
  assign segment_line  = expanding ? line_step : current.line;
  assign segment_first = expanding ? 6'd0 : current.first;
  assign segment_final = expanding ? (expand_left == 11'd1) : (current.extra == 11'd0);
  assign segment_last  = segment_final ? current.last : 6'd63;
  assign segment_len   = expanding ? (segment_final ? {1'b0, current.last} + 7'd1 : 7'd64) : current.first_len;
  assign segment_merge = ~expanding & current.same & ~open_range1 & (({1'b0, open_bytes} + {1'b0, current.first_len}) <= 8'd64);
  assign segment_cont  = (expanding ? (open_line[5:0] != 6'd63) : current.next) & (read_lines < limit_lines);
  assign segment_emit  = current_valid & ~segment_merge & open_live;

  // Second block of the entry, only behind a finished first block.
  assign second_valid = main_valid & ~half & has_second & segment_final;
  assign second_merge = second.same & ~segment_merge & (expanding ? main_entry.fits_last : main_entry.fits_first);
  assign lines_after  = segment_merge ? read_lines : (segment_cont ? read_lines + 2'd1 : 2'd0);
  assign second_cont  = second.next & (lines_after < limit_lines);
  assign second_go    = second_valid & (second_merge | ~(flush | segment_emit));
  assign second_emit  = second_go & ~second_merge;
  assign second_last  = (second.extra == 11'd0) ? second.last : 6'd63;

  always_comb begin
    entry_done = 1'b0;
    if (token) begin
      entry_done = 1'b1;
    end else if (current_valid & segment_final) begin
      if (TWO_SOURCES & half) begin
        entry_done = 1'b1;
      end else if (~has_second) begin
        entry_done = 1'b1;
      end else if (second_go & (second.extra == 11'd0)) begin
        entry_done = 1'b1;
      end
    end
  end

  assign need_emit   = flush | segment_emit | second_emit;
  assign can_emit    = ~lrec_valid | lrec_ready;
  assign advance     = (~need_emit | can_emit) & ~step_wait;
  assign emit        = need_emit & can_emit & ~step_wait;
  assign main_pop    = entry_done & advance;
  assign pop_job_end = entry_done & main_entry.job_last;

  // ---------------------------------------------------------------------------
  // Open line
  // ---------------------------------------------------------------------------

  logic        open_load;
  logic        open_clk;
  logic [57:0] open_line_next;
  logic [5:0]  open_first0_next;
  logic [5:0]  open_last0_next;
  logic [5:0]  open_first1_next;
  logic [5:0]  open_last1_next;
  logic [6:0]  open_bytes_next;

  assign open_load = advance & current_valid;

  always_comb begin
    open_line_next   = open_line;
    open_first0_next = open_first0;
    open_last0_next  = open_last0;
    open_first1_next = segment_first;
    open_last1_next  = segment_last;
    open_bytes_next  = open_bytes + segment_len;
    if (second_go & second_merge) begin
      open_line_next   = segment_line;
      open_first0_next = segment_first;
      open_last0_next  = segment_last;
      open_first1_next = second.first;
      open_last1_next  = second_last;
      open_bytes_next  = segment_len + second.first_len;
    end else if (second_go) begin
      open_line_next   = second.line;
      open_first0_next = second.first;
      open_last0_next  = second_last;
      open_bytes_next  = second.first_len;
    end else if (~segment_merge) begin
      open_line_next   = segment_line;
      open_first0_next = segment_first;
      open_last0_next  = segment_last;
      open_bytes_next  = segment_len;
    end
  end

  dte_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_line   <= open_line_next;
    open_first0 <= open_first0_next;
    open_last0  <= open_last0_next;
    open_first1 <= open_first1_next;
    open_last1  <= open_last1_next;
    open_bytes  <= open_bytes_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid  <= 1'b0;
      open_closed <= 1'b0;
      open_empty  <= 1'b0;
      open_range1 <= 1'b0;
      read_lines  <= 2'd0;
      half        <= 1'b0;
      expanding   <= 1'b0;
      expand_left <= 11'd0;
    end else if (advance) begin
      if (second_go) begin
        open_valid  <= 1'b1;
        open_closed <= 1'b0;
        open_empty  <= 1'b0;
        open_range1 <= second_merge;
        read_lines  <= second_merge ? lines_after : (second_cont ? lines_after + 2'd1 : 2'd0);
        half        <= second.extra != 11'd0;
        expanding   <= second.extra != 11'd0;
        expand_left <= second.extra;
      end else if (current_valid) begin
        open_valid  <= 1'b1;
        open_closed <= 1'b0;
        open_empty  <= 1'b0;
        open_range1 <= segment_merge;
        read_lines  <= lines_after;
        half        <= entry_done ? 1'b0 : (segment_final | half);
        expanding   <= ~segment_final;
        expand_left <= expanding ? expand_left - 11'd1 : current.extra;
      end else if (flush) begin
        open_valid  <= 1'b0;
      end

      // Job end closes the open line, or opens an empty record
      if (pop_job_end) begin
        if (current_valid | open_live) begin
          open_closed <= 1'b1;
        end else begin
          open_valid  <= 1'b1;
          open_closed <= 1'b1;
          open_empty  <= 1'b1;
          open_range1 <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Page step
  // ---------------------------------------------------------------------------

  // The next page of the open line is formed over two cycles in four 13-bit
  // parts, so a block that runs into the next 4 KB page waits up to two
  // cycles after the open line was loaded. This keeps a 52-bit incrementer
  // out of the merge loop, and page crossings are rare.
  logic [3:0][12:0] part_step;
  logic [3:0]       part_full;
  logic [3:0][12:0] part_next;
  logic             step_settling;
  logic             lower_full;

  assign step_wait = current_valid & expanding & (open_line[5:0] == 6'd63) & ~page_step_ready;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      part_step[part] <= open_line[6 + 13*part +: 13] + 13'd1;
      part_full[part] <= &open_line[6 + 13*part +: 13];
    end
  end

  always_comb begin
    lower_full = 1'b1;
    for (int part = 0; part < 4; part++) begin
      part_next[part] = lower_full ? part_step[part] : open_line[6 + 13*part +: 13];
      lower_full      = lower_full & part_full[part];
    end
  end

  always_ff @(posedge clk) begin
    page_step <= part_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_settling   <= 1'b0;
      page_step_ready <= 1'b0;
    end else begin
      step_settling   <= ~open_load;
      page_step_ready <= step_settling & ~open_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------

  logic        record_clk;
  logic [57:0] record_line;
  logic [31:0] record_meta;
  logic        record_read_last;
  logic        record_empty;
  logic        from_open;

  assign from_open = flush | segment_emit;

  // Fields of a range that is not valid are sent as zero.
  logic       record_valid0;
  logic       record_valid1;
  logic       record_job_end;
  logic [5:0] record_first0;
  logic [5:0] record_last0;
  logic [5:0] record_first1;
  logic [5:0] record_last1;

  always_comb begin
    record_line      = segment_line;
    record_first0    = segment_first;
    record_last0     = segment_last;
    record_valid0    = 1'b1;
    record_first1    = segment_first;
    record_last1     = segment_last;
    record_valid1    = 1'b0;
    record_job_end   = 1'b0;
    record_read_last = ~second_cont;
    record_empty     = 1'b0;
    if (from_open) begin
      record_line      = open_line;
      record_first0    = open_first0;
      record_last0     = open_last0;
      record_valid0    = ~open_empty;
      record_first1    = open_first1;
      record_last1     = open_last1;
      record_valid1    = open_range1;
      record_job_end   = open_closed;
      record_read_last = flush | ~segment_cont;
      record_empty     = open_empty;
    end else if (segment_merge) begin
      record_line      = open_line;
      record_first0    = open_first0;
      record_last0     = open_last0;
      record_valid1    = 1'b1;
    end
  end

  assign record_meta = {5'd0,
                        record_job_end,
                        record_valid1,
                        record_last1 & {6{record_valid1}},
                        record_first1 & {6{record_valid1}},
                        record_valid0,
                        record_last0 & {6{record_valid0}},
                        record_first0 & {6{record_valid0}}};

  always_ff @(posedge clk) begin
    if (reset) begin
      lrec_valid <= 1'b0;
    end else if (emit) begin
      lrec_valid <= 1'b1;
    end else if (lrec_ready) begin
      lrec_valid <= 1'b0;
    end
  end

  dte_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    lrec_line      <= record_line;
    lrec_meta      <= record_meta;
    lrec_read_last <= record_read_last;
    lrec_empty     <= record_empty;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(entry_push && skid_valid));
      assert (!(read_in_flight && line_valid[fill_index]));
      assert (!(open_valid && !open_empty && ({1'b0, open_bytes} > 8'd64)));
    end
  end

endmodule
