// =============================================================================
// dte_tb.sv
// Self-checking top-level testbench of the datatype engine
// =============================================================================

`timescale 1ns/1ps

module dte_tb;

  import dte_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  localparam int     SCAN_CHAINS          = 52;
  localparam int     HOST_MIN_LATENCY     = 16;
  localparam int     HOST_MAX_LATENCY     = 253;
  localparam int     HOST_REQUEST_CREDITS = 8;
  localparam int     FULL_REQUEST_CREDITS = 31;
  localparam int     COMPLETION_CREDITS   = 5;
  localparam int     CORE_RESET_CYCLES    = 256;
  localparam int     FABRIC_RESET_CYCLES  = 16;

  // A port may still complete a transfer at the first CLOSE_EDGES edges after
  // its reset input falls. At power-on nothing is judged before POWER_ON_EDGES.
  localparam int     CLOSE_EDGES          = 3;
  localparam int     POWER_ON_EDGES       = 8;

  // The first cpl_credit pulse after a reset is seen at the 7th edge after the
  // rise (8th inside the synchronizer window). The 5 initial pulses are counted
  // by the 24th edge, before any completion can be due.
  localparam int     CREDIT_FIRST_EDGE    = 7;
  localparam int     CREDIT_COUNT_EDGE    = 24;
  localparam int     GRANT_CHECK_CYCLES   = 2000;

  // A descriptor or AHB transfer offered when a reset ends is taken within this
  // many edges of that domain.
  localparam longint EXIT_EDGES           = 16;

  // A limit write is in force in the core within 16 fabric cycles of its data
  // phase. After a core reset the core copies follow within one transfer.
  localparam longint LIMIT_SETTLE_CYCLES  = 96;
  localparam longint LIMIT_WRITE_FABRIC   = 16;
  localparam longint HANG_CYCLES          = 5000;
  localparam int     AHB_WAIT_LIMIT       = 64;
  localparam longint AIM_HOLD_CYCLES      = 80;
  localparam int     HEAD_LATENCY_LIMIT   = 8;
  localparam longint COUNTER_CARRY_JOBS   = 65536;

  // Adjacent blocks at the longest round trip
  localparam int     FULL_ENTRIES         = 44000;
  localparam longint FULL_FILL_CYCLES     = 2000;
  localparam longint FULL_FILL_LATENCY    = 230;
  localparam longint FULL_WINDOW_OPEN     = 3000;
  localparam longint FULL_WINDOW_CYCLES   = 36000;
  localparam longint FULL_GOAL_BEATS      = 32000;

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_LIMIT_TAGS       = 12'h004;
  localparam logic [11:0] REG_LIMIT_LINES      = 12'h008;
  localparam logic [11:0] REG_ERROR            = 12'h00C;
  localparam logic [11:0] REG_STRAY_COUNT      = 12'h010;
  localparam logic [11:0] REG_MISALIGNED_COUNT = 12'h014;
  localparam logic [11:0] REG_JOB_COUNT        = 12'h018;
  localparam logic [11:0] REG_BEAT_COUNT       = 12'h01C;
  localparam logic [11:0] REG_REQUEST_COUNT    = 12'h020;
  localparam logic [31:0] ID_VALUE             = 32'h0D7E_0100;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   core_clk     = 1'b0;
  logic                   fabric_clk   = 1'b0;
  logic                   core_rst_n   = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic                   scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  logic         cpl_valid  = 1'b0;
  logic [7:0]   cpl_tag    = '0;
  logic [511:0] cpl_data   = '0;
  wire          cpl_credit;

  wire          req_valid;
  wire  [63:0]  req_addr;
  wire  [7:0]   req_tag;
  wire  [1:0]   req_lines;
  logic         req_credit = 1'b0;

  wire          stream_valid;
  wire  [511:0] stream_data;
  wire  [6:0]   stream_bytes;
  wire          stream_last;
  wire  [15:0]  stream_job;
  logic         stream_ready = 1'b0;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data  = '0;
  wire          desc_ready;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  dte dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .cpl_data      (cpl_data),
    .cpl_credit    (cpl_credit),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_lines     (req_lines),
    .req_credit    (req_credit),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_bytes  (stream_bytes),
    .stream_last   (stream_last),
    .stream_job    (stream_job),
    .stream_ready  (stream_ready),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string        test_name     = "workload";
  int unsigned  seed          = 1;
  real          core_period   = 0.8888;
  real          fabric_period = 2.0;
  bit           failed        = 1'b0;

  host_memory   memory;
  packing_model model;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // One xorshift stream per bench process keeps a run repeatable from its seed
  logic [63:0] host_state   = 64'h1;
  logic [63:0] gen_state    = 64'h2;
  logic [63:0] ready_state  = 64'h3;
  logic [63:0] test_state   = 64'h4;
  logic [63:0] idle_state   = 64'h5;

  function automatic logic [63:0] step(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint pick(inout logic [63:0] state, input longint low, input longint high);
    logic [63:0] value;
    value = step(state);
    return low + longint'(value % 64'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clock and reset tracking
  // ---------------------------------------------------------------------------

  longint core_cycle      = 0;
  int     core_low_edges  = 0;
  int     core_high_edges = 0;
  bit     core_powered    = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges  <= 0;
      core_powered    <= 1'b1;
    end
  end

  // Ports must be idle at this edge
  function automatic bit core_closed();
    return !core_rst_n && core_low_edges >= (core_powered ? CLOSE_EDGES : POWER_ON_EDGES);
  endfunction

  // A transfer at this edge is taken by the design
  function automatic bit core_live();
    return core_powered && (core_rst_n || core_low_edges < CLOSE_EDGES);
  endfunction

  // First edge after core_rst_n rises
  function automatic bit core_release_edge();
    return core_rst_n && core_low_edges != 0;
  endfunction

  int     fabric_low_edges  = 0;
  int     fabric_high_edges = 0;
  bit     fabric_powered    = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges  <= fabric_low_edges + 1;
      fabric_high_edges <= 0;
    end else begin
      fabric_high_edges <= fabric_high_edges + 1;
      fabric_low_edges  <= 0;
      fabric_powered    <= 1'b1;
    end
  end

  function automatic bit fabric_closed();
    return !fabric_rst_n && fabric_low_edges >= (fabric_powered ? CLOSE_EDGES : POWER_ON_EDGES);
  endfunction

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", reason, test_name, core_cycle, $realtime);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Limits seen by the request checks
  // ---------------------------------------------------------------------------

  int     limit_tags          = 256;
  int     limit_lines         = 3;
  longint limit_write_settle  = 0;
  longint core_release_cycle  = 0;
  bit     fabric_limits_reset = 1'b0;

  function automatic bit limits_settled();
    return !fabric_limits_reset
        && core_cycle >= limit_write_settle
        && core_cycle >= core_release_cycle + LIMIT_SETTLE_CYCLES;
  endfunction

  // ---------------------------------------------------------------------------
  // Rate window
  // ---------------------------------------------------------------------------

  // Opened by the stream checker after a number of beats, or at a cycle
  longint window_after_beats = -1;
  longint window_open_cycle  = -1;
  longint window_cycles      = 0;
  longint window_start       = -1;
  longint window_beats       = 0;
  longint window_blocks      = 0;
  realtime window_start_time = 0;
  realtime window_end_time   = 0;
  bit     window_done        = 1'b0;
  int     window_latency     = 0;
  string  rate_miss          = "";

  // ---------------------------------------------------------------------------
  // Host: request port and completion port
  // ---------------------------------------------------------------------------

  // Settings
  longint host_latency_min = HOST_MIN_LATENCY;
  longint host_latency_max = HOST_MAX_LATENCY;
  bit     host_bank_aim    = 1'b0;
  bit     host_window_goal = 1'b0;

  // Latest-slot host: each line takes the latest free port cycle of its
  // window, and any line past the window fails the run
  bit     host_latest      = 1'b0;
  bit     host_line0_last  = 1'b0;
  bit     host_strict      = 1'b0;
  int     host_spare       = 0;
  longint host_fill_until  = -1;

  // Outstanding lines by tag
  bit           pending_valid   [256];
  logic [63:0]  pending_address [256];
  longint       pending_request [256];
  longint       pending_ready   [256];
  bit           pending_slotted [256];
  bit           pending_held    [256];
  logic [7:0]   pending_read    [256];
  int           pending_lines   [256];
  bit           pending_garbage [256];
  bit           tag_completed   [256];
  int           pending_count = 0;
  logic [7:0]   request_order [$];
  logic [7:0]   next_tag = '0;

  // Port calendar, one completion a cycle. Each line reserves a free cycle of
  // its window at random when it is requested, so every line meets its window
  // unless credits hold it. Entries hold tag + 1, or 0 when free.
  localparam int CALENDAR_SIZE = 512;
  int           calendar [CALENDAR_SIZE];

  // Credits
  int     request_credits_held    = 0;
  int     request_grants_owed     = 0;
  int     request_grants_withheld = 0;
  bit     host_grant_check        = 1'b0;
  longint grant_checks            = 0;
  int     completion_credits      = 0;
  int     credit_pulses           = 0;
  int     credit_first_edge       = -1;
  bit     credit_count_checked    = 1'b0;
  longint credit_count_checks     = 0;

  // Injected completions: strays while idle, duplicates of completed tags
  int     stray_wanted = 0;
  int     stray_sent   = 0;
  int     dup_wanted   = 0;
  int     dup_sent     = 0;
  int     burst_wanted = 0;
  int     burst_made   = 0;
  int     sweep_tag    = 256;

  // Data line held before a list slot, then sent with a duplicate of the
  // data line two tags on, other data, in the next cycle
  localparam longint STOP_SETTLE_CYCLES = 300;
  int     stop_wanted = 0;
  int     stop_made   = 0;
  int     stop_tag    = -1;
  longint stop_since  = -1;

  // Scenario M3: request credits are granted one at a time, and a stray for
  // the next tag is timed against the measured grant-to-request delay
  bit     host_hold_grants   = 1'b0;
  bit     held_whole_reads   = 1'b0;
  int     grant_now          = 0;
  longint grant_cycle        = -1;
  longint grant_delay        = -1;
  int     stray_lead         = 0;
  int     stray_tag          = -1;
  longint stray_cycle        = -1;
  bit     stray_taken        = 1'b0;
  longint request_cycle      = -1;
  longint stray_trials       = 0;
  longint stray_placed       = 0;

  typedef struct {
    longint       cycle;
    int           tag;
    bit           line_data;
    logic [511:0] data;
  } planned_t;

  planned_t planned [$];

  // Counts
  longint requests_since_reset  = 0;
  longint requests_total        = 0;
  longint strays_since_reset    = 0;
  longint strays_total          = 0;
  longint lines_requested       = 0;
  longint request_lines [4]     = '{0, 0, 0, 0};
  longint completions_sent      = 0;
  longint completions_since_reset = 0;
  longint completions_in_reset  = 0;
  longint completions_abandoned = 0;
  int     latency_worst         = 0;
  longint late_held             = 0;
  longint late_missed           = 0;
  longint window_full           = 0;
  longint window_moves          = 0;
  longint port_sent_cycles      = 0;
  longint port_credit_stalls    = 0;
  longint port_empty_cycles     = 0;
  longint port_list_cycles      = 0;
  longint window_requests [4];
  longint burst_dups            = 0;

  // Head latency probe
  logic [57:0] probe_line      = '1;
  longint      probe_cpl_cycle = -1;

  // Bank aim state
  bit          aim_holding    = 1'b0;
  longint      aim_hold_start = 0;
  longint      aim_burst      = -1000;
  logic [7:0]  aim_head       = '0;
  logic [1:0]  aim_offset     = '0;
  longint      aim_hits       = 0;

  // Paired bursts: the head's passes are predicted over the done lines behind
  // the released one, and lines are aimed so that two pool lines wait for one
  // write choice. Where a list line follows within a few slots, it is kept
  // back, so that the head then stops at it with the data slot after it as
  // the candidate. Candidates and lines are kept by completion register cycle.
  localparam int     AIM_QUIET_CYCLES = 6;
  localparam int     AIM_STOP_CYCLES  = 16;
  localparam int     AIM_DRAIN_CYCLES = 3;
  bit          aim_paired     = 1'b0;
  bit          aim_pair_next  = 1'b0;
  longint      aim_first      = -1;
  int          aim_cands [$];
  int          aim_lines [longint];
  int          aim_stop       = -1;
  int          aim_stop_cycles = 0;
  longint      aim_bursts     = 0;
  longint      aim_stops      = 0;
  longint      aim_pairs_clear = 0;
  longint      aim_pairs_behind_list = 0;

  // ---------------------------------------------------------------------------
  // Request shape checker
  // ---------------------------------------------------------------------------

  // Every request is held to the merge rules: list reads in list order, data
  // reads as the model groups the line records, tags skipped only for empty
  // records. A read may leave as several requests of consecutive lines.
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_LIST  = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;

  read_model    reads;
  record_t      shape_records [$];
  logic [57:0]  shape_lists [$];
  longint       shape_position    = 0;
  logic [1:0]   tag_kind [256];
  longint       shape_exact_reads = 0;
  longint       shape_loose_reads = 0;
  longint       shape_list_reads  = 0;
  longint       shape_splits      = 0;
  longint       shape_empty_tags  = 0;

  function automatic void shape_accept(job_t job);
    reads.push_records(job, limit_lines, limits_settled(), shape_records);
    reads.push_list(job, shape_lists);
  endfunction

  // Limits may change under reads already formed
  function automatic void shape_loosen();
    foreach (shape_records[i])
      shape_records[i].exact = 1'b0;
  endfunction

  function automatic void shape_flush();
    shape_records.delete();
    shape_lists.delete();
    shape_position    = 0;
  endfunction

  function automatic void shape_consume(logic [1:0] kind);
    void'(shape_records.pop_front());
    tag_kind[8'(shape_position)] = kind;
    shape_position++;
  endfunction

  function automatic void shape_request(int lines);
    int          gap;
    int          remaining;
    bit          exact;
    bit          list_match;
    bit          data_match;
    logic [57:0] line;

    gap   = int'(8'(req_tag - next_tag));
    for (int k = 0; k < gap; k++) begin
      if (shape_records.size() == 0 || !shape_records[0].empty) begin
        fail($sformatf("request with tag %0d skips %0d tags after tag %0d, with %0d empty jobs due", req_tag, gap,
                       next_tag, k));
        return;
      end
      shape_consume(KIND_EMPTY);
      shape_empty_tags++;
    end

    line       = req_addr[63:6];
    list_match = lines == 1 && shape_lists.size() != 0 && shape_lists[0] == line;
    data_match = shape_records.size() != 0 && !shape_records[0].empty && shape_records[0].line == line;
    if (list_match) begin
      void'(shape_lists.pop_front());
      tag_kind[req_tag] = KIND_LIST;
      shape_position++;
      shape_list_reads++;
      return;
    end
    if (!data_match) begin
      fail($sformatf("request of %0d lines at %h is neither the next list line (%h) nor the next read (%h)",
                     lines, req_addr, shape_lists.size() != 0 ? {shape_lists[0], 6'd0} : 64'd0,
                     shape_records.size() != 0 && !shape_records[0].empty ? {shape_records[0].line, 6'd0}
                                                                          : 64'd0));
      return;
    end

    exact     = shape_records[0].exact && limits_settled();
    remaining = 1;
    while (remaining < shape_records.size() && !shape_records[remaining].empty
           && !(exact ? shape_records[remaining].soft_start : shape_records[remaining].hard_start))
      remaining++;
    if (lines > remaining) begin
      fail($sformatf("request of %0d lines at %h where the merge rules end the read after %0d", lines, req_addr,
                     remaining));
      return;
    end
    for (int j = 1; j < lines; j++)
      if (shape_records[j].line != line + 58'(j))
        fail($sformatf("line %0d of the request at %h is not the next record's line %h", j, req_addr,
                       {shape_records[j].line, 6'd0}));
    if (lines < remaining)
      shape_splits++;
    if (held_whole_reads && exact && lines != remaining)
      fail($sformatf("request of %0d lines at %h after a held grant, where its read has %0d assembled", lines,
                     req_addr, remaining));
    if (exact)
      shape_exact_reads++;
    else
      shape_loose_reads++;
    for (int j = 0; j < lines; j++)
      shape_consume(KIND_DATA);
  endfunction

  // ---------------------------------------------------------------------------
  // Host scheduling
  // ---------------------------------------------------------------------------

  function automatic longint draw_latency();
    return pick(host_state, host_latency_min, host_latency_max);
  endfunction

  function automatic void reserve_slot(int tag);
    longint first;
    longint last;
    int     free;
    int     choice;
    first = pending_request[tag] + host_latency_min;
    last  = pending_request[tag] + host_latency_max;
    free  = 0;
    for (longint cycle = first; cycle <= last; cycle++)
      if (calendar[cycle % CALENDAR_SIZE] == 0)
        free++;
    if (free == 0) begin
      pending_slotted[tag] = 1'b0;
      pending_ready[tag]   = first;
      window_full++;
      return;
    end
    choice = int'(pick(host_state, 0, free - 1));
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (calendar[cycle % CALENDAR_SIZE] == 0) begin
        if (choice == 0) begin
          calendar[cycle % CALENDAR_SIZE] = tag + 1;
          pending_slotted[tag] = 1'b1;
          pending_ready[tag]   = cycle;
          return;
        end
        choice--;
      end
    end
  endfunction

  function automatic void book(int tag, longint cycle);
    calendar[cycle % CALENDAR_SIZE] = tag + 1;
    pending_slotted[tag] = 1'b1;
    pending_ready[tag]   = cycle;
  endfunction

  // Lines of one read share their window, so their cycles are dealt out
  // again in the read's line order
  function automatic void order_read(int tag);
    longint     cycles [$];
    int         lines [$];
    logic [7:0] sibling;
    int         count;
    count = pending_lines[tag];
    for (int i = 0; i < count; i++) begin
      sibling = pending_read[tag] + 8'(i);
      if (pending_valid[sibling] && pending_slotted[sibling] && pending_read[sibling] == pending_read[tag]
          && pending_request[sibling] == pending_request[tag]) begin
        cycles.push_back(pending_ready[sibling]);
        lines.push_back(i);
      end
    end
    cycles.sort();
    if (host_line0_last && lines.size() != 0 && lines[0] == 0) begin
      void'(lines.pop_front());
      lines.push_back(0);
    end
    foreach (lines[k]) begin
      sibling = pending_read[tag] + 8'(lines[k]);
      book(int'(sibling), cycles[k]);
    end
  endfunction

  // Lines requested while the ring fills get a shorter window, because up to
  // four lines a cycle are requested then and the port returns one. The last
  // host_spare cycles of the window are taken only when the rest is full.
  function automatic void reserve_latest(int tag);
    longint first;
    longint last;
    longint aim;
    int     owner;
    first = pending_request[tag] + host_latency_min;
    last  = pending_request[tag] + (pending_request[tag] < host_fill_until ? FULL_FILL_LATENCY : host_latency_max);
    aim   = last - longint'(host_spare);
    for (longint cycle = aim; cycle >= first; cycle--) begin
      if (calendar[cycle % CALENDAR_SIZE] == 0) begin
        book(tag, cycle);
        return;
      end
    end
    for (longint cycle = aim + 1; cycle <= last; cycle++) begin
      if (calendar[cycle % CALENDAR_SIZE] == 0) begin
        book(tag, cycle);
        return;
      end
    end

    // Window taken: a line placed in it whose own window reaches a free cycle
    // before it moves there, because latest-first placement can fill a window
    // that an earliest-deadline order would not
    for (longint free_cycle = first - 1; free_cycle > core_cycle; free_cycle--) begin
      if (calendar[free_cycle % CALENDAR_SIZE] != 0)
        continue;
      for (longint cycle = first; cycle <= last; cycle++) begin
        owner = calendar_line(cycle);
        if (owner >= 0 && pending_request[owner] + host_latency_min <= free_cycle) begin
          book(owner, free_cycle);
          book(tag, cycle);
          order_read(owner);
          window_moves++;
          return;
        end
      end
    end
    pending_slotted[tag] = 1'b0;
    pending_ready[tag]   = first;
    window_full++;
  endfunction

  function automatic void take_request();
    int          lines;
    int          line;
    logic [7:0]  tag;
    lines = int'(req_lines) + 1;

    if (request_credits_held <= 0)
      fail($sformatf("request (tag %0d) without a request credit", req_tag));
    request_credits_held--;
    requests_since_reset++;
    requests_total++;
    request_lines[lines - 1]++;
    if (port_counted())
      window_requests[lines - 1]++;
    lines_requested += longint'(lines);

    // Scenario M1: returns wait until the 8th request has used the last grant
    if (core_rst_n && host_grant_check && requests_since_reset <= HOST_REQUEST_CREDITS) begin
      request_grants_withheld++;
      if (requests_since_reset == HOST_REQUEST_CREDITS) begin
        request_grants_owed += request_grants_withheld;
        request_grants_withheld = 0;
        grant_checks++;
      end
    end else if (core_rst_n) begin
      request_grants_owed++;
    end

    if (req_addr[5:0] != 6'd0)
      fail($sformatf("request address %h is not line aligned", req_addr));
    if (int'(req_addr[11:6]) + lines > 64)
      fail($sformatf("request of %0d lines at %h crosses a 4 KB page", lines, req_addr));
    if (limits_settled() && lines > limit_lines + 1)
      fail($sformatf("request of %0d lines with LIMIT_LINES %0d", lines, limit_lines));
    shape_request(lines);

    request_cycle = core_cycle;
    if (stray_tag >= 0 && req_tag == 8'(stray_tag)) begin
      if (grant_delay >= 0 && core_cycle - grant_cycle != grant_delay)
        fail($sformatf("request %0d cycles after its credit where %0d was measured", core_cycle - grant_cycle,
                       grant_delay));
      if (stray_taken)
        pending_garbage[stray_tag] = 1'b1;
      stray_tag = -1;
    end

    for (int i = 0; i < lines; i++) begin
      tag = req_tag + 8'(i);
      if (pending_valid[tag])
        fail($sformatf("tag %0d requested again while outstanding", tag));
      pending_garbage[tag] = pending_garbage[tag] && i == 0;
      pending_valid[tag]   = 1'b1;
      pending_address[tag] = req_addr + 64'(64 * i);
      pending_request[tag] = core_cycle;
      pending_held[tag]    = 1'b0;
      pending_read[tag]    = req_tag;
      pending_lines[tag]   = lines;
      tag_completed[tag]   = 1'b0;
      if (host_bank_aim) begin
        pending_ready[tag]   = core_cycle + draw_latency();
        pending_slotted[tag] = 1'b0;
      end else if (!host_latest) begin
        reserve_slot(int'(tag));
      end
      pending_count++;
      request_order.push_back(tag);
    end

    // The line reserved first takes the latest cycle, so line 0 is reserved
    // last to come first, or first to come last
    if (host_latest) begin
      for (int k = 0; k < lines; k++) begin
        line = host_line0_last ? (k == 0 ? 0 : lines - k) : lines - 1 - k;
        tag  = req_tag + 8'(line);
        reserve_latest(int'(tag));
      end
      order_read(int'(req_tag));
    end

    if (limits_settled() && pending_count > limit_tags)
      fail($sformatf("%0d lines outstanding with LIMIT_TAGS %0d", pending_count, limit_tags));
    next_tag = req_tag + 8'(lines);

    // Data line, list line, data line on consecutive tags
    if (stop_wanted > stop_made && stop_tag < 0 && tag_kind[req_tag] == KIND_DATA
        && tag_kind[req_tag - 8'd1] == KIND_LIST && pending_valid[req_tag - 8'd1]
        && tag_kind[req_tag - 8'd2] == KIND_DATA && pending_valid[req_tag - 8'd2]) begin
      stop_tag   = int'(8'(req_tag - 8'd2));
      stop_since = -1;
      pending_ready[stop_tag]   = 64'h7FFF_FFFF_FFFF_FFFF;
      pending_slotted[stop_tag] = 1'b0;
      pending_held[stop_tag]    = 1'b1;
    end
  endfunction

  function automatic void drop_pending();
    for (int tag = 0; tag < 256; tag++) begin
      if (pending_valid[tag])
        completions_abandoned++;
      pending_valid[tag]   = 1'b0;
      pending_garbage[tag] = 1'b0;
      tag_completed[tag]   = 1'b0;
    end
    foreach (calendar[i])
      calendar[i] = 0;
    pending_count = 0;
    request_order.delete();
    planned.delete();
    stop_tag    = -1;
    aim_holding = 1'b0;
    aim_paired  = 1'b0;
    aim_stop    = -1;
  endfunction

  // Line that owns this cycle of the calendar
  function automatic int calendar_line(longint send_cycle);
    int tag;
    tag = calendar[send_cycle % CALENDAR_SIZE] - 1;
    if (tag >= 0 && pending_valid[tag] && pending_slotted[tag] && pending_ready[tag] == send_cycle)
      return tag;
    return -1;
  endfunction

  // Lines past their cycle, or that found their window full, earliest
  // deadline first
  function automatic int backlog_line(longint send_cycle);
    int best;
    best = -1;
    for (int tag = 0; tag < 256; tag++)
      if (pending_valid[tag] && pending_ready[tag] < send_cycle + longint'(!pending_slotted[tag])
          && (best < 0 || pending_request[tag] < pending_request[best]))
        best = tag;
    return best;
  endfunction

  // Earliest-ready eligible line, optionally only in one bank
  function automatic int choose_line(longint send_cycle, bit bank_only, logic [1:0] bank, int exclude,
                                     bit data_only = 1'b0);
    int     best;
    int     start;
    int     tag;
    best  = -1;
    start = int'(pick(host_state, 0, 255));
    for (int i = 0; i < 256; i++) begin
      tag = (start + i) % 256;
      if (pending_valid[tag] && pending_ready[tag] <= send_cycle && tag != exclude
          && (!bank_only || tag[1:0] == bank) && (!data_only || tag_kind[tag] == KIND_DATA)
          && (aim_stop < 0 || 8'(tag - aim_stop) > 8'd1) && !(aim_seek_stop() && tag_kind[tag] == KIND_LIST))
        if (best < 0 || pending_ready[tag] < pending_ready[best])
          best = tag;
    end
    return best;
  endfunction

  function automatic int oldest_pending();
    while (request_order.size() != 0 && !pending_valid[request_order[0]])
      void'(request_order.pop_front());
    return request_order.size() != 0 ? int'(request_order[0]) : -1;
  endfunction

  // Before a paired burst list lines wait until one is kept for the stop
  function automatic bit aim_seek_stop();
    return host_bank_aim && aim_pair_next && !aim_paired && aim_stop < 0;
  endfunction

  // List line 4 to 7 slots behind the held one, with a data slot after it
  function automatic int find_stop(int head);
    logic [7:0] tag;
    int         allocated;
    allocated = int'(8'(next_tag - 8'(head)));
    if (allocated == 0)
      allocated = 256;
    for (int k = 4; k < 8; k++) begin
      tag = 8'(head + k);
      if (k + 1 >= allocated)
        return -1;
      if (tag_kind[tag] == KIND_LIST && pending_valid[tag] && tag_kind[tag + 8'd1] == KIND_DATA)
        return int'(tag);
    end
    return -1;
  endfunction

  // Lines between the held one and the stop go first, once the round trip allows
  function automatic int choose_before_stop(longint send_cycle, int head);
    logic [7:0] tag;
    for (tag = 8'(head + 1); tag != 8'(aim_stop); tag++)
      if (pending_valid[tag] && send_cycle - pending_request[tag] >= HOST_MIN_LATENCY)
        return int'(tag);
    return -1;
  endfunction

  // Candidate of each register cycle from the release on, while the head
  // passes done lines. Eight ring positions at most, so that read-path
  // credits and read-ahead metadata never hold a pass back. A stop at the
  // kept list line adds its cycles with the slot after it as the candidate.
  function automatic void plan_pairs(int head, longint send_cycle);
    logic [7:0] tag;
    logic [7:0] second;
    aim_cands.delete();
    aim_lines.delete();
    aim_paired      = 1'b1;
    aim_first       = send_cycle + 1;
    aim_stop_cycles = 0;
    aim_bursts++;
    tag = 8'(head);
    while (8'(tag - 8'(head)) < 8'd8) begin
      if (tag != 8'(head) && (tag == next_tag || pending_valid[tag] || !tag_completed[tag]))
        break;
      if (tag_kind[tag] == KIND_DATA) begin
        aim_cands.push_back(int'(tag));
        tag = tag + 8'd1;
      end else if (tag_kind[tag] == KIND_LIST) begin
        second = tag + 8'd1;
        if (second == next_tag || pending_valid[second] || !tag_completed[second]
            || tag_kind[second] != KIND_DATA || 8'(second - 8'(head)) >= 8'd8)
          break;
        aim_cands.push_back(int'(second));
        tag = tag + 8'd2;
      end else begin
        break;
      end
    end
    if (aim_stop >= 0 && tag == 8'(aim_stop)) begin
      aim_stop_cycles = AIM_STOP_CYCLES;
      aim_stops++;
    end else begin
      aim_stop = -1;
    end
  endfunction

  // Candidate at a position of the burst
  function automatic int aim_cand(int position);
    if (position < aim_cands.size())
      return aim_cands[position];
    if (position < aim_cands.size() + aim_stop_cycles)
      return (aim_stop + 1) % 256;
    return -1;
  endfunction

  // Write choice of the write bus replayed over a paired burst from the
  // lines sent, counting the cycles in which two or more pool lines are up
  // for one pick: clear of the candidate's bank, or waiting in it behind a
  // list slot with none clear and the completion register not clear either
  function automatic void count_pairs();
    int pool [$];
    int clear [$];
    int waiting [$];
    int line;
    int cand;
    int chosen;
    bit passing;
    bit data;
    bit in_pool;
    bit from_bank;
    bit line_clear;
    bit line_left;
    for (int i = 0; i < aim_cands.size() + aim_stop_cycles; i++) begin
      cand    = aim_cand(i);
      passing = i < aim_cands.size();
      line    = aim_lines.exists(aim_first + i) ? aim_lines[aim_first + i] : -1;
      data    = line >= 0 && tag_kind[8'(line)] == KIND_DATA;
      in_pool = 1'b0;
      foreach (pool[k])
        if (pool[k] == cand)
          in_pool = 1'b1;
      from_bank  = passing && !(data && line == cand) && !in_pool;
      clear      = pool.find(entry) with (entry % 4 != cand % 4);
      waiting    = pool.find(entry) with (entry != cand);
      line_clear = line >= 0 && line % 4 != cand % 4;
      if (clear.size() >= 2)
        aim_pairs_clear++;
      if (!passing && clear.size() == 0 && !line_clear && waiting.size() >= 2)
        aim_pairs_behind_list++;

      // Priorities 1 to 3, the last cancelled by a head read at its bank
      chosen    = -1;
      line_left = passing && line == cand;
      if (clear.size() != 0)
        chosen = clear[0];
      else if (line_clear)
        line_left = 1'b1;
      else if (waiting.size() != 0 && !from_bank)
        chosen = waiting[0];
      else if (waiting.size() == 0 && line >= 0 && line != cand && !from_bank)
        line_left = 1'b1;
      pool = pool.find(entry) with (entry != chosen && !(passing && entry == cand));
      if (data && !line_left)
        pool.push_back(line);
    end
    aim_paired = 1'b0;
    aim_stop   = -1;
  endfunction

  // Hold the oldest line back so that a run of done lines builds up behind it,
  // then release it and aim each following completion at the bank that the head
  // reads in that cycle. The pipeline offset is unknown, so it is swept.
  function automatic int choose_aimed(longint send_cycle);
    int         oldest;
    int         tag;
    int         position;
    logic [7:0] head;
    if (aim_paired && send_cycle + 1 - aim_first >= longint'(aim_cands.size() + aim_stop_cycles))
      count_pairs();
    oldest = oldest_pending();
    if (aim_pair_next && !aim_paired && aim_stop < 0 && oldest >= 0)
      aim_stop = find_stop(oldest);
    if (oldest >= 0 && pending_ready[oldest] <= send_cycle) begin
      if (!aim_holding) begin
        aim_holding    = 1'b1;
        aim_hold_start = send_cycle;
      end
      if (send_cycle - aim_hold_start >= AIM_HOLD_CYCLES) begin
        aim_holding = 1'b0;
        aim_burst   = send_cycle;
        aim_head    = 8'(oldest);
        aim_offset  = 2'(pick(host_state, 0, 3));
        if (aim_pair_next)
          plan_pairs(oldest, send_cycle);
        aim_pair_next = !aim_pair_next;
        return oldest;
      end

      // The pool drains before a paired burst, so that it starts empty
      if (aim_pair_next && send_cycle - aim_hold_start >= AIM_HOLD_CYCLES - AIM_QUIET_CYCLES)
        return -1;
      if (aim_stop >= 0 && !aim_paired) begin
        tag = choose_before_stop(send_cycle, oldest);
        if (tag >= 0)
          return tag;
      end
    end

    // Odd positions aim at the bank that the head reads in the line's
    // register cycle, even ones at the bank that it reads a cycle later
    if (aim_paired) begin
      position = int'(send_cycle + 1 - aim_first);
      if (position >= 1 && aim_cand(position + 1 - position % 2) >= 0
          && (position < aim_cands.size() || pick(host_state, 0, 1) == 0)) begin
        head = 8'(aim_cand(position + 1 - position % 2));
        tag  = choose_line(send_cycle, 1'b1, head[1:0], -1, 1'b1);
        if (tag >= 0) begin
          aim_hits++;
          return tag;
        end
      end

      // At the stop the pool lines wait behind lines of other banks, which
      // reload the free entries, and are written in the cycles without one.
      // The last cycles of the stop send nothing.
      if (position >= aim_cands.size() && aim_cand(position) >= 0) begin
        head = 8'(aim_cand(position)) + 8'(pick(host_state, 1, 3));
        if (position < aim_cands.size() + aim_stop_cycles - AIM_DRAIN_CYCLES && pick(host_state, 0, 3) != 0)
          return choose_line(send_cycle, 1'b1, head[1:0], -1, 1'b1);
        return -1;
      end
      return choose_line(send_cycle, 1'b0, 2'd0, -1);
    end

    if (send_cycle - aim_burst <= 64) begin
      head = aim_head + 8'(send_cycle - aim_burst) + 8'(aim_offset);
      tag  = choose_line(send_cycle, 1'b1, head[1:0], aim_holding ? oldest : -1);
      if (tag >= 0) begin
        aim_hits++;
        return tag;
      end
    end
    return choose_line(send_cycle, 1'b0, 2'd0, aim_holding ? oldest : -1);
  endfunction

  // A duplicate names a tag that the host completed and that lies between 8 and
  // 128 positions behind the newest request, so the ring cannot have reused it
  function automatic int choose_duplicate();
    int         start;
    logic [7:0] tag;
    logic [7:0] distance;
    start = int'(pick(host_state, 0, 255));
    for (int i = 0; i < 256; i++) begin
      tag      = 8'(start + i);
      distance = next_tag - 8'd1 - tag;
      if (!pending_valid[tag] && tag_completed[tag] && distance >= 8 && distance <= 128)
        return int'(tag);
    end
    return -1;
  endfunction

  // Scenario M4: the head waits at the line just sent, with done lines behind
  // it. Duplicates of those lines are timed to reach the completion register
  // in the cycle that the head can pass their tag, or one cycle before. The
  // head passes at most one data or empty slot a cycle, a list slot only with
  // the slot after it, so no tag can be released and allocated again before
  // its duplicate is looked up.
  function automatic void plan_burst(int head, longint send_cycle);
    longint     pass;
    longint     when;
    longint     last_when;
    bit         list_alone;
    logic [7:0] tag;
    int         made;
    pass       = send_cycle + 1;
    list_alone = tag_kind[8'(head)] == KIND_LIST;
    last_when  = send_cycle;
    made       = 0;
    tag        = 8'(head);
    for (int k = 1; k < 8; k++) begin
      tag = tag + 8'd1;
      if (tag == next_tag || pending_valid[tag] || !tag_completed[tag])
        break;
      if (list_alone && tag_kind[tag] != KIND_LIST) begin
        list_alone = 1'b0;
      end else begin
        pass++;
        list_alone = tag_kind[tag] == KIND_LIST;
      end
      when = pass - pick(host_state, 0, 1);
      if (when <= last_when)
        when = last_when + 1;
      if (when > pass)
        continue;
      planned.push_back('{cycle: when, tag: int'(tag), line_data: 1'b0, data: '0});
      last_when = when;
      made++;
    end
    if (made == 0)
      planned.push_back('{cycle: send_cycle + 1, tag: head, line_data: 1'b0, data: '0});
    burst_made++;
  endfunction

  function automatic logic [511:0] garbage_line();
    logic [511:0] garbage;
    for (int k = 0; k < 8; k++)
      garbage[64 * k +: 64] = step(host_state);
    return garbage;
  endfunction

  function automatic logic [511:0] idle_line();
    logic [511:0] line;
    for (int k = 0; k < 8; k++)
      line[64 * k +: 64] = step(idle_state);
    return line;
  endfunction

  function automatic void send_line(int tag, longint send_cycle, bit in_reset);
    int    latency;
    string cause;
    latency = int'(send_cycle - pending_request[tag]);
    if (latency < HOST_MIN_LATENCY)
      fail($sformatf("host round trip of %0d cycles on tag %0d", latency, tag));
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > host_latency_max && !in_reset) begin
      if (pending_held[tag])
        late_held++;
      else
        late_missed++;
      if (pending_held[tag])
        cause = "held for a completion credit";
      else
        cause = "with no free port cycle in its window";
      if (host_strict)
        fail($sformatf("line of tag %0d returned %0d cycles after its request, %s", tag, latency, cause));
    end
    if (window_start >= 0 && !window_done && latency > window_latency)
      window_latency = latency;
    cpl_valid <= 1'b1;
    cpl_tag   <= 8'(tag);
    cpl_data  <= pending_garbage[tag] ? garbage_line() : memory.read_line(pending_address[tag][63:6]);
    if (pending_address[tag][63:6] == probe_line)
      probe_cpl_cycle = send_cycle;
    pending_valid[tag]   = 1'b0;
    pending_garbage[tag] = 1'b0;
    tag_completed[tag]   = 1'b1;
    pending_count--;
    completions_sent++;
    if (in_reset)
      completions_in_reset++;
    else
      completions_since_reset++;
  endfunction

  function automatic void send_injected(int tag, logic [511:0] data);
    cpl_valid <= 1'b1;
    cpl_tag   <= 8'(tag);
    cpl_data  <= data;
    strays_since_reset++;
    strays_total++;
  endfunction

  // Completions planned for an exact cycle go then or never
  function automatic bit send_planned(longint send_cycle);
    planned_t entry;
    while (planned.size() != 0 && planned[0].cycle < send_cycle)
      void'(planned.pop_front());
    if (planned.size() == 0 || planned[0].cycle != send_cycle)
      return 1'b0;
    entry = planned.pop_front();
    if (entry.cycle == stray_cycle)
      stray_placed++;
    else
      burst_dups++;
    send_injected(entry.tag, entry.line_data ? entry.data : garbage_line());
    return 1'b1;
  endfunction

  // A stray one cycle before the request is taken as the line, so it carries
  // the line's data and the real completion carries garbage. Two cycles
  // before, it is dropped, so it carries garbage.
  function automatic void plan_stray();
    if (stray_lead == 0 || grant_delay < 0 || shape_lists.size() != 0 || shape_records.size() == 0
        || shape_records[0].empty || grant_delay - stray_lead < 1)
      return;
    stray_tag   = int'(next_tag);
    stray_cycle = grant_cycle + grant_delay - longint'(stray_lead);
    stray_taken = stray_lead == 1;
    planned.push_back('{cycle: stray_cycle, tag: stray_tag, line_data: stray_taken,
                        data: memory.read_line(shape_records[0].line)});
    stray_lead = 0;
    stray_trials++;
  endfunction

  // The held line goes after the settle time as the oldest line with both
  // lines behind it done, so that the head waits at it with read-ahead and
  // read credits full
  function automatic bit stop_release(longint send_cycle, bit free_send);
    logic [7:0] list_tag;
    logic [7:0] data_tag;
    if (stop_tag < 0)
      return 1'b0;
    list_tag = 8'(stop_tag) + 8'd1;
    data_tag = 8'(stop_tag) + 8'd2;
    if (oldest_pending() != stop_tag || pending_valid[list_tag] || pending_valid[data_tag]) begin
      stop_since = -1;
      return 1'b0;
    end
    if (stop_since < 0)
      stop_since = send_cycle;
    if (send_cycle - stop_since < STOP_SETTLE_CYCLES || free_send || !core_rst_n || completion_credits < 2
        || planned.size() != 0)
      return 1'b0;
    planned.push_back('{cycle: send_cycle + 1, tag: int'(data_tag), line_data: 1'b1,
                        data: ~memory.read_line(pending_address[data_tag][63:6])});
    stop_made++;
    return 1'b1;
  endfunction

  // Port use is counted over the rate window where a run has one
  function automatic bit port_counted();
    if (window_open_cycle >= 0)
      return core_cycle >= window_open_cycle && core_cycle < window_open_cycle + window_cycles;
    return window_after_beats < 0 || (window_start >= 0 && !window_done);
  endfunction

  function automatic void host_send();
    longint send_cycle;
    bit     free_send;
    int     tag;
    int     owner;
    int     head;
    int     duplicate;
    bit     injected;

    send_cycle = core_cycle + 1;
    free_send  = core_closed();
    owner      = calendar_line(send_cycle);
    calendar[send_cycle % CALENDAR_SIZE] = 0;

    if (!core_powered)
      return;
    if (!free_send && (!core_live() || completion_credits == 0)) begin
      if (owner >= 0)
        pending_held[owner] = 1'b1;
      if (core_rst_n && completion_credits == 0 && port_counted()
          && (owner >= 0 || backlog_line(send_cycle) >= 0 || choose_line(send_cycle, 1'b0, 2'd0, -1) >= 0))
        port_credit_stalls++;
      return;
    end

    // Injected completions never go out while the core is in reset, and the
    // line that owned the cycle counts as held
    if (core_rst_n) begin
      injected  = send_planned(send_cycle);
      duplicate = dup_wanted > dup_sent ? choose_duplicate() : -1;
      if (!injected && stray_wanted > stray_sent) begin
        do
          tag = int'(pick(host_state, 0, 255));
        while (pending_valid[tag]);
        send_injected(tag, garbage_line());
        stray_sent++;
        injected = 1'b1;
      end else if (!injected && duplicate >= 0) begin
        send_injected(duplicate, garbage_line());
        dup_sent++;
        injected = 1'b1;
      end else if (!injected && sweep_tag < 256) begin
        send_injected(sweep_tag, garbage_line());
        sweep_tag++;
        injected = 1'b1;
      end
      if (injected) begin
        if (owner >= 0)
          pending_held[owner] = 1'b1;
        completion_credits--;
        return;
      end
    end

    if (stop_release(send_cycle, free_send)) begin
      tag      = stop_tag;
      stop_tag = -1;
      if (owner >= 0 && owner != tag) begin
        pending_slotted[owner] = 1'b0;
        pending_ready[owner]   = send_cycle;
      end
    end else if (host_bank_aim && !free_send)
      tag = choose_aimed(send_cycle);
    else if (host_bank_aim)
      tag = choose_line(send_cycle, 1'b0, 2'd0, -1);
    else begin
      // Earliest deadline first: a line held past its own cycle goes ahead of
      // the cycle's owner, which falls back to the backlog with its window.
      tag = backlog_line(send_cycle);
      if (owner >= 0 && (tag < 0 || pending_request[owner] <= pending_request[tag]))
        tag = owner;
      else if (owner >= 0) begin
        pending_slotted[owner] = 1'b0;
        pending_ready[owner]   = send_cycle;
      end
    end
    if (tag < 0) begin
      if (core_rst_n && port_counted())
        port_empty_cycles++;
      return;
    end
    if (core_rst_n && port_counted()) begin
      port_sent_cycles++;
      if (tag_kind[tag] == KIND_LIST)
        port_list_cycles++;
    end

    head = oldest_pending();
    if (aim_paired)
      aim_lines[send_cycle + 1] = tag;
    send_line(tag, send_cycle, free_send);
    if (core_rst_n && !free_send && tag == head && burst_wanted > burst_made)
      plan_burst(tag, send_cycle);
    if (!free_send)
      completion_credits--;
    if (completion_credits < 0)
      fail("completion sent without a completion credit");
  endfunction

  // Random values go on the completion bus in every cycle without a
  // completion, so a stale copy of the last line never hides a completion
  // register that loads while cpl_valid is low.
  always @(posedge core_clk) begin : host
    cpl_valid  <= 1'b0;
    cpl_tag    <= 8'(step(idle_state));
    cpl_data   <= idle_line();
    req_credit <= 1'b0;

    // Host side of the core reset
    if (core_closed()) begin
      request_credits_held    = 0;
      request_grants_owed     = 0;
      request_grants_withheld = 0;
      completion_credits      = 0;
    end
    if (core_release_edge()) begin
      drop_pending();
      shape_flush();
      next_tag                = '0;
      request_credits_held    = 0;
      request_grants_owed     = HOST_REQUEST_CREDITS;
      request_grants_withheld = 0;
      completion_credits      = 0;
      credit_pulses           = 0;
      credit_first_edge       = -1;
      credit_count_checked    = 1'b0;
      requests_since_reset    = 0;
      strays_since_reset      = 0;
      completions_since_reset = 0;
      core_release_cycle      = core_cycle;
    end

    // Request port
    if (req_valid && core_live())
      take_request();
    else if (req_valid && core_closed())
      fail("req_valid while the core domain is in reset");

    // Completion credits. Scenario M2: exactly 5 pulses after each core reset
    // before any completion, the first no earlier than the domain's first
    // cycle out of reset.
    if (cpl_credit && core_closed())
      fail("cpl_credit while the core domain is in reset");
    if (cpl_credit && core_live()) begin
      completion_credits++;
      if (completion_credits > COMPLETION_CREDITS)
        fail($sformatf("host holds %0d completion credits", completion_credits));
      if (core_rst_n) begin
        credit_pulses++;
        if (credit_first_edge < 0) begin
          credit_first_edge = core_high_edges + 1;
          if (credit_first_edge < CREDIT_FIRST_EDGE || credit_first_edge > CREDIT_FIRST_EDGE + 1)
            fail($sformatf("first cpl_credit pulse after the core reset seen at edge %0d", credit_first_edge));
        end
      end
    end
    if (core_rst_n && core_powered && !credit_count_checked
        && (core_high_edges + 1 >= CREDIT_COUNT_EDGE || completions_since_reset != 0)) begin
      if (credit_pulses != COMPLETION_CREDITS)
        fail($sformatf("%0d cpl_credit pulses after the core reset before any completion", credit_pulses));
      credit_count_checked = 1'b1;
      credit_count_checks++;
    end

    // Request credits: the pulse of the last cycle was taken at this edge.
    // Scenario M1: grants start in the cycle after the first cpl_credit pulse.
    if (core_rst_n && core_powered) begin
      if (req_credit)
        request_credits_held++;
      if (credit_pulses != 0 && request_grants_owed > 0 && (!host_hold_grants || grant_now > 0)) begin
        req_credit <= 1'b1;
        request_grants_owed--;
        grant_cycle = core_cycle + 1;
        if (grant_now > 0)
          grant_now--;
        plan_stray();
      end
      if (host_grant_check && requests_since_reset < HOST_REQUEST_CREDITS
          && core_high_edges > GRANT_CHECK_CYCLES && (job_queue.size() != 0 || desc_offering))
        fail($sformatf("%0d requests after the core reset with %0d request credits granted", requests_since_reset,
                       HOST_REQUEST_CREDITS));
    end

    host_send();
  end

  // ---------------------------------------------------------------------------
  // Job generation
  // ---------------------------------------------------------------------------

  typedef enum int {
    FEED_NONE,
    FEED_WORKLOAD,
    FEED_ADJACENT,
    FEED_MIXED,
    FEED_JOBS16,
    FEED_SMALL,
    FEED_LARGE,
    FEED_SINGLE
  } feed_t;

  feed_t       feed_kind   = FEED_NONE;
  job_t        job_queue [$];
  logic [15:0] next_job_id = '0;
  logic [63:0] list_cursor = 64'h0000_2000_0000_0000;
  longint      jobs_made   = 0;
  logic [63:0] chain_end   = '0;

  // Lists never share a 4 KB page, and the data of every job lies 8 GB or more
  // above every list, so placing a list never changes bytes of a job in flight.
  // Rate runs place each list on a line boundary, because a list that starts
  // inside a line costs one more list read a job and full rate assumes none.
  function automatic logic [63:0] take_list_space(int count, bit line_aligned = 1'b0);
    logic [63:0] base;
    if (line_aligned)
      base = list_cursor + 64'(64 * pick(gen_state, 0, 7));
    else
      base = list_cursor + 64'(8 * pick(gen_state, 0, 63));
    list_cursor = list_cursor + 64'(4096 * ((8 * count + 512 + 4095) / 4096));
    return base;
  endfunction

  function automatic logic [63:0] data_region(logic [63:0] base);
    return {base[63:12], 12'd0} + 64'h0000_0002_0000_0000;
  endfunction

  function automatic logic [63:0] entry_at(logic [63:0] base, logic [63:0] address, int length);
    logic [63:0] displacement;
    displacement = address - {base[63:3], 3'd0};
    if (displacement[63:48] != 16'd0)
      fail($sformatf("bench: displacement %h does not fit 48 bits", displacement));
    return list_entry(displacement[47:0], 16'(length));
  endfunction

  function automatic void queue_job(logic [63:0] base, logic [63:0] entries[$]);
    job_t job;
    memory.place_list(base, entries);
    job.base     = base;
    job.count    = 32'(entries.size());
    job.id       = next_job_id;
    job.reserved = 16'(step(gen_state));
    next_job_id  = next_job_id + 16'd1;
    job_queue.push_back(job);
    jobs_made++;
  endfunction

  function automatic void make_job(feed_t kind);
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] region;
    logic [63:0] address;
    logic [63:0] previous_end;
    longint      line;
    longint      previous_line;
    int          count;
    int          length;
    int          run_left;
    int          choice;

    // Empty jobs right behind jobs with bytes, so that empty tags fall on
    // every ring position
    if ((kind == FEED_MIXED || kind == FEED_SMALL) && pick(gen_state, 0, 99) < 8) begin
      count = int'(pick(gen_state, 0, 3));
      base  = take_list_space(count);
      for (int i = 0; i < count; i++)
        entries.push_back(list_entry(48'(pick(gen_state, 0, 1 << 20)), 16'd0));
      queue_job(base, entries);
      return;
    end

    case (kind)
      FEED_MIXED: count = int'(pick(gen_state, 1, 40));
      FEED_JOBS16: count = 16;
      FEED_LARGE: count = int'(pick(gen_state, 4, 24));
      FEED_SINGLE: count = 1;
      default: count = 64;
    endcase
    base          = take_list_space(count, kind inside {FEED_WORKLOAD, FEED_JOBS16, FEED_ADJACENT});
    region        = data_region(base);
    previous_line = -8;
    previous_end  = region;
    run_left      = 0;

    for (int i = 0; i < count; i++) begin
      case (kind)
        FEED_WORKLOAD, FEED_JOBS16: begin
          do
            line = pick(gen_state, 0, (1 << 24) - 1);
          while (line >= previous_line - 1 && line <= previous_line + 1);
          previous_line = line;
          entries.push_back(entry_at(base, region + 64'(line * 64), 64));
        end
        FEED_ADJACENT: begin
          if (run_left == 0) begin
            line     = pick(gen_state, 0, (1 << 24) - 1);
            run_left = int'(pick(gen_state, 2, 40));
          end else begin
            line = previous_line + 1;
          end
          run_left--;
          previous_line = line;
          entries.push_back(entry_at(base, region + 64'(line * 64), 64));
        end
        FEED_MIXED: begin
          choice = int'(pick(gen_state, 0, 99));
          if (choice < 15)
            length = int'(pick(gen_state, 1, 64));
          else if (choice < 85)
            length = int'(pick(gen_state, 65, 600));
          else
            length = int'(pick(gen_state, 1, 600));
          choice = int'(pick(gen_state, 0, 99));
          if (i > 0 && choice < 35)
            address = previous_end;
          else if (i > 0 && choice < 55)
            address = previous_end + 64'(pick(gen_state, 0, 100));
          else
            address = region + 64'(pick(gen_state, 0, (1 << 30) - 1));
          previous_end = address + 64'(length);
          entries.push_back(entry_at(base, address, length));
        end
        FEED_SMALL: begin
          length = int'(pick(gen_state, 1, 32));
          if (i == 0 || pick(gen_state, 0, 9) == 0)
            address = region + 64'(pick(gen_state, 0, (1 << 30) - 1));
          else
            address = previous_end + 64'(pick(gen_state, 0, 16));
          previous_end = address + 64'(length);
          entries.push_back(entry_at(base, address, length));
        end
        FEED_LARGE: begin
          choice = int'(pick(gen_state, 0, 99));
          if (choice < 60) begin
            length  = int'(pick(gen_state, 100, 600));
            address = (i == 0) ? region + 64'(pick(gen_state, 0, (1 << 30) - 1)) : previous_end;
          end else if (choice < 85) begin
            length  = int'(pick(gen_state, 1000, 4000));
            address = region + 64'(pick(gen_state, 0, (1 << 30) - 1));
          end else begin
            length  = int'(pick(gen_state, 64, 600));
            address = region + 64'(pick(gen_state, 0, (1 << 30) - 1));
          end
          previous_end = address + 64'(length);
          entries.push_back(entry_at(base, address, length));
        end
        FEED_SINGLE: begin
          length  = int'(pick(gen_state, 1, 64));
          address = region + 64'(pick(gen_state, 0, (1 << 30) - 1));
          entries.push_back(entry_at(base, address, length));
        end
        default: ;
      endcase
    end

    // A job often starts where the last one ended, in the same line or the
    // next, which the merge rules never join across jobs
    if ((kind == FEED_MIXED || kind == FEED_SMALL || kind == FEED_ADJACENT) && pick(gen_state, 0, 99) < 30
        && chain_end - {base[63:3], 3'd0} < 64'h0000_4000_0000_0000)
      entries[0] = entry_at(base, chain_end, int'(entries[0][63:48]));
    chain_end = {base[63:3], 3'd0} + {16'd0, entries[count - 1][47:0]} + 64'(entries[count - 1][63:48]);
    queue_job(base, entries);
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor driver
  // ---------------------------------------------------------------------------

  longint desc_gap_max           = 0;
  int     desc_gap_left          = 0;
  bit     desc_offering          = 1'b0;
  longint jobs_accepted          = 0;
  longint misaligned_since_reset = 0;
  longint misaligned_total       = 0;
  longint exit_offer_cycle       = -1;
  longint exit_cycles_worst      = 0;
  longint exit_offers            = 0;

  always @(posedge core_clk) begin : driver
    job_t job;

    if (desc_valid && desc_ready && core_live()) begin
      job = job_queue.pop_front();
      model.push_job(job);
      shape_accept(job);
      jobs_accepted++;
      if (job.base[2:0] != 3'd0) begin
        misaligned_since_reset++;
        misaligned_total++;
      end
      if (exit_offer_cycle >= 0) begin
        if (core_cycle - exit_offer_cycle > exit_cycles_worst)
          exit_cycles_worst = core_cycle - exit_offer_cycle;
        exit_offer_cycle = -1;
      end
      desc_valid    <= 1'b0;
      desc_offering  = 1'b0;
    end else if (desc_ready && core_closed()) begin
      fail("desc_ready while the core domain is in reset");
    end

    if (core_release_edge()) begin
      misaligned_since_reset = 0;
      exit_offer_cycle = desc_offering ? core_cycle : -1;
      if (desc_offering)
        exit_offers++;
    end
    if (exit_offer_cycle >= 0 && core_cycle - exit_offer_cycle > EXIT_EDGES)
      fail($sformatf("descriptor offered as the core reset ended not taken in %0d cycles", EXIT_EDGES));

    if (feed_kind != FEED_NONE && job_queue.size() < 4)
      make_job(feed_kind);

    if (!desc_offering && core_powered) begin
      if (desc_gap_left > 0) begin
        desc_gap_left--;
      end else if (job_queue.size() != 0) begin
        desc_valid    <= 1'b1;
        desc_data     <= descriptor(job_queue[0]);
        desc_offering  = 1'b1;
        desc_gap_left  = int'(pick(gen_state, 0, desc_gap_max));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream checker
  // ---------------------------------------------------------------------------

  int     ready_mode     = 0;
  longint ready_percent  = 100;
  int     ready_run_left = 0;

  longint beats_since_reset  = 0;
  longint jobs_since_reset   = 0;
  longint beats_total        = 0;
  longint blocks_total       = 0;
  longint last_progress      = 0;

  bit           hold_valid = 1'b0;
  logic [511:0] hold_data;
  logic [6:0]   hold_bytes;
  logic         hold_last;
  logic [15:0]  hold_job;

  logic [15:0] probe_job        = '0;
  bit          probe_armed      = 1'b0;
  longint      probe_beat_cycle = -1;

  function automatic void check_beat();
    beat_t want;
    int    first;
    if (model.expected.size() == 0)
      fail($sformatf("beat of job %h (%0d bytes) with no job outstanding", stream_job, stream_bytes));
    want = model.expected.pop_front();
    if (stream_job != want.job || stream_bytes != want.bytes || stream_last != want.last
        || stream_data != want.data) begin
      first = -1;
      for (int k = 63; k >= 0; k--)
        if (stream_data[8 * k +: 8] != want.data[8 * k +: 8])
          first = k;
      fail($sformatf("beat %0d of job %h: got job %h bytes %0d last %0d, expected bytes %0d last %0d, first wrong byte %0d (got %h, expected %h)",
                     want.number, want.job, stream_job, stream_bytes, stream_last, want.bytes, want.last,
                     first, first >= 0 ? stream_data[8 * first +: 8] : 8'h0,
                     first >= 0 ? want.data[8 * first +: 8] : 8'h0));
    end

    beats_since_reset++;
    beats_total++;
    blocks_total += longint'(want.blocks);
    if (want.last)
      jobs_since_reset++;
    last_progress = core_cycle;

    if (probe_armed && stream_job == probe_job && probe_beat_cycle < 0)
      probe_beat_cycle = core_cycle;

    if (window_start < 0 && window_after_beats >= 0 && beats_total >= window_after_beats) begin
      window_start      = core_cycle;
      window_start_time = $realtime;
    end else if (window_start >= 0 && !window_done) begin
      window_beats++;
      window_blocks += longint'(want.blocks);
    end
  endfunction

  always @(posedge core_clk) begin : stream_check
    if (core_release_edge()) begin
      model.flush();
      beats_since_reset = 0;
      jobs_since_reset  = 0;
      last_progress     = core_cycle;
      hold_valid        = 1'b0;
    end

    if (stream_valid && core_live()) begin
      if (stream_bytes > 7'd64)
        fail($sformatf("stream_bytes %0d", stream_bytes));
      if (!stream_last && stream_bytes != 7'd64)
        fail($sformatf("stream_bytes %0d on a beat that is not last", stream_bytes));
    end

    // A beat that waits for stream_ready stays as it is
    if (hold_valid && core_rst_n) begin
      if (!stream_valid)
        fail("stream_valid fell before the beat was taken");
      else if (stream_data != hold_data || stream_bytes != hold_bytes || stream_last != hold_last
               || stream_job != hold_job)
        fail("beat changed while stream_ready was low");
    end
    hold_valid = stream_valid && !stream_ready && core_rst_n && core_powered;
    hold_data  = stream_data;
    hold_bytes = stream_bytes;
    hold_last  = stream_last;
    hold_job   = stream_job;

    if (window_start < 0 && window_open_cycle >= 0 && core_cycle >= window_open_cycle) begin
      window_start      = core_cycle - 1;
      window_start_time = $realtime;
    end

    if (stream_valid && stream_ready && core_live())
      check_beat();
    else if (stream_valid && core_closed())
      fail("stream_valid while the core domain is in reset");

    if (window_start >= 0 && !window_done && core_cycle - window_start >= window_cycles) begin
      window_done     = 1'b1;
      window_end_time = $realtime;
    end

    if (model.expected.size() == 0 && job_queue.size() == 0)
      last_progress = core_cycle;
    if (!core_rst_n)
      last_progress = core_cycle;
    if (core_cycle - last_progress > HANG_CYCLES)
      fail($sformatf("no beat for %0d cycles with %0d beats and %0d jobs outstanding (hang)",
                     HANG_CYCLES, model.expected.size(), job_queue.size()));

    case (ready_mode)
      0: stream_ready <= 1'b1;
      1: stream_ready <= pick(ready_state, 0, 99) < ready_percent;
      default: begin
        if (ready_run_left == 0) begin
          ready_run_left = int'(pick(ready_state, 1, 40));
          stream_ready  <= !stream_ready;
        end else begin
          ready_run_left--;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  bit ahb_read_phase = 1'b0;
  bit ahb_any_phase  = 1'b0;

  // Bus monitor: hrdata is zero outside a read data phase, hresp is low outside
  // a data phase, and hreadyout is low while the fabric domain is in reset
  always @(posedge fabric_clk) begin : ahb_monitor
    if (fabric_closed()) begin
      if (ahb_hreadyout)
        fail("ahb_hreadyout while the fabric domain is in reset");
      ahb_read_phase = 1'b0;
      ahb_any_phase  = 1'b0;
    end else if (fabric_powered && fabric_rst_n) begin
      if (!ahb_read_phase && ahb_hrdata != 32'd0)
        fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
      if (!ahb_any_phase && ahb_hresp)
        fail("ahb_hresp outside a data phase");
      if (ahb_hreadyout) begin
        ahb_any_phase  = ahb_hsel && ahb_htrans[1];
        ahb_read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
      end
    end
  end

  // Bus signals are sampled at a fabric edge and driven with blocking
  // assignments 50 ps after it. Verilator can commit a nonblocking assignment
  // made by a resumed initial process only at its next active time step, which
  // may be the very edge meant to sample it.
  bit          ahb_ready_seen = 1'b0;
  bit          ahb_resp_seen  = 1'b0;
  logic [31:0] ahb_rdata_seen = '0;

  task automatic fabric_tick();
    @(posedge fabric_clk);
    ahb_ready_seen = ahb_hreadyout;
    ahb_resp_seen  = ahb_hresp;
    ahb_rdata_seen = ahb_hrdata;
    #(0.05);
  endtask

  task automatic ahb_wait_ready(output bit error_first);
    int waited;
    waited      = 0;
    error_first = 1'b0;
    do begin
      fabric_tick();
      if (!ahb_ready_seen && ahb_resp_seen)
        error_first = 1'b1;
      waited++;
      if (waited > AHB_WAIT_LIMIT && fabric_rst_n && fabric_high_edges > EXIT_EDGES)
        fail("AHB transfer not completed (hreadyout stuck low)");
    end while (!ahb_ready_seen);
  endtask

  // One transfer: address phase, then data phase. An ERROR response must take
  // its two cycles; whether it was due is judged by the caller.
  task automatic ahb_access(input bit select, input bit write, input logic [11:0] address,
                            input logic [2:0] size, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    bit error_first;
    fabric_tick();
    ahb_hsel   = select;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_wait_ready(error_first);

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = '0;
    ahb_hwdata = write ? write_data : 32'd0;
    ahb_wait_ready(error_first);
    read_data = ahb_rdata_seen;
    error     = ahb_resp_seen;
    if (error && !error_first)
      fail($sformatf("ERROR response at %h without its first cycle", address));
    if (!error && error_first)
      fail($sformatf("first ERROR cycle at %h ended with OKAY", address));
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(1'b1, 1'b0, address, 3'd2, 32'd0, value, error);
    if (error)
      fail($sformatf("ERROR response to a word read at %h", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    ahb_access(1'b1, 1'b1, address, 3'd2, value, unused, error);
    if (error)
      fail($sformatf("ERROR response to a word write at %h", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] value;
    bit          error;
    ahb_access(1'b1, write, address, size, 32'h0000_0009, value, error);
    if (!error)
      fail($sformatf("no ERROR response to %s at %h size %0d", write ? "write" : "read", address, size));
  endtask

  // The request checks pause from the first write until the core has taken
  // both values
  task automatic write_limits(input int tags, input int lines);
    limit_write_settle = 64'h7FFF_FFFF_FFFF_FFFF;
    shape_loosen();
    ahb_write(REG_LIMIT_TAGS, 32'(tags));
    ahb_write(REG_LIMIT_LINES, 32'(lines));
    limit_tags         = tags < 1 ? 1 : (tags > 256 ? 256 : tags);
    limit_lines        = lines & 3;
    limit_write_settle = core_cycle + longint'($ceil(real'(LIMIT_WRITE_FABRIC) * fabric_period / core_period)) + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------

  // The input falls at a random point of a cycle and rises at the same point
  // after the given number of edges, plus 10 ps, so its length is just over the
  // minimum.
  task automatic pulse_core_reset(input int cycles);
    real phase;
    phase = core_period * real'(pick(test_state, 5, 80)) / 100.0;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(phase + 0.01);
    core_rst_n = 1'b1;
  endtask

  longint error_stray_mark      = 0;
  longint error_misaligned_mark = 0;

  task automatic pulse_fabric_reset(input int cycles, input bit offer_read);
    real         phase;
    logic [31:0] value;
    phase = fabric_period * real'(pick(test_state, 5, 80)) / 100.0;
    @(posedge fabric_clk);
    #(phase);
    fabric_rst_n        = 1'b0;
    fabric_limits_reset = 1'b1;
    limit_tags          = 256;
    limit_lines         = 3;
    shape_loosen();
    repeat (cycles) @(posedge fabric_clk);
    #(phase + 0.01);
    fabric_rst_n = 1'b1;
    error_stray_mark      = strays_total;
    error_misaligned_mark = misaligned_total;
    if (offer_read)
      ahb_expect(REG_ID, ID_VALUE, "first read after the fabric reset");
    limit_write_settle  = core_cycle + LIMIT_SETTLE_CYCLES;
    fabric_limits_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run helpers
  // ---------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_beats(input longint count);
    longint target;
    target = beats_total + count;
    while (beats_total < target)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (job_queue.size() != 0 || desc_offering || model.expected.size() != 0 || pending_count != 0)
      @(posedge core_clk);
  endtask

  task automatic check_counters(input string when);
    logic [1:0] error_bits;
    error_bits = {misaligned_total > error_misaligned_mark, strays_total > error_stray_mark};
    ahb_expect(REG_STRAY_COUNT, 32'(strays_since_reset), {when, ", STRAY_COUNT"});
    ahb_expect(REG_MISALIGNED_COUNT, 32'(misaligned_since_reset), {when, ", MISALIGNED_COUNT"});
    ahb_expect(REG_JOB_COUNT, 32'(jobs_since_reset), {when, ", JOB_COUNT"});
    ahb_expect(REG_BEAT_COUNT, 32'(beats_since_reset), {when, ", BEAT_COUNT"});
    ahb_expect(REG_REQUEST_COUNT, 32'(requests_since_reset), {when, ", REQUEST_COUNT"});
    ahb_expect(REG_ERROR, {30'd0, error_bits}, {when, ", ERROR"});
  endtask

  task automatic run_window(input feed_t kind, input longint after_beats, input longint cycles);
    window_after_beats = after_beats;
    window_cycles      = cycles;
    feed_kind          = kind;
    wait (window_done);
    feed_kind = FEED_NONE;
  endtask

  task automatic run_jobs(input feed_t kind, input longint count);
    longint target;
    target    = jobs_made + count;
    feed_kind = kind;
    while (jobs_made < target)
      @(posedge core_clk);
    feed_kind = FEED_NONE;
  endtask

  task automatic finish_run();
    longint requests_before;
    feed_kind = FEED_NONE;
    wait_idle();
    requests_before = requests_total;
    wait_core(320);
    if (requests_total != requests_before)
      fail("request after every job had finished");
    check_counters("end of run");

    // Every read of the jobs taken was requested
    if (shape_lists.size() != 0)
      fail($sformatf("%0d list lines never requested, the first at %h", shape_lists.size(), {shape_lists[0], 6'd0}));
    foreach (shape_records[i])
      if (!shape_records[i].empty)
        fail($sformatf("line %h of the reads never requested", {shape_records[i].line, 6'd0}));

    $display("INFO beats %0d, jobs %0d, requests %0d (lines 1/2/3/4: %0d/%0d/%0d/%0d)",
             beats_total, jobs_accepted, requests_total,
             request_lines[0], request_lines[1], request_lines[2], request_lines[3]);
    $display("INFO request shapes: %0d list, %0d data held to the merge rules exactly, %0d to their lines only, %0d cut, %0d empty tags",
             shape_list_reads, shape_exact_reads, shape_loose_reads, shape_splits, shape_empty_tags);
    $display("INFO completions %0d, in reset %0d, abandoned %0d, injected %0d (%0d timed at the head), worst round trip %0d",
             completions_sent, completions_in_reset, completions_abandoned, strays_total, burst_dups, latency_worst);
    $display("INFO host window %0d to %0d cycles: %0d lines missed it, %0d more held by credits or injected completions, %0d found it full",
             host_latency_min, host_latency_max, late_missed, late_held, window_full);
    $display("INFO %0d core resets with 5 completion credits counted, %0d with 8 request grants used before any return",
             credit_count_checks, grant_checks);
    if (host_window_goal && late_missed != 0)
      fail($sformatf("%0d lines returned after their window without a credit stall", late_missed));
    if (exit_offers != 0)
      $display("INFO %0d descriptors offered as the core reset ended, taken within %0d cycles", exit_offers,
               exit_cycles_worst);
    $display("INFO completion port: %0d cycles sent, %0d held for a credit, %0d with no line due",
             port_sent_cycles, port_credit_stalls, port_empty_cycles);
    if (host_latest)
      $display("INFO %0d lines moved to an earlier cycle to free a cycle in a taken window", window_moves);
    if (rate_miss != "") begin
      fail(rate_miss);
      return;
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    host_window_goal = 1'b1;
    run_window(FEED_WORKLOAD, 1024, 36000);
    $display("FIGURE stream_beats %0d", window_beats);
    $display("FIGURE stream_cycles %0d", window_cycles);
    $display("FIGURE window_start_ns %0d", longint'(window_start_time));
    $display("FIGURE window_end_ns %0d", longint'(window_end_time));
  endtask

  // Runs of 2 to 40 adjacent lines at random round trips, then one long job
  // of adjacent lines at the longest round trip for each page alignment and
  // line order, jobs of 16 adjacent lines for each line order, and long jobs
  // at LIMIT_LINES 1, 2 and 3 with the host at or one cycle inside its window
  task automatic run_adjacent();
    host_window_goal = 1'b1;
    run_window(FEED_ADJACENT, 1024, 3000);
    $display("FIGURE adjacent_beats %0d", window_beats);
    $display("FIGURE adjacent_cycles %0d", window_cycles);
    wait_idle();
    host_window_goal = 1'b0;
    request_grants_owed += FULL_REQUEST_CREDITS - HOST_REQUEST_CREDITS;
    for (int last = 0; last < 2; last++)
      for (int align = 0; align < 4; align++)
        run_adjacent_step(align, last != 0 ? "last" : "first");

    // Jobs of 16 adjacent blocks back to back, the shortest job at full rate
    for (int last = 0; last < 2; last++) begin
      window_start   = -1;
      window_beats   = 0;
      window_done    = 1'b0;
      window_latency = 0;
      run_adjacent_full(0, last != 0 ? "last" : "first", 16);
      wait_idle();
    end

    // Reads of two lines, the host at 253 and at 252 cycles, then reads of
    // three lines
    write_limits(256, 1);
    for (int window = HOST_MAX_LATENCY; window >= HOST_MAX_LATENCY - 1; window--) begin
      host_latency_max = window;
      run_adjacent_step(0, "first", $sformatf("_l1_h%0d", window));
    end
    host_latency_max = HOST_MAX_LATENCY;
    write_limits(256, 2);
    run_adjacent_step(1, "last", "_l2_h253");

    // Reads of four lines, the host at 252 cycles and at 253 only where
    // every earlier cycle of the window is taken
    write_limits(256, 3);
    host_spare = 1;
    run_adjacent_step(2, "first", "_l3_h252");
    host_spare = 0;
  endtask

  task automatic run_adjacent_step(input int align, input string order, input string suffix = "");
    window_clear();
    run_adjacent_full(align, order, FULL_ENTRIES, 1, suffix);
    wait_idle();
  endtask

  function automatic void window_clear();
    window_after_beats = -1;
    window_open_cycle  = -1;
    window_start       = -1;
    window_beats       = 0;
    window_done        = 1'b0;
    window_latency     = 0;
  endfunction

  // Jobs of adjacent whole lines at the longest round trip, 44,000 lines in
  // all, so every read has four lines after a job's first page. The host
  // keeps 31 request credits granted and returns each line in the latest free
  // cycle of its window.
  task automatic run_adjacent_full(input int align, input string order, input int job_blocks,
                                  input int stride = 1, input string suffix = "");
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] first;
    longint      start;

    if (align < 0 || align > 3 || (order != "first" && order != "last"))
      fail($sformatf("no adjacent step with align %0d and line 0 %s", align, order));
    host_latest       = 1'b1;
    host_line0_last   = order == "last";
    host_strict       = 1'b1;
    window_open_cycle = -1;

    // The job goes in once the limits have settled, so that every read is
    // held to the merge rules exactly. The previous step's window is closed
    // first, since the stream checker may run in the cycle that ends the wait.
    while (!limits_settled())
      @(posedge core_clk);
    start           = core_cycle;
    host_fill_until = start + FULL_FILL_CYCLES;
    for (int made = 0; made < FULL_ENTRIES; made += job_blocks) begin
      base  = take_list_space(job_blocks, 1'b1);
      first = data_region(base) + 64'(64 * align);
      entries.delete();
      for (int i = 0; i < job_blocks; i++)
        entries.push_back(entry_at(base, first + 64'(64 * stride * i), 64));
      queue_job(base, entries);
    end

    window_open_cycle  = start + FULL_WINDOW_OPEN;
    window_cycles      = FULL_WINDOW_CYCLES;
    port_sent_cycles   = 0;
    port_credit_stalls = 0;
    port_empty_cycles  = 0;
    port_list_cycles   = 0;
    foreach (window_requests[k])
      window_requests[k] = 0;
    wait (window_done);
    $display("FIGURE full_rate_j%0d_s%0d_a%0d_%s%s_beats %0d", job_blocks, stride, align, order, suffix,
             window_beats);
    $display("FIGURE full_rate_j%0d_s%0d_a%0d_%s%s_cycles %0d", job_blocks, stride, align, order, suffix,
             window_cycles);
    $display("INFO worst round trip in the window %0d cycles", window_latency);
    $display("INFO window: %0d port cycles with a line, %0d of them list lines, %0d with no line due; requests of 1/2/3/4 lines %0d/%0d/%0d/%0d",
             port_sent_cycles, port_list_cycles, port_empty_cycles, window_requests[0], window_requests[1],
             window_requests[2], window_requests[3]);
    if (window_beats < FULL_GOAL_BEATS)
      rate_miss = {rate_miss, rate_miss == "" ? "" : "; ",
                   $sformatf("jobs of %0d blocks %0d lines apart, align %0d, line 0 %s, LIMIT_LINES %0d, host window %0d-%0d: %0d beats in %0d cycles, under 8 in 9 (%0d)",
                             job_blocks, stride, align, order, limit_lines, host_latency_max - host_spare,
                             host_latency_max, window_beats, window_cycles, FULL_GOAL_BEATS)};
  endtask

  task automatic run_mixed();
    desc_gap_max = 3;
    run_jobs(FEED_MIXED, 120);
  endtask

  task automatic run_min_rtt();
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] address;
    int          latency;
    host_latency_min = HOST_MIN_LATENCY;
    host_latency_max = HOST_MIN_LATENCY;

    // Head latency: one line alone
    base    = take_list_space(1);
    address = data_region(base) + 64'h40_0000;
    entries.push_back(entry_at(base, address, 64));
    probe_line  = address[63:6];
    probe_job   = next_job_id;
    probe_armed = 1'b1;
    queue_job(base, entries);
    wait_idle();
    latency = int'(probe_beat_cycle - probe_cpl_cycle);
    $display("FIGURE head_latency_cycles %0d", latency);
    if (probe_cpl_cycle < 0 || latency < 0 || latency > HEAD_LATENCY_LIMIT)
      fail($sformatf("first beat %0d cycles after its line's completion", latency));
    probe_armed = 1'b0;

    // Scenario M7: tags reused at full rate with the shortest round trip
    run_jobs(FEED_WORKLOAD, 20);
    run_jobs(FEED_MIXED, 40);
    run_jobs(FEED_SMALL, 20);

    // Scenario M6: single-line reads a few cycles apart, so that the head
    // reaches one tag of a metadata word before the other half is written
    wait_idle();
    desc_gap_max = 6;
    run_jobs(FEED_SINGLE, 60);
    desc_gap_max = 0;
    run_jobs(FEED_SINGLE, 30);
    wait_idle();
    stray_before_request();
  endtask

  // Scenario M3: the block is left without request credits in the middle of
  // a job, the grant-to-request delay is measured on one request, and a stray
  // for the next tag is sent two cycles and then one cycle before its request
  task automatic stray_before_request();
    longint requests_before;
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] region;
    host_hold_grants = 1'b1;
    base   = take_list_space(16);
    region = data_region(base);
    for (int i = 0; i < 16; i++)
      entries.push_back(entry_at(base, region + 64'(4096 * i), 64));
    queue_job(base, entries);
    while (request_credits_held != 0 || requests_total == 0 || core_cycle - request_cycle < 60)
      @(posedge core_clk);

    requests_before = requests_total;
    grant_now = 1;
    while (requests_total == requests_before)
      @(posedge core_clk);
    grant_delay = request_cycle - grant_cycle;
    $display("INFO request %0d cycles after its credit", grant_delay);

    for (int lead = 2; lead >= 1; lead--) begin
      wait_core(60);
      requests_before = requests_total;
      stray_lead = lead;
      grant_now  = 1;
      while (requests_total == requests_before)
        @(posedge core_clk);
      wait_core(60);
    end
    host_hold_grants = 1'b0;
    wait_idle();
    if (stray_trials != 2 || stray_placed != 2)
      fail($sformatf("%0d of the 2 strays placed before their request", stray_placed));
  endtask

  // Scenario M5: completions aimed at the bank that the head reads, so that
  // head reads cancel bank writes and lines wait in the write pool. Every
  // other burst also puts two pool lines up for one write choice.
  task automatic run_bank_aim();
    host_bank_aim = 1'b1;
    run_jobs(FEED_WORKLOAD, 300);
    wait_idle();
    $display("INFO completions aimed at the head's bank: %0d", aim_hits);
    $display("INFO paired bursts %0d (%0d stopped at a list slot), write choices with two pool lines up for one pick: %0d clear of the candidate's bank, %0d waiting in it behind a list slot",
             aim_bursts, aim_stops, aim_pairs_clear, aim_pairs_behind_list);
    if (aim_pairs_clear == 0 || aim_pairs_behind_list == 0)
      fail("paired bursts left no write choice with two pool lines up for one pick");
  endtask

  task automatic run_jobs16();
    host_window_goal = 1'b1;
    run_window(FEED_JOBS16, 1024, 3000);
    $display("FIGURE jobs16_beats %0d", window_beats);
    $display("FIGURE jobs16_cycles %0d", window_cycles);

    // The same jobs at the longest round trip, counted once the ring is full
    wait_idle();
    host_window_goal = 1'b0;
    request_grants_owed += FULL_REQUEST_CREDITS - HOST_REQUEST_CREDITS;
    window_after_beats = -1;
    window_start       = -1;
    window_beats       = 0;
    window_done        = 1'b0;
    window_latency     = 0;
    run_adjacent_full(0, "first", 16, 2);
  endtask

  task automatic run_small();
    host_latency_max = 128;
    run_window(FEED_SMALL, 256, 2000);
    $display("FIGURE small_blocks %0d", window_blocks);
    $display("FIGURE small_cycles %0d", window_cycles);
  endtask

  // Special lists of the errors run
  function automatic void queue_special_jobs();
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] region;
    logic [63:0] page;

    // Empty job, and a job of empty blocks
    base = take_list_space(0);
    queue_job(base, entries);
    base = take_list_space(3);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h100, 0), entry_at(base, region + 64'h1000, 0),
                entry_at(base, region, 0)};
    queue_job(base, entries);

    // Ends in an empty block, starts with empty blocks
    base = take_list_space(4);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h213, 100), entry_at(base, region + 64'h3000, 64),
                entry_at(base, region + 64'h9000, 27), entry_at(base, region + 64'h5000, 0)};
    queue_job(base, entries);
    base = take_list_space(3);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h40, 0), entry_at(base, region + 64'h80, 0),
                entry_at(base, region + 64'hC0, 128)};
    queue_job(base, entries);

    // Repeated and overlapping blocks
    base = take_list_space(9);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h1005, 50), entry_at(base, region + 64'h1005, 50),
                entry_at(base, region + 64'h1005, 50), entry_at(base, region + 64'h2000, 64),
                entry_at(base, region + 64'h2000, 64), entry_at(base, region + 64'h3000, 100),
                entry_at(base, region + 64'h3032, 150), entry_at(base, region + 64'h300A, 10),
                entry_at(base, region + 64'h2FF0, 300)};
    queue_job(base, entries);

    // Three ranges in one line, and sub-line blocks out of order
    base = take_list_space(6);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h4001, 5), entry_at(base, region + 64'h4010, 5),
                entry_at(base, region + 64'h4020, 5), entry_at(base, region + 64'h4030, 20),
                entry_at(base, region + 64'h4008, 4), entry_at(base, region + 64'h4040, 1)};
    queue_job(base, entries);

    // Misaligned list bases, one with a block and one empty
    base = take_list_space(2) | 64'h5;
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h777, 90), entry_at(base, region + 64'h7000, 64)};
    queue_job(base, entries);
    entries.delete();
    base = take_list_space(0) | 64'h3;
    queue_job(base, entries);

    // Two pairs that start in the last pair of a line, so that the second
    // pair is alone in the next line. The first pair goes out by itself
    // before the next line is read, and the last pair alone then ends the
    // job: a job of two taken one pair at a time.
    base = take_list_space(2, 1'b1) | 64'h38;
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h8040, 64), entry_at(base, region + 64'h9123, 40)};
    queue_job(base, entries);
    base = take_list_space(2, 1'b1) | 64'h38;
    region = data_region(base);
    entries = '{entry_at(base, region + 64'hA000, 7), entry_at(base, region + 64'hA007, 120)};
    queue_job(base, entries);

    // Reads that would cross a 4 KB page
    base = take_list_space(6);
    region = data_region(base);
    page = region + 64'h10_0000;
    entries = '{entry_at(base, page - 64'h1E, 100), entry_at(base, page + 64'hFC0, 64),
                entry_at(base, page + 64'h1000, 64), entry_at(base, page + 64'h1040, 64),
                entry_at(base, page + 64'h1F80, 300), entry_at(base, page + 64'h2FFF, 2)};
    queue_job(base, entries);

    // Data addresses that wrap at 2^64, and a list that wraps
    base = 64'hFFFF_FFFF_FFF0_0000;
    entries = '{entry_at(base, 64'hFFFF_FFFF_FFFF_FFD8, 100), entry_at(base, 64'hFFFF_FFFF_FFFF_FFC0, 64),
                list_entry(48'h8000_0000_0000, 40)};
    queue_job(base, entries);
    base = 64'hFFFF_FFFF_FFFF_FFF0;
    entries = '{list_entry(48'h0000_0100_0000, 30), list_entry(48'h0000_0100_0040, 70),
                list_entry(48'h0000_0000_0010, 16), list_entry(48'h0000_2000_0000, 64),
                list_entry(48'h0000_0000_0033, 5)};
    queue_job(base, entries);

    // One long block
    base = take_list_space(1);
    region = data_region(base);
    entries = '{entry_at(base, region + 64'h6011, 5000)};
    queue_job(base, entries);
  endfunction

  task automatic run_errors();
    longint start;
    host_latency_max = 160;

    // Strays while nothing is outstanding
    wait_core(40);
    stray_wanted += 3;
    wait (stray_sent == stray_wanted);

    // Duplicates during traffic, far behind the head and right at it
    // (scenario M4)
    feed_kind = FEED_MIXED;
    repeat (20) begin
      wait_core(int'(pick(test_state, 20, 60)));
      dup_wanted++;
      burst_wanted += 2;
    end
    wait (dup_sent == dup_wanted);
    burst_wanted = burst_made;
    feed_kind = FEED_NONE;
    wait_idle();

    // LIMIT_TAGS written below the lines outstanding, then LIMIT_LINES cut to
    // one line while reads of four wait for tags
    feed_kind = FEED_MIXED;
    while (pending_count < 48)
      @(posedge core_clk);
    write_limits(6, 3);
    wait_core(600);
    feed_kind = FEED_ADJACENT;
    write_limits(2, 3);
    wait_core(500);
    write_limits(2, 0);
    wait_core(800);
    write_limits(256, 3);
    feed_kind = FEED_NONE;
    wait_idle();

    // Corner lists
    queue_special_jobs();
    run_jobs(FEED_MIXED, 4);
    queue_special_jobs();
    wait_idle();

    stray_wanted += 2;
    wait (stray_sent == stray_wanted);

    // Stray on every tag while idle. The jobs before it leave a taken line as
    // each tag's last allocation, so a take that failed to clear the tag's
    // outstanding flag shows as a stray that is not dropped.
    run_jobs(FEED_WORKLOAD, 5);
    wait_idle();
    sweep_tag = 0;
    wait (sweep_tag == 256);

    // Duplicate of the data slot after a list slot, with other data, as the
    // head reaches the list slot
    start       = core_cycle;
    feed_kind   = FEED_MIXED;
    stop_wanted = 12;
    while (stop_made < stop_wanted) begin
      if (core_cycle - start > 40000)
        fail($sformatf("held data line before a list slot sent %0d of %0d times", stop_made, stop_wanted));
      @(posedge core_clk);
    end
    feed_kind = FEED_NONE;
    wait_idle();
    $display("INFO held before a list slot %0d times, each with a duplicate of the slot after it", stop_made);
  endtask

  task automatic run_backpressure();
    ready_mode = 2;
    feed_kind  = FEED_LARGE;
    wait_core(700);
    write_limits(256, 0);
    wait_core(700);
    write_limits(7, 1);
    wait_core(700);
    ready_mode    = 1;
    ready_percent = 30;
    write_limits(1, 2);
    wait_core(700);
    write_limits(32, 3);
    wait_core(700);
    write_limits(3, 0);
    wait_core(700);
    write_limits(256, 3);
    ready_mode = 2;
    run_jobs(FEED_LARGE, 6);
    wait_idle();
    held_grants();
  endtask

  // One grant each time that no line, completion or request has moved for 24
  // cycles, until every read of the jobs queued has been requested
  task automatic grant_when_quiet();
    longint requests_before;
    longint completions_before;
    int     quiet;
    while (job_queue.size() != 0 || desc_offering || shape_records.size() != 0 || shape_lists.size() != 0) begin
      quiet = 0;
      requests_before    = requests_total;
      completions_before = completions_sent;
      while (quiet < 24) begin
        @(posedge core_clk);
        if (pending_count != 0 || requests_total != requests_before || completions_sent != completions_before) begin
          quiet              = 0;
          requests_before    = requests_total;
          completions_before = completions_sent;
        end else begin
          quiet++;
        end
      end
      if (job_queue.size() == 0 && !desc_offering && shape_records.size() == 0 && shape_lists.size() == 0)
        break;
      grant_now = 1;
      while (requests_total == requests_before)
        @(posedge core_clk);
    end
  endtask

  // Request grants held back: each grant comes once no line, completion or
  // request has moved for 24 cycles, so the next read is assembled whole and
  // its request must carry all of its lines. Jobs of 8 adjacent blocks of 1 to
  // 4 lines keep each list in one line, so no record waits for a list read.
  task automatic held_grants();
    logic [63:0] entries [$];
    logic [63:0] base;
    logic [63:0] address;
    int          offset;
    int          length;

    ready_mode       = 0;
    host_latency_max = 64;
    host_hold_grants = 1'b1;
    for (int job = 0; job < 24; job++) begin
      base    = take_list_space(8, 1'b1);
      address = data_region(base) + 64'(64 * pick(test_state, 0, 63));
      entries.delete();
      for (int i = 0; i < 8; i++) begin
        length = 64 * int'(pick(test_state, 1, 4));
        entries.push_back(entry_at(base, address, length));
        address += 64'(length);
      end
      queue_job(base, entries);
    end

    // The credits granted before the hold are used first
    while (request_credits_held != 0)
      @(posedge core_clk);
    held_whole_reads = 1'b1;
    grant_when_quiet();

    // Jobs one at a time, so that each first entry meets an idle coalescer.
    // A one-line block comes first, then blocks alternately start a line and
    // add a range to it, so records leave beside an entry's second block.
    for (int job = 0; job < 8; job++) begin
      base    = take_list_space(8, 1'b1);
      address = data_region(base) + 64'(64 * pick(test_state, 0, 55));
      offset  = int'(pick(test_state, 0, 63));
      length  = int'(pick(test_state, 1, 64 - offset));
      entries.delete();
      entries.push_back(entry_at(base, address + 64'(offset), length));
      for (int i = 1; i < 8; i++) begin
        if (i % 2 == 1) begin
          address += 64'd64;
          offset   = 0;
          length   = int'(pick(test_state, 1, 48));
        end else begin
          offset  += length;
          length   = int'(pick(test_state, 1, 64 - offset));
        end
        entries.push_back(entry_at(base, address + 64'(offset), length));
      end
      queue_job(base, entries);
      grant_when_quiet();
    end
    held_whole_reads = 1'b0;
    host_hold_grants = 1'b0;
    host_latency_max = HOST_MAX_LATENCY;
    wait_idle();
    $display("INFO held grants: %0d requests of 1/2/3/4 lines so far %0d/%0d/%0d/%0d", requests_total,
             request_lines[0], request_lines[1], request_lines[2], request_lines[3]);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] second;
    bit          error;
    logic [63:0] entries [$];
    logic [63:0] base;

    // Reset values
    ahb_expect(REG_ID, ID_VALUE, "reset value");
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "reset value");
    ahb_expect(REG_LIMIT_LINES, 32'd3, "reset value");
    ahb_expect(REG_ERROR, 32'd0, "reset value");
    ahb_expect(REG_STRAY_COUNT, 32'd0, "reset value");
    ahb_expect(REG_MISALIGNED_COUNT, 32'd0, "reset value");
    ahb_expect(REG_JOB_COUNT, 32'd0, "reset value");
    ahb_expect(REG_BEAT_COUNT, 32'd0, "reset value");
    ahb_expect(REG_REQUEST_COUNT, 32'd0, "reset value");

    // Transfers not for this slave, and idle transfers
    ahb_access(1'b0, 1'b1, REG_LIMIT_TAGS, 3'd2, 32'd5, value, error);
    fabric_tick();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr  = REG_LIMIT_TAGS;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    fabric_tick();
    ahb_hwdata = 32'd6;
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    fabric_tick();
    ahb_hwdata = 32'd0;
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "after transfers to another slave");

    // LIMIT_TAGS keeps 1 to 256
    ahb_write(REG_LIMIT_TAGS, 32'd5);
    ahb_expect(REG_LIMIT_TAGS, 32'd5, "LIMIT_TAGS");
    ahb_write(REG_LIMIT_TAGS, 32'd0);
    ahb_expect(REG_LIMIT_TAGS, 32'd1, "LIMIT_TAGS written 0");
    ahb_write(REG_LIMIT_TAGS, 32'd300);
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "LIMIT_TAGS written 300");
    ahb_write(REG_LIMIT_TAGS, 32'd511);
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "LIMIT_TAGS written 511");
    ahb_write(REG_LIMIT_TAGS, 32'd200);
    ahb_expect(REG_LIMIT_TAGS, 32'd200, "LIMIT_TAGS");
    for (int lines = 0; lines < 4; lines++) begin
      ahb_write(REG_LIMIT_LINES, 32'(lines));
      ahb_expect(REG_LIMIT_LINES, 32'(lines), "LIMIT_LINES");
    end
    ahb_write(REG_LIMIT_LINES, 32'hFFFF_FFFE);
    ahb_expect(REG_LIMIT_LINES, 32'd2, "LIMIT_LINES written FFFFFFFE");

    // Pipelined: a read in the data phase of a write to the same register
    fabric_tick();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_LIMIT_TAGS;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    do fabric_tick(); while (!ahb_ready_seen);
    ahb_hwdata = 32'd77;
    ahb_hwrite = 1'b0;
    do fabric_tick(); while (!ahb_ready_seen);
    if (ahb_resp_seen)
      fail("ERROR response to a pipelined write");
    ahb_hwdata = 32'd0;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_LIMIT_LINES;
    do fabric_tick(); while (!ahb_ready_seen);
    value = ahb_rdata_seen;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do fabric_tick(); while (!ahb_ready_seen);
    second = ahb_rdata_seen;
    if (value != 32'd77)
      fail($sformatf("read in the data phase of a write returned %h, expected 77", value));
    if (second != 32'd2)
      fail($sformatf("pipelined read of LIMIT_LINES returned %h", second));

    // Writes to read-only registers are ignored
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_JOB_COUNT, 32'h55);
    ahb_write(REG_REQUEST_COUNT, 32'h66);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_JOB_COUNT, 32'd0, "JOB_COUNT after a write");
    ahb_expect(REG_REQUEST_COUNT, 32'd0, "REQUEST_COUNT after a write");

    // ERROR responses change nothing
    ahb_expect_error(1'b0, REG_ID, 3'd0);
    ahb_expect_error(1'b0, REG_ID, 3'd1);
    ahb_expect_error(1'b0, REG_ID, 3'd3);
    ahb_expect_error(1'b0, 12'h006, 3'd2);
    ahb_expect_error(1'b0, 12'h024, 3'd2);
    ahb_expect_error(1'b0, 12'h100, 3'd2);
    ahb_expect_error(1'b0, 12'hFFC, 3'd2);
    ahb_expect_error(1'b1, REG_LIMIT_TAGS, 3'd0);
    ahb_expect_error(1'b1, REG_LIMIT_TAGS, 3'd1);
    ahb_expect_error(1'b1, REG_LIMIT_TAGS + 12'd2, 3'd2);
    ahb_expect_error(1'b1, 12'h028, 3'd2);
    ahb_expect(REG_LIMIT_TAGS, 32'd77, "LIMIT_TAGS after ERROR responses");

    // STRAY and MISALIGNED set their ERROR bits and clear on a write of 1
    ahb_write(REG_LIMIT_TAGS, 32'd256);
    ahb_write(REG_LIMIT_LINES, 32'd3);
    stray_wanted += 2;
    wait (stray_sent == stray_wanted);
    wait_core(200);
    ahb_expect(REG_STRAY_COUNT, 32'd2, "after two strays");
    ahb_expect(REG_ERROR, 32'd1, "after two strays");
    ahb_write(REG_ERROR, 32'd0);
    ahb_expect(REG_ERROR, 32'd1, "ERROR written 0");
    ahb_write(REG_ERROR, 32'd1);
    ahb_expect(REG_ERROR, 32'd0, "ERROR written 1");
    error_stray_mark = strays_total;

    base = take_list_space(0) | 64'h6;
    queue_job(base, entries);
    wait_idle();
    wait_core(200);
    ahb_expect(REG_MISALIGNED_COUNT, 32'd1, "after a misaligned descriptor");
    ahb_expect(REG_ERROR, 32'd2, "after a misaligned descriptor");
    ahb_expect(REG_JOB_COUNT, 32'd1, "after one empty job");
    ahb_expect(REG_BEAT_COUNT, 32'd1, "after one empty job");
    ahb_write(REG_ERROR, 32'd3);
    ahb_expect(REG_ERROR, 32'd0, "ERROR written 3");
    error_misaligned_mark = misaligned_total;

    // Reads and writes while the core domain is in reset
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait (!core_rst_n);
        wait_core(20);
        ahb_expect(REG_ID, ID_VALUE, "core in reset");
        ahb_expect(REG_LIMIT_TAGS, 32'd256, "core in reset");
        ahb_expect(REG_STRAY_COUNT, 32'd2, "core in reset, last status");
        ahb_expect(REG_JOB_COUNT, 32'd1, "core in reset, last status");
        ahb_expect(REG_MISALIGNED_COUNT, 32'd1, "core in reset, last status");
        ahb_write(REG_LIMIT_TAGS, 32'd9);
        ahb_write(REG_LIMIT_LINES, 32'd1);
        ahb_expect(REG_LIMIT_TAGS, 32'd9, "written while the core is in reset");
        wait_core(100);
        ahb_expect(REG_JOB_COUNT, 32'd1, "core in reset, last status");
        ahb_expect(REG_ERROR, 32'd0, "core in reset");
      end
    join
    limit_tags  = 9;
    limit_lines = 1;
    wait_core(300);
    check_counters("after the core reset");

    // Traffic under the limits written during the reset
    run_jobs(FEED_MIXED, 8);
    wait_idle();
    wait_core(300);
    check_counters("after traffic");

    // Fabric reset with a read in the first cycle after it
    pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "after the fabric reset");
    ahb_expect(REG_LIMIT_LINES, 32'd3, "after the fabric reset");
    ahb_expect(REG_ERROR, 32'd0, "after the fabric reset");
    wait_core(200);
    check_counters("after the fabric reset");

    // Job counter carry. Empty jobs bring JOB_COUNT to 65,535, where a carry
    // taken early already shows, and then two jobs past the carry.
    repeat (COUNTER_CARRY_JOBS - 1 - jobs_since_reset)
      queue_job(take_list_space(0), entries);
    wait_idle();
    wait_core(200);
    check_counters("one job short of the job counter's carry");
    repeat (2)
      queue_job(take_list_space(0), entries);
    wait_idle();
    wait_core(200);
    check_counters("past the job counter's carry");
  endtask

  logic [31:0] first_status = '0;

  // Scenarios M1 and M2: after each core reset the host grants its request
  // credits from the first cpl_credit pulse and returns none until the 8th
  // request, and exactly 5 completion credits come back
  task automatic run_core_reset();
    host_grant_check = 1'b1;
    host_latency_max = HOST_MAX_LATENCY;
    write_limits(256, 1);
    desc_gap_max = 2;
    feed_kind = FEED_MIXED;
    wait_beats(300);
    while (pending_count < 40)
      @(posedge core_clk);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait (!core_rst_n);
        wait_core(40);
        ahb_expect(REG_ID, ID_VALUE, "fabric side during the core reset");
        ahb_expect(REG_LIMIT_LINES, 32'd1, "fabric side during the core reset");
        ahb_read(REG_BEAT_COUNT, first_status);
        wait_core(120);
        ahb_expect(REG_BEAT_COUNT, first_status, "status kept while the core is in reset");
      end
    join
    $display("INFO core reset: %0d completions returned in reset, %0d abandoned", completions_in_reset,
             completions_abandoned);
    wait_beats(200);
    run_jobs(FEED_MIXED, 30);
  endtask


  task automatic run_fabric_reset();
    longint      beats_before;
    longint      cycle_before;
    host_latency_max = 64;
    host_grant_check = 1'b1;
    desc_gap_max     = 1;
    feed_kind        = FEED_MIXED;
    wait_beats(200);

    // Fabric reset alone, mid-traffic, at its minimum length
    write_limits(64, 0);
    wait_core(200);
    beats_before = beats_total;
    cycle_before = core_cycle;
    pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
    $display("INFO %0d beats in the %0d cycles of the fabric reset and the first read", beats_total - beats_before,
             core_cycle - cycle_before);
    ahb_expect(REG_LIMIT_TAGS, 32'd256, "after the fabric reset");
    ahb_expect(REG_LIMIT_LINES, 32'd3, "after the fabric reset");
    ahb_expect(REG_ERROR, 32'd0, "after the fabric reset");
    while (core_cycle < cycle_before + 200)
      @(posedge core_clk);
    if (beats_total == beats_before)
      fail("no beat in the 200 cycles from the start of the fabric reset");

    // Both resets together: released apart, then released together
    write_limits(100, 2);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
    join
    ahb_expect(REG_LIMIT_LINES, 32'd3, "after both resets");
    wait_beats(20);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n          = 1'b0;
    fabric_rst_n        = 1'b0;
    fabric_limits_reset = 1'b1;
    limit_tags          = 256;
    limit_lines         = 3;
    shape_loosen();
    wait_core(CORE_RESET_CYCLES + 1);
    #(core_period * 0.3);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    error_stray_mark      = strays_total;
    error_misaligned_mark = misaligned_total;
    ahb_expect(REG_ID, ID_VALUE, "first read after both resets");
    limit_write_settle  = core_cycle + LIMIT_SETTLE_CYCLES;
    fabric_limits_reset = 1'b0;
    wait_beats(20);

    // Fabric reset swept across a configuration transfer
    for (int offset = 0; offset < 12; offset++) begin
      write_limits(32 + offset, offset % 3);
      repeat (offset) @(posedge fabric_clk);
      pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
      ahb_expect(REG_LIMIT_TAGS, 32'd256, "after a swept fabric reset");
      ahb_expect(REG_LIMIT_LINES, 32'd3, "after a swept fabric reset");
    end

    // Core reset swept across a transfer in each direction
    for (int offset = 0; offset < 24; offset++) begin
      write_limits(128 + offset, 2);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      ahb_expect(REG_LIMIT_TAGS, 32'(128 + offset), "after a swept core reset");
      ahb_expect(REG_ID, ID_VALUE, "after a swept core reset");
      wait_beats(4);
    end

    // The core follows the fabric registers again
    write_limits(4, 0);
    run_jobs(FEED_MIXED, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : main
    real   run_limit_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_ns=%f", fabric_period));

    memory = new();
    model  = new(memory);
    reads  = new(memory);

    host_state  = {32'h9E37_79B9, seed} ^ 64'h0000_0001_0000_0000;
    gen_state   = {32'h85EB_CA6B, seed ^ 32'(test_name.len())} ^ 64'h1;
    ready_state = {32'hC2B2_AE35, seed} ^ 64'h3;
    test_state  = {32'h27D4_EB2F, seed} ^ 64'h5;
    idle_state  = {32'h1656_67B1, seed} ^ 64'h7;
    for (int k = 0; k < test_name.len(); k++)
      gen_state = gen_state ^ (64'(test_name[k]) << (8 * (k % 8)));
    next_job_id = 16'(step(gen_state));

    $display("INFO test %s, seed %0d, core_clk %0.4f ns, fabric_clk %0.4f ns", test_name, seed, core_period,
             fabric_period);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(0.37);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    // The ahb run drives a counter through its carry and the adjacent run
    // streams fourteen feeds of 44,000 lines, so they get more time
    run_limit_ns = core_period * (test_name == "ahb" ? 400000.0 : test_name == "adjacent" ? 1000000.0 : 120000.0);
    fork
      begin
        #(run_limit_ns);
        fail("run time-out");
      end
    join_none

    // Power-on reset at the minimum lengths
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #(0.3);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
      end
    join
    wait_core(16);

    case (test_name)
      "workload":      run_workload();
      "adjacent":      run_adjacent();
      "mixed":         run_mixed();
      "min_rtt":       run_min_rtt();
      "bank_aim":      run_bank_aim();
      "jobs16":        run_jobs16();
      "small":         run_small();
      "errors":        run_errors();
      "backpressure":  run_backpressure();
      "ahb":           run_ahb();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
