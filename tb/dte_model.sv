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

endpackage
