module irc_ahb_regs #(
    parameter int NUM_TILES = 16
) (
    // Every access takes the whole word, so hsize, htrans[0], the byte
    // address and the upper write data bits are not read.
    // verilator lint_off UNUSEDSIGNAL
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic [17:0] cfg_diag_load,
    output logic        cfg_valid,
    output logic        cfg_new,
    input  logic        st_seg_err,
    input  logic [23:0] st_config_bundle,
    input  logic        st_config_valid,
    input  logic [31:0] st_turnaround,
    input  logic [31:0] st_bundle_count,
    input  logic        st_core_ready
    // verilator lint_on UNUSEDSIGNAL
);

    localparam logic [31:0] ID_VALUE = {24'h495243, 8'(NUM_TILES)};
    localparam logic [17:0] DIAG_LOAD_RESET = 18'h00020;
    localparam int STATUS_WIDTH = 91;

    localparam logic [9:0] ADDR_ID = 10'h000;
    localparam logic [9:0] ADDR_DIAG_LOAD = 10'h001;
    localparam logic [9:0] ADDR_CONFIG_BUNDLE = 10'h002;
    localparam logic [9:0] ADDR_STATUS = 10'h003;
    localparam logic [9:0] ADDR_TURNAROUND = 10'h004;
    localparam logic [9:0] ADDR_BUNDLE_COUNT = 10'h005;

    // core configuration seen from the fabric
    logic core_holds_config;

    irc_sync u_config_valid_sync (
        .clk(fabric_clk),
        .d  (cfg_valid),
        .q  (core_holds_config)
    );

    // address phase
    // Sampled in every cycle with hready high, in reset too, so that a
    // transfer started while the internal reset is asserted is held and
    // served after it.
    logic       data_phase;
    logic       data_write;
    logic [9:0] data_address;
    logic       phase_next;
    logic       write_next;
    logic [9:0] address_next;

    assign phase_next = ahb_hready ? (ahb_hsel && ahb_htrans[1]) : data_phase;
    assign write_next = ahb_hready ? ahb_hwrite : data_write;
    assign address_next = ahb_hready ? ahb_haddr[11:2] : data_address;

    always_ff @(posedge fabric_clk) begin
        data_phase <= phase_next;
        data_write <= write_next;
        data_address <= address_next;
    end

    // wait states in reset
    // A data phase waits from the edge at which the internal reset asserts,
    // so the synchronized reset gates the output itself. The register keeps
    // the wait through the first cycle after the release, when the register
    // file has left reset.
    logic ready_q;

    assign ahb_hreadyout = ready_q && (fabric_rst_n || !data_phase);

    always_ff @(posedge fabric_clk) begin
        ready_q <= fabric_rst_n || !data_phase || ahb_hreadyout;
    end

    assign ahb_hresp = 1'b0;

    // register writes
    logic write_done;
    logic write_diag_load;
    logic clear_seg_err;

    assign write_done = data_phase && data_write && ahb_hreadyout;
    assign write_diag_load = write_done && (data_address == ADDR_DIAG_LOAD);
    assign clear_seg_err = write_done && (data_address == ADDR_STATUS) && ahb_hwdata[0];

    logic [17:0] diag_load;
    logic [17:0] diag_load_next;

    assign diag_load_next = !fabric_rst_n ? DIAG_LOAD_RESET : (write_diag_load ? ahb_hwdata[17:0] : diag_load);

    always_ff @(posedge fabric_clk) begin
        diag_load <= diag_load_next;
    end

    // configuration transfer
    // A send is due after a write, after the fabric reset and while the core
    // lacks its copy after a core reset.
    logic config_pending;
    logic config_launch_ready;
    logic config_request_busy;
    logic config_due;
    logic config_busy;

    assign config_due = config_pending || !core_holds_config;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            config_pending <= 1'b1;
        end else begin
            config_pending <= write_diag_load || (config_pending && !config_launch_ready);
        end
    end

    irc_cdc_handshake #(
        .WIDTH(18)
    ) u_config_transfer (
        .src_clk  (fabric_clk),
        .src_rst_n(fabric_rst_n),
        .src_valid(config_due),
        .src_ready(config_launch_ready),
        .src_busy (config_request_busy),
        .src_data (diag_load),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_n),
        .dst_data (cfg_diag_load),
        .dst_valid(cfg_valid),
        .dst_new  (cfg_new)
    );

    assign config_busy = write_diag_load || config_due || config_request_busy;

    // status transfer
    logic [STATUS_WIDTH-1:0] status_source;
    logic [STATUS_WIDTH-1:0] status;
    logic                    status_new;
    logic                    snapshot_seg_err;
    logic [23:0]             snapshot_config_bundle;
    logic                    snapshot_config_valid;
    logic [31:0]             snapshot_turnaround;
    logic [31:0]             snapshot_bundle_count;
    logic                    snapshot_core_ready;

    assign status_source = {st_seg_err, st_config_valid, st_config_bundle, st_core_ready, st_turnaround, st_bundle_count};

    // verilator lint_off PINCONNECTEMPTY
    irc_cdc_handshake #(
        .WIDTH(STATUS_WIDTH)
    ) u_status_transfer (
        .src_clk  (core_clk),
        .src_rst_n(core_rst_n),
        .src_valid(1'b1),
        .src_ready(),
        .src_busy (),
        .src_data (status_source),
        .dst_clk  (fabric_clk),
        .dst_rst_n(fabric_rst_n),
        .dst_data (status),
        .dst_valid(),
        .dst_new  (status_new)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign {snapshot_seg_err, snapshot_config_valid, snapshot_config_bundle, snapshot_core_ready, snapshot_turnaround, snapshot_bundle_count} = status;

    // snapshot age
    // A snapshot that arrives after an event may have been taken before it,
    // but the next one never is. Status therefore reads zero until two
    // snapshots after the core is seen without its configuration, and
    // CONFIG_BUNDLE also until two after every transfer.
    logic [1:0] status_wait;
    logic [1:0] config_wait;
    logic       status_fresh;
    logic       config_fresh;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            status_wait <= 2'd1;
        end else if (!core_holds_config) begin
            status_wait <= 2'd2;
        end else if (status_new && (status_wait != 2'd0)) begin
            status_wait <= status_wait - 2'd1;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            config_wait <= 2'd2;
        end else if (config_busy) begin
            config_wait <= 2'd2;
        end else if (status_new && (config_wait != 2'd0)) begin
            config_wait <= config_wait - 2'd1;
        end
    end

    assign status_fresh = (status_wait == 2'd0);
    assign config_fresh = (config_wait == 2'd0);

    // segment error, sticky
    logic seg_err;
    logic seg_err_next;
    logic seg_err_seen;
    logic seg_err_rise;

    // The flag of the snapshots before a core reset is forgotten once the
    // core is seen without its configuration, and snapshots that arrive
    // meanwhile may have been taken before the reset, so they set nothing.
    assign seg_err_rise = status_new && snapshot_seg_err && !seg_err_seen && core_holds_config;
    assign seg_err_next = fabric_rst_n && (seg_err_rise || (seg_err && !clear_seg_err));

    always_ff @(posedge fabric_clk) begin
        seg_err <= seg_err_next;
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n || !core_holds_config) begin
            seg_err_seen <= 1'b0;
        end else if (status_new) begin
            seg_err_seen <= snapshot_seg_err;
        end
    end

    // read data
    // The register values of the next cycle are read, so that a read right
    // after a write returns the written value.
    logic [31:0] read_value;
    logic        read_next;

    assign read_next = phase_next && !write_next;

    always_comb begin
        case (address_next)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_DIAG_LOAD: read_value = {14'd0, diag_load_next};
            ADDR_CONFIG_BUNDLE: read_value = {snapshot_config_valid && config_fresh, 7'd0, snapshot_config_bundle & {24{config_fresh}}};
            ADDR_STATUS: read_value = {29'd0, config_busy, snapshot_core_ready && status_fresh, seg_err_next};
            ADDR_TURNAROUND: read_value = snapshot_turnaround & {32{status_fresh}};
            ADDR_BUNDLE_COUNT: read_value = snapshot_bundle_count & {32{status_fresh}};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge fabric_clk) begin
        ahb_hrdata <= read_next ? read_value : 32'd0;
    end

endmodule
