// Asynchronous FIFO of 16 words with Gray pointers one bit wider than the
// address. Each side sees the other's pointer through a two-stage
// synchronizer, so its full or empty view is late but never wrong. The
// pointers have no asynchronous reset: each side clears them on its own clock
// once both sides are known to be in reset, so neither sees the other jump.
module async_fifo #(
    parameter WIDTH = 32
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_clear,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire [4:0]       wr_count,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_clear,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output reg              rd_empty
);

    reg [WIDTH-1:0] words [0:15];

    reg [4:0] wr_binary;
    reg [4:0] wr_gray;
    reg [4:0] rd_binary;
    reg [4:0] rd_gray;

    // write side
    wire [4:0] rd_gray_sync;

    sync_cell #(.WIDTH(5)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    wire [4:0] rd_binary_seen;

    assign rd_binary_seen[4] = rd_gray_sync[4];
    assign rd_binary_seen[3] = rd_binary_seen[4] ^ rd_gray_sync[3];
    assign rd_binary_seen[2] = rd_binary_seen[3] ^ rd_gray_sync[2];
    assign rd_binary_seen[1] = rd_binary_seen[2] ^ rd_gray_sync[1];
    assign rd_binary_seen[0] = rd_binary_seen[1] ^ rd_gray_sync[0];

    assign wr_count = wr_binary - rd_binary_seen;

    wire       wr_take = wr_en & ~wr_count[4];
    wire [4:0] wr_binary_next = wr_binary + {4'd0, wr_take};

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // storage, written on the write clock only
    always @(posedge wr_clk) begin
        if (wr_take) begin
            words[wr_binary[3:0]] <= wr_data;
        end
    end

    // read side
    wire [4:0] wr_gray_sync;

    sync_cell #(.WIDTH(5)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    wire       rd_take = rd_en & ~rd_empty;
    wire [4:0] rd_binary_next = rd_binary + {4'd0, rd_take};
    wire [4:0] rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_gray_next;
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_empty <= 1'b1;
        end else begin
            rd_empty <= (rd_gray_next == wr_gray_sync);
        end
    end

    assign rd_data = words[rd_binary[3:0]];

endmodule
