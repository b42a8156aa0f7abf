// Band dispatcher between the shared memories and the lanes. Once the
// filterbank reports a band's spectra written, we read its four spectra, eight
// fixed-beam weights and three steering vectors in four cycles into a holding
// register, which is the lanes' input bus, and offer it to lane b mod LANES.
// Lane outputs are taken in turn into one register towards the pack.
module lane_dispatch #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  start,
    input  wire [6:0]            bands_ready,
    output reg                   busy,
    output reg                   spec_p1_en,
    output reg  [8:0]            spec_p1_addr,
    input  wire [31:0]           spec_p1_rdata,
    output reg                   fbw_p0_en,
    output reg  [8:0]            fbw_p0_addr,
    input  wire [31:0]           fbw_p0_rdata,
    output reg                   fbw_p1_en,
    output reg  [8:0]            fbw_p1_addr,
    input  wire [31:0]           fbw_p1_rdata,
    output reg                   ola_p1_en,
    output reg  [8:0]            ola_p1_addr,
    input  wire [31:0]           ola_p1_rdata,
    output wire [LANES-1:0]      lane_in_valid,
    input  wire [LANES-1:0]      lane_in_ready,
    output reg  [5:0]            lane_in_band,
    output reg  [127:0]          lane_in_spec,
    output reg  [255:0]          lane_in_fbw,
    output reg  [95:0]           lane_in_steer,
    input  wire [LANES-1:0]      lane_out_valid,
    output wire [LANES-1:0]      lane_out_ready,
    input  wire [6*LANES-1:0]    lane_out_band,
    input  wire [48*LANES-1:0]   lane_out_left,
    input  wire [48*LANES-1:0]   lane_out_right,
    output reg                   pack_valid,
    input  wire                  pack_ready,
    output reg  [5:0]            pack_band,
    output reg  [47:0]           pack_left,
    output reg  [47:0]           pack_right
);

    localparam LANE_BITS = (LANES > 2) ? 2 : 1;

    // fetch sequence: request group 1 to 4 on the ports, capture one cycle later
    reg  [6:0] next_band;
    reg  [6:0] pack_count;
    reg  [2:0] request_group;
    reg  [2:0] capture_group;
    reg        holding;
    wire [LANES-1:0] target = {{(LANES-1){1'b0}}, 1'b1} << lane_in_band[LANE_BITS-1:0];
    wire       taken = |(lane_in_valid & lane_in_ready);
    wire       fetch = busy && !holding && request_group == 3'd0 && capture_group == 3'd0 && next_band < 7'd64 && next_band < bands_ready;
    wire [2:0] group_next = fetch ? 3'd1 : (request_group == 3'd0 || request_group == 3'd4) ? 3'd0 : request_group + 3'd1;
    wire [1:0] group_index = group_next[1:0] - 2'd1;
    wire [5:0] fetch_band = fetch ? next_band[5:0] : lane_in_band;

    assign lane_in_valid = holding ? target : {LANES{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            next_band <= 7'd0;
            request_group <= 3'd0;
            capture_group <= 3'd0;
            holding <= 1'b0;
            lane_in_band <= 6'd0;
            spec_p1_en <= 1'b0;
            fbw_p0_en <= 1'b0;
            fbw_p1_en <= 1'b0;
            ola_p1_en <= 1'b0;
        end else begin
            request_group <= group_next;
            capture_group <= request_group;
            spec_p1_en <= (group_next != 3'd0);
            fbw_p0_en <= (group_next != 3'd0);
            fbw_p1_en <= (group_next != 3'd0);
            ola_p1_en <= (group_next != 3'd0) && (group_next != 3'd4);
            if (start) begin
                next_band <= 7'd0;
            end else if (fetch) begin
                next_band <= next_band + 7'd1;
                lane_in_band <= next_band[5:0];
            end
            if (capture_group == 3'd4) begin
                holding <= 1'b1;
            end else if (taken) begin
                holding <= 1'b0;
            end
            if (start) begin
                busy <= 1'b1;
            end else if (pack_valid && pack_ready && pack_count == 7'd63) begin
                busy <= 1'b0;
            end
        end
    end

    // read addresses: X_m at 64m + b, W_e,m at 256e + 64m + b (two a cycle), A_j at 256 + 64j + b
    always @(posedge clk) begin
        spec_p1_addr <= {1'b0, group_index, fetch_band};
        fbw_p0_addr <= {group_index[1], group_index[0], 1'b0, fetch_band};
        fbw_p1_addr <= {group_index[1], group_index[0], 1'b1, fetch_band};
        ola_p1_addr <= {1'b1, group_index, fetch_band};
    end

    // captures into the lanes' bus
    wire [1:0] capture_index = capture_group[1:0] - 2'd1;

    // Each group is written through constant part-selects. Yosys's slang front
    // end read two variable part-selects of one vector in one block as writes
    // of the whole vector, which lost the first fixed-beam word of each pair.
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : capture
            always @(posedge clk) begin
                if (capture_group != 3'd0 && capture_index == group) begin
                    lane_in_spec[32*group +: 32] <= spec_p1_rdata;
                    lane_in_fbw[64*group +: 32] <= fbw_p0_rdata;
                    lane_in_fbw[64*group+32 +: 32] <= fbw_p1_rdata;
                end
            end
        end
        for (group = 0; group < 3; group = group + 1) begin : capture_steer
            always @(posedge clk) begin
                if (capture_group != 3'd0 && capture_index == group) begin
                    lane_in_steer[32*group +: 32] <= ola_p1_rdata;
                end
            end
        end
    endgenerate

    // lane outputs, taken in turn while the pack register is free
    reg  [LANE_BITS-1:0] turn;
    reg  [LANES-1:0]     grant;
    reg  [LANE_BITS-1:0] granted;
    integer              offset;
    integer              candidate;

    always @* begin
        grant = {LANES{1'b0}};
        granted = turn;
        for (offset = LANES - 1; offset >= 0; offset = offset - 1) begin
            candidate = ({{(32-LANE_BITS){1'b0}}, turn} + offset) % LANES;
            if (lane_out_valid[candidate]) begin
                grant = {{(LANES-1){1'b0}}, 1'b1} << candidate;
                granted = candidate[LANE_BITS-1:0];
            end
        end
        if (pack_valid) begin
            grant = {LANES{1'b0}};
        end
    end

    assign lane_out_ready = grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_valid <= 1'b0;
            pack_count <= 7'd0;
            turn <= {LANE_BITS{1'b0}};
        end else begin
            if (start) begin
                pack_count <= 7'd0;
            end else if (pack_valid && pack_ready) begin
                pack_count <= pack_count + 7'd1;
            end
            if (pack_valid && pack_ready) begin
                pack_valid <= 1'b0;
            end else if (|grant) begin
                pack_valid <= 1'b1;
                turn <= granted + {{(LANE_BITS-1){1'b0}}, 1'b1};
            end
        end
    end

    always @(posedge clk) begin
        if (|grant) begin
            pack_band <= lane_out_band[6*granted +: 6];
            pack_left <= lane_out_left[48*granted +: 48];
            pack_right <= lane_out_right[48*granted +: 48];
        end
    end

endmodule
