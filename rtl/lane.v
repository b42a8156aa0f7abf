// Adaptive canceller lane. Each band takes two periods of 40 cycles: in its
// front period the lane forms the fixed beams, the references, the filter
// outputs, the reference power and the presence estimate, and starts the
// division; in its back period it scales the errors by the step and rewrites
// the 24 weights. The back period of one band runs beside the front period of
// the next, and the weights read for the filter wait one period in a 24-word
// shift register for their update, so every weight is read and written once.
module lane #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [5:0]   in_band,
    input  wire [127:0] in_spec,
    input  wire [255:0] in_fbw,
    input  wire [95:0]  in_steer,
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [5:0]   out_band,
    output reg  [47:0]  out_left,
    output reg  [47:0]  out_right,
    output wire         idle,
    input  wire [1:0]   slot,
    input  wire         cfg_adapt,
    input  wire [13:0]  cfg_step,
    input  wire [31:0]  cfg_regularization,
    input  wire [7:0]   cfg_ratio,
    input  wire [7:0]   cfg_freeze,
    input  wire [2:0]   cfg_presence_shift,
    input  wire [3:0]   cfg_noise_shift,
    input  wire [31:0]  cfg_floor,
    input  wire [7:0]   cfg_pmax,
    input  wire         host_en,
    input  wire         host_we,
    input  wire [1:0]   host_bank,
    input  wire [8:0]   host_addr,
    input  wire [31:0]  host_wdata,
    output wire [31:0]  host_rdata,
    input  wire         host_sweep,
    input  wire         macro_hold,
    input  wire         macro_clocks_on
);

    localparam PAIRS = (LANES == 2) ? 2 : 1;
    localparam LANE_SHIFT = (LANES == 2) ? 1 : 2;
    localparam [5:0] LAST = 6'd39;
    localparam [5:0] BANDS = (LANES == 2) ? 6'd32 : 6'd16;

    // saturation
    function [15:0] saturate16;
        input signed [47:0] value;
        begin
            if (value > 48'sd32767) begin
                saturate16 = 16'h7fff;
            end else if (value < -48'sd32768) begin
                saturate16 = 16'h8000;
            end else begin
                saturate16 = value[15:0];
            end
        end
    endfunction

    function [23:0] saturate24;
        input signed [47:0] value;
        begin
            if (value > 48'sd8388607) begin
                saturate24 = 24'h7fffff;
            end else if (value < -48'sd8388608) begin
                saturate24 = 24'h800000;
            end else begin
                saturate24 = value[23:0];
            end
        end
    endfunction

    function [26:0] saturate27;
        input signed [47:0] value;
        begin
            if (value > 48'sd67108863) begin
                saturate27 = 27'h3ffffff;
            end else if (value < -48'sd67108864) begin
                saturate27 = 27'h4000000;
            end else begin
                saturate27 = value[26:0];
            end
        end
    endfunction

    // Entry of one of the three references, with 3 taken as 2. The index
    // wires reach 3 in phases that use no such read, but a read past the end
    // of an array gives x, which a proof against the RTL must take as free.
    // Reads split the index at the last reference, so that synthesis sees it
    // stay inside the array.
    function [1:0] reference_entry;
        input [1:0] index;
        begin
            reference_entry = {index[1], index[0] & ~index[1]};
        end
    endfunction

    // band sequence
    reg  [5:0] phase;
    reg        front_valid;
    reg        back_valid;
    reg  [5:0] front_band;
    reg  [5:0] back_band;
    reg  [5:0] band_count;
    reg        band_expected;

    // A lane that still expects a band of this hop waits for it at the
    // boundary rather than run a back period with no band in front, because
    // that empty period would delay every later band of the hop by a whole
    // period. The count relies on each hop bringing exactly BANDS bands.
    wire       ready = (phase == LAST) && (!front_valid || !out_valid);
    wire       boundary = ready && (in_valid || !front_valid || !band_expected);
    wire       advance = (phase != LAST) || (boundary && (front_valid || in_valid));
    wire       accept = boundary && in_valid;

    assign in_ready = ready;
    assign idle = (phase == LAST) && !front_valid && !back_valid && !out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= LAST;
            front_valid <= 1'b0;
            back_valid <= 1'b0;
            front_band <= 6'd0;
            back_band <= 6'd0;
            band_count <= 6'd0;
            band_expected <= 1'b0;
        end else begin
            if (advance) begin
                phase <= (phase == LAST) ? 6'd0 : phase + 6'd1;
            end
            if (boundary) begin
                back_valid <= front_valid;
                front_valid <= in_valid;
                back_band <= front_band;
            end
            if (accept) begin
                front_band <= in_band;
                band_count <= (band_count == BANDS - 1) ? 6'd0 : band_count + 6'd1;
                band_expected <= (band_count != BANDS - 1);
            end
        end
    end

    // band position in the banks
    wire [5:0] front_local = front_band >> LANE_SHIFT;
    wire [5:0] back_local = back_band >> LANE_SHIFT;
    wire [3:0] front_row = front_local[3:0];
    wire [3:0] back_row = back_local[3:0];
    wire       front_pair = (PAIRS == 2) ? front_local[4] : 1'b0;
    wire       back_pair = (PAIRS == 2) ? back_local[4] : 1'b0;

    // band inputs
    reg signed [15:0] spec_re [0:3];
    reg signed [15:0] spec_im [0:3];
    reg signed [15:0] beam_re [0:7];
    reg signed [15:0] beam_im [0:7];
    reg signed [15:0] steer_re [0:2];
    reg signed [15:0] steer_im [0:2];
    integer m;

    always @(posedge clk) begin
        if (accept) begin
            for (m = 0; m < 4; m = m + 1) begin
                spec_re[m] <= in_spec[32*m +: 16];
                spec_im[m] <= in_spec[32*m+16 +: 16];
            end
            for (m = 0; m < 8; m = m + 1) begin
                beam_re[m] <= in_fbw[32*m +: 16];
                beam_im[m] <= in_fbw[32*m+16 +: 16];
            end
            for (m = 0; m < 3; m = m + 1) begin
                steer_re[m] <= in_steer[32*m +: 16];
                steer_im[m] <= in_steer[32*m+16 +: 16];
            end
        end
    end

    // bank read data
    wire [31:0] read_re [0:PAIRS-1];
    wire [31:0] read_im [0:PAIRS-1];
    wire [31:0] host_re [0:PAIRS-1];
    wire [31:0] host_im [0:PAIRS-1];
    wire [31:0] data_re = read_re[front_pair];
    wire [31:0] data_im = read_im[front_pair];

    // reference history of the front band, tap 0 holding the slot to be replaced
    reg signed [15:0] history_re [0:11];
    reg signed [15:0] history_im [0:11];
    wire [5:0] history_read = phase - 6'd2;
    wire [1:0] history_ref = reference_entry((history_read >= 6'd3) ? history_read[1:0] - 2'd3 : history_read[1:0]);
    wire       history_offset = slot[0] ^ (history_read >= 6'd3);
    wire [1:0] tap_from_re = slot - {1'b0, history_offset};
    wire [1:0] tap_from_im = slot - {1'b1, history_offset};

    always @(posedge clk) begin
        if (phase >= 6'd2 && phase <= 6'd7) begin
            history_re[{history_ref, tap_from_re}] <= data_re[15:0];
            history_im[{history_ref, tap_from_re}] <= data_re[31:16];
            history_re[{history_ref, tap_from_im}] <= data_im[15:0];
            history_im[{history_ref, tap_from_im}] <= data_im[31:16];
        end
    end

    // band state of the front band
    reg [31:0] noise_old;
    reg [8:0]  presence_old;
    reg [37:0] power;

    // weights read for the filter
    reg signed [23:0] weight_re;
    reg signed [23:0] weight_im;

    always @(posedge clk) begin
        weight_re <= data_re[23:0];
        weight_im <= data_im[23:0];
    end

    // references
    reg signed [15:0] reference_re [0:2];
    reg signed [15:0] reference_im [0:2];

    // taps of the back band, tap 0 holding its new reference
    reg signed [15:0] back_re [0:11];
    reg signed [15:0] back_im [0:11];
    integer tap;

    always @(posedge clk) begin
        if (boundary) begin
            for (tap = 0; tap < 12; tap = tap + 1) begin
                if (tap % 4 == 0) begin
                    back_re[tap] <= reference_re[tap / 4];
                    back_im[tap] <= reference_im[tap / 4];
                end else begin
                    back_re[tap] <= history_re[tap];
                    back_im[tap] <= history_im[tap];
                end
            end
        end
    end

    // filter multiplier: beams, powers, canceller taps
    reg signed [23:0] filter_a_re;
    reg signed [23:0] filter_a_im;
    reg signed [15:0] filter_b_re;
    reg signed [15:0] filter_b_im;
    reg               filter_conj;
    reg               filter_clear;
    wire [5:0]        filter_tap = phase - 6'd15;
    wire [4:0]        filter_index = (filter_tap >= 6'd12) ? filter_tap[4:0] - 5'd12 : filter_tap[4:0];
    wire [3:0]        filter_entry = {reference_entry(filter_index[3:2]), filter_index[1:0]};
    wire [1:0]        beam_mic = phase[1:0];
    wire [3:0]        beam_index = {1'b0, phase[2:0]};
    wire [1:0]        power_ref = reference_entry((phase >= 6'd12) ? phase[1:0] : phase[1:0] - 2'd1);
    wire signed [15:0] power_history_re = power_ref[1] ? history_re[8] : history_re[{power_ref[0], 2'd0}];
    wire signed [15:0] power_history_im = power_ref[1] ? history_im[8] : history_im[{power_ref[0], 2'd0}];
    wire signed [15:0] power_reference_re = power_ref[1] ? reference_re[2] : reference_re[power_ref[0]];
    wire signed [15:0] power_reference_im = power_ref[1] ? reference_im[2] : reference_im[power_ref[0]];
    wire signed [40:0] filter_prod_re;
    wire signed [40:0] filter_prod_im;
    wire signed [47:0] filter_acc_re;
    wire signed [47:0] filter_acc_im;

    always @* begin
        filter_a_re = {{8{spec_re[0][15]}}, spec_re[0]};
        filter_a_im = {{8{spec_im[0][15]}}, spec_im[0]};
        filter_b_re = spec_re[0];
        filter_b_im = spec_im[0];
        filter_conj = 1'b1;
        filter_clear = 1'b0;
        if (phase < 6'd8) begin
            filter_a_re = {{8{spec_re[beam_mic][15]}}, spec_re[beam_mic]};
            filter_a_im = {{8{spec_im[beam_mic][15]}}, spec_im[beam_mic]};
            filter_b_re = beam_re[beam_index[2:0]];
            filter_b_im = beam_im[beam_index[2:0]];
            filter_conj = 1'b0;
            filter_clear = (beam_mic == 2'd0);
        end else if (phase >= 6'd9 && phase <= 6'd11) begin
            filter_a_re = {{8{power_history_re[15]}}, power_history_re};
            filter_a_im = {{8{power_history_im[15]}}, power_history_im};
            filter_b_re = power_history_re;
            filter_b_im = power_history_im;
        end else if (phase >= 6'd12 && phase <= 6'd14) begin
            filter_a_re = {{8{power_reference_re[15]}}, power_reference_re};
            filter_a_im = {{8{power_reference_im[15]}}, power_reference_im};
            filter_b_re = power_reference_re;
            filter_b_im = power_reference_im;
        end else if (phase >= 6'd15) begin
            filter_a_re = weight_re;
            filter_a_im = weight_im;
            if (filter_index[1:0] == 2'd0) begin
                filter_b_re = filter_entry[3] ? reference_re[2] : reference_re[filter_entry[2]];
                filter_b_im = filter_entry[3] ? reference_im[2] : reference_im[filter_entry[2]];
            end else begin
                filter_b_re = filter_entry[3] ? history_re[{2'b10, filter_entry[1:0]}] : history_re[filter_entry[2:0]];
                filter_b_im = filter_entry[3] ? history_im[{2'b10, filter_entry[1:0]}] : history_im[filter_entry[2:0]];
            end
            filter_conj = 1'b0;
            filter_clear = (filter_index == 5'd0);
        end
    end

    // operands are registered so that the selection does not add to the
    // multiplier stage; they hold with the multiplier while the lane waits
    reg signed [23:0] filter_operand_a_re;
    reg signed [23:0] filter_operand_a_im;
    reg signed [15:0] filter_operand_b_re;
    reg signed [15:0] filter_operand_b_im;
    reg               filter_operand_conj;
    reg               filter_operand_clear;

    always @(posedge clk) begin
        if (advance) begin
            filter_operand_a_re <= filter_a_re;
            filter_operand_a_im <= filter_a_im;
            filter_operand_b_re <= filter_b_re;
            filter_operand_b_im <= filter_b_im;
            filter_operand_conj <= filter_conj;
            filter_operand_clear <= filter_clear;
        end
    end

    cmac u_filter (
        .clk       (clk),
        .enable    (advance),
        .a_re      (filter_operand_a_re),
        .a_im      (filter_operand_a_im),
        .b_re      (filter_operand_b_re),
        .b_im      (filter_operand_b_im),
        .conj_b    (filter_operand_conj),
        .acc_clear (filter_operand_clear),
        .prod_re   (filter_prod_re),
        .prod_im   (filter_prod_im),
        .acc_re    (filter_acc_re),
        .acc_im    (filter_acc_im)
    );

    // fixed beams
    reg signed [23:0] fixed_re [0:1];
    reg signed [23:0] fixed_im [0:1];
    wire signed [40:0] fixed_round_re = filter_acc_re[47:7] + {40'd0, filter_acc_re[6]};
    wire signed [40:0] fixed_round_im = filter_acc_im[47:7] + {40'd0, filter_acc_im[6]};

    always @(posedge clk) begin
        if (phase == 6'd7 || phase == 6'd11) begin
            fixed_re[phase == 6'd11] <= saturate24({{7{fixed_round_re[40]}}, fixed_round_re});
            fixed_im[phase == 6'd11] <= saturate24({{7{fixed_round_im[40]}}, fixed_round_im});
        end
    end

    // canceller errors; the left one is taken in the front period, the right
    // one in the first cycles of the next
    reg signed [23:0] error_re [0:1];
    reg signed [23:0] error_im [0:1];
    wire              error_ear = (phase != 6'd30);
    wire signed [36:0] error_sum_re = {{13{fixed_re[error_ear][23]}}, fixed_re[error_ear]} + {~filter_acc_re[47], ~filter_acc_re[47:12]} + {36'd0, ~filter_acc_re[11]};
    wire signed [36:0] error_sum_im = {{13{fixed_im[error_ear][23]}}, fixed_im[error_ear]} + {~filter_acc_im[47], ~filter_acc_im[47:12]} + {36'd0, ~filter_acc_im[11]};

    always @(posedge clk) begin
        if (phase == 6'd30 || phase == 6'd2) begin
            error_re[error_ear] <= saturate24({{11{error_sum_re[36]}}, error_sum_re});
            error_im[error_ear] <= saturate24({{11{error_sum_im[36]}}, error_sum_im});
        end
    end

    // lane output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_valid && out_ready) begin
            out_valid <= 1'b0;
        end else if (phase == 6'd3 && back_valid) begin
            out_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (phase == 6'd3 && back_valid) begin
            out_band <= back_band;
            out_left <= {error_im[0], error_re[0]};
            out_right <= {error_im[1], error_re[1]};
        end
    end

    // update multiplier: references, step times error, weight corrections
    reg signed [23:0] update_a_re;
    reg signed [23:0] update_a_im;
    reg signed [15:0] update_b_re;
    reg signed [15:0] update_b_im;
    reg               update_conj;
    wire [5:0]        update_tap = phase - 6'd11;
    wire [4:0]        update_index = (update_tap >= 6'd12) ? update_tap[4:0] - 5'd12 : update_tap[4:0];
    wire [3:0]        update_entry = {reference_entry(update_index[3:2]), update_index[1:0]};
    wire [1:0]        reference_index = reference_entry(phase[1:0]);
    wire [14:0]       gain;
    wire signed [40:0] update_prod_re;
    wire signed [40:0] update_prod_im;
    reg signed [23:0] step_error_re [0:1];
    reg signed [23:0] step_error_im [0:1];

    always @* begin
        update_a_re = {{8{spec_re[0][15]}}, spec_re[0]};
        update_a_im = {{8{spec_im[0][15]}}, spec_im[0]};
        update_b_re = reference_index[1] ? steer_re[2] : steer_re[reference_index[0]];
        update_b_im = reference_index[1] ? steer_im[2] : steer_im[reference_index[0]];
        update_conj = 1'b0;
        if (phase == 6'd3 || phase == 6'd4) begin
            update_a_re = error_re[phase[0] ? 1'b0 : 1'b1];
            update_a_im = error_im[phase[0] ? 1'b0 : 1'b1];
            update_b_re = {1'b0, gain};
            update_b_im = 16'sd0;
        end else if (phase >= 6'd11 && phase <= 6'd34) begin
            update_a_re = step_error_re[update_tap >= 6'd12];
            update_a_im = step_error_im[update_tap >= 6'd12];
            update_b_re = update_entry[3] ? back_re[{2'b10, update_entry[1:0]}] : back_re[update_entry[2:0]];
            update_b_im = update_entry[3] ? back_im[{2'b10, update_entry[1:0]}] : back_im[update_entry[2:0]];
            update_conj = 1'b1;
        end
    end

    reg signed [23:0] update_operand_a_re;
    reg signed [23:0] update_operand_a_im;
    reg signed [15:0] update_operand_b_re;
    reg signed [15:0] update_operand_b_im;
    reg               update_operand_conj;

    always @(posedge clk) begin
        if (advance) begin
            update_operand_a_re <= update_a_re;
            update_operand_a_im <= update_a_im;
            update_operand_b_re <= update_b_re;
            update_operand_b_im <= update_b_im;
            update_operand_conj <= update_conj;
        end
    end

    cmac #(
        .ACCUMULATE (0)
    ) u_update (
        .clk       (clk),
        .enable    (advance),
        .a_re      (update_operand_a_re),
        .a_im      (update_operand_a_im),
        .b_re      (update_operand_b_re),
        .b_im      (update_operand_b_im),
        .conj_b    (update_operand_conj),
        .acc_clear (1'b1),
        .prod_re   (update_prod_re),
        .prod_im   (update_prod_im),
        .acc_re    (),
        .acc_im    ()
    );

    // blocking-matrix references, X_j+1 - rnd(A_j X_0, 15) in one adder
    wire [1:0]         reference_new = reference_entry(phase[1:0] - 2'd3);
    wire signed [26:0] reference_sum_re = {{11{spec_re[reference_new + 2'd1][15]}}, spec_re[reference_new + 2'd1]} + {~update_prod_re[40], ~update_prod_re[40:15]} + {26'd0, ~update_prod_re[14]};
    wire signed [26:0] reference_sum_im = {{11{spec_im[reference_new + 2'd1][15]}}, spec_im[reference_new + 2'd1]} + {~update_prod_im[40], ~update_prod_im[40:15]} + {26'd0, ~update_prod_im[14]};

    always @(posedge clk) begin
        if (phase >= 6'd3 && phase <= 6'd5) begin
            reference_re[reference_new] <= saturate16({{21{reference_sum_re[26]}}, reference_sum_re});
            reference_im[reference_new] <= saturate16({{21{reference_sum_im[26]}}, reference_sum_im});
        end
    end

    // step times error, rnd(g E_e, 15)
    wire signed [25:0] step_round_re = update_prod_re[40:15] + {25'd0, update_prod_re[14]};
    wire signed [25:0] step_round_im = update_prod_im[40:15] + {25'd0, update_prod_im[14]};

    always @(posedge clk) begin
        if (phase == 6'd6 || phase == 6'd7) begin
            step_error_re[phase == 6'd7] <= step_round_re[23:0];
            step_error_im[phase == 6'd7] <= step_round_im[23:0];
        end
    end

    // reference power, P + sum |U_j|^2 - sum |old_j|^2 modulo 2^38
    always @(posedge clk) begin
        if (phase == 6'd8) begin
            power[31:0] <= data_im;
        end else if (phase == 6'd9) begin
            power[37:32] <= data_im[5:0];
        end else if (phase >= 6'd12 && phase <= 6'd14) begin
            power <= power - filter_prod_re[37:0];
        end else if (phase >= 6'd15 && phase <= 6'd17) begin
            power <= power + filter_prod_re[37:0];
        end
    end

    // normalized divisor and update shift
    reg [38:0] divisor_sum;
    reg [5:0]  divisor_length;
    reg [23:0] divisor_normal;
    reg [4:0]  shift_front;
    reg [4:0]  shift_back;
    reg [5:0]  length_next;
    integer    bit_index;
    wire [38:0] divisor_aligned = divisor_sum << (6'd39 - divisor_length);

    always @* begin
        length_next = 6'd0;
        for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1) begin
            if (divisor_sum[bit_index]) begin
                length_next = bit_index[5:0] + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (phase == 6'd18) begin
            divisor_sum <= {1'b0, power} + {7'd0, cfg_regularization};
        end
        if (phase == 6'd19) begin
            divisor_length <= length_next;
        end
        if (phase == 6'd20) begin
            divisor_normal <= divisor_aligned[38:15];
            shift_front <= (divisor_length > 6'd13) ? divisor_length[4:0] - 5'd13 : 5'd0;
        end
    end

    divider #(
        .RADIX (4)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (phase == 6'd21 && front_valid),
        .step     (cfg_step),
        .divisor  (divisor_normal),
        .quotient (gain),
        .done     ()
    );

    // speech presence
    reg [31:0] signal_power;
    reg [39:0] noise_scaled;
    reg signed [33:0] noise_difference;
    reg        presence;
    reg [8:0]  presence_new;
    reg [8:0]  noise_weight;
    reg signed [42:0] noise_product;
    reg signed [42:0] noise_step;
    reg        noise_rising;
    reg signed [33:0] noise_sum;
    reg [31:0] noise_new;
    reg        adapt_front;
    reg        adapt_back;
    wire signed [10:0] presence_delta = presence ? 11'sd256 - $signed({2'b0, presence_old}) : -$signed({2'b0, presence_old});
    wire signed [10:0] presence_change = presence_delta >>> cfg_presence_shift;
    wire [8:0]  presence_capped = (presence_new > {1'b0, cfg_pmax}) ? {1'b0, cfg_pmax} : presence_new;
    wire [4:0]  noise_shift = {1'b0, cfg_noise_shift} + 5'd8;

    always @(posedge clk) begin
        if (phase == 6'd8) begin
            noise_old <= data_re;
        end
        if (phase == 6'd9) begin
            presence_old <= data_re[8:0];
        end
        if (phase == 6'd11) begin
            signal_power <= filter_prod_re[31:0];
            noise_scaled <= noise_old * cfg_ratio;
            noise_difference <= $signed({2'b0, filter_prod_re[31:0]}) - $signed({2'b0, noise_old});
        end
        if (phase == 6'd12) begin
            presence <= ({4'd0, signal_power, 4'd0} > noise_scaled);
        end
        if (phase == 6'd13) begin
            presence_new <= presence_old + presence_change[8:0];
        end
        if (phase == 6'd14) begin
            noise_weight <= 9'd256 - presence_capped;
            adapt_front <= cfg_adapt && (presence_new < {1'b0, cfg_freeze});
        end
        if (phase == 6'd15) begin
            noise_product <= $signed({1'b0, noise_weight}) * noise_difference;
            noise_rising <= (noise_difference > 34'sd0);
        end
        if (phase == 6'd16) begin
            noise_step <= noise_product >>> noise_shift;
        end
        if (phase == 6'd17) begin
            noise_sum <= $signed({2'b0, noise_old}) + noise_step[33:0] + {33'd0, noise_rising && noise_step == 43'sd0};
        end
        if (phase == 6'd18) begin
            noise_new <= (noise_sum < $signed({2'b0, cfg_floor})) ? cfg_floor : noise_sum[31:0];
        end
        if (boundary) begin
            adapt_back <= adapt_front;
            shift_back <= shift_front;
        end
    end

    // weight cache: pushed by the filter, popped one period later by the update
    reg [47:0] cache [0:23];
    integer    entry;
    wire [47:0] cached = cache[0];

    always @(posedge clk) begin
        if (phase >= 6'd15 && phase <= 6'd38) begin
            for (entry = 0; entry < 23; entry = entry + 1) begin
                cache[entry] <= cache[entry + 1];
            end
            cache[23] <= {weight_im, weight_re};
        end
    end

    // weight correction, rnd(v, sh) as (floor(v / 2^(sh-1)) + 1) >> 1; the
    // clamp to 27 bits changes no result because any value beyond it saturates
    reg signed [26:0] correction_re;
    reg signed [26:0] correction_im;
    wire signed [41:0] correction_wide_re = {update_prod_re, 1'b0};
    wire signed [41:0] correction_wide_im = {update_prod_im, 1'b0};
    wire signed [41:0] correction_shift_re = correction_wide_re >>> shift_back;
    wire signed [41:0] correction_shift_im = correction_wide_im >>> shift_back;
    wire signed [23:0] cached_re = cached[23:0];
    wire signed [23:0] cached_im = cached[47:24];
    wire signed [27:0] weight_sum_re = {correction_re[26], correction_re} + {{3{cached_re[23]}}, cached_re, 1'b1};
    wire signed [27:0] weight_sum_im = {correction_im[26], correction_im} + {{3{cached_im[23]}}, cached_im, 1'b1};

    // a frozen band writes its weights back unchanged
    always @(posedge clk) begin
        if (adapt_back) begin
            correction_re <= saturate27({{6{correction_shift_re[41]}}, correction_shift_re});
            correction_im <= saturate27({{6{correction_shift_im[41]}}, correction_shift_im});
        end else begin
            correction_re <= 27'sd0;
            correction_im <= 27'sd0;
        end
    end

    // port 1 requests, reads of the front band
    reg        read_en;
    reg  [8:0] read_addr;
    wire [5:0] phase_next = phase + 6'd1;
    wire [5:0] read_history = phase_next - 6'd1;
    wire [1:0] read_ref = (read_history >= 6'd3) ? read_history[1:0] - 2'd3 : read_history[1:0];
    wire       read_offset = slot[0] ^ (read_history >= 6'd3);
    wire [5:0] read_weight = phase_next - 6'd13;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
        end else begin
            read_en <= front_valid && ((phase_next >= 6'd1 && phase_next <= 6'd8) || (phase_next >= 6'd13 && phase_next <= 6'd36));
        end
    end

    always @(posedge clk) begin
        if (phase_next >= 6'd1 && phase_next <= 6'd6) begin
            read_addr <= 9'd384 + 9'd6 * front_row + {6'd0, read_ref, read_offset};
        end else if (phase_next == 6'd7 || phase_next == 6'd8) begin
            read_addr <= 9'd480 + {4'd0, front_row, 1'b0} + {8'd0, phase_next == 6'd8};
        end else begin
            read_addr <= 9'd24 * front_row + {3'd0, read_weight};
        end
    end

    // port 0 requests, writes of the back band
    reg        write_re;
    reg        write_im;
    reg  [8:0] write_addr;
    reg  [31:0] write_data_re;
    reg  [31:0] write_data_im;
    wire [1:0] write_ref = reference_entry(phase_next[1:0] - 2'd3);
    wire [15:0] write_reference_re = write_ref[1] ? back_re[8] : back_re[{write_ref[0], 2'd0}];
    wire [15:0] write_reference_im = write_ref[1] ? back_im[8] : back_im[{write_ref[0], 2'd0}];
    wire [5:0] write_weight = phase_next - 6'd16;
    wire [23:0] updated_re = saturate24({{21{weight_sum_re[27]}}, weight_sum_re[27:1]});
    wire [23:0] updated_im = saturate24({{21{weight_sum_im[27]}}, weight_sum_im[27:1]});
    wire       write_state = (phase_next == 6'd1 || phase_next == 6'd2);
    wire       write_history = (phase_next >= 6'd3 && phase_next <= 6'd5);
    wire       write_weights = (phase_next >= 6'd16 && phase_next <= LAST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_re <= 1'b0;
            write_im <= 1'b0;
        end else begin
            write_re <= back_valid && (write_state || (write_history && !slot[1]) || write_weights);
            write_im <= back_valid && (write_state || (write_history && slot[1]) || write_weights);
        end
    end

    always @(posedge clk) begin
        if (write_state) begin
            write_addr <= 9'd480 + {4'd0, back_row, 1'b0} + {8'd0, phase_next == 6'd2};
            write_data_re <= (phase_next == 6'd2) ? {23'd0, presence_new} : noise_new;
            write_data_im <= (phase_next == 6'd2) ? {26'd0, power[37:32]} : power[31:0];
        end else if (write_history) begin
            write_addr <= 9'd384 + 9'd6 * back_row + {6'd0, write_ref, slot[0]};
            write_data_re <= {write_reference_im, write_reference_re};
            write_data_im <= {write_reference_im, write_reference_re};
        end else begin
            write_addr <= 9'd24 * back_row + {3'd0, write_weight};
            write_data_re <= {{8{updated_re[23]}}, updated_re};
            write_data_im <= {{8{updated_im[23]}}, updated_im};
        end
    end

    // host access and sweep
    reg  [1:0] host_select;
    wire       host_side = (PAIRS == 2) ? host_select[1] : 1'b0;
    wire       sweep_noise = host_addr >= 9'd480 && !host_addr[0];
    wire [31:0] sweep_data = sweep_noise ? cfg_floor : 32'd0;
    wire       host_pair = (PAIRS == 2) ? host_bank[1] : 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_select <= 2'd0;
        end else if (host_en && !host_we) begin
            host_select <= {host_pair, host_bank[0]};
        end
    end

    assign host_rdata = host_select[0] ? host_im[host_side] : host_re[host_side];

    // bank enables, the host taking port 0 while the lane is idle
    wire [PAIRS-1:0] bank_re_en;
    wire [PAIRS-1:0] bank_im_en;
    wire [PAIRS-1:0] bank_read;
    wire             port_we = host_en ? host_we : 1'b1;
    wire [8:0]       port_addr = host_en ? host_addr : write_addr;
    wire [31:0]      port_data_re = host_en ? (host_sweep ? sweep_data : host_wdata) : write_data_re;
    wire [31:0]      port_data_im = host_en ? (host_sweep ? 32'd0 : host_wdata) : write_data_im;
    genvar pair;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : enables
            wire host_this = host_sweep || (host_pair == pair);
            assign bank_re_en[pair] = host_en ? (host_this && (host_sweep || !host_bank[0])) : (write_re && back_pair == pair);
            assign bank_im_en[pair] = host_en ? (host_this && (host_sweep || host_bank[0])) : (write_im && back_pair == pair);
            assign bank_read[pair] = read_en && front_pair == pair;
        end
    endgenerate

    // banks
    sram_512x32 u_bank_re (
        .clk      (clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (bank_re_en[0]),
        .p0_we    (port_we),
        .p0_addr  (port_addr),
        .p0_wdata (port_data_re),
        .p0_rdata (host_re[0]),
        .p1_en    (bank_read[0]),
        .p1_addr  (read_addr),
        .p1_rdata (read_re[0])
    );

    sram_512x32 u_bank_im (
        .clk      (clk),
        .hold     (macro_hold),
        .clocks_on (macro_clocks_on),
        .p0_en    (bank_im_en[0]),
        .p0_we    (port_we),
        .p0_addr  (port_addr),
        .p0_wdata (port_data_im),
        .p0_rdata (host_im[0]),
        .p1_en    (bank_read[0]),
        .p1_addr  (read_addr),
        .p1_rdata (read_im[0])
    );

    generate
        if (PAIRS == 2) begin : second_pair
            sram_512x32 u_bank_re_1 (
                .clk      (clk),
                .hold     (macro_hold),
                .clocks_on (macro_clocks_on),
                .p0_en    (bank_re_en[PAIRS-1]),
                .p0_we    (port_we),
                .p0_addr  (port_addr),
                .p0_wdata (port_data_re),
                .p0_rdata (host_re[PAIRS-1]),
                .p1_en    (bank_read[PAIRS-1]),
                .p1_addr  (read_addr),
                .p1_rdata (read_re[PAIRS-1])
            );

            sram_512x32 u_bank_im_1 (
                .clk      (clk),
                .hold     (macro_hold),
                .clocks_on (macro_clocks_on),
                .p0_en    (bank_im_en[PAIRS-1]),
                .p0_we    (port_we),
                .p0_addr  (port_addr),
                .p0_wdata (port_data_im),
                .p0_rdata (host_im[PAIRS-1]),
                .p1_en    (bank_read[PAIRS-1]),
                .p1_addr  (read_addr),
                .p1_rdata (read_im[PAIRS-1])
            );
        end
    endgenerate

endmodule
