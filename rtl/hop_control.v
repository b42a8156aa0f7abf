// Hop sequencing, the memory sweep after a core reset and the clock-gate
// enables. A hop starts when the command unit has written all its samples and
// is complete once the filterbank is done, its output packet has left the
// command unit and every lane is idle. Only then may the command unit take the
// next packet, which keeps back-to-back hops from stacking up.
module hop_control #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             link_rst_n,

    input  wire             hop_request,
    input  wire             fb_busy,
    input  wire             fb_done,
    input  wire             fb_out_valid,
    input  wire             dispatch_busy,
    input  wire [LANES-1:0] lanes_idle,
    input  wire             output_busy,
    input  wire             command_busy,
    input  wire             command_sweep,
    input  wire [LANES-1:0] command_lane_access,
    input  wire             rx_not_empty,
    input  wire             cut_event,

    output reg              hop_start,
    output wire             hop_idle,
    output reg  [31:0]      hop_count,
    output reg  [15:0]      hop_cycles,
    output wire [1:0]       slot,
    output wire [7:0]       hist_base,
    output wire [6:0]       ola_base,

    output reg              sweep_active,
    output reg  [8:0]       sweep_address,
    output reg              link_ready,

    output wire             root_enable,
    output wire             engine_enable,
    output wire             command_enable,
    output wire [LANES-1:0] lane_enable
);

    // hop phases
    reg        hop_running;
    reg        fb_finished;
    reg [15:0] cycle_count;

    wire hop_complete = hop_running & fb_finished & ~output_busy & ~dispatch_busy & (&lanes_idle);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hop_start <= 1'b0;
            hop_running <= 1'b0;
            fb_finished <= 1'b0;
            hop_count <= 32'd0;
        end else begin
            hop_start <= hop_request & ~hop_running;
            if (hop_request && !hop_running) begin
                hop_running <= 1'b1;
            end else if (hop_complete) begin
                hop_running <= 1'b0;
            end
            if (hop_complete) begin
                fb_finished <= 1'b0;
            end else if (hop_running && fb_done) begin
                fb_finished <= 1'b1;
            end
            if (hop_complete) begin
                hop_count <= hop_count + 32'd1;
            end
        end
    end

    assign hop_idle = ~hop_running;
    assign slot = hop_count[1:0];
    assign hist_base = {hop_count[3:0] + 4'd1, 4'd0};
    assign ola_base = {hop_count[2:0], 4'd0};

    // cycles from the start pulse to the filterbank's done, held at 0xFFFF
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
            hop_cycles <= 16'd0;
        end else begin
            if (hop_start) begin
                cycle_count <= 16'd1;
            end else if (hop_running && !fb_finished && cycle_count != 16'hFFFF) begin
                cycle_count <= cycle_count + 16'd1;
            end
            if (hop_running && !fb_finished && fb_done) begin
                hop_cycles <= cycle_count;
            end
        end
    end

    // memory sweep after a core reset
    reg sweep_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_address <= 9'd0;
            sweep_finished <= 1'b0;
        end else begin
            if (sweep_active) begin
                sweep_address <= sweep_address + 9'd1;
            end
            if (sweep_active && sweep_address == 9'd511) begin
                sweep_active <= 1'b0;
            end
            sweep_finished <= ~sweep_active & ~command_sweep;
        end
    end

    // tells the audio side that the core takes packets again
    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_ready <= 1'b0;
        end else begin
            link_ready <= sweep_finished;
        end
    end

    // Clock-gate enables. Every gate is open during the own reset, so that
    // registers cleared on a clock edge, such as the FIFO pointers, see one.
    // The link reset also keeps the command clock running for the tx FIFO.
    wire in_reset = ~rst_n;

    assign engine_enable = in_reset | hop_running | fb_busy;
    assign command_enable = in_reset | command_busy | sweep_active | (rx_not_empty & hop_idle) | fb_out_valid | ~link_ready;
    assign lane_enable = {LANES{in_reset | hop_running | sweep_active | command_sweep}} | command_lane_access | ~lanes_idle;
    assign root_enable = command_enable | hop_running | hop_request | ~link_ready | cut_event | (|lane_enable) | rx_not_empty;

endmodule
