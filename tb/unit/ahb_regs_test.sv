`timescale 1ns/1ps

module ahb_regs_test;

    localparam int NUM_TILES = 12;
    localparam logic [31:0] ID_VALUE = 32'h49524300 + NUM_TILES;
    localparam logic [17:0] DIAG_LOAD_RESET = 18'h00020;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_DIAG_LOAD = 12'h004;
    localparam logic [11:0] ADDR_CONFIG_BUNDLE = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00c;
    localparam logic [11:0] ADDR_TURNAROUND = 12'h010;
    localparam logic [11:0] ADDR_BUNDLE_COUNT = 12'h014;

    // Both sweep values have bit 0 set and the reset value has it clear, so
    // no mix of the two can pass for the reset value.
    localparam logic [17:0] VALUE_A = 18'h15555;
    localparam logic [17:0] VALUE_B = 18'h2aaab;

    // largest snapshot age, in core cycles (40 fabric cycles)
    localparam int MAX_AGE = 100;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // clocks and the form of ahb_hready
    // Without +test the register sequence runs with ahb_hready tied to
    // ahb_hreadyout. Each reset test names its form of ahb_hready, and the
    // last one runs the fabric clock at a quarter of the core clock's rate.
    logic  fabric_clk = 1'b0;
    logic  core_clk = 1'b0;
    string test_name = "";
    bit    hready_tied = 1'b1;
    bit    slow_fabric = 1'b0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        hready_tied = test_name == "" || test_name == "both_resets_tied";
        slow_fabric = test_name == "short_core_reset_slow_fabric";
        if (slow_fabric) begin
            forever #2.0 fabric_clk = ~fabric_clk;
        end else begin
            forever #1.25 fabric_clk = ~fabric_clk;
        end
    end

    // the core clock is offset so that edges never coincide
    initial begin
        #0.3;
        forever #0.5 core_clk = ~core_clk;
    end

    // resets, synchronized as at the top
    logic fabric_pin_n = 1'b0;
    logic core_pin_n = 1'b0;
    logic fabric_rst_n;
    logic core_rst_n;

    irc_reset_sync u_fabric_reset (
        .clk      (fabric_clk),
        .rst_n_in (fabric_pin_n),
        .test_mode(1'b0),
        .rst_n_out(fabric_rst_n)
    );

    irc_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_pin_n),
        .test_mode(1'b0),
        .rst_n_out(core_rst_n)
    );

    // bus
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    // An interconnect gives the slave its own ahb_hreadyout during the
    // slave's data phases and drives ahb_hready high otherwise. The bus is
    // sampled at the falling edge, where the master's drive has settled.
    logic slave_data_phase = 1'b0;
    logic data_phase_next = 1'b0;

    assign ahb_hready = (hready_tied || slave_data_phase) ? ahb_hreadyout : 1'b1;

    always @(negedge fabric_clk) begin
        data_phase_next = ahb_hready ? ahb_hsel && ahb_htrans[1] : slave_data_phase;
    end

    always @(posedge fabric_clk) begin
        slave_data_phase <= data_phase_next;
    end

    // core side
    logic [17:0] cfg_diag_load;
    logic        cfg_valid;
    logic        cfg_new;
    logic        st_seg_err = 1'b0;
    logic [23:0] st_config_bundle;
    logic        st_config_valid;
    logic [31:0] st_turnaround;
    logic [31:0] st_bundle_count;
    logic        st_core_ready;

    irc_ahb_regs #(
        .NUM_TILES(NUM_TILES)
    ) dut (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_rst_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .cfg_diag_load   (cfg_diag_load),
        .cfg_valid       (cfg_valid),
        .cfg_new         (cfg_new),
        .st_seg_err      (st_seg_err),
        .st_config_bundle(st_config_bundle),
        .st_config_valid (st_config_valid),
        .st_turnaround   (st_turnaround),
        .st_bundle_count (st_bundle_count),
        .st_core_ready   (st_core_ready)
    );

    // core model
    // Status follows the core's rules: cleared by the core reset, a bundle
    // count that moves every cycle, a turnaround word whose halves must
    // agree, and a configured bundle some cycles after each new value.
    logic [31:0] core_count;
    logic [7:0]  bundle_index;
    logic [7:0]  apply_timer;
    logic [17:0] value_of_bundle [256];

    assign st_bundle_count = core_count;
    assign st_turnaround = {~core_count[15:0], core_count[15:0]};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_count <= '0;
            bundle_index <= '0;
            apply_timer <= '0;
            st_config_valid <= 1'b0;
            st_config_bundle <= '0;
            st_core_ready <= 1'b0;
        end else begin
            core_count <= core_count + 32'd1;
            st_core_ready <= cfg_valid;
            if (cfg_new) begin
                st_config_valid <= 1'b0;
                apply_timer <= 8'd40;
            end else if (apply_timer == 8'd1) begin
                st_config_valid <= 1'b1;
                st_config_bundle <= {16'h00a5, bundle_index};
                value_of_bundle[bundle_index] <= cfg_diag_load;
                bundle_index <= bundle_index + 8'd1;
                apply_timer <= '0;
            end else if (apply_timer != 8'd0) begin
                apply_timer <= apply_timer - 8'd1;
            end
        end
    end

    // core monitor
    // In every cycle that the core holds a value, and at every capture, the
    // value is one of those allowed.
    logic [17:0] allowed [3];
    bit          allow_check = 1'b0;
    bit          seen_valid_low = 1'b0;
    bit          seen_value_b = 1'b0;
    int          captures = 0;

    // nothing is judged before the first reset has acted
    bit core_reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (cfg_new && core_reset_seen && core_rst_n) begin
            captures++;
        end
        if (!core_rst_n) begin
            core_reset_seen = 1'b1;
        end
        if (!cfg_valid) begin
            seen_valid_low = 1'b1;
        end
        if (allow_check && (cfg_valid || cfg_new)) begin
            check(cfg_diag_load == allowed[0] || cfg_diag_load == allowed[1] || cfg_diag_load == allowed[2], $sformatf("core holds 0x%05x, not a whole value", cfg_diag_load));
            if (cfg_diag_load == VALUE_B) begin
                seen_value_b = 1'b1;
            end
        end
    end

    // bus monitor
    // hreadyout may be low only in a cycle with the internal reset asserted
    // or in the cycle after one, and hresp is always OKAY.
    logic fabric_rst_n_before = 1'b0;

    always @(posedge fabric_clk) begin
        check(ahb_hresp == 1'b0, "hresp is not OKAY");
        check(ahb_hreadyout || !fabric_rst_n || !fabric_rst_n_before, "wait state outside reset");
        fabric_rst_n_before = fabric_rst_n;
    end

    // A data phase pending in a cycle with the internal reset asserted is
    // held through the first cycle after the release.
    bit   phase_met_reset = 1'b0;
    logic fabric_rst_n_last = 1'b0;

    always @(negedge fabric_clk) begin
        if (slave_data_phase && !fabric_rst_n) begin
            check(!ahb_hreadyout, "ahb_hreadyout high for a data phase while the internal reset is asserted");
            phase_met_reset = 1'b1;
        end else if (slave_data_phase && ahb_hreadyout) begin
            check(!phase_met_reset || fabric_rst_n_last, "data phase held in reset completes in the first cycle after the release");
            phase_met_reset = 1'b0;
        end
        fabric_rst_n_last = fabric_rst_n;
    end

    // edge numbers of the segment error events
    longint fabric_edge = 0;
    longint rise_edge = -1;
    longint clear_edge = -1;

    always @(posedge fabric_clk) begin
        fabric_edge++;
        if (dut.seg_err_rise) begin
            rise_edge = fabric_edge;
        end
        if (dut.clear_seg_err) begin
            clear_edge = fabric_edge;
        end
    end

    // ahb-lite master
    // Transfers are pipelined. The caller stands just after a rising edge
    // and the bus is sampled on the edges that follow.
    logic        op_write [8];
    logic [11:0] op_address [8];
    logic [31:0] op_wdata [8];
    logic [2:0]  op_size [8];
    logic [31:0] op_rdata [8];
    realtime     op_taken_time [8];
    realtime     op_done_time [8];
    int          wait_cycles;

    task automatic drive_address(input int index, input int count);
        if (index < count) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_hwrite <= op_write[index];
            ahb_haddr <= op_address[index];
            ahb_hsize <= op_size[index];
        end else begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwrite <= 1'b0;
            ahb_haddr <= 12'hffc;
        end
    endtask

    task automatic ahb_run(input int count);
        int address_index;
        int data_index;
        address_index = 0;
        data_index = -1;
        wait_cycles = 0;
        drive_address(0, count);
        while (1) begin
            @(posedge fabric_clk);
            if (!ahb_hready) begin
                wait_cycles++;
                continue;
            end
            if (data_index >= 0) begin
                op_rdata[data_index] = ahb_hrdata;
                op_done_time[data_index] = $realtime;
            end
            if (address_index >= count) begin
                break;
            end
            data_index = address_index;
            op_taken_time[data_index] = $realtime;
            address_index++;
            drive_address(address_index, count);
            ahb_hwdata <= op_write[data_index] ? op_wdata[data_index] : 32'h5a5a5a5a;
        end
    endtask

    task automatic set_op(input int index, input logic write, input logic [11:0] address, input logic [31:0] data);
        op_write[index] = write;
        op_address[index] = address;
        op_wdata[index] = data;
        op_size[index] = 3'b010;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        set_op(0, 1'b1, address, data);
        ahb_run(1);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        set_op(0, 1'b0, address, 32'd0);
        ahb_run(1);
        data = op_rdata[0];
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        ahb_read(address, data);
        check(data == expected, $sformatf("%s reads 0x%08x, expected 0x%08x", name, data, expected));
    endtask

    task automatic fabric_cycles(input int count);
        repeat (count) @(posedge fabric_clk);
    endtask

    // waits until the core holds the value and the fabric is idle
    task automatic wait_config(input logic [17:0] value, input string step);
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            fabric_cycles(4);
            ahb_read(ADDR_STATUS, status);
            polls++;
        end while ((status[2] || !cfg_valid || cfg_diag_load != value) && polls < 200);
        check(polls < 200, $sformatf("%s: configuration 0x%05x not delivered", step, value));
    endtask

    // tests
    logic [31:0] data;
    int          age;
    int          max_age;
    int          captures_before;
    int          delivered;
    int          kept;
    int          coincident;
    logic [17:0] final_value;
    int          latency;

    task automatic register_sequence();
        // reset values
        expect_read(ADDR_ID, ID_VALUE, "ID");
        expect_read(ADDR_DIAG_LOAD, {14'd0, DIAG_LOAD_RESET}, "DIAG_LOAD");
        expect_read(ADDR_CONFIG_BUNDLE, 32'd0, "CONFIG_BUNDLE");
        expect_read(ADDR_TURNAROUND, 32'd0, "TURNAROUND");
        expect_read(ADDR_BUNDLE_COUNT, 32'd0, "BUNDLE_COUNT");
        ahb_read(ADDR_STATUS, data);
        check(data[1:0] == 2'b00 && data[31:3] == '0, $sformatf("STATUS reads 0x%08x after reset", data));
        check(data[2] == 1'b1, "CONFIG_BUSY clear before the first transfer");

        // first transfer after reset
        allow_check = 1'b1;
        wait_config(DIAG_LOAD_RESET, "power-up");
        check(captures == 1, $sformatf("%0d captures after power-up", captures));
        fabric_cycles(40);
        ahb_read(ADDR_STATUS, data);
        check(data == 32'h00000002, $sformatf("STATUS reads 0x%08x when idle", data));

        // unmapped and read-only addresses
        expect_read(12'h018, 32'd0, "0x018");
        expect_read(12'hffc, 32'd0, "0xffc");
        expect_read(12'h100, 32'd0, "0x100");
        expect_read(12'h001, ID_VALUE, "ID by byte address");
        ahb_write(ADDR_ID, 32'hffffffff);
        ahb_write(12'h018, 32'hffffffff);
        ahb_write(ADDR_TURNAROUND, 32'hffffffff);
        ahb_write(ADDR_BUNDLE_COUNT, 32'hffffffff);
        ahb_write(ADDR_CONFIG_BUNDLE, 32'hffffffff);
        expect_read(ADDR_ID, ID_VALUE, "ID after a write");
        expect_read(12'h018, 32'd0, "0x018 after a write");
        expect_read(ADDR_DIAG_LOAD, {14'd0, DIAG_LOAD_RESET}, "DIAG_LOAD after other writes");

        // write, then read in the next cycle
        allowed[1] = 18'h3ffff;
        allowed[2] = 18'h00003;
        set_op(0, 1'b1, ADDR_DIAG_LOAD, 32'hffffffff);
        set_op(1, 1'b0, ADDR_DIAG_LOAD, 32'd0);
        set_op(2, 1'b0, ADDR_STATUS, 32'd0);
        ahb_run(3);
        check(op_rdata[1] == 32'h0003ffff, $sformatf("DIAG_LOAD reads 0x%08x after a write", op_rdata[1]));
        check(op_rdata[2][2] == 1'b1, "CONFIG_BUSY clear after a write");
        check(wait_cycles == 0, "wait states outside reset");
        captures_before = captures;
        wait_config(18'h3ffff, "write");
        check(captures == captures_before + 1, "one write gave more than one capture");

        // size is ignored
        set_op(0, 1'b1, ADDR_DIAG_LOAD, 32'h00000003);
        op_size[0] = 3'b000;
        ahb_run(1);
        latency = 0;
        while (!cfg_new && latency < 100) begin
            @(posedge core_clk);
            latency++;
        end
        check(cfg_diag_load == 18'h00003, "byte write not delivered");
        $display("write to cfg_new: %0d core cycles", latency);
        expect_read(ADDR_DIAG_LOAD, 32'h00000003, "DIAG_LOAD after a byte write");
        wait_config(18'h00003, "byte write");

        // writes in a row: the core receives the last one
        allowed[0] = 18'h00003;
        allowed[1] = VALUE_A;
        allowed[2] = VALUE_B;
        for (int i = 0; i < 4; i++) begin
            set_op(i, 1'b1, ADDR_DIAG_LOAD, {14'd0, (i % 2 == 0) ? VALUE_B : VALUE_A});
        end
        set_op(4, 1'b1, ADDR_DIAG_LOAD, {14'd0, VALUE_B});
        ahb_run(5);
        wait_config(VALUE_B, "writes in a row");

        // status snapshots and their age
        max_age = 0;
        for (int i = 0; i < 200; i++) begin
            ahb_read(ADDR_BUNDLE_COUNT, data);
            age = core_count - data;
            check(age >= 0 && age <= MAX_AGE, $sformatf("BUNDLE_COUNT %0d is %0d core cycles old", data, age));
            if (age > max_age) begin
                max_age = age;
            end
            ahb_read(ADDR_TURNAROUND, data);
            check(data[31:16] == ~data[15:0], $sformatf("TURNAROUND 0x%08x is torn", data));
        end
        $display("largest snapshot age %0d core cycles", max_age);
        ahb_read(ADDR_STATUS, data);
        check(data[1] == 1'b1, "CORE_READY clear while the core is configured");

        // configured bundle
        for (int i = 0; i < 6; i++) begin
            logic [17:0] value;
            value = (i % 2 == 0) ? VALUE_A : VALUE_B;
            ahb_write(ADDR_DIAG_LOAD, {14'd0, value});
            for (int j = 0; j < 60; j++) begin
                ahb_read(ADDR_CONFIG_BUNDLE, data);
                if (data[31]) begin
                    check(data[23:8] == 16'h00a5, "CONFIG_BUNDLE slot count");
                    check(value_of_bundle[data[7:0]] == value, $sformatf("CONFIG_BUNDLE names bundle %0d of another value", data[7:0]));
                end
            end
            check(data[31] == 1'b1, "CONFIG_BUNDLE never valid");
        end

        // segment error
        st_seg_err = 1'b1;
        fabric_cycles(60);
        ahb_read(ADDR_STATUS, data);
        check(data[0] == 1'b1, "SEG_ERR not set");
        ahb_write(ADDR_STATUS, 32'hfffffffe);
        expect_read(ADDR_STATUS, 32'h00000003, "STATUS after a write of 0");
        set_op(0, 1'b1, ADDR_STATUS, 32'h00000001);
        set_op(1, 1'b0, ADDR_STATUS, 32'd0);
        ahb_run(2);
        check(op_rdata[1] == 32'h00000002, $sformatf("STATUS reads 0x%08x right after the clear", op_rdata[1]));
        fabric_cycles(60);
        expect_read(ADDR_STATUS, 32'h00000002, "STATUS while the error stays reported");
        st_seg_err = 1'b0;
        fabric_cycles(60);
        st_seg_err = 1'b1;
        fabric_cycles(60);
        expect_read(ADDR_STATUS, 32'h00000003, "STATUS after a second error");

        // clear in the same cycle as a new error
        coincident = 0;
        for (int offset = 0; offset < 48; offset++) begin
            st_seg_err = 1'b0;
            fabric_cycles(60);
            ahb_write(ADDR_STATUS, 32'h00000001);
            rise_edge = -1;
            @(posedge core_clk);
            st_seg_err = 1'b1;
            @(posedge fabric_clk);
            fabric_cycles(offset / 3);
            ahb_write(ADDR_STATUS, 32'h00000001);
            fabric_cycles(60);
            ahb_read(ADDR_STATUS, data);
            check(rise_edge > 0, "no rise of the segment error");
            check(data[0] == (rise_edge >= clear_edge), $sformatf("SEG_ERR %0d with the rise at edge %0d and the clear at %0d", data[0], rise_edge, clear_edge));
            if (rise_edge == clear_edge) begin
                coincident++;
            end
        end
        check(coincident > 0, "no clear met a new error");
        $display("clear and new error in one cycle: %0d cases", coincident);
        st_seg_err = 1'b0;
        fabric_cycles(60);
        ahb_write(ADDR_STATUS, 32'h00000001);

        // first cycle after the fabric reset: write, then read
        fabric_pin_n = 1'b0;
        fabric_cycles(6);
        allowed[0] = DIAG_LOAD_RESET;
        allowed[1] = VALUE_A;
        allowed[2] = VALUE_B;
        // The pin rises between edges, so the address phase is sampled at
        // the first edge after it, while the internal reset is asserted.
        #0.4;
        fabric_pin_n = 1'b1;
        set_op(0, 1'b1, ADDR_DIAG_LOAD, {14'd0, VALUE_A});
        set_op(1, 1'b0, ADDR_DIAG_LOAD, 32'd0);
        set_op(2, 1'b0, ADDR_ID, 32'd0);
        ahb_run(3);
        check(wait_cycles > 0, "no wait state while the internal reset is asserted");
        check(op_rdata[1] == {14'd0, VALUE_A}, $sformatf("DIAG_LOAD reads 0x%08x after a write in the first cycle", op_rdata[1]));
        check(op_rdata[2] == ID_VALUE, "ID after the first cycle");
        wait_config(VALUE_A, "write in the first cycle");

        // first cycle after the fabric reset: read
        fabric_pin_n = 1'b0;
        fabric_cycles(6);
        #0.4;
        fabric_pin_n = 1'b1;
        set_op(0, 1'b0, ADDR_DIAG_LOAD, 32'd0);
        set_op(1, 1'b0, ADDR_ID, 32'd0);
        ahb_run(2);
        check(wait_cycles > 0, "no wait state while the internal reset is asserted");
        check(op_rdata[0] == {14'd0, DIAG_LOAD_RESET}, $sformatf("DIAG_LOAD reads 0x%08x in the first cycle", op_rdata[0]));
        check(op_rdata[1] == ID_VALUE, "ID after the first cycle");
        wait_config(DIAG_LOAD_RESET, "read in the first cycle");

        // fabric reset at swept phases of a transfer
        // The pin falls from five cycles before the write's last edge to
        // eight cycles after it. A write whose data phase meets the reset
        // waits and lands after it, so the final value is read back.
        allowed[0] = DIAG_LOAD_RESET;
        delivered = 0;
        kept = 0;
        for (int step = 0; step < 100; step++) begin
            ahb_write(ADDR_DIAG_LOAD, {14'd0, VALUE_A});
            wait_config(VALUE_A, "before the fabric reset");
            seen_valid_low = 1'b0;
            seen_value_b = 1'b0;
            fork
                ahb_write(ADDR_DIAG_LOAD, {14'd0, VALUE_B});
                begin
                    #(0.27 * step);
                    fabric_pin_n = 1'b0;
                    #8.1;
                    fabric_pin_n = 1'b1;
                end
            join
            fabric_cycles(4);
            ahb_read(ADDR_DIAG_LOAD, data);
            final_value = data[17:0];
            check(final_value == VALUE_B || final_value == DIAG_LOAD_RESET, $sformatf("DIAG_LOAD reads 0x%05x after the fabric reset", final_value));
            wait_config(final_value, "after the fabric reset");
            check(!seen_valid_low, "the core lost its configuration in a fabric reset");
            if (seen_value_b && final_value == DIAG_LOAD_RESET) begin
                delivered++;
            end else if (final_value == DIAG_LOAD_RESET) begin
                kept++;
            end
        end
        $display("fabric reset during a transfer: new value delivered %0d, old value kept %0d", delivered, kept);
        check(delivered > 0 && kept > 0, "the sweep did not reach both outcomes");

        // core reset alone
        ahb_write(ADDR_DIAG_LOAD, {14'd0, VALUE_A});
        wait_config(VALUE_A, "before the core reset");
        seen_valid_low = 1'b0;
        captures_before = captures;
        core_pin_n = 1'b0;
        fabric_cycles(8);
        check(seen_valid_low, "cfg_valid stays high in a core reset");
        expect_read(ADDR_DIAG_LOAD, {14'd0, VALUE_A}, "DIAG_LOAD in a core reset");
        check(wait_cycles == 0, "wait state in a core reset");
        ahb_read(ADDR_STATUS, data);
        check(data[1] == 1'b0, "CORE_READY set in a core reset");
        check(data[2] == 1'b1, "CONFIG_BUSY clear in a core reset");
        expect_read(ADDR_BUNDLE_COUNT, 32'd0, "BUNDLE_COUNT in a core reset");
        expect_read(ADDR_TURNAROUND, 32'd0, "TURNAROUND in a core reset");
        expect_read(ADDR_CONFIG_BUNDLE, 32'd0, "CONFIG_BUNDLE in a core reset");
        check(captures == captures_before, "capture reported in a core reset");
        #0.73;
        core_pin_n = 1'b1;
        wait_config(VALUE_A, "after the core reset");
        check(captures > captures_before, "no capture after the core reset");
        fabric_cycles(60);
        ahb_read(ADDR_STATUS, data);
        check(data[1] == 1'b1, "CORE_READY clear after the core reset");
        ahb_read(ADDR_BUNDLE_COUNT, data);
        check(data > 0 && data < 400, $sformatf("BUNDLE_COUNT %0d after the core reset", data));

        // core reset at swept phases of a transfer
        delivered = 0;
        for (int step = 0; step < 60; step++) begin
            ahb_write(ADDR_DIAG_LOAD, {14'd0, VALUE_A});
            wait_config(VALUE_A, "before the core reset");
            seen_valid_low = 1'b0;
            ahb_write(ADDR_DIAG_LOAD, {14'd0, VALUE_B});
            #(0.37 * step);
            core_pin_n = 1'b0;
            #5.3;
            core_pin_n = 1'b1;
            wait_config(VALUE_B, "after the core reset");
            check(seen_valid_low, "cfg_valid stays high in a core reset");
        end
    endtask

    // start of a reset test, once the power-up configuration has arrived
    task automatic reset_test_start();
        allow_check = 1'b1;
        wait_config(DIAG_LOAD_RESET, "power-up");
        if (hready_tied) begin
            $display("test %s, ahb_hready tied to ahb_hreadyout", test_name);
        end else begin
            $display("test %s, ahb_hready driven", test_name);
        end
    endtask

    // fabric reset pulse
    // The pin falls now, between edges. E1 is the first edge after the fall,
    // the internal reset asserts at E2, and the pin rises between
    // E(low_edges) and E(low_edges + 1), so that the release is at
    // E(low_edges + 2).
    realtime first_edge_time;
    realtime reset_assert_time;
    realtime reset_release_time;

    always @(negedge fabric_rst_n) begin
        reset_assert_time = $realtime;
    end

    always @(posedge fabric_rst_n) begin
        reset_release_time = $realtime;
    end

    function automatic int edge_number(input realtime at);
        return 1 + int'((at - first_edge_time) / (slow_fabric ? 4.0 : 2.5));
    endfunction

    task automatic fabric_pulse(input int low_edges);
        fabric_pin_n = 1'b0;
        @(posedge fabric_clk);
        first_edge_time = $realtime;
        repeat (low_edges - 1) @(posedge fabric_clk);
        #0.4;
        fabric_pin_n = 1'b1;
        repeat (2) @(posedge fabric_clk);
        #0.1;
        check(edge_number(reset_assert_time) == 2 && edge_number(reset_release_time) == low_edges + 2,
              $sformatf("bench: internal reset from E%0d to E%0d", edge_number(reset_assert_time),
                        edge_number(reset_release_time)));
    endtask

    // Checks the edges at which transfer index had its address phase taken
    // and its data phase completed, counted from the fabric reset.
    task automatic expect_edges(input int index, input int taken, input int done, input string name);
        int taken_at;
        int done_at;
        taken_at = edge_number(op_taken_time[index]);
        done_at = edge_number(op_done_time[index]);
        check(taken_at == taken && done_at == done,
              $sformatf("%s: address phase at E%0d and completion at E%0d, expected E%0d and E%0d", name,
                        taken_at, done_at, taken, done));
    endtask

    // A write of DIAG_LOAD whose address phase is at E(write_edge) of a
    // fabric reset inside a core reset of 400 core edges, and a read of
    // DIAG_LOAD presented behind it. The reset releases at E10.
    task automatic write_in_both_resets(input int write_edge);
        allowed[0] = DIAG_LOAD_RESET;
        allowed[1] = 18'h01111;
        allowed[2] = 18'h02345;
        ahb_write(ADDR_DIAG_LOAD, 32'h00001111);
        wait_config(18'h01111, "before the resets");

        #0.27;
        core_pin_n = 1'b0;
        fork
            begin
                repeat (400) @(posedge core_clk);
                #0.27;
                core_pin_n = 1'b1;
            end
            begin
                fabric_cycles(20);
                #0.4;
                fork
                    fabric_pulse(8);
                    begin
                        fabric_cycles(write_edge - 1);
                        set_op(0, 1'b1, ADDR_DIAG_LOAD, 32'h00002345);
                        set_op(1, 1'b0, ADDR_DIAG_LOAD, 32'd0);
                        ahb_run(2);
                    end
                join
            end
        join

        expect_edges(0, write_edge, 12, $sformatf("write at E%0d", write_edge));
        expect_edges(1, 12, 13, $sformatf("read behind the write at E%0d", write_edge));
        check(op_rdata[1] == 32'h00002345,
              $sformatf("DIAG_LOAD reads 0x%08x right after the write at E%0d", op_rdata[1], write_edge));
        expect_read(ADDR_DIAG_LOAD, 32'h00002345, $sformatf("DIAG_LOAD after both resets, write at E%0d", write_edge));
        wait_config(18'h02345, $sformatf("after both resets, write at E%0d", write_edge));
    endtask

    // A read of ID whose address phase is at E(read_edge) of a fabric reset
    // of 70 edges inside a core reset, and a read of DIAG_LOAD behind it.
    task automatic read_in_both_resets(input int read_edge);
        allowed[0] = DIAG_LOAD_RESET;
        allowed[1] = 18'h01111;
        allowed[2] = 18'h02345;
        ahb_write(ADDR_DIAG_LOAD, 32'h00001111);
        wait_config(18'h01111, "before the resets");

        #0.27;
        core_pin_n = 1'b0;
        fork
            begin
                repeat (400) @(posedge core_clk);
                #0.27;
                core_pin_n = 1'b1;
            end
            begin
                fabric_cycles(20);
                #0.4;
                fork
                    fabric_pulse(70);
                    begin
                        fabric_cycles(read_edge - 1);
                        set_op(0, 1'b0, ADDR_ID, 32'd0);
                        set_op(1, 1'b0, ADDR_DIAG_LOAD, 32'd0);
                        ahb_run(2);
                    end
                join
            end
        join

        expect_edges(0, read_edge, 74, $sformatf("read of ID at E%0d", read_edge));
        expect_edges(1, 74, 75, $sformatf("read behind the read of ID at E%0d", read_edge));
        check(op_rdata[0] == ID_VALUE, $sformatf("ID reads 0x%08x in both resets, expected 0x%08x", op_rdata[0], ID_VALUE));
        check(op_rdata[1] == {14'd0, DIAG_LOAD_RESET},
              $sformatf("DIAG_LOAD reads 0x%08x right after the fabric reset", op_rdata[1]));
        wait_config(DIAG_LOAD_RESET, "after both resets");
    endtask

    // A core reset of three core edges, a fabric reset whose pin falls
    // fabric_delay fabric edges later, and a write of DIAG_LOAD at E2 with
    // a read of DIAG_LOAD behind it. The reset releases at E10.
    task automatic write_after_short_core_reset(input int fabric_delay);
        allowed[0] = DIAG_LOAD_RESET;
        allowed[1] = 18'h01111;
        allowed[2] = 18'h02001;
        ahb_write(ADDR_DIAG_LOAD, 32'h00001111);
        wait_config(18'h01111, "before the resets");

        #0.27;
        core_pin_n = 1'b0;
        fork
            begin
                repeat (3) @(posedge core_clk);
                #0.27;
                core_pin_n = 1'b1;
            end
            begin
                fabric_cycles(fabric_delay);
                #0.4;
                fork
                    fabric_pulse(8);
                    begin
                        fabric_cycles(1);
                        set_op(0, 1'b1, ADDR_DIAG_LOAD, 32'h00002001);
                        set_op(1, 1'b0, ADDR_DIAG_LOAD, 32'd0);
                        ahb_run(2);
                    end
                join
            end
        join

        expect_edges(0, 2, 12, $sformatf("write after a fabric delay of %0d", fabric_delay));
        expect_edges(1, 12, 13, $sformatf("read behind the write after a fabric delay of %0d", fabric_delay));
        check(op_rdata[1] == 32'h00002001,
              $sformatf("DIAG_LOAD reads 0x%08x right after the write, fabric delay %0d", op_rdata[1], fabric_delay));
        fabric_cycles(4);
        expect_read(ADDR_DIAG_LOAD, 32'h00002001, $sformatf("DIAG_LOAD after both resets, fabric delay %0d", fabric_delay));
        wait_config(18'h02001, $sformatf("after both resets, fabric delay %0d", fabric_delay));
    endtask

    initial begin
        $timeformat(-9, 2, " ns", 0);

        // power-up
        allowed[0] = DIAG_LOAD_RESET;
        allowed[1] = DIAG_LOAD_RESET;
        allowed[2] = DIAG_LOAD_RESET;
        #20.17;
        core_pin_n = 1'b1;
        #13.61;
        fabric_pin_n = 1'b1;
        @(posedge fabric_clk);

        case (test_name)
            "": begin
                register_sequence();
            end
            "both_resets_driven": begin
                reset_test_start();
                write_in_both_resets(2);
                write_in_both_resets(4);
                read_in_both_resets(4);
            end
            "both_resets_tied": begin
                reset_test_start();
                write_in_both_resets(2);
                read_in_both_resets(2);
            end
            "short_core_reset", "short_core_reset_slow_fabric": begin
                reset_test_start();
                for (int delay = 1; delay <= 3; delay++) begin
                    write_after_short_core_reset(delay);
                end
            end
            default: begin
                check(1'b0, $sformatf("unknown test %s", test_name));
            end
        endcase

        // end
        fabric_cycles(20);
        if (errors == 0) begin
            $display("ahb_regs_test PASS");
            $finish;
        end else begin
            $display("ahb_regs_test FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #2ms;
        $display("ahb_regs_test FAIL: watchdog");
        $fatal(1);
    end

endmodule
