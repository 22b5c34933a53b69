// =============================================================================
// dte_counters.sv
// Event counters of the core domain
// =============================================================================

module dte_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        stray_event,
    input  logic        misaligned_event,
    input  logic        job_event,
    input  logic        beat_event,
    input  logic        request_event,
    output logic [31:0] stray_count,
    output logic [31:0] misaligned_count,
    output logic [31:0] job_count,
    output logic [31:0] beat_count,
    output logic [31:0] request_count
);

    // -------------------------------------------------------------------------
    // Event register
    // -------------------------------------------------------------------------

    // Events come from deep in the units, so they are registered before the
    // incrementers.
    logic [4:0] events;

    always_ff @(posedge clk) begin
        if (reset) begin
            events <= '0;
        end else begin
            events <= {request_event, beat_event, job_event, misaligned_event, stray_event};
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    // Each counter is two 16-bit halves with the carry between them
    // registered. The low half is read through a second register, so the
    // output is a whole value that trails the event register by one cycle.
    logic [4:0][31:0] counts;

    for (genvar index = 0; index < 5; index++) begin : g_counter
        logic        low_clk;
        logic        high_clk;
        logic [15:0] low;
        logic [15:0] low_seen;
        logic [15:0] high;
        logic        carry;

        dte_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (events[index]),
            .scan_enable (scan_enable),
            .reset       (reset),
            .gated_clk   (low_clk)
        );

        always_ff @(posedge low_clk) begin
            if (reset) begin
                low <= '0;
            end else begin
                low <= low + 16'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                carry    <= 1'b0;
                low_seen <= '0;
            end else begin
                carry    <= events[index] & (low == 16'hFFFF);
                low_seen <= low;
            end
        end

        dte_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (carry),
            .scan_enable (scan_enable),
            .reset       (reset),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge high_clk) begin
            if (reset) begin
                high <= '0;
            end else begin
                high <= high + 16'd1;
            end
        end

        assign counts[index] = {high, low_seen};
    end

    assign stray_count      = counts[0];
    assign misaligned_count = counts[1];
    assign job_count        = counts[2];
    assign beat_count       = counts[3];
    assign request_count    = counts[4];

endmodule
