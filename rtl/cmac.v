// Pipelined 24x16 complex multiply-accumulate. Stage 1 forms the partial
// products of each real product against the two bytes of b, stage 2 adds them
// into the complex product, and stage 3 adds the product into the
// accumulator. Splitting b at bit 8 keeps each stage to one short multiply or
// one carry chain at 10 ns. With ACCUMULATE = 0 the third stage is left out
// and the accumulator outputs are 0.
module cmac #(
    parameter ACCUMULATE = 1
) (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [23:0] a_re,
    input  wire signed [23:0] a_im,
    input  wire signed [15:0] b_re,
    input  wire signed [15:0] b_im,
    input  wire               conj_b,
    input  wire               acc_clear,
    output reg  signed [40:0] prod_re,
    output reg  signed [40:0] prod_im,
    output wire signed [47:0] acc_re,
    output wire signed [47:0] acc_im
);

    // operand conditioning
    wire signed [16:0] b_im_used = conj_b ? -$signed({b_im[15], b_im}) : {b_im[15], b_im};
    wire signed [8:0] b_re_high = {b_re[15], b_re[15:8]};
    wire signed [8:0] b_re_low = {1'b0, b_re[7:0]};
    wire signed [9:0] b_im_high = {b_im_used[16], b_im_used[16:8]};
    wire signed [8:0] b_im_low = {1'b0, b_im_used[7:0]};

    // stage 1: partial products
    reg signed [32:0] rr_high;
    reg signed [32:0] rr_low;
    reg signed [33:0] ii_high;
    reg signed [32:0] ii_low;
    reg signed [33:0] ri_high;
    reg signed [32:0] ri_low;
    reg signed [32:0] ir_high;
    reg signed [32:0] ir_low;

    always @(posedge clk) begin
        if (enable) begin
            rr_high <= a_re * b_re_high;
            rr_low <= a_re * b_re_low;
            ii_high <= a_im * b_im_high;
            ii_low <= a_im * b_im_low;
            ri_high <= a_re * b_im_high;
            ri_low <= a_re * b_im_low;
            ir_high <= a_im * b_re_high;
            ir_low <= a_im * b_re_low;
        end
    end

    // stage 2: complex product
    wire signed [41:0] rr = ($signed(rr_high) <<< 8) + rr_low;
    wire signed [41:0] ii = ($signed(ii_high) <<< 8) + ii_low;
    wire signed [41:0] ri = ($signed(ri_high) <<< 8) + ri_low;
    wire signed [41:0] ir = ($signed(ir_high) <<< 8) + ir_low;

    always @(posedge clk) begin
        if (enable) begin
            prod_re <= rr - ii;
            prod_im <= ri + ir;
        end
    end

    // stage 3: accumulate
    generate
        if (ACCUMULATE != 0) begin : accumulate
            reg clear_1;
            reg clear_2;
            reg signed [47:0] sum_re;
            reg signed [47:0] sum_im;

            always @(posedge clk) begin
                if (enable) begin
                    clear_1 <= acc_clear;
                    clear_2 <= clear_1;
                    sum_re <= (clear_2 ? 48'sd0 : sum_re) + prod_re;
                    sum_im <= (clear_2 ? 48'sd0 : sum_im) + prod_im;
                end
            end

            assign acc_re = sum_re;
            assign acc_im = sum_im;
        end else begin : product_only
            assign acc_re = 48'sd0;
            assign acc_im = 48'sd0;
        end
    endgenerate

endmodule
