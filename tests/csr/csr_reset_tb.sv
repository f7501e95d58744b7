// ============================================================================
// csr_reset_tb.sv  AXI4-Lite outputs and writes at lite_rst_n
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Bench
// ============================================================================

module csr_reset_tb;

    localparam logic [11:0] REG_CTRL   = 12'h004;
    localparam logic [11:0] REG_IRQ_EN = 12'h010;

    logic        lite_clk = 1'b0;
    logic        lite_rst_n = 1'b0;
    logic        lite_reset_n;
    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b1;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b1;
    logic        irq;
    logic [3:0]  ch_enable;
    logic [7:0]  base_high;
    logic [3:0]  ch_standard;
    logic [3:0]  ch_mode;
    logic [31:0] ch_threshold;
    logic [11:0] ch_shift;
    logic [3:0]  event_drop = '0;
    int          errors = 0;

    always #8.7 lite_clk = ~lite_clk;

    // Registered reset and port reset as in the top level
    always_ff @(posedge lite_clk) begin
        lite_reset_n <= lite_rst_n;
    end

    yc_csr u_csr (
        .lite_clk        (lite_clk),
        .lite_rst_n      (lite_reset_n),
        .port_rst_n      (lite_rst_n & lite_reset_n),
        .scan_en         (1'b0),
        .s_axil_awaddr   (awaddr),
        .s_axil_awvalid  (awvalid),
        .s_axil_awready  (awready),
        .s_axil_wdata    (wdata),
        .s_axil_wstrb    (4'hF),
        .s_axil_wvalid   (wvalid),
        .s_axil_wready   (wready),
        .s_axil_bresp    (bresp),
        .s_axil_bvalid   (bvalid),
        .s_axil_bready   (bready),
        .s_axil_araddr   (araddr),
        .s_axil_arvalid  (arvalid),
        .s_axil_arready  (arready),
        .s_axil_rdata    (rdata),
        .s_axil_rresp    (rresp),
        .s_axil_rvalid   (rvalid),
        .s_axil_rready   (rready),
        .irq             (irq),
        .ch_enable       (ch_enable),
        .base_high       (base_high),
        .ch_standard     (ch_standard),
        .ch_mode         (ch_mode),
        .ch_threshold    (ch_threshold),
        .ch_shift        (ch_shift),
        .ch_active       (4'h0),
        .buffer_peak     (7'h0),
        .drop_count      (64'h0),
        .bad_frame_count (64'h0),
        .event_drop      (event_drop),
        .event_bad_frame (4'h0),
        .event_axi_error (4'h0)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // From every edge at which lite_rst_n is low, the valid and ready outputs
    // and irq must be low.
    always @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            #1;
            if (awready || wready || bvalid || arready || rvalid || irq) begin
                $display("csr-reset: ERROR at %0t: awready %b wready %b bvalid %b arready %b rvalid %b irq %b after an edge of lite_rst_n",
                         $time, awready, wready, bvalid, arready, rvalid, irq);
                errors++;
            end
        end
    end

    always @(ch_enable) begin
        if (ch_enable !== 4'h0 && ch_enable !== 4'hx) begin
            $display("csr-reset: ERROR at %0t: CTRL reads %h from a write at the first edge of lite_rst_n", $time, ch_enable);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic lite_reset_pulse();
        lite_rst_n = 1'b0;
        @(posedge lite_clk);
        #1 lite_rst_n = 1'b1;
        repeat (3) @(posedge lite_clk);
        #1;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        awaddr  = address;
        wdata   = data;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        wait (awready);
        @(posedge lite_clk);
        #1 awvalid = 1'b0;
        wvalid  = 1'b0;
    endtask

    task automatic expect_high(input logic value, input string what);
        if (!value) begin
            $display("csr-reset: ERROR, %s", what);
            errors++;
        end
    endtask

    initial begin
        repeat (3) @(posedge lite_clk);
        #1 lite_rst_n = 1'b1;
        repeat (3) @(posedge lite_clk);
        #1;

        // A CTRL write whose handshake falls on the first edge of lite_rst_n
        awaddr  = REG_CTRL;
        wdata   = 32'hF;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        @(posedge lite_clk);
        #1 expect_high(awready, "awready did not rise for the CTRL write");
        lite_rst_n = 1'b0;
        @(posedge lite_clk);
        #1 awvalid = 1'b0;
        wvalid     = 1'b0;
        lite_rst_n = 1'b1;
        repeat (4) @(posedge lite_clk);
        #1;

        // A write response held with bready low across a one-cycle lite_rst_n
        bready = 1'b0;
        write_register(REG_IRQ_EN, 32'h1);
        @(posedge lite_clk);
        #1 expect_high(bvalid, "the held write response did not come");
        lite_reset_pulse();
        bready = 1'b1;

        // The same for a read response held with rready low
        rready  = 1'b0;
        araddr  = 12'h000;
        arvalid = 1'b1;
        wait (arready);
        @(posedge lite_clk);
        #1 arvalid = 1'b0;
        @(posedge lite_clk);
        #1 expect_high(rvalid, "the held read response did not come");
        lite_reset_pulse();
        rready = 1'b1;

        // irq raised by an enabled drop event, then lite_rst_n
        write_register(REG_IRQ_EN, 32'h1);
        event_drop = 4'h1;
        @(posedge lite_clk);
        #1 event_drop = 4'h0;
        @(posedge lite_clk);
        #1 expect_high(irq, "irq did not rise for the drop event");
        lite_reset_pulse();

        if (errors == 0)
            $display("csr-reset: PASS, outputs low and no write taken from the first edge of lite_rst_n");
        else
            $display("csr-reset: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
