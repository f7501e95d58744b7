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

    `define DATA_INPUTS {rst_n, lite_rst_n, \
        comp_valid, comp_data, comp_channel, comp_line_start, comp_frame_start, \
        comp_phase, comp_vswitch, comp_lock, \
        m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid, \
        m_axi_arready, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid, \
        s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, \
        s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_rready}

    localparam int INPUT_BITS = $bits(`DATA_INPUTS);

    typedef enum {IDLE, RANDOM, INVERTED} input_mode_t;

    logic [31:0] lfsr [CHAINS];
    bit          forced       [CHAINS][CYCLES];
    bit          forced_value [CHAINS][CYCLES];
    bit          sent         [CHAINS][CYCLES];
    bit          received     [CHAINS][CYCLES];
    bit          chain_good   [CHAINS];
    int          failures = 0;
    int          captured = 0;
    int          skipped = 0;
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

    // The first load holds the resets released and every other input low.
    // Each pattern is captured twice, with random inputs and then with all of
    // them inverted, so that every probed flop sees both values of its port.
    // The pattern's held inputs are set again after each.
    task automatic drive_inputs(input_mode_t mode);
        logic [INPUT_BITS-1:0] value;
        case (mode)
            IDLE: value = {2'b11, (INPUT_BITS - 2)'(0)};
            RANDOM: begin
                for (int index = 0; index < INPUT_BITS; index++)
                    value[index] = 1'($urandom);
            end
            INVERTED: value = ~`DATA_INPUTS;
            default: value = '0;
        endcase
        `DATA_INPUTS = value;
    endtask

    // After a load of N shifts, the flop at a position holds the bit sent in
    // cycle N - 1 - POSITION.
    function automatic void force_bit(int chain, int position, bit value);
        forced[chain][position]       = 1;
        forced_value[chain][position] = value;
    endfunction

    // Loads a pattern and unloads the chains' previous content into received
    task automatic shift(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle]     = forced[chain][cycles - 1 - cycle] ?
                                         forced_value[chain][cycles - 1 - cycle] : next_bit(chain);
                scan_in[chain]         = sent[chain][cycle];
                received[chain][cycle] = scan_out[chain];
            end
            pulse();
        end
    endtask

    task automatic capture();
        #1 scan_en = 0;
        pulse();
        #1 scan_en = 1;
    endtask

    `include "patterns.svh"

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
    // shifts of the unload. A chain that does not shift back is not read,
    // because its unload would blame flops that are right. Nor is a check
    // whose pattern holds values of its cone on such a chain (held, a mask of
    // chains), because that chain loaded other values.
    task automatic expect_capture(int chain, int position, bit value, string name, bit [7:0] held);
        automatic bit seen = received[chain][chain_length(chain) - 1 - position];
        automatic bit loaded = 1;
        for (int other = 0; other < CHAINS; other++)
            if (held[other] && !chain_good[other])
                loaded = 0;
        if (!chain_good[chain] || !loaded) begin
            skipped++;
            return;
        end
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
        drive_inputs(IDLE);
        scan_en = 1;
        scan_in = '0;

        // Load with the shift check
        load_pattern(0);
        shift(CYCLES);
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay = delay_of(chain);
            chain_good[chain] = delay == chain_length(chain);
            if (!chain_good[chain])
                bad_chains++;
            if (delay < 0)
                $display("FAIL  shift chain %0d  %0d flops, the pattern never came back",
                         chain, chain_length(chain));
            else
                $display("%s  shift chain %0d  %0d flops, the pattern came back after %0d cycles",
                         chain_good[chain] ? "PASS" : "FAIL", chain, chain_length(chain), delay);
        end

        // Capture, each pattern twice
        for (int round = 0; round < 2 * PATTERNS; round++) begin
            if (round > 0) begin
                load_pattern(round / 2);
                shift(LONGEST_CHAIN);
                check_capture((round - 1) / 2);
            end
            drive_inputs(round % 2 ? INVERTED : RANDOM);
            hold_inputs(round / 2);
            capture();
        end
        shift(LONGEST_CHAIN);
        check_capture(PATTERNS - 1);

        if (skipped > 0)
            $display("SKIP  capture  %0d checks on or loaded through chains that do not shift", skipped);
        $display("%s  capture  %0d of %0d boundary flops in %0d patterns, %0d checks, %0d wrong",
                 failures == 0 && captured > 0 ? "PASS" : "FAIL", PROBES, BOUNDARY_FLOPS,
                 PATTERNS, captured, failures);

        if (bad_chains == 0 && failures == 0 && captured > 0) begin
            $display("scan-shift: PASS, 8 chains shift and %0d of %0d boundary flops capture",
                     PROBES, BOUNDARY_FLOPS);
            $finish;
        end else begin
            $display("scan-shift: FAIL, %0d chains shift wrongly and %0d of %0d capture checks are wrong",
                     bad_chains, failures, captured);
            $fatal(1);
        end
    end

endmodule
