// ============================================================================
// scan_shift_tb.sv  Scan shift and capture bench of the netlist
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gate
// ============================================================================

// Liberty models leave out integrated clock gates, so this one stands in for
// the kit cell. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic SCE,
    input  logic CLK
);

    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

// ============================================================================
// Bench
// ============================================================================

module scan_shift_tb;

    `include "chains.svh"

    localparam int CHAINS    = 8;
    localparam int EXTRA     = 200;
    localparam int HALF_NS   = 20;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk = 0;
    logic        lite_clk = 0;
    logic        rst_n;
    logic        lite_rst_n;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        irq;

    logic        comp_valid;
    logic [9:0]  comp_data;
    logic [1:0]  comp_channel;
    logic        comp_line_start;
    logic        comp_frame_start;
    logic [1:0]  comp_phase;
    logic        comp_vswitch;
    logic        comp_lock;

    logic        ycc_valid;
    logic [9:0]  ycc_y;
    logic [9:0]  ycc_c;
    logic        ycc_c_is_cr;
    logic [1:0]  ycc_channel;
    logic        ycc_line_start;
    logic        ycc_frame_start;

    logic [1:0]  m_axi_awid;
    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic [2:0]  m_axi_awsize;
    logic [1:0]  m_axi_awburst;
    logic        m_axi_awvalid;
    logic        m_axi_awready;
    logic [63:0] m_axi_wdata;
    logic [7:0]  m_axi_wstrb;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready;
    logic [1:0]  m_axi_bid;
    logic [1:0]  m_axi_bresp;
    logic        m_axi_bvalid;
    logic        m_axi_bready;
    logic [1:0]  m_axi_arid;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [1:0]  m_axi_rid;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;

    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;

    sandspit_yc dut (.*);

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    localparam int CYCLES = LONGEST_CHAIN + EXTRA;

    logic [31:0] lfsr [CHAINS];
    bit          forced   [CHAINS][CYCLES];
    bit          sent     [CHAINS][CYCLES];
    bit          received [CHAINS][CYCLES];
    bit          unloaded [CHAINS][CYCLES];
    int          failures = 0;
    int          captured = 0;
    int          bad_chains = 0;
    int          delay;

    // Both clocks pulse together, at the 40 ns shift period.
    task automatic pulse();
        #HALF_NS;
        clk = 1;
        lite_clk = 1;
        #HALF_NS;
        clk = 0;
        lite_clk = 0;
    endtask

    function automatic bit next_bit(int chain);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        return lfsr[chain][0];
    endfunction

    // Every input gets a fixed value, and a new random one for capture. Both
    // resets are asserted in capture, which the planted fault on
    // lite_reset_n relies on.
    task automatic drive_inputs(bit random);
        {rst_n, lite_rst_n} = random ? 2'b00 : 2'b11;
        {comp_valid, comp_line_start, comp_frame_start,
         comp_vswitch, comp_lock} = random ? 5'($urandom) : '0;
        comp_data      = random ? 10'($urandom) : '0;
        comp_channel   = random ? 2'($urandom)  : '0;
        comp_phase     = random ? 2'($urandom)  : '0;
        {m_axi_awready, m_axi_wready, m_axi_bvalid, m_axi_arready,
         m_axi_rlast, m_axi_rvalid} = random ? 6'($urandom) : '0;
        m_axi_bid      = random ? 2'($urandom)  : '0;
        m_axi_bresp    = random ? 2'($urandom)  : '0;
        m_axi_rid      = random ? 2'($urandom)  : '0;
        m_axi_rresp    = random ? 2'($urandom)  : '0;
        m_axi_rdata    = random ? {$urandom, $urandom} : '0;
        s_axil_awaddr  = random ? 12'($urandom) : '0;
        s_axil_wdata   = random ? $urandom      : '0;
        s_axil_wstrb   = random ? 4'($urandom)  : '0;
        s_axil_araddr  = random ? 12'($urandom) : '0;
        {s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid,
         s_axil_rready} = random ? 5'($urandom) : '0;
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Cycles after which the pattern of a chain comes back, or -1
    function automatic int delay_of(int chain);
        for (int delay = 1; delay < CYCLES - 16; delay++) begin
            bit same = 1;
            for (int cycle = delay; cycle < CYCLES && same; cycle++)
                same = received[chain][cycle] == sent[chain][cycle - delay];
            if (same) return delay;
        end
        return -1;
    endfunction

    // The flop at a position reaches scan_out after LENGTH - 1 - POSITION
    // shifts of the unload.
    task automatic expect_capture(int chain, int position, bit value, string name);
        automatic bit seen = unloaded[chain][chain_length(chain) - 1 - position];
        captured++;
        if (seen !== value) begin
            failures++;
            $display("FAIL  capture chain %0d position %0d  %s holds %0d, expected %0d",
                     chain, position, name, seen, value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 32'h1234_5678 + 32'h0101_0097 * chain;
        `include "force.svh"
        drive_inputs(0);
        scan_en = 1;
        scan_in = '0;

        // Load
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle]     = forced[chain][CYCLES - 1 - cycle] ? 1'b1 : next_bit(chain);
                scan_in[chain]         = sent[chain][cycle];
                received[chain][cycle] = scan_out[chain];
            end
            pulse();
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            delay = delay_of(chain);
            if (delay != chain_length(chain))
                bad_chains++;
            if (delay < 0)
                $display("FAIL  shift chain %0d  %0d flops, the pattern never came back",
                         chain, chain_length(chain));
            else
                $display("%s  shift chain %0d  %0d flops, the pattern came back after %0d cycles",
                         delay == chain_length(chain) ? "PASS" : "FAIL", chain, chain_length(chain), delay);
        end

        // Capture
        drive_inputs(1);
        #1 scan_en = 0;
        pulse();
        #1 scan_en = 1;

        // Unload
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                unloaded[chain][cycle] = scan_out[chain];
                scan_in[chain] = 0;
            end
            pulse();
        end
        `include "capture.svh"
        $display("%s  capture  %0d boundary flops, %0d wrong",
                 failures == 0 && captured > 0 ? "PASS" : "FAIL", captured, failures);

        if (bad_chains == 0 && failures == 0 && captured > 0) begin
            $display("scan-shift: PASS, 8 chains shift and %0d flops capture", captured);
            $finish;
        end else begin
            $display("scan-shift: FAIL, %0d chains shift wrongly and %0d of %0d flops capture wrongly",
                     bad_chains, failures, captured);
            $fatal(1);
        end
    end

endmodule
