// =============================================================================
// dte_xcheck_tb.sv
// Four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module dte_xcheck_tb;

    localparam real CORE_PERIOD    = 0.8888;
    localparam real FABRIC_PERIOD  = 2.0;
    localparam int  CORE_RESET     = 256;
    localparam int  FABRIC_RESET   = 16;
    localparam int  SETTLE_CYCLES  = 8;
    localparam int  CHECK_CYCLES   = 600;

    // -------------------------------------------------------------------------
    // Clocks and stimulus
    // -------------------------------------------------------------------------

    logic           core_clk      = 1'b0;
    logic           fabric_clk    = 1'b0;
    logic           core_rst_n    = 1'b0;
    logic           fabric_rst_n  = 1'b0;
    logic           scan_en       = 1'b0;
    logic [39:0]    scan_in       = '0;
    logic           cpl_valid     = 1'b0;
    logic [7:0]     cpl_tag       = '0;
    logic [511:0]   cpl_data      = '0;
    logic           req_credit    = 1'b0;
    logic           stream_ready  = 1'b1;
    logic           desc_valid    = 1'b0;
    logic [127:0]   desc_data     = '0;
    logic           ahb_hsel      = 1'b0;
    logic [11:0]    ahb_haddr     = '0;
    logic [1:0]     ahb_htrans    = 2'b00;
    logic           ahb_hwrite    = 1'b0;
    logic [2:0]     ahb_hsize     = 3'b010;
    logic [31:0]    ahb_hwdata    = '0;

    logic [39:0]    scan_out;
    logic           cpl_credit;
    logic           req_valid;
    logic [63:0]    req_addr;
    logic [7:0]     req_tag;
    logic [1:0]     req_lines;
    logic           stream_valid;
    logic [511:0]   stream_data;
    logic [6:0]     stream_bytes;
    logic           stream_last;
    logic [15:0]    stream_job;
    logic           desc_ready;
    logic [31:0]    ahb_hrdata;
    logic           ahb_hreadyout;
    logic           ahb_hresp;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
    always #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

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
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    logic checking = 1'b0;
    int   failures = 0;
    int   samples  = 0;
    int   beats    = 0;

    task automatic report_unknown(input string name);
        failures++;
        if (failures <= 10) begin
            $display("xcheck: %s is unknown at %0t", name, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(desc_ready))   report_unknown("desc_ready");
            if ($isunknown(req_valid))    report_unknown("req_valid");
            if ($isunknown(req_lines))    report_unknown("req_lines");
            if ($isunknown(cpl_credit))   report_unknown("cpl_credit");
            if ($isunknown(stream_valid)) report_unknown("stream_valid");
            if ($isunknown(stream_last))  report_unknown("stream_last");
            if ($isunknown(stream_bytes)) report_unknown("stream_bytes");
            if (stream_valid === 1'b1 && stream_ready === 1'b1) beats++;
        end
    end

    always @(negedge fabric_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout");
            if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp");
        end
    end

    // -------------------------------------------------------------------------
    // Bus activity after reset
    // -------------------------------------------------------------------------

    // One transfer on a single-slave bus, whose hready is the slave's own
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size);
        @(posedge fabric_clk);
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr  <= address;
        ahb_hwrite <= write;
        ahb_hsize  <= size;
        do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= 32'd2;
        do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    int cycle;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (FABRIC_RESET) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
        repeat (CORE_RESET) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;

        // host grants its request credits and an empty job arrives
        fork
            begin
                repeat (8) begin
                    @(posedge core_clk);
                    req_credit <= 1'b1;
                end
                @(posedge core_clk);
                req_credit <= 1'b0;
            end
            begin
                @(posedge core_clk);
                desc_data  <= {16'd0, 16'h00A5, 32'd0, 64'h0000_0000_0001_0000};
                desc_valid <= 1'b1;
                cycle = 0;
                do begin
                    @(posedge core_clk);
                    cycle++;
                end while (desc_ready !== 1'b1 && cycle < 64);
                desc_valid <= 1'b0;
                if (desc_ready === 1'b1) $display("xcheck: descriptor taken after %0d cycles", cycle);
                else $display("xcheck: descriptor not taken in %0d cycles", cycle);
            end
            begin
                ahb_transfer(1'b0, 12'h000, 3'b010);
                ahb_transfer(1'b1, 12'h008, 3'b010);
                ahb_transfer(1'b0, 12'h002, 3'b010);
                ahb_transfer(1'b0, 12'h018, 3'b000);
            end
        join

        repeat (CHECK_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        $display("xcheck: %0d stream beats", beats);
        if (failures == 0 && samples > 0) begin
            $display("XCHECK PASS: no control output unknown at %0d clock samples after reset", samples);
        end else begin
            $display("XCHECK FAIL: %0d unknown values at %0d clock samples after reset", failures, samples);
        end
        $finish;
    end

endmodule
