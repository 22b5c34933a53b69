// =============================================================================
// scan_shift_tb.sv
// Scan shift flush through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS     = 52;
    parameter int MAX_LENGTH = 1024;

    localparam realtime HALF_PERIOD = 2.5;
    localparam int      HISTORY     = 2 * MAX_LENGTH + 64;

    logic              core_clk;
    logic              fabric_clk;
    logic              core_rst_n;
    logic              fabric_rst_n;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // Only clocks, resets and scan ports are driven, since the scan flops
    // take SI while scan_en is high.
    dte u_dte (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Chain lengths
    // -------------------------------------------------------------------------

    int length [CHAINS];
    int longest;

    initial begin
        string path;
        int    file;
        int    port;
        int    flops;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("FAIL scan_shift: no +chains=FILE");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL scan_shift: cannot open %s", path);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        while ($fscanf(file, "%d %d\n", port, flops) == 2) begin
            length[port] = flops;
        end
        $fclose(file);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $display("FAIL scan_shift: chain %0d has length %0d in %s", chain, length[chain], path);
                $finish;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
    end

    // -------------------------------------------------------------------------
    // Clocks at 200 MHz, scan enabled, resets inactive
    // -------------------------------------------------------------------------

    initial begin
        core_clk   = 1'b0;
        fabric_clk = 1'b0;
        forever begin
            #HALF_PERIOD;
            core_clk   = ~core_clk;
            fabric_clk = ~fabric_clk;
        end
    end

    // -------------------------------------------------------------------------
    // Flush
    // -------------------------------------------------------------------------

    // Bit k of a chain is the value on its scan input before rising edge k.
    // Every SDFH stage inverts, so after edge k the output shows bit
    // k - length + 1, inverted when the length is odd.
    logic [CHAINS-1:0] sent [HISTORY];
    int                errors [CHAINS];
    int                compared [CHAINS];

    initial begin
        int cycles;
        int failed;
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
        scan_en      = 1'b1;
        scan_in      = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain]   = 0;
            compared[chain] = 0;
        end

        #1;
        cycles = 2 * longest + 32;
        for (int edge_index = 0; edge_index < cycles; edge_index++) begin
            @(negedge core_clk);
            if (edge_index > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int first;
                    first = edge_index - 1 - length[chain] + 1;
                    if (first >= 0) begin
                        logic expected;
                        expected = sent[first][chain] ^ logic'(length[chain] % 2);
                        compared[chain]++;
                        if (scan_out[chain] !== expected) begin
                            errors[chain]++;
                        end
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = logic'($urandom_range(1));
            end
            sent[edge_index] = scan_in;
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || compared[chain] < length[chain]) begin
                failed++;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain],
                         errors[chain], compared[chain]);
            end else begin
                $display("PASS chain %0d: %0d flops, %0d bits flushed", chain, length[chain], compared[chain]);
            end
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL (%0d of %0d chains)", failed, CHAINS);
        end else begin
            $display("scan_shift: PASS (%0d chains)", CHAINS);
        end
        $finish;
    end

endmodule
