// Packet parser and builder of the core. The parser takes one packet at a
// time out of the rx FIFO, and only between hops: it writes hop samples into
// the history rings, executes writes and reads on registers, shared memories
// and lane banks, and answers reads through a three-stage pipeline that never
// issues a read without room for its word in the tx FIFO. The builder sends
// each hop's output packet from the filterbank's samples. A link reset clears
// the parser, while the builder keeps taking samples and drops what it cannot
// send, so the hop still completes.
module command_unit #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                link_rst_n,

    input  wire                rx_empty,
    input  wire [31:0]         rx_data,
    output wire                rx_read,
    input  wire [4:0]          tx_count,
    output wire                tx_write,
    output wire [31:0]         tx_data,

    input  wire                hop_idle,
    input  wire [8:0]          hop_number,
    output reg                 hop_request,
    input  wire                sweep_active,
    input  wire [8:0]          sweep_address,

    output reg  [5:0]          mem_en,
    output reg                 mem_we,
    output reg  [8:0]          mem_addr,
    output reg  [31:0]         mem_wdata,
    input  wire [191:0]        mem_rdata,

    output reg  [LANES-1:0]    host_en,
    output reg                 host_we,
    output reg  [1:0]          host_bank,
    output reg  [8:0]          host_addr,
    output reg  [31:0]         host_wdata,
    output reg                 host_sweep,
    input  wire [32*LANES-1:0] host_rdata,

    output reg                 reg_write,
    output reg                 reg_read,
    output reg  [3:0]          reg_address,
    output reg  [31:0]         reg_wdata,
    input  wire [31:0]         reg_rdata,

    output reg                 packet_error,

    input  wire                out_valid,
    output wire                out_ready,
    input  wire [23:0]         out_sample,

    output wire                busy,
    output wire                output_busy,
    output wire [LANES-1:0]    lane_access
);

    localparam BANK_SHIFT = (LANES == 2) ? 2 : 1;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_HOP = 3'd1;
    localparam [2:0] STATE_WRITE = 3'd2;
    localparam [2:0] STATE_READ = 3'd3;
    localparam [2:0] STATE_DROP = 3'd4;

    localparam [3:0] KIND_HOP = 4'd1;
    localparam [3:0] KIND_WRITE = 4'd2;
    localparam [3:0] KIND_READ = 4'd3;
    localparam [3:0] KIND_OUTPUT = 4'd8;
    localparam [3:0] KIND_RESPONSE = 4'd9;

    // header fields
    wire [3:0] head_kind = rx_data[31:28];
    wire [3:0] head_space = rx_data[27:24];
    wire [8:0] head_address = rx_data[23:15];
    wire [7:0] head_length = rx_data[7:0];
    wire [9:0] head_end = {1'b0, head_address} + {2'd0, head_length};
    wire       head_in_range = (head_space == 4'd0) ? (head_end <= 10'd16) : (head_end <= 10'd512);
    wire       head_access_ok = (head_space != 4'd7) & head_in_range;
    wire       head_hop_ok = (head_kind == KIND_HOP) & (head_length == 8'd64);
    wire       head_write_ok = (head_kind == KIND_WRITE) & head_access_ok;
    wire       head_read_ok = (head_kind == KIND_READ) & head_access_ok;

    // parser state, cleared by the link reset
    reg [2:0]  state;
    reg [7:0]  remaining;
    reg [8:0]  address;
    reg [3:0]  space;
    reg [5:0]  sample_index;
    reg        header_sent;
    reg [31:0] response_header;

    wire [2:0] bank_number = space[2:0];
    wire [2:0] target_lane = bank_number >> BANK_SHIFT;
    wire [1:0] target_bank = (LANES == 2) ? bank_number[1:0] : {1'b0, bank_number[0]};
    wire       target_is_lane = space[3];

    wire output_active;

    wire idle_take = (state == STATE_IDLE) & ~rx_empty & hop_idle & ~sweep_active & ~output_active;
    wire word_take = ((state == STATE_HOP) | (state == STATE_WRITE) | (state == STATE_DROP)) & ~rx_empty;

    assign rx_read = idle_take | word_take;

    // read pipeline: request, data from the target, word into the tx FIFO
    reg        request_valid;
    reg        request_header;
    reg [3:0]  request_space;
    reg        capture_valid;
    reg        capture_header;
    reg [3:0]  capture_space;
    reg        settle_valid;
    reg        settle_header;
    reg [3:0]  settle_space;
    reg        write_valid;
    reg        write_header;
    reg [31:0] write_word;

    wire [5:0] tx_committed = {1'b0, tx_count} + {5'd0, request_valid} + {5'd0, capture_valid} + {5'd0, settle_valid} + {5'd0, write_valid};
    wire       tx_room = (tx_committed < 6'd16);
    wire       read_issue = (state == STATE_READ) & tx_room;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            state <= STATE_IDLE;
            remaining <= 8'd0;
            address <= 9'd0;
            space <= 4'd0;
            sample_index <= 6'd0;
            header_sent <= 1'b0;
            response_header <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (idle_take) begin
                        remaining <= head_length;
                        address <= head_address;
                        space <= head_space;
                        sample_index <= 6'd0;
                        header_sent <= 1'b0;
                        response_header <= {KIND_RESPONSE, head_space, head_address, 7'd0, head_length};
                        if (head_hop_ok) begin
                            state <= STATE_HOP;
                        end else if (head_write_ok) begin
                            state <= (head_length == 8'd0) ? STATE_IDLE : STATE_WRITE;
                        end else if (head_read_ok) begin
                            state <= STATE_READ;
                        end else if (head_kind != KIND_READ && head_length != 8'd0) begin
                            state <= STATE_DROP;
                        end
                    end
                end
                STATE_HOP: begin
                    if (word_take) begin
                        sample_index <= sample_index + 6'd1;
                        if (sample_index == 6'd63) begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                STATE_WRITE, STATE_DROP: begin
                    if (word_take) begin
                        address <= address + 9'd1;
                        remaining <= remaining - 8'd1;
                        if (remaining == 8'd1) begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                STATE_READ: begin
                    if (read_issue) begin
                        if (!header_sent) begin
                            header_sent <= 1'b1;
                            if (remaining == 8'd0) begin
                                state <= STATE_IDLE;
                            end
                        end else begin
                            address <= address + 9'd1;
                            remaining <= remaining - 8'd1;
                            if (remaining == 8'd1) begin
                                state <= STATE_IDLE;
                            end
                        end
                    end
                end
                default: state <= STATE_IDLE;
            endcase
        end
    end

    // rejects
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_error <= 1'b0;
        end else begin
            packet_error <= idle_take & ~head_hop_ok & ~head_write_ok & ~head_read_ok;
        end
    end

    // access requests, one per cycle, all from registers
    wire       hop_write = (state == STATE_HOP) & word_take;
    wire       data_write = (state == STATE_WRITE) & word_take;
    wire       data_read = read_issue & header_sent;
    wire       target_access = data_write | data_read;
    wire [8:0] hop_address = {sample_index[1], hop_number[3:0], sample_index[5:2]};
    wire [31:0] hop_word = {{8{rx_data[23]}}, rx_data[23:0]};

    integer lane_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 6'd0;
            mem_we <= 1'b0;
            mem_addr <= 9'd0;
            mem_wdata <= 32'd0;
            host_en <= {LANES{1'b0}};
            host_we <= 1'b0;
            host_bank <= 2'd0;
            host_addr <= 9'd0;
            host_wdata <= 32'd0;
            host_sweep <= 1'b0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            reg_address <= 4'd0;
            reg_wdata <= 32'd0;
            hop_request <= 1'b0;
        end else begin
            mem_en <= 6'd0;
            host_en <= {LANES{1'b0}};
            host_sweep <= 1'b0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            hop_request <= hop_write & (sample_index == 6'd63);
            if (sweep_active) begin
                mem_en <= 6'b111111;
                mem_we <= 1'b1;
                mem_addr <= sweep_address;
                mem_wdata <= 32'd0;
                host_en <= {LANES{1'b1}};
                host_we <= 1'b1;
                host_bank <= 2'd0;
                host_addr <= sweep_address;
                host_wdata <= 32'd0;
                host_sweep <= 1'b1;
            end else if (hop_write) begin
                mem_en <= sample_index[0] ? 6'b000010 : 6'b000001;
                mem_we <= 1'b1;
                mem_addr <= hop_address;
                mem_wdata <= hop_word;
            end else if (target_access) begin
                if (space == 4'd0) begin
                    reg_write <= data_write;
                    reg_read <= data_read;
                    reg_address <= address[3:0];
                    reg_wdata <= rx_data;
                end else if (target_is_lane) begin
                    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                        host_en[lane_index] <= (target_lane == lane_index[2:0]);
                    end
                    host_we <= data_write;
                    host_bank <= target_bank;
                    host_addr <= address;
                    host_wdata <= rx_data;
                end else begin
                    mem_en <= 6'b000001 << (space - 4'd1);
                    mem_we <= data_write;
                    mem_addr <= address;
                    mem_wdata <= rx_data;
                end
            end
        end
    end

    // read data and headers into the tx stage
    reg [31:0] read_word;
    reg [31:0] builder_word;
    reg        builder_write;
    reg        builder_header;

    wire [2:0] capture_lane = settle_space[2:0] >> BANK_SHIFT;
    reg [31:0] lane_word;
    integer    read_lane;

    always @(*) begin
        lane_word = 32'd0;
        for (read_lane = 0; read_lane < LANES; read_lane = read_lane + 1) begin
            if (capture_lane == read_lane[2:0]) begin
                lane_word = host_rdata[32*read_lane +: 32];
            end
        end
    end

    always @(*) begin
        case (settle_space)
            4'd0: read_word = reg_rdata;
            4'd1: read_word = mem_rdata[31:0];
            4'd2: read_word = mem_rdata[63:32];
            4'd3: read_word = mem_rdata[95:64];
            4'd4: read_word = mem_rdata[127:96];
            4'd5: read_word = mem_rdata[159:128];
            4'd6: read_word = mem_rdata[191:160];
            default: read_word = lane_word;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_header <= 1'b0;
            request_space <= 4'd0;
            capture_valid <= 1'b0;
            capture_header <= 1'b0;
            capture_space <= 4'd0;
            settle_valid <= 1'b0;
            settle_header <= 1'b0;
            settle_space <= 4'd0;
            write_valid <= 1'b0;
            write_header <= 1'b0;
            write_word <= 32'd0;
        end else begin
            request_valid <= read_issue;
            request_header <= ~header_sent;
            request_space <= space;
            capture_valid <= request_valid;
            capture_header <= request_header;
            capture_space <= request_space;
            settle_valid <= capture_valid;
            settle_header <= capture_header;
            settle_space <= capture_space;
            write_valid <= settle_valid | builder_write;
            if (settle_valid) begin
                write_header <= settle_header;
                write_word <= settle_header ? response_header : read_word;
            end else if (builder_write) begin
                write_header <= builder_header;
                write_word <= builder_word;
            end
        end
    end

    // output packet builder, kept through a link reset
    reg       builder_samples;
    reg [4:0] builder_count;

    wire builder_room = ({1'b0, tx_count} + {5'd0, write_valid}) < 6'd16;

    assign out_ready = builder_samples & builder_room;
    assign output_active = builder_samples | request_valid | capture_valid | settle_valid;

    wire sample_take = out_valid & out_ready;
    wire header_take = ~builder_samples & out_valid & builder_room & ~request_valid & ~capture_valid & ~settle_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            builder_samples <= 1'b0;
            builder_count <= 5'd0;
        end else if (header_take) begin
            builder_samples <= 1'b1;
            builder_count <= 5'd0;
        end else if (sample_take) begin
            builder_count <= builder_count + 5'd1;
            if (builder_count == 5'd31) begin
                builder_samples <= 1'b0;
            end
        end
    end

    always @(*) begin
        builder_write = header_take | sample_take;
        builder_header = header_take;
        if (header_take) begin
            builder_word = {KIND_OUTPUT, 4'd0, hop_number, 7'd0, 8'd32};
        end else begin
            builder_word = {{8{out_sample[23]}}, out_sample};
        end
    end

    // a packet that lost a word to the link reset is dropped to its end
    reg dropping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping <= 1'b0;
        end else if (write_valid) begin
            if (!link_rst_n) begin
                dropping <= 1'b1;
            end else if (write_header) begin
                dropping <= 1'b0;
            end
        end
    end

    assign tx_write = write_valid & link_rst_n & (write_header | ~dropping);
    assign tx_data = write_word;

    assign output_busy = builder_samples | write_valid;
    // every registered request must see the next edge, or a gated clock would hold it
    assign busy = (state != STATE_IDLE) | request_valid | capture_valid | settle_valid | write_valid | builder_samples | hop_request | packet_error | (|mem_en) | (|host_en) | reg_write | reg_read;

    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : u_access
            assign lane_access[lane_number] = host_en[lane_number] | (target_is_lane & (target_lane == lane_number) & ((state == STATE_WRITE) | (state == STATE_READ) | request_valid | capture_valid));
        end
    endgenerate

endmodule
