// ============================================================================
// yc_framestore.sv  Frame-store AXI4 master, reader and frame validity
// ============================================================================

module yc_framestore (
    input  logic        clk,
    input  logic        free_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall_q,

    input  logic [3:0]  ch_standard,
    input  logic [3:0]  ch_mode,
    input  logic [31:0] ch_threshold,
    input  logic [11:0] ch_shift,
    input  logic [7:0]  base_high,

    input  logic        count_valid,
    input  logic [1:0]  count_channel,
    input  logic        count_line_start,
    input  logic        count_frame_start,
    input  logic        count_start,
    input  logic [8:0]  count_word,
    input  logic [2:0]  count_offset,
    input  logic        count_word_done,
    input  logic [7:0]  count_word_last,
    input  logic        count_centre_ready,
    input  logic [8:0]  count_centre_length,
    input  logic        count_centre_clean,
    input  logic        count_store,
    input  logic [7:0]  count_store_word,
    input  logic [9:0]  count_store_line,
    input  logic        count_store_overrun,
    input  logic        count_frame_overrun,
    input  logic        count_frame_damaged,

    input  logic [3:0]  line1_ready,
    input  logic [3:0]  line2_ready,
    input  logic [3:0]  line1_clean,
    input  logic [3:0]  line2_clean,
    input  logic [35:0] line1_length,
    input  logic [35:0] line2_length,
    input  logic [39:0] line1_number,
    input  logic [39:0] line2_number,

    input  logic        fetch_centre_lock,
    input  logic [63:0] fetch_store_data,

    output logic        stall_request,
    output logic        stall_waiting,

    output logic        slot_fbv,
    output logic [9:0]  slot_frame_back,
    output logic        slot_pal,
    output logic [7:0]  slot_threshold,
    output logic [2:0]  slot_shift,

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

    output logic [63:0] bad_frame_count,
    output logic [3:0]  event_bad_frame,
    output logic [3:0]  event_axi_error,

    output logic        busy
);

    localparam int ENTRIES = 5;

    // Read buffer entry states
    localparam logic [1:0] FREE    = 2'd0;
    localparam logic [1:0] PENDING = 2'd1;
    localparam logic [1:0] READY   = 2'd2;

    function automatic logic [1:0] following(input logic [1:0] slot, input logic pal);
        logic [1:0] result;
        if (pal) begin
            result = (slot >= 2'd2) ? 2'd0 : slot + 2'd1;
        end else begin
            result = (slot == 2'd0) ? 2'd1 : 2'd0;
        end
        return result;
    endfunction

    // Word address above bit 3, in rows of 2 KiB with 640 rows a frame slot
    function automatic logic [28:0] word_address(input logic [7:0] base, input logic [1:0] channel,
                                                 input logic [1:0] slot, input logic [9:0] line,
                                                 input logic [7:0] word);
        logic [10:0] row;
        row = {slot, 9'd0} + {2'd0, slot, 7'd0} + {1'b0, line};
        return {base, channel, row, word};
    endfunction

    function automatic logic [9:0] sample_at(input logic [59:0] word, input logic [2:0] offset);
        logic [9:0] sample;
        case (offset)
            3'd0:    sample = word[9:0];
            3'd1:    sample = word[19:10];
            3'd2:    sample = word[29:20];
            3'd3:    sample = word[39:30];
            3'd4:    sample = word[49:40];
            default: sample = word[59:50];
        endcase
        return sample;
    endfunction

    // ========================================================================
    // AXI4 input slices
    // ========================================================================

    logic        response_valid;
    logic [1:0]  response_id;
    logic [59:0] response_data;
    logic        response_error;
    logic        response_clk;
    logic        write_response_valid;
    logic [1:0]  write_response_id;
    logic        write_response_error;

    yc_clock_gate u_gate_response (
        .clk     (clk),
        .enable  (m_axi_rvalid && m_axi_rready),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_id    <= m_axi_rid;
        response_data  <= m_axi_rdata[59:0];
        response_error <= m_axi_rresp != 2'b00;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid       <= 1'b0;
            write_response_valid <= 1'b0;
        end else begin
            response_valid       <= m_axi_rvalid && m_axi_rready;
            write_response_valid <= m_axi_bvalid && m_axi_bready;
        end
    end

    // Ready outputs run on the free clock, so that they fall at the first
    // edge of rst_n while the root gates are still shut.
    always_ff @(posedge free_clk) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            m_axi_bready <= 1'b0;
        end else begin
            m_axi_rready <= 1'b1;
            m_axi_bready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        write_response_id    <= m_axi_bid;
        write_response_error <= m_axi_bresp != 2'b00;
    end

    logic [3:0] error_read;
    logic [3:0] error_write;
    logic [3:0] error_any;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            error_read[c]  = response_valid && response_error && response_id == 2'(c);
            error_write[c] = write_response_valid && write_response_error && write_response_id == 2'(c);
            error_any[c]   = error_read[c] || error_write[c];
        end
    end

    // ========================================================================
    // Count stage
    // ========================================================================

    logic count_advance;
    logic frame_begin;
    logic line_begin;
    logic frame_end;

    assign count_advance = count_valid && !stall_q;
    assign frame_begin   = count_frame_start || count_start;
    assign line_begin    = count_line_start || frame_begin;
    assign frame_end     = frame_begin && !count_start;

    wire       shadow_standard  [4];
    wire       shadow_mode      [4];
    wire [7:0] shadow_threshold [4];
    wire [2:0] shadow_shift     [4];
    wire [7:0] shadow_base      [4];
    wire [1:0] frame_slot       [4];
    wire [2:0] slot_valid       [4];
    wire       frame_cut        [4];
    wire       frame_error      [4];
    wire [1:0] line_sequence    [4];
    wire [1:0] back_slot        [4][3];
    wire       back_valid       [4][3];
    wire [7:0] back_base        [4][3];

    // ------------------------------------------------------------------------
    // Shadow settings
    // ------------------------------------------------------------------------

    logic       standard_after;
    logic       mode_after;
    logic [7:0] threshold_after;
    logic [2:0] shift_after;
    logic [7:0] base_after;
    logic       changed;

    always_comb begin
        if (frame_begin) begin
            standard_after  = ch_standard[count_channel];
            mode_after      = ch_mode[count_channel];
            threshold_after = ch_threshold[8*count_channel +: 8];
            shift_after     = ch_shift[3*count_channel +: 3];
            base_after      = base_high;
        end else begin
            standard_after  = shadow_standard[count_channel];
            mode_after      = shadow_mode[count_channel];
            threshold_after = shadow_threshold[count_channel];
            shift_after     = shadow_shift[count_channel];
            base_after      = shadow_base[count_channel];
        end
    end

    assign changed = frame_end && (ch_standard[count_channel] != shadow_standard[count_channel]
                                   || base_high != shadow_base[count_channel]);

    // ------------------------------------------------------------------------
    // Writer reservation
    // ------------------------------------------------------------------------

    // A queue entry is reserved here and filled with its data one stage
    // later, so a full queue cuts the word's own frame short.
    logic [2:0] reserve_count;
    logic [1:0] reserve_tail;
    logic       store_write;
    logic       reserve;
    logic       cut_now;

    assign store_write = count_valid && count_store && !count_store_overrun;
    assign reserve     = store_write && reserve_count != 3'd4;
    assign cut_now     = store_write && reserve_count == 3'd4;

    // ------------------------------------------------------------------------
    // Frame slots and validity
    // ------------------------------------------------------------------------

    logic       good;
    logic [2:0] valid_after;
    logic [1:0] slot_after;
    logic [1:0] back_slot_after;
    logic       back_valid_after;
    logic       bad_now;

    always_comb begin
        good = !count_frame_overrun && !count_frame_damaged && !frame_cut[count_channel]
               && !cut_now && !frame_error[count_channel];

        valid_after = slot_valid[count_channel];
        if (frame_end) begin
            valid_after[frame_slot[count_channel]] = good;
        end

        if (count_start || changed) begin
            valid_after = 3'b000;
            slot_after  = 2'd0;
        end else if (frame_end) begin
            slot_after  = following(frame_slot[count_channel], standard_after);
        end else begin
            slot_after  = frame_slot[count_channel];
        end

        if (frame_begin) begin
            valid_after[slot_after] = 1'b0;
        end
        if (error_any[count_channel]) begin
            valid_after = 3'b000;
        end

        back_slot_after  = following(slot_after, standard_after);
        back_valid_after = valid_after[back_slot_after];
    end

    assign bad_now = count_advance && frame_end && !good;

    for (genvar c = 0; c < 4; c++) begin : g_frame
        logic       select;
        logic       shadow_clk;
        logic       line_clk;
        logic       standard_q;
        logic       mode_q;
        logic [7:0] threshold_q;
        logic [2:0] shift_q;
        logic [7:0] base_q;
        logic [1:0] slot_q;
        logic [2:0] valid_q;
        logic       cut_q;
        logic       error_q;
        logic [1:0] sequence_q;
        logic [1:0] back_slot_q  [3];
        logic       back_valid_q [3];
        logic [7:0] back_base_q  [3];

        assign select = count_advance && count_channel == 2'(c);

        yc_clock_gate u_gate_shadow (
            .clk     (clk),
            .enable  ((select && frame_begin) || !rst_n),
            .scan_en (scan_en),
            .gclk    (shadow_clk)
        );

        always_ff @(posedge shadow_clk) begin
            if (!rst_n) begin
                standard_q  <= 1'b0;
                mode_q      <= 1'b0;
                threshold_q <= 8'd0;
                shift_q     <= 3'd0;
                base_q      <= 8'd0;
            end else begin
                standard_q  <= standard_after;
                mode_q      <= mode_after;
                threshold_q <= threshold_after;
                shift_q     <= shift_after;
                base_q      <= base_after;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_q  <= 2'd0;
                valid_q <= 3'b000;
                cut_q   <= 1'b0;
                error_q <= 1'b0;
            end else begin
                if (select) begin
                    slot_q  <= slot_after;
                    valid_q <= valid_after;
                    if (frame_begin) begin
                        cut_q   <= 1'b0;
                        error_q <= 1'b0;
                    end else if (cut_now) begin
                        cut_q   <= 1'b1;
                    end
                end else if (error_any[c]) begin
                    valid_q <= 3'b000;
                end
                if (error_write[c]) begin
                    error_q <= 1'b1;
                end
            end
        end

        // Lines n (index 0), n-1 and n-2
        yc_clock_gate u_gate_line (
            .clk     (clk),
            .enable  ((select && line_begin) || !rst_n),
            .scan_en (scan_en),
            .gclk    (line_clk)
        );

        always_ff @(posedge line_clk) begin
            if (!rst_n) begin
                sequence_q <= 2'd0;
                for (int i = 0; i < 3; i++) begin
                    back_valid_q[i] <= 1'b0;
                end
            end else begin
                sequence_q      <= sequence_q + 2'd1;
                back_valid_q[2] <= back_valid_q[1];
                back_valid_q[1] <= back_valid_q[0];
                back_valid_q[0] <= back_valid_after;
            end
        end

        // A line's slot and base are read only while its valid bit is set,
        // so they have no reset.
        always_ff @(posedge line_clk) begin
            back_slot_q[2] <= back_slot_q[1];
            back_slot_q[1] <= back_slot_q[0];
            back_slot_q[0] <= back_slot_after;
            back_base_q[2] <= back_base_q[1];
            back_base_q[1] <= back_base_q[0];
            back_base_q[0] <= base_after;
        end

        assign shadow_standard[c]  = standard_q;
        assign shadow_mode[c]      = mode_q;
        assign shadow_threshold[c] = threshold_q;
        assign shadow_shift[c]     = shift_q;
        assign shadow_base[c]      = base_q;
        assign frame_slot[c]       = slot_q;
        assign slot_valid[c]       = valid_q;
        assign frame_cut[c]        = cut_q;
        assign frame_error[c]      = error_q;
        assign line_sequence[c]    = sequence_q;

        for (genvar i = 0; i < 3; i++) begin : g_line
            assign back_slot[c][i]  = back_slot_q[i];
            assign back_valid[c][i] = back_valid_q[i];
            assign back_base[c][i]  = back_base_q[i];
        end
    end

    // ------------------------------------------------------------------------
    // Frame-back need of the slot
    // ------------------------------------------------------------------------

    wire  [1:0] entry_state [4][ENTRIES];
    wire  [9:0] entry_tag   [4][ENTRIES];
    wire        entry_ok    [4][ENTRIES];
    wire [59:0] entry_data  [4][ENTRIES];

    logic       centre_valid;
    logic       need;
    logic [1:0] centre_sequence;
    logic       present;

    assign centre_valid    = line_begin ? back_valid[count_channel][1] : back_valid[count_channel][2];
    assign need            = count_valid && count_centre_ready && count_centre_clean && centre_valid
                             && !mode_after && count_word != 9'd256 && count_word < count_centre_length;
    assign centre_sequence = line_sequence[count_channel] + 2'(line_begin) - 2'd2;

    always_comb begin
        present = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_state[count_channel][e] == READY
                && entry_tag[count_channel][e] == {centre_sequence, count_word[7:0]}) begin
                present = 1'b1;
            end
        end
    end

    assign stall_request = need && !present;

    // ========================================================================
    // Reader
    // ========================================================================

    wire        read_part     [4];
    wire  [8:0] read_word     [4];
    wire  [2:0] outstanding   [4];
    wire  [2:0] alloc_pointer [4];

    logic [3:0] want;
    logic       want_part [4];
    logic [7:0] want_word [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic       centre_usable;
            logic       next_usable;
            logic [8:0] next_word;
            logic       found;

            centre_usable = line2_ready[c] && line2_clean[c] && back_valid[c][2] && !shadow_mode[c];
            next_usable   = line1_ready[c] && line1_clean[c] && back_valid[c][1] && !shadow_mode[c];
            next_word     = read_part[c] ? read_word[c] : 9'd0;
            found         = 1'b0;
            want_part[c]  = 1'b0;
            want_word[c]  = read_word[c][7:0];

            if (!read_part[c] && centre_usable && read_word[c] < line2_length[9*c +: 9]) begin
                found        = 1'b1;
            end else if (next_usable && next_word < line1_length[9*c +: 9]) begin
                found        = 1'b1;
                want_part[c] = 1'b1;
                want_word[c] = next_word[7:0];
            end

            want[c] = found && entry_state[c][alloc_pointer[c]] == FREE && outstanding[c] != 3'd4;
        end
    end

    // ------------------------------------------------------------------------
    // Request arbitration
    // ------------------------------------------------------------------------

    logic [1:0]  turn;
    logic        request_valid;
    logic [1:0]  request_id;
    logic [28:0] request_address;
    logic        issue;
    logic [1:0]  issue_channel;
    logic [3:0]  issue_select;
    logic [28:0] issue_address;

    always_comb begin
        issue_channel = turn;
        issue         = 1'b0;
        for (int i = 3; i >= 0; i--) begin
            if (want[2'(turn + 2'(i))]) begin
                issue_channel = turn + 2'(i);
                issue         = 1'b1;
            end
        end
        issue = issue && !request_valid;
        for (int c = 0; c < 4; c++) begin
            issue_select[c] = issue && issue_channel == 2'(c);
        end
    end

    always_comb begin
        logic       part;
        logic [1:0] slot;
        logic [9:0] line;
        logic [7:0] base;

        part = want_part[issue_channel];
        if (part) begin
            slot = back_slot[issue_channel][1];
            base = back_base[issue_channel][1];
            line = line1_number[10*issue_channel +: 10];
        end else begin
            slot = back_slot[issue_channel][2];
            base = back_base[issue_channel][2];
            line = line2_number[10*issue_channel +: 10];
        end
        issue_address = word_address(base, issue_channel, slot, line, want_word[issue_channel]);
    end

    logic request_clk;

    yc_clock_gate u_gate_request (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_id      <= issue_channel;
        request_address <= issue_address;
    end

    // ------------------------------------------------------------------------
    // Read address channel
    // ------------------------------------------------------------------------

    logic ar_load;
    logic ar_clk;

    assign ar_load = request_valid && (!m_axi_arvalid || m_axi_arready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn          <= 2'd0;
            request_valid <= 1'b0;
        end else begin
            if (issue) begin
                turn <= issue_channel + 2'd1;
            end
            request_valid <= issue || (request_valid && !ar_load);
        end
    end

    always_ff @(posedge free_clk) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else if (ar_load) begin
            m_axi_arvalid <= 1'b1;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    yc_clock_gate u_gate_ar (
        .clk     (clk),
        .enable  (ar_load),
        .scan_en (scan_en),
        .gclk    (ar_clk)
    );

    always_ff @(posedge ar_clk) begin
        m_axi_arid   <= request_id;
        m_axi_araddr <= {request_address, 3'b000};
    end

    assign m_axi_arlen   = 8'd0;
    assign m_axi_arsize  = 3'd3;
    assign m_axi_arburst = 2'b01;

    // ------------------------------------------------------------------------
    // Read buffers
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 4; c++) begin : g_reader
        logic       count_select;
        logic       fill_select;
        logic       part_q;
        logic [8:0] word_q;
        logic [2:0] outstanding_q;
        logic [2:0] alloc_q;
        logic [2:0] fill_q;
        logic [1:0] old_centre;

        assign count_select = count_advance && count_channel == 2'(c);
        assign fill_select  = response_valid && response_id == 2'(c);
        assign old_centre   = line_sequence[c] - 2'd2;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                part_q        <= 1'b0;
                word_q        <= 9'd0;
                outstanding_q <= 3'd0;
                alloc_q       <= 3'd0;
                fill_q        <= 3'd0;
            end else begin
                // A request issued as the channel's line starts is counted
                // first, then the line start moves the roles of the lines.
                if (count_select && line_begin) begin
                    part_q <= 1'b0;
                    if (count_start || !(issue_select[c] ? want_part[c] : part_q)) begin
                        word_q <= 9'd0;
                    end else if (issue_select[c]) begin
                        word_q <= {1'b0, want_word[c]} + 9'd1;
                    end
                end else if (issue_select[c]) begin
                    part_q <= want_part[c];
                    word_q <= {1'b0, want_word[c]} + 9'd1;
                end
                outstanding_q <= outstanding_q + 3'(issue_select[c]) - 3'(fill_select);
                if (issue_select[c]) begin
                    alloc_q <= (alloc_q == 3'(ENTRIES - 1)) ? 3'd0 : alloc_q + 3'd1;
                end
                if (fill_select) begin
                    fill_q <= (fill_q == 3'(ENTRIES - 1)) ? 3'd0 : fill_q + 3'd1;
                end
            end
        end

        assign read_part[c]     = part_q;
        assign read_word[c]     = word_q;
        assign outstanding[c]   = outstanding_q;
        assign alloc_pointer[c] = alloc_q;

        for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
            logic        allocate;
            logic        fill;
            logic        release_entry;
            logic        tag_clk;
            logic        data_clk;
            logic [1:0]  state_q;
            logic        discard_q;
            logic [9:0]  tag_q;
            logic        ok_q;
            logic [59:0] data_q;

            logic        stale;

            assign allocate = issue_select[c] && alloc_q == 3'(e);
            assign fill     = fill_select && fill_q == 3'(e);

            // A word of the old centre line requested as the line starts is
            // dropped when it arrives.
            assign stale = count_select && (count_start || (line_begin && !want_part[c]));

            // Words of the old centre line go at its line start, and every
            // word once the slot has moved past it.
            assign release_entry = count_select
                                   && (count_start
                                       || (line_begin && tag_q[9:8] == old_centre)
                                       || (count_word_done && tag_q == {old_centre, count_word_last}));

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    state_q   <= FREE;
                    discard_q <= 1'b0;
                end else begin
                    case (state_q)
                        FREE: begin
                            if (allocate) begin
                                state_q   <= PENDING;
                                discard_q <= stale;
                            end
                        end
                        PENDING: begin
                            if (fill) begin
                                state_q <= (discard_q || release_entry) ? FREE : READY;
                            end else if (release_entry) begin
                                discard_q <= 1'b1;
                            end
                        end
                        default: begin
                            if (release_entry) begin
                                state_q <= FREE;
                            end
                        end
                    endcase
                end
            end

            yc_clock_gate u_gate_tag (
                .clk     (clk),
                .enable  (allocate),
                .scan_en (scan_en),
                .gclk    (tag_clk)
            );

            always_ff @(posedge tag_clk) begin
                tag_q <= {line_sequence[c] - (want_part[c] ? 2'd1 : 2'd2), want_word[c]};
            end

            yc_clock_gate u_gate_data (
                .clk     (clk),
                .enable  (fill),
                .scan_en (scan_en),
                .gclk    (data_clk)
            );

            always_ff @(posedge data_clk) begin
                ok_q   <= !response_error;
                data_q <= response_data;
            end

            assign entry_state[c][e] = state_q;
            assign entry_tag[c][e]   = tag_q;
            assign entry_ok[c][e]    = ok_q;
            assign entry_data[c][e]  = data_q;
        end
    end

    // ========================================================================
    // Fetch stage
    // ========================================================================

    logic        fetch_clk;
    logic        fetch_valid;
    logic [1:0]  fetch_channel;
    logic        fetch_need;
    logic [1:0]  fetch_sequence;
    logic [7:0]  fetch_word;
    logic [2:0]  fetch_offset;
    logic        fetch_pal;
    logic [7:0]  fetch_threshold;
    logic [2:0]  fetch_shift;
    logic        fetch_store;
    logic [1:0]  fetch_store_index;
    logic [1:0]  fetch_store_slot;
    logic [7:0]  fetch_store_base;
    logic [9:0]  fetch_store_line;
    logic [7:0]  fetch_store_word;

    yc_clock_gate u_gate_fetch (
        .clk     (clk),
        .enable  (count_advance),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        fetch_channel     <= count_channel;
        fetch_need        <= need;
        fetch_sequence    <= centre_sequence;
        fetch_word        <= count_word[7:0];
        fetch_offset      <= count_offset;
        fetch_pal         <= standard_after;
        fetch_threshold   <= threshold_after;
        fetch_shift       <= shift_after;
        fetch_store       <= reserve;
        fetch_store_index <= reserve_tail;
        fetch_store_slot  <= frame_slot[count_channel];
        fetch_store_base  <= shadow_base[count_channel];
        fetch_store_line  <= count_store_line;
        fetch_store_word  <= count_store_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else if (!stall_q) begin
            fetch_valid <= count_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Frame-back sample
    // ------------------------------------------------------------------------

    logic        fetch_advance;
    logic        fetch_present;
    logic        fetch_ok;
    logic [59:0] fetch_data;
    logic        fbv;

    assign fetch_advance = fetch_valid && !stall_q;

    always_comb begin
        fetch_present = 1'b0;
        fetch_ok      = 1'b0;
        fetch_data    = 60'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_state[fetch_channel][e] == READY
                && entry_tag[fetch_channel][e] == {fetch_sequence, fetch_word}) begin
                fetch_present = 1'b1;
                fetch_ok      = fetch_ok | entry_ok[fetch_channel][e];
                fetch_data    = fetch_data | entry_data[fetch_channel][e];
            end
        end
    end

    assign stall_waiting = fetch_valid && fetch_need && !fetch_present;
    assign fbv           = fetch_need && fetch_present && fetch_ok && fetch_centre_lock;

    logic slot_clk;

    yc_clock_gate u_gate_slot (
        .clk     (clk),
        .enable  (fetch_advance),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_fbv        <= fbv;
        slot_frame_back <= fbv ? sample_at(fetch_data, fetch_offset) : 10'd0;
        slot_pal        <= fetch_pal;
        slot_threshold  <= fetch_threshold;
        slot_shift      <= fetch_shift;
    end

    // ========================================================================
    // Writer
    // ========================================================================

    wire  [3:0] queue_ready;
    wire [63:0] queue_data    [4];
    wire [28:0] queue_address [4];

    logic [1:0] queue_head;
    logic       aw_free;
    logic       w_free;
    logic       writes_full;
    logic       pop;

    assign aw_free = !m_axi_awvalid || m_axi_awready;
    assign w_free  = !m_axi_wvalid || m_axi_wready;
    assign pop     = queue_ready[queue_head] && aw_free && w_free && !writes_full;

    // Writes issued and not yet answered, for the root gates. The writer
    // waits at the count's limit rather than lose track of a response. pop
    // follows AWREADY and WREADY within the cycle, so the count's neighbours
    // are formed from the register alone and pop only selects among them.
    logic [7:0] writes_open;

    (* keep *) wire [7:0] writes_up;
    (* keep *) wire [7:0] writes_down;

    assign writes_full = writes_open == 8'd255;
    assign writes_up   = writes_open + 8'd1;
    assign writes_down = writes_open - 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writes_open <= 8'd0;
        end else if (pop && !write_response_valid) begin
            writes_open <= writes_up;
        end else if (!pop && write_response_valid) begin
            writes_open <= writes_down;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve_count <= 3'd0;
            reserve_tail  <= 2'd0;
            queue_head    <= 2'd0;
        end else begin
            reserve_count <= reserve_count + 3'(count_advance && reserve) - 3'(pop);
            if (count_advance && reserve) begin
                reserve_tail <= reserve_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_queue
        logic        push;
        logic        queue_clk;
        logic        ready_q;
        logic [63:0] data_q;
        logic [28:0] address_q;

        assign push = fetch_advance && fetch_store && fetch_store_index == 2'(i);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ready_q <= 1'b0;
            end else if (push) begin
                ready_q <= 1'b1;
            end else if (pop && queue_head == 2'(i)) begin
                ready_q <= 1'b0;
            end
        end

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  (push),
            .scan_en (scan_en),
            .gclk    (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            data_q    <= fetch_store_data;
            address_q <= word_address(fetch_store_base, fetch_channel, fetch_store_slot,
                                      fetch_store_line, fetch_store_word);
        end

        assign queue_ready[i]   = ready_q;
        assign queue_data[i]    = data_q;
        assign queue_address[i] = address_q;
    end

    // ------------------------------------------------------------------------
    // Write address and data channels
    // ------------------------------------------------------------------------

    logic write_clk;

    always_ff @(posedge free_clk) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            m_axi_wvalid  <= 1'b0;
        end else if (pop) begin
            m_axi_awvalid <= 1'b1;
            m_axi_wvalid  <= 1'b1;
        end else begin
            m_axi_awvalid <= m_axi_awvalid && !m_axi_awready;
            m_axi_wvalid  <= m_axi_wvalid && !m_axi_wready;
        end
    end

    yc_clock_gate u_gate_write (
        .clk     (clk),
        .enable  (pop),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        m_axi_awid   <= queue_address[queue_head][20:19];
        m_axi_awaddr <= {queue_address[queue_head], 3'b000};
        m_axi_wdata  <= queue_data[queue_head];
    end

    assign m_axi_awlen   = 8'd0;
    assign m_axi_awsize  = 3'd3;
    assign m_axi_awburst = 2'b01;
    assign m_axi_wstrb   = 8'hFF;
    assign m_axi_wlast   = 1'b1;

    // ========================================================================
    // Bad-frame counters and events
    // ========================================================================

    // A counter moves at most every other cycle so that the register clock
    // sees each value, and a bad frame in the held cycle is added with the
    // next.
    logic [3:0] bad_channel;
    logic [3:0] bad_seen;
    logic [3:0] bad_owed;
    logic [3:0] bad_hold;
    logic [3:0] error_seen;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            bad_channel[c] = bad_now && count_channel == 2'(c);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bad_seen        <= 4'b0;
            bad_owed        <= 4'b0;
            bad_hold        <= 4'b0;
            error_seen      <= 4'b0;
            event_bad_frame <= 4'b0;
            event_axi_error <= 4'b0;
        end else begin
            bad_seen        <= bad_channel;
            error_seen      <= error_any;
            event_bad_frame <= bad_channel | bad_seen;
            event_axi_error <= error_any | error_seen;
            for (int c = 0; c < 4; c++) begin
                if (bad_hold[c]) begin
                    bad_hold[c] <= 1'b0;
                    bad_owed[c] <= bad_channel[c];
                end else if (bad_owed[c] || bad_channel[c]) begin
                    bad_hold[c] <= 1'b1;
                    bad_owed[c] <= 1'b0;
                end
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_bad_count
        logic        count_clk;
        logic        bump;
        logic [15:0] count_q;
        logic [16:0] total;

        assign bump  = !bad_hold[c] && (bad_owed[c] || bad_channel[c]);
        assign total = {1'b0, count_q} + 17'(bad_owed[c]) + 17'(bad_channel[c]);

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

        assign bad_frame_count[16*c +: 16] = count_q;
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    logic reads_open;

    always_comb begin
        reads_open = request_valid || m_axi_arvalid || response_valid;
        for (int c = 0; c < 4; c++) begin
            reads_open = reads_open || outstanding[c] != 3'd0;
        end
    end

    assign busy = fetch_valid || reserve_count != 3'd0 || m_axi_awvalid || m_axi_wvalid
                  || writes_open != 8'd0 || write_response_valid || reads_open
                  || (|{bad_seen, event_bad_frame, bad_owed, bad_hold, error_seen, event_axi_error});

endmodule
