// Whole block from its pins: register, memory and lane-bank access, rejects,
// hops, and resets of either domain at a random point of the traffic
`timescale 1ns/1ps
module infra_top_tb #(
    parameter LANES = 4
);

    int seed = 1;
    int reset_mode = 0;
    int hops = 2;
    int tx_busy_percent = 70;
    int rx_busy_percent = 80;
    int reset_at_ns = -1;
    bit minimum_length = 0;

    logic clk_core = 0;
    logic clk_audio = 0;
    logic rst_core_n = 0;
    logic rst_audio_n = 0;
    logic rx_valid = 0;
    logic rx_ready;
    logic [31:0] rx_data = 0;
    logic tx_valid;
    logic tx_ready = 0;
    logic [31:0] tx_data;
    logic [15:0] scan_out;

    beamformer #(
        .LANES (LANES)
    ) dut (
        .clk_core    (clk_core),
        .clk_audio   (clk_audio),
        .rst_core_n  (rst_core_n),
        .rst_audio_n (rst_audio_n),
        .rx_valid    (rx_valid),
        .rx_ready    (rx_ready),
        .rx_data     (rx_data),
        .tx_valid    (tx_valid),
        .tx_ready    (tx_ready),
        .tx_data     (tx_data),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    real audio_phase;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset=%d", reset_mode));
        void'($value$plusargs("hops=%d", hops));
        void'($value$plusargs("reset_at=%d", reset_at_ns));
        minimum_length = $test$plusargs("minimum");
        void'($urandom(seed));
        audio_phase = ($urandom % 8000) / 100.0;
    end

    always #5 clk_core = ~clk_core;

    initial begin
        #(audio_phase);
        forever #40.69 clk_audio = ~clk_audio;
    end

    // host transmitter
    logic [31:0] rx_queue [$];
    bit rx_header [$];
    int rx_sent = 0;
    bit rx_in_packet = 0;

    always @(posedge clk_audio) begin
        if (rx_valid && rx_ready) begin
            void'(rx_queue.pop_front());
            void'(rx_header.pop_front());
            rx_sent++;
            rx_in_packet = rx_header.size() > 0 && !rx_header[0];
        end
    end

    task automatic push_word(input logic [31:0] word, input bit is_header);
        rx_queue.push_back(word);
        rx_header.push_back(is_header);
    endtask

    always @(negedge clk_audio) begin
        if (rx_queue.size() > 0 && (rx_valid || ($urandom % 100) < rx_busy_percent)) begin
            rx_valid <= 1;
            rx_data <= rx_queue[0];
        end else begin
            rx_valid <= 0;
        end
        tx_ready <= ($urandom % 100) < tx_busy_percent;
    end

    // host receiver, framing from each header's length
    logic [31:0] packets [$][$];
    logic [31:0] current [$];
    int tx_remaining = 0;

    always @(posedge clk_audio) begin
        if (tx_valid && tx_ready) begin
            current.push_back(tx_data);
            if (current.size() == 1) begin
                tx_remaining = tx_data[7:0];
            end else begin
                tx_remaining--;
            end
            if (tx_remaining == 0) begin
                packets.push_back(current);
                current = {};
            end
        end
    end

    // after an audio reset the hub restarts its own framing as well
    always @(negedge rst_audio_n) begin
        if (rx_in_packet) begin
            while (rx_header.size() > 0 && !rx_header[0]) begin
                void'(rx_queue.pop_front());
                void'(rx_header.pop_front());
            end
            rx_in_packet = 0;
        end
        current = {};
        tx_remaining = 0;
    end

    // tx_valid must hold with its word until taken
    logic held_valid = 0;
    logic [31:0] held_data;

    always @(posedge clk_audio) begin
        if (held_valid && dut.audio_rst_n) begin
            if (!tx_valid || tx_data !== held_data) begin
                $error("tx word %h dropped before it was taken", held_data);
            end
        end
        held_valid <= tx_valid && !tx_ready;
        held_data <= tx_data;
    end

    int errors = 0;

    // no output is unknown once both resets have acted
    int audio_edges_out_of_reset = 0;

    always @(posedge clk_audio) begin
        audio_edges_out_of_reset <= (rst_core_n && rst_audio_n) ? audio_edges_out_of_reset + 1 : 0;
        if (audio_edges_out_of_reset > 4 || (!rst_audio_n && audio_edges_out_of_reset == 0 && $time > 1000)) begin
            if ($isunknown({rx_ready, tx_valid, tx_data, scan_out})) begin
                $error("unknown value on an output: rx_ready %b tx_valid %b tx_data %h", rx_ready, tx_valid, tx_data);
                errors++;
            end
        end
    end

    task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
        if (got !== want) begin
            $error("%s: got %h, expected %h", what, got, want);
            errors++;
        end
    endtask

    function automatic logic [31:0] header(input int kind, input int space, input int address, input int length);
        return {kind[3:0], space[3:0], address[8:0], 7'd0, length[7:0]};
    endfunction

    task automatic send_write(input int space, input int address, input logic [31:0] words [$]);
        push_word(header(2, space, address, words.size()), 1);
        foreach (words[i]) begin
            push_word(words[i], 0);
        end
    endtask

    task automatic wait_packet(output logic [31:0] packet [$]);
        int waited = 0;
        while (packets.size() == 0 && waited < 200000) begin
            @(posedge clk_core);
            waited++;
        end
        if (packets.size() == 0) begin
            $error("no packet on tx");
            errors++;
            packet = {};
        end else begin
            packet = packets.pop_front();
        end
    endtask

    task automatic read_expect(input int space, input int address, input logic [31:0] want [$]);
        logic [31:0] packet [$];
        push_word(header(3, space, address, want.size()), 1);
        wait_packet(packet);
        if (packet.size() == 0) begin
            return;
        end
        check(packet[0], header(9, space, address, want.size()), "response header");
        foreach (want[i]) begin
            check(packet[i+1], want[i], $sformatf("space %0d word %0d", space, address + i));
        end
    endtask

    task automatic read_register(input int address, output logic [31:0] value);
        logic [31:0] packet [$];
        push_word(header(3, 0, address, 1), 1);
        wait_packet(packet);
        value = (packet.size() == 2) ? packet[1] : 32'hDEAD_BEEF;
        check(packet[0], header(9, 0, address, 1), "register response header");
    endtask

    task automatic send_hop(input int number);
        push_word(header(1, 0, 0, 64), 1);
        for (int word = 0; word < 64; word++) begin
            push_word({8'hA5, 8'(number), 8'(word >> 2), 8'(word & 3)}, 0);
        end
    endtask

    function automatic logic [31:0] stored(input int number, input int word);
        logic [31:0] sent = {8'hA5, 8'(number), 8'(word >> 2), 8'(word & 3)};
        return {{8{sent[23]}}, sent[23:0]};
    endfunction

    task automatic expect_output(input int number);
        logic [31:0] packet [$];
        wait_packet(packet);
        if (packet.size() == 0) begin
            return;
        end
        check(packet[0], header(8, 0, number, 32), "output header");
        check(packet.size(), 33, "output length");
        for (int i = 1; i < packet.size(); i++) begin
            check(packet[i][31:24], {8{packet[i][23]}}, "output sign bits");
        end
    endtask

    task automatic wait_ready();
        int waited = 0;
        while (!rx_ready && waited < 100000) begin
            @(posedge clk_audio);
            waited++;
        end
        if (!rx_ready) begin
            $error("rx_ready never rose");
            errors++;
        end
    endtask

    // reset pulse of at least 8 audio cycles, on a random phase of both clocks
    task automatic pulse_reset(input bit core, input bit audio);
        int length = minimum_length ? 8 : 8 + $urandom % 3;
        if (core) rst_core_n = 0;
        if (audio) rst_audio_n = 0;
        #(length * 81.38 + (minimum_length ? 0.0 : ($urandom % 1000) / 100.0));
        if (core) rst_core_n = 1;
        if (audio) rst_audio_n = 1;
    endtask

    int cut_count = 0;
    logic rx_toggle_seen = 0;
    logic tx_toggle_seen = 0;

    always @(posedge clk_audio) begin
        if (dut.u_packet.rx_cut_toggle !== rx_toggle_seen) cut_count++;
        if (dut.u_packet.tx_cut_toggle !== tx_toggle_seen) cut_count++;
        rx_toggle_seen <= dut.u_packet.rx_cut_toggle;
        tx_toggle_seen <= dut.u_packet.tx_cut_toggle;
        if (!rst_audio_n) begin
            cut_count = 0;
        end
    end

    logic [31:0] value;

    initial begin
        #(100 + $urandom % 100);
        rst_core_n = 1;
        #($urandom % 300);
        rst_audio_n = 1;
        wait_ready();

        // registers
        read_register(0, value);
        check(value, (32'h4246_0001 | (LANES << 8)), "ID");
        read_expect(0, 1, '{32'h1, 32'h1000, 32'h10000, 32'h40, 32'h80, 32'h2, 32'h3, 32'h1, 32'hC0});
        send_write(0, 3, '{32'h0, 32'h7F});
        read_expect(0, 3, '{32'h0, 32'h7F});
        send_write(0, 0, '{32'h1234_5678});
        read_expect(0, 0, '{(32'h4246_0001 | (LANES << 8))});
        read_expect(0, 14, '{32'h0, 32'h0});

        // memories after the sweep, then written and read back
        read_expect(3, 0, '{32'h0, 32'h0});
        read_expect(8, 480, '{32'h1, 32'h0});
        send_write(3, 100, '{32'h1111_0001, 32'h2222_0002, 32'h3333_0003});
        send_write(5, 511, '{32'h5555_5555});
        send_write(9, 7, '{32'h9999_0009});
        send_write(15, 300, '{32'hFFFF_000F});
        send_write(6, 256, '{32'h6666_0006, 32'h6666_0007});
        read_expect(3, 100, '{32'h1111_0001, 32'h2222_0002, 32'h3333_0003});
        read_expect(5, 511, '{32'h5555_5555});
        read_expect(9, 7, '{32'h9999_0009});
        read_expect(8, 7, '{32'h0});
        read_expect(15, 300, '{32'hFFFF_000F});
        read_expect(6, 256, '{32'h6666_0006, 32'h6666_0007});

        // a long read against a slow host, through back-pressure
        tx_busy_percent = 10;
        begin
            logic [31:0] many [$];
            for (int i = 0; i < 40; i++) many.push_back(32'hC0DE_0000 + i);
            send_write(4, 20, many);
            read_expect(4, 20, many);
        end
        tx_busy_percent = 70;

        // rejects: unknown kind, bad hop length, unused space, past the end, and a read of length 0
        push_word(header(5, 0, 0, 2), 1);
        push_word(32'h1, 0);
        push_word(32'h2, 0);
        push_word(header(1, 0, 0, 3), 1);
        push_word(32'h1, 0);
        push_word(32'h2, 0);
        push_word(32'h3, 0);
        push_word(header(3, 7, 0, 1), 1);
        push_word(header(2, 1, 510, 3), 1);
        push_word(32'h1, 0);
        push_word(32'h2, 0);
        push_word(32'h3, 0);
        push_word(header(3, 0, 15, 2), 1);
        push_word(header(2, 2, 0, 0), 1);
        read_expect(1, 0, '{});
        read_register(12, value);
        check(value, 5, "PACKET_ERRORS");
        send_write(0, 12, '{32'h0});
        read_register(12, value);
        check(value, 0, "PACKET_ERRORS after a write");

        // hops back to back
        for (int h = 0; h < hops; h++) begin
            send_hop(h);
        end
        push_word(header(3, 0, 10, 1), 1);
        for (int h = 0; h < hops; h++) begin
            expect_output(h);
        end
        begin
            logic [31:0] packet [$];
            wait_packet(packet);
            check(packet.size(), 2, "HOP_COUNT response length");
            if (packet.size() == 2) check(packet[1], hops, "HOP_COUNT");
        end
        read_expect(1, 16 * (hops - 1), '{stored(hops - 1, 0)});
        read_expect(2, 256 + 16 * (hops - 1) + 3, '{stored(hops - 1, 15)});
        read_register(11, value);
        if (value == 0) begin
            $error("HOP_CYCLES is 0");
            errors++;
        end

        if (reset_mode != 0) begin
            reset_test();
        end

        if (errors == 0 && rx_queue.size() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL errors %0d", errors);
        end
        $finish;
    end

    // traffic, a reset somewhere inside it, then framing must hold on both sides
    task automatic reset_test();
        bit core = (reset_mode == 1) || (reset_mode == 3);
        bit audio = (reset_mode == 2) || (reset_mode == 3);
        logic [31:0] packet [$];
        int packets_before;
        int delay_ns;
        logic [31:0] framing;

        send_hop(hops);
        begin
            logic [31:0] many [$];
            for (int i = 0; i < 30; i++) many.push_back(i);
            send_write(4, 0, many);
        end
        push_word(header(3, 4, 0, 30), 1);
        send_hop(hops + 1);
        cut_count = 0;
        delay_ns = (reset_at_ns >= 0) ? reset_at_ns : $urandom % 16000;
        #(delay_ns + ($urandom % 8138) / 100.0);
        packets_before = packets.size();
        pulse_reset(core, audio);
        $display("reset core %0d audio %0d after %0d ns, %0d words left to send", core, audio, delay_ns, rx_queue.size());

        // the rest of the stream goes on; the block drops or pads what the reset cut
        while (rx_queue.size() > 0) @(posedge clk_audio);
        repeat (20000) @(posedge clk_core);
        packets = {};
        current = {};
        tx_remaining = 0;
        read_register(13, framing);
        if (audio && !core) begin
            check(framing, 0, "FRAMING_ERRORS after an audio reset");
        end else if (!audio) begin
            check(framing, cut_count, "FRAMING_ERRORS after a core reset");
        end
        read_register(0, value);
        check(value, (32'h4246_0001 | (LANES << 8)), "ID after the reset");
    endtask

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
