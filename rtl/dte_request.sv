// =============================================================================
// dte_request.sv
// Request arbiter, tag allocation and metadata writes
// =============================================================================

module dte_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        scan_enable,

  input  logic        lrec_valid,
  output logic        lrec_ready,
  input  logic [57:0] lrec_line,
  input  logic [31:0] lrec_meta,
  input  logic        lrec_read_last,
  input  logic        lrec_empty,

  input  logic        list_req_valid,
  input  logic [57:0] list_req_line,
  input  logic [5:0]  list_req_slot,
  output logic        list_req_ready,

  input  logic [8:0]  limit_tags,
  input  logic [1:0]  limit_lines,

  output logic        alloc_valid,
  output logic [2:0]  alloc_count,
  output logic        alloc_list,
  output logic        alloc_empty,
  output logic [5:0]  alloc_slot,
  input  logic [8:0]  ring_tail,
  input  logic [8:0]  ring_used,
  input  logic [1:0]  pass_count,

  output logic        req_valid,
  output logic [63:0] req_addr,
  output logic [7:0]  req_tag,
  output logic [1:0]  req_lines,
  input  logic        req_credit,

  output logic        meta_wen,
  output logic [6:0]  meta_waddr,
  output logic [63:0] meta_wmask,
  output logic [63:0] meta_wdata,
  output logic [8:0]  meta_wptr,

  output logic        request_event
);

  logic request_go;

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------

  logic       credit_pulse;
  logic [4:0] credit_count;
  logic       credit_ok;

  assign credit_ok = credit_count != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= 1'b0;
      credit_count <= 5'd0;
    end else begin
      credit_pulse <= req_credit;
      credit_count <= credit_count + {4'd0, credit_pulse} - {4'd0, request_go};
    end
  end

  // ---------------------------------------------------------------------------
  // Free tags
  // ---------------------------------------------------------------------------

  // The ring's allocated count moves at the end of each cycle by this
  // cycle's allocation and release. The free-tag tests are formed from the
  // count against every offset that the two can make, and the one that
  // applies is registered, so a tag released at the end of a cycle is
  // counted in the next one and the decision starts from flops.
  logic [9:0] free_base;
  logic [9:0] free_reach;
  logic [2:0] alloc_amount;
  logic [4:1] free_at_least;

  assign free_base = {1'b0, limit_tags} - {1'b0, ring_used};

  // free_reach[k] holds when free_base is at least k - 1
  for (genvar k = 0; k < 10; k++) begin : g_reach
    assign free_reach[k] = $signed(free_base) >= $signed(10'(k - 1));
  end

  always_ff @(posedge clk) begin
    for (int count = 1; count <= 4; count++) begin
      free_at_least[count] <= 1'b0;
      if (reset) begin
        free_at_least[count] <= free_reach[count + 1];
      end else begin
        for (int amount = 0; amount <= 4; amount++) begin
          for (int passed = 0; passed <= 2; passed++) begin
            if (alloc_amount == 3'(amount) && pass_count == 2'(passed)) begin
              free_at_least[count] <= free_reach[count + amount - passed + 1];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------

  // Two records ahead of the assembly, so a list read that takes the port
  // while a finished read waits does not stall the coalescer.
  typedef struct packed {
    logic [57:0] line;
    logic [31:0] meta;
    logic        read_last;
    logic        empty;
  } record_t;

  localparam int BUFFER_DEPTH = 4;

  record_t    buffer_entry [BUFFER_DEPTH];
  logic [2:0] buffer_count;
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic       buffer_push;
  logic       buffer_pop;
  logic       record_valid;
  logic       record_ready;
  record_t    record;

  assign lrec_ready   = buffer_count != 3'(BUFFER_DEPTH);
  assign buffer_push  = lrec_valid & lrec_ready;
  assign record_valid = buffer_count != 3'd0;
  assign record       = buffer_entry[buffer_read];
  assign buffer_pop   = record_valid & record_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 3'd0;
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
      buffer_write <= buffer_write + {1'b0, buffer_push};
      buffer_read  <= buffer_read + {1'b0, buffer_pop};
    end
  end

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic    entry_clk;
    record_t stored;

    assign buffer_entry[index] = stored;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == 2'(index))),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {lrec_line, lrec_meta, lrec_read_last, lrec_empty};
    end
  end

  // ---------------------------------------------------------------------------
  // Read assembly
  // ---------------------------------------------------------------------------

  logic        assembly_complete;
  logic        assembly_empty;
  logic [2:0]  assembly_count;
  logic [2:0]  read_taken;
  logic        assembly_ready;
  logic        new_read;
  logic [57:0] assembly_line;
  logic [31:0] assembly_meta [4];
  logic [4:2]  lines_allowed;
  logic [2:0]  grant_lines;
  logic        grant_all;
  logic        mq_room;
  logic        list_go;
  logic        data_go;
  logic        accept;
  logic        start_new;
  logic        partial;

  for (genvar count = 2; count <= 4; count++) begin : g_allowed
    assign lines_allowed[count] = (assembly_count >= 3'(count)) & ({1'b0, limit_lines} >= 3'(count - 1)) & free_at_least[count];
  end

  // Tag shortage and LIMIT_LINES both cut the read. The lines left over stay
  // in the assembly as the next read.
  always_comb begin
    if (lines_allowed[4]) begin
      grant_lines = 3'd4;
    end else if (lines_allowed[3]) begin
      grant_lines = 3'd3;
    end else if (lines_allowed[2]) begin
      grant_lines = 3'd2;
    end else begin
      grant_lines = 3'd1;
    end
  end

  // A free tag that waits for the rest of a read is a beat slot lost at the
  // longest round trip (specification, section 12.1), so the lines assembled
  // so far go in every cycle with a free tag, cut to the free tags, and the
  // read goes on assembling behind them. read_taken counts the read's lines
  // taken so far, sent or not, so the read ends where the merge rules end it.
  assign assembly_ready = assembly_count != 3'd0;
  assign grant_all  = grant_lines == assembly_count;
  assign list_go    = list_req_valid & credit_ok & free_at_least[1];
  assign data_go    = assembly_ready & ~list_go & free_at_least[1] & (assembly_empty | (credit_ok & mq_room));
  assign request_go = list_go | (data_go & ~assembly_empty);
  assign partial    = data_go & ~grant_all;
  assign record_ready = (~assembly_complete & ~partial) | (data_go & grant_all);
  assign accept       = buffer_pop;
  // new_read: the record starts a read. start_new: the assembly holds no
  // line after this cycle's allocation, so the record goes to its front.
  assign new_read       = (read_taken == 3'd0) | (data_go & grant_all & assembly_complete);
  assign start_new      = (assembly_count == 3'd0) | data_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_complete <= 1'b0;
      assembly_empty    <= 1'b0;
      assembly_count    <= 3'd0;
      read_taken        <= 3'd0;
    end else if (partial) begin
      assembly_count    <= assembly_count - grant_lines;
    end else if (accept) begin
      assembly_count    <= start_new ? 3'd1 : assembly_count + 3'd1;
      if (new_read) begin
        assembly_complete <= record.read_last | record.empty | (limit_lines == 2'd0);
        assembly_empty    <= record.empty;
        read_taken        <= 3'd1;
      end else begin
        assembly_complete <= record.read_last | (read_taken[1:0] >= limit_lines);
        read_taken        <= read_taken + 3'd1;
      end
    end else if (data_go) begin
      assembly_count    <= 3'd0;
      if (assembly_complete) begin
        assembly_complete <= 1'b0;
        read_taken        <= 3'd0;
      end
    end
  end

  logic line_clk;

  dte_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (partial | (accept & start_new)),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    // A read never crosses a 4 KB page, so the rest of a cut read differs
    // only in bits 5:0 of its line.
    if (partial) begin
      assembly_line[5:0] <= assembly_line[5:0] + {3'd0, grant_lines};
    end else begin
      assembly_line <= record.line;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_meta
    logic        meta_load;
    logic        meta_clk;
    logic [31:0] meta_next;
    logic [31:0] stored;

    assign assembly_meta[index] = stored;

    always_comb begin
      meta_load = 1'b0;
      meta_next = record.meta;
      if (partial) begin
        meta_load = 1'b1;
        meta_next = assembly_meta[2'(index) + grant_lines[1:0]];
      end else if (accept) begin
        meta_load = start_new ? (index == 0) : (assembly_count[1:0] == 2'(index));
      end
    end

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_load),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      stored <= meta_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  assign list_req_ready = list_go;
  assign alloc_valid    = list_go | data_go;
  assign alloc_count    = list_go ? 3'd1 : grant_lines;
  assign alloc_list     = list_go;
  assign alloc_empty    = ~list_go & assembly_empty;
  assign alloc_slot     = list_req_slot;
  assign alloc_amount   = alloc_valid ? alloc_count : 3'd0;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic        request_clk;
  logic [57:0] request_line;

  always_ff @(posedge clk) begin
    if (close) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_go;
    end
  end

  dte_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_go),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line <= list_go ? list_req_line : assembly_line;
    req_tag      <= ring_tail[7:0];
    req_lines    <= list_go ? 2'd0 : grant_lines[1:0] - 2'd1;
  end

  assign req_addr      = {request_line, 6'd0};
  assign request_event = req_valid;

  // ---------------------------------------------------------------------------
  // Metadata write queue
  // ---------------------------------------------------------------------------

  // Two entries of one read each (up to 8 line halves). An entry is written
  // out one or two halves a cycle, two when they share a word.
  logic        mq_valid [2];
  logic [31:0] mq_meta [2][4];
  logic [8:0]  mq_position [2];
  logic [2:0]  mq_count [2];
  logic        mq_head;
  logic        mq_tail;
  logic [1:0]  mq_sub;
  logic        mq_push;
  logic        mq_pop;
  logic [8:0]  write_position;
  logic        write_two;
  logic [31:0] write_word0;
  logic [31:0] write_word1;
  logic [2:0]  sub_next;
  logic        entry_finished;

  assign mq_room        = ~mq_valid[mq_tail];
  assign mq_push        = data_go & ~assembly_empty;
  assign mq_pop         = mq_valid[mq_head];
  assign write_position = mq_position[mq_head] + {7'd0, mq_sub};
  assign write_two      = ~write_position[0] & (({1'b0, mq_sub} + 3'd2) <= mq_count[mq_head]);
  assign write_word0    = mq_meta[mq_head][mq_sub];
  assign write_word1    = mq_meta[mq_head][mq_sub + 2'd1];
  assign sub_next       = {1'b0, mq_sub} + (write_two ? 3'd2 : 3'd1);
  assign entry_finished = sub_next >= mq_count[mq_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      mq_head <= 1'b0;
      mq_tail <= 1'b0;
      mq_sub  <= 2'd0;
    end else begin
      mq_tail <= mq_tail ^ mq_push;
      if (mq_pop & entry_finished) begin
        mq_head <= ~mq_head;
        mq_sub  <= 2'd0;
      end else if (mq_pop) begin
        mq_sub  <= sub_next[1:0];
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_mq
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] stored_meta [4];
    logic [8:0]  stored_position;
    logic [2:0]  stored_count;

    assign entry_load         = mq_push & (mq_tail == 1'(index));
    assign mq_position[index] = stored_position;
    assign mq_count[index]    = stored_count;

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign mq_meta[index][word] = stored_meta[word];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        mq_valid[index] <= 1'b0;
      end else if (entry_load) begin
        mq_valid[index] <= 1'b1;
      end else if (mq_pop & entry_finished & (mq_head == 1'(index))) begin
        mq_valid[index] <= 1'b0;
      end
    end

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int word = 0; word < 4; word++) begin
        stored_meta[word] <= assembly_meta[word];
      end
      stored_position <= ring_tail;
      stored_count    <= grant_lines;
    end
  end

  // ---------------------------------------------------------------------------
  // Metadata write port
  // ---------------------------------------------------------------------------

  // The write is registered toward the macro, so meta_wptr trails the queue
  // head by one cycle and names only words already written.
  logic [1:0] write_half;
  logic       write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_wen   <= 1'b0;
      write_half <= 2'b00;
      meta_wptr  <= 9'd0;
    end else begin
      meta_wen   <= mq_pop;
      write_half <= write_position[0] ? 2'b10 : (write_two ? 2'b11 : 2'b01);
      meta_wptr  <= mq_pop ? write_position : ring_tail;
    end
  end

  dte_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mq_pop),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    meta_waddr <= write_position[7:1];
    meta_wdata <= {write_position[0] ? write_word0 : write_word1, write_word0};
  end

  assign meta_wmask = {{32{write_half[1]}}, {32{write_half[0]}}};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [8:0] limit_previous;

  always_ff @(posedge clk) begin
    limit_previous <= limit_tags;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int count = 1; count <= 4; count++) begin
        assert (limit_previous != limit_tags || free_at_least[count] == ($signed(free_base) >= $signed(10'(count))));
      end
      assert (!(credit_pulse && !request_go && credit_count == 5'd31));
      assert (!(mq_push && !mq_room));
      assert (!(accept && assembly_count == 3'd4 && !start_new));
      assert (!(accept && record.empty && !new_read));
      assert (!(partial && accept));
      assert (!(partial && ({1'b0, assembly_line[5:0]} + {4'd0, assembly_count}) > 7'd64));
    end
  end

endmodule
