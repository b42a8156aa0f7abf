// Filterbank engine against the specification's arithmetic, over several hops
`timescale 1ns/1ps
module filterbank_engine_tb;

    int seed = 1;
    int hops = 4;
    int lane_cycles = 40;
    int gap_percent = 30;
    int stall_percent = 30;
    int reset_hop = 1;
    int reset_after = 0;
    int errors = 0;
    int cycle = 0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    // engine and memories
    logic        start = 1'b0;
    logic [7:0]  hist_base = 8'd0;
    logic [6:0]  ola_base = 7'd0;
    wire         busy;
    wire         done;
    wire  [6:0]  bands_ready;
    logic        pack_valid = 1'b0;
    wire         pack_ready;
    logic [5:0]  pack_band = 6'd0;
    logic [47:0] pack_left = 48'd0;
    logic [47:0] pack_right = 48'd0;
    wire         out_valid;
    logic        out_ready = 1'b1;
    wire  [23:0] out_sample;

    wire        hist0_p0_en, hist0_p1_en, hist1_p0_en, hist1_p1_en, coef_p0_en, coef_p1_en;
    wire [8:0]  hist0_p0_addr, hist0_p1_addr, hist1_p0_addr, hist1_p1_addr, coef_p0_addr, coef_p1_addr;
    wire [31:0] hist0_p0_rdata, hist0_p1_rdata, hist1_p0_rdata, hist1_p1_rdata, coef_p0_rdata, coef_p1_rdata;
    wire        spec_p0_en, spec_p0_we;
    wire [8:0]  spec_p0_addr;
    wire [31:0] spec_p0_wdata, spec_p0_rdata, spec_p1_rdata;
    wire        ola_p0_en, ola_p0_we, ola_p1_en;
    wire [8:0]  ola_p0_addr, ola_p1_addr;
    wire [31:0] ola_p0_wdata, ola_p0_rdata, ola_p1_rdata;

    filterbank dut (
        .clk(clk), .rst_n(rst_n), .start(start), .hist_base(hist_base), .ola_base(ola_base),
        .busy(busy), .done(done), .bands_ready(bands_ready),
        .pack_valid(pack_valid), .pack_ready(pack_ready), .pack_band(pack_band),
        .pack_left(pack_left), .pack_right(pack_right),
        .out_valid(out_valid), .out_ready(out_ready), .out_sample(out_sample),
        .hist0_p0_en(hist0_p0_en), .hist0_p0_addr(hist0_p0_addr), .hist0_p0_rdata(hist0_p0_rdata),
        .hist0_p1_en(hist0_p1_en), .hist0_p1_addr(hist0_p1_addr), .hist0_p1_rdata(hist0_p1_rdata),
        .hist1_p0_en(hist1_p0_en), .hist1_p0_addr(hist1_p0_addr), .hist1_p0_rdata(hist1_p0_rdata),
        .hist1_p1_en(hist1_p1_en), .hist1_p1_addr(hist1_p1_addr), .hist1_p1_rdata(hist1_p1_rdata),
        .coef_p0_en(coef_p0_en), .coef_p0_addr(coef_p0_addr), .coef_p0_rdata(coef_p0_rdata),
        .coef_p1_en(coef_p1_en), .coef_p1_addr(coef_p1_addr), .coef_p1_rdata(coef_p1_rdata),
        .spec_p0_en(spec_p0_en), .spec_p0_we(spec_p0_we), .spec_p0_addr(spec_p0_addr), .spec_p0_wdata(spec_p0_wdata),
        .ola_p0_en(ola_p0_en), .ola_p0_we(ola_p0_we), .ola_p0_addr(ola_p0_addr), .ola_p0_wdata(ola_p0_wdata),
        .ola_p0_rdata(ola_p0_rdata), .ola_p1_en(ola_p1_en), .ola_p1_addr(ola_p1_addr), .ola_p1_rdata(ola_p1_rdata)
    );

    sram_512x32 u_hist0 (.clk(clk), .hold(1'b0), .p0_en(hist0_p0_en), .p0_we(1'b0), .p0_addr(hist0_p0_addr), .p0_wdata(32'd0),
                         .p0_rdata(hist0_p0_rdata), .p1_en(hist0_p1_en), .p1_addr(hist0_p1_addr), .p1_rdata(hist0_p1_rdata));
    sram_512x32 u_hist1 (.clk(clk), .hold(1'b0), .p0_en(hist1_p0_en), .p0_we(1'b0), .p0_addr(hist1_p0_addr), .p0_wdata(32'd0),
                         .p0_rdata(hist1_p0_rdata), .p1_en(hist1_p1_en), .p1_addr(hist1_p1_addr), .p1_rdata(hist1_p1_rdata));
    sram_512x32 u_coef (.clk(clk), .hold(1'b0), .p0_en(coef_p0_en), .p0_we(1'b0), .p0_addr(coef_p0_addr), .p0_wdata(32'd0),
                        .p0_rdata(coef_p0_rdata), .p1_en(coef_p1_en), .p1_addr(coef_p1_addr), .p1_rdata(coef_p1_rdata));
    sram_512x32 u_spec (.clk(clk), .hold(1'b0), .p0_en(spec_p0_en), .p0_we(spec_p0_we), .p0_addr(spec_p0_addr), .p0_wdata(spec_p0_wdata),
                        .p0_rdata(spec_p0_rdata), .p1_en(1'b0), .p1_addr(9'd0), .p1_rdata(spec_p1_rdata));
    sram_512x32 u_ola (.clk(clk), .hold(1'b0), .p0_en(ola_p0_en), .p0_we(ola_p0_we), .p0_addr(ola_p0_addr), .p0_wdata(ola_p0_wdata),
                       .p0_rdata(ola_p0_rdata), .p1_en(ola_p1_en), .p1_addr(ola_p1_addr), .p1_rdata(ola_p1_rdata));

    // reference arithmetic
    function automatic longint rnd(longint value, int shift);
        if (shift == 0) return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat(longint value, int bits);
        longint high = (64'sd1 <<< (bits - 1)) - 1;
        if (value > high) return high;
        if (value < -high - 1) return -high - 1;
        return value;
    endfunction

    function automatic int bitrev7(int value);
        int result = 0;
        for (int b = 0; b < 7; b++) result |= ((value >> b) & 1) << (6 - b);
        return result;
    endfunction

    function automatic longint field(logic [31:0] word, int low, int bits);
        longint value = (longint'(word) >> low) & ((64'sd1 <<< bits) - 1);
        if (value >= (64'sd1 <<< (bits - 1))) value -= 64'sd1 <<< bits;
        return value;
    endfunction

    function automatic longint random_value(int bits, bit extremes);
        longint value = field($urandom, 0, bits);
        if (extremes && ($urandom % 3) == 0) value = (($urandom % 2) != 0) ? -(64'sd1 <<< (bits - 1)) : (64'sd1 <<< (bits - 1)) - 1;
        return value;
    endfunction

    longint wa [256];
    longint ws [128];
    longint tw_re [64];
    longint tw_im [64];
    longint history [4][256];
    longint overlap [256];
    longint frame_re [128];
    longint frame_im [128];
    longint left_re [64], left_im [64], right_re [64], right_im [64];
    logic [31:0] spec_expect [256];
    logic [23:0] out_expect [32];

    task automatic transform(input bit inverse);
        for (int stage = 0; stage < 7; stage++) begin
            int half = 1 << stage;
            for (int group = 0; group < 128; group += 2 * half) begin
                for (int j = 0; j < half; j++) begin
                    int i0 = group + j;
                    int i1 = i0 + half;
                    int k = j << (6 - stage);
                    longint t_re;
                    longint t_im;
                    if (inverse) begin
                        t_re = rnd(tw_re[k] * frame_re[i1] + tw_im[k] * frame_im[i1], 15);
                        t_im = rnd(tw_re[k] * frame_im[i1] - tw_im[k] * frame_re[i1], 15);
                        {frame_re[i1], frame_im[i1]} = {sat(frame_re[i0] - t_re, 24), sat(frame_im[i0] - t_im, 24)};
                        {frame_re[i0], frame_im[i0]} = {sat(frame_re[i0] + t_re, 24), sat(frame_im[i0] + t_im, 24)};
                    end else begin
                        t_re = rnd(tw_re[k] * frame_re[i1] - tw_im[k] * frame_im[i1], 15);
                        t_im = rnd(tw_re[k] * frame_im[i1] + tw_im[k] * frame_re[i1], 15);
                        {frame_re[i1], frame_im[i1]} = {sat(rnd(frame_re[i0] - t_re, 1), 24), sat(rnd(frame_im[i0] - t_im, 1), 24)};
                        {frame_re[i0], frame_im[i0]} = {sat(rnd(frame_re[i0] + t_re, 1), 24), sat(rnd(frame_im[i0] + t_im, 1), 24)};
                    end
                end
            end
        end
    endtask

    task automatic reference_hop(input int hop);
        int base = (16 * (hop + 1)) % 256;
        for (int pair = 0; pair < 2; pair++) begin
            for (int n = 0; n < 128; n++) begin
                longint x0 = history[2 * pair][(base + n) % 256];
                longint x0_late = history[2 * pair][(base + n + 128) % 256];
                longint x1 = history[2 * pair + 1][(base + n) % 256];
                longint x1_late = history[2 * pair + 1][(base + n + 128) % 256];
                frame_re[bitrev7(n)] = sat(rnd(wa[n] * x0 + wa[n + 128] * x0_late, 15), 24);
                frame_im[bitrev7(n)] = sat(rnd(wa[n] * x1 + wa[n + 128] * x1_late, 15), 24);
            end
            transform(1'b0);
            for (int k = 0; k < 64; k++) begin
                int m = (128 - k) % 128;
                longint even_re = sat(rnd(frame_re[k] + frame_re[m], 9), 16);
                longint even_im = sat(rnd(frame_im[k] - frame_im[m], 9), 16);
                longint odd_re = sat(rnd(frame_im[k] + frame_im[m], 9), 16);
                longint odd_im = sat(rnd(frame_re[m] - frame_re[k], 9), 16);
                spec_expect[128 * pair + k] = {even_im[15:0], even_re[15:0]};
                spec_expect[128 * pair + 64 + k] = {odd_im[15:0], odd_re[15:0]};
            end
        end

        for (int k = 1; k < 64; k++) begin
            frame_re[bitrev7(k)] = sat(left_re[k] - right_im[k], 24);
            frame_im[bitrev7(k)] = sat(left_im[k] + right_re[k], 24);
            frame_re[bitrev7(128 - k)] = sat(left_re[k] + right_im[k], 24);
            frame_im[bitrev7(128 - k)] = sat(right_re[k] - left_im[k], 24);
        end
        frame_re[0] = left_re[0];
        frame_im[0] = right_re[0];
        frame_re[bitrev7(64)] = 0;
        frame_im[bitrev7(64)] = 0;
        transform(1'b1);
        for (int n = 0; n < 128; n++) begin
            for (int ear = 0; ear < 2; ear++) begin
                int slot = 128 * ear + ((16 * hop + n) % 128);
                longint total = sat(overlap[slot] + rnd(ws[n] * ((ear != 0) ? frame_im[n] : frame_re[n]), 15), 24);
                if (n < 16) begin
                    out_expect[2 * n + ear] = total[23:0];
                    overlap[slot] = 0;
                end else begin
                    overlap[slot] = total;
                end
            end
        end
    endtask

    // lanes: band b leaves its lane lane_cycles after the previous band of that lane
    int ready_at [64];
    int lane_free [4];
    bit seen [64];
    bit sent [64];
    bit pack_fire = 1'b0;
    bit hop_running = 1'b0;
    int choices [$];
    int choice;

    always @(negedge clk) begin
        if (hop_running) begin
            for (int b = 0; b < 64; b++) begin
                if (!seen[b] && int'(bands_ready) > b) begin
                    seen[b] = 1'b1;
                    if (lane_free[b % 4] < cycle) lane_free[b % 4] = cycle;
                    lane_free[b % 4] += lane_cycles;
                    ready_at[b] = lane_free[b % 4] + $urandom % 4;
                end
            end
            if (pack_fire) begin
                sent[pack_band] = 1'b1;
                pack_valid = 1'b0;
            end
            if (!pack_valid && ($urandom % 100) >= gap_percent) begin
                choices.delete();
                for (int b = 0; b < 64; b++) if (seen[b] && !sent[b] && ready_at[b] <= cycle) choices.push_back(b);
                if (choices.size() > 0) begin
                    choice = choices[$urandom % choices.size()];
                    pack_valid = 1'b1;
                    pack_band = choice[5:0];
                    pack_left = {left_im[choice][23:0], left_re[choice][23:0]};
                    pack_right = {right_im[choice][23:0], right_re[choice][23:0]};
                end
            end
            pack_fire = pack_valid && pack_ready;
        end
    end

    // output samples and spectra already announced
    int out_count;
    int last_ready;
    int started;
    bit extremes;

    always @(negedge clk) begin
        if (hop_running) begin
            out_ready = ($urandom % 100) >= stall_percent;
            if (out_valid && out_ready) begin
                if (out_count >= 32 || out_sample !== out_expect[out_count]) begin
                    $display("sample %0d: %h, expected %h", out_count, out_sample, out_expect[out_count % 32]);
                    errors++;
                end
                out_count++;
            end
            if (int'(bands_ready) != last_ready) begin
                for (int k = 0; k < int'(bands_ready); k++)
                    for (int m = 0; m < 4; m++)
                        if (u_spec.u_macro.mem[64 * m + k] !== spec_expect[64 * m + k]) begin
                            $display("bands_ready %0d: X%0d[%0d] not yet written", bands_ready, m, k);
                            errors++;
                        end
                last_ready = int'(bands_ready);
            end
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("hops=%d", hops));
        void'($value$plusargs("lane_cycles=%d", lane_cycles));
        void'($value$plusargs("gap_percent=%d", gap_percent));
        void'($value$plusargs("stall_percent=%d", stall_percent));
        void'($value$plusargs("reset_hop=%d", reset_hop));
        void'($urandom(seed));
        reset_after = 1 + $urandom % 1800;
        void'($value$plusargs("reset_after=%d", reset_after));

        // windows and twiddles, with some full-scale words
        for (int n = 0; n < 256; n++) wa[n] = random_value(16, 1'b1);
        for (int n = 0; n < 128; n++) ws[n] = random_value(16, 1'b1);
        for (int k = 0; k < 64; k++) begin
            tw_re[k] = longint'($rtoi($floor(32767.0 * $cos(6.283185307179586 * k / 128.0) + 0.5)));
            tw_im[k] = longint'($rtoi($floor(-32767.0 * $sin(6.283185307179586 * k / 128.0) + 0.5)));
        end
        tw_im[5] = -32768;
        tw_re[9] = -32768;
        for (int i = 0; i < 512; i++) u_coef.u_macro.mem[i] = $urandom;
        for (int n = 0; n < 128; n++) u_coef.u_macro.mem[n] = {wa[n + 128][15:0], wa[n][15:0]};
        for (int n = 0; n < 64; n++) u_coef.u_macro.mem[128 + n] = {ws[n + 64][15:0], ws[n][15:0]};
        for (int k = 0; k < 64; k++) u_coef.u_macro.mem[192 + k] = {tw_im[k][15:0], tw_re[k][15:0]};
        for (int m = 0; m < 4; m++)
            for (int n = 0; n < 256; n++) history[m][n] = random_value(24, 1'b0);
        for (int i = 0; i < 256; i++) overlap[i] = random_value(24, 1'b1);
        for (int i = 0; i < 512; i++) u_ola.u_macro.mem[i] = (i < 256) ? 32'(overlap[i]) : $urandom;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int hop = 0; hop < hops; hop++) begin
            extremes = (hop % 2) != 0;
            for (int m = 0; m < 4; m++)
                for (int s = 0; s < 16; s++) history[m][(16 * hop + s) % 256] = random_value(24, extremes);
            for (int i = 0; i < 512; i++) begin
                u_hist0.u_macro.mem[i] = $urandom;
                u_hist1.u_macro.mem[i] = $urandom;
            end
            for (int n = 0; n < 256; n++) begin
                u_hist0.u_macro.mem[n] = 32'(history[0][n]);
                u_hist0.u_macro.mem[256 + n] = 32'(history[2][n]);
                u_hist1.u_macro.mem[n] = 32'(history[1][n]);
                u_hist1.u_macro.mem[256 + n] = 32'(history[3][n]);
            end
            for (int b = 0; b < 64; b++) begin
                left_re[b] = random_value(24, extremes);
                left_im[b] = random_value(24, extremes);
                right_re[b] = random_value(24, extremes);
                right_im[b] = random_value(24, extremes);
                seen[b] = 1'b0;
                sent[b] = 1'b0;
            end
            for (int lane = 0; lane < 4; lane++) lane_free[lane] = 0;
            reference_hop(hop);

            hist_base = 8'((16 * (hop + 1)) % 256);
            ola_base = 7'((16 * hop) % 128);

            // A reset before the overlap-add abandons the hop without touching
            // u_ola, so the same hop can start again in the first cycle after it.
            if (hop == reset_hop) begin
                start = 1'b1;
                started = cycle;
                @(negedge clk);
                start = 1'b0;
                hop_running = 1'b1;
                while (cycle - started < reset_after) @(negedge clk);
                hop_running = 1'b0;
                pack_valid = 1'b0;
                pack_fire = 1'b0;
                rst_n = 1'b0;
                @(negedge clk);
                if (busy || done || out_valid || pack_ready || bands_ready != 0) begin
                    $display("hop %0d: engine outputs not cleared by the reset %0d cycles after start", hop, reset_after);
                    errors++;
                end
                @(negedge clk);
                rst_n = 1'b1;
                for (int b = 0; b < 64; b++) begin
                    seen[b] = 1'b0;
                    sent[b] = 1'b0;
                end
                for (int lane = 0; lane < 4; lane++) lane_free[lane] = 0;
                $display("hop %0d: reset %0d cycles after start, hop started again", hop, reset_after);
            end

            out_count = 0;
            last_ready = 0;
            start = 1'b1;
            started = cycle;
            @(negedge clk);
            start = 1'b0;
            if (!busy || bands_ready != 0) begin
                $display("hop %0d: busy %b, bands_ready %0d after start", hop, busy, bands_ready);
                errors++;
            end
            hop_running = 1'b1;
            while (!done && cycle - started < 20000) @(negedge clk);
            hop_running = 1'b0;
            pack_valid = 1'b0;
            pack_fire = 1'b0;
            $display("hop %0d: %0d cycles from start to done", hop, cycle - started);
            if (!done || out_count != 32) begin
                $display("hop %0d: done %b after %0d samples", hop, done, out_count);
                errors++;
            end
            @(negedge clk);
            if (busy || done) begin
                $display("hop %0d: busy or done held after the done pulse", hop);
                errors++;
            end
            for (int i = 0; i < 256; i++) begin
                if (u_spec.u_macro.mem[i] !== spec_expect[i]) begin
                    $display("hop %0d: spectrum word %0d is %h, expected %h", hop, i, u_spec.u_macro.mem[i], spec_expect[i]);
                    errors++;
                end
                if (u_ola.u_macro.mem[i] !== 32'(overlap[i])) begin
                    $display("hop %0d: overlap word %0d is %h, expected %h", hop, i, u_ola.u_macro.mem[i], 32'(overlap[i]));
                    errors++;
                end
            end
        end

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
