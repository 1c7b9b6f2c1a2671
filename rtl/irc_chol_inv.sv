module irc_chol_inv (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         sum_valid,
    input  logic [27:0]  sum_term,
    input  logic [6:0]   par_count,
    input  logic [17:0]  par_diag,

    output logic         inv_idle,
    output logic         res_valid,
    output logic [647:0] res_entries,
    output logic [5:0]   res_exp,
    input  logic         bcast_done
);

    // first term i(i+1)/2 of row i
    function automatic logic [5:0] term_base(input logic [2:0] row);
        case (row)
            3'd0: term_base = 6'd0;
            3'd1: term_base = 6'd1;
            3'd2: term_base = 6'd3;
            3'd3: term_base = 6'd6;
            3'd4: term_base = 6'd10;
            3'd5: term_base = 6'd15;
            3'd6: term_base = 6'd21;
            default: term_base = 6'd28;
        endcase
    endfunction

    // first of the 28 off-diagonal entries of row i, i(i-1)/2
    function automatic logic [4:0] strict_base(input logic [2:0] row);
        case (row)
            3'd2: strict_base = 5'd1;
            3'd3: strict_base = 5'd3;
            3'd4: strict_base = 5'd6;
            3'd5: strict_base = 5'd10;
            3'd6: strict_base = 5'd15;
            3'd7: strict_base = 5'd21;
            default: strict_base = 5'd0;
        endcase
    endfunction

    // inv[N] = rnd(2^17 / N, 1)
    function automatic logic [16:0] inverse_count(input logic [6:0] count);
        case (count)
            7'd1: inverse_count = 17'd65536;
            7'd2: inverse_count = 17'd32768;
            7'd3: inverse_count = 17'd21845;
            7'd4: inverse_count = 17'd16384;
            7'd5: inverse_count = 17'd13107;
            7'd6: inverse_count = 17'd10923;
            7'd7: inverse_count = 17'd9362;
            7'd8: inverse_count = 17'd8192;
            7'd9: inverse_count = 17'd7282;
            7'd10: inverse_count = 17'd6554;
            7'd11: inverse_count = 17'd5958;
            7'd12: inverse_count = 17'd5461;
            7'd13: inverse_count = 17'd5041;
            7'd14: inverse_count = 17'd4681;
            7'd15: inverse_count = 17'd4369;
            7'd16: inverse_count = 17'd4096;
            7'd17: inverse_count = 17'd3855;
            7'd18: inverse_count = 17'd3641;
            7'd19: inverse_count = 17'd3449;
            7'd20: inverse_count = 17'd3277;
            7'd21: inverse_count = 17'd3121;
            7'd22: inverse_count = 17'd2979;
            7'd23: inverse_count = 17'd2849;
            7'd24: inverse_count = 17'd2731;
            7'd25: inverse_count = 17'd2621;
            7'd26: inverse_count = 17'd2521;
            7'd27: inverse_count = 17'd2427;
            7'd28: inverse_count = 17'd2341;
            7'd29: inverse_count = 17'd2260;
            7'd30: inverse_count = 17'd2185;
            7'd31: inverse_count = 17'd2114;
            7'd32: inverse_count = 17'd2048;
            7'd33: inverse_count = 17'd1986;
            7'd34: inverse_count = 17'd1928;
            7'd35: inverse_count = 17'd1872;
            7'd36: inverse_count = 17'd1820;
            7'd37: inverse_count = 17'd1771;
            7'd38: inverse_count = 17'd1725;
            7'd39: inverse_count = 17'd1680;
            7'd40: inverse_count = 17'd1638;
            7'd41: inverse_count = 17'd1598;
            7'd42: inverse_count = 17'd1560;
            7'd43: inverse_count = 17'd1524;
            7'd44: inverse_count = 17'd1489;
            7'd45: inverse_count = 17'd1456;
            7'd46: inverse_count = 17'd1425;
            7'd47: inverse_count = 17'd1394;
            7'd48: inverse_count = 17'd1365;
            7'd49: inverse_count = 17'd1337;
            7'd50: inverse_count = 17'd1311;
            7'd51: inverse_count = 17'd1285;
            7'd52: inverse_count = 17'd1260;
            7'd53: inverse_count = 17'd1237;
            7'd54: inverse_count = 17'd1214;
            7'd55: inverse_count = 17'd1192;
            7'd56: inverse_count = 17'd1170;
            7'd57: inverse_count = 17'd1150;
            7'd58: inverse_count = 17'd1130;
            7'd59: inverse_count = 17'd1111;
            7'd60: inverse_count = 17'd1092;
            7'd61: inverse_count = 17'd1074;
            7'd62: inverse_count = 17'd1057;
            7'd63: inverse_count = 17'd1040;
            7'd64: inverse_count = 17'd1024;
            default: inverse_count = '0;
        endcase
    endfunction

    // sat(rnd(x, s), width) from halves = floor(x / 2^(s-1)). The limits are
    // checked on halves, ahead of the rounding step, so that the increment
    // is only as wide as the result.
    function automatic logic signed [40:0] round_saturate(input logic signed [46:0] halves, input int width);
        logic signed [46:0] rounded;
        rounded = (halves + 47'sd1) >>> 1;
        if (halves >= (47'sd1 <<< width) - 47'sd1) begin
            return (41'sd1 <<< (width - 1)) - 41'sd1;
        end else if (halves < -(47'sd1 <<< width) - 47'sd1) begin
            return -(41'sd1 <<< (width - 1));
        end
        return rounded[40:0];
    endfunction

    function automatic logic signed [40:0] saturate(input logic signed [40:0] value, input int width);
        logic signed [40:0] high;
        logic signed [40:0] low;
        high = (41'sd1 <<< (width - 1)) - 41'sd1;
        low = -(41'sd1 <<< (width - 1));
        if (value > high) begin
            return high;
        end else if (value < low) begin
            return low;
        end
        return value;
    endfunction

    function automatic logic [4:0] bit_length(input logic [27:0] value);
        logic [4:0] length;
        length = '0;
        for (int b = 0; b < 28; b++) begin
            if (value[b]) begin
                length = 5'(b + 1);
            end
        end
        return length;
    endfunction

    // F = sat(rnd(W, f), 18), so that f = 0 needs no special case
    function automatic logic [17:0] factor_entry(input logic signed [27:0] value, input logic [3:0] shift);
        logic signed [28:0] halves;
        halves = $signed({value, 1'b0}) >>> shift;
        return 18'(round_saturate(47'(halves), 18));
    endfunction

    localparam logic [1:0] KIND_PRODUCT = 2'd0;
    localparam logic [1:0] KIND_SCALE = 2'd1;
    localparam logic [1:0] KIND_LOAD = 2'd2;

    typedef struct packed {
        logic       valid;
        logic [1:0] kind;
        logic       first;
        logic       last;
        logic       pivot;
        logic [2:0] row;
        logic [2:0] column;
        logic [3:0] shift;
    } tag_t;

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_LOAD,
        PHASE_SOLVE,
        PHASE_FACTOR
    } phase_t;

    typedef enum logic [1:0] {
        STEP_PIVOT,
        STEP_COLUMN,
        STEP_NEXT,
        STEP_DONE
    } step_t;

    phase_t phase;
    logic   solve_start;
    logic   solve_complete;
    logic   factor_complete;
    logic   shift_ready;

    // phases
    assign solve_start = phase == PHASE_LOAD && shift_ready && !res_valid;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (sum_valid) begin
                        phase <= PHASE_LOAD;
                    end
                end
                PHASE_LOAD: begin
                    if (solve_start) begin
                        phase <= PHASE_SOLVE;
                    end
                end
                PHASE_SOLVE: begin
                    if (solve_complete) begin
                        phase <= PHASE_FACTOR;
                    end
                end
                default: begin
                    if (factor_complete) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    assign inv_idle = phase == PHASE_IDLE;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else if (factor_complete) begin
            res_valid <= 1'b1;
        end else if (bcast_done) begin
            res_valid <= 1'b0;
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
            assert (!(sum_valid && (phase == PHASE_SOLVE || phase == PHASE_FACTOR)));
            assert (!(sum_valid && phase == PHASE_IDLE && (par_count == '0 || par_count > 7'd64)));
        end
    end

    // sums in term order, scaled on the second multiplier
    logic       load_issue;
    logic [2:0] load_row;
    logic [2:0] load_column;
    logic       loaded;

    assign load_issue = sum_valid && (phase == PHASE_IDLE || phase == PHASE_LOAD);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            load_row <= '0;
            load_column <= '0;
        end else if (load_issue) begin
            if (load_column == load_row) begin
                load_row <= load_row + 1'b1;
                load_column <= '0;
            end else begin
                load_column <= load_column + 1'b1;
            end
        end
    end

    logic [17:0] diag_load;

    always_ff @(posedge core_clk) begin
        if (phase == PHASE_IDLE && sum_valid) begin
            diag_load <= par_diag;
        end
    end

    // second multiplier: 1/N scaling, the products L W and the scaling of W
    logic [27:0]        chain_head [8];
    logic [2:0]         w_row;
    logic [2:0]         w_column;
    logic [2:0]         w_k;
    logic               w_run;
    logic [7:0]         w_done;
    logic [17:0]        l_row [7];
    logic [1:0]         v_count;
    logic signed [28:0] v_head;
    logic [2:0]         v_row;
    logic [2:0]         v_column;
    logic [3:0]         g_count;
    logic [3:0]         diag_count;
    logic [16:0]        g_store [8];
    logic [3:0]         e_store [8];
    logic               v_go;
    logic               w_go;
    logic [2:0]         w_select;
    logic [27:0]        w_head;
    logic [2:0]         r_select;
    logic [27:0]        r_head;

    assign w_head = chain_head[w_select];
    assign v_go = phase == PHASE_SOLVE && v_count != '0 && diag_count > 4'(v_row);
    assign w_go = phase == PHASE_SOLVE && w_run && !v_go && w_done[w_k];

    tag_t               b_tag;
    tag_t               b_tag_1;
    tag_t               b_tag_2;
    tag_t               b_tag_3;
    tag_t               b_tag_4;
    logic signed [28:0] b_left;
    logic signed [17:0] b_right;
    logic signed [28:0] b_left_1;
    logic signed [17:0] b_right_1;

    always_comb begin
        b_tag = '0;
        b_left = b_left_1;
        b_right = b_right_1;
        if (load_issue) begin
            b_tag.valid = 1'b1;
            b_tag.kind = KIND_LOAD;
            b_tag.row = load_row;
            b_tag.column = load_column;
            b_left = 29'($signed(sum_term));
            if (phase == PHASE_IDLE) begin
                b_right = $signed({1'b0, inverse_count(par_count)});
            end
        end else if (v_go) begin
            b_tag.valid = 1'b1;
            b_tag.kind = KIND_SCALE;
            b_tag.row = v_row;
            b_tag.column = v_column;
            b_tag.shift = e_store[v_row];
            b_left = v_head;
            b_right = $signed({1'b0, g_store[v_row]});
        end else if (w_go) begin
            b_tag.valid = 1'b1;
            b_tag.kind = KIND_PRODUCT;
            b_tag.first = w_k == w_column;
            b_tag.last = w_k == w_row - 1'b1;
            b_left = 29'($signed(w_head));
            b_right = $signed(l_row[w_k]);
        end
    end

    always_ff @(posedge core_clk) begin
        if (b_tag.valid) begin
            b_left_1 <= b_left;
            b_right_1 <= b_right;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            b_tag_1 <= '0;
            b_tag_2 <= '0;
            b_tag_3 <= '0;
            b_tag_4 <= '0;
        end else begin
            b_tag_1 <= b_tag;
            b_tag_2 <= b_tag_1;
            b_tag_3 <= b_tag_2;
            b_tag_4 <= b_tag_3;
        end
    end

    logic signed [46:0] b_product;

    irc_mult #(
        .A_WIDTH (29),
        .B_WIDTH (18)
    ) u_mult_b (
        .clk (core_clk),
        .en  (1'b1),
        .a   (b_left_1),
        .b   (b_right_1),
        .p   (b_product)
    );

    // accumulate, or round and saturate to 28 bits
    logic signed [47:0] b_sum;
    logic signed [27:0] b_round;

    always_ff @(posedge core_clk) begin
        if (b_tag_3.valid && b_tag_3.kind == KIND_PRODUCT) begin
            b_sum <= (b_tag_3.first ? 48'sd65535 : b_sum) - 48'(b_product);
        end
    end

    // sat(rnd(p, 16 - shift), 28) as t + r with t = floor(p / 2^(16 - shift))
    // and r the bit below it. The limits are found on t beside the
    // increment, and the shift is decoded a cycle ahead.
    logic [15:0]        b_shift_3;
    logic signed [46:0] b_floor;
    logic               b_half;
    logic [27:0]        b_low;
    logic               b_high_all;
    logic               b_high_any;
    logic               b_over;
    logic               b_under;

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 16; k++) begin
            b_shift_3[k] <= b_tag_2.shift == 4'(k);
        end
    end

    always_comb begin
        b_floor = '0;
        b_half = 1'b0;
        for (int k = 0; k < 16; k++) begin
            if (b_shift_3[k]) begin
                b_floor = b_floor | (b_product >>> (16 - k));
                b_half = b_half | b_product[15 - k];
            end
        end
    end

    assign b_low = 28'(b_floor[26:0]) + 28'(b_half);
    assign b_high_all = &b_floor[45:27];
    assign b_high_any = |b_floor[45:27];
    assign b_over = !b_floor[46] && (b_high_any || b_low[27]);
    assign b_under = b_floor[46] && !b_high_all && !(&b_floor[45:28] && !b_floor[27] && b_low[27]);

    always_ff @(posedge core_clk) begin
        if (b_tag_3.valid && b_tag_3.kind != KIND_PRODUCT) begin
            if (b_over) begin
                b_round <= 28'sh7ffffff;
            end else if (b_under) begin
                b_round <= -28'sh8000000;
            end else begin
                b_round <= {b_floor[27] ^ b_low[27], b_low[26:0]};
            end
        end
    end

    // R = sat(sat(rnd(S inv, 16), 24) + DIAG_LOAD, 24) on the diagonal
    logic signed [40:0] load_base;
    logic signed [40:0] load_sum;
    logic signed [23:0] load_value;

    assign load_base = saturate(41'(b_round), 24);
    assign load_sum = load_base + ((b_tag_4.row == b_tag_4.column) ? 41'(diag_load) : 41'sd0);
    assign load_value = 24'(saturate(load_sum, 24));

    // rows of R, later of W
    // Row i is a shift chain of i + 1 words that is read only at its head.
    // A read rotates the chain, so a row read in full is back in order, and
    // a write shifts a word in at the tail. R of row i is read once per
    // column, W of row k once per job of a later row, both in order.
    logic [16:0] root_g;
    logic [3:0]  root_e;
    logic        root_valid;
    logic        diag_pending;
    logic [2:0]  diag_row;
    logic        diag_write;
    logic        b_write;
    logic [24:0] diag_value;
    logic [27:0] write_data;
    logic [7:0]  chain_write;
    logic [7:0]  chain_read;
    logic [7:0]  a_read;
    logic [7:0]  w_read;
    logic [7:0]  f_read;
    logic [7:0]  settle;

    assign b_write = b_tag_4.valid && b_tag_4.kind != KIND_PRODUCT;
    assign diag_write = diag_pending && !b_write;
    assign diag_value = 25'(root_g) << root_e;

    always_comb begin
        if (diag_write) begin
            write_data = {3'b0, diag_value};
        end else if (b_tag_4.kind == KIND_LOAD) begin
            write_data = 28'(load_value);
        end else begin
            write_data = b_round;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_chain
        logic        gclk;
        logic [27:0] entry [i+1];

        assign chain_write[i] = (b_write && b_tag_4.row == 3'(i)) || (diag_write && diag_row == 3'(i));
        assign chain_read[i] = a_read[i] | w_read[i] | f_read[i] | settle[i];

        irc_clock_gate u_gate (
            .clk     (core_clk),
            .en      (chain_write[i] | chain_read[i]),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            for (int m = 0; m < i; m++) begin
                entry[m] <= entry[m+1];
            end
            entry[i] <= chain_write[i] ? write_data : entry[0];
        end

        assign chain_head[i] = entry[0];

        always_ff @(posedge core_clk) begin
            if (checks_armed) begin
                assert (!(chain_write[i] && chain_read[i]));
            end
        end
    end

    // largest loaded diagonal and the shift m
    // Only the bit length of the largest diagonal is used, which is that
    // of the OR of the diagonals, so no compare is needed. A negative
    // diagonal, which the arithmetic never gives, is left out as before.
    logic [5:0]        load_count;
    logic [23:0]       diag_bits;
    logic [4:0]        diag_length;
    logic signed [5:0] excess;
    logic signed [4:0] shift_m;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            load_count <= '0;
            loaded <= 1'b0;
            shift_ready <= 1'b0;
        end else begin
            if (b_write && b_tag_4.kind == KIND_LOAD) begin
                load_count <= (load_count == 6'd35) ? '0 : load_count + 1'b1;
            end
            loaded <= b_write && b_tag_4.kind == KIND_LOAD && load_count == 6'd35;
            if (loaded) begin
                shift_ready <= 1'b1;
            end else if (solve_start) begin
                shift_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (phase == PHASE_IDLE && sum_valid) begin
            diag_bits <= '0;
        end else if (b_write && b_tag_4.kind == KIND_LOAD && b_tag_4.row == b_tag_4.column && !load_value[23]) begin
            diag_bits <= diag_bits | load_value;
        end
    end

    // m = max(-8, ceil((bitlen(D) - 17) / 2))
    assign diag_length = bit_length({4'b0, diag_bits});
    assign excess = $signed({1'b0, diag_length}) - 6'sd17;

    always_ff @(posedge core_clk) begin
        if (loaded) begin
            shift_m <= 5'((excess + 6'sd1) >>> 1);
        end
    end

    // first multiplier: the column recursion of L
    // Column j takes the last product of its pivot d(j), the sums n(i, j)
    // of the rows below it with the pivot row held in P, and the early
    // products of d(j + 1), which also load P with the next pivot row.
    step_t              a_step;
    logic [2:0]         a_column;
    logic [2:0]         a_row;
    logic [2:0]         a_k;
    logic [4:0]         sequence_index;
    logic [18:0]        l_sequence;
    logic [18:0]        l_scale;
    logic [18:0]        l_read;
    logic [27:0]        l_ready;
    logic [18:0]        l_strict [28];
    logic [17:0]        pivot_row [7];
    logic [2:0]         pivot_index;
    logic               pivot_complete;
    logic               pivot_taken;
    logic               bus_valid;
    logic [2:0]         bus_row;
    logic [2:0]         bus_column;
    logic signed [17:0] bus_value;
    logic               bus_match;
    logic               a_ready;
    logic               a_pivot_go;
    logic               a_scale_go;
    logic               a_product_go;
    logic               pivot_from_file;
    logic               scale_ready;
    logic [2:0]         n_count;
    logic [4:0]         n_index;
    logic [2:0]         n_row;
    logic [2:0]         n_column;
    logic signed [17:0] a_x;
    logic signed [17:0] a_y;
    logic [2:0]         a_chain;

    always_comb begin
        case (a_step)
            STEP_PIVOT: a_chain = a_column;
            STEP_COLUMN: a_chain = a_row;
            default: a_chain = a_column + 1'b1;
        endcase
    end

    // The scaling by g reads its sum n from the same file, at the place of
    // the L entry that it becomes. The read select depends on registers
    // only, so a pivot product takes its L value from the bus when the
    // scaling has the file. Both places are registered, as
    // sequence_index and n_index, and both are read before the pick.
    assign pivot_from_file = a_step == STEP_PIVOT && a_column != '0 && l_ready[sequence_index];
    assign scale_ready = n_count != '0 && (g_count > 4'(n_column) || (root_valid && g_count == 4'(n_column)));
    assign l_sequence = l_strict[sequence_index];
    assign l_scale = l_strict[n_index];
    assign l_read = (scale_ready && !pivot_from_file) ? l_scale : l_sequence;
    assign bus_match = bus_valid && bus_row == a_column && bus_column == a_column - 1'b1;

    always_comb begin
        case (a_step)
            STEP_PIVOT: a_ready = a_column == '0 || bus_match || l_ready[sequence_index];
            STEP_COLUMN: a_ready = a_column == '0 || l_ready[sequence_index];
            STEP_NEXT: a_ready = l_ready[sequence_index] && pivot_taken;
            default: a_ready = 1'b0;
        endcase
    end

    assign a_x = (a_column == '0) ? '0 : ((a_step == STEP_PIVOT && bus_match) ? bus_value : $signed(l_read[17:0]));
    assign a_y = (a_step == STEP_COLUMN) ? ((a_column == '0) ? '0 : $signed(pivot_row[a_k])) : a_x;

    // The last product of a pivot gates the next column, so it goes first.
    // Scaling by g follows, the other products after it.
    assign a_pivot_go = phase == PHASE_SOLVE && a_step == STEP_PIVOT && a_ready;
    assign a_scale_go = phase == PHASE_SOLVE && !a_pivot_go && scale_ready;
    assign a_product_go = phase == PHASE_SOLVE && !a_pivot_go && !a_scale_go
                          && (a_step == STEP_COLUMN || a_step == STEP_NEXT) && a_ready;

    tag_t               a_tag;
    tag_t               a_tag_1;
    tag_t               a_tag_2;
    tag_t               a_tag_3;
    tag_t               a_tag_4;
    logic signed [18:0] a_left;
    logic signed [17:0] a_right;
    logic signed [18:0] a_left_1;
    logic signed [17:0] a_right_1;

    always_comb begin
        a_tag = '0;
        a_left = 19'(a_x);
        a_right = a_y;
        a_read = '0;
        if (a_scale_go) begin
            a_tag.valid = 1'b1;
            a_tag.kind = KIND_SCALE;
            a_tag.row = n_row;
            a_tag.column = n_column;
            a_tag.shift = root_e;
            a_left = $signed(l_read);
            a_right = $signed({1'b0, root_g});
        end else if (a_pivot_go || a_product_go) begin
            a_tag.valid = 1'b1;
            a_tag.kind = KIND_PRODUCT;
            a_tag.pivot = a_step != STEP_COLUMN;
            a_tag.row = a_row;
            a_tag.column = a_column;
            case (a_step)
                STEP_PIVOT: begin
                    a_tag.first = a_column <= 3'd1;
                    a_tag.last = 1'b1;
                end
                STEP_COLUMN: begin
                    a_tag.first = a_k == '0;
                    a_tag.last = a_column == '0 || a_k == a_column - 1'b1;
                end
                default: begin
                    a_tag.first = a_k == '0;
                    a_tag.last = 1'b0;
                end
            endcase
            a_read[a_chain] = a_tag.first;
        end
    end

    // L place read in the current step, strict_base(row) + column of
    // (a_column, a_column - 1), (a_row, a_k) or (a_column + 1, a_k) by step
    logic [4:0] base_next_column;
    logic [4:0] base_next_row;
    logic       column_last;

    assign base_next_column = strict_base(a_column + 1'b1);
    assign base_next_row = strict_base(a_row + 1'b1);
    assign column_last = a_column == '0 || a_k == a_column - 1'b1;

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            sequence_index <= 5'd7;
        end else if (a_pivot_go) begin
            sequence_index <= base_next_column;
        end else if (a_product_go && a_step == STEP_COLUMN && column_last && a_row == 3'd7) begin
            sequence_index <= base_next_column;
        end else if (a_product_go && a_step == STEP_COLUMN && column_last) begin
            sequence_index <= base_next_row;
        end else if (a_product_go) begin
            sequence_index <= sequence_index + 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            a_step <= STEP_PIVOT;
            a_column <= '0;
            a_row <= '0;
            a_k <= '0;
        end else if (solve_start) begin
            a_step <= STEP_PIVOT;
            a_column <= '0;
            a_row <= '0;
            a_k <= '0;
        end else if (a_pivot_go) begin
            a_step <= (a_column == 3'd7) ? STEP_DONE : STEP_COLUMN;
            a_row <= a_column + 1'b1;
            a_k <= '0;
        end else if (a_product_go && a_step == STEP_COLUMN) begin
            if (a_tag.last && a_row == 3'd7) begin
                a_step <= (a_column == '0) ? STEP_PIVOT : STEP_NEXT;
                a_column <= (a_column == '0) ? 3'd1 : a_column;
                a_k <= '0;
            end else if (a_tag.last) begin
                a_row <= a_row + 1'b1;
                a_k <= '0;
            end else begin
                a_k <= a_k + 1'b1;
            end
        end else if (a_product_go) begin
            if (a_k == a_column - 1'b1) begin
                a_step <= STEP_PIVOT;
                a_column <= a_column + 1'b1;
            end else begin
                a_k <= a_k + 1'b1;
            end
        end
    end

    // pivot row P
    // P holds row j for the sums of column j, then takes row j + 1 from
    // the early products of d(j + 1). The inverse takes each row from P,
    // and P is not overwritten before it has.
    logic [6:0] pivot_write;

    for (genvar k = 0; k < 7; k++) begin : g_pivot
        logic gclk;

        assign pivot_write[k] = (a_pivot_go && a_column != '0 && a_column - 1'b1 == 3'(k))
                                || (a_product_go && a_step == STEP_NEXT && a_k == 3'(k));

        irc_clock_gate u_gate (
            .clk     (core_clk),
            .en      (pivot_write[k]),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        logic [17:0] word;

        always_ff @(posedge gclk) begin
            word <= a_x;
        end

        assign pivot_row[k] = word;
    end

    logic w_take;

    assign w_take = phase == PHASE_SOLVE && !w_run && w_row != '0 && pivot_complete
                    && pivot_index == w_row && !pivot_taken;

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            pivot_index <= '0;
            pivot_complete <= 1'b0;
            pivot_taken <= 1'b0;
        end else if (a_pivot_go && a_column != '0) begin
            pivot_index <= a_column;
            pivot_complete <= 1'b1;
            pivot_taken <= 1'b0;
        end else if (a_product_go && a_step == STEP_NEXT && a_k == '0) begin
            pivot_complete <= 1'b0;
        end else if (w_take) begin
            pivot_taken <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (a_tag.valid) begin
            a_left_1 <= a_left;
            a_right_1 <= a_right;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            a_tag_1 <= '0;
            a_tag_2 <= '0;
            a_tag_3 <= '0;
            a_tag_4 <= '0;
        end else begin
            a_tag_1 <= a_tag;
            a_tag_2 <= a_tag_1;
            a_tag_3 <= a_tag_2;
            a_tag_4 <= a_tag_3;
        end
    end

    logic signed [36:0] a_product;

    irc_mult #(
        .A_WIDTH (19),
        .B_WIDTH (18)
    ) u_mult_a (
        .clk (core_clk),
        .en  (1'b1),
        .a   (a_left_1),
        .b   (a_right_1),
        .p   (a_product)
    );

    // A = sat(rnd(R, 2m), 18)
    // For m <= 0 it is R shifted left by -2m, unless R does not fit. For
    // m > 0 it is a floor shift by 2m - 1 and a last rounding step.
    logic signed [23:0] init_raw;
    logic [4:0]         left;
    logic [4:0]         right;
    logic signed [23:0] init_top;
    logic signed [17:0] left_value;
    logic               left_fits;
    logic signed [22:0] right_halves;
    logic signed [17:0] init_left;
    logic signed [22:0] init_halves;
    logic               init_right;
    logic signed [17:0] init_value;

    always_ff @(posedge core_clk) begin
        if (a_tag.valid && a_tag.first) begin
            init_raw <= $signed(r_head[23:0]);
        end
    end

    assign left = 5'(-2 * shift_m);
    assign right = 5'(2 * shift_m - 1);
    assign init_top = init_raw >>> (5'd17 - left);
    assign left_fits = init_top == '0 || init_top == '1;
    assign left_value = 18'(init_raw <<< left);
    assign right_halves = 23'(init_raw >>> right);

    always_ff @(posedge core_clk) begin
        init_right <= shift_m > 5'sd0;
        init_halves <= right_halves;
        if (left_fits) begin
            init_left <= left_value;
        end else begin
            init_left <= init_raw[23] ? -18'sd131072 : 18'sd131071;
        end
    end

    always_ff @(posedge core_clk) begin
        init_value <= init_right ? 18'(round_saturate(47'(init_halves), 18)) : init_left;
    end

    // accumulate from A 2^17 + 2^16, or round and saturate to 18 bits
    // The limits of the pivot clamp below are taken from the new sum.
    logic signed [38:0] a_sum;
    logic signed [38:0] a_sum_next;
    logic               pivot_low;
    logic               pivot_high;

    assign a_sum_next = (a_tag_3.first ? {{4{init_value[17]}}, init_value, 1'b1, 16'b0} : a_sum) - 39'(a_product);

    always_ff @(posedge core_clk) begin
        if (a_tag_3.valid && a_tag_3.kind == KIND_PRODUCT) begin
            a_sum <= a_sum_next;
            pivot_low <= a_sum_next[38] || (a_sum_next[37:17] == '0);
            pivot_high <= !a_sum_next[38] && (a_sum_next[37:34] != '0);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= a_tag_3.valid && a_tag_3.kind == KIND_SCALE;
        end
    end

    // sat(rnd(p, 16 - shift), 18), built as in the second multiplier's lane
    logic [15:0]        a_shift_3;
    logic signed [46:0] a_floor;
    logic               a_half;
    logic [17:0]        a_low;
    logic               a_over;
    logic               a_under;

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 16; k++) begin
            a_shift_3[k] <= a_tag_2.shift == 4'(k);
        end
    end

    always_comb begin
        a_floor = '0;
        a_half = 1'b0;
        for (int k = 0; k < 16; k++) begin
            if (a_shift_3[k]) begin
                a_floor = a_floor | (47'(a_product) >>> (16 - k));
                a_half = a_half | a_product[15 - k];
            end
        end
    end

    assign a_low = 18'(a_floor[16:0]) + 18'(a_half);
    assign a_over = !a_floor[46] && (|a_floor[45:17] || a_low[17]);
    assign a_under = a_floor[46] && !(&a_floor[45:17]) && !(&a_floor[45:18] && !a_floor[17] && a_low[17]);

    always_ff @(posedge core_clk) begin
        if (a_tag_3.valid && a_tag_3.kind == KIND_SCALE) begin
            if (a_over) begin
                bus_value <= 18'sh1ffff;
            end else if (a_under) begin
                bus_value <= -18'sh20000;
            end else begin
                bus_value <= {a_floor[17] ^ a_low[17], a_low[16:0]};
            end
            bus_row <= a_tag_3.row;
            bus_column <= a_tag_3.column;
        end
    end

    // pivot to the reciprocal square root, clamped to [1, 2^17 - 1]
    logic [16:0] pivot_value;
    logic        pivot_valid;

    assign pivot_valid = a_tag_4.valid && a_tag_4.kind == KIND_PRODUCT && a_tag_4.last && a_tag_4.pivot;

    always_comb begin
        if (pivot_low) begin
            pivot_value = 17'd1;
        end else if (pivot_high) begin
            pivot_value = 17'd131071;
        end else begin
            pivot_value = a_sum[33:17];
        end
    end

    irc_rsqrt u_rsqrt (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .in_valid  (pivot_valid),
        .x         (pivot_value),
        .out_valid (root_valid),
        .g         (root_g),
        .e         (root_e)
    );

    // sums n(i, j) waiting for g(j), in order
    logic               n_push;
    logic signed [18:0] n_value;

    assign n_push = a_tag_4.valid && a_tag_4.kind == KIND_PRODUCT && a_tag_4.last && !a_tag_4.pivot;
    assign n_value = 19'(saturate(41'(a_sum >>> 17), 19));

    // n_index is strict_base(n_row) + n_column, registered
    logic [2:0] n_row_next;
    logic [2:0] n_column_next;

    assign n_row_next = (n_row == 3'd7) ? n_column + 3'd2 : n_row + 1'b1;
    assign n_column_next = (n_row == 3'd7) ? n_column + 1'b1 : n_column;

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            n_count <= '0;
            n_row <= 3'd1;
            n_column <= '0;
            n_index <= '0;
        end else begin
            n_count <= n_count + 3'(n_push) - 3'(a_scale_go);
            if (a_scale_go) begin
                n_row <= n_row_next;
                n_column <= n_column_next;
                n_index <= strict_base(n_row_next) + 5'(n_column_next);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (checks_armed) begin
            assert (!a_scale_go || g_count == 4'(n_column) + 4'(!root_valid));
        end
    end

    // sums -p(i, j) waiting for g(i), in order
    // The schedule is fixed, and three are the most that ever wait.
    localparam int V_DEPTH = 3;

    logic               v_push;
    logic signed [28:0] v_value;
    logic signed [28:0] v_entry [V_DEPTH];

    assign v_push = b_tag_4.valid && b_tag_4.kind == KIND_PRODUCT && b_tag_4.last;
    assign v_value = 29'(saturate(41'(b_sum >>> 17), 29));
    assign v_head = v_entry[0];

    for (genvar m = 0; m < V_DEPTH; m++) begin : g_v_queue
        logic signed [28:0] next;
        logic signed [28:0] word;

        if (m < V_DEPTH - 1) begin : g_inner
            assign next = v_entry[m+1];
        end else begin : g_tail
            assign next = v_entry[m];
        end

        always_ff @(posedge core_clk) begin
            if (v_go) begin
                word <= (v_push && 2'(m + 1) == v_count) ? v_value : next;
            end else if (v_push && 2'(m) == v_count) begin
                word <= v_value;
            end
        end

        assign v_entry[m] = word;
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            v_count <= '0;
            v_row <= 3'd1;
            v_column <= '0;
        end else begin
            v_count <= v_count + 2'(v_push) - 2'(v_go);
            if (v_go) begin
                v_row <= (v_column == v_row - 1'b1) ? v_row + 1'b1 : v_row;
                v_column <= (v_column == v_row - 1'b1) ? '0 : v_column + 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (checks_armed) begin
            assert (!(v_push && v_count == 2'(V_DEPTH) && !v_go));
        end
    end

    // g and e of every pivot, for the rows of W
    // W(i, i) = g 2^e enters chain i ahead of the rest of row i, whose
    // scaling waits for it.
    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            g_count <= '0;
            diag_count <= '0;
            diag_pending <= 1'b0;
            diag_row <= '0;
        end else begin
            if (root_valid) begin
                g_count <= g_count + 1'b1;
                diag_row <= g_count[2:0];
            end
            if (root_valid) begin
                diag_pending <= 1'b1;
            end else if (diag_write) begin
                diag_pending <= 1'b0;
            end
            if (diag_write) begin
                diag_count <= diag_count + 1'b1;
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_root
        logic gclk;

        irc_clock_gate u_gate (
            .clk     (core_clk),
            .en      (root_valid && g_count == 4'(i)),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        logic [16:0] root;
        logic [3:0]  shift;

        always_ff @(posedge gclk) begin
            root <= root_g;
            shift <= root_e;
        end

        assign g_store[i] = root;
        assign e_store[i] = shift;
    end

    // rows of the inverse
    // Job j of row i sums L(i, k) W(k, j) for k = j to i - 1 and reads the
    // chain of row k once, so that chain k is back in order after job k.
    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            w_run <= 1'b0;
            w_row <= 3'd1;
            w_column <= '0;
            w_k <= '0;
        end else if (w_take) begin
            w_run <= 1'b1;
            w_column <= '0;
            w_k <= '0;
        end else if (w_go && b_tag.last) begin
            if (w_column == w_row - 1'b1) begin
                w_run <= 1'b0;
                w_row <= w_row + 1'b1;
            end else begin
                w_column <= w_column + 1'b1;
                w_k <= w_column + 1'b1;
            end
        end else if (w_go) begin
            w_k <= w_k + 1'b1;
        end
    end

    always_comb begin
        w_read = '0;
        w_read[w_k] = w_go;
    end

    logic l_row_clk;

    irc_clock_gate u_l_row_gate (
        .clk     (core_clk),
        .en      (w_take),
        .test_en (scan_en),
        .gclk    (l_row_clk)
    );

    for (genvar k = 0; k < 7; k++) begin : g_l_row
        logic [17:0] word;

        always_ff @(posedge l_row_clk) begin
            word <= pivot_row[k];
        end

        assign l_row[k] = word;
    end

    // Chain i holds W(i, i) ahead of W(i, 0) after the last scaled word of
    // row i, so one rotation puts it in term order.
    logic       settle_pending;
    logic [2:0] settle_row;

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_start) begin
            settle_pending <= 1'b0;
            settle_row <= '0;
            w_done <= '0;
        end else begin
            settle_pending <= b_write && b_tag_4.kind == KIND_SCALE && b_tag_4.column == b_tag_4.row - 1'b1;
            settle_row <= b_tag_4.row;
            if (settle_pending) begin
                w_done[settle_row] <= 1'b1;
            end
            if (diag_write && diag_row == '0) begin
                w_done[0] <= 1'b1;
            end
        end
    end

    always_comb begin
        settle = '0;
        settle[settle_row] = settle_pending;
    end

    assign solve_complete = phase == PHASE_SOLVE && w_done[7];

    always_ff @(posedge core_clk) begin
        if (checks_armed) begin
            assert (!(b_write && b_tag_4.kind == KIND_SCALE && diag_count <= 4'(b_tag_4.row)));
            assert (!(n_push && bus_valid));
        end
    end

    // bit length of the largest |W|, as the OR of all |W|
    logic [27:0] w_bits;
    logic [27:0] w_magnitude;

    assign w_magnitude = diag_write ? {3'b0, diag_value} : (b_round[27] ? 28'(-b_round) : 28'(b_round));

    always_ff @(posedge core_clk) begin
        if (solve_start) begin
            w_bits <= '0;
        end else if (diag_write || (b_write && b_tag_4.kind == KIND_SCALE)) begin
            w_bits <= w_bits | w_magnitude;
        end
    end

    // factor normalization, two words a cycle
    // Lane a takes rows 0, 1, 2, 3 and 7, lane b rows 4, 5 and 6, 18
    // words each.
    logic [4:0]         f_count;
    logic               f_run;
    logic [3:0]         f_shift;
    logic [3:0]         f_next;
    logic [4:0]         w_length;
    logic [2:0]         fa_row;
    logic [2:0]         fa_column;
    logic [2:0]         fb_row;
    logic [2:0]         fb_column;
    logic               f_valid_1;
    logic               f_last_1;
    logic signed [27:0] fa_word;
    logic signed [27:0] fb_word;
    logic [2:0]         fa_row_1;
    logic [2:0]         fa_column_1;
    logic [2:0]         fb_row_1;
    logic [2:0]         fb_column_1;
    logic [17:0]        fa_value;
    logic [17:0]        fb_value;
    logic               f_valid_2;
    logic               f_last_2;
    logic [2:0]         fa_row_2;
    logic [2:0]         fa_column_2;
    logic [2:0]         fb_row_2;
    logic [2:0]         fb_column_2;

    assign f_run = phase == PHASE_FACTOR && f_count != 5'd18;
    assign w_length = bit_length(w_bits);
    assign f_next = (w_length > 5'd17) ? 4'(w_length - 5'd17) : '0;
    assign r_select = (phase == PHASE_FACTOR) ? fa_row : a_chain;
    assign r_head = chain_head[r_select];
    assign w_select = (phase == PHASE_FACTOR) ? fb_row : w_k;

    always_comb begin
        f_read = '0;
        f_read[fa_row] = f_run;
        f_read[fb_row] = f_run;
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n || solve_complete) begin
            f_count <= '0;
            fa_row <= '0;
            fa_column <= '0;
            fb_row <= 3'd4;
            fb_column <= '0;
        end else if (f_run) begin
            f_count <= f_count + 1'b1;
            fa_row <= (fa_column != fa_row) ? fa_row : ((fa_row == 3'd3) ? 3'd7 : fa_row + 1'b1);
            fa_column <= (fa_column != fa_row) ? fa_column + 1'b1 : '0;
            fb_row <= (fb_column != fb_row) ? fb_row : fb_row + 1'b1;
            fb_column <= (fb_column != fb_row) ? fb_column + 1'b1 : '0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (solve_complete) begin
            f_shift <= f_next;
            res_exp <= 6'($signed({2'b0, f_next}) - 6'(shift_m) + 6'sd2);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            f_valid_1 <= 1'b0;
            f_last_1 <= 1'b0;
        end else begin
            f_valid_1 <= f_run;
            f_last_1 <= f_run && f_count == 5'd17;
        end
    end

    always_ff @(posedge core_clk) begin
        if (f_run) begin
            fa_word <= $signed(r_head);
            fb_word <= $signed(w_head);
            fa_row_1 <= fa_row;
            fa_column_1 <= fa_column;
            fb_row_1 <= fb_row;
            fb_column_1 <= fb_column;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            f_valid_2 <= 1'b0;
            f_last_2 <= 1'b0;
        end else begin
            f_valid_2 <= f_valid_1;
            f_last_2 <= f_last_1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (f_valid_1) begin
            fa_value <= factor_entry(fa_word, f_shift);
            fb_value <= factor_entry(fb_word, f_shift);
            fa_row_2 <= fa_row_1;
            fa_column_2 <= fa_column_1;
            fb_row_2 <= fb_row_1;
            fb_column_2 <= fb_column_1;
        end
    end

    assign factor_complete = f_last_2;

    // L, then F
    // Entries of rows 4 to 6 are written from lane b and the others from
    // lane a. Both lanes carry L while the factor is solved.
    logic [18:0] lane_a;
    logic [18:0] lane_b;
    logic [18:0] lane_solve;
    logic [4:0]  push_index;
    logic [17:0] l_diag [8];
    logic [4:0]  bus_index;
    logic [4:0]  fa_index;
    logic [4:0]  fb_index;

    assign lane_solve = n_push ? n_value : 19'(bus_value);
    assign lane_a = (phase == PHASE_FACTOR) ? 19'(fa_value) : lane_solve;
    assign lane_b = (phase == PHASE_FACTOR) ? 19'(fb_value) : lane_solve;
    assign push_index = strict_base(a_tag_4.row) + 5'(a_tag_4.column);
    assign bus_index = strict_base(bus_row) + 5'(bus_column);
    assign fa_index = strict_base(fa_row_2) + 5'(fa_column_2);
    assign fb_index = strict_base(fb_row_2) + 5'(fb_column_2);

    for (genvar e = 0; e < 28; e++) begin : g_l_strict
        localparam int ROW = (e >= 21) ? 7 : (e >= 15) ? 6 : (e >= 10) ? 5 : (e >= 6) ? 4 : (e >= 3) ? 3 : (e >= 1) ? 2 : 1;
        localparam bit LANE_B = ROW >= 4 && ROW <= 6;

        logic gclk;
        logic bus_write;
        logic push_write;
        logic factor_write;

        assign bus_write = phase == PHASE_SOLVE && bus_valid && bus_index == 5'(e);
        assign push_write = n_push && push_index == 5'(e);
        if (LANE_B) begin : g_lane_b
            assign factor_write = f_valid_2 && fb_column_2 != fb_row_2 && fb_index == 5'(e);
        end else begin : g_lane_a
            assign factor_write = f_valid_2 && fa_column_2 != fa_row_2 && fa_index == 5'(e);
        end

        irc_clock_gate u_gate (
            .clk     (core_clk),
            .en      (bus_write || push_write || factor_write),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        logic [18:0] word;

        always_ff @(posedge gclk) begin
            word <= LANE_B ? lane_b : lane_a;
        end

        assign l_strict[e] = word;

        always_ff @(posedge core_clk) begin
            if (solve_start) begin
                l_ready[e] <= 1'b0;
            end else if (bus_write) begin
                l_ready[e] <= 1'b1;
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_l_diag
        localparam bit LANE_B = i >= 4 && i <= 6;

        logic gclk;
        logic factor_write;

        if (LANE_B) begin : g_lane_b
            assign factor_write = f_valid_2 && fb_column_2 == fb_row_2 && fb_row_2 == 3'(i);
        end else begin : g_lane_a
            assign factor_write = f_valid_2 && fa_column_2 == fa_row_2 && fa_row_2 == 3'(i);
        end

        irc_clock_gate u_gate (
            .clk     (core_clk),
            .en      (factor_write),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        logic [17:0] word;

        always_ff @(posedge gclk) begin
            word <= LANE_B ? fb_value : fa_value;
        end

        assign l_diag[i] = word;
    end

    // result in term order
    for (genvar i = 0; i < 8; i++) begin : g_result_row
        for (genvar j = 0; j <= i; j++) begin : g_result
            localparam int TERM = i * (i + 1) / 2 + j;

            if (i == j) begin : g_diag
                assign res_entries[18*TERM +: 18] = l_diag[i];
            end else begin : g_off
                assign res_entries[18*TERM +: 18] = l_strict[i * (i - 1) / 2 + j][17:0];
            end
        end
    end

endmodule
