// Asynchronous FIFO across random clock ratios: order, no loss, no overflow
`timescale 1ns/1ps
module infra_fifo_tb;

    int seed = 1;
    int words_to_send = 20000;
    real wr_half;
    real rd_half;

    logic wr_clk = 0;
    logic rd_clk = 0;
    logic wr_rst_n = 0;
    logic rd_rst_n = 0;
    logic wr_en;
    logic [31:0] wr_data;
    logic wr_full;
    assign wr_full = wr_count[4];
    logic [4:0] wr_count;
    logic rd_en;
    logic [31:0] rd_data;
    logic rd_empty;

    async_fifo dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_clear (!wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_count (wr_count),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_clear (!rd_rst_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty)
    );

    logic [31:0] expected [$];
    int sent = 0;
    int received = 0;
    int errors = 0;
    int wr_busy_percent;
    int rd_busy_percent;
    int max_count = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        wr_half = 1.0 + ($urandom % 4000) / 100.0;
        rd_half = 1.0 + ($urandom % 4000) / 100.0;
        wr_busy_percent = 20 + $urandom % 81;
        rd_busy_percent = 20 + $urandom % 81;
        $display("seed %0d: write half period %0.2f ns, read %0.2f ns, busy %0d%% and %0d%%",
                 seed, wr_half, rd_half, wr_busy_percent, rd_busy_percent);
    end

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    initial begin
        #100;
        @(negedge wr_clk) wr_rst_n = 1;
        @(negedge rd_clk) rd_rst_n = 1;
    end

    // writer
    always @(negedge wr_clk) begin
        wr_en <= 0;
        if (wr_rst_n && sent < words_to_send && !wr_full && ($urandom % 100) < wr_busy_percent) begin
            wr_en <= 1;
            wr_data <= $urandom;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_en) begin
            if (wr_full) begin
                $error("write while full");
            end
            expected.push_back(wr_data);
            sent++;
        end
        if (wr_count > 16) begin
            $error("write count %0d", wr_count);
        end
        if (wr_count > max_count) begin
            max_count = wr_count;
        end
    end

    // reader
    always @(negedge rd_clk) begin
        rd_en <= rd_rst_n && !rd_empty && ($urandom % 100) < rd_busy_percent;
    end

    always @(posedge rd_clk) begin
        if (rd_en && !rd_empty) begin
            if (expected.size() == 0) begin
                $error("read from an empty FIFO");
                errors++;
            end else begin
                if (rd_data !== expected[0]) begin
                    $error("word %0d: read %h, expected %h", received, rd_data, expected[0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
            received++;
        end
    end

    initial begin
        wait (received == words_to_send);
        #500;
        if (!rd_empty) begin
            $error("FIFO not empty at the end");
            errors++;
        end
        $display("sent %0d, received %0d, highest count %0d", sent, received, max_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
