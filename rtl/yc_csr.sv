// ============================================================================
// yc_csr.sv  AXI4-Lite slave and control registers
// ============================================================================

module yc_csr (
    input  logic        lite_clk,
    input  logic        lite_rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        irq,
    output logic [3:0]  ch_enable,
    output logic [7:0]  base_high,
    output logic [3:0]  ch_standard,
    output logic [3:0]  ch_mode,
    output logic [31:0] ch_threshold,
    output logic [11:0] ch_shift,

    input  logic [3:0]  ch_active,
    input  logic [6:0]  buffer_peak,
    input  logic [63:0] drop_count,
    input  logic [63:0] bad_frame_count,
    input  logic [3:0]  event_drop,
    input  logic [3:0]  event_bad_frame,
    input  logic [3:0]  event_axi_error
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [31:0] IDENTITY       = 32'h5943_0001;

    localparam logic [9:0]  WORD_ID        = 10'h000;
    localparam logic [9:0]  WORD_CTRL      = 10'h001;
    localparam logic [9:0]  WORD_BASE      = 10'h002;
    localparam logic [9:0]  WORD_IRQ       = 10'h003;
    localparam logic [9:0]  WORD_IRQ_EN    = 10'h004;
    localparam logic [9:0]  WORD_STATUS    = 10'h005;
    localparam logic [9:0]  WORD_PEAK      = 10'h006;
    localparam logic [9:0]  WORD_CHANNEL   = 10'h008;

    localparam logic [7:0]  THRESHOLD_INIT = 8'h10;
    localparam logic [2:0]  SHIFT_INIT     = 3'd2;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    // Ready is a registered one-cycle pulse that takes the address and the
    // data together. A write that meets the first edge of lite_rst_n is not
    // taken, because the registers reset only an edge later.
    logic       write_ready;
    logic       write_fire;
    logic [9:0] write_word;

    assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid & port_rst_n;
    assign write_word = s_axil_awaddr[11:2];

    always_ff @(posedge lite_clk) begin
        if (!port_rst_n) begin
            write_ready   <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
            if (write_fire) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    assign s_axil_awready = write_ready;
    assign s_axil_wready  = write_ready;

    // ------------------------------------------------------------------------
    // Register write strobes
    // ------------------------------------------------------------------------

    logic       write_ctrl;
    logic       write_base;
    logic       write_irq;
    logic [1:0] write_irq_enable;
    logic [3:0] write_config [3];

    assign write_ctrl          = write_fire & (write_word == WORD_CTRL) & s_axil_wstrb[0];
    assign write_base          = write_fire & (write_word == WORD_BASE) & s_axil_wstrb[3];
    assign write_irq           = write_fire & (write_word == WORD_IRQ);
    assign write_irq_enable[0] = write_fire & (write_word == WORD_IRQ_EN) & s_axil_wstrb[0];
    assign write_irq_enable[1] = write_fire & (write_word == WORD_IRQ_EN) & s_axil_wstrb[1];

    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            for (int n = 0; n < 4; n++) begin
                write_config[lane][n] = write_fire & (write_word == WORD_CHANNEL + 10'(4 * n))
                                      & s_axil_wstrb[lane];
            end
        end
    end

    // ------------------------------------------------------------------------
    // CTRL and BASE
    // ------------------------------------------------------------------------

    logic ctrl_clk;
    logic base_clk;

    yc_clock_gate u_ctrl_gate (
        .clk     (lite_clk),
        .enable  (write_ctrl | ~lite_rst_n),
        .scan_en (scan_en),
        .gclk    (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        if (!lite_rst_n) begin
            ch_enable <= 4'd0;
        end else begin
            ch_enable <= s_axil_wdata[3:0];
        end
    end

    yc_clock_gate u_base_gate (
        .clk     (lite_clk),
        .enable  (write_base | ~lite_rst_n),
        .scan_en (scan_en),
        .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (!lite_rst_n) begin
            base_high <= 8'd0;
        end else begin
            base_high <= s_axil_wdata[31:24];
        end
    end

    // ------------------------------------------------------------------------
    // Channel configuration
    // ------------------------------------------------------------------------

    for (genvar n = 0; n < 4; n++) begin : g_channel
        logic       mode_clk;
        logic       threshold_clk;
        logic       shift_clk;
        logic       standard;
        logic       mode;
        logic [7:0] threshold;
        logic [2:0] shift;

        yc_clock_gate u_mode_gate (
            .clk     (lite_clk),
            .enable  (write_config[0][n] | ~lite_rst_n),
            .scan_en (scan_en),
            .gclk    (mode_clk)
        );

        always_ff @(posedge mode_clk) begin
            if (!lite_rst_n) begin
                standard <= 1'b0;
                mode     <= 1'b0;
            end else begin
                standard <= s_axil_wdata[0];
                mode     <= s_axil_wdata[1];
            end
        end

        yc_clock_gate u_threshold_gate (
            .clk     (lite_clk),
            .enable  (write_config[1][n] | ~lite_rst_n),
            .scan_en (scan_en),
            .gclk    (threshold_clk)
        );

        always_ff @(posedge threshold_clk) begin
            if (!lite_rst_n) begin
                threshold <= THRESHOLD_INIT;
            end else begin
                threshold <= s_axil_wdata[15:8];
            end
        end

        yc_clock_gate u_shift_gate (
            .clk     (lite_clk),
            .enable  (write_config[2][n] | ~lite_rst_n),
            .scan_en (scan_en),
            .gclk    (shift_clk)
        );

        always_ff @(posedge shift_clk) begin
            if (!lite_rst_n) begin
                shift <= SHIFT_INIT;
            end else begin
                shift <= s_axil_wdata[18:16];
            end
        end

        assign ch_standard[n]          = standard;
        assign ch_mode[n]              = mode;
        assign ch_threshold[8*n +: 8]  = threshold;
        assign ch_shift[3*n +: 3]      = shift;
    end

    // ------------------------------------------------------------------------
    // Interrupts
    // ------------------------------------------------------------------------

    // An event in the cycle of a write of one keeps its bit set.
    logic [11:0] irq_status;
    logic [11:0] irq_status_next;
    logic [11:0] irq_enable;
    logic [11:0] irq_enable_next;
    logic [7:0]  irq_enable_low;
    logic [3:0]  irq_enable_high;
    logic [11:0] irq_event;
    logic [11:0] irq_clear;
    logic        status_clk;
    logic        irq_enable_low_clk;
    logic        irq_enable_high_clk;

    // event and clear masks
    assign irq_event = {event_axi_error, event_bad_frame, event_drop};

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            irq_clear[i] = write_irq & s_axil_wstrb[i / 8] & s_axil_wdata[i];
        end
    end

    assign irq_status_next = irq_event | (irq_status & ~irq_clear);

    yc_clock_gate u_status_gate (
        .clk     (lite_clk),
        .enable  ((|irq_event) | write_irq | ~lite_rst_n),
        .scan_en (scan_en),
        .gclk    (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (!lite_rst_n) begin
            irq_status <= 12'd0;
        end else begin
            irq_status <= irq_status_next;
        end
    end

    yc_clock_gate u_irq_enable_low_gate (
        .clk     (lite_clk),
        .enable  (write_irq_enable[0] | ~lite_rst_n),
        .scan_en (scan_en),
        .gclk    (irq_enable_low_clk)
    );

    always_ff @(posedge irq_enable_low_clk) begin
        if (!lite_rst_n) begin
            irq_enable_low <= 8'd0;
        end else begin
            irq_enable_low <= s_axil_wdata[7:0];
        end
    end

    yc_clock_gate u_irq_enable_high_gate (
        .clk     (lite_clk),
        .enable  (write_irq_enable[1] | ~lite_rst_n),
        .scan_en (scan_en),
        .gclk    (irq_enable_high_clk)
    );

    always_ff @(posedge irq_enable_high_clk) begin
        if (!lite_rst_n) begin
            irq_enable_high <= 4'd0;
        end else begin
            irq_enable_high <= s_axil_wdata[11:8];
        end
    end

    assign irq_enable = {irq_enable_high, irq_enable_low};

    // irq is registered from the next state of both registers, because it
    // must change in the same cycle as they do.
    always_comb begin
        irq_enable_next = irq_enable;
        if (write_irq_enable[0]) begin
            irq_enable_next[7:0] = s_axil_wdata[7:0];
        end
        if (write_irq_enable[1]) begin
            irq_enable_next[11:8] = s_axil_wdata[11:8];
        end
    end

    always_ff @(posedge lite_clk) begin
        if (!port_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_fire;
    logic [9:0]  read_word;
    logic [31:0] read_value;
    logic        read_clk;

    assign read_fire = s_axil_arready & s_axil_arvalid;
    assign read_word = s_axil_araddr[11:2];

    always_ff @(posedge lite_clk) begin
        if (!port_rst_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b0;
        end else begin
            s_axil_arready <= s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
            if (read_fire) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    always_comb begin
        read_value = 32'd0;
        case (read_word)
            WORD_ID:     read_value = IDENTITY;
            WORD_CTRL:   read_value = {28'd0, ch_enable};
            WORD_BASE:   read_value = {base_high, 24'd0};
            WORD_IRQ:    read_value = {20'd0, irq_status};
            WORD_IRQ_EN: read_value = {20'd0, irq_enable};
            WORD_STATUS: read_value = {28'd0, ch_active};
            WORD_PEAK:   read_value = {25'd0, buffer_peak};
            default: begin
                for (int n = 0; n < 4; n++) begin
                    if (read_word == WORD_CHANNEL + 10'(4 * n)) begin
                        read_value = {13'd0, ch_shift[3*n +: 3], ch_threshold[8*n +: 8],
                                      6'd0, ch_mode[n], ch_standard[n]};
                    end
                    if (read_word == WORD_CHANNEL + 10'(4 * n + 1)) begin
                        read_value = {16'd0, drop_count[16*n +: 16]};
                    end
                    if (read_word == WORD_CHANNEL + 10'(4 * n + 2)) begin
                        read_value = {16'd0, bad_frame_count[16*n +: 16]};
                    end
                end
            end
        endcase
    end

    yc_clock_gate u_read_gate (
        .clk     (lite_clk),
        .enable  (read_fire),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        s_axil_rdata <= read_value;
    end

endmodule
