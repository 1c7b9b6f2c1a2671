module irc_factor_bcast #(
    parameter int NUM_TILES = 16
) (
    input  logic                    core_clk,
    input  logic                    rst_n,

    input  logic                    bcast_start,
    input  logic                    bcast_bank,
    input  logic [647:0]            res_entries,
    input  logic [5:0]              res_exp,

    output logic [NUM_TILES-1:0]    fac_valid,
    output logic [NUM_TILES-1:0]    fac_bank,
    output logic [NUM_TILES*5-1:0]  fac_addr,
    output logic [NUM_TILES*36-1:0] fac_data,
    output logic [NUM_TILES*6-1:0]  fac_exp,

    output logic                    bcast_done
);

    // The centre register feeds the two middle columns. The west half takes
    // the middle column when the column count is odd, so it is the longer.
    localparam int COLUMNS = NUM_TILES / 2;
    localparam int WEST = (COLUMNS + 1) / 2;
    localparam int EAST = COLUMNS / 2;
    localparam int BEATS = 18;

    typedef struct packed {
        logic        valid;
        logic        bank;
        logic [4:0]  addr;
        logic [35:0] data;
        logic [5:0]  exp;
    } beat_t;

    // beat counter
    logic       active;
    logic [4:0] beat;
    logic       bank;
    logic       send;
    logic [4:0] send_beat;

    assign send = bcast_start || active;
    assign send_beat = active ? beat : '0;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            beat <= '0;
        end else if (send) begin
            active <= send_beat != 5'(BEATS - 1);
            beat <= send_beat + 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (bcast_start) begin
            bank <= bcast_bank;
        end
    end

    // The checks below hold once the reset has acted. This flag starts at 0
    // in simulation and drives no logic, so synthesis removes it.
    bit checks_armed = 1'b0;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (checks_armed) begin
            assert (!(bcast_start && active));
        end
    end

    // centre register
    beat_t centre;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            centre.valid <= 1'b0;
        end else begin
            centre.valid <= send;
        end
    end

    always_ff @(posedge core_clk) begin
        centre.bank <= active ? bank : bcast_bank;
        centre.addr <= send_beat;
        centre.data <= res_entries[36*send_beat +: 36];
        centre.exp <= res_exp;
    end

    // one register per column towards each end
    // Both halves carry the same beats, and keep stops synthesis from
    // merging registers that stand at opposite ends of the spine.
    beat_t west [WEST];
    beat_t east [EAST];

    assign west[0] = centre;
    assign east[0] = centre;

    for (genvar d = 1; d < WEST; d++) begin : g_west
        (* keep *)
        always_ff @(posedge core_clk) begin
            if (!rst_n) begin
                west[d].valid <= 1'b0;
            end else begin
                west[d].valid <= west[d-1].valid;
            end
            west[d].bank <= west[d-1].bank;
            west[d].addr <= west[d-1].addr;
            west[d].data <= west[d-1].data;
            west[d].exp <= west[d-1].exp;
        end
    end

    for (genvar d = 1; d < EAST; d++) begin : g_east
        (* keep *)
        always_ff @(posedge core_clk) begin
            if (!rst_n) begin
                east[d].valid <= 1'b0;
            end else begin
                east[d].valid <= east[d-1].valid;
            end
            east[d].bank <= east[d-1].bank;
            east[d].addr <= east[d-1].addr;
            east[d].data <= east[d-1].data;
            east[d].exp <= east[d-1].exp;
        end
    end

    // tile ports, both tiles of a column from the same register
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        beat_t port;

        if (c < WEST) begin : g_west_column
            assign port = west[WEST-1-c];
        end else begin : g_east_column
            assign port = east[c-WEST];
        end

        for (genvar t = 2 * c; t < 2 * c + 2; t++) begin : g_tile
            assign fac_valid[t] = port.valid;
            assign fac_bank[t] = port.bank;
            assign fac_addr[5*t +: 5] = port.addr;
            assign fac_data[36*t +: 36] = port.data;
            assign fac_exp[6*t +: 6] = port.exp;
        end
    end

    // The last beat reaches the input register of the west end tiles WEST
    // cycles after it enters the centre register. A delay line at the centre
    // marks that edge, so that no signal returns along the spine.
    logic [WEST:0] done_delay;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            done_delay <= '0;
        end else begin
            done_delay <= {done_delay[WEST-1:0], send && send_beat == 5'(BEATS - 1)};
        end
    end

    assign bcast_done = done_delay[WEST];

endmodule
