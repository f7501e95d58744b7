// ============================================================================
// yc_input.sv  Composite port register, channel filter and input buffer
// ============================================================================

module yc_input (
    input  logic        clk,
    input  logic        free_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall_q,

    input  logic        comp_valid,
    input  logic [9:0]  comp_data,
    input  logic [1:0]  comp_channel,
    input  logic        comp_line_start,
    input  logic        comp_frame_start,
    input  logic [1:0]  comp_phase,
    input  logic        comp_vswitch,
    input  logic        comp_lock,

    input  logic [3:0]  ch_enable,

    output logic        count_valid,
    output logic [9:0]  count_sample,
    output logic [1:0]  count_channel,
    output logic        count_line_start,
    output logic        count_frame_start,
    output logic [1:0]  count_phase,
    output logic        count_vswitch,
    output logic        count_lock,
    output logic        count_drop,
    output logic        count_start,

    output logic [3:0]  ch_active,
    output logic [6:0]  buffer_peak,
    output logic [63:0] drop_count,
    output logic [3:0]  event_drop,

    output logic        busy
);

    localparam int DEPTH = 64;

    // Entry fields
    localparam int SAMPLE      = 0;
    localparam int CHANNEL     = 10;
    localparam int LINE_START  = 12;
    localparam int FRAME_START = 13;
    localparam int PHASE       = 14;
    localparam int VSWITCH     = 16;
    localparam int LOCK        = 17;
    localparam int DROP        = 18;
    localparam int START       = 19;
    localparam int WIDTH       = 20;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic [9:0] port_data;
    logic [1:0] port_channel;
    logic       port_line_start;
    logic       port_frame_start;
    logic [1:0] port_phase;
    logic       port_vswitch;
    logic       port_lock;
    logic       port_take;
    logic       port_clk;
    logic [3:0] enable_q;

    // A sample of an enabled channel is loaded, with no reset term, so that
    // the sample in the first cycle after rst_n rises is still taken. The
    // filter below decides acceptance at the register's output.
    assign port_take = comp_valid && enable_q[comp_channel];

    yc_clock_gate u_gate_port (
        .clk     (clk),
        .enable  (port_take),
        .scan_en (scan_en),
        .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_data        <= comp_data;
        port_channel     <= comp_channel;
        port_line_start  <= comp_line_start;
        port_frame_start <= comp_frame_start;
        port_phase       <= comp_phase;
        port_vswitch     <= comp_vswitch;
        port_lock        <= comp_lock;
    end

    always_ff @(posedge clk) begin
        port_valid <= port_take;
    end

    // ------------------------------------------------------------------------
    // Channel filter
    // ------------------------------------------------------------------------

    // The port register delays a sample by a cycle, so the enables are
    // registered twice to judge each sample by the enables of the cycle
    // before it reached the pins.
    logic [3:0] enable_qq;
    logic [3:0] active_q;
    logic [3:0] port_match;
    logic [3:0] accept;
    logic [3:0] starting;
    logic [3:0] active_next;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            port_match[c]  = port_valid && rst_n && port_channel == 2'(c);
            accept[c]      = port_match[c] && enable_qq[c] && (active_q[c] || port_frame_start);
            starting[c]    = port_match[c] && enable_qq[c] && !active_q[c] && port_frame_start;
            active_next[c] = enable_qq[c] && (active_q[c] || (port_match[c] && port_frame_start));
        end
    end

    // Copies of a register-domain value on the free-running clock, so rst_n
    // leaves them running and a frame start in the first cycle after it is
    // judged normally.
    always_ff @(posedge free_clk) begin
        enable_q  <= ch_enable;
        enable_qq <= enable_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 4'b0;
        end else begin
            active_q <= active_next;
        end
    end

    assign ch_active = active_q;

    // ------------------------------------------------------------------------
    // Buffer control
    // ------------------------------------------------------------------------

    logic [5:0] write_pointer;
    logic [5:0] read_pointer;
    logic [6:0] fill;
    logic       full;
    logic       accepted;
    logic       store;
    logic       drop;
    logic       pop;

    assign full     = fill == 7'(DEPTH);
    assign accepted = |accept;
    assign store    = accepted && !full;
    assign drop     = accepted && full;
    assign pop      = !stall_q && fill != 7'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            fill          <= 7'd0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 6'd1;
            end
            fill <= fill + 7'(store) - 7'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_peak <= 7'd0;
        end else if (fill > buffer_peak) begin
            buffer_peak <= fill;
        end
    end

    // ------------------------------------------------------------------------
    // Flags of dropped samples
    // ------------------------------------------------------------------------

    // Line and frame starts of a dropped sample ride on the channel's next
    // stored sample, which carries the drop mark.
    logic [3:0] carry_line;
    logic [3:0] carry_frame;
    logic [3:0] carry_start;
    logic [3:0] carry_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carry_line  <= 4'b0;
            carry_frame <= 4'b0;
            carry_start <= 4'b0;
            carry_drop  <= 4'b0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (!active_next[c] || (store && accept[c])) begin
                    carry_line[c]  <= 1'b0;
                    carry_frame[c] <= 1'b0;
                    carry_start[c] <= 1'b0;
                    carry_drop[c]  <= 1'b0;
                end else if (drop && accept[c]) begin
                    carry_line[c]  <= carry_line[c] | port_line_start;
                    carry_frame[c] <= carry_frame[c] | port_frame_start;
                    carry_start[c] <= carry_start[c] | starting[c];
                    carry_drop[c]  <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] entry_in;
    wire  [WIDTH-1:0] entry [DEPTH];

    always_comb begin
        entry_in                     = '0;
        entry_in[SAMPLE +: 10]       = port_data;
        entry_in[CHANNEL +: 2]       = port_channel;
        entry_in[LINE_START]         = port_line_start | carry_line[port_channel];
        entry_in[FRAME_START]        = port_frame_start | carry_frame[port_channel];
        entry_in[PHASE +: 2]         = port_phase;
        entry_in[VSWITCH]            = port_vswitch;
        entry_in[LOCK]               = port_lock;
        entry_in[DROP]               = carry_drop[port_channel];
        entry_in[START]              = starting[port_channel] | carry_start[port_channel];
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_q;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  (store && write_pointer == 6'(i)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= entry_in;
        end

        assign entry[i] = entry_q;
    end

    // ------------------------------------------------------------------------
    // Slot leaving the buffer
    // ------------------------------------------------------------------------

    logic             leave_clk;
    logic [WIDTH-1:0] head;

    assign head = entry[read_pointer];

    yc_clock_gate u_gate_leave (
        .clk     (clk),
        .enable  (pop),
        .scan_en (scan_en),
        .gclk    (leave_clk)
    );

    always_ff @(posedge leave_clk) begin
        count_sample      <= head[SAMPLE +: 10];
        count_channel     <= head[CHANNEL +: 2];
        count_line_start  <= head[LINE_START];
        count_frame_start <= head[FRAME_START];
        count_phase       <= head[PHASE +: 2];
        count_vswitch     <= head[VSWITCH];
        count_lock        <= head[LOCK];
        count_drop        <= head[DROP];
        count_start       <= head[START];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
        end else if (!stall_q) begin
            count_valid <= fill != 7'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Drop counters and events
    // ------------------------------------------------------------------------

    // A counter moves at most every other cycle so that the register clock
    // sees each value, and a drop in the held cycle is added with the next.
    logic [3:0] drop_now;
    logic [3:0] drop_seen;
    logic [3:0] drop_owed;
    logic [3:0] drop_hold;

    assign drop_now = {4{drop}} & accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_seen  <= 4'b0;
            event_drop <= 4'b0;
            drop_owed  <= 4'b0;
            drop_hold  <= 4'b0;
        end else begin
            drop_seen  <= drop_now;
            event_drop <= drop_now | drop_seen;
            for (int c = 0; c < 4; c++) begin
                if (drop_hold[c]) begin
                    drop_hold[c] <= 1'b0;
                    drop_owed[c] <= drop_now[c];
                end else if (drop_owed[c] || drop_now[c]) begin
                    drop_hold[c] <= 1'b1;
                    drop_owed[c] <= 1'b0;
                end
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_drop_count
        logic        count_clk;
        logic        bump;
        logic [15:0] count_q;
        logic [16:0] total;

        assign bump  = !drop_hold[c] && (drop_owed[c] || drop_now[c]);
        assign total = {1'b0, count_q} + 17'(drop_owed[c]) + 17'(drop_now[c]);

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  (bump || !rst_n),
            .scan_en (scan_en),
            .gclk    (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                count_q <= 16'd0;
            end else begin
                count_q <= total[16] ? 16'hFFFF : total[15:0];
            end
        end

        assign drop_count[16*c +: 16] = count_q;
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = port_valid || fill != 7'd0 || count_valid
                  || (|{drop_seen, event_drop, drop_owed, drop_hold});

endmodule
