// Step-size divider of the lane, g = floor((step << 24) / divisor). The
// divisor comes normalized to [2^23, 2^24), so the quotient has 15 bits and a
// fixed number of digits. Each cycle forms one digit of RADIX (2 or 4) by
// restoring recurrence: all trial subtractions of the shifted remainder run in
// parallel and the largest nonnegative one is kept, one carry chain a cycle.
module divider #(
    parameter RADIX = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [13:0] step,
    input  wire [23:0] divisor,
    output wire [14:0] quotient,
    output reg         done
);

    localparam DIGIT_BITS = (RADIX == 4) ? 2 : 1;
    localparam DIGITS = (15 + DIGIT_BITS - 1) / DIGIT_BITS;
    localparam PRESHIFT = 24 - DIGIT_BITS * DIGITS;
    localparam QUOTIENT_BITS = DIGIT_BITS * DIGITS;

    // control
    reg [3:0] count;
    wire running = (count != 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= (count == 4'd1);
            if (start) begin
                count <= DIGITS;
            end else if (running) begin
                count <= count - 4'd1;
            end
        end
    end

    // operands
    reg [23:0] divisor_held;
    reg [25:0] divisor_triple;
    reg [23:0] remainder;
    reg [QUOTIENT_BITS-1:0] digits;

    wire [26:0] shifted = {{(3-DIGIT_BITS){1'b0}}, remainder, {DIGIT_BITS{1'b0}}};
    wire [27:0] trial_one = {1'b0, shifted} - {4'd0, divisor_held};
    wire [27:0] trial_two = {1'b0, shifted} - {3'd0, divisor_held, 1'b0};
    wire [27:0] trial_three = {1'b0, shifted} - {2'd0, divisor_triple};

    // digit select
    reg [1:0] digit;
    reg [23:0] remainder_next;

    always @* begin
        if (RADIX == 4 && !trial_three[27]) begin
            digit = 2'd3;
            remainder_next = trial_three[23:0];
        end else if (RADIX == 4 && !trial_two[27]) begin
            digit = 2'd2;
            remainder_next = trial_two[23:0];
        end else if (!trial_one[27]) begin
            digit = 2'd1;
            remainder_next = trial_one[23:0];
        end else begin
            digit = 2'd0;
            remainder_next = shifted[23:0];
        end
    end

    always @(posedge clk) begin
        if (start) begin
            divisor_held <= divisor;
            divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
            remainder <= {10'd0, step} << PRESHIFT;
            digits <= {QUOTIENT_BITS{1'b0}};
        end else if (running) begin
            remainder <= remainder_next;
            digits <= {digits[QUOTIENT_BITS-DIGIT_BITS-1:0], digit[DIGIT_BITS-1:0]};
        end
    end

    assign quotient = digits[14:0];

endmodule
