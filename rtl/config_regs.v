// Control and status registers of the core, with the effective values that
// the lanes use
module config_regs #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [3:0]  reg_address,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    input  wire        packet_error,
    input  wire        rx_cut_event,
    input  wire        tx_cut_event,
    input  wire [31:0] hop_count,
    input  wire [15:0] hop_cycles,

    output wire        cfg_adapt,
    output wire [13:0] cfg_step,
    output wire [31:0] cfg_regularization,
    output wire [7:0]  cfg_ratio,
    output wire [7:0]  cfg_freeze,
    output wire [2:0]  cfg_presence_shift,
    output wire [3:0]  cfg_noise_shift,
    output wire [31:0] cfg_floor,
    output wire [7:0]  cfg_pmax
);

    localparam [31:0] IDENTITY = 32'h4246_0001 | (LANES << 8);

    localparam ADDRESS_CONTROL = 4'h1;
    localparam ADDRESS_STEP = 4'h2;
    localparam ADDRESS_REGULARIZATION = 4'h3;
    localparam ADDRESS_RATIO = 4'h4;
    localparam ADDRESS_FREEZE = 4'h5;
    localparam ADDRESS_PRESENCE_SHIFT = 4'h6;
    localparam ADDRESS_NOISE_SHIFT = 4'h7;
    localparam ADDRESS_FLOOR = 4'h8;
    localparam ADDRESS_PMAX = 4'h9;
    localparam ADDRESS_PACKET_ERRORS = 4'hC;
    localparam ADDRESS_FRAMING_ERRORS = 4'hD;

    reg        control;
    reg [13:0] step_size;
    reg [31:0] regularization;
    reg [7:0]  presence_ratio;
    reg [7:0]  presence_freeze;
    reg [2:0]  presence_smoothing;
    reg [3:0]  noise_smoothing;
    reg [31:0] noise_floor;
    reg [7:0]  noise_pmax;
    reg [15:0] packet_errors;
    reg [15:0] framing_errors;

    // settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 1'b1;
            step_size <= 14'h1000;
            regularization <= 32'h0001_0000;
            presence_ratio <= 8'h40;
            presence_freeze <= 8'h80;
            presence_smoothing <= 3'd2;
            noise_smoothing <= 4'd3;
            noise_floor <= 32'd1;
            noise_pmax <= 8'hC0;
        end else if (reg_write) begin
            case (reg_address)
                ADDRESS_CONTROL: control <= reg_wdata[0];
                ADDRESS_STEP: step_size <= reg_wdata[13:0];
                ADDRESS_REGULARIZATION: regularization <= reg_wdata;
                ADDRESS_RATIO: presence_ratio <= reg_wdata[7:0];
                ADDRESS_FREEZE: presence_freeze <= reg_wdata[7:0];
                ADDRESS_PRESENCE_SHIFT: presence_smoothing <= reg_wdata[2:0];
                ADDRESS_NOISE_SHIFT: noise_smoothing <= reg_wdata[3:0];
                ADDRESS_FLOOR: noise_floor <= reg_wdata;
                ADDRESS_PMAX: noise_pmax <= reg_wdata[7:0];
                default: ;
            endcase
        end
    end

    // error counters, cleared by a write and held at 0xFFFF
    wire [16:0] packet_errors_next = {1'b0, packet_errors} + {16'd0, packet_error};
    wire [16:0] framing_errors_next = {1'b0, framing_errors} + {16'd0, rx_cut_event} + {16'd0, tx_cut_event};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_errors <= 16'd0;
            framing_errors <= 16'd0;
        end else begin
            if (reg_write && reg_address == ADDRESS_PACKET_ERRORS) begin
                packet_errors <= 16'd0;
            end else if (packet_errors_next[16]) begin
                packet_errors <= 16'hFFFF;
            end else begin
                packet_errors <= packet_errors_next[15:0];
            end
            if (reg_write && reg_address == ADDRESS_FRAMING_ERRORS) begin
                framing_errors <= 16'd0;
            end else if (framing_errors_next[16]) begin
                framing_errors <= 16'hFFFF;
            end else begin
                framing_errors <= framing_errors_next[15:0];
            end
        end
    end

    // read port, data in the cycle after the request like a macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (reg_read) begin
            case (reg_address)
                4'h0: reg_rdata <= IDENTITY;
                ADDRESS_CONTROL: reg_rdata <= {31'd0, control};
                ADDRESS_STEP: reg_rdata <= {18'd0, step_size};
                ADDRESS_REGULARIZATION: reg_rdata <= regularization;
                ADDRESS_RATIO: reg_rdata <= {24'd0, presence_ratio};
                ADDRESS_FREEZE: reg_rdata <= {24'd0, presence_freeze};
                ADDRESS_PRESENCE_SHIFT: reg_rdata <= {29'd0, presence_smoothing};
                ADDRESS_NOISE_SHIFT: reg_rdata <= {28'd0, noise_smoothing};
                ADDRESS_FLOOR: reg_rdata <= noise_floor;
                ADDRESS_PMAX: reg_rdata <= {24'd0, noise_pmax};
                4'hA: reg_rdata <= hop_count;
                4'hB: reg_rdata <= {16'd0, hop_cycles};
                ADDRESS_PACKET_ERRORS: reg_rdata <= {16'd0, packet_errors};
                ADDRESS_FRAMING_ERRORS: reg_rdata <= {16'd0, framing_errors};
                default: reg_rdata <= 32'd0;
            endcase
        end
    end

    // effective values
    assign cfg_adapt = control;
    assign cfg_step = step_size;
    assign cfg_regularization = (regularization == 32'd0) ? 32'd1 : regularization;
    assign cfg_ratio = presence_ratio;
    assign cfg_freeze = presence_freeze;
    assign cfg_presence_shift = (presence_smoothing == 3'd0) ? 3'd1 : presence_smoothing;
    assign cfg_noise_shift = noise_smoothing;
    assign cfg_floor = (noise_floor == 32'd0) ? 32'd1 : noise_floor;
    assign cfg_pmax = noise_pmax;

endmodule
