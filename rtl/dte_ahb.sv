// =============================================================================
// dte_ahb.sv
// AHB-Lite register slave on the fabric clock
// =============================================================================

module dte_ahb (
    input  logic         clk,
    input  logic         reset,
    input  logic         close,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [8:0]   limit_tags,
    output logic [1:0]   limit_lines,
    input  logic [159:0] status
);

    localparam logic [31:0] ID_VALUE          = 32'h0D7E_0100;
    localparam logic [1:0]  HTRANS_NONSEQ     = 2'b10;
    localparam logic [1:0]  HTRANS_SEQ        = 2'b11;
    localparam logic [2:0]  HSIZE_WORD        = 3'b010;
    localparam logic [3:0]  INDEX_ID          = 4'd0;
    localparam logic [3:0]  INDEX_LIMIT_TAGS  = 4'd1;
    localparam logic [3:0]  INDEX_LIMIT_LINES = 4'd2;
    localparam logic [3:0]  INDEX_ERROR       = 4'd3;
    localparam logic [3:0]  INDEX_LAST        = 4'd8;

    // -------------------------------------------------------------------------
    // Address phase
    // -------------------------------------------------------------------------

    logic       accept;
    logic       legal;
    logic [3:0] index;

    assign accept = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
    assign index  = haddr[5:2];
    assign legal  = hsize == HSIZE_WORD && haddr[1:0] == 2'b00 && haddr[11:6] == 6'd0 && index <= INDEX_LAST;

    // -------------------------------------------------------------------------
    // Write data phase
    // -------------------------------------------------------------------------

    // A write data phase waits only while the domain is in reset, which clears
    // the pending write, so the write lands at the edge after its address phase.
    logic       write_pending;
    logic [3:0] write_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= accept && legal && hwrite;
        end
    end

    always_ff @(posedge clk) begin
        write_index <= index;
    end

    // -------------------------------------------------------------------------
    // Error status
    // -------------------------------------------------------------------------

    logic [31:0] stray_received;
    logic [31:0] misaligned_received;
    logic [31:0] job_received;
    logic [31:0] beat_received;
    logic [31:0] request_received;
    logic [31:0] stray_seen;
    logic [31:0] misaligned_seen;
    logic [1:0]  error_set;

    assign stray_received      = status[31:0];
    assign misaligned_received = status[63:32];
    assign job_received        = status[95:64];
    assign beat_received       = status[127:96];
    assign request_received    = status[159:128];

    always_ff @(posedge clk) begin
        if (reset) begin
            stray_seen      <= '0;
            misaligned_seen <= '0;
        end else begin
            stray_seen      <= stray_received;
            misaligned_seen <= misaligned_received;
        end
    end

    assign error_set[0] = stray_received != stray_seen && stray_received != 32'd0;
    assign error_set[1] = misaligned_received != misaligned_seen && misaligned_received != 32'd0;

    // -------------------------------------------------------------------------
    // Register next values
    // -------------------------------------------------------------------------

    logic [8:0] tags_written;
    logic [8:0] limit_tags_next;
    logic [1:0] limit_lines_next;
    logic [1:0] error;
    logic [1:0] error_clear;
    logic [1:0] error_next;

    logic       tags_zero;
    logic       tags_over;

    // Clip into 1..256
    assign tags_zero    = hwdata == 32'd0;
    assign tags_over    = hwdata > 32'd256;
    assign tags_written = tags_zero ? 9'd1 : tags_over ? 9'd256 : hwdata[8:0];

    assign limit_tags_next  = write_pending && write_index == INDEX_LIMIT_TAGS ? tags_written : limit_tags;
    assign limit_lines_next = write_pending && write_index == INDEX_LIMIT_LINES ? hwdata[1:0] : limit_lines;
    assign error_clear      = write_pending && write_index == INDEX_ERROR ? hwdata[1:0] : 2'b00;
    assign error_next       = (error & ~error_clear) | error_set;

    always_ff @(posedge clk) begin
        if (reset) begin
            limit_tags  <= 9'd256;
            limit_lines <= 2'd3;
            error       <= 2'b00;
        end else begin
            limit_tags  <= limit_tags_next;
            limit_lines <= limit_lines_next;
            error       <= error_next;
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // Reads take the values after this cycle's write, so a read right behind a
    // write to the same register returns the written value.
    logic [31:0] read_value;

    always_comb begin
        case (index)
            INDEX_ID:          read_value = ID_VALUE;
            INDEX_LIMIT_TAGS:  read_value = {23'd0, limit_tags_next};
            INDEX_LIMIT_LINES: read_value = {30'd0, limit_lines_next};
            INDEX_ERROR:       read_value = {30'd0, error_next};
            4'd4:              read_value = stray_received;
            4'd5:              read_value = misaligned_received;
            4'd6:              read_value = job_received;
            4'd7:              read_value = beat_received;
            4'd8:              read_value = request_received;
            default:           read_value = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Response registers
    // -------------------------------------------------------------------------

    logic error_start;

    assign error_start = accept && !legal;

    always_ff @(posedge clk) begin
        if (close) begin
            hrdata    <= '0;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
        end else begin
            hrdata    <= accept && legal && !hwrite ? read_value : 32'd0;
            hreadyout <= !error_start;
            hresp     <= error_start || (hresp && !hreadyout);
        end
    end

endmodule
