// ============================================================================
// yc_linebuf.sv  Line-buffer SRAMs, line counts and five-line window
// ============================================================================

module yc_linebuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall_q,

    input  logic        count_valid,
    input  logic [9:0]  count_sample,
    input  logic [1:0]  count_channel,
    input  logic        count_line_start,
    input  logic        count_frame_start,
    input  logic [1:0]  count_phase,
    input  logic        count_vswitch,
    input  logic        count_lock,
    input  logic        count_drop,
    input  logic        count_start,

    output logic [8:0]  count_word,
    output logic [2:0]  count_offset,
    output logic        count_word_done,
    output logic [7:0]  count_word_last,
    output logic        count_centre_ready,
    output logic [8:0]  count_centre_length,
    output logic        count_centre_clean,
    output logic        count_store,
    output logic [7:0]  count_store_word,
    output logic [9:0]  count_store_line,
    output logic        count_store_overrun,
    output logic        count_frame_overrun,
    output logic        count_frame_damaged,

    output logic [3:0]  line1_ready,
    output logic [3:0]  line2_ready,
    output logic [3:0]  line1_clean,
    output logic [3:0]  line2_clean,
    output logic [35:0] line1_length,
    output logic [35:0] line2_length,
    output logic [39:0] line1_number,
    output logic [39:0] line2_number,

    output logic        fetch_centre_lock,
    output logic [63:0] fetch_store_data,

    output logic        slot_valid,
    output logic [1:0]  slot_channel,
    output logic [9:0]  slot_x0,
    output logic [9:0]  slot_x1,
    output logic [9:0]  slot_x2,
    output logic [9:0]  slot_x3,
    output logic [9:0]  slot_x4,
    output logic [1:0]  slot_phase,
    output logic        slot_vswitch,
    output logic        slot_line_start,
    output logic        slot_frame_start,

    output logic        busy
);

    localparam logic [8:0] PAST_END  = 9'd256;
    localparam logic [9:0] LAST_LINE = 10'd639;

    function automatic logic [9:0] sample_hot(input logic [63:0] word, input logic [5:0] hot);
        logic [9:0] sample;
        sample = 10'd0;
        for (int i = 0; i < 6; i++) begin
            sample = sample | (word[10*i +: 10] & {10{hot[i]}});
        end
        return sample;
    endfunction

    // ========================================================================
    // Count stage
    // ========================================================================

    logic count_advance;
    logic frame_begin;
    logic line_begin;

    assign count_advance = count_valid && !stall_q;
    assign frame_begin   = count_frame_start || count_start;
    assign line_begin    = count_line_start || frame_begin;

    // ------------------------------------------------------------------------
    // Channel banks
    // ------------------------------------------------------------------------

    wire [8:0] bank_word           [4];
    wire [2:0] bank_offset         [4];
    wire [9:0] bank_line           [4];
    wire [2:0] bank_written        [4];
    wire [8:0] bank_length         [4][4];
    wire       bank_clean1         [4];
    wire       bank_clean2         [4];
    wire [9:0] bank_number1        [4];
    wire [9:0] bank_number2        [4];
    wire       bank_overrun        [4];
    wire       bank_damaged        [4];
    wire       bank_newest_damaged [4];

    logic [8:0] next_word;
    logic [2:0] next_offset;
    logic [9:0] next_line;
    logic [2:0] next_written;
    logic [8:0] next_length [4];
    logic       next_clean1;
    logic       next_clean2;
    logic [9:0] next_number1;
    logic [9:0] next_number2;
    logic       next_overrun;
    logic       next_damaged;
    logic       next_newest_damaged;

    for (genvar c = 0; c < 4; c++) begin : g_count
        logic       bank_clk;
        logic [8:0] word_q;
        logic [2:0] offset_q;
        logic [9:0] line_q;
        logic [2:0] written_q;
        logic [8:0] length_q [4];
        logic       clean1_q;
        logic       clean2_q;
        logic [9:0] number1_q;
        logic [9:0] number2_q;
        logic       overrun_q;
        logic       damaged_q;
        logic       newest_damaged_q;

        yc_clock_gate u_gate (
            .clk     (clk),
            .enable  ((count_advance && count_channel == 2'(c)) || !rst_n),
            .scan_en (scan_en),
            .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            if (!rst_n) begin
                word_q           <= 9'd0;
                offset_q         <= 3'd0;
                line_q           <= 10'd0;
                written_q        <= 3'd0;
                for (int j = 0; j < 4; j++) begin
                    length_q[j]  <= 9'd0;
                end
                clean1_q         <= 1'b0;
                clean2_q         <= 1'b0;
                number1_q        <= 10'd0;
                number2_q        <= 10'd0;
                overrun_q        <= 1'b0;
                damaged_q        <= 1'b0;
                newest_damaged_q <= 1'b0;
            end else begin
                word_q           <= next_word;
                offset_q         <= next_offset;
                line_q           <= next_line;
                written_q        <= next_written;
                for (int j = 0; j < 4; j++) begin
                    length_q[j]  <= next_length[j];
                end
                clean1_q         <= next_clean1;
                clean2_q         <= next_clean2;
                number1_q        <= next_number1;
                number2_q        <= next_number2;
                overrun_q        <= next_overrun;
                damaged_q        <= next_damaged;
                newest_damaged_q <= next_newest_damaged;
            end
        end

        assign bank_word[c]           = word_q;
        assign bank_offset[c]         = offset_q;
        assign bank_line[c]           = line_q;
        assign bank_written[c]        = written_q;
        assign bank_clean1[c]         = clean1_q;
        assign bank_clean2[c]         = clean2_q;
        assign bank_number1[c]        = number1_q;
        assign bank_number2[c]        = number2_q;
        assign bank_overrun[c]        = overrun_q;
        assign bank_damaged[c]        = damaged_q;
        assign bank_newest_damaged[c] = newest_damaged_q;

        for (genvar j = 0; j < 4; j++) begin : g_length
            assign bank_length[c][j] = length_q[j];
        end

        // Lines of this channel, for the reader
        assign line1_ready[c]           = written_q >= 3'd1;
        assign line2_ready[c]           = written_q >= 3'd2;
        assign line1_clean[c]           = clean1_q;
        assign line2_clean[c]           = clean2_q;
        assign line1_length[9*c +: 9]   = length_q[0];
        assign line2_length[9*c +: 9]   = length_q[1];
        assign line1_number[10*c +: 10] = number1_q;
        assign line2_number[10*c +: 10] = number2_q;
    end

    // ------------------------------------------------------------------------
    // Column and line counts
    // ------------------------------------------------------------------------

    logic [8:0] here_word;
    logic [2:0] here_offset;
    logic [9:0] here_line;
    logic [2:0] here_written;
    logic       saturated;
    logic [8:0] end_words;
    logic [2:0] end_offset;

    assign here_word    = bank_word[count_channel];
    assign here_offset  = bank_offset[count_channel];
    assign here_line    = bank_line[count_channel];
    assign here_written = bank_written[count_channel];
    assign saturated    = here_word == PAST_END;

    // Length in words and samples in the last word of the line that ends
    assign end_words  = saturated ? PAST_END : here_word + 9'd1;
    assign end_offset = saturated ? 3'd6 : here_offset + 3'd1;

    always_comb begin
        next_word           = here_word;
        next_offset         = here_offset;
        next_line           = here_line;
        next_written        = here_written;
        for (int j = 0; j < 4; j++) begin
            next_length[j]  = bank_length[count_channel][j];
        end
        next_clean1         = bank_clean1[count_channel];
        next_clean2         = bank_clean2[count_channel];
        next_number1        = bank_number1[count_channel];
        next_number2        = bank_number2[count_channel];
        next_overrun        = bank_overrun[count_channel];
        next_damaged        = bank_damaged[count_channel] | count_drop;
        next_newest_damaged = bank_newest_damaged[count_channel] | count_drop;

        if (count_start) begin
            next_word           = 9'd0;
            next_offset         = 3'd0;
            next_line           = 10'd0;
            next_written        = 3'd0;
            next_overrun        = 1'b0;
            next_damaged        = count_drop;
            next_newest_damaged = count_drop;
        end else if (line_begin) begin
            next_word           = 9'd0;
            next_offset         = 3'd0;
            next_written        = (here_written == 3'd4) ? 3'd4 : here_written + 3'd1;
            next_length[3]      = bank_length[count_channel][2];
            next_length[2]      = bank_length[count_channel][1];
            next_length[1]      = bank_length[count_channel][0];
            next_length[0]      = end_words;
            next_clean2         = bank_clean1[count_channel];
            next_clean1         = !bank_newest_damaged[count_channel] && !bank_overrun[count_channel];
            next_number2        = bank_number1[count_channel];
            next_number1        = here_line;
            next_newest_damaged = count_drop;
            if (frame_begin) begin
                next_line    = 10'd0;
                next_overrun = 1'b0;
                next_damaged = count_drop;
            end else begin
                next_line    = (here_line == LAST_LINE) ? LAST_LINE : here_line + 10'd1;
                next_overrun = bank_overrun[count_channel] || here_line == LAST_LINE;
            end
        end else if (!saturated) begin
            if (here_offset == 3'd5) begin
                next_word    = here_word + 9'd1;
                next_offset  = 3'd0;
                next_overrun = bank_overrun[count_channel] || here_word == 9'd255;
            end else begin
                next_offset  = here_offset + 3'd1;
            end
        end
    end

    assign count_word      = next_word;
    assign count_offset    = next_offset;
    assign count_word_done = !line_begin && !saturated && here_offset == 3'd5;
    assign count_word_last = here_word[7:0];

    // ------------------------------------------------------------------------
    // Centre line and SRAM reads of the next word
    // ------------------------------------------------------------------------

    // At word w the SRAMs hold the four newest lines that reach w, in order,
    // so line n-j sits at the place given by how many of lines n-1 to n-j
    // reach w. Reads fill the places in use and the window picks its lines
    // from them.
    logic [3:0] next_reaches;
    logic [3:0] here_reaches;
    logic [2:0] next_count;
    logic [3:0] read_enable;
    logic       frame_flag;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            next_reaches[j] = next_written > 3'(j) && ({1'b0, next_word} + 10'd1) < {1'b0, next_length[j]};
            here_reaches[j] = next_written > 3'(j) && next_word < next_length[j];
        end
        next_count = 3'(next_reaches[0]) + 3'(next_reaches[1]) + 3'(next_reaches[2]) + 3'(next_reaches[3]);
        for (int i = 0; i < 4; i++) begin
            read_enable[i] = next_count > 3'(i);
        end
    end

    assign count_centre_ready  = next_written >= 3'd2;
    assign count_centre_length = next_length[1];
    assign count_centre_clean  = next_clean2;
    assign frame_flag          = line_begin && next_written >= 3'd2 && next_number2 == 10'd0;

    // ------------------------------------------------------------------------
    // Stored words for the frame store
    // ------------------------------------------------------------------------

    logic word_complete;
    logic line_partial;

    assign word_complete       = !line_begin && next_offset == 3'd5 && next_word != PAST_END;
    assign line_partial        = line_begin && !count_start && end_offset != 3'd6;
    assign count_store         = count_valid && (word_complete || line_partial);
    assign count_store_word    = line_partial ? 8'(end_words - 9'd1) : next_word[7:0];
    assign count_store_line    = here_line;
    assign count_store_overrun = bank_overrun[count_channel];
    assign count_frame_overrun = bank_overrun[count_channel];
    assign count_frame_damaged = bank_damaged[count_channel];

    // ------------------------------------------------------------------------
    // Plans for the fetch stage
    // ------------------------------------------------------------------------

    // Word arithmetic, offset decode and the leftovers of a line that ends
    // are settled here, so that the fetch stage only selects on its way to
    // the SRAM pins, which see an early SRAM clock.
    logic [7:0] word_up;
    logic [7:0] word_down;
    logic [7:0] end_last;
    logic [5:0] offset_hot;
    logic       leftover_new;
    logic       move_previous;

    assign word_up       = next_word[7:0] + 8'd1;
    assign word_down     = next_word[7:0] - 8'd1;
    assign end_last      = 8'(end_words - 9'd1);
    assign leftover_new  = line_begin && !count_start && end_words >= 9'd2;
    assign move_previous = end_offset == 3'd1 && end_words >= 9'd3;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            offset_hot[i] = next_offset == 3'(i);
        end
    end

    // ========================================================================
    // Fetch stage
    // ========================================================================

    logic       fetch_clk;
    logic       fetch_valid;
    logic [1:0] fetch_channel;
    logic [9:0] fetch_sample;
    logic [1:0] fetch_phase;
    logic       fetch_vswitch;
    logic       fetch_lock;
    logic [2:0] fetch_offset;
    logic [5:0] fetch_offset_hot;
    logic       fetch_parity;
    logic       fetch_first;
    logic       fetch_beyond;
    logic       fetch_second;
    logic [7:0] fetch_word;
    logic [7:0] fetch_word_up;
    logic [7:0] fetch_word_down;
    logic [7:0] fetch_end_last;
    logic       fetch_line_begin;
    logic       fetch_start;
    logic       fetch_partial;
    logic       fetch_partial_sram;
    logic       fetch_head_shift;
    logic       fetch_leftover;
    logic       fetch_move_previous;
    logic [3:0] fetch_read_enable;
    logic [3:0] fetch_reaches;
    logic       fetch_frame_flag;

    yc_clock_gate u_gate_fetch (
        .clk     (clk),
        .enable  (count_advance),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        fetch_channel       <= count_channel;
        fetch_sample        <= count_sample;
        fetch_phase         <= count_phase;
        fetch_vswitch       <= count_vswitch;
        fetch_lock          <= count_lock;
        fetch_offset        <= next_offset;
        fetch_offset_hot    <= offset_hot;
        fetch_parity        <= next_word[0];
        fetch_first         <= next_word == 9'd0;
        fetch_beyond        <= next_word == PAST_END;
        fetch_second        <= next_word >= 9'd2;
        fetch_word          <= next_word[7:0];
        fetch_word_up       <= word_up;
        fetch_word_down     <= word_down;
        fetch_end_last      <= end_last;
        fetch_line_begin    <= line_begin;
        fetch_start         <= count_start;
        fetch_partial       <= line_partial;
        fetch_partial_sram  <= line_partial && end_words >= 9'd2;
        fetch_head_shift    <= (line_partial && end_words == 9'd1) || (word_complete && next_word == 9'd0);
        fetch_leftover      <= leftover_new;
        fetch_move_previous <= move_previous;
        fetch_read_enable   <= read_enable;
        fetch_reaches       <= here_reaches;
        fetch_frame_flag    <= frame_flag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else if (!stall_q) begin
            fetch_valid <= count_valid;
        end
    end

    logic fetch_advance;
    logic fetch_partial_head;

    assign fetch_advance      = fetch_valid && !stall_q;
    assign fetch_partial_head = fetch_partial && !fetch_partial_sram;

    // ------------------------------------------------------------------------
    // Access lists of a line's first word
    // ------------------------------------------------------------------------

    // Writes left over from the previous line come first, then the reads of
    // word 1. Leftovers survive a line too short to finish them. A list step
    // waits a slot when the SRAM was busy in the channel's last six slots,
    // which happens at most once in a list and keeps word 1 in time.
    typedef enum logic [2:0] {
        OP_NONE,
        OP_WRITE_NEW,
        OP_WRITE_PARTIAL,
        OP_WRITE_MOVE,
        OP_READ
    } operation_t;

    // List bits in order of execution
    localparam int MOVE_A   = 0;
    localparam int READ_A1  = 1;
    localparam int READ_A2  = 2;
    localparam int MOVE_B4P = 3;
    localparam int MOVE_B3  = 4;
    localparam int MOVE_B4  = 5;
    localparam int READ_B3  = 6;
    localparam int READ_B4  = 7;

    // ------------------------------------------------------------------------
    // Channel line stores
    // ------------------------------------------------------------------------

    wire  [7:0]  sram_enable;
    wire  [7:0]  sram_write;
    wire  [8:0]  sram_addr  [8];
    wire  [63:0] sram_wdata [8];
    wire  [63:0] sram_rdata [8];

    wire  [63:0] channel_store   [4];
    wire  [9:0]  channel_place         [4][4];
    wire  [3:0]  channel_place_context [4][2];

    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic        select;
        logic        offset_clk;
        logic [5:0]  offset_hot_q;
        logic        parity_q;
        logic        first_q;
        logic        beyond_q;
        logic        partial_head_q;
        logic        write_select;
        logic        list_clk;
        logic        head_clk;
        logic        context_clk;
        logic [7:0]  list_q;
        logic [7:0]  leftover_q;
        logic [7:0]  word_ok_q;
        logic [7:0]  list_now;
        logic [2:0]  a_list_after;
        logic [7:3]  b_list_after;
        logic [5:0]  a_history;
        logic [5:0]  b_history;
        logic        a_busy;
        logic        b_busy;
        logic [7:0]  leftover_now;
        wire  [49:0] samples_q;
        logic [3:0]  context_q;
        logic [63:0] head_q    [4];
        wire  [63:0] line_word [4][2];
        logic [63:0] new_word;
        logic [63:0] partial_word;
        operation_t  a_operation;
        logic        a_line;
        logic [7:0]  a_word;
        logic        a_parity;
        logic        a_read_enable;
        logic        a_access;
        logic [63:0] a_wdata;
        operation_t  b_operation;
        logic        b_line;
        logic [7:0]  b_word;
        logic        b_parity;
        logic        b_read_enable;
        logic        b_access;
        logic [63:0] b_wdata;
        logic        a_capture_q;
        logic        a_capture_line_q;
        logic        a_capture_parity_q;
        logic        b_capture_q;
        logic        b_capture_line_q;
        logic        b_capture_parity_q;

        assign select       = fetch_advance && fetch_channel == 2'(c);
        assign write_select = select && !fetch_beyond;

        // Word assembly
        assign new_word     = {context_q, fetch_sample, samples_q};
        assign partial_word = {context_q, 10'd0, samples_q};

        yc_clock_gate u_gate_context (
            .clk     (clk),
            .enable  (write_select && fetch_offset_hot[0]),
            .scan_en (scan_en),
            .gclk    (context_clk)
        );

        logic [9:0] first_sample_q;

        always_ff @(posedge context_clk) begin
            context_q      <= {fetch_lock, fetch_vswitch, fetch_phase};
            first_sample_q <= fetch_sample;
        end

        assign samples_q[9:0] = first_sample_q;

        for (genvar i = 1; i < 5; i++) begin : g_sample
            logic       sample_clk;
            logic [9:0] sample_q;

            // Later samples of the word are cleared at its first sample, so a
            // partial last word carries zeros.
            yc_clock_gate u_gate (
                .clk     (clk),
                .enable  (write_select && (fetch_offset_hot[0] || fetch_offset_hot[i])),
                .scan_en (scan_en),
                .gclk    (sample_clk)
            );

            always_ff @(posedge sample_clk) begin
                sample_q <= fetch_offset_hot[0] ? 10'd0 : fetch_sample;
            end

            assign samples_q[10*i +: 10] = sample_q;
        end

        // Word 0 of every line is kept only in these heads and never goes to
        // the SRAMs, which frees the accesses that a line start needs.
        yc_clock_gate u_gate_head (
            .clk     (clk),
            .enable  (select && fetch_head_shift),
            .scan_en (scan_en),
            .gclk    (head_clk)
        );

        always_ff @(posedge head_clk) begin
            head_q[0] <= fetch_partial_head ? partial_word : new_word;
            head_q[1] <= head_q[0];
            head_q[2] <= head_q[1];
            head_q[3] <= head_q[2];
        end

        // Accesses in the channel's last six slots
        always_ff @(posedge list_clk) begin
            if (!rst_n) begin
                a_history <= 6'd0;
                b_history <= 6'd0;
            end else begin
                a_history <= {a_history[4:0], a_access};
                b_history <= {b_history[4:0], b_access};
            end
        end

        assign a_busy = &a_history;
        assign b_busy = &b_history;

        // List after this slot's line start
        always_comb begin
            list_now     = list_q;
            leftover_now = leftover_q;
            if (fetch_line_begin) begin
                if (fetch_start) begin
                    list_now[MOVE_A]   = 1'b0;
                    list_now[MOVE_B4P] = 1'b0;
                    list_now[MOVE_B3]  = 1'b0;
                    list_now[MOVE_B4]  = 1'b0;
                end else if (fetch_leftover) begin
                    list_now[MOVE_A]   = 1'b1;
                    list_now[MOVE_B4P] = fetch_move_previous;
                    list_now[MOVE_B3]  = 1'b1;
                    list_now[MOVE_B4]  = 1'b1;
                    leftover_now       = fetch_end_last;
                end
                list_now[READ_A1] = 1'b1;
                list_now[READ_A2] = 1'b1;
                list_now[READ_B3] = 1'b1;
                list_now[READ_B4] = 1'b1;
            end
        end

        // SRAM 2c, lines n-1 and n-2
        always_comb begin
            a_list_after  = list_now[2:0];
            a_operation   = OP_NONE;
            a_line        = 1'b0;
            a_word        = fetch_word;
            a_parity      = 1'b0;
            a_read_enable = 1'b0;
            if (fetch_beyond) begin
                a_operation = OP_NONE;
            end else if (fetch_first) begin
                if (fetch_partial_sram) begin
                    a_operation = OP_WRITE_PARTIAL;
                    a_word      = fetch_end_last;
                end else if (a_busy) begin
                    a_operation = OP_NONE;
                end else if (list_now[MOVE_A]) begin
                    a_operation          = OP_WRITE_MOVE;
                    a_line               = 1'b1;
                    a_word               = leftover_now;
                    a_parity             = leftover_now[0];
                    a_list_after[MOVE_A] = 1'b0;
                end else if (list_now[READ_A1]) begin
                    a_operation           = OP_READ;
                    a_word                = 8'd1;
                    a_parity              = 1'b1;
                    a_read_enable         = fetch_read_enable[0];
                    a_list_after[READ_A1] = 1'b0;
                end else if (list_now[READ_A2]) begin
                    a_operation           = OP_READ;
                    a_line                = 1'b1;
                    a_word                = 8'd1;
                    a_parity              = 1'b1;
                    a_read_enable         = fetch_read_enable[1];
                    a_list_after[READ_A2] = 1'b0;
                end
            end else if (fetch_offset_hot[0]) begin
                if (fetch_second) begin
                    a_operation = OP_WRITE_MOVE;
                    a_line      = 1'b1;
                    a_word      = fetch_word_down;
                    a_parity    = !fetch_parity;
                end
            end else if (fetch_offset_hot[1] || fetch_offset_hot[2]) begin
                a_operation   = OP_READ;
                a_line        = fetch_offset_hot[2];
                a_word        = fetch_word_up;
                a_parity      = !fetch_parity;
                a_read_enable = fetch_offset_hot[2] ? fetch_read_enable[1] : fetch_read_enable[0];
            end else if (fetch_offset_hot[5]) begin
                a_operation = OP_WRITE_NEW;
            end
        end

        // SRAM 2c+1, lines n-3 and n-4
        always_comb begin
            b_list_after  = list_now[7:3];
            b_operation   = OP_NONE;
            b_line        = 1'b0;
            b_word        = fetch_word;
            b_parity      = 1'b0;
            b_read_enable = 1'b0;
            if (fetch_beyond) begin
                b_operation = OP_NONE;
            end else if (fetch_first) begin
                if (b_busy) begin
                    b_operation = OP_NONE;
                end else if (list_now[MOVE_B4P]) begin
                    b_operation            = OP_WRITE_MOVE;
                    b_line                 = 1'b1;
                    b_word                 = leftover_now - 8'd1;
                    b_parity               = !leftover_now[0];
                    b_list_after[MOVE_B4P] = 1'b0;
                end else if (list_now[MOVE_B3]) begin
                    b_operation           = OP_WRITE_MOVE;
                    b_word                = leftover_now;
                    b_parity              = leftover_now[0];
                    b_list_after[MOVE_B3] = 1'b0;
                end else if (list_now[MOVE_B4]) begin
                    b_operation           = OP_WRITE_MOVE;
                    b_line                = 1'b1;
                    b_word                = leftover_now;
                    b_parity              = leftover_now[0];
                    b_list_after[MOVE_B4] = 1'b0;
                end else if (list_now[READ_B3]) begin
                    b_operation           = OP_READ;
                    b_word                = 8'd1;
                    b_parity              = 1'b1;
                    b_read_enable         = fetch_read_enable[2];
                    b_list_after[READ_B3] = 1'b0;
                end else if (list_now[READ_B4]) begin
                    b_operation           = OP_READ;
                    b_line                = 1'b1;
                    b_word                = 8'd1;
                    b_parity              = 1'b1;
                    b_read_enable         = fetch_read_enable[3];
                    b_list_after[READ_B4] = 1'b0;
                end
            end else if (fetch_offset_hot[0] || fetch_offset_hot[1]) begin
                if (fetch_second) begin
                    b_operation = OP_WRITE_MOVE;
                    b_line      = fetch_offset_hot[1];
                    b_word      = fetch_word_down;
                    b_parity    = !fetch_parity;
                end
            end else if (fetch_offset_hot[2] || fetch_offset_hot[3]) begin
                b_operation   = OP_READ;
                b_line        = fetch_offset_hot[3];
                b_word        = fetch_word_up;
                b_parity      = !fetch_parity;
                b_read_enable = fetch_offset_hot[3] ? fetch_read_enable[3] : fetch_read_enable[2];
            end
        end

        // Access lists and word flags
        yc_clock_gate u_gate_list (
            .clk     (clk),
            .enable  (select || !rst_n),
            .scan_en (scan_en),
            .gclk    (list_clk)
        );

        always_ff @(posedge list_clk) begin
            if (!rst_n) begin
                list_q     <= 8'd0;
                leftover_q <= 8'd0;
                word_ok_q  <= 8'd0;
            end else begin
                list_q     <= {b_list_after, a_list_after};
                leftover_q <= leftover_now;
                if (a_operation == OP_READ) begin
                    word_ok_q[{1'b0, a_line, a_parity}] <= a_read_enable;
                end
                if (b_operation == OP_READ) begin
                    word_ok_q[{1'b1, b_line, b_parity}] <= b_read_enable;
                end
            end
        end

        // SRAM pins. A word that was never read, because its place holds no
        // line of the window, moves as a blank word.
        assign a_access = select && (a_operation == OP_READ ? a_read_enable : a_operation != OP_NONE);
        assign b_access = select && (b_operation == OP_READ ? b_read_enable : b_operation != OP_NONE);

        always_comb begin
            case (a_operation)
                OP_WRITE_NEW:     a_wdata = new_word;
                OP_WRITE_PARTIAL: a_wdata = partial_word;
                default:          a_wdata = line_word[0][a_parity] & {64{word_ok_q[{2'b00, a_parity}]}};
            endcase
            if (b_line) begin
                b_wdata = line_word[2][b_parity] & {64{word_ok_q[{2'b10, b_parity}]}};
            end else begin
                b_wdata = line_word[1][b_parity] & {64{word_ok_q[{2'b01, b_parity}]}};
            end
        end

        assign sram_enable[2*c]   = a_access;
        assign sram_write[2*c]    = a_operation != OP_READ;
        assign sram_addr[2*c]     = {a_line, a_word};
        assign sram_wdata[2*c]    = a_wdata;
        assign sram_enable[2*c+1] = b_access;
        assign sram_write[2*c+1]  = b_operation != OP_READ;
        assign sram_addr[2*c+1]   = {b_line, b_word};
        assign sram_wdata[2*c+1]  = b_wdata;

        // Read capture, one non-stalled cycle after the read
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                a_capture_q <= 1'b0;
                b_capture_q <= 1'b0;
            end else if (!stall_q) begin
                a_capture_q <= a_access && a_operation == OP_READ;
                b_capture_q <= b_access && b_operation == OP_READ;
            end
        end

        always_ff @(posedge clk) begin
            if (a_access) begin
                a_capture_line_q   <= a_line;
                a_capture_parity_q <= a_parity;
            end
            if (b_access) begin
                b_capture_line_q   <= b_line;
                b_capture_parity_q <= b_parity;
            end
        end

        for (genvar j = 0; j < 4; j++) begin : g_line
            for (genvar p = 0; p < 2; p++) begin : g_parity
                logic        capture;
                logic        word_clk;
                logic [63:0] word_q;

                if (j < 2) begin : g_capture_a
                    assign capture = a_capture_q && a_capture_line_q == 1'(j) && a_capture_parity_q == 1'(p);
                end else begin : g_capture_b
                    assign capture = b_capture_q && b_capture_line_q == 1'(j - 2) && b_capture_parity_q == 1'(p);
                end

                yc_clock_gate u_gate (
                    .clk     (clk),
                    .enable  (capture && !stall_q),
                    .scan_en (scan_en),
                    .gclk    (word_clk)
                );

                // A_DOUT enters this register with no logic in between.
                always_ff @(posedge word_clk) begin
                    word_q <= sram_rdata[2*c + j/2];
                end

                assign line_word[j][p] = word_q;
            end
        end

        // Window of this channel at the fetch slot's column. Each channel
        // keeps its own copy of the fetch slot's word position, loaded only
        // by its own slots, so these selects fan out to one channel and the
        // copies stay distinct through synthesis. The sample is picked from
        // each candidate word before the word is chosen, which keeps the
        // word select on ten bits a line.
        yc_clock_gate u_offset_gate (
            .clk     (clk),
            .enable  (count_advance && count_channel == 2'(c)),
            .scan_en (scan_en),
            .gclk    (offset_clk)
        );

        always_ff @(posedge offset_clk) begin
            offset_hot_q   <= offset_hot;
            parity_q       <= next_word[0];
            first_q        <= next_word == 9'd0;
            beyond_q       <= next_word == PAST_END;
            partial_head_q <= line_partial && end_words < 9'd2;
        end

        logic       use_head;
        logic [9:0] partial_sample;
        logic [9:0] head_sample [4];

        assign use_head       = partial_head_q || first_q;
        assign partial_sample = sample_hot(partial_word, offset_hot_q);

        for (genvar i = 0; i < 4; i++) begin : g_head
            assign head_sample[i] = sample_hot(head_q[i], offset_hot_q);
        end

        // A line start that ends a one-word line reads the heads before they
        // shift, so each place then takes the head above it.
        for (genvar i = 0; i < 4; i++) begin : g_place
            logic [9:0] even_sample;
            logic [9:0] odd_sample;
            logic [9:0] head_place;

            assign even_sample = sample_hot(line_word[i][0], offset_hot_q);
            assign odd_sample  = sample_hot(line_word[i][1], offset_hot_q);

            if (i == 0) begin : g_first
                assign head_place = partial_head_q ? partial_sample : head_sample[0];
            end else begin : g_later
                assign head_place = partial_head_q ? head_sample[i - 1] : head_sample[i];
            end

            assign channel_place[c][i] = use_head ? head_place : (parity_q ? odd_sample : even_sample);
        end

        assign channel_place_context[c][0] = !use_head      ? line_word[0][parity_q][63:60]
                                           : partial_head_q ? partial_word[63:60] : head_q[0][63:60];
        assign channel_place_context[c][1] = !use_head      ? line_word[1][parity_q][63:60]
                                           : partial_head_q ? head_q[0][63:60] : head_q[1][63:60];

        assign channel_store[c]   = fetch_partial ? partial_word : new_word;

        // SRAM pin checks
        always @(posedge clk) begin
            if (rst_n && select) begin
                assert (3'(a_access) + 3'(a_history[0]) + 3'(a_history[1]) + 3'(a_history[2])
                        + 3'(a_history[3]) + 3'(a_history[4]) + 3'(a_history[5]) <= 3'd6)
                    else $error("SRAM %0d accessed in all of seven slots", 2*c);
                assert (3'(b_access) + 3'(b_history[0]) + 3'(b_history[1]) + 3'(b_history[2])
                        + 3'(b_history[3]) + 3'(b_history[4]) + 3'(b_history[5]) <= 3'd6)
                    else $error("SRAM %0d accessed in all of seven slots", 2*c + 1);
            end
            if (rst_n && select && !fetch_first && !fetch_beyond) begin
                assert (list_q == 8'd0)
                    else $error("line buffer access list of channel %0d not finished by word 1", c);
            end
            for (int s = 2*c; s < 2*c + 2; s++) begin
                if (rst_n) begin
                    assert ((^{sram_enable[s]}) !== 1'bx)
                        else $error("unknown enable at SRAM %0d", s);
                end
                if (rst_n && sram_enable[s]) begin
                    assert ((^{sram_write[s], sram_addr[s]}) !== 1'bx)
                        else $error("unknown control at SRAM %0d", s);
                    assert (!sram_write[s] || (^sram_wdata[s]) !== 1'bx)
                        else $error("unknown write data at SRAM %0d", s);
                    assert (!stall_q)
                        else $error("SRAM %0d accessed during a stall", s);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line-buffer SRAMs
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < 8; s++) begin : g_sram
        yc_sram u_sram (
            .clk    (clk),
            .enable (sram_enable[s]),
            .write  (sram_write[s]),
            .addr   (sram_addr[s]),
            .wdata  (sram_wdata[s]),
            .rdata  (sram_rdata[s])
        );
    end

    // ========================================================================
    // Window stage
    // ========================================================================

    // The places of the fetch channel are picked first, and the lines of the
    // window then from those places, once for all channels.
    logic [9:0] window_place [4];
    logic [3:0] window_place_context [2];
    logic [9:0] window_x [4];
    logic [3:0] window_context;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            window_place[i] = channel_place[fetch_channel][i];
        end
        for (int i = 0; i < 2; i++) begin
            window_place_context[i] = channel_place_context[fetch_channel][i];
        end
        window_x[0] = fetch_reaches[0] ? window_place[0] : 10'd0;
        window_x[1] = !fetch_reaches[1] ? 10'd0 : fetch_reaches[0] ? window_place[1] : window_place[0];
        case ({fetch_reaches[2], fetch_reaches[1:0]})
            3'b100:  window_x[2] = window_place[0];
            3'b111:  window_x[2] = window_place[2];
            3'b101,
            3'b110:  window_x[2] = window_place[1];
            default: window_x[2] = 10'd0;
        endcase
        case (fetch_reaches[3] ? 3'(fetch_reaches[0]) + 3'(fetch_reaches[1]) + 3'(fetch_reaches[2]) : 3'd4)
            3'd0:    window_x[3] = window_place[0];
            3'd1:    window_x[3] = window_place[1];
            3'd2:    window_x[3] = window_place[2];
            3'd3:    window_x[3] = window_place[3];
            default: window_x[3] = 10'd0;
        endcase
    end

    // A blank centre word has phase 0 whatever the column.
    logic [3:0] centre_context;

    assign centre_context = fetch_reaches[0] ? window_place_context[1] : window_place_context[0];
    assign window_context = fetch_reaches[1]
                          ? {centre_context[3:2], centre_context[1:0] + fetch_offset[1:0]} : 4'd0;

    assign fetch_centre_lock = window_context[3];
    assign fetch_store_data  = channel_store[fetch_channel];

    logic slot_clk;

    yc_clock_gate u_gate_slot (
        .clk     (clk),
        .enable  (fetch_advance),
        .scan_en (scan_en),
        .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_channel     <= fetch_channel;
        slot_x0          <= fetch_sample;
        slot_x1          <= window_x[0];
        slot_x2          <= window_x[1];
        slot_x3          <= window_x[2];
        slot_x4          <= window_x[3];
        slot_phase       <= window_context[1:0];
        slot_vswitch     <= window_context[2];
        slot_line_start  <= fetch_line_begin;
        slot_frame_start <= fetch_frame_flag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (!stall_q) begin
            slot_valid <= fetch_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Work for the root gates
    // ------------------------------------------------------------------------

    assign busy = fetch_valid || slot_valid;

endmodule
