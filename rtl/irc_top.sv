module irc_top #(
    parameter int NUM_TILES = 12
) (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,

    input  logic [511:0] re_tdata,
    input  logic [15:0]  re_tuser,
    input  logic         re_tlast,
    input  logic         re_tvalid,
    output logic         re_tready,

    output logic [127:0] llr_tdata,
    output logic [15:0]  llr_tkeep,
    output logic         llr_tlast,
    output logic         llr_tvalid,
    input  logic         llr_tready,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]  scan_out
);

    localparam int NUM_COLUMNS = NUM_TILES / 2;
    localparam int RESET_STAGES = (NUM_COLUMNS + 1) / 2;
    localparam int TILE_BITS = $clog2(NUM_TILES);
    localparam int POSITION_BITS = $clog2(8 * NUM_TILES) + 1;

    initial begin
        assert (NUM_TILES % 2 == 0 && NUM_TILES >= 12 && NUM_TILES <= 16);
    end

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // resets
    logic core_rst_sync_n;
    logic fabric_rst_sync_n;

    irc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    irc_reset_sync u_fabric_reset (
        .clk       (fabric_clk),
        .rst_n_in  (fabric_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fabric_rst_sync_n)
    );

    // tile reset pipeline, west to east, one stage per two columns
    // Its head stage keeps the synchronizer's output to two flops and the
    // re_tready gate, so that it can sit at the re_tready pin.
    logic                    reset_head;
    logic [RESET_STAGES-1:0] reset_stage;
    logic                    tiles_ready;
    logic                    rst_n;

    always_ff @(posedge core_clk) begin
        reset_head <= core_rst_sync_n;
        reset_stage <= {reset_stage[RESET_STAGES-2:0], reset_head};
        tiles_ready <= core_rst_sync_n && (&reset_stage);
    end

    // The spine leaves reset once every tile has, and enters it one cycle
    // after the synchronizer. re_tready takes the synchronizer's output
    // itself, so that it falls at the edge at which the reset asserts.
    assign rst_n = tiles_ready || test_mode;

    // spine units
    logic         cfg_valid;
    logic         cfg_new;
    logic [17:0]  cfg_diag_load;

    logic         head_valid;
    logic         head_claim;
    logic         head_take;
    logic [511:0] head_data;
    logic [15:0]  head_desc;
    logic         head_slot;
    logic         head_any;
    logic         head_open;
    logic         head_close;
    logic         head_pilot;
    logic         head_parity;
    logic [6:0]   head_count;
    logic         ingress_seg_err;

    logic                     next_ok;
    logic [2:0]               deal_hold;
    logic                     deal_bank;
    logic                     deal_drop;
    logic                     deal_fire;
    logic [2:0]               deal_latency;
    logic [POSITION_BITS-1:0] deal_count;
    logic [POSITION_BITS-1:0] pop_count;
    logic                     credit_valid;
    logic [TILE_BITS-1:0]     credit_tile;

    logic         drain_start;
    logic [6:0]   par_count;
    logic [17:0]  par_diag;
    logic         sum_valid;
    logic [27:0]  sum_term;
    logic         inv_idle;
    logic         res_valid;
    logic [647:0] res_entries;
    logic [5:0]   res_exp;
    logic         bcast_start;
    logic         bcast_bank;
    logic         bcast_done;

    logic         seq_seg_err;
    logic [23:0]  st_config_bundle;
    logic         st_config_valid;
    logic [31:0]  st_turnaround;
    logic [31:0]  st_bundle_count;
    logic         st_core_ready;

    // tile ports
    logic [NUM_TILES-1:0]     re_sel;
    logic [NUM_TILES*8-1:0]   re_desc;
    logic [NUM_TILES*256-1:0] re_data;
    logic [NUM_TILES-1:0]     cov_drain;
    logic [NUM_TILES-1:0]     cov_valid;
    logic [NUM_TILES*24-1:0]  cov_term;
    logic [NUM_TILES-1:0]     fac_valid;
    logic [NUM_TILES-1:0]     fac_bank;
    logic [NUM_TILES*5-1:0]   fac_addr;
    logic [NUM_TILES*36-1:0]  fac_data;
    logic [NUM_TILES*6-1:0]   fac_exp;
    logic [NUM_TILES-1:0]     tok_pop;
    logic [NUM_TILES-1:0]     tok_valid;
    logic [NUM_TILES*4-1:0]   tok_desc;
    logic [NUM_TILES*64-1:0]  tok_llr;

    irc_re_ingress u_ingress (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .port_rst_n  (core_rst_sync_n),
        .scan_en     (scan_en),
        .enable      (cfg_valid),
        .next_ok     (next_ok),
        .re_tdata    (re_tdata),
        .re_tuser    (re_tuser),
        .re_tlast    (re_tlast),
        .re_tvalid   (re_tvalid),
        .re_tready   (re_tready),
        .head_valid  (head_valid),
        .head_claim  (head_claim),
        .head_take   (head_take),
        .head_data   (head_data),
        .head_desc   (head_desc),
        .head_slot   (head_slot),
        .head_any    (head_any),
        .head_open   (head_open),
        .head_close  (head_close),
        .head_pilot  (head_pilot),
        .head_parity (head_parity),
        .head_count  (head_count),
        .seg_err     (ingress_seg_err)
    );

    irc_dealer #(
        .NUM_TILES (NUM_TILES)
    ) u_dealer (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .head_claim   (head_claim),
        .head_take    (head_take),
        .head_data    (head_data),
        .head_desc    (head_desc),
        .head_slot    (head_slot),
        .head_open    (head_open),
        .head_pilot   (head_pilot),
        .head_parity  (head_parity),
        .deal_hold    (deal_hold),
        .deal_bank    (deal_bank),
        .deal_drop    (deal_drop),
        .deal_fire    (deal_fire),
        .deal_latency (deal_latency),
        .deal_count   (deal_count),
        .credit_valid (credit_valid),
        .credit_tile  (credit_tile),
        .re_sel       (re_sel),
        .re_desc      (re_desc),
        .re_data      (re_data)
    );

    irc_bundle_seq #(
        .NUM_TILES (NUM_TILES)
    ) u_seq (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .head_slot        (head_slot),
        .head_any         (head_any),
        .head_open        (head_open),
        .head_close       (head_close),
        .head_pilot       (head_pilot),
        .head_parity      (head_parity),
        .head_count       (head_count),
        .next_ok          (next_ok),
        .deal_hold        (deal_hold),
        .deal_bank        (deal_bank),
        .deal_drop        (deal_drop),
        .deal_fire        (deal_fire),
        .deal_latency     (deal_latency),
        .deal_count       (deal_count),
        .pop_count        (pop_count),
        .cfg_diag_load    (cfg_diag_load),
        .cfg_new          (cfg_new),
        .drain_start      (drain_start),
        .par_count        (par_count),
        .par_diag         (par_diag),
        .inv_idle         (inv_idle),
        .res_valid        (res_valid),
        .bcast_start      (bcast_start),
        .bcast_bank       (bcast_bank),
        .bcast_done       (bcast_done),
        .seg_err          (seq_seg_err),
        .st_config_bundle (st_config_bundle),
        .st_config_valid  (st_config_valid),
        .st_turnaround    (st_turnaround),
        .st_bundle_count  (st_bundle_count)
    );

    irc_llr_merge #(
        .NUM_TILES (NUM_TILES)
    ) u_merge (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .tok_valid    (tok_valid),
        .tok_desc     (tok_desc),
        .tok_llr      (tok_llr),
        .tok_pop      (tok_pop),
        .credit_valid (credit_valid),
        .credit_tile  (credit_tile),
        .pop_count    (pop_count),
        .llr_tdata    (llr_tdata),
        .llr_tkeep    (llr_tkeep),
        .llr_tlast    (llr_tlast),
        .llr_tvalid   (llr_tvalid),
        .llr_tready   (llr_tready)
    );

    irc_cov_reduce #(
        .NUM_TILES (NUM_TILES)
    ) u_reduce (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .drain_start (drain_start),
        .cov_drain   (cov_drain),
        .cov_valid   (cov_valid),
        .cov_term    (cov_term),
        .sum_valid   (sum_valid),
        .sum_term    (sum_term)
    );

    irc_chol_inv u_inverter (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .sum_valid   (sum_valid),
        .sum_term    (sum_term),
        .par_count   (par_count),
        .par_diag    (par_diag),
        .inv_idle    (inv_idle),
        .res_valid   (res_valid),
        .res_entries (res_entries),
        .res_exp     (res_exp),
        .bcast_done  (bcast_done)
    );

    irc_factor_bcast #(
        .NUM_TILES (NUM_TILES)
    ) u_bcast (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .bcast_start (bcast_start),
        .bcast_bank  (bcast_bank),
        .res_entries (res_entries),
        .res_exp     (res_exp),
        .fac_valid   (fac_valid),
        .fac_bank    (fac_bank),
        .fac_addr    (fac_addr),
        .fac_data    (fac_data),
        .fac_exp     (fac_exp),
        .bcast_done  (bcast_done)
    );

    // status
    always_ff @(posedge core_clk) begin
        st_core_ready <= rst_n && cfg_valid;
    end

    irc_ahb_regs #(
        .NUM_TILES (NUM_TILES)
    ) u_regs (
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_sync_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .core_clk         (core_clk),
        .core_rst_n       (rst_n),
        .cfg_diag_load    (cfg_diag_load),
        .cfg_valid        (cfg_valid),
        .cfg_new          (cfg_new),
        .st_seg_err       (ingress_seg_err || seq_seg_err),
        .st_config_bundle (st_config_bundle),
        .st_config_valid  (st_config_valid),
        .st_turnaround    (st_turnaround),
        .st_bundle_count  (st_bundle_count),
        .st_core_ready    (st_core_ready)
    );

    // tiles
    logic [NUM_TILES-1:0] tile_rst_n;

    for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile_reset
        assign tile_rst_n[t] = reset_stage[t / 4] || test_mode;
    end

    irc_tile u_tile [NUM_TILES-1:0] (
        .core_clk   (core_clk),
        .core_rst_n (tile_rst_n),
        .scan_en    (scan_en),
        .scan_in    ({NUM_TILES*4{1'b0}}),
        // verilator lint_off PINCONNECTEMPTY
        .scan_out   (),
        // verilator lint_on PINCONNECTEMPTY
        .re_sel     (re_sel),
        .re_desc    (re_desc),
        .re_data    (re_data),
        .cov_drain  (cov_drain),
        .cov_valid  (cov_valid),
        .cov_term   (cov_term),
        .fac_valid  (fac_valid),
        .fac_bank   (fac_bank),
        .fac_addr   (fac_addr),
        .fac_data   (fac_data),
        .fac_exp    (fac_exp),
        .tok_pop    (tok_pop),
        .tok_valid  (tok_valid),
        .tok_desc   (tok_desc),
        .tok_llr    (tok_llr)
    );

endmodule
