module irc_factor_bank (
    input  logic        clk,
    input  logic        rst_n,        // arms the checks only
    input  logic        scan_en,

    input  logic        fw_valid,
    input  logic        fw_bank,
    input  logic [4:0]  fw_addr,
    input  logic [35:0] fw_data,
    input  logic [5:0]  fw_exp,

    input  logic        rd_bank,
    input  logic [35:0] rd_select_a,  // one-hot entry
    input  logic [35:0] rd_select_b,  // one-hot entry
    output logic [17:0] rd_entry_a,
    output logic [17:0] rd_entry_b,
    output logic [5:0]  rd_exp
);

    logic [17:0] entry [2][36];
    logic [5:0] exponent [2];

    // The check below holds once the reset has acted. The tile's reset comes
    // through up to seven registers from the pin, whose starting values can
    // read as a short reset before the real one arrives, so the check is
    // armed by a reset of eight cycles or more. These variables start at 0
    // in simulation and drive no logic, so synthesis removes them.
    bit [3:0] reset_cycles = 4'd0;
    bit checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            reset_cycles <= 4'd0;
        end else if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
        if (reset_cycles == 4'd8) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed) begin
            assert (!fw_valid || fw_addr < 5'd18);
        end
    end

    // one clock gate per beat address, so that no entry needs a hold multiplexer
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic bank_write;
        logic exp_clk;

        assign bank_write = fw_valid & (fw_bank == bank[0]);

        irc_clock_gate u_exp_gate (
            .clk    (clk),
            .en     (bank_write),
            .test_en(scan_en),
            .gclk   (exp_clk)
        );

        logic [5:0] exponent_q;

        always_ff @(posedge exp_clk) begin
            exponent_q <= fw_exp;
        end

        assign exponent[bank] = exponent_q;

        for (genvar pair = 0; pair < 18; pair++) begin : g_pair
            logic pair_clk;

            irc_clock_gate u_pair_gate (
                .clk    (clk),
                .en     (bank_write & (fw_addr == pair[4:0])),
                .test_en(scan_en),
                .gclk   (pair_clk)
            );

            logic [35:0] pair_q;

            always_ff @(posedge pair_clk) begin
                pair_q <= fw_data;
            end

            assign entry[bank][2*pair] = pair_q[17:0];
            assign entry[bank][2*pair+1] = pair_q[35:18];
        end
    end

    // read ports
    always_comb begin
        rd_entry_a = '0;
        rd_entry_b = '0;
        for (int k = 0; k < 36; k++) begin
            rd_entry_a = rd_entry_a | ({18{rd_select_a[k]}} & entry[rd_bank][k]);
            rd_entry_b = rd_entry_b | ({18{rd_select_b[k]}} & entry[rd_bank][k]);
        end
    end

    assign rd_exp = exponent[rd_bank];

endmodule
