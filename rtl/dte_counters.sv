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

    logic [4:0][31:0] counts;

    for (genvar index = 0; index < 5; index++) begin : g_counter
        logic counter_clk;

        // The gate opens only on the event or reset

        dte_clock_gate u_gate (
            .clk         (clk),
            .enable      (events[index]),
            .scan_enable (scan_enable),
            .reset       (reset),
            .gated_clk   (counter_clk)
        );

        logic [31:0] count;

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                count <= '0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counts[index] = count;
    end

    assign stray_count      = counts[0];
    assign misaligned_count = counts[1];
    assign job_count        = counts[2];
    assign beat_count       = counts[3];
    assign request_count    = counts[4];

endmodule
