// =============================================================================
// dte_model.sv
// Reference model of host memory and block packing
// =============================================================================

`timescale 1ns/1ps

package dte_model_pkg;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0] base;
    logic [31:0] count;
    logic [15:0] id;
    logic [15:0] reserved;
  } job_t;

  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic [15:0]  job;
    int           blocks;
    int           number;
  } beat_t;

  function automatic logic [127:0] descriptor(job_t job);
    return {job.reserved, job.id, job.count, job.base};
  endfunction

  function automatic logic [63:0] list_entry(logic [47:0] displacement, logic [15:0] length);
    return {length, displacement};
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------------------

  // Every byte is a hash of its address, except the 64-bit words that hold
  // list entries placed by the bench.
  class host_memory;
    logic [63:0] words [logic [63:0]];

    function logic [7:0] pattern(logic [63:0] address);
      logic [63:0] mixed;
      mixed = (address ^ (address >> 29)) * 64'h9E37_79B9_7F4A_7C15;
      return mixed[63:56] ^ mixed[31:24];
    endfunction

    function void place(logic [63:0] address, logic [63:0] value);
      words[address >> 3] = value;
    endfunction

    function logic [7:0] read_byte(logic [63:0] address);
      logic [63:0] word;
      if (words.exists(address >> 3)) begin
        word = words[address >> 3];
        return word[8 * address[2:0] +: 8];
      end
      return pattern(address);
    endfunction

    function logic [63:0] read_word(logic [63:0] address);
      logic [63:0] word;
      if (words.exists(address >> 3))
        return words[address >> 3];
      for (int k = 0; k < 8; k++)
        word[8 * k +: 8] = pattern({address[63:3], 3'd0} + 64'(k));
      return word;
    endfunction

    function logic [511:0] read_line(logic [57:0] line);
      logic [511:0] data;
      logic [63:0]  address;
      for (int k = 0; k < 8; k++) begin
        address = {line, 6'd0} + 64'(8 * k);
        data[64 * k +: 64] = read_word(address);
      end
      return data;
    endfunction

    // Entry i of a list lies at base + 8i, modulo 2^64, with base bits 2:0 ignored
    function void place_list(logic [63:0] base, logic [63:0] entries[$]);
      logic [63:0] aligned;
      aligned = {base[63:3], 3'd0};
      foreach (entries[i])
        place(aligned + 64'(8 * i), entries[i]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Packing model
  // ---------------------------------------------------------------------------

  class packing_model;
    host_memory memory;
    beat_t      expected[$];

    function new(host_memory memory);
      this.memory = memory;
    endfunction

    // Blocks in list order, each in address order, packed densely into 64-byte
    // beats. A full beat is held back until the next byte is known, so that a
    // job ending on a line boundary marks its own 64-byte beat as last.
    function void push_job(job_t job);
      logic [63:0]  base;
      logic [63:0]  entry;
      logic [63:0]  address;
      logic [15:0]  length;
      beat_t        beat;
      int           fill;
      int           number;

      base   = {job.base[63:3], 3'd0};
      fill   = 0;
      number = 0;
      beat   = '{data: '0, bytes: 7'd0, last: 1'b0, job: job.id, blocks: 0, number: 0};

      for (longint i = 0; i < longint'(job.count); i++) begin
        entry   = memory.read_word(base + 64'(8 * i));
        length  = entry[63:48];
        address = base + {16'd0, entry[47:0]};
        for (int k = 0; k < int'(length); k++) begin
          if (fill == 64) begin
            beat.bytes  = 7'd64;
            beat.number = number;
            expected.push_back(beat);
            number++;
            beat = '{data: '0, bytes: 7'd0, last: 1'b0, job: job.id, blocks: 0, number: 0};
            fill = 0;
          end
          beat.data[8 * fill +: 8] = memory.read_byte(address + 64'(k));
          fill++;
        end
        if (length != 0)
          beat.blocks++;
      end

      beat.bytes  = 7'(fill);
      beat.last   = 1'b1;
      beat.number = number;
      expected.push_back(beat);
    endfunction

    function void flush();
      expected.delete();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Read model
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [57:0] line;
    bit          empty;
    bit          hard_start;
    bit          soft_start;
    bit          exact;
  } record_t;

  // Line records of a job under the merge rules. A hard start begins a read
  // whatever LIMIT_LINES is; a soft start is a cut made by the limit given.
  class read_model;
    host_memory memory;

    function new(host_memory memory);
      this.memory = memory;
    endfunction

    function void push_records(job_t job, int limit_lines, bit exact, ref record_t records[$]);
      logic [63:0] base;
      logic [63:0] entry;
      logic [63:0] first;
      logic [63:0] last;
      logic [57:0] line;
      logic [57:0] open_line;
      logic [51:0] page;
      logic [57:0] span;
      longint      lines;
      int          length;
      int          here;
      int          open_ranges;
      int          open_kept;
      int          read_lines;
      bit          have_open;
      bit          start;
      bit          hard;
      int          made;
      record_t     record;

      base      = {job.base[63:3], 3'd0};
      have_open = 1'b0;
      made      = 0;
      record    = '{line: '0, empty: 1'b0, hard_start: 1'b0, soft_start: 1'b0, exact: exact};

      for (longint i = 0; i < longint'(job.count); i++) begin
        entry  = memory.read_word(base + 64'(8 * i));
        length = int'(entry[63:48]);
        if (length == 0)
          continue;
        first = base + {16'd0, entry[47:0]};
        last  = first + 64'(length - 1);
        span  = last[63:6] - first[63:6];
        lines = longint'(span) + 1;
        line  = first[63:6];
        here  = (lines == 1) ? length : 64 - int'(first[5:0]);

        // First line of the block
        if (have_open && line == open_line && open_ranges < 2 && open_kept + here <= 64) begin
          open_ranges++;
          open_kept += here;
        end else begin
          if (have_open && line == open_line + 58'd1 && line[57:6] == page) begin
            hard = 1'b0;
            start = read_lines >= limit_lines + 1;
          end else begin
            hard  = 1'b1;
            start = 1'b1;
          end
          if (start) begin
            read_lines = 1;
            page       = line[57:6];
          end else begin
            read_lines++;
          end
          record.line       = line;
          record.hard_start = hard;
          record.soft_start = start;
          records.push_back(record);
          made++;
          open_line   = line;
          open_ranges = 1;
          open_kept   = here;
          have_open   = 1'b1;
        end

        // Further lines of the block
        for (longint k = 1; k < lines; k++) begin
          line  = line + 58'd1;
          here  = (k == lines - 1) ? int'(last[5:0]) + 1 : 64;
          hard  = line[57:6] != page;
          start = hard || read_lines >= limit_lines + 1;
          if (start) begin
            read_lines = 1;
            page       = line[57:6];
          end else begin
            read_lines++;
          end
          record.line       = line;
          record.hard_start = hard;
          record.soft_start = start;
          records.push_back(record);
          made++;
          open_line   = line;
          open_ranges = 1;
          open_kept   = here;
        end
      end

      // A job with no byte still takes one tag
      if (made == 0) begin
        record.line       = '0;
        record.empty      = 1'b1;
        record.hard_start = 1'b1;
        record.soft_start = 1'b1;
        records.push_back(record);
      end
    endfunction

    // List lines of a job in request order
    function void push_list(job_t job, ref logic [57:0] lines[$]);
      logic [63:0] base;
      logic [63:0] last;
      logic [57:0] line;
      if (job.count == 0)
        return;
      base = {job.base[63:3], 3'd0};
      last = base + 64'(8) * 64'(job.count) - 64'd1;
      line = base[63:6];
      lines.push_back(line);
      while (line != last[63:6]) begin
        line = line + 58'd1;
        lines.push_back(line);
      end
    endfunction
  endclass

endpackage
