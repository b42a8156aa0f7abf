// Packet handshakes on the audio clock. The port follows packet boundaries in
// both directions from each header's length, with counters that only the
// audio own reset clears. After a core reset has cut a packet, the port takes
// and drops the rest of the rx packet and pads the tx packet with zero words,
// so the hub's framing stays intact, and toggles an event line for each.
module packet_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_rst_n,
    input  wire        core_ready,
    input  wire        core_link_up,

    input  wire        rx_valid,
    output reg         rx_ready,
    input  wire [31:0] rx_data,
    output reg         tx_valid,
    input  wire        tx_ready,
    output reg  [31:0] tx_data,

    output wire        rx_fifo_write,
    output wire [31:0] rx_fifo_data,
    input  wire [4:0]  rx_fifo_count,
    output wire        tx_fifo_read,
    input  wire [31:0] tx_fifo_data,
    input  wire        tx_fifo_empty,

    output reg         rx_cut_toggle,
    output reg         tx_cut_toggle
);

    localparam KIND_READ = 4'd3;

    wire core_ready_sync;

    sync_cell u_ready_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    wire core_cut = ~link_rst_n & rst_n;

    // rx framing
    reg       rx_in_packet;
    reg [7:0] rx_remaining;
    reg       rx_drop;
    reg       rx_cut_pending;

    wire       rx_take = rx_valid & rx_ready;
    wire [3:0] rx_kind = rx_data[31:28];
    wire [7:0] rx_length = rx_data[7:0];
    wire       rx_has_payload = (rx_kind != KIND_READ) & (rx_length != 8'd0);
    wire       rx_last = rx_in_packet & (rx_remaining == 8'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_in_packet <= 1'b0;
            rx_remaining <= 8'd0;
        end else if (rx_take) begin
            if (!rx_in_packet) begin
                rx_in_packet <= rx_has_payload;
                rx_remaining <= rx_length;
            end else begin
                rx_in_packet <= ~rx_last;
                rx_remaining <= rx_remaining - 8'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_drop <= 1'b0;
        end else if (core_cut && rx_in_packet) begin
            rx_drop <= 1'b1;
        end else if (rx_take && rx_last) begin
            rx_drop <= 1'b0;
        end
    end

    // rx_ready is low through the link reset, so no word is taken during a cut
    wire rx_cut_start = core_cut & rx_in_packet & ~rx_drop;

    assign rx_fifo_write = rx_take & ~rx_drop;
    assign rx_fifo_data = rx_data;

    // rx_ready leaves room for the word that may be taken at this edge
    wire       rx_write_now = rx_take & ~rx_drop;
    wire [4:0] rx_count_after = rx_fifo_count + {4'd0, rx_write_now};
    wire       rx_drop_next = rx_drop & ~(rx_take & rx_last);
    wire       rx_room = (rx_count_after < 5'd16);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            rx_ready <= core_ready_sync & (rx_drop_next | rx_room);
        end
    end

    // tx framing, counted on words the host takes
    reg       tx_in_packet;
    reg [7:0] tx_remaining;
    reg       tx_pad;
    reg       tx_cut_pending;

    wire       tx_take = tx_valid & tx_ready;
    wire [3:0] tx_kind = tx_data[31:28];
    wire [7:0] tx_length = tx_data[7:0];
    wire       tx_has_payload = (tx_kind != KIND_READ) & (tx_length != 8'd0);
    wire       tx_last = tx_in_packet & (tx_remaining == 8'd1);

    reg       tx_in_packet_next;
    reg [7:0] tx_remaining_next;

    always @(*) begin
        tx_in_packet_next = tx_in_packet;
        tx_remaining_next = tx_remaining;
        if (tx_take) begin
            if (!tx_in_packet) begin
                tx_in_packet_next = tx_has_payload;
                tx_remaining_next = tx_length;
            end else begin
                tx_in_packet_next = ~tx_last;
                tx_remaining_next = tx_remaining - 8'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_in_packet <= 1'b0;
            tx_remaining <= 8'd0;
        end else begin
            tx_in_packet <= tx_in_packet_next;
            tx_remaining <= tx_remaining_next;
        end
    end

    // A word offered before the cut stays until taken, even after the link is
    // released, so padding follows the framing after that word. It covers a
    // packet that the word opens and is not needed when the word closes one.
    reg tx_held_over;

    wire tx_pad_next = (tx_pad | core_cut | tx_held_over) & tx_in_packet_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_pad <= 1'b0;
            tx_held_over <= 1'b0;
        end else begin
            tx_pad <= tx_pad_next;
            if (core_cut && tx_valid && !tx_take) begin
                tx_held_over <= 1'b1;
            end else if (tx_take) begin
                tx_held_over <= 1'b0;
            end
        end
    end

    // A tx packet counts as cut when the reset meets it before all its words
    // have been taken, even if only its last word was still on offer.
    reg core_cut_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_cut_seen <= 1'b0;
        end else begin
            core_cut_seen <= core_cut;
        end
    end

    wire tx_cut_start = core_cut & ~core_cut_seen & (tx_in_packet | tx_valid) & ~tx_pad;

    // tx output register, cleared only by the own reset
    wire tx_load = ~tx_valid | tx_ready;

    assign tx_fifo_read = link_rst_n & tx_load & ~tx_pad_next & ~tx_fifo_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_data <= 32'd0;
        end else if (tx_load) begin
            if (!link_rst_n) begin
                tx_valid <= 1'b0;
            end else if (tx_pad_next) begin
                tx_valid <= 1'b1;
                tx_data <= 32'd0;
            end else if (!tx_fifo_empty) begin
                tx_valid <= 1'b1;
                tx_data <= tx_fifo_data;
            end else begin
                tx_valid <= 1'b0;
            end
        end
    end

    // Cut events are sent once both link resets are released. The core then
    // counts them during its sweep, ahead of any packet that could read them.
    wire event_send = link_rst_n & core_link_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_cut_pending <= 1'b0;
            tx_cut_pending <= 1'b0;
            rx_cut_toggle <= 1'b0;
            tx_cut_toggle <= 1'b0;
        end else begin
            if (rx_cut_start) begin
                rx_cut_pending <= 1'b1;
            end else if (rx_cut_pending && event_send) begin
                rx_cut_pending <= 1'b0;
                rx_cut_toggle <= ~rx_cut_toggle;
            end
            if (tx_cut_start) begin
                tx_cut_pending <= 1'b1;
            end else if (tx_cut_pending && event_send) begin
                tx_cut_pending <= 1'b0;
                tx_cut_toggle <= ~tx_cut_toggle;
            end
        end
    end

endmodule
