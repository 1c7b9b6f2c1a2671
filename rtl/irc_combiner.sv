module irc_combiner (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // at most one RE every 20 cycles, held for 20 cycles from dat_valid
    input  logic         dat_valid,
    input  logic [255:0] dat_re,
    input  logic         dat_bank,
    input  logic [1:0]   dat_qm,

    input  logic         fw_valid,
    input  logic         fw_bank,
    input  logic [4:0]   fw_addr,
    input  logic [35:0]  fw_data,
    input  logic [5:0]   fw_exp,

    // 77 cycles after dat_valid, in order
    output logic         fill_valid,
    output logic [63:0]  fill_llr
);

    logic rd_bank;
    logic [35:0] rd_select_a;
    logic [35:0] rd_select_b;
    logic [17:0] rd_entry_a;
    logic [17:0] rd_entry_b;
    logic [5:0] rd_exp;

    logic wht_valid;
    logic wht_first;
    logic [17:0] wht_z;
    logic [17:0] wht_g1;
    logic [17:0] wht_g2;
    logic [1:0] wht_qm;
    logic [5:0] wht_exp;

    logic sol_valid;
    logic [17:0] sol_x_i;
    logic [17:0] sol_x_q;
    logic [23:0] sol_w_i;
    logic [23:0] sol_w_q;
    logic [1:0] sol_qm;
    logic [6:0] sol_e;

    irc_factor_bank u_factor_bank (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .fw_valid   (fw_valid),
        .fw_bank    (fw_bank),
        .fw_addr    (fw_addr),
        .fw_data    (fw_data),
        .fw_exp     (fw_exp),
        .rd_bank    (rd_bank),
        .rd_select_a(rd_select_a),
        .rd_select_b(rd_select_b),
        .rd_entry_a (rd_entry_a),
        .rd_entry_b (rd_entry_b),
        .rd_exp     (rd_exp)
    );

    irc_whiten u_whiten (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .dat_valid  (dat_valid),
        .dat_re     (dat_re),
        .dat_bank   (dat_bank),
        .dat_qm     (dat_qm),
        .rd_bank    (rd_bank),
        .rd_select_a(rd_select_a),
        .rd_select_b(rd_select_b),
        .rd_entry_a (rd_entry_a),
        .rd_entry_b (rd_entry_b),
        .rd_exp     (rd_exp),
        .wht_valid  (wht_valid),
        .wht_first  (wht_first),
        .wht_z      (wht_z),
        .wht_g1     (wht_g1),
        .wht_g2     (wht_g2),
        .wht_qm     (wht_qm),
        .wht_exp    (wht_exp)
    );

    irc_solve2 u_solve2 (
        .clk      (core_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .wht_valid(wht_valid),
        .wht_first(wht_first),
        .wht_z    (wht_z),
        .wht_g1   (wht_g1),
        .wht_g2   (wht_g2),
        .wht_qm   (wht_qm),
        .wht_exp  (wht_exp),
        .sol_valid(sol_valid),
        .sol_x_i  (sol_x_i),
        .sol_x_q  (sol_x_q),
        .sol_w_i  (sol_w_i),
        .sol_w_q  (sol_w_q),
        .sol_qm   (sol_qm),
        .sol_e    (sol_e)
    );

    irc_demap u_demap (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .sol_valid (sol_valid),
        .sol_x_i   (sol_x_i),
        .sol_x_q   (sol_x_q),
        .sol_w_i   (sol_w_i),
        .sol_w_q   (sol_w_q),
        .sol_qm    (sol_qm),
        .sol_e     (sol_e),
        .fill_valid(fill_valid),
        .fill_llr  (fill_llr)
    );

endmodule
