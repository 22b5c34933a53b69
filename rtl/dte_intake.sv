// =============================================================================
// dte_intake.sv
// Descriptor input register and job queue
// =============================================================================

module dte_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         close,
  input  logic         scan_enable,

  input  logic         desc_valid,
  // Bits 127:112 are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_ready,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [63:0]  job_base,
  output logic [31:0]  job_count,
  output logic [15:0]  job_id,

  output logic         misaligned_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 61 + 32 + 16;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  // Loaded every cycle so that the port drives flops only.
  logic                   input_valid;
  logic [111:0]           input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= desc_data[111:0];
  end

  assign misaligned_event = input_valid & (input_data[2:0] != 3'd0);

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fill;
  logic [2:0]             fill_next;
  logic                   pop;

  assign pop = job_valid & job_ready;
  assign fill_next = fill + {2'd0, input_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, input_valid};
      read_pointer  <= read_pointer + {1'b0, pop};
      fill          <= fill_next;
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic                   entry_load;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    assign entry_load  = input_valid & (write_pointer == 2'(slot));
    assign entry[slot] = stored;

    dte_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .scan_enable (scan_enable),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {input_data[111:64], input_data[63:3]};
    end
  end

  assign job_valid = fill != 3'd0;
  assign job_base  = {entry[read_pointer][60:0], 3'b000};
  assign job_count = entry[read_pointer][92:61];
  assign job_id    = entry[read_pointer][108:93];

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready is registered, so it counts a transfer in this cycle as taken
  // whether or not desc_valid is high.
  always_ff @(posedge clk) begin
    if (close) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= (fill_next + {2'd0, desc_ready}) < 3'(QUEUE_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(input_valid && fill == 3'(QUEUE_DEPTH)));
    end
  end

endmodule
