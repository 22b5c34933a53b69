// =============================================================================
// dte_sync_handshake.sv
// Four-phase word transfer between two clock domains
// =============================================================================

module dte_sync_handshake #(
    parameter int               WIDTH       = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             source_clk,
    input  logic             source_reset,
    input  logic [WIDTH-1:0] source_data,
    input  logic             destination_clk,
    input  logic             destination_reset,
    output logic [WIDTH-1:0] destination_data,
    input  logic             scan_enable
);

    // -------------------------------------------------------------------------
    // Source side
    // -------------------------------------------------------------------------

    logic             request;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic             start;
    logic [WIDTH-1:0] held_data;

    dte_sync u_acknowledge_sync (
        .clk      (source_clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    // No load during reset, so the word stays still while a request dropped by
    // the reset may still be sampled on the other side.
    assign start = !request && !acknowledge_seen && !source_reset;

    always_ff @(posedge source_clk) begin
        if (source_reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Held word
    // -------------------------------------------------------------------------

    logic held_clk;

    // The register has no reset, so its gate stays shut in reset
    dte_clock_gate u_held_gate (
        .clk         (source_clk),
        .enable      (start),
        .scan_enable (scan_enable),
        .reset       (1'b0),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_data <= source_data;
    end

    // -------------------------------------------------------------------------
    // Destination side
    // -------------------------------------------------------------------------

    logic request_seen;
    logic capture;

    dte_sync u_request_sync (
        .clk      (destination_clk),
        .async_in (request),
        .sync_out (request_seen)
    );

    assign capture = request_seen && !acknowledge && !destination_reset;

    always_ff @(posedge destination_clk) begin
        if (destination_reset) begin
            acknowledge <= 1'b0;
        end else if (capture) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Destination word
    // -------------------------------------------------------------------------

    logic word_clk;

    dte_clock_gate u_word_gate (
        .clk         (destination_clk),
        .enable      (capture),
        .scan_enable (scan_enable),
        .reset       (destination_reset),
        .gated_clk   (word_clk)
    );

    // The gate opens only on capture or reset, so no load enable is needed
    always_ff @(posedge word_clk) begin
        if (destination_reset) begin
            destination_data <= RESET_VALUE;
        end else begin
            destination_data <= held_data;
        end
    end

endmodule
