// Step divider against floor division, at radix 2 and 4
module lane_divider_tb;
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start = 1'b0;
    reg [13:0] step = 14'd0;
    reg [23:0] divisor = 24'h800000;
    wire [14:0] quotient_2;
    wire [14:0] quotient_4;
    wire done_2;
    wire done_4;
    integer errors = 0;
    integer cases = 0;
    integer index;
    reg [37:0] dividend;
    reg [14:0] expected;

    always #5 clk = ~clk;

    divider #(.RADIX(2)) u_radix_2 (.clk(clk), .rst_n(rst_n), .start(start), .step(step), .divisor(divisor), .quotient(quotient_2), .done(done_2));
    divider #(.RADIX(4)) u_radix_4 (.clk(clk), .rst_n(rst_n), .start(start), .step(step), .divisor(divisor), .quotient(quotient_4), .done(done_4));

    task check(input [13:0] step_value, input [23:0] divisor_value);
        begin
            @(negedge clk);
            step = step_value;
            divisor = divisor_value;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            step = ~step_value;
            divisor = ~divisor_value;
            dividend = {step_value, 24'd0};
            expected = dividend / divisor_value;
            while (!done_2) begin
                if (done_4 && quotient_4 !== expected) begin
                    errors = errors + 1;
                    $display("radix 4: %0d / %0d gave %0d, expected %0d", dividend, divisor_value, quotient_4, expected);
                end
                @(negedge clk);
            end
            if (quotient_2 !== expected || quotient_4 !== expected) begin
                errors = errors + 1;
                $display("%0d / %0d gave %0d and %0d, expected %0d", dividend, divisor_value, quotient_2, quotient_4, expected);
            end
            cases = cases + 1;
        end
    endtask

    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (index = 0; index < 64; index = index + 1) begin
            check(index[13:0], 24'h800000 + index[23:0]);
            check(14'h3fff - index[13:0], 24'h800000 + index[23:0]);
            check(index[13:0], 24'hffffff - index[23:0]);
            check(14'h3fff - index[13:0], 24'hffffff - index[23:0]);
        end
        for (index = 0; index < 4000; index = index + 1) begin
            check($urandom, {1'b1, 23'($urandom)});
        end
        if (errors == 0) begin
            $display("divider: %0d cases at radix 2 and 4", cases);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d of %0d", errors, cases);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end
endmodule
