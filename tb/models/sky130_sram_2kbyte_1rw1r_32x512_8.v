// Fast model of the sky130 512x32 1RW+1R macro for simulation. Read data is
// valid only in the cycle after a read and unknown in every other cycle, so a
// use in the wrong cycle shows up as X.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0, csb0, web0, wmask0, addr0, din0, dout0,
    clk1, csb1, addr1, dout1
);

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [8:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    input         clk1;
    input         csb1;
    input  [8:0]  addr1;
    output [31:0] dout1;

    reg [31:0] mem [0:511];
    reg [31:0] dout0;
    reg [31:0] dout1;

    // Collisions count only once both ports have been idle, as they are in
    // reset, so that a random power-up state is not reported.
    reg armed = 1'b0;

    always @(posedge clk0) begin
        if (csb0 === 1'b1 && csb1 === 1'b1) begin
            armed <= 1'b1;
        end
    end

    wire [31:0] byte_mask = {{8{wmask0[3]}}, {8{wmask0[2]}}, {8{wmask0[1]}}, {8{wmask0[0]}}};

    // port 0
    always @(posedge clk0) begin
        dout0 <= 32'bx;
        if (!csb0 && web0) begin
            dout0 <= mem[addr0];
        end
        if (!csb0 && !web0) begin
            mem[addr0] <= (mem[addr0] & ~byte_mask) | (din0 & byte_mask);
        end
    end

    // port 1
    always @(posedge clk1) begin
        dout1 <= 32'bx;
        if (!csb1) begin
            dout1 <= mem[addr1];
        end
        if (armed && !csb1 && !csb0 && !web0 && addr0 == addr1) begin
            $error("%m: port 1 reads address %0d while port 0 writes it", addr1);
        end
    end

endmodule
