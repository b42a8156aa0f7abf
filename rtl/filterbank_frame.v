// Frame buffer of the filterbank: 128 complex words in two flip-flop banks
// chosen by the parity of the word index, so that the two words of a
// butterfly, whose indices differ in one bit, always sit in different banks.
// Each bank has one registered read row and one write port. A read returns
// word read_index_a on word_a and, from the other bank, row read_row_b on
// word_b.
module filterbank_frame (
    input  wire        clk,
    input  wire [6:0]  read_index_a,
    input  wire [5:0]  read_row_b,
    output wire [47:0] word_a,
    output wire [47:0] word_b,
    input  wire        write_enable_0,
    input  wire [5:0]  write_row_0,
    input  wire [47:0] write_data_0,
    input  wire        write_enable_1,
    input  wire [5:0]  write_row_1,
    input  wire [47:0] write_data_1
);

    reg [47:0] bank_0 [0:63];
    reg [47:0] bank_1 [0:63];
    reg [5:0]  read_row_0;
    reg [5:0]  read_row_1;
    reg        read_swap;

    wire parity_a = ^read_index_a;

    // read rows
    always @(posedge clk) begin
        read_row_0 <= parity_a ? read_row_b : read_index_a[5:0];
        read_row_1 <= parity_a ? read_index_a[5:0] : read_row_b;
        read_swap <= parity_a;
    end

    wire [47:0] read_data_0 = bank_0[read_row_0];
    wire [47:0] read_data_1 = bank_1[read_row_1];

    assign word_a = read_swap ? read_data_1 : read_data_0;
    assign word_b = read_swap ? read_data_0 : read_data_1;

    // writes
    always @(posedge clk) begin
        if (write_enable_0) begin
            bank_0[write_row_0] <= write_data_0;
        end
    end

    always @(posedge clk) begin
        if (write_enable_1) begin
            bank_1[write_row_1] <= write_data_1;
        end
    end

endmodule
