// ============================================================================
// yc_framecomb.sv  Frame difference at the comb centre
// ============================================================================

module yc_framecomb #(
    parameter int BPF_TAPS = 11
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall_q,

    input  logic               comb_valid,
    input  logic [1:0]         comb_channel,
    input  logic signed [11:0] comb_chroma,
    input  logic [9:0]         comb_centre,
    input  logic [9:0]         comb_sample,
    input  logic [9:0]         comb_frame_back,
    input  logic               comb_fbv,
    input  logic [1:0]         comb_phase,
    input  logic               comb_vswitch,
    input  logic               comb_line_start,
    input  logic               comb_frame_start,
    input  logic [7:0]         comb_threshold,
    input  logic [2:0]         comb_shift,

    output logic               framecomb_valid,
    output logic [1:0]         framecomb_channel,
    output logic signed [11:0] framecomb_chroma,
    output logic signed [12:0] framecomb_mismatch,
    output logic signed [11:0] framecomb_sum,
    output logic               framecomb_fbv,
    output logic [9:0]         framecomb_centre,
    output logic [1:0]         framecomb_phase,
    output logic               framecomb_vswitch,
    output logic               framecomb_line_start,
    output logic               framecomb_frame_start,
    output logic [7:0]         framecomb_threshold,
    output logic [2:0]         framecomb_shift,

    output logic               busy
);

    localparam int H    = (BPF_TAPS - 1) / 2;
    localparam int FILL = $clog2(H + 3);

    // ------------------------------------------------------------------------
    // Valid bit
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framecomb_valid <= 1'b0;
        end else if (!stall_q) begin
            framecomb_valid <= comb_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Difference history banks
    // ------------------------------------------------------------------------

    // The difference enters the bank already formed, because a bank read may
    // be followed by one adder level only.
    logic signed [10:0] difference;
    logic [H+1:0][10:0] difference_history [4];
    logic [H-1:0]       fbv_history [4];
    logic [H+1:0]       filled [4];

    assign difference = comb_fbv ? $signed({1'b0, comb_sample}) - $signed({1'b0, comb_frame_back})
                                 : 11'sd0;

    // The banks have no reset. A count of the differences loaded since rst_n,
    // held at the depth, marks the positions filled, and a position not yet
    // filled reads as zero.
    for (genvar c = 0; c < 4; c++) begin : g_bank
        logic               bank_clk;
        logic [H+1:0][10:0] channel_differences;
        logic [H-1:0]       channel_fbv;
        logic [H+1:0]       bank_filled;
        logic [FILL-1:0]    bank_count;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  ((comb_valid & (comb_channel == 2'(c)) & ~stall_q) | ~rst_n),
            .scan_en (scan_en),
            .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            if (!rst_n) begin
                bank_count <= '0;
            end else if (bank_count != FILL'(H + 2)) begin
                bank_count <= bank_count + 1'b1;
            end
        end

        for (genvar k = 0; k <= H+1; k++) begin : g_filled
            assign bank_filled[k] = bank_count > FILL'(k);
        end

        always_ff @(posedge bank_clk) begin
            channel_differences <= {channel_differences[H:0], difference};
            channel_fbv         <= {channel_fbv[H-2:0], comb_fbv};
        end

        assign difference_history[c] = channel_differences;
        assign fbv_history[c]        = channel_fbv;
        assign filled[c]             = bank_filled;
    end

    // ------------------------------------------------------------------------
    // Frame comb and low-passed difference
    // ------------------------------------------------------------------------

    logic signed [10:0] centre_difference;
    logic signed [10:0] back_difference;
    logic               centre_fbv;

    // centre and two back
    always_comb begin
        centre_difference = '0;
        back_difference   = '0;
        centre_fbv        = 1'b0;

        for (int c = 0; c < 4; c++) begin
            centre_difference = centre_difference
                              | (difference_history[c][H-1] & {11{comb_channel == 2'(c) && filled[c][H-1]}});
            back_difference   = back_difference
                              | (difference_history[c][H+1] & {11{comb_channel == 2'(c) && filled[c][H+1]}});
            centre_fbv        = centre_fbv | (fbv_history[c][H-1] && comb_channel == 2'(c) && filled[c][H-1]);
        end
    end

    logic framecomb_clk;

    yc_clock_gate u_framecomb_gate (
        .clk     (clk),
        .enable  (comb_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (framecomb_clk)
    );

    always_ff @(posedge framecomb_clk) begin
        framecomb_channel     <= comb_channel;
        framecomb_chroma      <= comb_chroma;
        framecomb_mismatch    <= $signed({centre_difference, 1'b0}) - comb_chroma;
        framecomb_sum         <= 12'(centre_difference) + 12'(back_difference);
        framecomb_fbv         <= centre_fbv;
        framecomb_centre      <= comb_centre;
        framecomb_phase       <= comb_phase;
        framecomb_vswitch     <= comb_vswitch;
        framecomb_line_start  <= comb_line_start;
        framecomb_frame_start <= comb_frame_start;
        framecomb_threshold   <= comb_threshold;
        framecomb_shift       <= comb_shift;
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = framecomb_valid;

endmodule
