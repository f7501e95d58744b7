// ============================================================================
// yc_stall.sv  Registered pipeline stall
// ============================================================================

module yc_stall (
    input  logic clk,
    input  logic rst_n,
    input  logic request,
    input  logic waiting,
    output logic stall_q
);

    // Set for the slot that has just left the input buffer, then held
    // while that slot waits for its frame-back word.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_q <= 1'b0;
        end else if (stall_q) begin
            stall_q <= waiting;
        end else begin
            stall_q <= request;
        end
    end

endmodule
