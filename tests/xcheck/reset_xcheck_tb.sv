// ============================================================================
// reset_xcheck_tb.sv  Unknown outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Bench
// ============================================================================

module reset_xcheck_tb;

    localparam int  BPF_TAPS     = 11;
    localparam real CLK_HALF_NS  = 4.35;
    localparam int  RESET_CYCLES = 16;
    localparam int  CHECK_CYCLE  = 6;
    localparam int  LINE_LENGTH  = 30;
    localparam int  FRAME_LINES  = 4;
    localparam int  FRAMES       = 3;
    localparam int  READ_LATENCY = 6;

    localparam int          RESTART_LATENCY = 80;
    localparam int          RESTART_LINE    = 60;
    localparam int          RESTART_SHORT   = 20;
    localparam int          RESTART_SPACING = 4;
    localparam int          WORD_SAMPLES    = 6;
    localparam logic [31:0] RESTART_BASE    = 32'h0c00_0000;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk = 0;
    logic        lite_clk = 0;
    logic        rst_n = 0;
    logic        lite_rst_n = 0;
    logic        scan_en = 0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        irq;

    logic        comp_valid = 0;
    logic [9:0]  comp_data = '0;
    logic [1:0]  comp_channel = '0;
    logic        comp_line_start = 0;
    logic        comp_frame_start = 0;
    logic [1:0]  comp_phase = '0;
    logic        comp_vswitch = 0;
    logic        comp_lock = 0;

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
    logic        m_axi_awready = 0;
    logic [63:0] m_axi_wdata;
    logic [7:0]  m_axi_wstrb;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready = 0;
    logic [1:0]  m_axi_bid = '0;
    logic [1:0]  m_axi_bresp = '0;
    logic        m_axi_bvalid = 0;
    logic        m_axi_bready;
    logic [1:0]  m_axi_arid;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic        m_axi_arvalid;
    logic        m_axi_arready = 0;
    logic [1:0]  m_axi_rid = '0;
    logic [63:0] m_axi_rdata = '0;
    logic [1:0]  m_axi_rresp = '0;
    logic        m_axi_rlast = 0;
    logic        m_axi_rvalid = 0;
    logic        m_axi_rready;

    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1;

    sandspit_yc #(.BPF_TAPS(BPF_TAPS)) dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both rising edges come from one process, so that no flop of either
    // domain sees the other domain's update of the same edge.
    int cycle = 0;

    initial begin
        forever begin
            #(CLK_HALF_NS);
            clk = 1;
            if (cycle % 2 == 0) lite_clk = 1;
            #(CLK_HALF_NS);
            clk = 0;
            if (cycle % 2 == 1) lite_clk = 0;
            cycle++;
        end
    end

    // ------------------------------------------------------------------------
    // Frame-store memory
    // ------------------------------------------------------------------------

    // Handshakes are scattered by fixed patterns, and reads return in order,
    // which is also in order within each ID.
    logic [1:0]  write_ids [$];
    logic [33:0] reads [$];
    logic [33:0] read_head;
    int          read_due [$];
    int          read_latency = READ_LATENCY;
    int          aw_count = 0;
    int          w_count  = 0;
    int          b_count  = 0;
    int          r_count  = 0;

    // Stored words
    logic        read_stored = 0;
    logic [31:0] stored_address [$];
    logic [63:0] stored_data    [$];
    logic [31:0] write_address  [$];
    logic [63:0] write_data     [$];
    logic [63:0] beat_data;
    logic        beat_loaded = 0;
    int          meetings = 0;

    function automatic logic [63:0] stored_word(input logic [31:0] address);
        for (int i = 0; i < stored_address.size(); i++)
            if (stored_address[i] == address)
                return stored_data[i];
        return 64'bx;
    endfunction

    function automatic void store_word(input logic [31:0] address, input logic [63:0] data);
        for (int i = 0; i < stored_address.size(); i++) begin
            if (stored_address[i] == address) begin
                stored_data[i] = data;
                return;
            end
        end
        stored_address.push_back(address);
        stored_data.push_back(data);
    endfunction

    function automatic bit read_out(input logic [31:0] address);
        logic [33:0] read;

        for (int i = 0; i < reads.size(); i++) begin
            read = reads[i];
            if (read[31:0] == address)
                return 1;
        end
        return 0;
    endfunction

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            reads.delete();
            read_due.delete();
            write_ids.delete();
            write_address.delete();
            write_data.delete();
            beat_loaded = 0;
            aw_count = b_count;
            w_count  = b_count;
        end else begin
            if (m_axi_rvalid && m_axi_rready) begin
                void'(reads.pop_front());
                void'(read_due.pop_front());
                beat_loaded = 0;
                r_count++;
            end
            if (m_axi_awvalid && m_axi_awready) begin
                if (read_out(m_axi_awaddr)) begin
                    meetings++;
                    $display("meeting: write of %08h accepted at cycle %0d while a read of it is out", m_axi_awaddr, cycle);
                end
                write_ids.push_back(m_axi_awid);
                write_address.push_back(m_axi_awaddr);
                aw_count++;
            end
            if (m_axi_wvalid && m_axi_wready) begin
                write_data.push_back(m_axi_wdata);
                w_count++;
            end
            while (write_address.size() > 0 && write_data.size() > 0)
                store_word(write_address.pop_front(), write_data.pop_front());
            if (m_axi_bvalid && m_axi_bready) begin
                void'(write_ids.pop_front());
                b_count++;
            end
            if (m_axi_arvalid && m_axi_arready) begin
                reads.push_back({m_axi_arid, m_axi_araddr});
                read_due.push_back(cycle + read_latency);
            end
        end
    end

    // With read_stored, a beat carries the memory as it is when the beat is
    // first presented, so a write taken while its read was out is returned.
    // Words never written are unknown then.
    always @(negedge clk) begin
        m_axi_awready = rst_n && cycle % 3 != 0;
        m_axi_wready  = rst_n && cycle % 4 != 1;
        m_axi_arready = rst_n && cycle % 5 != 2;

        m_axi_bvalid = rst_n && b_count < aw_count && b_count < w_count && write_ids.size() > 0;
        m_axi_bid    = m_axi_bvalid ? write_ids[0] : 2'd0;

        read_head    = reads.size() > 0 ? reads[0] : 34'd0;
        m_axi_rvalid = rst_n && reads.size() > 0 && read_due[0] <= cycle;
        if (m_axi_rvalid && !beat_loaded) begin
            beat_data   = read_stored ? stored_word(read_head[31:0]) : {read_head[31:0], ~read_head[31:0]};
            beat_loaded = 1;
        end
        m_axi_rid    = m_axi_rvalid ? read_head[33:32] : 2'd0;
        m_axi_rdata  = m_axi_rvalid ? beat_data : 64'd0;
        m_axi_rlast  = m_axi_rvalid;
    end

    // ------------------------------------------------------------------------
    // Composite samples
    // ------------------------------------------------------------------------

    // Channels take turns, one sample a cycle, with every seventh cycle idle.
    // The restart phase queues channel 0's samples, idle cycles included.
    logic        sending = 0;
    logic [14:0] queued [$];
    logic [14:0] entry;
    int          samples = 0;
    int          column [4];
    int          line   [4];
    int          frame  [4];
    int          turn   = 0;

    initial begin
        for (int c = 0; c < 4; c++) begin
            column[c] = 0;
            line[c]   = 0;
            frame[c]  = 0;
        end
    end

    always @(negedge clk) begin
        comp_valid = 0;
        if (sending && cycle % 7 != 0 && frame[turn] < FRAMES) begin
            comp_valid       = 1;
            comp_channel     = 2'(turn);
            comp_data        = 10'(512 + 200 * ((column[turn] + turn) % 4 - 1) + 3 * line[turn]);
            comp_line_start  = column[turn] == 0;
            comp_frame_start = column[turn] == 0 && line[turn] == 0;
            comp_phase       = 2'(column[turn] + line[turn] * 2);
            comp_vswitch     = 0;
            comp_lock        = 1;
            samples++;
            column[turn]++;
            if (column[turn] == LINE_LENGTH) begin
                column[turn] = 0;
                line[turn]++;
                if (line[turn] == FRAME_LINES) begin
                    line[turn] = 0;
                    frame[turn]++;
                end
            end
        end
        if (sending && cycle % 7 != 0)
            turn = (turn + 1) % 4;

        if (queued.size() > 0) begin
            entry = queued.pop_front();
            if (entry[14]) begin
                comp_valid       = 1;
                comp_channel     = 2'd0;
                comp_line_start  = entry[13];
                comp_frame_start = entry[12];
                comp_phase       = entry[11:10];
                comp_data        = entry[9:0];
                comp_vswitch     = 0;
                comp_lock        = 1;
                samples++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite accesses
    // ------------------------------------------------------------------------

    int lite_writes = 0;
    int lite_reads  = 0;

    task automatic lite_write(input logic [11:0] addr, input logic [31:0] data);
        @(negedge lite_clk);
        s_axil_awaddr  = addr;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hf;
        s_axil_awvalid = 1;
        s_axil_wvalid  = 1;
        do @(posedge lite_clk); while (!(s_axil_awready && s_axil_wready));
        @(negedge lite_clk);
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        while (!s_axil_bvalid) @(posedge lite_clk);
        lite_writes++;
    endtask

    task automatic lite_read(input logic [11:0] addr, output logic [31:0] data);
        @(negedge lite_clk);
        s_axil_araddr  = addr;
        s_axil_arvalid = 1;
        do @(posedge lite_clk); while (!s_axil_arready);
        @(negedge lite_clk);
        s_axil_arvalid = 0;
        while (!s_axil_rvalid) @(posedge lite_clk);
        data = s_axil_rdata;
        lite_reads++;
    endtask

    // ------------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------------

    localparam int WATCHED = 33;

    logic [WATCHED-1:0] unknown;
    string              watched_name [WATCHED] = '{
        "ycc_valid", "ycc_channel", "ycc_line_start", "ycc_frame_start", "ycc_c_is_cr",
        "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awvalid",
        "m_axi_wlast", "m_axi_wvalid", "m_axi_bready",
        "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arvalid",
        "m_axi_rready",
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
        "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
        "irq", "scan_out", "m_axi_wstrb",
        "ycc_y", "ycc_c", "m_axi_awaddr", "m_axi_araddr", "m_axi_awid", "m_axi_arid"
    };

    // The last six are data and only counted here. Y and C are judged while
    // ycc_valid is high, and an AXI4 ID, which is payload of its address
    // channel, while its valid is high.
    localparam int CONTROL = WATCHED - 6;

    assign unknown = {
        $isunknown(m_axi_arid), $isunknown(m_axi_awid), $isunknown(m_axi_araddr), $isunknown(m_axi_awaddr), $isunknown(ycc_c), $isunknown(ycc_y),
        $isunknown(m_axi_wstrb), $isunknown(scan_out), $isunknown(irq),
        $isunknown(s_axil_rresp), $isunknown(s_axil_rvalid), $isunknown(s_axil_arready),
        $isunknown(s_axil_bresp), $isunknown(s_axil_bvalid), $isunknown(s_axil_wready),
        $isunknown(s_axil_awready),
        $isunknown(m_axi_rready),
        $isunknown(m_axi_arvalid), $isunknown(m_axi_arburst), $isunknown(m_axi_arsize),
        $isunknown(m_axi_arlen),
        $isunknown(m_axi_bready), $isunknown(m_axi_wvalid), $isunknown(m_axi_wlast),
        $isunknown(m_axi_awvalid), $isunknown(m_axi_awburst), $isunknown(m_axi_awsize),
        $isunknown(m_axi_awlen),
        $isunknown(ycc_c_is_cr), $isunknown(ycc_frame_start), $isunknown(ycc_line_start),
        $isunknown(ycc_channel), $isunknown(ycc_valid)
    };

    int       first_cycle [WATCHED];
    int       last_cycle  [WATCHED];
    int       x_cycles    [WATCHED];
    realtime  first_time  [WATCHED];
    int       id_x_valid  = 0;
    int       results     = 0;
    int       data_x      = 0;
    int       data_x_late = 0;
    int       channel_results [4] = '{0, 0, 0, 0};
    int       channel_x [4]       = '{0, 0, 0, 0};
    int       channel_total [4]   = '{0, 0, 0, 0};
    bit       early_seen [4]      = '{0, 0, 0, 0};
    bit       late_seen [4]       = '{0, 0, 0, 0};

    // The first 2D results of a channel hold its pre-roll, which rst_n
    // defines by clearing the fill counts of the filter banks. X there and X
    // later are told apart in the log.
    localparam int D = (BPF_TAPS - 1) / 2 + 4;

    initial begin
        for (int i = 0; i < WATCHED; i++) begin
            first_cycle[i] = -1;
            x_cycles[i]    = 0;
        end
    end

    // Outputs are sampled mid-cycle, once every register has settled.
    always @(negedge clk) begin
        if (cycle >= CHECK_CYCLE) begin
            for (int i = 0; i < WATCHED; i++) begin
                if (unknown[i]) begin
                    if (first_cycle[i] < 0) begin
                        first_cycle[i] = cycle;
                        first_time[i]  = $realtime;
                    end
                    last_cycle[i] = cycle;
                    x_cycles[i]++;
                end
            end
            if ((m_axi_awvalid === 1'b1 && $isunknown(m_axi_awid)) ||
                (m_axi_arvalid === 1'b1 && $isunknown(m_axi_arid)))
                id_x_valid++;
            if (ycc_valid === 1'b1) begin
                results++;
                if (!$isunknown(ycc_channel)) begin
                    if ($isunknown({ycc_y, ycc_c})) begin
                        data_x++;
                        data_x_late += channel_results[ycc_channel] >= 2 * D;
                        channel_x[ycc_channel] = channel_x[ycc_channel] + 1;
                        if (channel_results[ycc_channel] < 2 * D) begin
                            if (!early_seen[ycc_channel])
                                $display("X on ycc_y or ycc_c with ycc_valid high in the first 2D results of channel %0d after rst_n, at result %0d, cycle %0d: y %h c %h",
                                         ycc_channel, channel_results[ycc_channel], cycle, ycc_y, ycc_c);
                            early_seen[ycc_channel] = 1;
                        end else begin
                            if (!late_seen[ycc_channel])
                                $display("X on ycc_y or ycc_c with ycc_valid high after the first 2D results of channel %0d after rst_n, at result %0d, cycle %0d: y %h c %h",
                                         ycc_channel, channel_results[ycc_channel], cycle, ycc_y, ycc_c);
                            late_seen[ycc_channel] = 1;
                        end
                    end
                    channel_results[ycc_channel]++;
                    channel_total[ycc_channel]++;
                end
            end
            if (rst_n !== 1'b1)
                channel_results = '{0, 0, 0, 0};
        end
    end

    // ------------------------------------------------------------------------
    // Restart samples
    // ------------------------------------------------------------------------

    int restart_lines = 0;

    task automatic queue_line(input int length, input bit frame_start, input int spacing);
        int data;

        for (int position = 0; position < length; position++) begin
            data = 437 + 3 * ((position + 7 * restart_lines) % 50);
            if (position % 4 == 1)
                data += 120;
            else if (position % 4 == 3)
                data -= 120;
            queued.push_back({1'b1, position == 0, frame_start && position == 0, 2'(position), 10'(data)});
            repeat (spacing - 1)
                queued.push_back(15'd0);
        end
        restart_lines++;
    endtask

    task automatic queue_frame(input int lines, input int length, input int spacing);
        for (int number = 0; number < lines; number++)
            queue_line(length, number == 0, spacing);
    endtask

    task automatic play();
        while (queued.size() > 0)
            @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] value;
    int          bad = 0;
    logic        idle_run;
    int          restart_results;
    int          restart_reads;
    int          restart_meetings;

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1;
        lite_rst_n = 1;
        repeat (4) @(negedge clk);

        lite_read(12'h000, value);
        lite_write(12'h010, 32'h0000_0fff);
        lite_write(12'h008, 32'h2a00_0000);
        lite_write(12'h020, 32'h0002_1000);
        lite_write(12'h030, 32'h0002_1002);
        lite_write(12'h040, 32'h0003_0800);
        lite_write(12'h050, 32'h0002_2001);
        lite_write(12'h004, 32'h0000_000f);
        repeat (4) @(negedge clk);
        sending = 1;

        while (frame[0] < FRAMES || frame[1] < FRAMES || frame[2] < FRAMES || frame[3] < FRAMES) begin
            lite_read(12'h014, value);
            lite_read(12'h018, value);
            lite_read(12'h00c, value);
            lite_write(12'h00c, 32'h0000_0fff);
            lite_read(12'h024 + 12'h010 * 12'(lite_reads % 4), value);
        end
        repeat (200) @(negedge clk);

        // every channel disabled and drained, then rst_n alone
        lite_write(12'h004, 32'h0000_0000);
        repeat (300) @(negedge clk);
        for (int width = 1; width <= 3; width++) begin
            rst_n = 0;
            repeat (width) @(negedge clk);
            rst_n = 1;
            repeat (60) @(negedge clk);
        end

        // channel 0 alone from its first frame
        lite_write(12'h004, 32'h0000_0001);
        repeat (4) @(negedge clk);
        column[0] = 0;
        line[0]   = 0;
        frame[0]  = 0;
        while (frame[0] < FRAMES)
            lite_read(12'h014, value);
        repeat (200) @(negedge clk);

        // restart phase, channel 0 alone on a fresh base
        sending = 0;
        lite_write(12'h004, 32'h0000_0000);
        repeat (300) @(negedge clk);
        if (reads.size() > 0 || write_ids.size() > 0) begin
            $display("reset-xcheck: FAIL, the DRAM did not drain before the restart phase");
            $fatal(1);
        end
        if (!$value$plusargs("restart_latency=%d", read_latency))
            read_latency = RESTART_LATENCY;
        read_stored      = 1;
        restart_results  = results;
        restart_reads    = r_count;
        restart_meetings = meetings;
        lite_write(12'h008, RESTART_BASE);
        lite_write(12'h004, 32'h0000_0001);
        rst_n = 0;
        repeat (4) @(negedge clk);
        rst_n = 1;

        // Frame 0 fills slot 0 and frame 1 reads it. Line 1 of frame 1 is a
        // single word, so the line start of line 3 sends four reads of slot 0
        // line 2 at once, and the channel is disabled right after it.
        queue_frame(3, RESTART_LINE, RESTART_SPACING);
        queue_line(RESTART_LINE, 1, RESTART_SPACING);
        queue_line(WORD_SAMPLES, 0, RESTART_SPACING);
        queue_line(RESTART_LINE, 0, RESTART_SPACING);
        queue_line(1, 0, 1);
        play();

        // The new frame writes slot 0 again, and its line 2 begins 40
        // samples in, while those reads are still out.
        lite_write(12'h004, 32'h0000_0000);
        lite_write(12'h004, 32'h0000_0001);
        queue_frame(3, RESTART_SHORT, 1);
        play();
        repeat (300) @(negedge clk);

        // frame comb over the rewritten slot
        for (int count = 0; count < 2; count++)
            queue_frame(3, RESTART_SHORT, RESTART_SPACING);
        queue_line(RESTART_SHORT, 1, RESTART_SPACING);
        play();
        repeat (300) @(negedge clk);
        lite_write(12'h004, 32'h0000_0000);
        repeat (300) @(negedge clk);

        // Every channel disabled and drained, so the root gates must be shut.
        idle_run = dut.run_q;

        restart_results  = results - restart_results;
        restart_reads    = r_count - restart_reads;
        restart_meetings = meetings - restart_meetings;

        $display("traffic: %0d samples, %0d results, %0d DRAM writes, %0d DRAM reads, %0d register writes, %0d register reads",
                 samples, results, b_count, r_count, lite_writes, lite_reads);
        for (int c = 0; c < 4; c++)
            if (channel_x[c] > 0)
                $display("ycc_y or ycc_c unknown in %0d of %0d results of channel %0d", channel_x[c], channel_total[c], c);
        for (int i = 0; i < CONTROL; i++) begin
            if (first_cycle[i] >= 0) begin
                bad++;
                $display("X on %s from cycle %0d (%0.1f ns) to cycle %0d, %0d cycles in all",
                         watched_name[i], first_cycle[i], first_time[i], last_cycle[i], x_cycles[i]);
            end
        end
        if (id_x_valid > 0)
            $display("an unknown ID was presented with its valid in %0d cycles", id_x_valid);

        $display("restart: %0d write/read meetings on one address, %0d results, %0d DRAM reads, read latency %0d cycles",
                 restart_meetings, restart_results, restart_reads, read_latency);

        if (results == 0 || r_count == 0 || b_count == 0) begin
            $display("reset-xcheck: FAIL, the traffic did not reach every interface");
            $fatal(1);
        end else if (restart_results == 0 || restart_reads == 0) begin
            $display("reset-xcheck: FAIL, the restart phase gave no result or no DRAM read");
            $fatal(1);
        end else if (bad > 0 || data_x > 0 || id_x_valid > 0) begin
            $display("reset-xcheck: FAIL, %0d control outputs unknown after reset, %0d results with unknown Y or C (%0d after the first 2D of a channel)",
                     bad, data_x, data_x_late);
            $fatal(1);
        end else if (restart_meetings == 0) begin
            $display("reset-xcheck: FAIL, no frame-store write met a read of its address in the restart phase");
            $fatal(1);
        end else if (idle_run !== 1'b0) begin
            $display("reset-xcheck: FAIL, run_q is %b 300 cycles after every channel was disabled", idle_run);
            $fatal(1);
        end else begin
            $display("reset-xcheck: PASS, no control output unknown from cycle %0d to %0d, and Y and C known in all %0d results",
                     CHECK_CYCLE, cycle, results);
            $finish;
        end
    end

    // Hung handshakes end the run.
    initial begin
        #2ms;
        $display("reset-xcheck: FAIL, timed out at cycle %0d", cycle);
        $fatal(1);
    end

endmodule
