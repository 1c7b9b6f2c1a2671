`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 32;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_CYCLES = 1 << 18;

    logic              core_clk = 1'b0;
    logic              fabric_clk = 1'b0;
    logic              core_rst_n = 1'b1;
    logic              fabric_rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] pattern [MAX_CYCLES];

    // functional inputs are left open, since shift mode ignores them
`ifdef SCAN_TOP
    irc_top dut (
        .core_clk    (core_clk),
        .fabric_clk  (fabric_clk),
        .core_rst_n  (core_rst_n),
        .fabric_rst_n(fabric_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    irc_tile dut (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // shift
    // scan_in changes 5 ns after each rising edge and scan_out is sampled
    // 1 ns before the next, so cycle k reads what entered k - length edges
    // earlier. Both clocks run in phase at 10 ns.
    initial begin
        string stimulus;
        string response;
        int cycles;
        int file;

        if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "cycles %0d outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemh(stimulus, pattern, 0, cycles - 1);
        file = $fopen(response, "w");
        if (file == 0) begin
            $fatal(1, "cannot write %s", response);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #4;
            $fwrite(file, "%h\n", scan_out);
            #1;
            core_clk = 1'b1;
            fabric_clk = 1'b1;
            #5;
            core_clk = 1'b0;
            fabric_clk = 1'b0;
        end

        $fclose(file);
        $display("SHIFTED %0d", cycles);
        $finish;
    end

endmodule
