// ============================================================================
// yc_latency_probe.sv  Stalled input buffer entries behind each result
// ============================================================================

module yc_latency_probe (
    input logic       clk,
    input logic       buffer_clk,
    input logic       buffer_reset_n,
    input logic       stall_q,
    input logic       store,
    input logic [3:0] accept,
    input logic       full,
    input logic [1:0] port_channel,
    input logic [5:0] write_pointer,
    input logic [5:0] read_pointer,
    input logic [6:0] fill,
    input logic       ycc_valid,
    input logic [1:0] ycc_channel
);

    // ------------------------------------------------------------------------
    // Shadow of the buffer entries
    // ------------------------------------------------------------------------

    logic [1:0] entry_channel [64];
    logic       entry_stalled [64];
    int         stored        [4];

    always_ff @(posedge buffer_clk) begin
        if (!buffer_reset_n) begin
            for (int c = 0; c < 4; c++)
                stored[c] <= 0;
        end else if (store) begin
            entry_channel[write_pointer] <= port_channel;
            entry_stalled[write_pointer] <= stall_q;
            stored[port_channel]         <= stored[port_channel] + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Account of each result
    // ------------------------------------------------------------------------

    // Taken at the falling edge, where the testbench checks the result. Its
    // port count then includes the sample in the port register, which is
    // stored at the next rising edge.
    int results [4];

    always @(negedge clk) begin
        if (!buffer_reset_n) begin
            for (int c = 0; c < 4; c++)
                results[c] = 0;
        end else if (ycc_valid === 1'b1) begin
            int         channel;
            int         port_count;
            int         waiting;
            int         stalled;
            logic [5:0] slot;

            channel    = int'(ycc_channel);
            port_count = stored[channel] + int'(accept[channel] && !full);
            waiting    = 0;
            stalled    = 0;
            for (int i = 0; i < int'(fill); i++) begin
                slot = read_pointer + 6'(i);
                if (entry_channel[slot] == 2'(channel)) begin
                    waiting++;
                    stalled += int'(entry_stalled[slot]);
                end
            end
            $display("LATENCY_PROBE t %0t channel %0d result %0d port %0d buffered %0d stalled %0d stall_q %0b",
                     $time, channel, results[channel], port_count, waiting, stalled, stall_q);
            results[channel]++;
        end
    end

endmodule

bind sandspit_yc yc_latency_probe u_latency_probe (
    .clk            (clk),
    .buffer_clk     (u_input.clk),
    .buffer_reset_n (u_input.rst_n),
    .stall_q        (u_stall.stall_q),
    .store          (u_input.store),
    .accept         (u_input.accept),
    .full           (u_input.full),
    .port_channel   (u_input.port_channel),
    .write_pointer  (u_input.write_pointer),
    .read_pointer   (u_input.read_pointer),
    .fill           (u_input.fill),
    .ycc_valid      (ycc_valid),
    .ycc_channel    (ycc_channel)
);
