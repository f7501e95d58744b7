// ============================================================================
// yc_blend.sv  Chroma blend, luma and Cb/Cr low-pass
// ============================================================================

module yc_blend #(
    parameter int BPF_TAPS = 11
) (
    input  logic               clk,
    input  logic               free_clk,
    input  logic               rst_n,
    input  logic               port_rst_n,
    input  logic               scan_en,
    input  logic               stall_q,

    input  logic               motion_valid,
    input  logic [1:0]         motion_channel,
    input  logic [4:0]         motion_blend,
    input  logic signed [12:0] motion_mismatch,
    input  logic signed [11:0] motion_chroma,
    input  logic [9:0]         motion_centre,
    input  logic [1:0]         motion_phase,
    input  logic               motion_vswitch,
    input  logic               motion_line_start,
    input  logic               motion_frame_start,

    output logic               ycc_valid,
    output logic [9:0]         ycc_y,
    output logic [9:0]         ycc_c,
    output logic               ycc_c_is_cr,
    output logic [1:0]         ycc_channel,
    output logic               ycc_line_start,
    output logic               ycc_frame_start,

    output logic               busy
);

    localparam int H = (BPF_TAPS - 1) / 2;
    localparam int D = H + 4;
    localparam int FLAG_FILL = $clog2(D + 1);

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    logic mix_valid;
    logic demod_valid;
    logic filter_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mix_valid    <= 1'b0;
            demod_valid  <= 1'b0;
            filter_valid <= 1'b0;
        end else if (!stall_q) begin
            mix_valid    <= motion_valid;
            demod_valid  <= mix_valid;
            filter_valid <= demod_valid;
        end
    end

    // On the free clock, so that it falls at the first edge of rst_n while
    // the root gates are still shut.
    always_ff @(posedge free_clk) begin
        if (!rst_n) begin
            ycc_valid <= 1'b0;
        end else begin
            ycc_valid <= filter_valid & ~stall_q & port_rst_n;
        end
    end

    // ------------------------------------------------------------------------
    // Flag history banks
    // ------------------------------------------------------------------------

    logic [D-1:0][2:0] flag_history [4];
    logic [H-1:0]      negate_history [4];
    logic [D-1:0]      flag_filled [4];
    logic [2:0]        flags;
    logic              negate;

    // output flags and demodulation sign
    assign flags  = {motion_line_start, motion_frame_start, motion_phase[0]};
    assign negate = motion_phase[1] ^ (motion_phase[0] & motion_vswitch);

    // The flag and history banks have no reset. A count of the entries loaded
    // since rst_n, held at the depth, marks the positions filled, and a
    // position not yet filled reads as zero.
    for (genvar c = 0; c < 4; c++) begin : g_flag_bank
        logic              flag_clk;
        logic [D-1:0][2:0] channel_flags;
        logic [H-1:0]      channel_negate;
        logic [D-1:0]      bank_filled;
        logic [FLAG_FILL-1:0] bank_count;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  ((motion_valid & (motion_channel == 2'(c)) & ~stall_q) | ~rst_n),
            .scan_en (scan_en),
            .gclk    (flag_clk)
        );

        always_ff @(posedge flag_clk) begin
            if (!rst_n) begin
                bank_count <= '0;
            end else if (bank_count != FLAG_FILL'(D)) begin
                bank_count <= bank_count + 1'b1;
            end
        end

        for (genvar k = 0; k <= D-1; k++) begin : g_filled
            assign bank_filled[k] = bank_count > FLAG_FILL'(k);
        end

        always_ff @(posedge flag_clk) begin
            channel_flags  <= {channel_flags[D-2:0], flags};
            channel_negate <= {channel_negate[H-2:0], negate};
        end

        assign flag_history[c]   = channel_flags;
        assign negate_history[c] = channel_negate;
        assign flag_filled[c]    = bank_filled;
    end

    // ------------------------------------------------------------------------
    // Stage 1, blend sum
    // ------------------------------------------------------------------------

    // Keeping C at four extra bits lets Y and the demodulated chroma each round
    // once from the same sum.
    logic signed [17:0] mix_total;

    assign mix_total = 18'($signed({motion_chroma, 4'b0}))
                     + 18'($signed({1'b0, motion_blend})) * 18'(motion_mismatch);

    logic       oldest_negate;
    logic [2:0] oldest_flags;

    always_comb begin
        oldest_negate = 1'b0;
        oldest_flags  = '0;

        for (int c = 0; c < 4; c++) begin
            oldest_negate = oldest_negate
                          | (negate_history[c][H-1] && motion_channel == 2'(c) && flag_filled[c][H-1]);
            oldest_flags  = oldest_flags
                          | (flag_history[c][D-1] & {3{motion_channel == 2'(c) && flag_filled[c][D-1]}});
        end
    end

    logic               mix_clk;
    logic [1:0]         mix_channel;
    logic signed [17:0] mix_sum;
    logic               mix_negate;
    logic [2:0]         mix_flags;
    logic [9:0]         mix_centre;

    yc_clock_gate u_mix_gate (
        .clk     (clk),
        .enable  (motion_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (mix_clk)
    );

    always_ff @(posedge mix_clk) begin
        mix_channel <= motion_channel;
        mix_sum     <= mix_total;
        mix_negate  <= oldest_negate;
        mix_flags   <= oldest_flags;
        mix_centre  <= motion_centre;
    end

    // ------------------------------------------------------------------------
    // Stage 2, demodulation and luma
    // ------------------------------------------------------------------------

    // Y = (4 x2 - C + 2) >> 2 with C = (S + 8) >> 4 equals (64 x2 + 39 - S) >> 6,
    // and -C equals (~S + 8) >> 4.
    logic signed [17:0] demod_total;
    logic signed [17:0] luma_total;
    logic signed [11:0] luma_floor;
    logic [9:0]         luma;

    assign demod_total = (mix_sum ^ {18{mix_negate}}) + 18'sd8;
    assign luma_total  = $signed({2'b0, mix_centre, 6'b0}) + 18'sd39 - mix_sum;
    assign luma_floor  = 12'(luma_total >>> 6);

    // luma saturation
    always_comb begin
        if (luma_floor[11]) begin
            luma = 10'd0;
        end else if (luma_floor[10]) begin
            luma = 10'd1023;
        end else begin
            luma = luma_floor[9:0];
        end
    end

    logic               demod_clk;
    logic [1:0]         demod_channel;
    logic signed [11:0] demod_chroma;
    logic [9:0]         demod_luma;
    logic [2:0]         demod_flags;

    yc_clock_gate u_demod_gate (
        .clk     (clk),
        .enable  (mix_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (demod_clk)
    );

    always_ff @(posedge demod_clk) begin
        demod_channel <= mix_channel;
        demod_chroma  <= 12'(demod_total >>> 4);
        demod_luma    <= luma;
        demod_flags   <= mix_flags;
    end

    // ------------------------------------------------------------------------
    // Chroma and luma history banks
    // ------------------------------------------------------------------------

    logic [7:0][11:0] chroma_history [4];
    logic [3:0][9:0]  luma_history [4];
    logic [7:0]       history_filled [4];

    for (genvar c = 0; c < 4; c++) begin : g_history_bank
        logic             history_clk;
        logic [7:0][11:0] channel_chroma;
        logic [3:0][9:0]  channel_luma;
        logic [7:0]       bank_filled;
        logic [3:0]       bank_count;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  ((demod_valid & (demod_channel == 2'(c)) & ~stall_q) | ~rst_n),
            .scan_en (scan_en),
            .gclk    (history_clk)
        );

        always_ff @(posedge history_clk) begin
            if (!rst_n) begin
                bank_count <= '0;
            end else if (bank_count != 4'd8) begin
                bank_count <= bank_count + 1'b1;
            end
        end

        for (genvar k = 0; k <= 7; k++) begin : g_filled
            assign bank_filled[k] = bank_count > 4'(k);
        end

        always_ff @(posedge history_clk) begin
            channel_chroma <= {channel_chroma[6:0], demod_chroma};
            channel_luma   <= {channel_luma[2:0], demod_luma};
        end

        assign chroma_history[c] = channel_chroma;
        assign luma_history[c]   = channel_luma;
        assign history_filled[c] = bank_filled;
    end

    // ------------------------------------------------------------------------
    // Stage 3, low-pass pair sums
    // ------------------------------------------------------------------------

    // The newest chroma is d(p + 4) and entry i of the history is d(p + 3 - i).
    logic [7:0][11:0] chroma_line;
    logic [9:0]       oldest_luma;

    always_comb begin
        chroma_line = '0;
        oldest_luma = '0;

        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 8; i++) begin
                chroma_line[i] = chroma_line[i]
                               | (chroma_history[c][i] & {12{demod_channel == 2'(c) && history_filled[c][i]}});
            end

            oldest_luma = oldest_luma
                        | (luma_history[c][3] & {10{demod_channel == 2'(c) && history_filled[c][3]}});
        end
    end

    logic               filter_clk;
    logic [1:0]         filter_channel;
    logic signed [12:0] filter_outer;
    logic signed [12:0] filter_inner;
    logic signed [11:0] filter_middle;
    logic [9:0]         filter_luma;
    logic [2:0]         filter_flags;

    yc_clock_gate u_filter_gate (
        .clk     (clk),
        .enable  (demod_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (filter_clk)
    );

    always_ff @(posedge filter_clk) begin
        filter_channel <= demod_channel;
        filter_outer   <= 13'($signed(chroma_line[7])) + 13'(demod_chroma);
        filter_inner   <= 13'($signed(chroma_line[5])) + 13'($signed(chroma_line[1]));
        filter_middle  <= chroma_line[3];
        filter_luma    <= oldest_luma;
        filter_flags   <= demod_flags;
    end

    // ------------------------------------------------------------------------
    // Stage 4, output register
    // ------------------------------------------------------------------------

    logic signed [16:0] chroma_total;
    logic signed [10:0] chroma_floor;
    logic [9:0]         chroma;

    assign chroma_total = 17'(filter_outer) + 17'($signed({filter_inner, 2'b0}))
                        + 17'($signed({filter_middle, 2'b0})) + 17'($signed({filter_middle, 1'b0}))
                        + 17'sd32;
    assign chroma_floor = 11'(chroma_total >>> 6);

    // Only the top clamp is needed, because chroma_floor lies in -511 to 512.
    always_comb begin
        if (chroma_floor == 11'sd512) begin
            chroma = 10'd1023;
        end else begin
            chroma = 10'(chroma_floor + 11'sd512);
        end
    end

    logic output_clk;

    yc_clock_gate u_output_gate (
        .clk     (clk),
        .enable  ((filter_valid & ~stall_q) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
        ycc_y <= filter_luma;
        ycc_c <= chroma;
    end

    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            ycc_channel     <= 2'd0;
            ycc_line_start  <= 1'b0;
            ycc_frame_start <= 1'b0;
            ycc_c_is_cr     <= 1'b0;
        end else begin
            ycc_channel     <= filter_channel;
            ycc_line_start  <= filter_flags[2];
            ycc_frame_start <= filter_flags[1];
            ycc_c_is_cr     <= filter_flags[0];
        end
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = mix_valid || demod_valid || filter_valid || ycc_valid;

endmodule
