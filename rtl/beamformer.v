// Binaural adaptive beamformer. Packets enter and leave on the audio clock
// through the packet port and two asynchronous FIFOs. The core runs on its
// own clock behind a root clock gate that opens only while there is work,
// with one gate below it for the filterbank engine, each lane and the command
// unit. Between hops the command unit owns port 0 of every macro; during a hop
// the filterbank and the dispatcher do, and this level selects the user whose
// enable is high.
module beamformer #(
    parameter LANES = 2
) (
    input  wire        clk_core,
    input  wire        clk_audio,
    input  wire        rst_core_n,
    input  wire        rst_audio_n,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [31:0] rx_data,
    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [31:0] tx_data,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // chains are stitched after placement
    assign scan_out = 16'd0;

    // Scan shift drives the macro enables from shifted state, so every macro
    // is deselected while scan_en is high.
    wire macro_hold = scan_en;
    wire macro_clocks_on;

    // resets
    wire core_rst_n;
    wire audio_rst_n;
    wire core_link_rst_n;
    wire audio_link_rst_n;

    // The core's own and link resets assert only once the audio side has
    // stopped taking rx words. rst_core_n reaches the audio side through the
    // audio link's synchronizer, whose link reset clears rx_ready just after
    // a clk_audio edge; only then, with the pin still low, does the core's
    // reset request assert. Until that edge the core runs on, so rx takes no
    // word at an edge at which the logic behind it is in reset. With both
    // pins low the audio link reset is already asserted and the core resets
    // at once. In the test modes the pin alone resets the core.
    wire core_reset_request_n = test_mode ? rst_core_n : (rst_core_n | audio_link_rst_n);

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (core_reset_request_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    assign macro_clocks_on = ~core_rst_n;

    reset_sync u_audio_reset (
        .clk       (clk_audio),
        .rst_n     (rst_audio_n),
        .test_mode (test_mode),
        .rst_n_out (audio_rst_n)
    );

    link_reset u_audio_link (
        .clk         (clk_audio),
        .pin_rst_n   (rst_audio_n),
        .own_rst_n   (audio_rst_n),
        .other_rst_n (rst_core_n),
        .test_mode   (test_mode),
        .link_rst_n  (audio_link_rst_n)
    );

    link_reset u_core_link (
        .clk         (clk_core),
        .pin_rst_n   (core_reset_request_n),
        .own_rst_n   (core_rst_n),
        .other_rst_n (audio_link_rst_n),
        .test_mode   (test_mode),
        .link_rst_n  (core_link_rst_n)
    );

    // Each side sees the other's link reset through a synchronizer with no reset
    // of its own, so that its view never runs ahead of the other side. FIFO
    // pointers clear only while both link resets are seen asserted.
    wire core_link_seen_n;
    wire audio_link_seen_n;

    sync_cell u_core_link_seen (
        .clk   (clk_audio),
        .rst_n (1'b1),
        .d     (core_link_rst_n),
        .q     (core_link_seen_n)
    );

    sync_cell u_audio_link_seen (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (audio_link_rst_n),
        .q     (audio_link_seen_n)
    );

    wire audio_fifo_clear = ~audio_link_rst_n & (~core_link_seen_n | test_mode);
    wire core_fifo_clear = ~core_link_rst_n & (~audio_link_seen_n | test_mode);

    // clocks
    wire             root_clk;
    wire             engine_clk;
    wire             command_clk;
    wire             root_enable;
    wire             engine_enable;
    wire             command_enable;
    wire [LANES-1:0] lane_enable;

    clock_gate u_gate_root (
        .clk         (clk_core),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    clock_gate u_gate_engine (
        .clk         (root_clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    clock_gate u_gate_command (
        .clk         (root_clk),
        .enable      (command_enable),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // packet port and FIFOs
    wire        link_ready;
    wire        rx_fifo_write;
    wire [31:0] rx_fifo_wdata;
    wire [4:0]  rx_fifo_count;
    wire        rx_fifo_read;
    wire [31:0] rx_fifo_rdata;
    wire        rx_fifo_empty;
    wire        tx_fifo_write;
    wire [31:0] tx_fifo_wdata;
    wire [4:0]  tx_fifo_count;
    wire        tx_fifo_read;
    wire [31:0] tx_fifo_rdata;
    wire        tx_fifo_empty;
    wire        rx_cut_toggle;
    wire        tx_cut_toggle;

    packet_port u_packet (
        .clk           (clk_audio),
        .rst_n         (audio_rst_n),
        .link_rst_n    (audio_link_rst_n),
        .core_ready    (link_ready),
        .core_link_up  (core_link_seen_n),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_data       (rx_data),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .rx_fifo_write (rx_fifo_write),
        .rx_fifo_data  (rx_fifo_wdata),
        .rx_fifo_count (rx_fifo_count),
        .tx_fifo_read  (tx_fifo_read),
        .tx_fifo_data  (tx_fifo_rdata),
        .tx_fifo_empty (tx_fifo_empty),
        .rx_cut_toggle (rx_cut_toggle),
        .tx_cut_toggle (tx_cut_toggle)
    );

    async_fifo u_rx_fifo (
        .wr_clk   (clk_audio),
        .wr_rst_n (audio_link_rst_n),
        .wr_clear (audio_fifo_clear),
        .wr_en    (rx_fifo_write),
        .wr_data  (rx_fifo_wdata),
        .wr_count (rx_fifo_count),
        .rd_clk   (clk_core),
        .rd_rst_n (core_link_rst_n),
        .rd_clear (core_fifo_clear),
        .rd_en    (rx_fifo_read),
        .rd_data  (rx_fifo_rdata),
        .rd_empty (rx_fifo_empty)
    );

    async_fifo u_tx_fifo (
        .wr_clk   (command_clk),
        .wr_rst_n (core_link_rst_n),
        .wr_clear (core_fifo_clear),
        .wr_en    (tx_fifo_write),
        .wr_data  (tx_fifo_wdata),
        .wr_count (tx_fifo_count),
        .rd_clk   (clk_audio),
        .rd_rst_n (audio_link_rst_n),
        .rd_clear (audio_fifo_clear),
        .rd_en    (tx_fifo_read),
        .rd_data  (tx_fifo_rdata),
        .rd_empty (tx_fifo_empty)
    );

    // framing events into the core
    wire rx_cut_event;
    wire tx_cut_event;

    event_sync u_rx_event (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .link_rst_n (core_link_rst_n),
        .toggle     (rx_cut_toggle),
        .pulse      (rx_cut_event)
    );

    event_sync u_tx_event (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .link_rst_n (core_link_rst_n),
        .toggle     (tx_cut_toggle),
        .pulse      (tx_cut_event)
    );

    // command unit
    wire [5:0]         command_mem_en;
    wire               command_mem_we;
    wire [8:0]         command_mem_addr;
    wire [31:0]        command_mem_wdata;
    wire [191:0]       command_mem_rdata;
    wire [LANES-1:0]   host_en;
    wire               host_we;
    wire [1:0]         host_bank;
    wire [8:0]         host_addr;
    wire [31:0]        host_wdata;
    wire               host_sweep;
    wire [32*LANES-1:0] host_rdata;
    wire               reg_write;
    wire               reg_read;
    wire [3:0]         reg_address;
    wire [31:0]        reg_wdata;
    wire [31:0]        reg_rdata;
    reg  [32*LANES-1:0] host_rdata_held;
    reg  [31:0]        reg_rdata_held;

    always @(posedge root_clk) begin
        host_rdata_held <= host_rdata;
        reg_rdata_held <= reg_rdata;
    end
    wire               packet_error;
    wire               fb_out_valid;
    wire               fb_out_ready;
    wire [23:0]        fb_out_sample;
    wire               command_busy;
    wire               output_busy;
    wire [LANES-1:0]   command_lane_access;
    wire               hop_request;
    wire               hop_idle;
    wire [31:0]        hop_count;
    wire               sweep_active;
    wire [8:0]         sweep_address;

    command_unit #(
        .LANES (LANES)
    ) u_command (
        .clk           (command_clk),
        .rst_n         (core_rst_n),
        .link_rst_n    (core_link_rst_n),
        .rx_empty      (rx_fifo_empty),
        .rx_data       (rx_fifo_rdata),
        .rx_read       (rx_fifo_read),
        .tx_count      (tx_fifo_count),
        .tx_write      (tx_fifo_write),
        .tx_data       (tx_fifo_wdata),
        .hop_idle      (hop_idle),
        .hop_number    (hop_count[8:0]),
        .hop_request   (hop_request),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .mem_en        (command_mem_en),
        .mem_we        (command_mem_we),
        .mem_addr      (command_mem_addr),
        .mem_wdata     (command_mem_wdata),
        .mem_rdata     (command_mem_rdata),
        .host_en       (host_en),
        .host_we       (host_we),
        .host_bank     (host_bank),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_sweep    (host_sweep),
        .host_rdata    (host_rdata_held),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_address   (reg_address),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata_held),
        .packet_error  (packet_error),
        .out_valid     (fb_out_valid),
        .out_ready     (fb_out_ready),
        .out_sample    (fb_out_sample),
        .busy          (command_busy),
        .output_busy   (output_busy),
        .lane_access   (command_lane_access)
    );

    // registers
    wire [15:0] hop_cycles;
    wire        cfg_adapt;
    wire [13:0] cfg_step;
    wire [31:0] cfg_regularization;
    wire [7:0]  cfg_ratio;
    wire [7:0]  cfg_freeze;
    wire [2:0]  cfg_presence_shift;
    wire [3:0]  cfg_noise_shift;
    wire [31:0] cfg_floor;
    wire [7:0]  cfg_pmax;

    config_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (root_clk),
        .rst_n              (core_rst_n),
        .reg_write          (reg_write),
        .reg_read           (reg_read),
        .reg_address        (reg_address),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .packet_error       (packet_error),
        .rx_cut_event       (rx_cut_event),
        .tx_cut_event       (tx_cut_event),
        .hop_count          (hop_count),
        .hop_cycles         (hop_cycles),
        .cfg_adapt          (cfg_adapt),
        .cfg_step           (cfg_step),
        .cfg_regularization (cfg_regularization),
        .cfg_ratio          (cfg_ratio),
        .cfg_freeze         (cfg_freeze),
        .cfg_presence_shift (cfg_presence_shift),
        .cfg_noise_shift    (cfg_noise_shift),
        .cfg_floor          (cfg_floor),
        .cfg_pmax           (cfg_pmax)
    );

    // hop control
    wire             fb_busy;
    wire             hop_start;
    wire [1:0]       slot;
    wire [7:0]       hist_base;
    wire [6:0]       ola_base;
    wire             fb_done;
    wire             dispatch_busy;
    wire [LANES-1:0] lanes_idle;

    hop_control #(
        .LANES (LANES)
    ) u_hop (
        .clk                 (root_clk),
        .rst_n               (core_rst_n),
        .link_rst_n          (core_link_rst_n),
        .hop_request         (hop_request),
        .fb_busy             (fb_busy),
        .fb_done             (fb_done),
        .fb_out_valid        (fb_out_valid),
        .dispatch_busy       (dispatch_busy),
        .lanes_idle          (lanes_idle),
        .output_busy         (output_busy),
        .command_busy        (command_busy),
        .command_sweep       (host_sweep),
        .command_lane_access (command_lane_access),
        .rx_not_empty        (~rx_fifo_empty),
        .cut_event           (rx_cut_event | tx_cut_event),
        .hop_start           (hop_start),
        .hop_idle            (hop_idle),
        .hop_count           (hop_count),
        .hop_cycles          (hop_cycles),
        .slot                (slot),
        .hist_base           (hist_base),
        .ola_base            (ola_base),
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .link_ready          (link_ready),
        .root_enable         (root_enable),
        .engine_enable       (engine_enable),
        .command_enable      (command_enable),
        .lane_enable         (lane_enable)
    );

    // shared memories: filterbank and dispatcher side
    wire        fb_hist0_p0_en;
    wire [8:0]  fb_hist0_p0_addr;
    wire        fb_hist0_p1_en;
    wire [8:0]  fb_hist0_p1_addr;
    wire        fb_hist1_p0_en;
    wire [8:0]  fb_hist1_p0_addr;
    wire        fb_hist1_p1_en;
    wire [8:0]  fb_hist1_p1_addr;
    wire        fb_coef_p0_en;
    wire [8:0]  fb_coef_p0_addr;
    wire        fb_coef_p1_en;
    wire [8:0]  fb_coef_p1_addr;
    wire        fb_spec_p0_en;
    wire        fb_spec_p0_we;
    wire [8:0]  fb_spec_p0_addr;
    wire [31:0] fb_spec_p0_wdata;
    wire        fb_ola_p0_en;
    wire        fb_ola_p0_we;
    wire [8:0]  fb_ola_p0_addr;
    wire [31:0] fb_ola_p0_wdata;
    wire        fb_ola_p1_en;
    wire [8:0]  fb_ola_p1_addr;
    wire        dispatch_spec_p1_en;
    wire [8:0]  dispatch_spec_p1_addr;
    wire        dispatch_fbw_p0_en;
    wire [8:0]  dispatch_fbw_p0_addr;
    wire        dispatch_fbw_p1_en;
    wire [8:0]  dispatch_fbw_p1_addr;
    wire        dispatch_ola_p1_en;
    wire [8:0]  dispatch_ola_p1_addr;

    wire [31:0] hist0_p0_rdata;
    wire [31:0] hist0_p1_rdata;
    wire [31:0] hist1_p0_rdata;
    wire [31:0] hist1_p1_rdata;
    wire [31:0] coef_p0_rdata;
    wire [31:0] coef_p1_rdata;
    wire [31:0] spec_p0_rdata;
    wire [31:0] spec_p1_rdata;
    wire [31:0] fbw_p0_rdata;
    wire [31:0] fbw_p1_rdata;
    wire [31:0] ola_p0_rdata;
    wire [31:0] ola_p1_rdata;

    // host read data
    // Every macro's read data for the command unit is registered here, beside
    // the macro, because it comes after the macro clock's falling edge and the
    // command unit's select lies up to 2.5 mm away. The command unit takes it
    // one cycle later.
    reg [191:0] command_mem_rdata_held;

    always @(posedge root_clk) begin
        command_mem_rdata_held <= {ola_p0_rdata, fbw_p0_rdata, spec_p0_rdata, coef_p0_rdata, hist1_p0_rdata, hist0_p0_rdata};
    end

    assign command_mem_rdata = command_mem_rdata_held;

    // port selection, command unit between hops and the hop's own user during one
    wire [5:0] command_write = command_mem_en & {6{command_mem_we}};

    sram_512x32 u_hist0 (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[0] | fb_hist0_p0_en),
        .p0_we    (command_write[0]),
        .p0_addr  (command_mem_en[0] ? command_mem_addr : fb_hist0_p0_addr),
        .p0_wdata (command_mem_wdata),
        .p0_rdata (hist0_p0_rdata),
        .p1_en    (fb_hist0_p1_en),
        .p1_addr  (fb_hist0_p1_addr),
        .p1_rdata (hist0_p1_rdata)
    );

    sram_512x32 u_hist1 (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[1] | fb_hist1_p0_en),
        .p0_we    (command_write[1]),
        .p0_addr  (command_mem_en[1] ? command_mem_addr : fb_hist1_p0_addr),
        .p0_wdata (command_mem_wdata),
        .p0_rdata (hist1_p0_rdata),
        .p1_en    (fb_hist1_p1_en),
        .p1_addr  (fb_hist1_p1_addr),
        .p1_rdata (hist1_p1_rdata)
    );

    sram_512x32 u_coef (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[2] | fb_coef_p0_en),
        .p0_we    (command_write[2]),
        .p0_addr  (command_mem_en[2] ? command_mem_addr : fb_coef_p0_addr),
        .p0_wdata (command_mem_wdata),
        .p0_rdata (coef_p0_rdata),
        .p1_en    (fb_coef_p1_en),
        .p1_addr  (fb_coef_p1_addr),
        .p1_rdata (coef_p1_rdata)
    );

    sram_512x32 u_spec (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[3] | fb_spec_p0_en),
        .p0_we    (command_write[3] | (fb_spec_p0_en & fb_spec_p0_we)),
        .p0_addr  (command_mem_en[3] ? command_mem_addr : fb_spec_p0_addr),
        .p0_wdata (command_mem_en[3] ? command_mem_wdata : fb_spec_p0_wdata),
        .p0_rdata (spec_p0_rdata),
        .p1_en    (dispatch_spec_p1_en),
        .p1_addr  (dispatch_spec_p1_addr),
        .p1_rdata (spec_p1_rdata)
    );

    sram_512x32 u_fbw (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[4] | dispatch_fbw_p0_en),
        .p0_we    (command_write[4]),
        .p0_addr  (command_mem_en[4] ? command_mem_addr : dispatch_fbw_p0_addr),
        .p0_wdata (command_mem_wdata),
        .p0_rdata (fbw_p0_rdata),
        .p1_en    (dispatch_fbw_p1_en),
        .p1_addr  (dispatch_fbw_p1_addr),
        .p1_rdata (fbw_p1_rdata)
    );

    sram_512x32 u_ola (
        .clk      (root_clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (command_mem_en[5] | fb_ola_p0_en),
        .p0_we    (command_write[5] | (fb_ola_p0_en & fb_ola_p0_we)),
        .p0_addr  (command_mem_en[5] ? command_mem_addr : fb_ola_p0_addr),
        .p0_wdata (command_mem_en[5] ? command_mem_wdata : fb_ola_p0_wdata),
        .p0_rdata (ola_p0_rdata),
        .p1_en    (fb_ola_p1_en | dispatch_ola_p1_en),
        .p1_addr  (dispatch_ola_p1_en ? dispatch_ola_p1_addr : fb_ola_p1_addr),
        .p1_rdata (ola_p1_rdata)
    );

    // filterbank engine
    wire [6:0]  bands_ready;
    wire        pack_valid;
    wire        pack_ready;
    wire [5:0]  pack_band;
    wire [47:0] pack_left;
    wire [47:0] pack_right;

    filterbank u_fb (
        .clk           (engine_clk),
        .rst_n         (core_rst_n),
        .start         (hop_start),
        .hist_base     (hist_base),
        .ola_base      (ola_base),
        .busy          (fb_busy),
        .done          (fb_done),
        .bands_ready   (bands_ready),
        .pack_valid    (pack_valid),
        .pack_ready    (pack_ready),
        .pack_band     (pack_band),
        .pack_left     (pack_left),
        .pack_right    (pack_right),
        .out_valid     (fb_out_valid),
        .out_ready     (fb_out_ready),
        .out_sample    (fb_out_sample),
        .hist0_p0_en   (fb_hist0_p0_en),
        .hist0_p0_addr (fb_hist0_p0_addr),
        .hist0_p0_rdata(hist0_p0_rdata),
        .hist0_p1_en   (fb_hist0_p1_en),
        .hist0_p1_addr (fb_hist0_p1_addr),
        .hist0_p1_rdata(hist0_p1_rdata),
        .hist1_p0_en   (fb_hist1_p0_en),
        .hist1_p0_addr (fb_hist1_p0_addr),
        .hist1_p0_rdata(hist1_p0_rdata),
        .hist1_p1_en   (fb_hist1_p1_en),
        .hist1_p1_addr (fb_hist1_p1_addr),
        .hist1_p1_rdata(hist1_p1_rdata),
        .coef_p0_en    (fb_coef_p0_en),
        .coef_p0_addr  (fb_coef_p0_addr),
        .coef_p0_rdata (coef_p0_rdata),
        .coef_p1_en    (fb_coef_p1_en),
        .coef_p1_addr  (fb_coef_p1_addr),
        .coef_p1_rdata (coef_p1_rdata),
        .spec_p0_en    (fb_spec_p0_en),
        .spec_p0_we    (fb_spec_p0_we),
        .spec_p0_addr  (fb_spec_p0_addr),
        .spec_p0_wdata (fb_spec_p0_wdata),
        .ola_p0_en     (fb_ola_p0_en),
        .ola_p0_we     (fb_ola_p0_we),
        .ola_p0_addr   (fb_ola_p0_addr),
        .ola_p0_wdata  (fb_ola_p0_wdata),
        .ola_p0_rdata  (ola_p0_rdata),
        .ola_p1_en     (fb_ola_p1_en),
        .ola_p1_addr   (fb_ola_p1_addr),
        .ola_p1_rdata  (ola_p1_rdata)
    );

    // lane dispatch
    wire [LANES-1:0]    lane_in_valid;
    wire [LANES-1:0]    lane_in_ready;
    wire [5:0]          lane_in_band;
    wire [127:0]        lane_in_spec;
    wire [255:0]        lane_in_fbw;
    wire [95:0]         lane_in_steer;
    wire [LANES-1:0]    lane_out_valid;
    wire [LANES-1:0]    lane_out_ready;
    wire [6*LANES-1:0]  lane_out_band;
    wire [48*LANES-1:0] lane_out_left;
    wire [48*LANES-1:0] lane_out_right;

    lane_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk            (root_clk),
        .rst_n          (core_rst_n),
        .start          (hop_start),
        .bands_ready    (bands_ready),
        .busy           (dispatch_busy),
        .spec_p1_en     (dispatch_spec_p1_en),
        .spec_p1_addr   (dispatch_spec_p1_addr),
        .spec_p1_rdata  (spec_p1_rdata),
        .fbw_p0_en      (dispatch_fbw_p0_en),
        .fbw_p0_addr    (dispatch_fbw_p0_addr),
        .fbw_p0_rdata   (fbw_p0_rdata),
        .fbw_p1_en      (dispatch_fbw_p1_en),
        .fbw_p1_addr    (dispatch_fbw_p1_addr),
        .fbw_p1_rdata   (fbw_p1_rdata),
        .ola_p1_en      (dispatch_ola_p1_en),
        .ola_p1_addr    (dispatch_ola_p1_addr),
        .ola_p1_rdata   (ola_p1_rdata),
        .lane_in_valid  (lane_in_valid),
        .lane_in_ready  (lane_in_ready),
        .lane_in_band   (lane_in_band),
        .lane_in_spec   (lane_in_spec),
        .lane_in_fbw    (lane_in_fbw),
        .lane_in_steer  (lane_in_steer),
        .lane_out_valid (lane_out_valid),
        .lane_out_ready (lane_out_ready),
        .lane_out_band  (lane_out_band),
        .lane_out_left  (lane_out_left),
        .lane_out_right (lane_out_right),
        .pack_valid     (pack_valid),
        .pack_ready     (pack_ready),
        .pack_band      (pack_band),
        .pack_left      (pack_left),
        .pack_right     (pack_right)
    );

    // lanes, each behind its own clock gate
    genvar lane_number;
    generate
        for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : u_lane
            wire lane_clk;

            clock_gate u_gate (
                .clk         (root_clk),
                .enable      (lane_enable[lane_number]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            lane #(
                .LANES (LANES)
            ) u_core (
                .clk                (lane_clk),
                .rst_n              (core_rst_n),
                .in_valid           (lane_in_valid[lane_number]),
                .in_ready           (lane_in_ready[lane_number]),
                .in_band            (lane_in_band),
                .in_spec            (lane_in_spec),
                .in_fbw             (lane_in_fbw),
                .in_steer           (lane_in_steer),
                .out_valid          (lane_out_valid[lane_number]),
                .out_ready          (lane_out_ready[lane_number]),
                .out_band           (lane_out_band[6*lane_number +: 6]),
                .out_left           (lane_out_left[48*lane_number +: 48]),
                .out_right          (lane_out_right[48*lane_number +: 48]),
                .idle               (lanes_idle[lane_number]),
                .slot               (slot),
                .cfg_adapt          (cfg_adapt),
                .cfg_step           (cfg_step),
                .cfg_regularization (cfg_regularization),
                .cfg_ratio          (cfg_ratio),
                .cfg_freeze         (cfg_freeze),
                .cfg_presence_shift (cfg_presence_shift),
                .cfg_noise_shift    (cfg_noise_shift),
                .cfg_floor          (cfg_floor),
                .cfg_pmax           (cfg_pmax),
                .host_en            (host_en[lane_number]),
                .host_we            (host_we),
                .host_bank          (host_bank),
                .host_addr          (host_addr),
                .host_wdata         (host_wdata),
                .host_rdata         (host_rdata[32*lane_number +: 32]),
                .host_sweep         (host_sweep),
                .macro_hold         (macro_hold),
                .macro_clocks_on    (macro_clocks_on)
            );
        end
    endgenerate

endmodule
