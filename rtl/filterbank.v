// Filterbank engine. A hop windows and folds each microphone pair into the
// frame buffer, runs a 128-point decimation-in-time FFT on it, one butterfly a
// cycle, and unpacks the two spectra into u_spec. The lanes' outputs are then
// packed into the frame as they arrive, and the inverse FFT, the synthesis
// window and the overlap-add with u_ola produce the 32 output samples.
module filterbank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [7:0]  hist_base,
    input  wire [6:0]  ola_base,
    output wire        busy,
    output wire        done,
    output reg  [6:0]  bands_ready,

    input  wire        pack_valid,
    output wire        pack_ready,
    input  wire [5:0]  pack_band,
    input  wire [47:0] pack_left,
    input  wire [47:0] pack_right,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [23:0] out_sample,

    /* verilator lint_off UNUSEDSIGNAL */
    output wire        hist0_p0_en,
    output wire [8:0]  hist0_p0_addr,
    input  wire [31:0] hist0_p0_rdata,
    output wire        hist0_p1_en,
    output wire [8:0]  hist0_p1_addr,
    input  wire [31:0] hist0_p1_rdata,
    output wire        hist1_p0_en,
    output wire [8:0]  hist1_p0_addr,
    input  wire [31:0] hist1_p0_rdata,
    output wire        hist1_p1_en,
    output wire [8:0]  hist1_p1_addr,
    input  wire [31:0] hist1_p1_rdata,
    output wire        coef_p0_en,
    output wire [8:0]  coef_p0_addr,
    input  wire [31:0] coef_p0_rdata,
    output wire        coef_p1_en,
    output wire [8:0]  coef_p1_addr,
    input  wire [31:0] coef_p1_rdata,

    output wire        spec_p0_en,
    output wire        spec_p0_we,
    output wire [8:0]  spec_p0_addr,
    output wire [31:0] spec_p0_wdata,

    output wire        ola_p0_en,
    output wire        ola_p0_we,
    output wire [8:0]  ola_p0_addr,
    output wire [31:0] ola_p0_wdata,
    input  wire [31:0] ola_p0_rdata,
    output wire        ola_p1_en,
    output wire [8:0]  ola_p1_addr,
    input  wire [31:0] ola_p1_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WINDOW = 3'd1;
    localparam [2:0] FORWARD = 3'd2;
    localparam [2:0] UNPACK = 3'd3;
    localparam [2:0] PACK = 3'd4;
    localparam [2:0] INVERSE = 3'd5;
    localparam [2:0] OVERLAP = 3'd6;
    localparam [2:0] FINISH = 3'd7;

    // The unpack waits for the last butterflies, which write words 63 and
    // 127, and the overlap-add waits one cycle so that its first frame write
    // does not meet the last butterfly's.
    localparam [2:0] UNPACK_HOLD = 3'd2;
    localparam [2:0] OVERLAP_HOLD = 3'd1;

    function [6:0] bitrev7;
        input [6:0] value;
        begin
            bitrev7 = {value[0], value[1], value[2], value[3], value[4], value[5], value[6]};
        end
    endfunction

    function [23:0] sat24;
        input signed [27:0] value;
        begin
            if (value > 28'sd8388607) begin
                sat24 = 24'h7fffff;
            end else if (value < -28'sd8388608) begin
                sat24 = 24'h800000;
            end else begin
                sat24 = value[23:0];
            end
        end
    endfunction

    function [15:0] sat16;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767) begin
                sat16 = 16'h7fff;
            end else if (value < -18'sd32768) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    // Frame word that window step i writes. The order follows the unpack's
    // reads (0, 1, 127, 2, 126, and so on), so the window of pair 1 can run
    // beside the unpack of pair 0 and write each word just after it is read.
    function [6:0] window_position;
        input [6:0] i;
        begin
            if (i[0]) begin
                window_position = {1'b0, i[6:1]} + 7'd1;
            end else begin
                window_position = 7'd0 - {1'b0, i[6:1]};
            end
        end
    endfunction

    // sequencer
    reg [2:0] state;
    reg       pair;
    reg       inverse_mode;
    reg [8:0] step;
    reg [2:0] hold;
    reg       done_pulse;
    reg [6:0] packed_count;
    reg [5:0] taken_count;
    wire      overlap_drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pair <= 1'b0;
            inverse_mode <= 1'b0;
            step <= 9'd0;
            hold <= 3'd0;
            done_pulse <= 1'b0;
        end else begin
            done_pulse <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WINDOW;
                        pair <= 1'b0;
                        inverse_mode <= 1'b0;
                        step <= 9'd0;
                    end
                end
                WINDOW: begin
                    if (step == 9'd127) begin
                        state <= FORWARD;
                        step <= 9'd0;
                    end else begin
                        step <= step + 9'd1;
                    end
                end
                FORWARD: begin
                    if (step == 9'd447) begin
                        state <= UNPACK;
                        step <= 9'd0;
                        hold <= UNPACK_HOLD;
                    end else begin
                        step <= step + 9'd1;
                    end
                end
                UNPACK: begin
                    if (hold != 3'd0) begin
                        hold <= hold - 3'd1;
                    end else if (step == 9'd127) begin
                        step <= 9'd0;
                        if (pair) begin
                            state <= PACK;
                        end else begin
                            state <= FORWARD;
                            pair <= 1'b1;
                        end
                    end else begin
                        step <= step + 9'd1;
                    end
                end
                PACK: begin
                    if (packed_count == 7'd64) begin
                        state <= INVERSE;
                        inverse_mode <= 1'b1;
                        step <= 9'd0;
                    end
                end
                INVERSE: begin
                    if (step == 9'd447) begin
                        state <= OVERLAP;
                        step <= 9'd0;
                        hold <= OVERLAP_HOLD;
                    end else begin
                        step <= step + 9'd1;
                    end
                end
                OVERLAP: begin
                    if (hold != 3'd0) begin
                        hold <= hold - 3'd1;
                    end else if (step == 9'd255) begin
                        state <= FINISH;
                        step <= 9'd0;
                    end else begin
                        step <= step + 9'd1;
                    end
                end
                default: begin
                    if (overlap_drained && taken_count == 6'd32) begin
                        state <= IDLE;
                        done_pulse <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign busy = (state != IDLE);
    assign done = done_pulse;

    wire issue_unpack = (state == UNPACK) && (hold == 3'd0);
    wire issue_window = (state == WINDOW) || (issue_unpack && !pair);
    wire issue_butterfly = (state == FORWARD) || (state == INVERSE);
    wire window_pair = pair || (state == UNPACK);
    wire issue_overlap = (state == OVERLAP) && (hold == 3'd0);
    wire hop_start = (state == IDLE) && start;

    // issue decode
    wire [6:0] window_n = bitrev7(window_position(step[6:0]));
    wire [7:0] window_offset = hist_base + {1'b0, window_n};

    wire [2:0] fft_stage = step[8:6];
    wire [5:0] issue_rank = step[5:0];
    wire [6:0] issue_mask = (7'd1 << fft_stage) - 7'd1;
    wire [6:0] issue_i0 = (({1'b0, issue_rank} & ~issue_mask) << 1) | ({1'b0, issue_rank} & issue_mask);
    wire [5:0] issue_i1 = issue_i0[5:0] | (6'd1 << fft_stage);
    wire [5:0] issue_twiddle = (issue_rank & issue_mask[5:0]) << (3'd6 - fft_stage);

    wire [5:0] unpack_k = step[6:1];
    wire       unpack_phase = step[0];
    wire [6:0] unpack_index = unpack_phase ? 7'd0 - {1'b0, unpack_k} : {1'b0, unpack_k};

    wire [6:0] overlap_n = step[7:1];
    wire       overlap_ear = step[0];
    wire [6:0] overlap_slot = ola_base + overlap_n;

    // memory read requests
    reg       hist_read;
    reg [8:0] hist_addr_low;
    reg [8:0] hist_addr_high;
    reg       coef_read;
    reg [8:0] coef_addr;
    reg       ola_read;
    reg [8:0] ola_read_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_read <= 1'b0;
            coef_read <= 1'b0;
            ola_read <= 1'b0;
        end else begin
            hist_read <= issue_window;
            coef_read <= issue_window || issue_butterfly || (issue_overlap && !overlap_ear);
            ola_read <= issue_overlap;
        end
    end

    always @(posedge clk) begin
        hist_addr_low <= {window_pair, window_offset};
        hist_addr_high <= {window_pair, window_offset ^ 8'h80};
        if (issue_window) begin
            coef_addr <= {2'b00, window_n};
        end else if (issue_butterfly) begin
            coef_addr <= {3'b011, issue_twiddle};
        end else begin
            coef_addr <= {3'b010, overlap_n[5:0]};
        end
        ola_read_addr <= {1'b0, overlap_ear, overlap_slot};
    end

    assign hist0_p0_en = hist_read;
    assign hist0_p0_addr = hist_addr_low;
    assign hist0_p1_en = hist_read;
    assign hist0_p1_addr = hist_addr_high;
    assign hist1_p0_en = hist_read;
    assign hist1_p0_addr = hist_addr_low;
    assign hist1_p1_en = hist_read;
    assign hist1_p1_addr = hist_addr_high;
    assign coef_p0_en = coef_read;
    assign coef_p0_addr = coef_addr;
    assign coef_p1_en = 1'b0;
    assign coef_p1_addr = 9'd0;
    assign ola_p1_en = ola_read;
    assign ola_p1_addr = ola_read_addr;

    // operation pipelines, one valid bit per stage
    reg [4:0] window_valid;
    reg [5:0] butterfly_valid;
    reg [2:0] unpack_valid;
    reg [2:0] unpack_second;
    reg [5:0] overlap_valid;
    reg [1:0] overlap_high;
    reg [6:0] unpack_index_1;
    reg [6:0] butterfly_i0_1;
    reg [5:0] butterfly_i1_1;
    reg [6:0] overlap_n_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 5'd0;
            butterfly_valid <= 6'd0;
            unpack_valid <= 3'd0;
            unpack_second <= 3'd0;
            overlap_valid <= 6'd0;
            overlap_high <= 2'd0;
        end else begin
            window_valid <= {window_valid[3:0], issue_window};
            butterfly_valid <= {butterfly_valid[4:0], issue_butterfly};
            unpack_valid <= {unpack_valid[1:0], issue_unpack};
            unpack_second <= {unpack_second[1:0], unpack_phase};
            overlap_valid <= {overlap_valid[4:0], issue_overlap && !overlap_ear};
            overlap_high <= {overlap_high[0], overlap_n[6]};
        end
    end

    always @(posedge clk) begin
        unpack_index_1 <= unpack_index;
        butterfly_i0_1 <= issue_i0;
        butterfly_i1_1 <= issue_i1;
        overlap_n_1 <= overlap_n;
    end

    // frame buffer and its read requests
    wire [47:0] word_a;
    wire [47:0] word_b;
    reg  [6:0]  read_index_a;
    reg         bank_write_0;
    reg  [5:0]  bank_row_0;
    reg  [47:0] bank_data_0;
    reg         bank_write_1;
    reg  [5:0]  bank_row_1;
    reg  [47:0] bank_data_1;

    reg  [5:0]  fetch_count;
    reg         fetch_pending;
    reg         fetch_ear;
    reg  [4:0]  overlap_written;

    wire frame_read_busy = butterfly_valid[0] || unpack_valid[0] || overlap_valid[0];
    wire reader_phase = (state == OVERLAP) || (state == FINISH);
    wire [3:0] fetch_n = fetch_count[4:1];
    wire reader_fetch = reader_phase && !frame_read_busy && !fetch_count[5] && ({1'b0, fetch_n} < overlap_written)
                        && !fetch_pending && (!out_valid || out_ready);

    always @(*) begin
        if (butterfly_valid[0]) begin
            read_index_a = butterfly_i0_1;
        end else if (unpack_valid[0]) begin
            read_index_a = unpack_index_1;
        end else if (overlap_valid[0]) begin
            read_index_a = overlap_n_1;
        end else begin
            read_index_a = {3'b000, fetch_n};
        end
    end

    filterbank_frame u_frame (
        .clk            (clk),
        .read_index_a   (read_index_a),
        .read_row_b     (butterfly_i1_1),
        .word_a         (word_a),
        .word_b         (word_b),
        .write_enable_0 (bank_write_0),
        .write_row_0    (bank_row_0),
        .write_data_0   (bank_data_0),
        .write_enable_1 (bank_write_1),
        .write_row_1    (bank_row_1),
        .write_data_1   (bank_data_1)
    );

    // multiplier operands
    reg signed [23:0] mac0_a_re;
    reg signed [23:0] mac0_a_im;
    reg signed [23:0] mac1_a_re;
    reg signed [23:0] mac1_a_im;
    reg signed [15:0] mac_b_re;
    reg signed [15:0] mac_b_im;
    reg               mac_conj;
    reg        [47:0] frame_x;

    wire load_window = window_valid[1];
    wire load_butterfly = butterfly_valid[1];
    wire load_overlap = overlap_valid[1];

    always @(posedge clk) begin
        if (load_window || load_butterfly || load_overlap) begin
            mac_b_re <= coef_p0_rdata[15:0];
            mac_b_im <= coef_p0_rdata[31:16];
            mac_conj <= !(load_butterfly && !inverse_mode);
        end
        if (load_window) begin
            mac0_a_re <= hist0_p0_rdata[23:0];
            mac0_a_im <= hist0_p1_rdata[23:0];
            mac1_a_re <= hist1_p0_rdata[23:0];
            mac1_a_im <= hist1_p1_rdata[23:0];
        end else if (load_butterfly) begin
            mac0_a_re <= word_b[23:0];
            mac0_a_im <= word_b[47:24];
        end else if (load_overlap) begin
            mac0_a_re <= overlap_high[1] ? 24'd0 : word_a[23:0];
            mac0_a_im <= overlap_high[1] ? word_a[23:0] : 24'd0;
            mac1_a_re <= overlap_high[1] ? 24'd0 : word_a[47:24];
            mac1_a_im <= overlap_high[1] ? word_a[47:24] : 24'd0;
        end
        if (load_butterfly || unpack_valid[1]) begin
            frame_x <= word_a;
        end
    end

    // With conjugation, the real product is a.re b.re + a.im b.im, which
    // gives both window taps of a fold point, or one synthesis window tap
    // from either half of its coefficient word.
    wire signed [40:0] mac0_re;
    wire signed [40:0] mac0_im;
    wire signed [40:0] mac1_re;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [40:0] mac1_im;
    wire signed [47:0] mac0_acc_re;
    wire signed [47:0] mac0_acc_im;
    wire signed [47:0] mac1_acc_re;
    wire signed [47:0] mac1_acc_im;
    /* verilator lint_on UNUSEDSIGNAL */

    cmac u_mac0 (
        .clk       (clk),
        .enable    (busy),
        .a_re      (mac0_a_re),
        .a_im      (mac0_a_im),
        .b_re      (mac_b_re),
        .b_im      (mac_b_im),
        .conj_b    (mac_conj),
        .acc_clear (1'b1),
        .prod_re   (mac0_re),
        .prod_im   (mac0_im),
        .acc_re    (mac0_acc_re),
        .acc_im    (mac0_acc_im)
    );

    cmac u_mac1 (
        .clk       (clk),
        .enable    (busy),
        .a_re      (mac1_a_re),
        .a_im      (mac1_a_im),
        .b_re      (mac_b_re),
        .b_im      (mac_b_im),
        .conj_b    (mac_conj),
        .acc_clear (1'b1),
        .prod_re   (mac1_re),
        .prod_im   (mac1_im),
        .acc_re    (mac1_acc_re),
        .acc_im    (mac1_acc_im)
    );

    // window fold result
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] mac0_re_rounded = {mac0_re[40], mac0_re} + 42'sd16384;
    wire signed [41:0] mac1_re_rounded = {mac1_re[40], mac1_re} + 42'sd16384;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [6:0]  window_write_step;
    wire [6:0]  window_index = window_position(window_write_step);
    wire [23:0] window_a = sat24({mac0_re_rounded[41], mac0_re_rounded[41:15]});
    wire [23:0] window_b = sat24({mac1_re_rounded[41], mac1_re_rounded[41:15]});

    // The forward butterfly's rounding step is folded into the twiddled
    // term, t + 1 for the sum and t - 1 for the difference, so that the last
    // stage has one carry chain. Each is the product plus its own constant.
    wire signed [41:0] rounding_plus = inverse_mode ? 42'sd16384 : 42'sd49152;
    wire signed [41:0] rounding_minus = inverse_mode ? 42'sd16384 : -42'sd16384;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] product_re_plus = {mac0_re[40], mac0_re} + rounding_plus;
    wire signed [41:0] product_im_plus = {mac0_im[40], mac0_im} + rounding_plus;
    wire signed [41:0] product_re_minus = {mac0_re[40], mac0_re} + rounding_minus;
    wire signed [41:0] product_im_minus = {mac0_im[40], mac0_im} + rounding_minus;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [26:0] twiddled_re_plus;
    reg signed [26:0] twiddled_im_plus;
    reg signed [26:0] twiddled_re_minus;
    reg signed [26:0] twiddled_im_minus;
    reg        [47:0] frame_x_2;
    reg        [47:0] frame_x_3;
    reg        [47:0] frame_x_4;

    always @(posedge clk) begin
        twiddled_re_plus <= product_re_plus[41:15];
        twiddled_im_plus <= product_im_plus[41:15];
        twiddled_re_minus <= product_re_minus[41:15];
        twiddled_im_minus <= product_im_minus[41:15];
        frame_x_2 <= frame_x;
        frame_x_3 <= frame_x_2;
        frame_x_4 <= frame_x_3;
    end

    wire signed [27:0] x_re = {{4{frame_x_4[23]}}, frame_x_4[23:0]};
    wire signed [27:0] x_im = {{4{frame_x_4[47]}}, frame_x_4[47:24]};
    wire signed [27:0] sum_re = x_re + twiddled_re_plus;
    wire signed [27:0] sum_im = x_im + twiddled_im_plus;
    wire signed [27:0] difference_re = x_re - twiddled_re_minus;
    wire signed [27:0] difference_im = x_im - twiddled_im_minus;
    wire signed [27:0] sum_re_half = sum_re >>> 1;
    wire signed [27:0] sum_im_half = sum_im >>> 1;
    wire signed [27:0] difference_re_half = difference_re >>> 1;
    wire signed [27:0] difference_im_half = difference_im >>> 1;

    wire [47:0] butterfly_top = inverse_mode ? {sat24(sum_im), sat24(sum_re)}
                                             : {sat24(sum_im_half), sat24(sum_re_half)};
    wire [47:0] butterfly_bottom = inverse_mode ? {sat24(difference_im), sat24(difference_re)}
                                                : {sat24(difference_im_half), sat24(difference_re_half)};

    reg  [8:0] butterfly_write_step;
    wire [2:0] write_stage = butterfly_write_step[8:6];
    wire [5:0] write_rank = butterfly_write_step[5:0];
    wire [6:0] write_mask = (7'd1 << write_stage) - 7'd1;
    wire [6:0] write_i0 = (({1'b0, write_rank} & ~write_mask) << 1) | ({1'b0, write_rank} & write_mask);
    wire [5:0] write_i1 = write_i0[5:0] | (6'd1 << write_stage);

    // overlap-add sums
    reg  [23:0] overlap_left;
    reg  [23:0] overlap_left_held;
    reg  [23:0] overlap_right;
    reg  [6:0]  overlap_write_n;
    reg         overlap_write;
    reg  [8:0]  overlap_write_addr;
    reg  [23:0] overlap_write_data;
    reg  [23:0] overlap_right_sum;

    always @(posedge clk) begin
        if (overlap_valid[1]) begin
            overlap_left <= ola_p1_rdata[23:0];
        end
        if (overlap_valid[2]) begin
            overlap_left_held <= overlap_left;
            overlap_right <= ola_p1_rdata[23:0];
        end
    end

    // O + rnd(v, 15) is taken in one sum, because O sits above the rounding bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] overlap_left_total = {mac0_re[40], mac0_re} + {{3{overlap_left_held[23]}}, overlap_left_held, 15'h4000};
    wire signed [41:0] overlap_right_total = {mac1_re[40], mac1_re} + {{3{overlap_right[23]}}, overlap_right, 15'h4000};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] overlap_left_sum = sat24({overlap_left_total[41], overlap_left_total[41:15]});
    wire [23:0] overlap_right_next = sat24({overlap_right_total[41], overlap_right_total[41:15]});
    wire        overlap_head = (overlap_write_n[6:4] == 3'd0);
    wire [6:0]  overlap_write_slot = ola_base + overlap_write_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overlap_write <= 1'b0;
        end else begin
            overlap_write <= overlap_valid[4] || overlap_valid[5];
        end
    end

    always @(posedge clk) begin
        if (overlap_valid[4]) begin
            overlap_right_sum <= overlap_right_next;
            overlap_write_addr <= {2'b00, overlap_write_slot};
            overlap_write_data <= overlap_head ? 24'd0 : overlap_left_sum;
        end else begin
            overlap_write_addr <= {2'b01, overlap_write_slot};
            overlap_write_data <= overlap_head ? 24'd0 : overlap_right_sum;
        end
    end

    assign ola_p0_en = overlap_write;
    assign ola_p0_we = overlap_write;
    assign ola_p0_addr = overlap_write_addr;
    assign ola_p0_wdata = {{8{overlap_write_data[23]}}, overlap_write_data};

    assign overlap_drained = (overlap_valid == 6'd0) && !overlap_write;

    // unpack
    reg  [47:0] unpack_zk;
    reg  [31:0] unpack_held;
    reg  [6:0]  unpack_write_count;
    reg         spec_write;
    reg  [8:0]  spec_addr;
    reg  [31:0] spec_data;
    reg         spec_last;

    // Z[k] was read first and Z[128 - k] is in frame_x
    wire signed [24:0] zk_re = {unpack_zk[23], unpack_zk[23:0]};
    wire signed [24:0] zk_im = {unpack_zk[47], unpack_zk[47:24]};
    wire signed [24:0] zn_re = {frame_x[23], frame_x[23:0]};
    wire signed [24:0] zn_im = {frame_x[47], frame_x[47:24]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] even_re = zk_re + zn_re + 26'sd256;
    wire signed [25:0] even_im = zk_im - zn_im + 26'sd256;
    wire signed [25:0] odd_re = zk_im + zn_im + 26'sd256;
    wire signed [25:0] odd_im = zn_re - zk_re + 26'sd256;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] spectrum_even = {sat16({even_im[25], even_im[25:9]}), sat16({even_re[25], even_re[25:9]})};
    wire [31:0] spectrum_odd = {sat16({odd_im[25], odd_im[25:9]}), sat16({odd_re[25], odd_re[25:9]})};

    reg  spec_pending;
    wire unpack_ready = unpack_valid[2] && unpack_second[2];

    always @(posedge clk) begin
        if (unpack_valid[2] && !unpack_second[2]) begin
            unpack_zk <= frame_x;
        end
        if (unpack_ready) begin
            unpack_held <= spectrum_odd;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_write <= 1'b0;
            spec_pending <= 1'b0;
            spec_last <= 1'b0;
            unpack_write_count <= 7'd0;
            bands_ready <= 7'd0;
        end else begin
            spec_write <= unpack_ready || spec_pending;
            spec_pending <= unpack_ready;
            spec_last <= spec_pending && unpack_write_count[6];
            if (spec_pending) begin
                unpack_write_count <= unpack_write_count + 7'd1;
            end
            if (hop_start) begin
                bands_ready <= 7'd0;
            end else if (spec_last) begin
                bands_ready <= bands_ready + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (unpack_ready) begin
            spec_addr <= {1'b0, unpack_write_count[6], 1'b0, unpack_write_count[5:0]};
            spec_data <= spectrum_even;
        end else begin
            spec_addr <= {1'b0, unpack_write_count[6], 1'b1, unpack_write_count[5:0]};
            spec_data <= unpack_held;
        end
    end

    assign spec_p0_en = spec_write;
    assign spec_p0_we = spec_write;
    assign spec_p0_addr = spec_addr;
    assign spec_p0_wdata = spec_data;

    // pack
    reg        pack_held;
    reg        pack_second;
    reg [5:0]  pack_band_held;
    reg [47:0] pack_left_held;
    reg [47:0] pack_right_held;

    wire [6:0] pack_index_a = bitrev7({1'b0, pack_band_held});
    wire [6:0] pack_index_b = (pack_band_held == 6'd0) ? 7'd1 : bitrev7(7'd0 - {1'b0, pack_band_held});
    wire       pack_conflict = (^pack_index_a) == (^pack_index_b);
    wire       pack_finish = pack_held && (pack_second || !pack_conflict);
    wire       pack_write_a = pack_held && !pack_second;
    wire       pack_write_b = pack_finish;

    // The pack writes words that the second unpack reads, so bands are taken
    // only once that unpack has issued its last read. The last two reads are
    // still in the pipeline then, but they happen before the first pack write.
    assign pack_ready = (state == PACK) && (!pack_held || pack_finish);

    wire signed [24:0] left_re = {pack_left_held[23], pack_left_held[23:0]};
    wire signed [24:0] left_im = {pack_left_held[47], pack_left_held[47:24]};
    wire signed [24:0] right_re = {pack_right_held[23], pack_right_held[23:0]};
    wire signed [24:0] right_im = {pack_right_held[47], pack_right_held[47:24]};
    wire signed [24:0] pack_a_re = left_re - right_im;
    wire signed [24:0] pack_a_im = left_im + right_re;
    wire signed [24:0] pack_b_re = left_re + right_im;
    wire signed [24:0] pack_b_im = right_re - left_im;
    wire [47:0] pack_word_a = (pack_band_held == 6'd0) ? {pack_right_held[23:0], pack_left_held[23:0]}
                                                       : {sat24({{3{pack_a_im[24]}}, pack_a_im}), sat24({{3{pack_a_re[24]}}, pack_a_re})};
    wire [47:0] pack_word_b = (pack_band_held == 6'd0) ? 48'd0
                                                       : {sat24({{3{pack_b_im[24]}}, pack_b_im}), sat24({{3{pack_b_re[24]}}, pack_b_re})};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_held <= 1'b0;
            pack_second <= 1'b0;
            packed_count <= 7'd0;
        end else begin
            if (pack_valid && pack_ready) begin
                pack_held <= 1'b1;
                pack_second <= 1'b0;
            end else if (pack_finish) begin
                pack_held <= 1'b0;
                pack_second <= 1'b0;
            end else if (pack_write_a) begin
                pack_second <= 1'b1;
            end
            if (hop_start) begin
                packed_count <= 7'd0;
            end else if (pack_finish) begin
                packed_count <= packed_count + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pack_valid && pack_ready) begin
            pack_band_held <= pack_band;
            pack_left_held <= pack_left;
            pack_right_held <= pack_right;
        end
    end

    // frame writes
    wire window_write = window_valid[4];
    wire butterfly_write = butterfly_valid[5];
    wire overlap_frame_write = overlap_valid[4] && overlap_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_0 <= 1'b0;
            bank_write_1 <= 1'b0;
        end else begin
            bank_write_0 <= (window_write && !(^window_index)) || butterfly_write
                            || (pack_write_a && !(^pack_index_a)) || (pack_write_b && !(^pack_index_b))
                            || (overlap_frame_write && !(^overlap_write_n));
            bank_write_1 <= (window_write && (^window_index)) || butterfly_write
                            || (pack_write_a && (^pack_index_a)) || (pack_write_b && (^pack_index_b))
                            || (overlap_frame_write && (^overlap_write_n));
        end
    end

    always @(posedge clk) begin
        if (window_write) begin
            bank_row_0 <= window_index[5:0];
            bank_row_1 <= window_index[5:0];
            bank_data_0 <= {window_b, window_a};
            bank_data_1 <= {window_b, window_a};
        end else if (butterfly_write) begin
            bank_row_0 <= (^write_i0) ? write_i1[5:0] : write_i0[5:0];
            bank_row_1 <= (^write_i0) ? write_i0[5:0] : write_i1[5:0];
            bank_data_0 <= (^write_i0) ? butterfly_bottom : butterfly_top;
            bank_data_1 <= (^write_i0) ? butterfly_top : butterfly_bottom;
        end else if (overlap_frame_write) begin
            bank_row_0 <= overlap_write_n[5:0];
            bank_row_1 <= overlap_write_n[5:0];
            bank_data_0 <= {overlap_right_next, overlap_left_sum};
            bank_data_1 <= {overlap_right_next, overlap_left_sum};
        end else begin
            bank_row_0 <= (pack_write_a && !(^pack_index_a)) ? pack_index_a[5:0] : pack_index_b[5:0];
            bank_row_1 <= (pack_write_a && (^pack_index_a)) ? pack_index_a[5:0] : pack_index_b[5:0];
            bank_data_0 <= (pack_write_a && !(^pack_index_a)) ? pack_word_a : pack_word_b;
            bank_data_1 <= (pack_write_a && (^pack_index_a)) ? pack_word_a : pack_word_b;
        end
    end

    // Write-side step counters. Each returns to 0 at the end of its phase, so
    // only the reset clears them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_write_step <= 7'd0;
            butterfly_write_step <= 9'd0;
            overlap_write_n <= 7'd0;
            overlap_written <= 5'd0;
        end else begin
            if (window_write) begin
                window_write_step <= window_write_step + 7'd1;
            end
            if (butterfly_write && butterfly_write_step == 9'd447) begin
                butterfly_write_step <= 9'd0;
            end else if (butterfly_write) begin
                butterfly_write_step <= butterfly_write_step + 9'd1;
            end
            if (overlap_valid[5]) begin
                overlap_write_n <= overlap_write_n + 7'd1;
            end
            if (hop_start) begin
                overlap_written <= 5'd0;
            end else if (overlap_valid[5] && overlap_head) begin
                overlap_written <= overlap_written + 5'd1;
            end
        end
    end

    // Output samples. The overlap-add puts the first 16 sums of each ear back
    // into frame words 0 to 15, which it has already read, so a slow out_ready
    // never stalls the overlap-add.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_count <= 6'd0;
            fetch_pending <= 1'b0;
            fetch_ear <= 1'b0;
            taken_count <= 6'd0;
            out_valid <= 1'b0;
        end else begin
            if (hop_start) begin
                fetch_count <= 6'd0;
            end else if (reader_fetch) begin
                fetch_count <= fetch_count + 6'd1;
            end
            fetch_pending <= reader_fetch;
            if (reader_fetch) begin
                fetch_ear <= fetch_count[0];
            end
            if (fetch_pending) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
            if (hop_start) begin
                taken_count <= 6'd0;
            end else if (out_valid && out_ready) begin
                taken_count <= taken_count + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_pending) begin
            out_sample <= fetch_ear ? word_a[47:24] : word_a[23:0];
        end
    end

endmodule
