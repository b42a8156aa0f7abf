// Brings a toggle from the other clock domain into this one as a pulse. Two
// delay stages behind the synchronizer hold a change back until the link
// reset, which comes through a synchronizer of the same depth, has had time
// to assert, so a reset of the other domain never counts as an event.
module event_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire link_rst_n,
    input  wire toggle,
    output wire pulse
);

    wire toggle_sync;

    sync_cell u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_sync)
    );

    reg delay_1;
    reg delay_2;
    reg delay_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_1 <= 1'b0;
            delay_2 <= 1'b0;
            delay_3 <= 1'b0;
        end else begin
            delay_1 <= toggle_sync;
            delay_2 <= delay_1;
            delay_3 <= delay_2;
        end
    end

    assign pulse = link_rst_n & (delay_2 ^ delay_3);

endmodule
