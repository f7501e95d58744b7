// ============================================================================
// yc_comb2d.sv  Five-line band-pass and 2-D comb chroma
// ============================================================================

module yc_comb2d #(
    parameter int BPF_TAPS = 11
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall_q,

    input  logic               slot_valid,
    input  logic [1:0]         slot_channel,
    input  logic [9:0]         slot_x0,
    input  logic [9:0]         slot_x1,
    input  logic [9:0]         slot_x2,
    input  logic [9:0]         slot_x3,
    input  logic [9:0]         slot_x4,
    input  logic [1:0]         slot_phase,
    input  logic               slot_vswitch,
    input  logic               slot_fbv,
    input  logic [9:0]         slot_frame_back,
    input  logic               slot_line_start,
    input  logic               slot_frame_start,
    input  logic               slot_pal,
    input  logic [7:0]         slot_threshold,
    input  logic [2:0]         slot_shift,

    output logic               comb_valid,
    output logic [1:0]         comb_channel,
    output logic signed [11:0] comb_chroma,
    output logic [9:0]         comb_centre,
    output logic [9:0]         comb_sample,
    output logic [9:0]         comb_frame_back,
    output logic               comb_fbv,
    output logic [1:0]         comb_phase,
    output logic               comb_vswitch,
    output logic               comb_line_start,
    output logic               comb_frame_start,
    output logic [7:0]         comb_threshold,
    output logic [2:0]         comb_shift,

    output logic               busy
);

    localparam int H      = (BPF_TAPS - 1) / 2;
    localparam int M      = H / 2;
    localparam int DEPTH  = H + 2 * M;
    localparam int BAND   = 2 * M + 10;
    localparam int FIELDS = 37;
    localparam int FILL   = $clog2(DEPTH + 1);

    localparam int UP     = 0;
    localparam int CENTRE = 1;
    localparam int DOWN   = 2;

    function automatic int binomial(input int n, input int k);
        int result;
        result = 1;
        for (int i = 1; i <= k; i++) begin
            result = result * (n - k + i) / i;
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    logic tap_valid;
    logic weight_valid;
    logic error_valid;
    logic select_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_valid    <= 1'b0;
            weight_valid <= 1'b0;
            error_valid  <= 1'b0;
            select_valid <= 1'b0;
            comb_valid   <= 1'b0;
        end else if (!stall_q) begin
            tap_valid    <= slot_valid;
            weight_valid <= tap_valid;
            error_valid  <= weight_valid;
            select_valid <= error_valid;
            comb_valid   <= select_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Line history banks
    // ------------------------------------------------------------------------

    logic [4:0][9:0]            sample;
    logic [4:0][DEPTH-1:0][9:0] history [4];
    logic [DEPTH-1:0]           filled [4];

    assign sample = {slot_x4, slot_x3, slot_x2, slot_x1, slot_x0};

    // The delay lines have no reset. A count of the samples loaded since
    // rst_n, held at the depth, marks the positions filled, and a position
    // not yet filled reads as zero.
    for (genvar c = 0; c < 4; c++) begin : g_bank
        logic             bank_clk;
        logic [DEPTH-1:0] bank_filled;
        logic [FILL-1:0]  bank_count;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  ((slot_valid & (slot_channel == 2'(c)) & ~stall_q) | ~rst_n),
            .scan_en (scan_en),
            .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            if (!rst_n) begin
                bank_count <= '0;
            end else if (bank_count != FILL'(DEPTH)) begin
                bank_count <= bank_count + 1'b1;
            end
        end

        for (genvar k = 0; k <= DEPTH-1; k++) begin : g_filled
            assign bank_filled[k] = bank_count > FILL'(k);
        end

        assign filled[c] = bank_filled;

        for (genvar j = 0; j < 5; j++) begin : g_line
            logic [DEPTH-1:0][9:0] delay_line;

            always_ff @(posedge bank_clk) begin
                delay_line <= {delay_line[DEPTH-2:0], sample[j]};
            end

            assign history[c][j] = delay_line;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1, window taps
    // ------------------------------------------------------------------------

    // Index of a window line is the delay in slots of the channel.
    logic [4:0][DEPTH:0][9:0] window;
    logic [2:0][DEPTH:0][9:0] line;
    logic [2:0][M:0][10:0]    pair_sum;
    logic signed [10:0]       horizontal;
    logic [FIELDS-1:0]        slot_fields;

    for (genvar j = 0; j < 5; j++) begin : g_window
        logic [DEPTH-1:0][9:0] selected;

        always_comb begin
            selected = '0;
            for (int c = 0; c < 4; c++) begin
                for (int k = 0; k < DEPTH; k++) begin
                    selected[k] = selected[k]
                                | (history[c][j][k] & {10{slot_channel == 2'(c) && filled[c][k]}});
                end
            end
        end

        assign window[j] = {selected, sample[j]};
    end

    // inverted lines by standard
    assign line[UP]     = slot_pal ? window[0] : window[1];
    assign line[CENTRE] = window[2];
    assign line[DOWN]   = slot_pal ? window[4] : window[3];

    // symmetric tap pairs
    for (genvar r = 0; r < 3; r++) begin : g_pair
        assign pair_sum[r][0] = {1'b0, line[r][H]};

        for (genvar m = 1; m <= M; m++) begin : g_offset
            assign pair_sum[r][m] = {1'b0, line[r][H-2*m]} + {1'b0, line[r][H+2*m]};
        end
    end

    assign horizontal = $signed({1'b0, line[CENTRE][H+2]}) - $signed({1'b0, line[CENTRE][H-2]});

    // fields for later units
    assign slot_fields = {slot_x2, slot_frame_back, slot_fbv, slot_phase, slot_vswitch,
                          slot_line_start, slot_frame_start, slot_threshold, slot_shift};

    logic                  tap_clk;
    logic [1:0]            tap_channel;
    logic [2:0][M:0][10:0] tap_sum;
    logic signed [10:0]    tap_horizontal;
    logic [FIELDS-1:0]     tap_fields;

    yc_clock_gate u_tap_gate (
        .clk     (clk),
        .enable  (slot_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        tap_channel    <= slot_channel;
        tap_sum        <= pair_sum;
        tap_horizontal <= horizontal;
        tap_fields     <= slot_fields;
    end

    // ------------------------------------------------------------------------
    // Stage 2, weighted sums
    // ------------------------------------------------------------------------

    // Terms of even m carry positive weights and terms of odd m negative ones.
    // Each line is held as two unsigned sums that stage 3 subtracts.
    logic [2:0][BAND-2:0] even_sum;
    logic [2:0][BAND-2:0] odd_sum;

    for (genvar r = 0; r < 3; r++) begin : g_band
        logic [M:0][BAND-2:0] even_partial;
        logic [M:0][BAND-2:0] odd_partial;

        assign even_partial[0] = (BAND-1)'(binomial(2 * M, M)) * (BAND-1)'(tap_sum[r][0]);
        assign odd_partial[0]  = '0;

        for (genvar m = 1; m <= M; m++) begin : g_term
            localparam int WEIGHT = binomial(2 * M, M + m);

            if (m % 2 == 0) begin : g_even
                assign even_partial[m] = even_partial[m-1] + (BAND-1)'(WEIGHT) * (BAND-1)'(tap_sum[r][m]);
                assign odd_partial[m]  = odd_partial[m-1];
            end else begin : g_odd
                assign even_partial[m] = even_partial[m-1];
                assign odd_partial[m]  = odd_partial[m-1] + (BAND-1)'(WEIGHT) * (BAND-1)'(tap_sum[r][m]);
            end
        end

        assign even_sum[r] = even_partial[M];
        assign odd_sum[r]  = odd_partial[M];
    end

    logic                 weight_clk;
    logic [1:0]           weight_channel;
    logic [2:0][BAND-2:0] weight_even;
    logic [2:0][BAND-2:0] weight_odd;
    logic [9:0]           weight_horizontal;
    logic signed [10:0]   weight_up_step;
    logic signed [10:0]   weight_down_step;
    logic [9:0]           weight_centre;
    logic [FIELDS-1:0]    weight_fields;

    yc_clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (tap_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        weight_channel    <= tap_channel;
        weight_even       <= even_sum;
        weight_odd        <= odd_sum;
        weight_horizontal <= tap_horizontal[10] ? 10'(-tap_horizontal) : tap_horizontal[9:0];
        weight_up_step    <= $signed(tap_sum[CENTRE][0]) - $signed(tap_sum[UP][0]);
        weight_down_step  <= $signed(tap_sum[CENTRE][0]) - $signed(tap_sum[DOWN][0]);
        weight_centre     <= tap_sum[CENTRE][0][9:0];
        weight_fields     <= tap_fields;
    end

    // ------------------------------------------------------------------------
    // Stage 3, correlation errors
    // ------------------------------------------------------------------------

    logic signed [BAND-1:0] band_centre;
    logic signed [BAND:0]   up_total;
    logic signed [BAND:0]   down_total;
    logic signed [BAND-1:0] rounded_centre;

    // band-pass sums
    assign band_centre = $signed({1'b0, weight_even[CENTRE]}) - $signed({1'b0, weight_odd[CENTRE]});

    assign up_total = $signed({2'b0, weight_even[CENTRE]}) + $signed({2'b0, weight_even[UP]})
                    - $signed({2'b0, weight_odd[CENTRE]}) - $signed({2'b0, weight_odd[UP]});

    assign down_total = $signed({2'b0, weight_even[CENTRE]}) + $signed({2'b0, weight_even[DOWN]})
                      - $signed({2'b0, weight_odd[CENTRE]}) - $signed({2'b0, weight_odd[DOWN]});

    // horizontal chroma rounding
    assign rounded_centre = band_centre + BAND'(2 ** (2 * M - 3));

    logic               error_clk;
    logic [1:0]         error_channel;
    logic [BAND-1:0]    error_up;
    logic [BAND-1:0]    error_down;
    logic [9:0]         error_horizontal;
    logic signed [11:0] error_horizontal_chroma;
    logic signed [10:0] error_up_step;
    logic signed [10:0] error_down_step;
    logic signed [11:0] error_mean_step;
    logic [9:0]         error_centre;
    logic [FIELDS-1:0]  error_fields;

    yc_clock_gate u_error_gate (
        .clk     (clk),
        .enable  (weight_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (error_clk)
    );

    always_ff @(posedge error_clk) begin
        error_channel           <= weight_channel;
        error_up                <= up_total[BAND] ? BAND'(-up_total) : up_total[BAND-1:0];
        error_down              <= down_total[BAND] ? BAND'(-down_total) : down_total[BAND-1:0];
        error_horizontal        <= weight_horizontal;
        error_horizontal_chroma <= 12'(rounded_centre >>> (2 * M - 2));
        error_up_step           <= weight_up_step;
        error_down_step         <= weight_down_step;
        error_mean_step         <= 12'(weight_up_step) + 12'(weight_down_step);
        error_centre            <= weight_centre;
        error_fields            <= weight_fields;
    end

    // ------------------------------------------------------------------------
    // Stage 4, vertical weight
    // ------------------------------------------------------------------------

    // The shifted minimum equals the minimum of the shifted errors. Each
    // threshold test is made on both errors and the results are ORed.
    logic [9:0]         vertical_up;
    logic [9:0]         vertical_down;
    logic [10:0]        horizontal_double;
    logic               below_half;
    logic               below_full;
    logic               below_double;
    logic [2:0]         vertical_weight;
    logic signed [11:0] vertical_chroma;

    assign vertical_up       = error_up[BAND-1:2*M];
    assign vertical_down     = error_down[BAND-1:2*M];
    assign horizontal_double = {error_horizontal, 1'b0};

    // weight thresholds
    assign below_half   = ({vertical_up, 1'b0} <= {1'b0, error_horizontal})
                        | ({vertical_down, 1'b0} <= {1'b0, error_horizontal});
    assign below_full   = (vertical_up <= error_horizontal) | (vertical_down <= error_horizontal);
    assign below_double = ({1'b0, vertical_up} <= horizontal_double)
                        | ({1'b0, vertical_down} <= horizontal_double);

    always_comb begin
        if (below_half) begin
            vertical_weight = 3'd4;
        end else if (below_full) begin
            vertical_weight = 3'd3;
        end else if (below_double) begin
            vertical_weight = 3'd1;
        end else begin
            vertical_weight = 3'd0;
        end
    end

    always_comb begin
        if ({error_up, 1'b0} <= {1'b0, error_down}) begin
            vertical_chroma = {error_up_step, 1'b0};
        end else if ({error_down, 1'b0} <= {1'b0, error_up}) begin
            vertical_chroma = {error_down_step, 1'b0};
        end else begin
            vertical_chroma = error_mean_step;
        end
    end

    logic               select_clk;
    logic [1:0]         select_channel;
    logic [2:0]         select_weight;
    logic signed [11:0] select_vertical;
    logic signed [11:0] select_horizontal;
    logic [9:0]         select_centre;
    logic [FIELDS-1:0]  select_fields;

    yc_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (error_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_channel    <= error_channel;
        select_weight     <= vertical_weight;
        select_vertical   <= vertical_chroma;
        select_horizontal <= error_horizontal_chroma;
        select_centre     <= error_centre;
        select_fields     <= error_fields;
    end

    // ------------------------------------------------------------------------
    // Stage 5, 2-D comb chroma
    // ------------------------------------------------------------------------

    logic signed [15:0] comb_total;
    logic               comb_clk;
    logic [FIELDS-1:0]  comb_fields;

    assign comb_total = $signed({1'b0, select_weight}) * select_vertical
                      + $signed({1'b0, 3'd4 - select_weight}) * select_horizontal
                      + 16'sd2;

    yc_clock_gate u_comb_gate (
        .clk     (clk),
        .enable  (select_valid & ~stall_q),
        .scan_en (scan_en),
        .gclk    (comb_clk)
    );

    always_ff @(posedge comb_clk) begin
        comb_channel <= select_channel;
        comb_chroma  <= comb_total[13:2];
        comb_centre  <= select_centre;
        comb_fields  <= select_fields;
    end

    assign {comb_sample, comb_frame_back, comb_fbv, comb_phase, comb_vswitch,
            comb_line_start, comb_frame_start, comb_threshold, comb_shift} = comb_fields;

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = tap_valid || weight_valid || error_valid || select_valid || comb_valid;

endmodule
