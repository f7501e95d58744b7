// ============================================================================
// sandspit_yc.sv  Four-channel motion-adaptive Y/C separator
// ============================================================================

module sandspit_yc #(
    parameter int BPF_TAPS = 11
) (
    input  logic        clk,
    input  logic        lite_clk,
    input  logic        rst_n,
    input  logic        lite_rst_n,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    output logic        irq,

    input  logic        comp_valid,
    input  logic [9:0]  comp_data,
    input  logic [1:0]  comp_channel,
    input  logic        comp_line_start,
    input  logic        comp_frame_start,
    input  logic [1:0]  comp_phase,
    input  logic        comp_vswitch,
    input  logic        comp_lock,

    output logic        ycc_valid,
    output logic [9:0]  ycc_y,
    output logic [9:0]  ycc_c,
    output logic        ycc_c_is_cr,
    output logic [1:0]  ycc_channel,
    output logic        ycc_line_start,
    output logic        ycc_frame_start,

    output logic [1:0]  m_axi_awid,
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic [2:0]  m_axi_awsize,
    output logic [1:0]  m_axi_awburst,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic [7:0]  m_axi_wstrb,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bid,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,
    output logic [1:0]  m_axi_arid,
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic [2:0]  m_axi_arsize,
    output logic [1:0]  m_axi_arburst,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [1:0]  m_axi_rid,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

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
    input  logic        s_axil_rready
);

    // Chains are stitched in layout.
    assign scan_out = 8'd0;

    // ========================================================================
    // Reset registers
    // ========================================================================

    // Both resets are registered at the boundary like every other input, so
    // that their fan-out to every flop of the domain has a whole cycle.
    logic core_reset_n;
    logic lite_reset_n;

    always_ff @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always_ff @(posedge lite_clk) begin
        lite_reset_n <= lite_rst_n;
    end

    // The AXI4 master and ycc_valid also follow the port reset at once, so
    // that no valid is high in the first cycle of rst_n, when the DRAM
    // controller is already in reset.
    logic port_reset_n;

    assign port_reset_n = rst_n & core_reset_n;

    // The AXI4-Lite valid and ready outputs and irq do the same with
    // lite_rst_n, for a master that is reset with it.
    logic lite_port_reset_n;

    assign lite_port_reset_n = lite_rst_n & lite_reset_n;

    // ========================================================================
    // Root clock gates
    // ========================================================================

    logic [3:0] ch_enable;
    logic       input_busy;
    logic       linebuf_busy;
    logic       framestore_busy;
    logic       comb2d_busy;
    logic       framecomb_busy;
    logic       motion_busy;
    logic       blend_busy;
    logic       unit_work;
    logic       run_work;
    logic [1:0] run_quiet;
    logic       run_q;

    // The enable term is taken from the register domain, one cycle ahead of
    // the core copies, so that the root gates pass the edge that loads a
    // channel's first sample. The port reset opens them for the edge at which
    // the registered reset acts. It arrives half a cycle late, so it joins
    // the other terms last, and the keep stops synthesis from merging it
    // into their tree.
    (* keep *) wire unit_work_net;

    assign unit_work_net = !core_reset_n || (|ch_enable)
                           || input_busy || linebuf_busy || framestore_busy || comb2d_busy
                           || framecomb_busy || motion_busy || blend_busy;
    assign unit_work     = unit_work_net;
    assign run_work      = !rst_n || unit_work;

    // run_q falls after four quiet cycles, which lets the last response and
    // the event holds behind it finish.
    always_ff @(posedge clk) begin
        if (run_work) begin
            run_quiet <= 2'd0;
            run_q     <= 1'b1;
        end else if (run_quiet != 2'd3) begin
            run_quiet <= run_quiet + 2'd1;
        end else begin
            run_q     <= 1'b0;
        end
    end

    logic input_clk;
    logic linebuf_clk;
    logic framestore_clk;
    logic comb2d_clk;
    logic framecomb_clk;
    logic motion_clk;
    logic blend_clk;

    yc_clock_gate u_root_gate_input (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    yc_clock_gate u_root_gate_linebuf (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (linebuf_clk)
    );

    yc_clock_gate u_root_gate_framestore (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (framestore_clk)
    );

    yc_clock_gate u_root_gate_comb2d (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (comb2d_clk)
    );

    yc_clock_gate u_root_gate_framecomb (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (framecomb_clk)
    );

    yc_clock_gate u_root_gate_motion (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (motion_clk)
    );

    yc_clock_gate u_root_gate_blend (
        .clk     (clk),
        .enable  (run_q),
        .scan_en (scan_en),
        .gclk    (blend_clk)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    logic [7:0]  base_high;
    logic [3:0]  ch_standard;
    logic [3:0]  ch_mode;
    logic [31:0] ch_threshold;
    logic [11:0] ch_shift;
    logic [3:0]  ch_active;
    logic [6:0]  buffer_peak;
    logic [63:0] drop_count;
    logic [63:0] bad_frame_count;
    logic [3:0]  event_drop;
    logic [3:0]  event_bad_frame;
    logic [3:0]  event_axi_error;

    yc_csr u_csr (
        .lite_clk        (lite_clk),
        .lite_rst_n      (lite_reset_n),
        .port_rst_n      (lite_port_reset_n),
        .scan_en         (scan_en),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .irq             (irq),
        .ch_enable       (ch_enable),
        .base_high       (base_high),
        .ch_standard     (ch_standard),
        .ch_mode         (ch_mode),
        .ch_threshold    (ch_threshold),
        .ch_shift        (ch_shift),
        .ch_active       (ch_active),
        .buffer_peak     (buffer_peak),
        .drop_count      (drop_count),
        .bad_frame_count (bad_frame_count),
        .event_drop      (event_drop),
        .event_bad_frame (event_bad_frame),
        .event_axi_error (event_axi_error)
    );

    // ========================================================================
    // Front end
    // ========================================================================

    logic        stall_q;
    logic        stall_request;
    logic        stall_waiting;

    // Slot leaving the input buffer
    logic        count_valid;
    logic [9:0]  count_sample;
    logic [1:0]  count_channel;
    logic        count_line_start;
    logic        count_frame_start;
    logic [1:0]  count_phase;
    logic        count_vswitch;
    logic        count_lock;
    logic        count_drop;
    logic        count_start;

    // Column, line and store events of that slot
    logic [8:0]  count_word;
    logic [2:0]  count_offset;
    logic        count_word_done;
    logic [7:0]  count_word_last;
    logic        count_centre_ready;
    logic [8:0]  count_centre_length;
    logic        count_centre_clean;
    logic        count_store;
    logic [7:0]  count_store_word;
    logic [9:0]  count_store_line;
    logic        count_store_overrun;
    logic        count_frame_overrun;
    logic        count_frame_damaged;

    // Stored lines n-1 and n-2 of every channel
    logic [3:0]  line1_ready;
    logic [3:0]  line2_ready;
    logic [3:0]  line1_clean;
    logic [3:0]  line2_clean;
    logic [35:0] line1_length;
    logic [35:0] line2_length;
    logic [39:0] line1_number;
    logic [39:0] line2_number;

    logic        fetch_centre_lock;
    logic [63:0] fetch_store_data;

    // Slot bus
    logic        slot_valid;
    logic [1:0]  slot_channel;
    logic [9:0]  slot_x0;
    logic [9:0]  slot_x1;
    logic [9:0]  slot_x2;
    logic [9:0]  slot_x3;
    logic [9:0]  slot_x4;
    logic [1:0]  slot_phase;
    logic        slot_vswitch;
    logic        slot_fbv;
    logic [9:0]  slot_frame_back;
    logic        slot_line_start;
    logic        slot_frame_start;
    logic        slot_pal;
    logic [7:0]  slot_threshold;
    logic [2:0]  slot_shift;

    yc_input u_input (
        .clk               (input_clk),
        .free_clk          (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .stall_q           (stall_q),
        .comp_valid        (comp_valid),
        .comp_data         (comp_data),
        .comp_channel      (comp_channel),
        .comp_line_start   (comp_line_start),
        .comp_frame_start  (comp_frame_start),
        .comp_phase        (comp_phase),
        .comp_vswitch      (comp_vswitch),
        .comp_lock         (comp_lock),
        .ch_enable         (ch_enable),
        .count_valid       (count_valid),
        .count_sample      (count_sample),
        .count_channel     (count_channel),
        .count_line_start  (count_line_start),
        .count_frame_start (count_frame_start),
        .count_phase       (count_phase),
        .count_vswitch     (count_vswitch),
        .count_lock        (count_lock),
        .count_drop        (count_drop),
        .count_start       (count_start),
        .ch_active         (ch_active),
        .buffer_peak       (buffer_peak),
        .drop_count        (drop_count),
        .event_drop        (event_drop),
        .busy              (input_busy)
    );

    yc_linebuf u_linebuf (
        .clk                 (linebuf_clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .stall_q             (stall_q),
        .count_valid         (count_valid),
        .count_sample        (count_sample),
        .count_channel       (count_channel),
        .count_line_start    (count_line_start),
        .count_frame_start   (count_frame_start),
        .count_phase         (count_phase),
        .count_vswitch       (count_vswitch),
        .count_lock          (count_lock),
        .count_drop          (count_drop),
        .count_start         (count_start),
        .count_word          (count_word),
        .count_offset        (count_offset),
        .count_word_done     (count_word_done),
        .count_word_last     (count_word_last),
        .count_centre_ready  (count_centre_ready),
        .count_centre_length (count_centre_length),
        .count_centre_clean  (count_centre_clean),
        .count_store         (count_store),
        .count_store_word    (count_store_word),
        .count_store_line    (count_store_line),
        .count_store_overrun (count_store_overrun),
        .count_frame_overrun (count_frame_overrun),
        .count_frame_damaged (count_frame_damaged),
        .line1_ready         (line1_ready),
        .line2_ready         (line2_ready),
        .line1_clean         (line1_clean),
        .line2_clean         (line2_clean),
        .line1_length        (line1_length),
        .line2_length        (line2_length),
        .line1_number        (line1_number),
        .line2_number        (line2_number),
        .fetch_centre_lock   (fetch_centre_lock),
        .fetch_store_data    (fetch_store_data),
        .slot_valid          (slot_valid),
        .slot_channel        (slot_channel),
        .slot_x0             (slot_x0),
        .slot_x1             (slot_x1),
        .slot_x2             (slot_x2),
        .slot_x3             (slot_x3),
        .slot_x4             (slot_x4),
        .slot_phase          (slot_phase),
        .slot_vswitch        (slot_vswitch),
        .slot_line_start     (slot_line_start),
        .slot_frame_start    (slot_frame_start),
        .busy                (linebuf_busy)
    );

    yc_framestore u_framestore (
        .clk                 (framestore_clk),
        .free_clk            (clk),
        .rst_n               (port_reset_n),
        .scan_en             (scan_en),
        .stall_q             (stall_q),
        .ch_standard         (ch_standard),
        .ch_mode             (ch_mode),
        .ch_threshold        (ch_threshold),
        .ch_shift            (ch_shift),
        .base_high           (base_high),
        .count_valid         (count_valid),
        .count_channel       (count_channel),
        .count_line_start    (count_line_start),
        .count_frame_start   (count_frame_start),
        .count_start         (count_start),
        .count_word          (count_word),
        .count_offset        (count_offset),
        .count_word_done     (count_word_done),
        .count_word_last     (count_word_last),
        .count_centre_ready  (count_centre_ready),
        .count_centre_length (count_centre_length),
        .count_centre_clean  (count_centre_clean),
        .count_store         (count_store),
        .count_store_word    (count_store_word),
        .count_store_line    (count_store_line),
        .count_store_overrun (count_store_overrun),
        .count_frame_overrun (count_frame_overrun),
        .count_frame_damaged (count_frame_damaged),
        .line1_ready         (line1_ready),
        .line2_ready         (line2_ready),
        .line1_clean         (line1_clean),
        .line2_clean         (line2_clean),
        .line1_length        (line1_length),
        .line2_length        (line2_length),
        .line1_number        (line1_number),
        .line2_number        (line2_number),
        .fetch_centre_lock   (fetch_centre_lock),
        .fetch_store_data    (fetch_store_data),
        .stall_request       (stall_request),
        .stall_waiting       (stall_waiting),
        .slot_fbv            (slot_fbv),
        .slot_frame_back     (slot_frame_back),
        .slot_pal            (slot_pal),
        .slot_threshold      (slot_threshold),
        .slot_shift          (slot_shift),
        .m_axi_awid          (m_axi_awid),
        .m_axi_awaddr        (m_axi_awaddr),
        .m_axi_awlen         (m_axi_awlen),
        .m_axi_awsize        (m_axi_awsize),
        .m_axi_awburst       (m_axi_awburst),
        .m_axi_awvalid       (m_axi_awvalid),
        .m_axi_awready       (m_axi_awready),
        .m_axi_wdata         (m_axi_wdata),
        .m_axi_wstrb         (m_axi_wstrb),
        .m_axi_wlast         (m_axi_wlast),
        .m_axi_wvalid        (m_axi_wvalid),
        .m_axi_wready        (m_axi_wready),
        .m_axi_bid           (m_axi_bid),
        .m_axi_bresp         (m_axi_bresp),
        .m_axi_bvalid        (m_axi_bvalid),
        .m_axi_bready        (m_axi_bready),
        .m_axi_arid          (m_axi_arid),
        .m_axi_araddr        (m_axi_araddr),
        .m_axi_arlen         (m_axi_arlen),
        .m_axi_arsize        (m_axi_arsize),
        .m_axi_arburst       (m_axi_arburst),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_arready       (m_axi_arready),
        .m_axi_rid           (m_axi_rid),
        .m_axi_rdata         (m_axi_rdata),
        .m_axi_rresp         (m_axi_rresp),
        .m_axi_rlast         (m_axi_rlast),
        .m_axi_rvalid        (m_axi_rvalid),
        .m_axi_rready        (m_axi_rready),
        .bad_frame_count     (bad_frame_count),
        .event_bad_frame     (event_bad_frame),
        .event_axi_error     (event_axi_error),
        .busy                (framestore_busy)
    );

    // Placed near the die centre, it reaches every enable within a cycle.
    yc_stall u_stall (
        .clk     (clk),
        .rst_n   (core_reset_n),
        .request (stall_request),
        .waiting (stall_waiting),
        .stall_q (stall_q)
    );

    // ========================================================================
    // Separation
    // ========================================================================

    logic               comb_valid;
    logic [1:0]         comb_channel;
    logic signed [11:0] comb_chroma;
    logic [9:0]         comb_centre;
    logic [9:0]         comb_sample;
    logic [9:0]         comb_frame_back;
    logic               comb_fbv;
    logic [1:0]         comb_phase;
    logic               comb_vswitch;
    logic               comb_line_start;
    logic               comb_frame_start;
    logic [7:0]         comb_threshold;
    logic [2:0]         comb_shift;

    logic               framecomb_valid;
    logic [1:0]         framecomb_channel;
    logic signed [11:0] framecomb_chroma;
    logic signed [12:0] framecomb_mismatch;
    logic signed [11:0] framecomb_sum;
    logic               framecomb_fbv;
    logic [9:0]         framecomb_centre;
    logic [1:0]         framecomb_phase;
    logic               framecomb_vswitch;
    logic               framecomb_line_start;
    logic               framecomb_frame_start;
    logic [7:0]         framecomb_threshold;
    logic [2:0]         framecomb_shift;

    logic               motion_valid;
    logic [1:0]         motion_channel;
    logic [4:0]         motion_blend;
    logic signed [12:0] motion_mismatch;
    logic signed [11:0] motion_chroma;
    logic [9:0]         motion_centre;
    logic [1:0]         motion_phase;
    logic               motion_vswitch;
    logic               motion_line_start;
    logic               motion_frame_start;

    yc_comb2d #(
        .BPF_TAPS (BPF_TAPS)
    ) u_comb2d (
        .clk              (comb2d_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .stall_q          (stall_q),
        .slot_valid       (slot_valid),
        .slot_channel     (slot_channel),
        .slot_x0          (slot_x0),
        .slot_x1          (slot_x1),
        .slot_x2          (slot_x2),
        .slot_x3          (slot_x3),
        .slot_x4          (slot_x4),
        .slot_phase       (slot_phase),
        .slot_vswitch     (slot_vswitch),
        .slot_fbv         (slot_fbv),
        .slot_frame_back  (slot_frame_back),
        .slot_line_start  (slot_line_start),
        .slot_frame_start (slot_frame_start),
        .slot_pal         (slot_pal),
        .slot_threshold   (slot_threshold),
        .slot_shift       (slot_shift),
        .comb_valid       (comb_valid),
        .comb_channel     (comb_channel),
        .comb_chroma      (comb_chroma),
        .comb_centre      (comb_centre),
        .comb_sample      (comb_sample),
        .comb_frame_back  (comb_frame_back),
        .comb_fbv         (comb_fbv),
        .comb_phase       (comb_phase),
        .comb_vswitch     (comb_vswitch),
        .comb_line_start  (comb_line_start),
        .comb_frame_start (comb_frame_start),
        .comb_threshold   (comb_threshold),
        .comb_shift       (comb_shift),
        .busy             (comb2d_busy)
    );

    yc_framecomb #(
        .BPF_TAPS (BPF_TAPS)
    ) u_framecomb (
        .clk                   (framecomb_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .stall_q               (stall_q),
        .comb_valid            (comb_valid),
        .comb_channel          (comb_channel),
        .comb_chroma           (comb_chroma),
        .comb_centre           (comb_centre),
        .comb_sample           (comb_sample),
        .comb_frame_back       (comb_frame_back),
        .comb_fbv              (comb_fbv),
        .comb_phase            (comb_phase),
        .comb_vswitch          (comb_vswitch),
        .comb_line_start       (comb_line_start),
        .comb_frame_start      (comb_frame_start),
        .comb_threshold        (comb_threshold),
        .comb_shift            (comb_shift),
        .framecomb_valid       (framecomb_valid),
        .framecomb_channel     (framecomb_channel),
        .framecomb_chroma      (framecomb_chroma),
        .framecomb_mismatch    (framecomb_mismatch),
        .framecomb_sum         (framecomb_sum),
        .framecomb_fbv         (framecomb_fbv),
        .framecomb_centre      (framecomb_centre),
        .framecomb_phase       (framecomb_phase),
        .framecomb_vswitch     (framecomb_vswitch),
        .framecomb_line_start  (framecomb_line_start),
        .framecomb_frame_start (framecomb_frame_start),
        .framecomb_threshold   (framecomb_threshold),
        .framecomb_shift       (framecomb_shift),
        .busy                  (framecomb_busy)
    );

    yc_motion u_motion (
        .clk                   (motion_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .stall_q               (stall_q),
        .framecomb_valid       (framecomb_valid),
        .framecomb_channel     (framecomb_channel),
        .framecomb_chroma      (framecomb_chroma),
        .framecomb_mismatch    (framecomb_mismatch),
        .framecomb_sum         (framecomb_sum),
        .framecomb_fbv         (framecomb_fbv),
        .framecomb_centre      (framecomb_centre),
        .framecomb_phase       (framecomb_phase),
        .framecomb_vswitch     (framecomb_vswitch),
        .framecomb_line_start  (framecomb_line_start),
        .framecomb_frame_start (framecomb_frame_start),
        .framecomb_threshold   (framecomb_threshold),
        .framecomb_shift       (framecomb_shift),
        .motion_valid          (motion_valid),
        .motion_channel        (motion_channel),
        .motion_blend          (motion_blend),
        .motion_mismatch       (motion_mismatch),
        .motion_chroma         (motion_chroma),
        .motion_centre         (motion_centre),
        .motion_phase          (motion_phase),
        .motion_vswitch        (motion_vswitch),
        .motion_line_start     (motion_line_start),
        .motion_frame_start    (motion_frame_start),
        .busy                  (motion_busy)
    );

    yc_blend #(
        .BPF_TAPS (BPF_TAPS)
    ) u_blend (
        .clk                (blend_clk),
        .free_clk           (clk),
        .rst_n              (core_reset_n),
        .port_rst_n         (port_reset_n),
        .scan_en            (scan_en),
        .stall_q            (stall_q),
        .motion_valid       (motion_valid),
        .motion_channel     (motion_channel),
        .motion_blend       (motion_blend),
        .motion_mismatch    (motion_mismatch),
        .motion_chroma      (motion_chroma),
        .motion_centre      (motion_centre),
        .motion_phase       (motion_phase),
        .motion_vswitch     (motion_vswitch),
        .motion_line_start  (motion_line_start),
        .motion_frame_start (motion_frame_start),
        .ycc_valid          (ycc_valid),
        .ycc_y              (ycc_y),
        .ycc_c              (ycc_c),
        .ycc_c_is_cr        (ycc_c_is_cr),
        .ycc_channel        (ycc_channel),
        .ycc_line_start     (ycc_line_start),
        .ycc_frame_start    (ycc_frame_start),
        .busy               (blend_busy)
    );

endmodule
