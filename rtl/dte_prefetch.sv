// =============================================================================
// dte_prefetch.sv
// List prefetcher, displacement queue slots and job records
// =============================================================================

module dte_prefetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         job_valid,
  output logic         job_ready,
  // Bits 2:0 of the base are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  job_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  job_count,
  input  logic [15:0]  job_id,

  output logic         list_req_valid,
  output logic [57:0]  list_req_line,
  output logic [5:0]   list_req_slot,
  input  logic         list_req_ready,

  input  logic         dq_write_valid,
  input  logic [5:0]   dq_write_slot,
  input  logic [511:0] dq_write_data,
  input  logic         dq_read_valid,
  input  logic [5:0]   dq_read_slot,
  output logic         dq_read_grant,

  output logic         dq_ce,
  output logic         dq_we,
  output logic [5:0]   dq_addr,
  output logic [255:0] dq_lo_wdata,
  output logic [255:0] dq_hi_wdata,

  output logic         cjob_valid,
  input  logic         cjob_ready,
  output logic [63:0]  cjob_base,
  output logic [31:0]  cjob_count,
  output logic [15:0]  cjob_id,

  output logic         line_avail,
  output logic [5:0]   line_slot,
  input  logic         line_consumed
);

  localparam int SLOTS       = 64;
  localparam int JOB_DEPTH   = 32;
  localparam int ARRAY_DEPTH = JOB_DEPTH - 1;
  localparam int JOB_WIDTH   = 61 + 32 + 16;

  logic job_take;
  logic list_fire;
  logic list_busy;
  logic job_full;

  assign list_fire = list_req_valid & list_req_ready;

  // ---------------------------------------------------------------------------
  // Job record FIFO
  // ---------------------------------------------------------------------------

  // The head record sits in its own register in front of a 31-entry array,
  // so the coalescer sees flops instead of a 32-way read mux.
  logic [JOB_WIDTH-1:0] job_entry [ARRAY_DEPTH];
  logic [4:0]           job_write_pointer;
  logic [4:0]           job_read_pointer;
  logic [5:0]           job_fill;
  logic [4:0]           array_fill;
  logic                 job_pop;
  logic                 head_valid;
  logic                 head_load;
  logic                 head_clk;
  logic [JOB_WIDTH-1:0] head_entry;

  assign job_full  = job_fill == 6'(JOB_DEPTH);
  assign job_ready = ~list_busy & ~job_full;
  assign job_take  = job_valid & job_ready;
  assign job_pop   = head_valid & cjob_ready;
  assign head_load = (array_fill != 5'd0) & (~head_valid | cjob_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_write_pointer <= 5'd0;
      job_read_pointer  <= 5'd0;
      job_fill          <= 6'd0;
      array_fill        <= 5'd0;
      head_valid        <= 1'b0;
    end else begin
      if (job_take) begin
        job_write_pointer <= (job_write_pointer == 5'(ARRAY_DEPTH - 1)) ? 5'd0 : job_write_pointer + 5'd1;
      end
      if (head_load) begin
        job_read_pointer <= (job_read_pointer == 5'(ARRAY_DEPTH - 1)) ? 5'd0 : job_read_pointer + 5'd1;
      end
      job_fill   <= job_fill + {5'd0, job_take} - {5'd0, job_pop};
      array_fill <= array_fill + {4'd0, job_take} - {4'd0, head_load};
      head_valid <= head_load | (head_valid & ~cjob_ready);
    end
  end

  for (genvar slot = 0; slot < ARRAY_DEPTH; slot++) begin : g_job
    logic                 entry_load;
    logic                 entry_clk;
    logic [JOB_WIDTH-1:0] stored;

    assign entry_load      = job_take & (job_write_pointer == 5'(slot));
    assign job_entry[slot] = stored;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {job_id, job_count, job_base[63:3]};
    end
  end

  dte_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= job_entry[job_read_pointer];
  end

  assign cjob_valid = head_valid;
  assign cjob_base  = {head_entry[60:0], 3'b000};
  assign cjob_count = head_entry[92:61];
  assign cjob_id    = head_entry[108:93];

  // ---------------------------------------------------------------------------
  // List line walker
  // ---------------------------------------------------------------------------

  // A job reads ceil((base[5:3] + count) / 8) list lines, at most 2^29 + 1.
  // A job without blocks reads none, whatever its base.
  logic [32:3] entry_span;
  logic [29:0] job_lines;
  logic [57:0] list_line;
  logic [29:0] lines_left;
  logic        walker_load;
  logic        walker_clk;

  assign entry_span  = 30'(({30'd0, job_base[5:3]} + {1'b0, job_count} + 33'd7) >> 3);
  assign job_lines   = (job_count == 32'd0) ? 30'd0 : entry_span;
  assign walker_load = job_take | list_fire;

  dte_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (walker_load),
    .scan_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    if (job_take) begin
      list_line  <= job_base[63:6];
      lines_left <= job_lines;
    end else begin
      list_line  <= list_line + 58'd1;
      lines_left <= lines_left - 30'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_busy <= 1'b0;
    end else if (job_take) begin
      list_busy <= job_lines != 30'd0;
    end else if (list_fire) begin
      list_busy <= lines_left != 30'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Displacement queue slots
  // ---------------------------------------------------------------------------

  // Slots are taken by list reads and handed back by the coalescer in list
  // order. A slot can be read once its completion has written it. The write
  // is marked a cycle after it reaches the macros, because the slot number
  // comes late from the completion lookup.
  logic       written_valid;
  logic [5:0] written_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= dq_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= dq_write_slot;
  end

  logic [6:0]       slot_write_pointer;
  logic [6:0]       slot_read_pointer;
  logic [6:0]       slot_read_next;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_written_next;
  logic             slots_full;

  assign slots_full     = (slot_write_pointer[6] != slot_read_pointer[6]) & (slot_write_pointer[5:0] == slot_read_pointer[5:0]);
  assign slot_read_next = slot_read_pointer + {6'd0, line_consumed};

  always_comb begin
    slot_written_next = slot_written;
    if (line_consumed) begin
      slot_written_next[slot_read_pointer[5:0]] = 1'b0;
    end
    if (written_valid) begin
      slot_written_next[written_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write_pointer <= 7'd0;
      slot_read_pointer  <= 7'd0;
      slot_written       <= '0;
      line_avail         <= 1'b0;
    end else begin
      slot_write_pointer <= slot_write_pointer + {6'd0, list_fire};
      slot_read_pointer  <= slot_read_next;
      slot_written       <= slot_written_next;
      line_avail         <= slot_written[slot_read_next[5:0]] | (written_valid & (written_slot == slot_read_next[5:0]));
    end
  end

  assign line_slot = slot_read_pointer[5:0];

  assign list_req_valid = list_busy & ~slots_full;
  assign list_req_line  = list_line;
  assign list_req_slot  = slot_write_pointer[5:0];

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  // A list line from the completion path takes the macros ahead of the
  // coalescer's read, which then waits a cycle.
  assign dq_ce         = dq_write_valid | dq_read_valid;
  assign dq_we         = dq_write_valid;
  assign dq_addr       = dq_write_valid ? dq_write_slot : dq_read_slot;
  assign dq_lo_wdata   = dq_write_data[255:0];
  assign dq_hi_wdata   = dq_write_data[511:256];
  assign dq_read_grant = dq_read_valid & ~dq_write_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(job_take && job_full));
      assert (!(head_load && array_fill == 5'd0));
      assert (job_fill == 6'(array_fill) + 6'(head_valid));
      assert (!(list_fire && slots_full));
      assert (!(line_consumed && !slot_written[slot_read_pointer[5:0]]));
      assert (!(written_valid && slot_written[written_slot]));
    end
  end

endmodule
