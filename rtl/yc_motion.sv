// ============================================================================
// yc_motion.sv  Motion measure and blend factor
// ============================================================================

module yc_motion (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall_q,

    input  logic               framecomb_valid,
    input  logic [1:0]         framecomb_channel,
    input  logic signed [11:0] framecomb_chroma,
    input  logic signed [12:0] framecomb_mismatch,
    input  logic signed [11:0] framecomb_sum,
    input  logic               framecomb_fbv,
    input  logic [9:0]         framecomb_centre,
    input  logic [1:0]         framecomb_phase,
    input  logic               framecomb_vswitch,
    input  logic               framecomb_line_start,
    input  logic               framecomb_frame_start,
    input  logic [7:0]         framecomb_threshold,
    input  logic [2:0]         framecomb_shift,

    output logic               motion_valid,
    output logic [1:0]         motion_channel,
    output logic [4:0]         motion_blend,
    output logic signed [12:0] motion_mismatch,
    output logic signed [11:0] motion_chroma,
    output logic [9:0]         motion_centre,
    output logic [1:0]         motion_phase,
    output logic               motion_vswitch,
    output logic               motion_line_start,
    output logic               motion_frame_start,

    output logic               busy
);

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    logic measure_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            measure_valid <= 1'b0;
            motion_valid  <= 1'b0;
        end else if (!stall_q) begin
            measure_valid <= framecomb_valid;
            motion_valid  <= measure_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1, motion above threshold
    // ------------------------------------------------------------------------

    logic [10:0]        low_motion;
    logic [11:0]        mismatch_size;
    logic [9:0]         chroma_motion;
    logic [10:0]        motion;
    logic signed [11:0] excess;

    // motion measures
    assign low_motion    = framecomb_sum[11] ? 11'(-framecomb_sum) : framecomb_sum[10:0];
    assign mismatch_size = framecomb_mismatch[12] ? 12'(-framecomb_mismatch) : framecomb_mismatch[11:0];
    assign chroma_motion = mismatch_size[11:2];
    assign motion        = (low_motion >= {1'b0, chroma_motion}) ? low_motion : {1'b0, chroma_motion};
    assign excess        = $signed({1'b0, motion}) - $signed({4'b0, framecomb_threshold});

    logic               measure_clk;
    logic [1:0]         measure_channel;
    logic signed [11:0] measure_excess;
    logic [2:0]         measure_shift;
    logic               measure_fbv;
    logic signed [12:0] measure_mismatch;
    logic signed [11:0] measure_chroma;
    logic [9:0]         measure_centre;
    logic [1:0]         measure_phase;
    logic               measure_vswitch;
    logic               measure_line_start;
    logic               measure_frame_start;

    yc_clock_gate u_measure_gate (
        .clk     (clk),
        .enable  (framecomb_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (measure_clk)
    );

    always_ff @(posedge measure_clk) begin
        measure_channel     <= framecomb_channel;
        measure_excess      <= excess;
        measure_shift       <= framecomb_shift;
        measure_fbv         <= framecomb_fbv;
        measure_mismatch    <= framecomb_mismatch;
        measure_chroma      <= framecomb_chroma;
        measure_centre      <= framecomb_centre;
        measure_phase       <= framecomb_phase;
        measure_vswitch     <= framecomb_vswitch;
        measure_line_start  <= framecomb_line_start;
        measure_frame_start <= framecomb_frame_start;
    end

    // ------------------------------------------------------------------------
    // Stage 2, blend factor
    // ------------------------------------------------------------------------

    logic [10:0] scaled;
    logic [4:0]  blend;

    // scaled excess
    assign scaled = measure_excess[11] ? 11'd0 : measure_excess[10:0] >> measure_shift;

    always_comb begin
        if (!measure_fbv || scaled >= 11'd16) begin
            blend = 5'd0;
        end else begin
            blend = 5'd16 - 5'(scaled);
        end
    end

    logic motion_clk;

    yc_clock_gate u_motion_gate (
        .clk     (clk),
        .enable  (measure_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (motion_clk)
    );

    always_ff @(posedge motion_clk) begin
        motion_channel     <= measure_channel;
        motion_blend       <= blend;
        motion_mismatch    <= measure_mismatch;
        motion_chroma      <= measure_chroma;
        motion_centre      <= measure_centre;
        motion_phase       <= measure_phase;
        motion_vswitch     <= measure_vswitch;
        motion_line_start  <= measure_line_start;
        motion_frame_start <= measure_frame_start;
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = measure_valid || motion_valid;

endmodule
