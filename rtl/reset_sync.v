// Reset synchronizer: asynchronous assertion, release after two flip-flops
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // scan controls the reset from the pin
    assign rst_n_out = test_mode ? rst_n : stage_2;

endmodule
